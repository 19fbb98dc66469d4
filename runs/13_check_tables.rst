The tile's timing views with check tables, and the top's second ECO round on them
=================================================================================

Run 57's hand-off passed sign-off's slack check, which times each tile by its Liberty views, while flat timing
across the levels missed setup by 25.9 ps at SS and hold by 7.2 ps at FF, all at tile inputs
(``runs/12_eco_rounds.rst``). That record read the gap as the tile's own OCV, left out of the views. This pass
tested that reading and found a larger cause.

What the views left out
-----------------------

Three scratch sessions on run 57's hand-off, each one mode and corner (func), were compared pin by pin:

- flat timing as ``flow/check/flat_timing.tcl`` sets it up (the top's netlist and SPEF, each tile from the routed
  tile's netlist and SPEF), with the worst slack of the tile-side loads of each of the 4,408 tile input pins;
- the top as sign-off and the flow time it, with the tile's views (``flow/check/mode_timing.tcl``), with the slack
  and slew at each tile pin;
- the tile alone, with every input launched at the clock edge at its pin.

Findings:

1. ``write_timing_model`` ignores derates. A fast view of the tile written with the mode's 5% derates in place was
   byte for byte equal to the one written without them.
2. Each input's setup and hold in the view is a scalar, found with an ideal (0 ps) edge at the data pin and at the
   clock pin, and the views have no ``max_transition`` on their inputs. At the top the tiles' clock pins see 38 to
   122 ps of slew at SS (34 to 120 ps at FF), and 548 tile data inputs see over 100 ps at SS, 24 of them over 320 ps and
   the worst 1,204 ps (``g_tile[0].u_tile/op_desc_data[130]``). Nothing flagged these: sign-off's electrical check
   holds a pin to its Liberty limit, and the view gave none.
3. The worst flat setup path (``op_desc_data[25]`` into tile 0) reaches the tile pin with 587 ps of slew over a
   196 ps wire; the tile's first cell (a hold buffer) then takes 156 ps. The view's setup value for that pin,
   -20.1 ps, assumes an ideal edge: the top read +72.3 ps where flat timing read -25.9 ps.
4. On the worst flat hold path (into tile 5) the clock pin's slew (120 to 133 ps) slows the tile's first clock
   buffer, and the derates add about 7 ps more; the view's hold, 79.3 ps for ``op_row_data[61]`` at FF, assumes
   neither.

Measured in the tile alone, the derates alone move ``op_row_data[61]``'s hold at FF from 79.3 to 86.2 ps, and a
100 ps edge at the clock pin moves it to 101.9 ps.

The fix: check tables measured in the block's own session
-----------------------------------------------------------

``flow/stages/7_check_tables.tcl`` runs right after ``write_timing_model`` in the same session (the tile's abstract
in ``flow/stages/7_abstract.tcl``, the top's hand-off views in ``flow/handoff/liberty.tcl``). It launches every input
at the clock edge at its pin and measures each input's setup and hold, rise and fall, once in the ideal case (0 ps
edges, derates at 1.0) and then with the mode's derates on a grid of clock pin slews (0, 30, 60, 100, 150, 220 ps)
and data pin slews (0, 25, 50, 100, 200, 300 ps). A check is read from the input's slack, or, where that form does
not give ``write_timing_model``'s figure in the ideal case (a multicycle, or the top's ``rst_n``, bounded by a max
delay without clock latency), from the worst path end, as ``write_timing_model`` finds it. ``flow/stages/7_check_tables.py``
writes each check as a table over both slews: the view's scalar plus what the check grows by at the grid point. It
gives every data input a ``max_transition`` of 300 ps (the kit's 320 ps at the first cell, less 20 ps for the
difference between the flow's and sign-off's extraction; the wire behind the pin added under 1 ps on run 57's worst
input) and the clock pin one of 220 ps, the grid's edge. The ideal case must give the view's own scalar on every
arc. A difference, a missing grid point, an unparsed line, a measured check without an arc or a scalar check left
over stops the stage. It was seen to stop on its own samples with ``scan_en``'s setup read from the slack (the
ideal case gave -2,111.2 ps against the view's 615.8 ps) and with ``scan_en``'s setup samples left out ("was not
measured"); with ``scan_en``'s setup put right, the same samples gave the view that the stage writes.

On the tile's routed database (4 threads)::

   [INFO FLW-0072] check tables: 546 inputs, 1092 arcs as tables over 6 clock and 6 data slews, max_transition 300 ps; ... largest shift setup 132.8 ps (scan_en fall at 0/300 ps), hold 67.2 ps (op_desc_data[187] rise at 220/0 ps)

(slow view; 83.5 ps and 33.9 ps on the fast one). Each view takes about 30 s.

The same top database, timed with the old and the new views, against flat timing, pin by pin (tile input pins
whose flat slack is under 50 ps; view minus flat, so a positive figure is optimistic)::

   setup, SS, old views: 143 pins, mean +25.8 ps, max +178.9 ps; worst slack flat -25.85, views +11.47; pins below 0: flat 4, views 0
   setup, SS, new views: 143 pins, mean +2.0 ps,  max +15.0 ps;  worst slack flat -25.85, views -24.96; pins below 0: flat 4, views 4
   hold,  FF, old views: 1,049 pins, mean +14.4 ps, max +80.5 ps; worst slack flat -7.23, views +9.88; pins below 0: flat 81, views 0
   hold,  FF, new views: 1,049 pins, mean +0.8 ps,  max +3.0 ps;  worst slack flat -7.23, views -6.61; pins below 0: flat 81, views 68

(the hold maximum of the old and new views, +80.5 ps, is a tile clock pin, which is no check; on data pins the new
views are within +3.0 ps at FF.) The one larger setup gap left is ``scan_in`` (+15.0 ps where flat timing has
41.5 ps of slack): its view is written in the flow's mode, with ``scan_en`` free, and flat timing here holds
``scan_en`` at 0. Setup on the other inputs is within +3.2 ps.

The Liberty comparison (``make LEVEL=dgr_tile handoff-check``) now times both sides with the mode's derates, since
the tables carry them and the chip applies them to a view's delay arcs as to any cell. Its judged figures at ideal
edges read only each table's first point, which the same kind of measurement made, so the inputs are now also
judged at one grid point inside the tables (100 ps at the clock pin, 25 ps at the data pins), and the self-test
adds a view with one setup table transposed. On the tile, with the final stage::

   slow: 2251 judged figures on 613 ports, 0 beyond their tolerance
   typical: 2251 judged figures on 613 ports, 0 beyond their tolerance
   fast: 2251 judged figures on 613 ports, 0 beyond their tolerance
   LIBERTY CHECK PASS

   LIBERTY CHECK FAIL slow: op_desc_valid setup: view -53.0 ps, block -90.5 ps, +37.5 ps, beyond 0.9 ps
   PASS setup table of op_desc_valid transposed: expected a failure on 'op_desc_valid setup: view'
   LIBERTY CHECK SELFTEST PASS

The stage written first read every check from the input's slack, which gives ``write_timing_model``'s figure only
without a multicycle or a max delay that ignores clock latency; ``scan_en`` was exempted by name, and the top's
``rst_n`` would have stopped the top's hand-off views. The final stage finds such checks itself (on the tile, the two
setup checks of ``scan_en``) and reads them from path ends. Its tile views give the same largest shifts as the first
stage's, which the top's round below read; they differ from those in a ``max_transition`` of 220 ps on the clock
pin (the tiles' clock pins see at most 122 ps) and none on the supply pins.

What the tables still leave out: the clock to output follows the load only, not the clock pin's slew, and its
early arrival is not in the view (up to 29.2 ps later than the block's at SS on ``res_data[60]``, which is
optimistic for hold at the registers that take the tile's results); a figure between grid points is interpolated.
With the SDC's driver on every input, the comparison (reported, not judged) finds the view's hold up to 8.3 ps
optimistic at SS (5.6 ps at FF) on the seven tile inputs with more than 8 fF of pin capacitance
(``op_desc_data[155]``, 13.6 fF, the worst): ``write_timing_model`` lumps the wire behind the pin into the pin's
capacitance, which the driver's delay then sees whole. The 483 inputs under 3 fF are within 1.0 ps. This predates the
tables.

The comparison sessions above were scratch scripts built from ``flow/check/flat_timing.tcl`` and
``flow/check/mode_timing.tcl``; they are not part of the flow. The top's hand-off views, which now go through the
same tables, were not written in this pass.

Run 61: the top's second ECO round again, on the new views
-----------------------------------------------------------

The second round (``flow/stages/8_2_eco.tcl``, unchanged) was run again on run 56's database and extraction, with
the tile's new views, alone on the machine at 8 threads. Run 57's hand-off files were kept aside. The round's own
log::

   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 10 nets.
   [INFO RSZ-0094] Found 10 endpoints with setup violations.        (WNS -9.6 ps before, +10.8 ps after, by sizing)
   [INFO RSZ-0051] Resized 11 instances: 1 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0046] Found 449 endpoints with hold violations.        (worst -13.0 ps, g_tile[5].u_tile/op_row_data[61])
   [INFO RSZ-0032] Inserted 727 hold buffers.
   [INFO FLW-0134] eco round: 10 Vt swaps in place, 1115 instances added, moved or resized, 1824 nets to route again

The ten slew repairs are the nets into the tile pins that the views now limit to 300 ps. The hold buffers nearly
all go to tile inputs (run 57's round, on the old views, inserted 32), and the top now has 8,218 hold buffers.

Detailed routing stopped once on a pin without an access point (``tile_row_data[1304]$_DFF_P_/D``, DRT-1231, in the
second iteration); the stage routed that instance's nets again and restarted the router, which then went from
4,004 violations to 385 in three iterations and stayed at 194 from its 21st iteration to its 64th (1 h 21 min for
the second start, 44.7 GB peak). The stage warns and writes the database (FLW-0137)::

   Viol/Layer          M1     M2     M3     V3     M4     V4     V5     V6
   CutSpcTbl            0      0      0      1      0      4      1      8
   Metal Spacing       39     94      8      0      0      0      0      0
   Short                0     25      7      0      1      0      0      0
   eolKeepOut           0      6      0      0      0      0      0      0

116 of the 194 markers lie within 12 x 20 um at the west edge (x 0 to 12 um, y 280 to 300 um), on the clock delay
cells beside the clock pin and the supply rails. A scratch count of the instances there found the same 1,136 cells,
677 of them hold buffers, in run 57's database, which routed clean: there the router stalled, with no change of
placement. Most of the other 78 lie along x 238 to 255 um, beside the tile column's west pins, where the new hold
buffers crowd (218 hold buffers between y 360 and 410 um against 44 in run 57, and 415 against 165 between y 485 and
525 um).

The extraction, in its own session::

   [INFO FLW-0008] eco_round: WNS -1.2 ps, TNS -1.2 ps        (g_tile[0].u_tile/op_desc_data[96])
   worst slack min 0.1

   cells 102494, area 16587.8 um2
   vt R   98057 cells, 95.7%
   vt L    2221 cells, 2.2%
   vt SL   2216 cells, 2.2%

Flat timing on run 61 (``make LEVEL=dgr_top flat-timing``)::

   func slow:  setup -3.03 ps (TNS -6.39, 3 endpoints), hold 20.90 ps
   shift slow: setup 226.56 ps, hold 20.90 ps
   func fast:  setup 177.60 ps, hold 1.24 ps
   shift fast: setup 483.07 ps, hold 1.24 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 57 (old views)
     - run 61 (new views)
   * - flow, setup at SS
     - +9.0 ps
     - -1.2 ps
   * - flow, hold at FF
     - +5.4 ps
     - +0.1 ps
   * - flat timing, setup at SS
     - -25.85 ps, 8 endpoints
     - -3.03 ps, 3 endpoints
   * - flat timing, hold at FF
     - -7.23 ps, 81 endpoints
     - +1.24 ps
   * - hold buffers at the top
     - 7,523
     - 8,218
   * - router violations
     - 0
     - 194

Flat timing's hold across the levels is met. Its worst setup miss is now a top path, ``res_ready`` into the
merger's ``read_slot`` for tile 4 (three hold buffers from the earlier rounds are on it), and then
``op_desc_data[96]`` into tile 0 (-2.63 ps). Flat timing counts the port budgets from the register nearest the
mean arrival of all registers, the tiles' included, so its port paths are not timed from the same reference as
sign-off's.

Run 62: the round's router violations routed again
--------------------------------------------------

``flow/stages/8_2_eco_drc.tcl``, which the ECO round's make target now runs between the round and its extraction,
reads the round's database and marker file, takes the wires off every signal net that a marker names and every net
of an instance within half a micron of a marker, makes new guides for them by an incremental global route and runs
the detailed router again (up to three tries; a pin without an access point sends its instance's nets to the next
try). On run 61, alone on the machine at 8 threads::

   [INFO FLW-0152] eco round drc: try 1, 194 markers, 1649 nets routed again
   violations by iteration: 5036, 638, 436, 315, 228, 128, 108, 108, 72, 33, 10, 1, 1, 0
   [INFO DRT-0267] ... elapsed time = 02:15:50, memory = 38843.54 (MB), peak = 42239.90 (MB)
   [INFO FLW-0154] eco round drc: no routing violation is left
   [INFO ANT-0002] Found 0 net violations.

Its extraction and flat timing::

   [INFO FLW-0008] eco_round: WNS -3.2 ps, TNS -3.2 ps        (g_tile[0].u_tile/op_desc_data[96])
   worst slack min -2.1

   func slow:  setup -4.64 ps (TNS -8.87, 3 endpoints), hold 20.90 ps
   shift slow: setup 224.26 ps, hold 20.90 ps
   func fast:  setup 178.01 ps, hold 0.32 ps
   shift fast: setup 483.07 ps, hold 0.32 ps

The three setup misses are ``op_desc_data[96]`` into tile 0 and ``res_ready`` into the merger's ``read_slot`` of
tiles 4 and 5. Routing the 1,649 nets again cost 1.6 ps of flat setup and 0.9 ps of flat hold against run 61. The flow's own
hold reading (-2.1 ps, both corners in one session) is 2.4 ps below flat timing's at FF, which reads each corner's
extraction alone. Run 62 is the top's hand-off in ``build/``; sign-off was not run on it.

Runs 61 and 62 were started by hand from run 56's database: run 61 by ``make LEVEL=dgr_top -o build/dgr_top/8_eco.odb
-W build/dgr_top/8_eco.odb build/dgr_top/8_2_eco.odb`` (the recipe then had no routing stage), run 62 by the
recipe's two later commands (``openroad -exit -no_init -threads 8 flow/stages/8_2_eco_drc.tcl``, then
``flow/stages/8_2_eco_extract.tcl``). The tile's views are prerequisites of the top's floorplan by date, so the
next make of the top rebuilds it from its floorplan on the new views; that was not run.

The stage writes the database only after its last try, so a stop during a second try would lose the first. The
stage was seen to run only on this one case; its parser's failure on a marker file it cannot read was not exercised.
