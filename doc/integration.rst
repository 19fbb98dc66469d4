Jarnac-DGR integration notes
============================

Jarnac-DGR is a hard macro, the w-stacking degridder of the imaging accelerator, placed sixteen times on the chip.
Each copy takes a stream of visibilities and configuration packets, a credited plane load port and a result stream,
all on one clock of 1.1 GHz. These notes give what the chip needs to place, connect, clock and time it. The ports,
packet formats and arithmetic are in the interface note.

Views
-----

We hand over the views of ``dgr_top`` below, and those of ``dgr_tile``, which the top's netlist, SPEF and GDS contain.
``make handoff`` writes both levels' views, each level into ``build/handoff/LEVEL``: the top's from its
leakage-recovery ECO (``9_leakage``), which swaps flavours in place on the top's closed database (the second round
of its ECO, the slew repair and the swaps that follow it, ``8_4_swap``), and the tile's from its final database
(``6_final``), whose GDS the top's layout holds. ``make LEVEL=L handoff-views`` writes one level, and
``VIEWS_SOURCE`` names another stage of it instead. The rules are in ``flow/handoff.mk``, and every script runs in an
OpenROAD session of its own. None of the views is kept in the repository.

The top's views were last written from run 69, the leakage ECO of run 68 (``runs/15_hold_at_the_clock.rst``). They
are of the top's RTL before the dispatcher change (the RTL of ``2efbc26``), not of the current RTL, whose layout is
not finished; see Rate and w interleaving for what that changes. Run 69
gives SIGNOFF PASS in its whole sign-off run (run 71, ``runs/16_release.rst``) and in its release run (run 74).
Release 1.0 is not made yet, so the views are not a release (the README says which release runs have passed). Their Liberty check (``make LEVEL=dgr_top handoff-check``
on run 69) gives the same figures as run 63's views below within 0.1 ps: every input within 0.01 ps at all three
corners, and ``load_credit``'s clock to output at FF 5.4 ps early (view 440.3 ps, block 445.8 ps), beyond its bound.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use at the chip
     - written by
   * - GDS
     - ``LEVEL.gds``
     - stream-out, DRC and LVS
     - copied from the stage's stream-out (``flow/stages/6_stream.py``). The top's holds the routed tile.
   * - LEF
     - ``LEVEL.lef``
     - placement and routing
     - ``flow/handoff/lef.tcl`` (top). The tile's is its abstract (``flow/stages/7_abstract.tcl``), copied.
   * - gate-level netlist
     - ``LEVEL.v``
     - equivalence and gate-level simulation
     - copied from the stage's netlist. The top's is followed by the routed tile's module.
   * - SPEF
     - ``LEVEL.spef``, with ``dgr_tile.spef`` beside the top's
     - flat timing, read once for each tile instance with ``read_spef -path``
     - copied from the stage's extraction
   * - Liberty, SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - setup (SS) and hold (FF) at the macro's pins
     - ``flow/handoff/liberty.tcl``, once for each corner (top). The tile's are its abstract, copied.
   * - SDC, functional and scan shift
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the budgets the macro was closed under
     - ``flow/handoff/sdc.tcl``, once for each mode

