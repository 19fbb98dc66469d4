Runs
====

One row for each run that decided something. Times are in ps at the SS corner with 5% OCV and 27 ps of
setup uncertainty; hold is at FF. Placement figures use the platform's RC estimate, routed figures the
extracted parasitics of the flow. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - dgr_tile
     - placement
     - -438.7
     - -37,060
     - not run
     - not run
     - not run
     - 3,307
     - 01_tile_first_place.rst
   * - 2
     - dgr_tile
     - placement
     - +83.0
     - 0
     - +8.7 (estimate)
     - not run
     - not run
     - 3,251
     - 01_tile_first_place.rst
   * - 3
     - dgr_tile
     - detailed route, GDS
     - +57.9
     - 0
     - +1.5
     - 0
     - 0
     - 3,321
     - 02_tile_route.rst
   * - 4
     - dgr_top
     - floorplan
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 10,294 (synthesis)
     - 03_top_floorplan.rst
   * - 5
     - dgr_top
     - global placement, stopped after 20 min in the first timing-driven repair
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not placed
     - 03_top_floorplan.rst
   * - 6
     - dgr_top
     - global placement, stopped after 28 routability iterations (20.7% of tiles over by the placer's estimate)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not placed
     - 03_top_floorplan.rst
   * - 7
     - dgr_top
     - global and detailed placement from a scratch copy of the stage, no repair, not timed
     - not meaningful (unbuffered scan_en)
     - not meaningful
     - not run
     - 0.099 (placer density overflow)
     - not run
     - 11,412
     - 03_top_floorplan.rst
   * - 8
     - dgr_tile
     - whole sign-off run on the routed tile
     - +57.9
     - 0
     - +0.5 func, -19.5 shift (FF)
     - 0
     - 0 (router and deck)
     - 3,320
     - 02_tile_route.rst
   * - 9
     - dgr_top
     - placement (scan_en tree only, wires split at 40 um, no timing repair)
     - -943.7
     - -474,900
     - not run
     - not run
     - not run
     - 14,035 (95,524 cells)
     - 04_top_place.rst
   * - 10
     - dgr_tile
     - detailed route, GDS, abstract (hold margin 12 ps, shift budget fixed)
     - +14.6
     - 0
     - +7.0
     - 0
     - 0
     - 3,362
     - 05_tile_signoff.rst
   * - 11
     - dgr_top
     - scratch placement: trees on wide nets, 150 um wires; repair without wire estimates, stopped
     - -926
     - not read
     - not run
     - not run
     - not run
     - not read
     - 04_top_place.rst
   * - 12
     - dgr_top
     - scratch placement with the timing-driven passes, stopped in their first repair
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not placed
     - 04_top_place.rst
   * - 13
     - dgr_tile
     - whole sign-off run on run 10
     - +19.5 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0 (deck)
     - 3,362
     - 05_tile_signoff.rst
   * - 14
     - dgr_top
     - scratch placement, wires estimated before repair, then one timing repair
     - -403.7, then -0.5
     - -74,345, then -0.5
     - not run
     - not run
     - not run
     - 15,392 (91,907 cells)
     - 04_top_place.rst
   * - 15
     - dgr_tile
     - whole sign-off run on run 10, pending rows removed: SIGNOFF PASS
     - +19.5 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0 (deck)
     - 3,362
     - 05_tile_signoff.rst
   * - 16
     - dgr_top
     - placement stage with the fixes of run 14
     - -8.4
     - -9.3
     - not run
     - not run
     - not run
     - 15,437 (92,130 cells)
     - 04_top_place.rst
   * - 17
     - dgr_top
     - placement stage of run 16 repeated at 8 threads, the flow's pinned count
     - -8.4
     - -9.3
     - not run
     - not run
     - not run
     - 15,437 (92,130 cells)
     - 04_top_place.rst
   * - 18
     - dgr_top
     - scratch clock tree stage on run 14, stopped in the branch tuning after 12 min
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not read
     - 06_top_cts.rst
   * - 19
     - dgr_top
     - scratch clock tree stage on run 14, stopped by its branch check (v table +16.6 ps at FF)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not read
     - 06_top_cts.rst
   * - 20
     - dgr_top
     - clock tree stage on run 17; register skew 337 ps at FF; timing repair stopped
     - -70.9 (at stop)
     - -9,096 (at stop)
     - not read
     - not run
     - not run
     - not read
     - 06_top_cts.rst
   * - 21
     - dgr_top
     - placement stage rebuilt with distinct net names; top scan shift simulation passes on it
     - -8.4
     - -9.3
     - not run
     - not run
     - not run
     - 15,437 (92,130 cells)
     - 06_top_cts.rst
   * - 22
     - dgr_top
     - clock tree stage on run 21, groups bounded to 30 um; register skew 208 ps at FF; 6,273 hold buffers
     - -93.6
     - -6,779
     - -18.4 (flow's estimate)
     - not run
     - not run
     - 16,284 (99,538 cells)
     - 06_top_cts.rst
   * - 23
     - dgr_top
     - route stage on run 22; global route overflowed in the west input strip after 50 extra iterations (2 h) and stopped
     - not reached
     - not reached
     - not reached
     - 878 edges
     - not run
     - 16,284
     - 07_top_route.rst
   * - 24
     - dgr_top
     - scratch copies of the clock tree stage's register tree: builder's clustering against none, root buffer, leaf balancing
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - 06_top_cts.rst
   * - 25
     - dgr_top
     - clock tree stage on run 21: H-tree down to the gates, root at the pin, 168 balance buffers; 4,048 hold buffers
     - -62.6
     - -184
     - -7.5 (flow's estimate)
     - not run
     - not run
     - 16,211 (97,925 cells)
     - 06_top_cts.rst
   * - 26
     - dgr_top
     - route stage on run 25, strip cells moved east under a placement blockage; the legaliser rejected the strip rows' end caps
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 16,211
     - 07_top_route.rst
   * - 27
     - dgr_top
     - as run 26 without the blockage; global route in extra iterations, stopped; a scratch route of three iterations overflowed in the bank channel
     - not reached
     - not reached
     - not reached
     - 3,109 edges (scratch)
     - not run
     - 16,211
     - 07_top_route.rst
   * - 28
     - dgr_top
     - scratch global routes on run 25: hold repaired again, the strip's crowded part spread by 2, 2.5 and 4
     - -56.0 (placement estimate)
     - -130
     - +4.8 (placement estimate)
     - 209 edges, none in the strip
     - not run
     - not read
     - 07_top_route.rst
   * - 29
     - dgr_top
     - route stage on run 25 with the strip spread by 2 and its hold repaired again; repair after global routing; detailed routing unfinished at landing
     - -24.3 (global route)
     - not read
     - -4.1 (global route, after its repair)
     - 0
     - not run
     - not read
     - 07_top_route.rst
   * - 31
     - dgr_tile
     - whole flow rebuilt from a clean build folder on a new machine, detailed routing on 12 threads; sign-off run
     - +19.5 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 3,362
     - 05_tile_signoff.rst
   * - 32
     - dgr_top
     - whole flow rebuilt on run 31's tile; placement, clock tree and global route repeat runs 21, 25 and 29; detailed routing on 12 threads stopped by the kernel for memory (41 GB) at 60% of its first iteration
     - -24.3 (global route)
     - not read
     - -4.1 (global route)
     - 0
     - not run
     - not read
     - 07_top_route.rst
   * - 33
     - dgr_top
     - detailed routing continued from run 32's global-route database on 8 threads, peak 41.3 GB; routed and extracted; the final stage then stopped on DPL-0050 (no SLVT fillers)
     - -34.8 (extracted)
     - -714
     - -62.4 (extracted)
     - 0
     - 0
     - 16,288
     - 07_top_route.rst
   * - 34
     - dgr_tile
     - scratch trial of the ECO stage on run 31's final database, hold repaired to a 20 ps margin: 1,855 cells added or moved, 3,421 nets routed again; one stop on a pin without access point (DRT-1231) and a second routing; 2,285 violations after ten iterations, stopped
     - not read
     - not read
     - not read
     - not run
     - 2,285 (stopped)
     - not read
     - 08_eco.rst
   * - 35
     - dgr_top
     - ECO stage on run 33 with setup repair in place and hold repair (929 endpoints, 1,525 buffers); its detailed routing was stopped by the kernel for memory at 10% of the first iteration
     - -34.7 (before routing)
     - not read
     - -11.5 against a 6 ps margin (before routing)
     - not read
     - not reached
     - not read
     - 08_eco.rst
   * - 36
     - dgr_top
     - ECO stage on run 33 with the repair off: fill of every flavour, netlist, GDS, extraction; the top's hand-off; sign-off run
     - -34.8 (extracted)
     - -714
     - -62.4 (extracted)
     - 0
     - 0
     - 16,288
     - 08_eco.rst
   * - 37
     - dgr_top
     - sign-off run on run 36's hand-off, alone but for the lighter runs below; whole run, 2 h; SIGNOFF FAIL (gatesim, slack, clocks, electrical, ir)
     - -28.5 (sign-off)
     - -431.7 (49 endpoints)
     - -58.5 (sign-off)
     - 0
     - 0 (routing check)
     - 16,288
     - 09_next_pass.rst
   * - 38
     - dgr_tile
     - RTL with a reset_seen guard register: another netlist (19,484 cells), 184 hold buffers at the route stage by the operand pins, incremental global route stopped on congestion (GRT-0232)
     - not read
     - not read
     - not read
     - stopped
     - not run
     - not read
     - 09_next_pass.rst
   * - 39
     - dgr_tile
     - as run 38 with the whole tile routed again after that stop (a scratch change of the route stage, dropped): 90 overflows (GRT-0116)
     - not read
     - not read
     - not read
     - 90
     - not run
     - not read
     - 09_next_pass.rst
   * - 40
     - dgr_tile
     - RTL with the assertion as a concurrent property: netlist, placement, tree, routing, final database and views equal to run 31's; sign-off run
     - +19.5 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 3,362
     - 09_next_pass.rst
   * - 41
     - dgr_top
     - next top: grid reaching the macro-edge rails, tile pins aiming 18 ps sooner; tree stage stopped (tiles 0 and 7 +17 ps late, FLW-0085)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - 09_next_pass.rst
   * - 42
     - dgr_top
     - as run 41 with the register tree balanced to its 95th percentile: tree stage
     - -46.2 (estimate)
     - -96.8
     - not read
     - not run
     - not run
     - not read
     - 09_next_pass.rst
   * - 43
     - dgr_top
     - as run 42 with clock gate groups of at most 20 um: tree stage stopped (the kernel v table's pin +8.1 ps late, FLW-0085)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - 09_next_pass.rst
   * - 44
     - dgr_top
     - as run 43 with a chain margin of 45 ps: tree stage (-66.2 ps, TNS -349.8 ps), global route (-49.4 ps, hold -4.9 ps, 6,276 hold buffers), detailed routing on 8 threads alone, extracted
     - -75.6 (extracted)
     - -1,680
     - -38.2 (extracted)
     - 0
     - 0
     - 16,418
     - 09_next_pass.rst
   * - 45
     - dgr_top
     - ECO stage on run 44 with the repair on: slew (3 nets), setup in place (61 cells), hold (745 endpoints, 1,193 buffers); 1,694 cells and 2,799 nets to route again; detailed routing stopped at landing (3,972 violations after its first iteration, 2,407 at half of its second)
     - -39.9 (before routing)
     - -174 (before routing)
     - +6.0 (before routing)
     - not read
     - stopped
     - not read
     - 09_next_pass.rst
   * - 46
     - dgr_top
     - ``signoff run --only power,ir`` on run 44's routed top (a scratch configuration naming 5_route): power 282.0 mW, drop VSS 1.22%, VDD 1.04% (at most 1.4%)
     - not run
     - not run
     - not run
     - 0
     - 0
     - 16,418
     - 11_clock_pass.rst
   * - 47
     - dgr_top
     - detailed routing of 351 nets on a copy of run 44, 8 threads, with ``MALLOC_ARENA_MAX=2`` (pin access four times slower, stopped) and with jemalloc (33.4 GB at 10% of its first iteration, stopped)
     - not run
     - not run
     - not run
     - not run
     - stopped
     - not read
     - 11_clock_pass.rst
   * - 48
     - dgr_top
     - tree-stage trials on run 44's placement: LVT tree (stopped on the tiles' targets), SLVT tree (stopped), LVT tree with SLVT tile chains (-34.2 ps, TNS -59.6 ps, 3,496 hold buffers), one H-tree per column (stopped on the tiles' targets)
     - -34.2 (tree stage)
     - -59.6
     - not run
     - not run
     - not run
     - not read
     - 11_clock_pass.rst
   * - 49
     - dgr_top
     - LVT tree, SLVT tile chains, slot release registers in the merger column: placement (-0.3 ps), tree stage (-19.2 ps, TNS -83.2 ps, 4,371 hold buffers)
     - -19.2 (tree stage)
     - -83.2
     - not run
     - not run
     - not run
     - not read
     - 11_clock_pass.rst
   * - 50
     - dgr_tile
     - leakage ECO, first version: 673 cells downsized, 1,339 nets routed again; hold at FF +7.9 ps on an input whose buffer was downsized
     - not read
     - 0
     - +7.9 (sign-off)
     - not run
     - 0
     - not read
     - 10_leakage.rst
   * - 51
     - dgr_tile
     - leakage ECO choosing weaker cells by area (93 XNOR2x1 became the stronger XNOR2x2)
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - 10_leakage.rst
   * - 52
     - dgr_tile
     - leakage ECO ordered by drive alone, stopped (wider masters put in place)
     - stopped
     - stopped
     - stopped
     - not run
     - stopped
     - not read
     - 10_leakage.rst
   * - 53
     - dgr_tile
     - leakage ECO as committed: 228 cells downsized, 401 nets routed again, leakage -1.3% at TT
     - +10.7
     - 0
     - +8.5
     - not run
     - 0
     - 3,346
     - 10_leakage.rst
   * - 54
     - dgr_top
     - leakage ECO dry run on run 44's routed top (a stand-in): 2,570 flavour swaps, stopped on a hold floor read from the stand-in's SPEF
     - -41.6 (stand-in)
     - -616
     - -15.3 (SS)
     - not run
     - not run
     - not read
     - 10_leakage.rst
   * - 55
     - dgr_tile
     - ``signoff run signoff/dgr_tile_leakage.toml --record`` on run 53: SIGNOFF PASS
     - +10.7
     - 0
     - +8.5
     - not run
     - 0
     - 3,346
     - 10_leakage.rst
   * - 56
     - dgr_top
     - ECO on run 49's routed top: 2 clock repeaters, 90 cells resized, 903 hold buffers, 3,097 nets routed again (0 violations, 1 h 43 min)
     - -3.3
     - -3.3
     - -2.9
     - not run
     - 0
     - 16,534
     - 12_eco_rounds.rst
   * - 57
     - dgr_top
     - second ECO round on run 56: 5 swaps, 32 hold buffers, 190 nets routed again (0 violations, 1 h 13 min); hand-off, views, flat timing; sign-off slack, electrical and clocks groups
     - +9.0
     - 0
     - +5.4 (flow), +1.8 (sign-off)
     - not run
     - 0
     - 16,536
     - 12_eco_rounds.rst
   * - 58
     - dgr_top
     - leakage ECO on run 57: 1,242 swaps, left 3,426 nets without wires (stage fixed)
     - not valid
     - not valid
     - not valid
     - not run
     - not run
     - 16,536
     - 12_eco_rounds.rst
   * - 59
     - dgr_top
     - leakage ECO on run 57 with the fixed stage: 1,242 swaps, no net lost its wires; SLVT 2.2% to 1.0%
     - +9.0
     - 0
     - +1.5
     - not run
     - not run
     - 16,536
     - 12_eco_rounds.rst
   * - 60
     - dgr_tile
     - timing views with setup and hold tables over clock and data slew, with the mode's derates; run 57's top timed on them against flat timing, pin by pin
     - not a layout run
     - not a layout run
     - not a layout run
     - not run
     - not run
     - 3,362 (view)
     - 13_check_tables.rst
   * - 61
     - dgr_top
     - second ECO round again on run 56, with run 60's views: 11 slew buffers, 11 resized, 727 hold buffers, 1,824 nets routed again (194 router violations left); flat timing
     - -1.2 (flow), -3.0 (flat)
     - -1.2 (flow)
     - +0.1 (flow), +1.2 (flat)
     - not run
     - 194
     - 16,588
     - 13_check_tables.rst
   * - 62
     - dgr_top
     - run 61's 194 router violations routed again (1,649 nets, 0 violations, 2 h 16 min); flat timing
     - -3.2 (flow), -4.6 (flat)
     - -3.2 (flow)
     - -2.1 (flow), +0.3 (flat)
     - not run
     - 0
     - 16,588
     - 13_check_tables.rst
   * - 63
     - dgr_top
     - Vt swaps in place on run 62 (20 cells RVT to LVT, no routing), the hand-off; flat timing, hand-off views; whole sign-off run (FAIL: clocks, electrical)
     - +10.4 (flow and sign-off), +8.4 (flat)
     - 0
     - -1.1 (flow), +0.32 (sign-off and flat)
     - not run
     - 0 (sign-off routing and drc)
     - 16,588
     - 14_vt_swaps.rst
   * - 64
     - dgr_top
     - leakage ECO on run 63: 1,162 swaps, no net lost its wires; SLVT 2.2% to 1.1%; no sign-off run
     - +10.1 (flow)
     - 0
     - -1.1 (flow)
     - not run
     - not run
     - 16,588
     - 14_vt_swaps.rst
   * - 65
     - dgr_tile
     - leakage ECO made again on the current stage (228 cells downsized, 401 nets routed again); SIGNOFF PASS
     - +10.7 (sign-off)
     - 0
     - +8.5 (sign-off)
     - not run
     - 0
     - 3,346
     - 14_vt_swaps.rst
   * - 66
     - dgr_top
     - slew and load repaired on run 62's extraction: 16 buffers in 14 nets, 54 nets routed again (0 violations, 1 h 55 min)
     - -6.9 (flow)
     - -6.9 (flow)
     - -7.0 (flow)
     - not run
     - 0
     - not read
     - 14_vt_swaps.rst
   * - 67
     - dgr_top
     - swap stage on run 66: 24 cells faster, 2 leaf clock drivers swapped; port skew 44.6 ps at FF (flow's measure); the hand-off as committed, not signed off
     - +10.4 (flow)
     - 0
     - -7.0 (flow)
     - not run
     - 0
     - not read
     - 14_vt_swaps.rst
   * - 68
     - dgr_top
     - swap stage on run 66 with hold at the clock and in-place hold buffers, parasitics read before the SDC: 27 cells faster, 1 BUFx2 made HB2xp67, 2 clock gates swapped for hold, 2 leaf clock drivers for port skew; flat timing passes; the hand-off; whole sign-off run: SIGNOFF PASS
     - +10.39 (flow and sign-off), +7.2 (flat)
     - 0
     - +1.17 (sign-off and flat)
     - not run
     - 0 (sign-off routing and drc)
     - not read
     - 15_hold_at_the_clock.rst
   * - 69
     - dgr_top
     - leakage ECO on run 68: 1,172 swaps, no net lost its wires; SLVT 2.2% to 1.1%; no sign-off run
     - +10.1 (flow)
     - 0
     - +1.2 (flow)
     - not run
     - 0 (no routing)
     - not read
     - 15_hold_at_the_clock.rst
   * - 70
     - dgr_tile
     - leakage ECO made again with the stage that reads the parasitics first (netlist and DEF equal to run 65); SIGNOFF PASS
     - +10.7 (sign-off)
     - 0
     - +8.5 (sign-off)
     - not run
     - 0
     - 3,346
     - 15_hold_at_the_clock.rst
   * - 71
     - dgr_top
     - whole sign-off run of the leakage ECO (run 69): SIGNOFF PASS dgr_top_leakage, 30 passed; leakage at TT 2.411 to 2.387 mW; figures recorded
     - +10.07 (sign-off)
     - 0
     - +1.17 (sign-off)
     - not run
     - 0 (sign-off routing and drc)
     - 16,590
     - 16_release.rst
   * - 72
     - dgr_tile
     - release runs (``signoff run --release``) of the tile and its leakage ECO: both SIGNOFF PASS, every figure equal to the record
     - +19.5, +10.7 (sign-off)
     - 0
     - +8.3, +8.5 (sign-off)
     - not run
     - 0
     - 3,362, 3,346
     - 16_release.rst
   * - 73
     - dgr_tile
     - rebuilt from a clean checkout (final, leakage ECO, views) and the top synthesized: netlists, DEF, route database, LEF and Liberty byte for byte those signed off; GDS and SPEF differ only in dates
     - not read
     - not read
     - not read
     - not run
     - not run
     - 3,362, 3,346
     - 16_release.rst
   * - 74
     - dgr_top
     - release run of the leakage ECO (run 69): SIGNOFF PASS dgr_top_leakage, 31 passed, every figure equal to run 71's record
     - +10.07 (sign-off)
     - 0
     - +1.17 (sign-off)
     - not run
     - 0 (sign-off routing and drc)
     - 16,590
     - 16_release.rst
   * - 75
     - dgr_top
     - release run of the hand-off (run 68): SIGNOFF PASS dgr_top, 30 passed, every figure equal to the record; all four configurations now pass their release runs
     - +10.39 (sign-off)
     - 0
     - +1.17 (sign-off)
     - not run
     - 0 (sign-off routing and drc)
     - 16,590
     - 17_rebuild.rst
   * - 76
     - dgr_top
     - built again in a clean build folder with review rows C1, C2 and D2 to D5 fixed in the flow: placement and tree stage (first try also global route: overflow 0, setup -23.5 ps, hold 0.0 ps); detailed routing not run
     - -8.9 (tree stage)
     - -13.3
     - not read
     - 0 (first try)
     - not run
     - not read
     - 17_rebuild.rst
   * - 77
     - dgr_top
     - leakage before and after the leakage ECO (runs 68 and 69), sign-off's power check alone: TT 2,410.6 to 2,386.8 uW (-1.0%), SS 3,077.2 to 2,921.9 uW (-5.0%), whole top
     - +10.4, +10.1 (flow)
     - 0
     - +1.2 (flow)
     - not run
     - not run
     - 16,590
     - 17_rebuild.rst
   * - 78
     - dgr_top
     - run 76 routed in the clean build folder (global route: overflow 0, setup -56.0 ps, hold +2.3 ps, 6,027 hold buffers; detailed route 0 violations, 2 h 8 min)
     - -37.5
     - -568.7
     - -43.7
     - 0
     - 0
     - 16,395
     - 17_rebuild.rst
   * - 79
     - dgr_top
     - closing ECO on run 78, the first with review rows D2 to D5 (no clock net over the 300 ps trigger, no repeater); its router leaves 482 violations, 183 of them at the west edge beside the clock input
     - -1.6
     - -1.6
     - -3.5
     - not run
     - 482 (router)
     - 16,476
     - 17_rebuild.rst
   * - 80
     - dgr_top
     - second ECO round on run 79 (7 slew buffers, 7 Vt swaps, 22 hold buffers, 91 nets routed again); its router took up run 79's 482 violations and ended with none, so the routing at the markers found nothing to do
     - -6.2
     - -12.0
     - +4.8
     - not run
     - 0 (router)
     - 16,478
     - 17_rebuild.rst

Status and weaknesses
---------------------

The state of both levels after run 79, in full (the first list below is runs 78 and 79, then runs 75 to 77, 71 to 74,
68 to 70, 63 to 65, 60 to 62 and 56 to 59; older items follow). The README keeps a short summary.

Runs 78 and 79 (``17_rebuild.rst``):

- The clean build of the top is routed (run 78): global route with no overflow (setup -56.0 ps after the hold
  repair's reroute, inside the stage's -200 ps gate), detailed route with no violation, 2 h 8 min at 42.9 GB peak;
  extracted WNS -37.5 ps, TNS -568.7 ps, hold -43.7 ps, the same classes as run 49 (select registers into row data
  registers, ``res_ready`` into the merger, descriptor registers into the tiles' inputs).
- Its closing ECO (run 79) ran with review rows D2 to D5 and the SPEF read before the SDC: no clock net over the
  300 ps trigger (worst sink 293 ps), so no repeater and D3 not exercised; 1,049 hold buffers, 79 cells sized in
  place; setup -1.6 ps, hold -3.5 ps on its extraction. Its router left 482 violations (183 at the west edge beside
  the clock input, where the cells did not move), as run 61's did; the second round's routing stage at the markers
  is next. The DRT-1231 retry cost a second pass of the router's first iterations (about 50 minutes).
- Not run in this build: the second ECO round and its routing at the markers, the slew stage, the swap stage, the
  leakage ECO, the hand-off views and checks, flat timing, level clock and both top sign-off runs.
- Weakness: the closing ECO's router leaves violations at the west edge on cells that did not move in the ECO, for a
  cause not found; the next stage routes them again at their markers.

Runs 75 to 77 (``17_rebuild.rst``):

- The top's release run on run 68 passes (run 75, SIGNOFF PASS dgr_top, 30 passed, every figure equal to the
  record), so all four configurations pass their release runs on the databases that were signed off. Release 1.0
  is not made: ``make signoff`` from a clean checkout has not been run to its end.
- The top is being built again in a clean build folder (run 76) with review rows C1, C2 and D2 to D5 fixed in the
  flow, the ECO stages reading the SPEF before the SDC, and ``load_credit``'s port buffer fixed beside its pin.
  Placement and tree stage are done (tree stage WNS -8.9 ps, TNS -13.3 ps, 4,337 hold buffers). C1 and C2 are
  measured there (long shift wires 8 to 2; macro clock pins beyond 8 ps at FF 8 to 1, that one 0.8 ps early). D2 to
  D5 and the read order have not run: they are in the ECO stages. Routing, the ECO stages, the leakage ECO and
  both top sign-off runs remain; each top routing needs about 41 GB and the machine to itself.
- The first try left ``load_credit``'s buffer movable, and the tree stage and the route stage's strip spreading took
  it 35 um from its pin. It is now fixed after the placement's legalization; the route stage's spreading skips
  fixed cells.
- The top's leakage at SS is now measured (run 77): 3,077.2 to 2,921.9 uW (-5.0%) for the whole top, 2,410.6 to
  2,386.8 uW at TT. ``make LEVEL=dgr_top leakage-report`` runs.
- The disk filled once (about 132 GB usable) and stopped two runs 17 minutes in; old build folders and sign-off
  outputs whose reports are kept were removed. A whole top sign-off run writes about 12 GB.
- The router refuses explicit layer bounds (DRT-0509) and takes M2 to M7 from ``set_routing_layers`` already; its
  memory (about 41 GB at 8 threads) is unchanged.

Runs 71 to 74 (``16_release.rst``):

- The top's leakage ECO (run 69) gives SIGNOFF PASS in its whole run (run 71): setup +10.07 ps at SS, hold +1.17 ps
  at FF, the frozen check finds no change but the flavours, leakage at TT 2.411 to 2.387 mW for the whole top. Both
  levels' closed designs and ECOs are now signed off.
- Release runs (``signoff run --release``): the tile and its ECO pass (run 72), and so does the top's leakage ECO
  (run 74). The top's own release run (run 68's database) has not been run: about 3 hours alone, and two top runs
  cannot run side by side (the sign-off process holds about 25 GB).
- The top's leakage at SS, and its four power-only runs, were not run: each loads the whole design, and none fitted
  beside the sign-off and release runs. ``make LEVEL=dgr_top leakage-report`` fails on their absence.
- The tile rebuilds from a clean checkout byte for byte (run 73). The top does not: its stages up to the closing
  ECO were made with the tile's views before run 60, so ``make`` rebuilds the top from its floorplan, and run 68 is
  not what such a rebuild gives. The second ECO round's stamp differs from its inputs (its routing stage was run by
  hand in run 62).
- ``make signoff`` from a clean checkout takes about 20 hours (the top's stages about 12, the tile's 45 minutes, the
  four sign-off runs about 6.5), so it does not fit in one 8-hour session and has not been run.
- A scratch memory guard stopped the clean tile rebuild six times beside run 71; each start redid only the stage
  that had been stopped.

Runs 68 to 70 (``15_hold_at_the_clock.rst``):

- The swap stage mends hold at the clock (the two registers' own clock cells, clock gates included) and makes a
  routed BUFx2 the kit's HB2xp67 in place where its wiring check accepts it; the check's self-test passes on the
  routed tile and top and fails on the placed tile. Run 68, the hand-off: flow setup +10.4 ps, hold +1.2 ps; flat
  timing +7.21 ps and +1.17 ps; its whole sign-off run gives SIGNOFF PASS (port skew at FF 44.6 ps and VSS drop 1.35%,
  0.85 ps and 0.05 points inside their bounds).
- The stages read the SDC before the SPEF, so the port budgets' reference register (chosen when the SDC is read) was
  not sign-off's; the swap and leakage stages now read the SPEF first, the earlier stages still do not. Sign-off
  picks the register at each corner on its own, the flow one for both corners.
- After a clock cell's swap, the worst-slack query read about -1,000 ps where the paths read +10.4 ps; the clock hold
  pass reads its figure from a path.
- A row in ``signoff/pending`` for a miss that no longer fails fails the run: the first sign-off start on run 68
  was stopped after 81 minutes to remove two rows.
- The top's leakage ECO (run 69) has had no sign-off run; its views' Liberty check misses ``load_credit`` at FF as
  before. The tile's leakage ECO was made again with the changed stage, equal to run 65, and signs off (run 70).
- Two leakage stages and one Liberty check beside the sign-off run were stopped by a scratch memory guard and ran
  again.

Runs 63 to 65 (``14_vt_swaps.rst``):

- A stage of Vt swaps in place, which needs no routing, took the top from -3.2 to +10.4 ps of setup (20 cells RVT to
  LVT). Paths from input ports get 15 ps more target, because flat timing places the port budgets' reference among
  all registers, the tiles' included, about 12 ps later than the top's own mean.
- Flat timing passes on run 63 (setup +8.42 ps, hold +0.32 ps at FF) with its self-test.
- The top's first whole sign-off run since run 37 (run 63): 27 checks pass, among them drc, lvs, routing, slack, ir
  and power; electrical fails on three tile data pins over the view's 300 ps limit (worst 377 ps at SS), and clocks
  on ten plane load registers up to 0.5 ps beyond the port skew bound at FF. The slew miss was left by the routing
  of run 62, which ran after the round's last slew repair; the flow's extraction equals sign-off's.
- A slew repair stage (``8_3_slew``, run 66) and a port register clock pass in the swap stage (now ``8_4_swap``,
  run 67) took the slew misses to 0 and the port skew to 44.6 ps at FF in the flow, with setup at +10.4 ps; but hold
  at FF in the flow fell to -7.0 ps after the slew repair, and run 67 has had no flat timing or sign-off run.
- The top's hand-off views now carry the setup and hold tables; their Liberty check passes every input at every
  corner and misses one output figure (``load_credit`` at FF, 5.4 ps early against 4.5 ps), as before.
- ``make -o`` on a database also keeps the copies that depend on it by date (the hand-off's GDS, SPEF and LEF),
  which left run 57's files in the hand-off folder until they were made again by hand.
- The top's leakage ECO ran on run 63 (run 64) and has had no sign-off run. The tile's leakage ECO was made again
  on the current stage (run 65) and signs off as before.

Runs 60 to 62 (``13_check_tables.rst``):

- The tile's timing views had scalar setup and hold at ideal edges and no derates (``write_timing_model`` ignores
  them), and no ``max_transition`` on their inputs. At run 57's top the tile inputs saw up to 1,204 ps of slew (24
  over 320 ps, unflagged by sign-off's electrical check, which reads the view's limits) and the clock pins up to
  122 ps, so the views put setup up to 98 ps and hold up to 9 ps off flat timing. The views now carry tables over
  both slews with the mode's derates, measured in the block's own session, and a 300 ps limit on each data input; on
  the same top they agree with flat timing within about 3 ps (``scan_in`` 15 ps, with 41.5 ps of slack).
- The Liberty comparison (``handoff-check``) times both sides with the derates and judges a point inside the tables;
  its self-test now includes a transposed table. The tile passes both.
- Run 61 (the second ECO round again, on the new views): flat timing's hold is met (+1.24 ps at FF) and its setup
  misses by 3.03 ps on three endpoints (``res_ready`` into the merger's ``read_slot`` of tile 4, ``op_desc_data[96]``
  into tile 0); the flow reads setup -1.2 ps and hold +0.1 ps. 727 hold buffers went in, nearly all at tile inputs.
  Detailed routing left 194 violations, 116 of them on the clock delay cells at the west edge's clock pin, where
  run 57's identical placement had routed clean, and most others beside the tile column's west pins among the new
  hold buffers. A stage that routes the nets at the markers again (``flow/stages/8_2_eco_drc.tcl``) now follows the
  round: on run 61 it routed 1,649 nets again to 0 violations in 2 h 16 min (run 62, the hand-off), after which
  flat timing misses setup by 4.64 ps on three endpoints and meets hold by 0.32 ps at FF. The stage writes its
  database only after its last try.
- Not run on runs 61 and 62: sign-off, the top's hand-off views with the tables (``flow/handoff/liberty.tcl`` now writes
  them; that path has not run) and their Liberty check, the top's leakage ECO.
- Flat timing counts the top's port budgets from the register nearest the mean arrival of all registers, the
  tiles' included, so its port paths are not timed from sign-off's reference.
- The tile's inputs with long wires behind the pin (seven over 8 fF) read up to 8.3 ps optimistic hold at SS with a
  driver, because ``write_timing_model`` lumps that wire into the pin's capacitance; the views' clock to output
  follows the load but not the clock pin's slew.

Runs 56 to 59 (``12_eco_rounds.rst``):

- Run 49's routed top closed by two ECO rounds. The first (run 56) put repeaters on the two clock nets over 280 ps
  of sink slew and repaired slew, setup in place and hold; it timed the split nets without wires (review row D1),
  so a second round (run 57, ``8_2_eco``) repairs on the first round's own extraction and is the top's hand-off.
- On run 57 sign-off's slack, electrical, clocks, parasitics, corners, power, placement, structure, size, crossings,
  equiv, rtl, grid and ir checks pass (``--only``, three runs; antenna N/A). Setup +9.0 ps, hold +1.8 ps at FF, port
  skew 42.1 ps at SS and 43.9 ps at FF (1.6 ps from the bound), clock slew 52.4 ps at TT, VSS drop 1.35% (0.05
  points from the bound). Not judged on it: routing, drc, lvs and levels (a run of drc and lvs was stopped by the
  kernel for memory beside the others), gatesim and the project checks of a whole run. Macros, sdc, constrained, exceptions and goals were still
  running at the end of the pass and were stopped unjudged.
- Flat timing across the levels misses on run 57 (setup -25.9 ps into tile 0, hold -7.2 ps at FF into tile 5);
  the tile's timing views leave out the tile's own OCV, as read from one path (about 8.7 ps of hold there).
  The level clock check passes (+18.2 ps at SS, +4.1 ps at FF).
- The top's Liberty views: ``load_credit``'s clock to output at FF is 5.1 ps early, beyond its 4.2 ps bound.
- The top's leakage ECO: run 58 swapped 1,242 cells inside the incremental global route, which dropped their nets'
  wires, and, with no resized cell, did not route them: 3,426 nets were left open and the stage only warned. The
  swaps now come before the incremental route, lost nets are routed and the stage stops on an open net. Run 59, with the fix: 1,242 swaps, every wire kept, SLVT 2.2% to 1.0%
  (``make LEVEL=dgr_top vt-mix`` passes), setup +9.0 ps and hold +1.5 ps at FF on its own extraction, as before. It
  has had no sign-off run and no leakage power report (``make LEVEL=dgr_top leakage-report``).
- The ECO stages (``8_eco``, ``8_2_eco``) swap flavours inside the incremental global route too. Their detailed
  routing ran in both rounds and routed every net without wires (run 57's database: 0 such nets, counted by a
  scratch script), but a round that swaps cells and moves none would leave the same opens; the stages have no
  open-net check of their own.
- The top's detailed routing peaks at 43 to 44 GB and its extraction beside it at 44.8 GB; a scratch memory guard
  paused run 56 for 33 minutes. Two sign-off runs beside other jobs were stopped by the kernel for memory (a drc and
  lvs run at 29 GB, and one leakage stage).

Older items:

RTL freeze: the RTL of both levels is frozen at commit ``0c2d45a`` (see the specification). A later RTL change
needs a reason from a report, a review or a failing test. One change since: the tile's ``row_spacing`` assertion
starts once ``reset_n`` has been high for three edges (reason: the top's gate-level simulation of runs 36 and 37,
from ones and seed 3). Synthesis reads no assertion, and the tile's netlist and layout are unchanged (run 40).

Closed
~~~~~~

- Specification, interface, integration notes and the review table, with the second review's four cases settled
  (rate rule over any eight consecutive visibilities, Q8.28 inverse spacing, credit after the SRAM write, one
  pending lower half for table writes).
- Bit-exact Python model (55 unit tests) and the vectors that both benches replay.
- Full RTL of both levels at LANES = 4; both benches pass every run. Mutants: tile 30 of 30 and 19 of 20 control,
  top 30 of 30 and 17 of 20 control. Coverage 100% of lines and branches on both levels. CI runs all of these.
- Tile: synthesized, placed, clock tree, routed, GDS and hand-off views (LEF; SS, TT and FF Liberty, each written
  with one corner loaded), and ``signoff run`` gives SIGNOFF PASS (run 15, ``05_tile_signoff.rst``). Flat timing
  of the routed tile alone in sta meets at both corners in both modes.
- Top: synthesized, floorplanned with its power grid, and placed at 909 ps with WNS -8.4 ps (runs 16, 17 and 21,
  ``04_top_place.rst``); the floorplan and scan check and its self-test pass.
- Top: clock tree, global and detailed routing with no router violations, fill and GDS (runs 32, 33 and 36), and
  a whole ``signoff run`` (run 37, 2 h, ``09_next_pass.rst``; SIGNOFF FAIL, its misses below and in
  ``signoff/pending``). Its routing check is clean. On the routed top the scan
  shift simulation passes through all 24 chains and its self-test passes; the final target check (pin sides,
  channels of 10.26 um, Vt mix) and its self-test pass.

Open
~~~~

- Top clock tree (``06_top_cts.rst``): the H-tree now goes down to the clock gates, its root buffer stands
  by the clock pin and its last buffers are balanced by delay buffers, which took the registers' spread from
  137 to 71 ps at FF and their mean insertion at SS from 705 to 614 ps (runs 24 and 25). After the tree and its
  repair WNS is -62.6 ps and TNS -184 ps (run 25), on the merger's ``slot_release`` registers, fed from ``res_ready``
  on the east edge over about 370 um and clocked 47 ps ahead of the registers' mean at SS.
- Top routing (``07_top_route.rst``): the route stage spreads the crowded part of the west input strip and
  repairs its hold again, and global routing is clean (runs 29 and 32). Detailed routing ends with no violations
  after six iterations (run 33, about 72 minutes on 8 threads); it peaks at 41.3 GB, so it needs the machine to
  itself (run 32, on 12 threads beside another session, was stopped by the kernel). On the extracted parasitics
  setup is -34.8 ps (TNS -714 ps) on the merger's ``slot_release``, ``res_data`` and the row registers ahead of the
  tiles, and hold -62.4 ps at FF on the descriptor bus into the tiles, whose clock pins the routed tree reaches
  later than the placement's estimate that the tile branches were tuned on.
- The final stage fills with the base flavour's fillers only and stops at the top (DPL-0050, no SLVT fillers). From
  run 49 on, the top's ``final`` target builds its ECO stage, which fills with every flavour.
  The top is handed off from the ECO stage (``08_eco.rst``), which fills with every flavour; the final
  stage is left as it is, since the tile's signed-off layout is built by it.
- The top's ECO repair (slew and load, setup in place, hold buffers) is on. Its detailed routing has not yet
  finished on any top: stopped by the kernel beside a sign-off run (run 35), and stopped at landing after 35
  minutes alone (run 45). It needs the machine to itself, about an hour.
- The next top: the grid reaches the rail that caused the IR miss, the tile clock pins aim 18 ps sooner to
  allow for the routed tree, the register tree is balanced to its 95th percentile and clock gate groups span
  at most 20 um (``09_next_pass.rst``). It is routed with no violation (run 44, 100,293 cells, 96.4% RVT,
  3.5% SLVT); on the flow's extraction hold is -38.2 ps (run 33: -62.4) and setup -75.6 ps, TNS -1,680 ps (run
  33: -34.8), all on ``res_ready`` into the merger, whose registers see the clock about 200 ps before the mean
  arrival that the port budget counts from. The tiles' registers now come on average 2.4 ps after the top's at
  FF (-8.9 ps at SS), with 57 ps between tiles. Its ECO repair (run 45) met hold on the flow's parasitics with
  1,193 more buffers and left setup at -39.9 ps; the detailed routing of its 2,799 nets was stopped unfinished at
  landing (2,407 violations in its second iteration). Its hand-off and sign-off are not done.
- Flat timing across the levels (run 36) misses: func SS setup -49.7 ps, hold -68.1 ps at SS and -74.0 ps at FF;
  the level clock check misses at SS by 0.8 ps (tile registers +46.3 ps after the top's, at most 45.5).
- The top's hand-off views (``make handoff``) and its leakage-recovery ECO have run only on a stand-in (run 44's
  routed top, runs 54 and the views' trial); the tile's views pass their Liberty check and its ECO signs off (run 55).
- Run 49 (LVT tree, slot release registers beside the result pins): routed with no violation, extracted setup
  -32.3 ps, hold -28.7 ps; sign-off's slack and electrical checks read the same before its ECO, which was not run.
- The H-tree's last buffers reach sinks up to 174 um away (64 of 156 beyond 40 um in run 49): late port
  registers, 85 ps between two spine registers on the worst setup path, clock gates' pins at 0.42 ns of slew.
- Review rows C1 (scan chains stitched before the slot release registers move) and C2 (branch tuning checked
  before legalization) are open.
- The top and its leakage ECO stream the tile's closed GDS (``6_final``), not the tile's leakage ECO; which tile
  the top embeds at release is not settled. The flavour fill that the top's swaps leave was not checked by DRC.
- ``flow/check/mode_timing.tcl`` counts shift-mode port delays from the shift mode's own reference register, where
  sign-off takes the functional one: shift hold at FF reads 8.7 ps where sign-off reads 8.3 and 8.5 ps.
- The top's detailed routing peaks at 42.9 GB whatever it routes (run 47); its last iterations in run 49 ran on
  one thread for six to eight minutes each.
- The ``signoff run`` of the top (run 37, ``build/signoff/dgr_top``, 2 h, ``--record``) passes lock, size, design,
  bench, structure, equiv, coverage, rtl, crossings, mutants, placement, macros, grid, routing, power, drc
  (sampled windows), lvs, corners, parasitics, sdc, constrained, exceptions, levels and goals, and misses
  gatesim (the tile's assertion before reset; with the guarded assertion all 24 runs pass on the same
  hand-off, run 40), slack (setup -28.5 ps at SS, hold -58.5 ps at FF), electrical (slew over 0.32 ns on 34
  pins at SS), ir (VSS 8.64%, at most 1.4%) and clocks (17 of 1,116 port registers more than 45.5 ps off the
  mean arrival, worst 55.1 ps at SS; clock-pin slew up to 64.9 ps at TT against 60). Its record (24 figures)
  is in ``runs/signoff.csv``. It also reported the rows of routing, levels and record, which passed, as stale;
  ``signoff/pending`` no longer holds them.
- ``signoff/pending`` lists every check of the top that run 37 failed, with its figure.

Known weaknesses
~~~~~~~~~~~~~~~~

- Mutant survivors with no test that sees them: tile 109 (a lost reset of plane_rounded_valid, which only a reset
  shorter than two cycles shows, against the 8-cycle minimum); top 94 (a credit clock gate held open) and 105 (the
  row buffer's head reloading only when empty), where a side-by-side simulation of 2 x 20 million cycles and a
  bounded proof of 23 and 18 cycles found no difference but no proof was finished; top 107 (the tile's row_first_in
  without its valid), argued equivalent at LANES = 4 by one cycle of margin.
- The top's register clock tree is deep: 614 ps of mean insertion at SS after the tree (run 25), so 5% OCV on
  the part that two registers do not share costs tens of picoseconds on paths across the die and on every port
  path, whose reference register shares none of it. The balance works on the placement's wire estimates; the
  hold misses after global routing (down to -50 ps) suggest that routed clock wires, which must go round the
  tiles, shift some branches.
- At SS the macro branches, tuned at FF, put the SRAM clocks 35 to 91 ps further ahead and the tile clocks up to
  26 ps behind their targets (run 25).
- Hold repair over-fills the load port's inputs: in run 25 a sampled input path (``load_data[128]``) kept six hold
  buffers with +51.6 ps of hold slack at FF and +173.8 ps at SS; the cause was not found. The route stage's
  spreading of the input strip works on a window (y = 230 to 310 um) read from run 23's congestion report, not
  on a rule, and the west strip beside 269 load pins is a floorplan weakness: spreading the pins along the edge
  would be the lasting fix.
- The scan stitch's synchronizer setting names the register as in the RTL, and the stitch matches it against
  the flop's cell name, so it moves nothing at the top and does not say so. No top chain ends on the
  synchronizer's first stage in the placement: the scan check, which now matches the RTL name, passes.
- The wirelength-driven placement gathers the spine's tile selects and row buffers at mid-height instead of level
  with their tiles (see ``dgr_top_3_place.png``); repair closes the resulting wires at placement, and routing
  has not yet shown the congestion.
- RTL assertions in the merger and the dispatcher can fire before the first reset when the RTL starts from
  random flop values. The sign-off command's RTL runs start from zeros, and its gate-level runs of the top
  simulate the top as a netlist, so neither is affected; only the tile's assertion, which the top's gate-level
  runs simulate in RTL, fired (runs 36, 37), and it now waits for three edges of ``reset_n`` high.
- The tile's route stage is fragile at its operand edge: a tile synthesized from RTL with a ``reset_seen``
  register (dropped by synthesis, but with other names and a few other cells) placed differently, its route
  stage's hold repair put 184 buffers by the operand pins (18 in run 31), and the incremental global route
  after the repair stopped on congestion there (GRT-0232, run 38); routing the whole tile again instead left 90
  overflows (run 39). The tile that is signed off routes clean, but a change to its netlist may not.
- The placement's wire estimate, on which the tree stage balances the top's clock, is 32 ps slow on average
  against the routed tree and wrong by up to 46 ps on single long tree nets (``09_next_pass.rst``); no
  layer setting removes the per-branch error. The next top aims the tiles sooner by the measured mean; only a
  balance on the extracted tree would remove the rest.
- The top's detailed routing peaks at 41.3 GB of the machine's 47 GB whatever the thread count, and an ECO's
  detailed routing grew as fast (run 35): neither can share the machine with a sign-off run.
- The flat timing self-test's own-inputs case fails with the top's real misses (its eight bad cases each fail
  for their own reason), so ``make signoff`` fails on it until the top meets timing.
- The workload run reaches 4.01 cycles only with the host's interleaving that the rate rule asks for; the same
  Gaussian w in drawn order gives 4.12.
- The top four-state check runs in Icarus, which cannot take every SystemVerilog form the RTL could use; the RTL
  avoids those forms.
