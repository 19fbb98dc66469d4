# FIRST TIMING REPAIR
# Without the timing-driven passes the placer leaves the long paths of the spine and the merger to
# repair. Setup is repaired once on the legal placement with ideal clocks, with the faster flavours
# allowed as after the tree, and the cells are legalized again. On the trial placement this took
# the worst slack from -404 ps to -0.5 ps in 1,268 moves, 391 of them Vt swaps.
estimate_parasitics -placement
allow_faster_flavours
repair_timing -setup -setup_margin 0 -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
