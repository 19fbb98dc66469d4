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
