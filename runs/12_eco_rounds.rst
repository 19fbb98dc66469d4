Top ECO in two rounds on run 49's routed top
============================================

Run 49's routed top missed setup by 32.3 ps (45 endpoints, the spine's select registers into the row data
registers), hold by 23.8 ps at FF (185 endpoints, ``op_desc_data`` into tile 7) and slew on 25 pins at SS, eight of
them clock-gate clock pins on ``clknet_7_40_0``, the H-tree's longest last-level net: a BUFx16f at mid-height
driving the head gates of tiles 0 and 1 down to the die's bottom, 174 um away (``runs/11_clock_pass.rst``). The
ECO stage (``flow/stages/8_eco.tcl`` with ``flow/dgr_top/eco.tcl``) had not run on it. Both runs below started
from run 49's route database and its extraction, alone on the machine, 8 threads.

A first attempt, stopped
------------------------

The ECO's new step puts a repeater on each clock net whose sinks see more than 280 ps of slew. Its first version
converted the timer's pin slew, which is already in ps, as if it were in seconds, so every clock net read over the
limit; 1,001 repeaters had gone in when the log showed it, and the stage was stopped before its repair. The step
now stops the stage on a reading outside 0 to 5,000 ps and on more than 40 nets (``FLW-0132``, ``FLW-0133``).

Run 56: the closing ECO
-----------------------

