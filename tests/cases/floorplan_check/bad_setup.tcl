# Deliberately bad settings for the floorplan check's self-test: signals up to M8, above both levels'
# signal layers, and a denser core
source flow/$::env(LEVEL)/setup.tcl
set route_layers {M2 M8}
set core_utilization 0.70
