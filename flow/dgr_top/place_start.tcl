# WIRE LENGTH
# The spine's buses, the descriptor bus and the merger's column run for hundreds of microns.
# Repeaters every 40 um, as in the tile, cost about 1.4 ps/um at the slow corner, and the resizer
# puts the best spacing for its buffers near 178 um, so the top splits wires at 150 um.
set repair_max_wire_length 150

# SCAN ENABLE
# The timing-driven passes repair every net, and scan_en's 15,000 pins stall them; it gets its own
# tree after global placement
if {$place_timing_driven} {
  set_dont_touch [get_nets $scan_enable]
}
