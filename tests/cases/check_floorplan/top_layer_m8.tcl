source flow/settings.tcl

# Signal routing allowed up to M8, above the top layer
set signal_layers {M2 M8}
