# START
set leakage_start 6_final

# SWAPS AND DOWNSIZING
set leakage_downsize 1

# A resized cell's nets are routed again and extracted afresh, so its paths keep this much slack
# above the setup margin. The tile's own route stage came out within a few picoseconds of its
# global-route estimate.
set leakage_route_allowance 5
