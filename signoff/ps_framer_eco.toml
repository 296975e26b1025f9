include = ["signoff/ps_framer.limits.toml", "signoff/ps_framer.common.toml"]
design = "eco/design.json"
patience = 3

# The resynthesized patched RTL, and the ECO on release 1.0's final database.
[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V1", "M2", "V2", "M3", "V3", "M4"]
reason = "release 1.1 changes the pilot sign order by reconnecting the D pins of u_gather.stage_signs_q on release 1.0's routed database"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/release_1.1/ps_framer*.lef"
built = "build/eco/views/ps_framer*.lef"

[[rebuilt]]
committed = "handoff/release_1.1/ps_framer_*.lib"
built = "build/eco/views/ps_framer_*.lib"

[[rebuilt]]
committed = "handoff/release_1.1/ps_framer_*.sdc"
built = "build/eco/views/ps_framer_*.sdc"

[[rebuilt]]
committed = "handoff/release_1.1/hold_buffers.txt"
built = "build/eco/reports/hold_buffers.txt"