Each Liberty view is written by ``write_timing_model`` in a session that loads only its own corner, because with
several corners loaded the fast view gets the slow corner's clock to output. The session reads the database with its
own SPEF and the functional constraints with ``scan_en`` free, as the flow reads them, so ``scan_en`` and ``scan_in``
keep their arcs for scan shift. The constraints are read without input drivers (the SDC's ``::flow_no_drivers``),
because ``write_timing_model`` counts a driver into every arc, and without uncertainty or clock source latency.

``write_timing_model`` gives each input one scalar setup and hold, found with ideal edges at the data and clock pins,
and it ignores derates. We therefore measure every input's setup and hold again in the same session, with the mode's
5% derates, on a grid of clock pin slews (0 to 220 ps) and data pin slews (0 to 300 ps), and write each as a table
over both slews (``flow/stages/7_check_tables.tcl`` and ``.py``). Every data input gets a ``max_transition`` of
300 ps and the clock pin one of 220 ps. The chip derates the view's delay arcs as it derates any cell's, and must not
derate its setup and hold again (no ``set_timing_derate -cell_check``). On run 57's top the scalar views put a tile
input's setup up to 98 ps and its hold up to 9 ps off flat timing; with the tables the two agree within about 3 ps
(``runs/13_check_tables.rst``). The tile's abstract is written in just this way from the routed tile, so its LEF and
Liberty views are copies of it.

The LEF comes from ``write_abstract_lef -bloat_occupied_layers``. It has every signal pin, the supply straps (M6 on the
tile, the M8 and M9 mesh's M9 straps on the top) and every layer that the layout uses blocked whole. Each SDC is the
mode's file from ``constraints/``, read with drivers on the database and its SPEF as sign-off reads it, and written out
by ``write_sdc``. Each port budget's reference register is then a named pin, so the file no longer sources the
sign-off helper. With all three corners loaded, that register is the one nearest the mean clock arrival at every
corner.

What each view was checked against, and what it leaves out:

- GDS: sign-off's drc and lvs judge this same file (``files.gds``). The tile's passed in run 15. The SRAMs are empty
  cells of the LEF's name, because the kit ships no layout for ``fakeram7_64x256`` and ``fakeram_256x128``. The
  chip must merge the memories' layouts.
- LEF: sign-off judges a block's LEF only where it is a macro in another layout. At the top, the macros check (its
  item ``lef/dgr_tile``) holds the tile's LEF to the layout that was made with it (size, pins and obstructions) and
  the tile's Liberty views and RTL to its pins and directions. It passed in run 37. The tile's own configuration has
  no macro, so ``signoff run signoff/dgr_tile.toml --only macros`` finds nothing to judge ("the layout holds no
  macro"), and ``--only corners`` passes without judging any view. The top's LEF will first be judged by the chip's
  own sign-off. Nothing may route over the macro, and the LEF has no antenna figures (the kit has no antenna rules).
- Netlist: sign-off exports its own netlist from the same database and proves it equal to the synthesized netlist
  and the RTL (equiv, rtl). The hand-off file itself is not compared. It leaves out fillers, taps and supply pins, and
  the SRAMs are instances without a module (their behavioural models are in ``tb/sram``).
- SPEF: read by the Liberty comparison below. One set of extraction rules serves every corner, since the kit ships
  one. Sign-off extracts its own and does not read this file.
- Liberty: compared with the routed block at its ports (below). The setup and hold tables carry the block's own
  derates, and each output has a single clock-to-output arc, the late one, which follows the load but not the clock
  pin's slew. There is no hold arc on the top's ``rst_n`` (a
  false path), and its bound to the synchronizer appears as a setup arc against ``clk``. The views have no power or
  leakage. The top's views rest on the tile's abstract and on the SRAMs' typical-only views, and they leave out the
  SRAMs' extra 5% derate, so every top figure is an estimate.
- SDC: sign-off's sdc, constrained and exceptions checks judge the files in ``constraints/``. The written file is
  not compared with them. It leaves out the written reason for each constraint, and sign-off picks its reference
  register again at each corner.

Liberty against the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=L handoff-check`` (``flow/handoff/liberty_check.py``, sessions in ``flow/handoff/port_timing.tcl``)
times the database with its SPEF at a view's corner and then, in a separate session, the view alone in a wrapper
with the block's ports. Both read the mode that the view is written in, with its derates and without drivers,
uncertainty or source latency, and time every port from the clock edge at the pin, with 10 fF on each output. For
each input it takes the setup and hold constraint of the worst path from the port, with ideal edges and again with
100 ps at the clock pin and 25 ps at the data pins (a point of the tables' grid), and for each output the latest
arrival after the clock edge. It fails where the view differs from the block by more than 1% of the block's figure or 0.5 ps,
whichever is larger (the bar that sign-off sets for a rebuilt Liberty view), where either side lacks a figure, or
where a session does not finish. ``make LEVEL=L handoff-check-selftest`` writes bad views from the slow one and
sees each fail: a setup table 20 ps later, one clock-to-output table 20 ps later, a hold arc removed, a setup table
transposed, the fast view against the slow block, a missing view and a time-out.

The check also reports, without judging them, the earliest arrival at each output and the inputs' constraints with
the SDC's driver (``BUFx4_ASAP7_75t_R``) on every input. Those are what the views leave out. The driven figures
follow the pin's capacitance: ``write_timing_model`` lumps the wire behind a pin into it, so the driver's delay sees
it whole. On the tile the 483 inputs under 3 fF are within 1.0 ps, and the seven over 8 fF reach 8.3 ps of
optimistic hold at SS (``op_desc_data[155]``, 13.6 fF).

.. list-table::
   :header-rows: 1

   * - level, corner
     - judged figures
     - setup and hold
     - clock to output
     - earliest arrival at an output (not in the view)
     - setup, hold with the SDC's driver
   * - tile, SS
     - 2,251 on 613 ports
     - within 0.001 ps
     - -1.00 ps (``res_data[19]``)
     - +29.2 ps (``res_data[60]``)
     - +10.0 ps, -8.3 ps
   * - tile, TT
     - 2,251
     - within 0.001 ps
     - -0.98 ps
     - +18.5 ps
     - +7.6 ps, -7.2 ps
   * - tile, FF
     - 2,251
     - within 0.001 ps
     - -0.97 ps
     - +13.6 ps
     - +5.8 ps, -5.6 ps
   * - top, SS (estimate)
     - 1,638 on 483 ports
     - within 0.01 ps
     - -4.6 ps (``load_credit``)
     - +38.7 ps (``scan_out[16]``)
     - +0.9 ps, -1.5 ps
   * - top, TT (estimate)
     - 1,638
     - within 0.01 ps
     - -4.7 ps
     - +30.5 ps
     - +0.6 ps, -1.0 ps
   * - top, FF (estimate)
     - 1,638
     - within 0.01 ps
     - -5.4 ps, beyond its bound of 4.5 ps (the check fails)
     - +26.5 ps
     - +0.4 ps, -0.6 ps

Each figure is the worst over the ports of the view's figure minus the block's. Every judged figure is within its
bound but the top's ``load_credit`` at FF. The tile's figures come from ``make LEVEL=dgr_tile handoff-check`` on
``build/dgr_tile/6_final.odb`` (the routed tile signed off in run 15) with the check tables (``runs/13_check_tables.rst``,
both sides with the mode's derates). The top's come from ``make LEVEL=dgr_top handoff-check`` on run 63's hand-off
database, with views written with the tables (``runs/14_vt_swaps.rst``).

Note what the figures mean for the chip:

- Setup and hold agree to the last digit because both sides find them in the same way on the same database. This
  shows that each view was written from the routed database and its SPEF at its own corner, without a driver, and
  reads back as written, at the tables' first point and at one point inside them. It does not test the method
  itself; flat timing across the levels does (``make LEVEL=dgr_top flat-timing``).
- The late clock to output is within 5.4 ps. The largest gap is on the top's ``load_credit``. On run 44's routed
  top, where its gap was 2.7 ps at SS, its output buffer reached the pin over about 36 um of wire (5.5 fF and
  10.4 ps at SS), which the view lumps into one load; run 57's wire was not measured. On run 69, whose views these
  are, its driver (a BUFx4) reaches the pin through 1,278 ohm and 3.70 fF of wire, which give an Elmore delay of
  15.4 ps with the check's 10 fF on the pin and 2.6 ps without it (summed from run 69's SPEF by a scratch script, not
  part of the flow). A driver at the pin would remove the gap. The placement stage now puts that buffer beside the
  pin and fixes it there (run 76, at 2.3 um from the die's west edge and 0.5 um from the pin's height), which
  takes effect with the hand-off of the top's next build; the views described here are run 69's.
- The view's clock to output is also the only early figure. A hold check at the chip on the macro's outputs is
  optimistic by up to 29.2 ps (tile) and 38.7 ps (top, estimate) at SS, and 13.6 ps and 26.5 ps at FF.
- With the SDC's driver on the tile's inputs, the view asks up to 10.0 ps more setup than the block at SS and up to
  8.3 ps less hold, on the inputs with long wires behind the pin (above). The tile's view is pessimistic for setup
  and optimistic for hold there by that much. The top's inputs are within 1.5 ps.

Outline and pins
----------------

The macro is 365.904 x 572.4 um (209,443 um\ :sup:`2`). Signals are routed on M2 to M7 over the whole die, and
M8 and M9 carry the macro's supply mesh, also over the whole die. The chip therefore routes nothing over the macro.
Every signal pin is on the west or the east edge, on the horizontal layers M4 and M6.

The pin positions below are read from the routed database of run 44 (``build/dgr_top/5_route.odb``, read with odb).
That database is not a hand-off database, since the ECO stage that follows it (run 45) did not finish. The pins are
placed by the floorplan stage and were not moved by routing. Positions are from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 45 12 33

   * - edge
     - ports
     - layers
     - position (um)
   * - west
     - ``vis_valid``, ``vis_ready``, ``vis_data`` (98 pins)
     - M4, M6
     - 396.2 to 550.2
   * - west
     - ``load_valid``, ``load_addr``, ``load_data``, ``load_credit`` (268 pins)
     - M4, M6
     - 271.1 to 292.7
   * - west
     - ``load_ready``
     - M4
     - 386.2
   * - west
     - ``clk``, ``rst_n``
     - M4
     - 288.2, 286.2
   * - west
     - ``scan_en``, ``scan_in[23:16]``
     - M4
     - 175.4 to 176.1
   * - east
     - ``res_valid``, ``res_ready``, ``res_data`` (66 pins)
     - M6
     - 282.1 to 290.4
   * - east
     - ``scan_in[2t+1:2t]``, ``scan_out[2t+1:2t]``, tile t's chains, level with tile t
     - M4, M6
     - 19.3 to 558.8
   * - east
     - ``scan_out[23:16]``
     - M4, M6
     - 175.7 to 176.1

Note that the 268 pins of the load port sit within 22 um of the west edge, on every second track (96 nm on M4,
128 nm on M6), so the chip's wires must reach them in a narrow window. The floorplan allows them 200 um of the edge.

Inside the macro each tile (``dgr_tile``, 96.012 x 58.86 um) has its operand pins and ``clk`` on its west edge
and its result pins on its east edge, on M4 and M6, with M1 to M6 blocked over the whole tile (the tile's LEF).

Clock
-----

``clk`` enters on the west edge at mid-height (M4, 288.2 um). The period is 909 ps in functional mode and 10 ns in
scan shift. The macro was closed with 27 ps of setup and 8 ps of hold uncertainty and 5% OCV. The clock must run
during reset, because the reset is synchronous inside.

The port budgets below count from the mean clock arrival at the macro's registers, not from the pin. The chip's tree
must therefore deliver ``clk`` to the pin earlier than to its own registers by the macro's insertion delay, at each
corner. The top's tree in turn reaches each tile's clock pin earlier than its own registers by the tile's insertion
delay, which it reads from the tile's abstract.

.. list-table:: Insertion delay, ``clk`` pin to the registers' mean arrival
   :header-rows: 1
   :widths: 30 8 16 22 24

   * - level and database
     - corner
     - mean
     - spread
     - source
   * - tile, routed (runs 31 and 40)
     - SS
     - 180.0 ps
     - 157.2 to 201.7 ps
     - the tile's abstract, without OCV
   * - tile, routed
     - TT
     - 131.0 ps
     - 114.1 to 147.0 ps
     - the tile's abstract
   * - tile, routed
     - FF
     - 103.6 ps
     - 89.8 to 117.7 ps
     - the tile's abstract
   * - tile, sign-off
     - SS
     - 206.6 ps (latency)
     - 26.6 ps of skew
     - run 15
   * - top, hand-off of run 36
     - SS
     - 607.5 ps
     - port registers up to 55.1 ps off the mean
     - sign-off clocks check, runs 36 and 37
   * - top, hand-off of run 36
     - FF
     - 368.3 ps
     - port registers up to 49.3 ps off the mean
     - sign-off clocks check, runs 36 and 37
   * - top, routed, run 44 (not a hand-off database)
     - SS
     - 651.3 ps
     - 605 to 699 ps (p1 to p99)
     - run 44, the flow's extraction
   * - top, routed, run 44 (not a hand-off database)
     - FF
     - 379.1 ps
     - 355 to 421 ps (p1 to p99)
     - run 44, the flow's extraction
   * - top, routed, run 49 with the LVT tree (not a hand-off database)
     - SS
     - 537.0 ps
     - 499 to 575 ps (p1 to p99)
     - run 49, the flow's extraction
   * - top, routed, run 49 with the LVT tree (not a hand-off database)
     - FF
     - 339.0 ps
     - 313 to 381 ps (p1 to p99)
     - run 49, the flow's extraction
   * - top, hand-off of run 57 (run 49 after its two ECO rounds)
     - SS
     - 536.7 ps
     - 484.0 to 582.7 ps (all 14,749 registers); the tiles' 26,184 registers 509.8 to 601.3 ps, mean 554.9 ps
     - flat timing of run 57 (``make LEVEL=dgr_top flat-timing``)
   * - top, hand-off of run 57 (run 49 after its two ECO rounds)
     - FF
     - 352.0 ps
     - 316.5 to 406.0 ps; the tiles' registers 314.3 to 386.6 ps, mean 356.1 ps
     - flat timing of run 57
   * - top, run 63 (run 62 with Vt swaps in place)
     - SS
     - 538.0 ps
     - 485.0 to 583.6 ps (all 14,749 registers); the tiles' 26,184 registers 512.2 to 601.2 ps, mean 556.1 ps
     - flat timing of run 63; sign-off's clocks check reads 538.0 ps
   * - top, run 63 (run 62 with Vt swaps in place)
     - FF
     - 352.9 ps
     - 317.1 to 407.8 ps; the tiles' registers 315.5 to 391.5 ps, mean 356.7 ps
     - flat timing of run 63; sign-off reads 352.9 ps

The top's insertion delay at TT has not been recorded. The hand-off Liberty views carry each corner's.

The tiles' registers inside the top are placed in time from the tile's abstract, so the figures of runs 36 to 49
are estimates; runs 57 and 63 come from flat timing with the routed tile. On run 63 the tiles' mean is +18.1 ps after
the top registers' at SS and +3.8 ps at FF (run 57: +18.2 ps and +4.1 ps; the level clock check passes, at most 45.5 ps). On run 44 they came -48.1 to +33.3 ps about the top registers' mean at SS (mean of the eight tiles -8.9 ps) and -26.9 to
+30.4 ps at FF (mean +2.4 ps). On run 36's hand-off the level clock check read +46.3 ps at SS, against at most 45.5
ps, and +27.1 ps at FF.

Interface timing
----------------

Each delay below is the time outside the macro, counted from the mean clock arrival at the macro's registers at that
corner. The minimum delay of every port is 0 in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - ports
     - functional
     - scan shift
     - inside the macro
   * - ``vis_valid``, ``vis_data`` in, ``vis_ready`` out
     - 410 ps
     - 4,000 ps
     - inputs into the queue's entry registers, ``vis_ready`` from a register
   * - ``load_valid``, ``load_addr``, ``load_data`` in, ``load_credit``, ``load_ready`` out
     - 365 ps
     - 4,000 ps
     - inputs into the load input register, outputs from registers
   * - ``res_valid``, ``res_data`` out
     - 455 ps
     - 4,000 ps
     - from the merger's output registers
   * - ``res_ready`` in
     - 455 ps
     - 4,000 ps
     - through the merger's release logic (about 260 ps on run 44) into its ``slot_release`` registers
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 455 ps
     - 4,000 ps
     - scan flops of the chains
   * - ``rst_n`` in
     - at most 909 ps from the pin to the synchronizer's first stage, no hold requirement
     - as functional
     - two-stage synchronizer

In scan shift the tester has four of the ten nanoseconds on every port. The budgets are the functional and shift
constraints of the macro, which also take a BUFx4 driver on every input and 10 fF on every output.

The macro's own timing at these ports rests on the SRAMs' typical-only view and, for paths into and out of the
tiles, on the tile's abstract, so every slack figure of the top is an estimate. On the database whose views are
handed off (run 69, the leakage ECO of run 68), sign-off run 71 times every port with the budgets above and finds
no miss. The worst setup slack of the whole top is +10.07 ps at SS and the worst hold slack +1.17 ps at FF. The port
registers lie within 41.2 ps of the mean clock arrival at SS, 32.8 ps at TT and 44.6 ps at FF
(``plane_write_data[232]``), against 45.5 ps. The Liberty view's clock to output of ``load_credit`` at FF is 5.4 ps
earlier than the block's (Views).

Reset
-----

``rst_n`` is active low and may be asserted and released asynchronously, since it is synchronized inside. It must be
held for at least 8 cycles of a running ``clk``. Transfers at the first three rising edges after ``rst_n`` falls
still take place, and from the fourth edge, while the macro is in reset, it takes no transfer on any port, and
``vis_ready``, ``load_ready``, ``load_credit`` and ``res_valid`` are 0. The reset keeps the planes, the kernel tables,
the plane positions, the inverse spacings and the patch origin, and loses every visibility and result in flight and
every plane write not yet credited. The host waits for ``vis_ready`` and ``load_ready`` to rise after a reset rather
than counting cycles.

Host rules
----------

Configuration
~~~~~~~~~~~~~

- Configure every register (origin, the eight plane positions with their inverse spacings, both kernel tables) and
  load every plane before the first visibility that uses it.
- Keep the plane positions strictly increasing, and compute each inverse spacing as ceil(2\ :sup:`36` /
  (w\ :sub:`k+1` - w\ :sub:`k`)) from the raw Q16.8 positions.
- Rewrite a plane only when no visibility still in the macro uses it, and send the visibilities that need the new
  contents only after the last write's credit has come back.

Rate and w interleaving
~~~~~~~~~~~~~~~~~~~~~~~

The macro takes one visibility every max(4, 8q) cycles or less, with at most 1% more over a long stream, where q
is the largest share of any eight consecutive visibilities that read one plane bank. The full rate of 4 cycles needs q at most 1/2 in every such
window. The host reaches it by placing the eight planes at equal-count positions of the batch's w and by
interleaving visibilities from different w intervals. A stream sorted by w runs at 8 cycles.

The views handed off (run 69, see Views) are of the RTL before the dispatcher change of the specification's
changes since the freeze, and that macro misses the rule at q = 1/2: it runs such streams at 4.07 to 4.13 cycles a
visibility. The current RTL meets it. The second column below is the macro handed off, the first the current RTL.

.. list-table:: Rates measured by the top testbench (run 88), cycles per visibility
   :header-rows: 1

   * - stream
     - current RTL
     - views handed off (RTL before the change)
   * - Gaussian w, equal-count planes, interleaved (the sustained workload)
     - 4.01
     - 4.01
   * - the same w in drawn order, not interleaved
     - 4.09
     - 4.12
   * - q = 1/2 in every window, four orders of two plane pairs
     - 4.00
     - 4.07 to 4.13 (4.0625 and 4.125)
   * - Gaussian w, planes at uniform spacing
     - 5.03
     - 5.10
   * - batch crowded into one plane pair (middle half of 200 visibilities)
     - 7.72
     - 7.72
   * - sorted by w
     - 8.06
     - 8.06

Plane load port
~~~~~~~~~~~~~~~

The sender holds 4 credits once ``load_ready`` is 1, spends one on each write and gets one back for each cycle with
``load_credit`` = 1. After writes on consecutive cycles ``load_credit`` stays at 1 for as many cycles, so a sender
that counts rising edges loses credits and stops. Credits come back in the order of the writes, and a credit returns
only after its word is in the plane. The port returns no credits at start-up.

- When ``load_ready`` is 0 the sender sends nothing, sets its count to 4 and ignores ``load_credit``.
- When ``load_ready`` rises the sender may send at once with its 4 credits.
- Writes whose credit had not come back when ``load_ready`` fell must be sent again once it rises.

Kernel table writes
~~~~~~~~~~~~~~~~~~~

Write each table entry as its lower half followed by its upper half, with no other table packet between them. Other
packets, visibilities included, may come between the halves. An upper half that does not match the pending lower
half (same table and index) is dropped, and a reset drops a pending lower half, so the host sends the whole entry
again after a reset. Keep every entry normalized (magnitudes of its taps adding up to at most 1.0).

Power
-----

On the sustained workload's activity the top's hand-off, the leakage ECO of run 69, draws 283.36 mW at the typical
corner (sign-off run 71; run 68 before the ECO: 283.45 mW), about 0.40 A at 0.7 V. Sign-off's power check splits it
into 239.12 mW in the macros, which counts each tile at its own sign-off figure of 11.80 mW (94.4 mW for the eight)
and the SRAMs at what their Liberty views and the specification's fixed figures (5 mW a plane SRAM, 4 mW a kernel
SRAM) give, and 44.24 mW in the top's own cells (clock tree 11.50 mW, registers 8.16 mW, logic 24.59 mW). Leakage
is 2.387 mW at TT (2.411 mW before the ECO). The SRAM figures are not modelled, so the total is an estimate. Run 37's
hand-off of run 36 drew 281.2 mW.

Static IR drop
--------------

The static drop may reach 2% of the supply on each rail, measured from the macro's supply pins. A tile's cells see
the drop of the top's grid down to the tile's pins plus the drop inside the tile, so the two levels share the 2%. The
chip's own drop up to the macro's pins comes on top, and the chip must budget it separately. The sign-off's IR check
runs at the typical corner, 0.7 V.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
     - measured
     - run
   * - tile
     - 0.6%
     - 4.2 mV
     - 0.47% (3.3 mV)
     - 15
   * - top, hand-off of run 36
     - 1.4%
     - 9.8 mV
     - VSS 8.64% (60.5 mV), missed; VDD within 1.4%, figure not recorded
     - 37
   * - top, hand-off of run 68 (run 44's floorplan)
     - 1.4%
     - 9.8 mV
     - VSS 1.35% (9.45 mV), VDD 1.07% (7.47 mV)
     - 68
   * - top, the same floorplan rebuilt with a new tree
     - 1.4%
     - 9.8 mV
     - VSS 1.428% (10.0 mV), VDD 1.411% (9.88 mV), missed
     - 84
   * - top with straps at the row ends
     - 1.4%
     - 9.8 mV
     - not measured
     - 87 (under way)

Run 37's VSS miss sat on the rail at the top edge of the last row below tile 3, which the core grid's M5 straps did
not reach; from run 44's floorplan on they reach it. Run 84's two misses sit at row ends under clock buffers, where
a rail runs up to 5.4 um beyond its net's last strap and is fed from one side only (the clock root at the core's
west edge, and an H-tree buffer beside the east plane memories). The floorplan now adds an M5 strap of each net
within 1.5 um of every row end; no sign-off IR check has run on a top built with them yet. The grid was sized by
hand for about 6 mV at a tile, 3 mV at a memory and 2 to 7 mV in the logic (estimates, ``flow/dgr_top/floorplan.tcl``).
Added to the tile's own 3.3 mV, a tile cell would see about 9.3 mV against the 14 mV of the whole 2%, if the grid
holds to that estimate.

Supply pins and keep-outs
-------------------------

- ``VDD`` and ``VSS`` are the straps of the macro's M9 mesh: 33 pairs, each strap 1.6 um wide, VDD 1.0 um west of
  VSS, one pair every 10.8 um from x = 6.6 to 356.4 um, each running from y = 2.15 to 570.25 um. The pitch is set
  so that a pair stands beside the middle of the tiles' supply pins.
- The macro's IR figures assume every strap held at the supply along its whole length, since the sign-off feeds each
  net over its M9 pins. To keep them, the chip connects every pair along its length from the layer above (Pad).
  Feeding the mesh at points every 50 um instead would add about 20 mV by the floorplan's hand estimate.
- The tiles' supply pins are M6 bars (11 of each net), reached by the top's M7 pairs every 5.4 um and M8 straps laid
  above the bars. The SRAMs' supply pins are M4 bars, reached by each memory's own M5, M6 and M7 straps.

Inside the macro the floorplan keeps standard cells 2.16 um east and west and 1.08 um north and south of every SRAM and
tile, and the macro grids keep half of that north and south (0.54 um) so that the core straps reach the rows' end
rails. Soft placement blockages cover the eight gaps between the memory rows (x = 10.8 to 116.2 um, 13.68 um high),
where only repair buffers may go. None of these needs anything from the chip. Outside the macro the chip keeps its
cells off the macro's outline and its wires off every layer up to M9 over it.

Scan
----

``scan_en`` selects shift, at up to 100 MHz. The macro has 24 chains. Bits 2t+1 and 2t of ``scan_in`` and
``scan_out`` are the two chains of tile t (t = 0 to 7), and bits 16 to 23 are the top's own eight chains. Each
chain's input and output are pins of the macro, and the chip's test controller drives them directly. Every clock
gate inside is transparent while ``scan_en`` is 1.
