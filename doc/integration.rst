Jarnac-DGR integration notes
============================

Jarnac-DGR is a hard macro, the w-stacking degridder of the imaging accelerator, placed sixteen times on the chip.
Each copy takes a stream of visibilities and configuration packets, a credited plane load port and a result stream,
all on one clock of 1.1 GHz. These notes give what the chip needs to place, connect, clock and time it. The ports,
packet formats and arithmetic are in the interface note.

Views
-----

We hand over the views of ``dgr_top`` below, and those of ``dgr_tile``, which the top's netlist, SPEF and GDS contain.
``make handoff`` writes both levels' views, each level into ``build/handoff/LEVEL``: the top's from its ECO database
(``8_eco``) and the tile's from its final database (``6_final``). ``make LEVEL=L handoff-views`` writes
one level, and ``VIEWS_SOURCE`` names a later stage of it instead (``9_leakage``, for example). The rules are in
``flow/handoff.mk``, and every script runs in an OpenROAD session of its own. None of the views is kept in the
repository.

The top is not signed off, and its ECO database does not exist yet, because the ECO's detailed routing has not
finished. So the top's views have not been written from ``8_eco``. We ran the top's scripts and the Liberty
comparison on a copy of run 44's routed database (``5_route.odb`` and ``5_route.spef``), named through ``VIEWS_DB``,
and every top figure below comes from that stand-in.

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
because ``write_timing_model`` counts a driver into every arc. Derates, uncertainty and clock source latency are left
out too, since the chip applies its own to the macro as to any cell. The tile's abstract is written in just this way
from the routed tile, so its LEF and Liberty views are copies of it.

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
- Liberty: compared with the routed block at its ports (below). The constraints are scalars at an ideal input edge,
  and each output has a single clock-to-output arc, the late one. There is no hold arc on the top's ``rst_n`` (a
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
with the block's ports. Both read the mode that the view is written in, without drivers, derates, uncertainty or
source latency, and time every port from the clock edge at the pin, with 10 fF on each output. For each input it
takes the setup and hold constraint of the worst path from the port, and for each output the latest arrival after
the clock edge. It fails where the view differs from the block by more than 1% of the block's figure or 0.5 ps,
whichever is larger (the bar that sign-off sets for a rebuilt Liberty view), where either side lacks a figure, or
where a session does not finish. ``make LEVEL=L handoff-check-selftest`` writes bad views from the slow one and
sees each fail: a setup arc 20 ps later, one clock-to-output table 20 ps later, a hold arc removed, the fast view
against the slow block, a missing view and a time-out.

The check also reports, without judging them, the earliest arrival at each output and the inputs' constraints with
the SDC's driver (``BUFx4_ASAP7_75t_R``) on every input. Those are what the views leave out.

.. list-table::
   :header-rows: 1

   * - level, corner
     - judged figures
     - setup and hold
     - clock to output
     - earliest arrival at an output (not in the view)
     - setup, hold with the SDC's driver
   * - tile, SS
     - 1,159 on 613 ports
     - within 0.001 ps
     - -0.95 ps (``res_data[19]``)
     - +30.7 ps (``res_data[60]``)
     - -11.3 ps, +9.7 ps
   * - tile, TT
     - 1,159
     - within 0.001 ps
     - -0.93 ps
     - +19.5 ps
     - -5.7 ps, +5.6 ps
   * - tile, FF
     - 1,159
     - within 0.001 ps
     - -0.93 ps
     - +14.3 ps
     - -3.3 ps, +3.3 ps
   * - top, SS (estimate)
     - 865 on 483 ports
     - within 0.001 ps
     - -2.7 ps (``load_credit``)
     - +52.6 ps (``scan_out[21]``)
     - -8.3 ps, +7.1 ps
   * - top, TT (estimate)
     - 865
     - within 0.001 ps
     - -2.2 ps
     - +42.0 ps
     - -5.1 ps, +4.5 ps
   * - top, FF (estimate)
     - 865
     - within 0.001 ps
     - -2.4 ps
     - +35.9 ps
     - -3.1 ps, +2.9 ps

Each figure is the worst over the ports of the view's figure minus the block's, and every judged figure is within
its bound. The tile's come from ``make LEVEL=dgr_tile handoff-check`` on ``build/dgr_tile/6_final.odb`` (the routed
tile signed off in run 15), the top's from ``make LEVEL=dgr_top VIEWS_DB=build/dgr_top/scratch/5_route
VIEWS_DIR=build/dgr_top/scratch/handoff handoff-check`` on run 44's routed top, both at commit ``27d18b8``.

Note what the figures mean for the chip:

- Setup and hold agree to the last digit because both sides find them in the same way on the same database. This
  shows that each view was written from the routed database and its SPEF at its own corner, without a driver, and
  reads back as written. It does not test ``write_timing_model``'s method.
