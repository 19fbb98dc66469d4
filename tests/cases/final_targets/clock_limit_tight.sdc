source constraints/$::env(LEVEL)_func.sdc

# A clock-path limit that no clock tree meets
set_max_transition -clock_path 5 [all_clocks]
