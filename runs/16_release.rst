Sign-off of the top's leakage ECO, release runs and a clean rebuild (runs 71 onward)
====================================================================================

Run 68 is the top's signed-off hand-off and run 69 its leakage ECO (``15_hold_at_the_clock.rst``). This pass signs
off run 69, starts release 1.0 with ``signoff run --release``, measures leakage before and after each level's ECO,
and rebuilds the tile from a clean checkout to see what ``make`` gives back.

Run 71: the top's leakage ECO signed off
----------------------------------------

The two pending rows that said run 69 had not been run (``dgr_top_leakage:slack`` and ``:electrical``) were removed
first, since a row under which nothing fails fails the run. ``signoff run signoff/dgr_top_leakage.toml --out
build/signoff/dgr_top_leakage -j 8 --record`` on run 69 (``build/dgr_top/9_leakage``), 2 h 59 min, beside the
tile's release runs, the tile's power runs and the tile's clean rebuild (below)::

   PASS  frozen       24 of 24 items passed, 950 s
   PASS  lvs          7 of 7 items passed, 3310 s
   PASS  electrical   13 of 13 items passed, 4546 s
   PASS  slack        36 of 36 items passed, 4557 s
   PASS  drc          3 of 3 items passed, 4980 s
   PASS  clocks       10 of 10 items passed, 6638 s
   PASS  power        3 of 3 items passed, 7431 s
   PASS  ir           2 of 2 items passed, 9015 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dgr_top_leakage: 30 passed; not applicable: antenna, rebuilt, faults, record

with lock, size, design, bench, structure, coverage, equiv, gatesim, placement, mutants, rtl, grid, parasitics,
corners, crossings, exceptions, constrained, sdc, macros, routing and levels passing too. Figures from its report
against run 68's whole run (``build/signoff/dgr_top_leakage/report.json`` and ``build/signoff/dgr_top/report.json``):

===============================  ====================  ====================
figure                           run 68 (hand-off)     run 69 (leakage ECO)
===============================  ====================  ====================
setup at SS, func                +10.39 ps             +10.07 ps
hold at FF, both modes           +1.17 ps              +1.17 ps
setup at SS, shift               +236.2 ps             +236.2 ps
port skew SS / TT / FF           41.2 / 32.8 / 44.6    41.2 / 32.8 / 44.6
clock-pin slew at TT             52.4 ps               52.4 ps
worst slew (FF)                  301.4 ps              301.4 ps
IR drop VSS / VDD                1.35% / 1.07%         1.35% / 1.07%
power on the workload (TT)       283.445 mW            283.364 mW
leakage at TT                    2.411 mW              2.387 mW (-1.0%)
frozen                           (not frozen)          0 changes in ports, logic, clock tree, placement,
                                                       pins, pin order, outline and every layer M1 to V8
goals                                                  cells added 0, moved 0, die 209,443 um2
===============================  ====================  ====================

The leakage figure is sign-off's for the whole top at TT on the workload's activity, with the tiles and SRAMs in
it; only the top's own cells changed, so the 23.8 uW taken back is their share. Leakage at SS was not measured on
the top (below). ``runs/signoff.csv`` now holds the figures of ``dgr_top_leakage``.

Leakage reports
---------------

``make LEVEL=dgr_tile -o build/dgr_tile/9_leakage.odb leakage-power`` (sign-off's power check alone, four runs of
about 100 s) and ``leakage-report`` (the Vt mix and each mode's timing at SS and FF on both databases, one corner a
session, each on its own extraction)::

   figure              6_final                              9_leakage
   RVT cells, area     20733 (100.0%), 3361.9 um2 (100.0%)  20733 (100.0%), 3346.4 um2 (100.0%)
   Vt mix targets      PASS                                 PASS
   leakage at TT (uW)  2.848                                2.812 (-1.3%)
   leakage at SS (uW)  39.257                               38.810 (-1.1%)
   func SS WNS (ps)    19.5                                 10.7
   func SS hold (ps)   17.4                                 16.8
   func FF WNS (ps)    149.3                                149.9
   func FF hold (ps)   8.3                                  8.5
   shift SS hold (ps)  12.9                                 13.0
   shift FF hold (ps)  8.7                                  8.7
   changed cells                                            228 (0 Vt swaps, 228 resized)

