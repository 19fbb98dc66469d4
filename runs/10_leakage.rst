Leakage-recovery ECO
====================

The ECO stage (``flow/stages/9_leakage.tcl``, ``make LEVEL=L leakage``) starts from a level's closed database
(the tile's ``6_final``, the top's ``8_eco``) and times it on that database's own SPEF at SS and FF. It first
swaps each LVT or SLVT cell in place to the slowest flavour that its paths allow, then tries each cell at every
weaker drive of its function and flavour that fits in its place (``leakage_downsize`` in
``flow/LEVEL/leakage.tcl``). One change is made at a time, and it is taken back unless:

- the paths through the cell keep the setup margin (plus 5 ps for a resized cell, whose nets are routed again),
- the cell's own nets keep their slew and load limits,
- setup and TNS at SS, and hold at SS and FF, stay at or above their floors: the stage margin, or the closed
  database's own figure where that was less.

Clock tree cells and every cell on a path from a port to its first register, or from the last register to a
port, are left alone, so the level's timing views and the port budgets shared with the level above stay
valid. Swaps keep every wire. A resized cell keeps its origin, and its nets lose their wires and are routed
again. Fill is then placed afresh with every flavour, and the database, DEF, netlist, GDS and SPEF are written
as ``9_leakage.*``. The stage stops if routing leaves a violation, or if wires moved and the new extraction
reads below a floor.

Each level's ECO has its own sign-off configuration (``signoff/dgr_tile_leakage.toml``,
``signoff/dgr_top_leakage.toml``) with the locked limits, the closed level's modes, ports and macros, a
``[frozen]`` table against the closed database (ports, logic, clock tree, placement, pins, pin order and
outline, and at the top every metal and via layer) and goals for leakage and for instances added or moved. The
Vt mix has no sign-off figure, and ``make LEVEL=L vt-mix`` measures it by count and area
(``flow/check/vt_mix.tcl``). Its self-test (``make LEVEL=L vt-mix-selftest``) fails it on a missing database,
a database with four cells in five swapped to SLVT, and one without cells. ``make LEVEL=L leakage-power`` runs
sign-off's power check alone on both databases at TT and SS, and ``make LEVEL=L leakage-report`` writes the
comparison to ``build/LEVEL/reports/leakage_report.txt``.

Tile
----

The tile is 100% RVT, so no swap applies and the ECO only downsizes.

Run 50, the first version, downsized 673 cells (611 of them ``BUFx4`` to ``BUFx2``, most on the operand input
paths) and routed 1,339 nets again. Sign-off passed every check but the record, yet hold at FF fell from +8.3
to +7.9 ps on ``op_row_data[151]``, whose input buffer ``input1542`` had been downsized::

   ^ pending[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)     0.1028
   v input external delay                            0.1228
   v input1542/Y (BUFx2_ASAP7_75t_R)                 0.1489
                                                      0.0079   slack (MET)

The stage had read 11.5 ps on that path. Sign-off times one corner a session and counts the input delay from
the reference register's arrival at that corner (102.8 ps at FF). The flow's session holds both corners, and
the register it counts from arrived at 106.3 ps. Inside the tile the two agree, so port paths now stay as
closed, which also keeps the tile's abstract true. The same run skipped every register, because the
registers' database names carry escapes that the STA names lack. The stage now takes each instance's database
name.

Run 51 chose weaker cells by area and turned 93 ``XNOR2x1`` into ``XNOR2x2``, which is narrower in the kit
but stronger and leakier. In every function of the kit's Liberty leakage rises with drive, so the stage now
orders by drive. Run 52, ordered by drive alone, began to put the wider ``XNOR2x1`` where ``XNOR2x2`` stood
and was stopped. Only masters no wider than the cell are now tried.

Run 53 is the stage as committed. It ran in 11.5 minutes on 4 threads and peaked at 8.3 GB::

   [INFO FLW-0122] leakage: 4630 cells on port paths are left as they are
   [INFO FLW-0112] leakage: 0 cells swapped to a slower flavour
   [INFO FLW-0113] leakage: 228 cells downsized
   [INFO FLW-0114] leakage: 0 Vt swaps, 228 resized cells, 401 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0119] leakage: 9_leakage, slow setup 10.7 ps, tns 0.0 ps, hold 19.9 ps; fast setup 145.3 ps, tns 0.0 ps, hold 8.5 ps

The changes were mainly buffers. 60 went from ``BUFx6f`` to ``BUFx2``, 57 from ``BUFx3`` to ``BUFx2`` and 34
from ``BUFx5`` to ``BUFx2``, with 77 more among buffers, inverters and OR and AND gates.