- The late clock to output is within 2.7 ps. The largest gap is on the top's ``load_credit``, whose output buffer
  reaches the pin over about 36 um of wire (5.5 fF and 10.4 ps at SS), which the view lumps into one load.
- The view's clock to output is also the only early figure. A hold check at the chip on the macro's outputs is
  optimistic by up to 30.7 ps (tile) and 52.6 ps (top, estimate) at SS, and 14.3 ps and 35.9 ps at FF.
- With the SDC's driver, a real input edge makes the block need up to 11.3 ps more setup than the view at SS, and
  up to 9.7 ps less hold. The views are optimistic for setup and pessimistic for hold by that much.

Outline and pins
----------------

The macro is planned at about 390 x 600 um and uses M1 to M7 for signals and M8 and M9 for power. The chip must not
route over it on M1 to M7.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``clk``, ``rst_n``, ``vis_valid``, ``vis_ready``, ``vis_data``, ``load_valid``, ``load_addr``, ``load_data``,
       ``load_credit``, ``load_ready``, ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     - ``res_valid``, ``res_ready``, ``res_data``, in the middle of the edge

Signal pins are planned on the horizontal layers M4 and M6, spread along each edge in the order of the units
behind them.

Clock
-----

- One clock pin, ``clk``, 909 ps in functional mode and 10 ns in scan shift.
- The macro was closed with 27 ps of setup and 8 ps of hold uncertainty and 5% OCV. The chip's tree must deliver
  ``clk`` at the pin within those figures.
- The Liberty views give the insertion delay from ``clk`` to the macro's registers. The chip's tree balances its own
  registers against that delay.
- The clock must run during reset, because the reset is synchronous inside.

Interface timing
----------------

The macro's budgets assume the following delays outside it, measured from the clock edge at its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - inside the macro
   * - ``vis_*`` inputs
     - 410 ps
     - one register behind the pin
   * - ``load_*`` inputs
     - 365 ps
     - one register behind the pin
   * - ``res_ready`` input
     - 455 ps
     - one register behind the pin
   * - ``vis_ready``, ``load_credit``, ``load_ready``, ``res_valid``, ``res_data``
     - 410, 365 and 455 ps by interface
     - straight from a register

Reset
-----

``rst_n`` is active low and may be asserted and released asynchronously, since it is synchronized inside. It must be
held for at least 8 cycles of a running ``clk``. While the macro is in reset it takes no transfer on any port, and
``vis_ready``, ``load_ready``, ``load_credit`` and ``res_valid`` are 0. The reset keeps the planes, the kernel tables,
the plane positions, the inverse spacings and the patch origin, and loses every visibility and result in flight and
every plane write not yet credited.

Host duties
-----------

- Configure every register (origin, the eight plane positions with their inverse spacings, both kernel tables) and
  load every plane before the first visibility that uses it.
- Keep the plane positions strictly increasing, and compute each inverse spacing as ceil(2\ :sup:`36` /
  (w\ :sub:`k+1` - w\ :sub:`k`)) from the raw Q16.8 positions.
- Write each table entry as its lower half followed at once by its upper half, and keep every entry normalized
  (magnitudes of its taps adding up to at most 1.0).
- Rewrite a plane only when no visibility still in the macro uses it, and send the visibilities that need the new
  contents only after the last write's credit has come back.
- Interleave visibilities from different w intervals so that no plane is read by more than half of any eight
  consecutive visibilities. A stream sorted by w halves the rate.

Plane load credits
------------------

The sender holds 4 credits once ``load_ready`` is 1, spends one on each write and gets one back on each
``load_credit`` pulse. A credit returns only after the word is in the plane. There are no start-up credit pulses.
When ``load_ready`` is 0 the sender sends nothing, sets its count to 4 and ignores credit pulses. Writes whose credit
had not come back when ``load_ready`` fell must be sent again once it rises.

Power
-----

- Supply pins ``VDD`` and ``VSS`` are planned as the straps of the macro's M9 mesh. The chip connects to them from its own M9 grid
  or higher.
- The macro's static IR budget is 2% of the supply on each rail, measured from its supply pins. Of this 0.6% is
  spent inside the tiles and 1.4% in the top's grid, because the two drops add at a tile's cells. The chip's own
  grid drop up to the macro's pins comes on top of the 2%, and the chip must budget it separately.
- The IR analysis counts 5 mW for each of the 16 plane SRAMs and 4 mW for each of the two kernel SRAMs, 88 mW in
  all, plus the cells' power at the sustained workload's activity.

Scan
----

``scan_en`` selects shift, at up to 100 MHz. The macro has 24 chains. Bits 2t+1 and 2t of ``scan_in`` and
``scan_out`` are the two chains of tile t (t = 0 to 7), and bits 16 to 23 are the top's own eight chains. Each
chain's input and output are pins of the macro, and the chip's test controller drives them directly. Every clock
gate inside is transparent while ``scan_en`` is 1.
