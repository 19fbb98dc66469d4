Top sign-off run 37 and the next pass's fixes
=============================================

Run 37: sign-off of the top's hand-off
--------------------------------------

Run 37 is ``signoff run signoff/dgr_top.toml --out build/signoff/dgr_top -j 8 --record`` on the hand-off of
runs 33 and 36 (the routed top, filled by the ECO stage with its repair off), with nothing else on the machine
but the lighter runs below. Its results are in the section *Run 37 results* at the end of this record.

Clock arrivals: placement estimate against extraction
-----------------------------------------------------

The tree stage balances the register tree and tunes the macro branches on the placement's wire estimate
(``set_wire_rc -clock -layer M5``). A scratch script (not part of the flow) read the top's tree-stage database
(run 25's stage, rebuilt in run 32) with that estimate, and the routed database of run 33 with its extracted
parasitics, and compared every clock pin's arrival:

=====================================  ==================  ==================
registers (14,749), arrival in ps       tree stage (M5)     routed, extracted
=====================================  ==================  ==================
SS mean, p1 to p99                      639.0, 615 to 663   607.5, 569 to 648
FF mean, p1 to p99                      386.9, 371 to 424   355.0, 332 to 399
=====================================  ==================  ==================

The routed tree is 32 ps sooner on average at both corners (the tree's nets carry the tree builder's rule of
double spacing, which the estimate does not model; that cause was not measured on its own), but not evenly: each register moved by -67 to +10 ps at FF (p5 to
p95: -49 to -12). Measured against the registers' mean, each tile's clock pin lay 18.7 ps later than estimated
at FF (mean of the eight, 13 ps spread; -24 ps at SS), the memories' 14 ps sooner. The biggest single errors
are on the tree's longest nets, where the tree skipped a level: the net from ``clkbuf_5_30_0`` to
``clkbuf_7_122_0``, which crosses the tile column to the merger, took 73 ps in the estimate and 119 ps routed
at SS, so the merger's stored slots of tile 5 came 56 ps after the mean. Estimates on other layers (M6, M7, or
M5 with less capacitance) moved the tiles' error to within 8 ps but left the registers' own spread error at
13 ps (FF) and 17 ps (SS): no single estimate fixes it.

What changed for the next pass:

- ``tile_route_allowance`` (``flow/dgr_top/setup.tcl``): the tiles' clock pins aim 18 ps sooner than the tile's
  own insertion delay asks, at FF, the routed shift measured above.
- ``balance_percentile`` 95 instead of 80 (``flow/dgr_top/clock.tcl``): with the tiles aiming sooner, the
  tiles at the column's ends (0 and 7, whose chains already start on the clock port's own net) stayed 17 ps
  late, and the tree stage stopped (run 41, FLW-0085). A later target lifts the registers' mean, which gives
  those chains room, and also narrows the spread of the last buffers' means (386 to 404 ps against 370 to
  407 ps at FF), which the port registers' skew asks for.
- Left for the ECO: only a balance on the extracted tree can remove the per-branch errors; the estimate cannot.

Run 41 (tree stage with the allowance, target at the 80th percentile)::

   [INFO FLW-0083] fast: registers at 388.1 ps, tile pins -7.9 to +17.4 ps from their targets
   [ERROR FLW-0085] 2 macro clock pins off their targets at the fast corner: g_tile\[7\].u_tile/clk +16.7 ps, g_tile\[0\].u_tile/clk +17.4 ps

Run 42 (the same with the target at the 95th percentile)::

   [INFO FLW-0088] balance round 2: last buffers' means 386.0 to 404.4 ps (FF scale), target 389.9 ps, 0 of 128 early
   [INFO FLW-0089] 319 delay buffers balance the register tree
   [INFO FLW-0083] slow: registers at 664.8 ps, tile pins -46.5 to -3.2 ps from their targets
   [INFO FLW-0083] fast: registers at 400.4 ps, tile pins -7.0 to +3.9 ps from their targets
   [INFO FLW-0084] 62 delay buffers in the macro branches
   [INFO FLW-0043] 4801 hold buffers
   [INFO FLW-0008] cts: WNS -46.2 ps, TNS -96.8 ps

Against run 25's tree (-62.6 ps, TNS -184 ps, 4,048 hold buffers) setup is better and the tree costs 151 more
delay buffers and 753 more hold buffers; the registers' mean insertion rose by 25 ps at SS. The worst path is
still ``res_ready`` into ``slot_release[2]``.

Static IR drop on VSS
---------------------

