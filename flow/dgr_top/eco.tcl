# TIMING CLOSURE ON THE ROUTED TOP
# The route stage's repair works on the global route's estimate, and the extracted parasitics of the
# routed top move setup and hold on the clock's long wires (runs/07_top_route.rst, runs 30 and 33).
# The repair below takes what is left with the stages' margins. Setup repair only changes cells in
# place, to a faster flavour or a size of the same footprint, with no buffers, clones or pin swaps,
# so that it moves no instance and no wire; hold repair inserts buffers, whose nets and neighbours'
# nets the stage routes again.
#
# Slew and load are repaired first, on the extracted wires: the route stage repairs them on the global
# route's estimate, and run 36's routed top had 34 pins over 0.32 ns at SS (worst wire16872/A 0.65 ns).
#
# In run 35 the repair changed 1,965 instances and 3,428 nets, and the detailed routing of those nets grew
# to 38.5 GB beside a sign-off run and was stopped by the kernel (runs/08_eco.rst): the stage needs the
# machine to itself, about an hour at the top.
set eco_repair 1
if {$eco_repair} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  utl::info FLW 97 "eco: [llength [get_cells -quiet hold*]] hold buffers"
}
