# START
# The Vt swaps after the closing ECO and its slew repair are the top's hand-off
set leakage_start 8_4_swap

# SWAPS AND DOWNSIZING
# Only swaps between flavours, which keep every wire. A downsized cell needs a detailed route of the
# top, which peaks at 41 GB whatever is routed again (runs 32 and 35) and so needs the machine to
# itself for about an hour. The swaps take back most of the leakage anyway: at TT an SLVT cell leaks
# about a hundred times its RVT twin, and a resized RVT cell saves a fraction of its own.
set leakage_downsize 0
set leakage_route_allowance 5
