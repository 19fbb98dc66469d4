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