Sign-off of run 53 (``signoff run signoff/dgr_tile_leakage.toml --out build/signoff/dgr_tile_leakage -j 4``,
8.9 minutes, 4.7 GB)::

   PASS  frozen       7 of 7 items passed, 54 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dgr_tile_leakage: run once with --record, and commit it
   SIGNOFF FAIL dgr_tile_leakage (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults

Every check passes except ``record``, which needs the configuration's first row in ``runs/signoff.csv``. The
same command with ``--record`` then gave SIGNOFF PASS (run 55: 28 passed, the record written; setup +10.7 ps,
hold +8.5 ps, power 11.75 mW)::

   SIGNOFF PASS dgr_tile_leakage: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The frozen check finds no change to ports, logic, clock tree, placement, pins, pin order or outline (228 cells resized, 430 nets routed again by its count).

=============================  ==================  ==================
tile                           6_final (closed)    9_leakage (run 53)
=============================  ==================  ==================
RVT, count and area            100%, 3,361.9 um2   100%, 3,346.4 um2
LVT, SLVT                      0, 0                0, 0
leakage at TT                  2.848 uW            2.812 uW (-1.3%)
leakage at SS                  39.26 uW            38.81 uW (-1.1%)
func SS: WNS, TNS, hold        +19.5, 0, +17.4     +10.7, 0, +16.8
func FF: WNS, TNS, hold        +149.3, 0, +8.3     +149.9, 0, +8.5
shift SS: WNS, TNS, hold       +5,722.8, 0, +12.9  +5,723.3, 0, +13.0
shift FF: WNS, TNS, hold       +5,847.6, 0, +8.7   +5,848.1, 0, +8.7
changed cells                                      228 (228 resized)
total power (workload, TT)     11.80 mW            11.75 mW
=============================  ==================  ==================

The table comes from ``make LEVEL=dgr_tile leakage-report``. Times are in ps, from ``flow/check/mode_timing.tcl`` (one corner a session) on each database's own extraction.
In func mode they equal sign-off's figures. In shift mode the script counts the port delays from the shift
mode's own reference register, where sign-off takes the functional one, so sign-off reads shift hold at FF as
+8.3 ps (closed) and +8.5 ps (ECO). Leakage is ``leakage_power_mw`` of sign-off's power check on the bench's
activity, from ``build/signoff/dgr_tile_leakage_power/STAGE_CORNER/report.json``. The ECO spends 8.8 ps of
setup at SS, down to +10.7 ps against the stage margin of 10 ps, for 1.3% of the tile's leakage. The tile is
all RVT, so no more can be taken back.

Top
---

The top's ECO swaps flavours only (``leakage_downsize 0``): a downsized cell would need a detailed route of
the top, which peaks at 41 GB whatever is routed again.

The top's closed database (``8_eco``) was not built in this work, so the stage ran once in a scratch folder on
a stand-in. That stand-in was the routed top of run 44 with its route stage's SPEF, which has neither the
closing ECO's repair nor its fill. This dry run (run 54) is not the real input, and the top's sign-off was not
run. It took 9.8 minutes on 4 threads and peaked at 14.8 GB::

   [INFO FLW-0110] leakage: 8_eco, slow setup -45.6 ps, tns -836.7 ps, hold -15.0 ps; fast setup 116.1 ps, tns 0.0 ps, hold -34.2 ps
   [INFO FLW-0122] leakage: 18753 cells on port paths are left as they are
   [INFO FLW-0112] leakage: 2570 cells swapped to a slower flavour
   [INFO FLW-0117] leakage: no net lost its wires, detailed routing is not run
   [INFO FLW-0119] leakage: 9_leakage, slow setup -41.6 ps, tns -616.3 ps, hold -15.3 ps; fast setup 118.1 ps, tns 0.0 ps, hold -33.8 ps
   [ERROR FLW-0120] leakage ECO below its floors after extraction: hold -15.3 ps at slow, floor -15.0 ps

The stand-in database read with the new SPEF gave setup -41.6 ps, TNS -616.4 ps and hold -22.9 ps (SS) and
-36.0 ps (FF). The swaps therefore moved neither setup nor TNS, and improved hold. The miss came from the
input SPEF, which is not a fresh extraction of that database. Where no wire moved, the stage now warns of such
a SPEF (FLW-0123) and stops only where wires moved. The real input ``8_eco`` writes its SPEF from its own
database.

=============================  ==================  ==================
top, dry run on run 44         before              after
=============================  ==================  ==================
RVT, count and area            96.4%, 96.1%        98.8%, 98.1%
LVT, count and area            0.1%, 0.1%          0.2%, 0.2%
SLVT, count and area           3.5%, 3.8%          1.0%, 1.7%
changed cells                                      2,570 swaps (2,353 SLVT to RVT,
                                                   146 SLVT to LVT, 71 LVT to RVT)
leakage at TT (estimate)       70.7 uW             31.1 uW (-56%)
leakage at SS (estimate)       525 uW              290 uW (-45%)
=============================  ==================  ==================

The leakage figures are estimates. They sum each Liberty cell's mean leakage over its states across the top's
own cells, without the tiles and SRAMs, with no sign-off power check behind them. The same sum gives the tile
2.09 uW against its 2.85 uW on the bench's activity, so it is low by about a quarter.

Not run: the top's ECO on its real closed database, its power runs and its sign-off. The fill that the top's
swaps leave next to a cell of another flavour was not checked by DRC at the top.