Run 37's ir check (VSS 8.64%, 60.5 mV, at ``clkbuf_7_46_0_clock_root_net``, as in run 36) lists 927 instances
over the 1.4% limit; 858 of them sit on one rail, y = 223.56 um, the top edge of the last row below tile 3, and
the rest on the rails at y = 303.48 and 363.96 um, below the memories of banks 5 and 6. The rows are cut 1.08 um
from each macro, and the macro grids kept out the same 1.08 um, so the rail on the last row's edge lay on the
core grid's boundary: pdngen ended the core's M5 VSS straps at y = 223.04 um, one rail short (the VDD straps
reach their last rail at 223.29 um), and that VSS rail was joined to the grid only at the row's far ends. The
macro grids now keep out half the rows' keep-out (``grid_halo_y`` in ``flow/dgr_top/floorplan.tcl``). In the
floorplan of the next pass the M5 VSS straps in that channel reach 223.58 um and the rail at 223.56 um has its
M2 to M5 via stacks (none before). The drop itself is measured only by the sign-off's ir check on a routed top.

The tile's reset assertion
--------------------------

The top's gate-level simulation from ones and from seed 3 failed on the tile's ``row_spacing`` assertion
(``rtl/dgr_tile.sv``), which fired in the first two clock edges, while the top's reset synchronizer still held
its start value and the tile's ``reset_n`` was high (runs 36 and 37).

Run 38 guarded it with a ``reset_seen`` register (declared with an initial value, set while ``reset_n`` is low).
Synthesis drops the register, but the tile's netlist was no longer the same (19,484 cells against 19,482, other
names and a few other cells), and the tile's placement and tree came out differently: the route stage's hold
repair then found 184 endpoints (18 before), put their buffers beside the operand pins, and the incremental
global route after the repair stopped on congestion at the tile's west edge (GRT-0232). Run 39, a scratch
change of the route stage that routed the whole tile again after such a stop, ended with 90 overflows on M2,
M4 and M6 at that edge (GRT-0116). That change was dropped; the tile's route stage is as before.

Run 40 writes the guard as a concurrent assertion that starts once ``reset_n`` has been high for three edges
(``$past`` in the assertion; synthesis reads no assertion). Its first form, an implication, failed CI's
four-state check, since Icarus cannot parse it; the boolean form that replaced it gives the same netlist. The tile's synthesized netlist is byte for byte
that of run 31, and so are its placement, tree, routed and final databases, DEF, netlist, LEF and Liberty views
(the GDS and SPEF differ only in their dates). Its ``signoff run`` gives SIGNOFF PASS with run 31's figures
(setup +19.5 ps, hold +8.3 ps), for each form. The top's ``signoff run --only lock,design,bench,mutants,coverage``
passes with the new RTL, and ``--only gatesim`` on run 36's hand-off passes all 24 runs with the boolean form
(with the implication, its only failure was the stale pending row).

Run 37 results
--------------

::

   PASS  lock, size, bench, design, structure, equiv, coverage, placement, rtl, mutants, grid
   PASS  crossings 3104 s, drc 3110 s (430 sampled windows), power 3330 s, macros 3855 s, lvs, corners, parasitics
   PASS  exceptions, constrained, sdc 5906 s, goals
   PASS  routing 7200 s (its only failure: the stale pending row), levels, record (the same)
   OPEN  gatesim      0 of 24 items passed       the tile's row_spacing assertion, from seed 3 and ones
   OPEN  slack        29 of 36 items passed      setup func SS -28.5 ps (49 endpoints, TNS -431.7 ps), merger read_slot to res_data
                                                 hold -38.8 ps SS, -53.2 ps TT, -58.5 ps FF (455 endpoints), op_desc_data into tile 7
   OPEN  electrical   7 of 13 items passed       slew 34 pins over 0.32 ns at SS, worst wire16872/A 0.650 ns
   OPEN  ir           1 of 2 items passed        VSS 8.64 %, 60.5 mV at clkbuf_7_46_0_clock_root_net (274.0, 223.56)
   OPEN  clocks       6 of 10 items passed       port skew 55.1 ps SS (load_credit), 49.3 ps FF (merger stored slots);
                                                 clock-pin slew 64.9 ps at TT on bank 6's row registers, 65 pins
   SIGNOFF FAIL dgr_top (not signed off): 22 passed; failed: routing, levels, record; open: gatesim, ir, slack, clocks, electrical

   figures: synth_cells=67457 die_area_um2=2.0944e+05 cell_area_um2=16288 wire_length_um=2.0117e+06 power_mw=281.16
            setup_slack_ns=-0.028458 hold_slack_ns=-0.058542 timed_endpoints=78976 cycles_per_visibility_x_lanes=16.04

