source constraints/$::env(LEVEL)_func.sdc

# A clock-path limit that every clock tree meets
set_max_transition -clock_path 500 [all_clocks]
