source constraints/func.sdc

# A clock-path slew limit far below what any tree meets, so that every tree pin is over it.
set_max_transition 5 -clock_path [all_clocks]