(TNS is 0.0 in every row; the shift rows' setup is over 5.7 ns.) ``make LEVEL=dgr_top -o
build/dgr_top/9_leakage.odb leakage-report`` on runs 68 and 69::

   figure              8_4_swap                            9_leakage
   RVT cells, area     98049 (95.6%), 15615.0 um2 (94.1%)  99016 (96.6%), 15736.5 um2 (94.9%)
   LVT cells, area     2242 (2.2%), 534.4 um2 (3.2%)       2399 (2.3%), 561.2 um2 (3.4%)
   SLVT cells, area    2219 (2.2%), 440.4 um2 (2.7%)       1095 (1.1%), 292.1 um2 (1.8%)
   Vt mix targets      PASS                                PASS
   leakage at TT (uW)  not measured                        not measured
   leakage at SS (uW)  not measured                        not measured
   func SS WNS (ps)    10.4                                10.1
   func SS hold (ps)   20.9                                20.9
   func FF hold (ps)   1.2                                 1.2
   shift SS hold (ps)  20.9                                20.9
   shift FF hold (ps)  1.6                                 1.6
   changed cells                                           1172 (1172 Vt swaps, 0 resized)

The report exits with an error, since its four power runs are missing: on the top each loads the whole design
(the sign-off process held about 25 GB in run 71), so none could run beside the sign-off and release runs of this
pass. The TT figures above come from the two whole runs; leakage at SS on the top is not measured.

Run 72: release runs
--------------------

A release run compares every figure with ``runs/signoff.csv`` (its ``record`` check) and takes nothing from the
pending list. It cannot write the record itself: ``--release --record`` stops at once with "CI and releases compare
figures with the record; write it in a run of your own". Run at ``3423823`` with ``signoff/pending`` as at
``df67edf`` (the two rows above removed; the tile's configurations and files as committed)::

   signoff run signoff/dgr_tile.toml --release --out build/signoff/rel_dgr_tile -j 4            (11 min)
   SIGNOFF PASS dgr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/dgr_tile_leakage.toml --release --out build/signoff/rel_dgr_tile_leakage -j 4   (10 min)
   SIGNOFF PASS dgr_tile_leakage: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Both ``record`` checks pass with 15 of 15 items: every figure equals the recorded one (setup +19.51 and +10.65 ps,
hold +8.30 and +8.47 ps, 11.799 and 11.747 mW). The project's own pending row (``handoff_check``) does not enter a
release run.

Run 74 is the top's leakage ECO's release run, started at ``df67edf`` once run 71 had written its record (2 h 36 min,
beside CI and the top's placement of run 73)::

   signoff run signoff/dgr_top_leakage.toml --release --out build/signoff/rel_dgr_top_leakage -j 8
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS dgr_top_leakage: 31 passed; not applicable: antenna, rebuilt, faults

Every figure equals run 71's (setup +10.07 ps at SS, hold +1.17 ps at FF, 283.36 mW). The top's own release run
(``signoff/dgr_top.toml``, run 68's database, whose figures are recorded) has not been run: it takes about 3 hours
alone, and the sign-off process holds about 25 GB, so it cannot run beside another top run.

Run 73: the tile, and the top to its placement, from a clean checkout
---------------------------------------------------------------------

A fresh clone of ``3423823`` with ``build`` linked to an empty folder ran ``make LEVEL=dgr_tile final``, ``make
LEVEL=dgr_tile leakage``, ``make LEVEL=dgr_tile abstract``, ``make LEVEL=dgr_top synth`` and, later, ``make LEVEL=dgr_top place`` (the
kit's Liberty copies included). A scratch memory guard stopped it six times while run 71 needed the memory, each time within a
stage (placement once, routing five times), and started it again; each start redid only the stage that had been
stopped. Compared with the databases that were signed off, byte for byte:

- equal: ``1_synth.v``, ``5_route.odb``, ``6_final.v``, ``6_final.def``, ``9_leakage.v``, ``9_leakage.def``, the
  tile's LEF and its slow, typical and fast Liberty views, and the top's synthesized netlist;
- the SPEF files differ only in their ``*DATE`` line, and the GDS files only in the date records (``BGNLIB`` and
  ``BGNSTR``; 72 and 66 records of 3.2 million, compared record by record by a scratch script).

The tile, its leakage ECO and its views therefore come back from committed files as signed off.

The top was rebuilt only to its placement (``make LEVEL=dgr_top place`` in the same clone, 18 minutes, beside the
release run). Its floorplan database is byte for byte run 49's; its placement is not (the stage reports WNS +0.1 ps
and TNS 0.0 ps, where run 49's reported -0.3 ps and -0.5 ps). The placement stage's content stamp is the one that
made run 49 and its floorplan is equal, so the input that differs is the tile's timing views: the top's stages from
the placement to the closing ECO (``3_place`` to ``8_eco``, runs 49 and 56) were made with the views as the abstract
stage wrote them before run 60, which added the setup and hold tables (``13_check_tables.rst``), and only the second
ECO round onward (run 61 and later) read the current views. ``make`` orders stages by date once their content stamps
agree, and the tile's current views are newer than the top's floorplan, so ``make`` from this build folder, or from
an empty one, builds the top again from its floorplan with today's views: a new closure run, whose result is not
run 68. The stamp of the second ECO round also differs from its inputs, because run 62 ran the round's routing stage
(``8_2_eco_drc.tcl``, added at ``f3d831c``) on run 57's round by hand; the round's own script has not changed since
run 57.

From the dates of the stages' own outputs and logs, the top takes about 12 hours from synthesis to its leakage ECO
(placement 14 min, tree 13 min, routing 3 h 48 min with pauses in run 49, closing ECO about 1 h 55 min, second round
1 h 13 min and its routing again 2 h 16 min, slew repair 1 h 55 min, swaps and leakage ECO 25 min), the tile about
45 minutes, and the four sign-off runs about 6.5 hours more.
``make signoff`` from a clean checkout therefore does not fit in one 8-hour session; the build folder keeps each
finished stage between sessions, and a stage under way at a stop is lost.