The routing check ran 2 hours: its first pass over the die's strips, with the router checker's windows 17 units
on a side (the check's own logs, ``tile17*``), found 71 markers, and a second pass with windows of 21
(``tile21*``) found 49; no marker stood in both, which is how the check leaves out the checker's false markers at
its windows' edges, and ``violations.txt`` is empty. The check's only failure is the pending row that the
previous pass left for it. Levels and record likewise failed only on their stale rows; the
record wrote 24 figures to ``runs/signoff.csv``. ``signoff/pending`` now holds the five open checks (gatesim
passes with the guarded assertion, run 40, and has no row).

Run 44: routing of the next top
-------------------------------

The route stage of the next top (tree of run 44; ``make LEVEL=dgr_top build/dgr_top/5_route.odb`` on 8 threads,
alone on the machine from its detailed routing on)::

   [INFO FLW-0093] input strip: 1697 hold buffers removed, 1471 cells spread to twice the height
   [INFO FLW-0094] 4162 hold buffers after the strip's repair
   Total         19750726       3495120           17.70%             0 /  0 /  0      (global route, overflow)
   setup repair:  0*  WNS -158.088  977 endpoints, worst g_tile\[0\].u_tile/op_desc_data[3]
                  final  WNS -49.164  21 endpoints, worst slot_release\[5\]; 1,403 cells resized (1,110 to a faster flavour)
   [INFO RSZ-0046] Found 1371 endpoints with hold violations.
   [INFO FLW-0050] global route: overflow 0, setup -49.4 ps, hold -4.9 ps, 6276 hold buffers

Global routing is clean. Against run 29/32 (setup -24.3 ps, hold -4.1 ps, 5,425 hold buffers) setup is 25 ps
worse at this point and costs more faster-flavour cells: with the tile pins aimed 18 ps sooner, the paths from
the top's descriptor registers into the tiles lose that time (-158 ps before repair), while the hold misses move
from the tiles' inputs to their outputs (the merger's stored slots). The trade of the allowance between hold
into the tiles and setup into them is judged on the extracted result below.

Detailed routing (8 threads, alone, 70 minutes, peak 41.3 GB): 27,791, 5,740, 5,124, 202, 11, 1, 1 and 0
violations. On the extracted parasitics of the flow::

   [INFO FLW-0008] route: WNS -75.6 ps, TNS -1679.5 ps
   worst slack min -38.2

Against run 33 (-34.8 ps, TNS -714 ps, hold -62.4 ps) hold is 24 ps better and setup 41 ps worse. Every one
of the ten worst setup paths starts at ``res_ready``: its input budget counts from the registers' mean
arrival, which the stage puts at 746.9 ps at SS, while the merger's registers that it feeds, beside the
east edge, see the clock at 543.0 ps; the path itself (about 260 ps of buffers and gates) is as before. The
95th-percentile balance raised the mean that the port budgets count from, and the merger's registers did not
follow.

The same scratch comparison on this routed top (register arrivals; each tile's registers taken as its clock
pin's arrival plus the tile's own mean insertion, 180.0 ps at SS and 103.6 ps at FF, from its abstract):

=====================================  ==================  ==================
registers (14,749 + tiles), ps          SS                  FF
=====================================  ==================  ==================
top registers: mean, p1 to p99          651.3, 605 to 699   379.1, 355 to 421
tiles against the top's mean            -48.1 to +33.3      -26.9 to +30.4
mean of the eight tiles                 -8.9                +2.4
=====================================  ==================  ==================

The tiles aimed 18 ps sooner at FF came out on average 2.4 ps after the registers: the routed tree moved them
by about 20 ps again, which the allowance took up, and the tiles' mean no longer lags the top's by tens of
picoseconds (the level clock check read +46.3 ps at SS on run 36's top). The spread between tiles, 57 ps, is
the per-branch error that the estimate cannot see. Not run on this top yet: the ECO repair, fill and hand-off,
the sign-off run (IR drop, clock checks), flat timing and the own scripts.

Run 45: the ECO stage on run 44, stopped at landing
---------------------------------------------------

``make LEVEL=dgr_top build/dgr_top/8_eco.odb`` with the repair on, alone on the machine from its detailed routing
on. On the flow's extracted parasitics before the repair: setup -45.6 ps, hold -38.2 ps (``eco_before.txt``)::

   repair_design:  3 slew violations, 3 buffers in 3 nets
   setup, in place:  final  WNS -39.888  9 endpoints, worst u_merger.g_tile\[0\].g_slot\[1\].slot_full; 61 cells resized (56 to a faster flavour)
   hold:             745 endpoints, 1,193 hold buffers, final +6.005 ps (the 6 ps margin)
   [INFO FLW-0097] eco: 7469 hold buffers
   [INFO FLW-0095] eco: 55 Vt swaps in place, 1694 instances added, moved or resized, 2799 nets to route again
   detailed routing: 3,972 violations after its first iteration (20 minutes), 2,407 at half of its second, 40 GB

The repair leaves setup to the ``res_ready`` paths (-39.9 ps) and meets hold on the flow's parasitics. The
detailed routing of the 2,799 nets converged more slowly than the whole top's routing (whose second iteration
ended at 5,740 from 27,791), and was stopped to land this pass; it left no output. It needs about an hour alone.