Clock repeaters (a BUFx12f of the tree's flavour, halfway between the driver and the centre of the sinks beyond
half the net's reach)::

   [INFO FLW-0130] eco: clknet_7_40_0_clock_root_net, worst sink slew 422 ps, 8 of 14 sinks 174 um away on a repeater at (247.2, 134.5)
   [INFO FLW-0130] eco: clknet_7_43_0_clock_root_net, worst sink slew 290 ps, 15 of 15 sinks 170 um away on a repeater at (319.0, 176.4)

Then, on run 49's extraction: slew repair (2 nets, 3 buffers); setup by sizing in place (108 endpoints, 85 cells
resized, 74 of them to a faster flavour, WNS -77.4 to -12.3 ps in the stage's own view); a setup pass that may
buffer (6 endpoints, nothing inserted: ``RSZ-0075`` on every try); hold (642 endpoints, 903 buffers; 7,491 hold
buffers in all). 1,886 instances added, moved or resized and 69 flavour swaps in place; 3,097 nets routed again.

Detailed routing: 3,998 violations after the first iteration, 429 after the second, 0 at the end, 1 h 43 min,
peak 43.1 GB. Antennas: 0. The stage's extraction read::

   [INFO FLW-0008] eco: WNS -3.3 ps, TNS -3.3 ps        (g_tile[0].u_tile/op_desc_data[173], one endpoint)
   worst slack min -2.9

against -32.3 and -28.7 ps on run 49's extraction.

Two lessons for the flow:

- The split clock nets have no parasitics until they are routed (``EST-0027`` before each repair), so the repair
  timed about 270 registers below them with their clock tens of ps early: the stage's setup read -77.4 ps before
  repair where sign-off had read -31.1 ps at that endpoint (review row D1 in ``doc/design_review.rst``). A second
  round, timed on this round's own extraction, takes what is left (run 57).
- The scratch guard that pauses the router when memory runs short (not part of the flow) paused the stage at its
  extraction, which runs beside the router's 39 GB; it waited 33 minutes for 5 GB that could not come free and was
  then resumed. The extraction peaked at 44.8 GB of 47. The second round extracts in a session of its own
  (``flow/stages/8_2_eco_extract.tcl``).

Run 57: the second round
------------------------

``flow/stages/8_2_eco.tcl`` with ``flow/dgr_top/eco_round.tcl``: the closing ECO's body, started from
``8_eco.odb`` with ``8_eco.spef``, fillers removed, no clock edits::

   [INFO FLW-0142] eco round: worst clock sink slew 275 ps, 0 clock nets over 280 ps
   [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
   [INFO RSZ-0032] Inserted 32 hold buffers.
   [INFO FLW-0134] eco round: 5 Vt swaps in place, 102 instances added, moved or resized, 190 nets to route again

Detailed routing of the 190 nets swept the whole die again: 137 violations after the second iteration, 7 in the
guide and stubborn-tile iterations, 0 at the end, 1 h 13 min, peak 44.0 GB. Antennas: 0. The extraction, in its
own session (4 GB), read::

   [INFO FLW-0008] eco_round: WNS 9.0 ps, TNS 0.0 ps
   worst slack min 5.4

   cells 101788, area 16535.8 um2
   vt R   97367 cells, 95.7%
   vt L    2210 cells, 2.2%
   vt SL   2211 cells, 2.2%

Setup is met at SS with 9.0 ps (``tile_row_data[1684]``) and hold at FF with 5.4 ps, in the flow's view (two
corners, one session). The top has 7,523 hold buffers (run 49 before its ECO: 6,588).

Run 57 timed by sign-off
------------------------

``signoff run signoff/dgr_top.toml`` with ``--only corners,parasitics,slack,clocks,electrical`` on the hand-off
database (``8_2_eco``), 8 jobs, beside the other runs below::

   FAIL  electrical   13 of 14 items passed, 1793 s
        fail pending/*: nothing fails under the pending row dgr_top:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 1797 s
   FAIL  slack        36 of 37 items passed, 1798 s
        fail pending/*: nothing fails under the pending row dgr_top:slack: remove the row
   PASS  corners      11 of 11 items passed, 1798 s

   PASS  clocks       10 of 10 items passed, 2977 s
        pass port_skew/func/SS/clk 0.042149 ns (at most 0.04545), u_merger.g_tile[3].g_slot[0].slot_full at 0.4945, mean 0.5367
        pass port_skew/func/TT/clk 0.033456 ns, plane_write_data[232] at 0.4519, mean 0.4184
        pass port_skew/func/FF/clk 0.043869 ns, plane_write_data[232] at 0.3959, mean 0.352
        pass slew/func/TT 52.444 ps (at most 60), u_fetch.u_write.command_data[62]; 0 of 14749 pins over

Setup, hold and slew pass at every corner in both modes; the only failure of each check is its stale pending row,
which then left ``signoff/pending``. From the check's report: setup +9.0 ps at SS (``res_ready`` into the merger's
``read_slot``), hold +1.8 ps at FF (``load_ready`` into a merger ``slot_full`` scan input), +12.9 ps at TT and
+20.9 ps at SS, the same in shift mode; the worst slew is 0.311 ns at SS (a data
pin) and 0.293 ns at FF (``u_fetch.u_write.u_data_gate.u_icg/CLK``), against 0.32 ns. Run 49 before its ECO missed
setup by 32.3 ps, hold by 23.8 ps and slew on 25 pins. The port registers stay within the clocks check's bound
with 3.3 ps to spare at SS and 1.6 ps at FF (run 49: 2.6 and 3.6 ps): the worst port register at SS is the same as in run 49 (tile 3's
merger ``slot_full``, 0.4945 ns against 0.4943 ns), and the merger registers on ``clknet_7_43_0``, which the second
repeater re-timed (review row D2), are the worst at no corner.

Flat timing and the level clock on run 57
-----------------------------------------

``make LEVEL=dgr_top flat-timing`` (sta on the hand-off netlist and SPEF with each tile read from the routed tile's
own, one session a mode and corner)::

   func slow:  setup -25.85 ps (TNS -65.33, 8 endpoints), hold 11.51 ps
   shift slow: setup 224.87 ps, hold 11.51 ps
   func fast:  setup 172.58 ps, hold -7.23 ps (TNS -151.05, 81 endpoints)
   shift fast: setup 483.15 ps, hold -7.23 ps (TNS -151.05, 81 endpoints)

The setup misses are ``op_desc_data`` into tile 0's ``desc_data_in`` registers; the hold misses are ``tile_row_data``
into tile 5's ``row_data_in`` registers. Sign-off, which times the tile by its Liberty views, passes both. The
worst hold path shows why the views are optimistic: tile 5's capture register sees its clock 174 ps after the tile's
clock pin at FF (78 ps of it through the tile's first buffer and the wire that reaches it), and flat timing puts the 5% late
derate on that, about 8.7 ps. The tile's views are written without derates (``flow/stages/7_abstract.tcl``), and
the top's derates, as the timer's ``set_timing_derate`` defaults read, scale a view's delay arcs but not its setup
and hold constraints, so the tile's own OCV would be missing at the top. This is a reading of one path report and
of the command's defaults, not a tested result; the views are to be written with
the derates and the top closed on them (``flat_timing`` in ``signoff/pending``).

``make level-clock`` on the same run passes: the tiles' registers sit +18.2 ps after the top's at SS and +4.1 ps at
FF, against 45.5 ps (run 36: +46.3 ps at SS). The level clock row left ``signoff/pending``.

Hand-off views of run 57
------------------------

``make LEVEL=dgr_top handoff-views`` wrote every view from ``8_2_eco`` (each Liberty view in a session with its own
corner). ``make LEVEL=dgr_top handoff-check`` compared the three Liberty views with the routed block at its 483
ports: setup and hold agree within 0.001 ps at every corner; the late clock to output of ``load_credit`` is 4.4 ps
(SS) and 4.5 ps (TT) early, inside its bound, and 5.1 ps early at FF, beyond its bound of 4.2 ps
(``handoff_check`` in ``signoff/pending``).

Runs 58 and 59: the top's leakage-recovery ECO
----------------------------------------------

``make LEVEL=dgr_top leakage`` (``flow/stages/9_leakage.tcl``, 4 threads) on run 57's hand-off: flavour swaps in
place only (``flow/dgr_top/leakage.tcl``), each kept if its paths keep the floors, with the clock tree's 2,258 cells
and 18,991 cells on port paths left alone.

Run 58 swapped 1,242 cells and reported no net to route again, yet its extraction read below the floors (setup
5.7 ps, hold -0.7 ps at FF) and its SPEF held 103,543 nets against the start's 106,969. A scratch count on its
database found 3,426 signal nets without wires, every net of a swapped cell among them: the swaps were made inside
the incremental global route, whose end dropped those nets' wires, and with no resized cell the detailed router did
not run. The stage only warned (``FLW-0123``, whose reason named the wrong cause). The same count on run 57's
database finds no such net. The stage now swaps before the incremental route starts, routes any net that lost its
wires (``FLW-0124``) and stops on an open net after routing (``FLW-0125``).

Run 59, the fixed stage (its first two attempts were stopped by the kernel for memory beside the sign-off runs;
the third finished)::

   [INFO FLW-0112] leakage: 1242 cells swapped to a slower flavour
   [INFO FLW-0114] leakage: 1242 Vt swaps, 0 resized cells, 0 nets to route again
   [INFO FLW-0117] leakage: no net lost its wires, detailed routing is not run
   [INFO FLW-0119] leakage: 9_leakage, slow setup 9.0 ps, tns 0.0 ps, hold 20.9 ps; fast setup 164.0 ps, tns 0.0 ps, hold 1.5 ps

``make LEVEL=dgr_top vt-mix``::

   MIX RVT   98432 cells  96.7%    15706.8 um2  95.0%
   MIX LVT    2337 cells   2.3%      552.9 um2   3.3%
   MIX SLVT   1019 cells   1.0%      276.1 um2   1.7%
   VT MIX PASS

(run 57: RVT 95.7%, LVT 2.2%, SLVT 2.2% by the flow's count). Its extraction has every net (304 MB, as run 57's).
Leakage power before and after (``make LEVEL=dgr_top leakage-report``, sign-off's power check on each database) and
``signoff run signoff/dgr_top_leakage.toml`` were not run.

Sign-off's other groups on run 57
---------------------------------

Two more ``--only`` runs on run 57's hand-off database, beside the timing run and the runs above (4 jobs each)::

   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 86 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 341 s
   PASS  placement    4 of 4 items passed, 354 s
   PASS  power        3 of 3 items passed, 1539 s
   PASS  grid         7 of 7 items passed, 3155 s
   PASS  ir           2 of 2 items passed, 3990 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  rtl          6 of 6 items passed, 201 s

The static drop, from the check's logs: VSS 1.35% (9.44 mV), VDD 1.05% (7.36 mV), against 1.4%, at 283 mW (run 46
on run 44's top: 1.22% and 1.04%); VSS has 0.05 points to spare. The same run's macros, sdc, constrained, exceptions and goals checks had not finished when the pass ended (in run 37 sdc finished 98 minutes into the whole run) and were stopped with it. The run with drc and lvs (and frozen,
rebuilt and levels; frozen and rebuilt have nothing to judge here) passed equiv and rtl and was then stopped by the
kernel for memory at 29 GB, so drc, lvs and levels were not judged. Routing, gatesim and the project checks of a
whole run (lock, design, bench, coverage, mutants, faults, record) were not run on run 57; the function checks do
not read the layout and pass in CI.
