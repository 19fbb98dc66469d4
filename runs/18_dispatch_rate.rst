Full rate at q = 1/2, and the top laid out again (runs 88 onward)
=================================================================

Run 88: the rate rule at q = 1/2
--------------------------------

Streams whose every window of eight visibilities puts four on each of two plane pairs (q = 1/2) should run at
max(16/LANES, 8q) = 4 cycles a visibility at LANES = 4. They ran at 4.125. With the visibility queue full, the
dispatcher gives the four tiles of one plane pair their visibilities on consecutive cycles, so those tiles ask for
the pair's near bank in lockstep and each must be granted it every fourth cycle. A sequencer needed five cycles from
its last near-bank grant of one visibility to its first of the next: near row 7 granted in cycle n, far row 7 in
n + 1, the sequencer's idle flag in n + 2, the dispatcher's registered copy of it and the take in n + 3, the start in
n + 4 and the registered request granted in n + 5. The bank stood idle one cycle in every 33.

The fix keeps the dispatcher's readiness register and feeds it one cycle earlier. Each row sequencer now has a
``last_issue`` output, high in the cycle its last row is issued, and the dispatcher registers ``fetch_idle |
fetch_last`` (``1284fcf``). The take comes in n + 2 and the next grant in n + 4. ``last_issue`` is the sequencer's
issue (the arbiter's grant, or a zero row's credit) and its last-row state, so the new path runs from the bank
arbiter's grant to the dispatcher's eight ready flops, beside the grant's existing paths into the sequencer's
request and state registers. The sequencer's own assertion that a start never meets a busy sequencer still guards
the earlier take, and the same tile comes round again only eight takes later.

The top testbench now sends four 1,000-visibility streams at LANES = 4 with supports inside the patch, every
window at q = 1/2, and checks the middle 800 against 1.01 max(16/LANES, 8q) = 4.04 with every result bit-exact.
It was run on ``e1b270c`` (before) and on ``1284fcf`` with the same bench. The run before the change stops at the
failing test, so the before column's drawn-order, crowded and sorted figures are the recorded ones of run 68
(``runs/signoff.csv``), on the same RTL:

===============================================  ============  ============
cycles per visibility, top bench                 before        after
===============================================  ============  ============
A A A A B B B B                                  4.125         4.00
A B A B A B A B                                  4.062         4.00
A A B B A A B B                                  4.062         4.00
A A A A B B B B, near planes only (f = 0)        4.125         4.00
sustained workload                               4.01          4.01
the same w in drawn order                        4.12          4.09
Gaussian w at uniform spacing                    5.10          5.03
crowded batch / sorted by w                      7.72 / 8.06   7.72 / 8.06
===============================================  ============  ============

Before the change the bench fails (``FAIL bench 14 of 15 items passed``)::

   BENCH FAIL rate rule max(16/LANES, 8q) plus 1% missed at q = 1/2, in cycles a visibility: runs_of_four at
   4.125 against at most 4.040, alternating at 4.062 against at most 4.040, runs_of_two at 4.062 against at most
   4.040, near_planes at 4.125 against at most 4.040 (test crowded, cycle 43041)

After it, ``signoff run signoff/dgr_top.toml --only bench,coverage,mutants``: bench 15 of 15, coverage 560 of 560
lines and 158 of 158 branches, mutants 30 of 30 and 17 of 20 in control logic, the same three control survivors
as before (``rtl/dgr_row_sequencer.sv`` credit gate enable under reset, ``rtl/dgr_row_buffer.sv`` ``head_free``,
``rtl/dgr_tile.sv`` ``row_first_in``). Coverage and mutants were not run on the bench before the change.

The streams of kind A read planes 0 and 1 and those of kind B planes 2 and 3, at positions with uneven spacings
and inverses rounded up as the host computes them. The test runs in the bench's ``crowded`` run, the sign-off's
run list being fixed, so a miss names that run.

Found while writing the test, and left as they are:

- The bench's ``inverse_of`` rounds the inverse spacing down, where the host rule rounds up. At some spacings a
  fraction that a test asks for comes out one lower. The results stay checked against the model with the same
  inverse. The new test computes its own inverses.
- The crowded batch's 7.72 lies below the floor of 8 that one bank giving 64 rows a window sets. It is read over
  the middle half of a 200-visibility batch, which leaves part of the batch's fill in the window. A scratch copy of
  the bench read 8.00 over the middle 80% and 8.00 on a 2,000-visibility batch.
- ``batch_share`` counts a visibility on its near bank even when its support lies wholly outside the patch, so it
  can overstate q for streams at the patch edge. The new streams lie inside.
- The rule is an upper bound. The Gaussian stream at uniform spacing has a window with all eight visibilities on
  one bank and runs at 5.03, not 8, because q is the largest share over windows while the rate follows the long-run
  share.

Run 89: the top laid out again
------------------------------

The build machine was replaced after run 87, and the build folders with it. The tile was built again from
synthesis to its abstract in the clean build folder (20 min), and ``make signoff-tile`` and ``make
signoff-tile-leakage`` (``SIGNOFF_CORES=4``) on it give::

   SIGNOFF PASS dgr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dgr_tile_leakage: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

with every recorded figure equal to those in ``runs/signoff.csv`` (setup +19.5 ps and hold +8.3 ps for the tile,
+10.7 ps and +8.5 ps for its ECO).

The top, with the dispatcher change, was synthesized again (67,499 cells, 67,457 before), and ``make LEVEL=dgr_top
build/dgr_top/9_leakage.odb`` runs its floorplan with the row-end straps, placement, tree stage, routing and the
ECO stages in one go. The placement ends at WNS -0.2 ps, TNS -0.2 ps (legalized HPWL 1,763,359 um, run 76's
1,762,672 um), with ``load_credit``'s output buffer fixed beside its pin at (2.3, 289.7). The new path was timed on
that database with placement parasitics and ideal clocks, at SS (a scratch sta session): the worst path into the
dispatcher's ready flops starts at a bank arbiter's ``write_hit`` register and has +163.6 ps of slack. The tree
stage ends at WNS +9.9 ps, TNS 0, with 4,293 hold buffers (run 76: -8.9 ps, -13.3 ps, 4,337).

The route stage took 3 h 8 min (``build/dgr_top/logs/5_route.log``):

=====================================  ==========================  ==========================
route stage                            run 87                      run 89
=====================================  ==========================  ==========================
input strip's hold buffers removed     2,048                       1,788
first global route, overflow           0                           0
wire length (GRT-0018)                 2,236,336 um                2,227,402 um
setup and hold repair, WNS / hold      -108.7 ps / -10.9 ps        -28.9 ps / +0.8 ps
hold buffers after the repair          6,165                       6,115
detailed routing, first iteration      29,086 violations           29,446 violations
detailed routing, last iteration       0                           0
extracted WNS / TNS / hold (ps)        -43.1 / -470.4 / -64.2      -41.0 / -489.3 / -50.1
=====================================  ==========================  ==========================

The worst setup paths after routing run from ``res_ready`` into the merger's slot registers (-41.0 ps), as in the
earlier builds, and are the closing ECO's to repair. The closing ECO (run 90) started on this database.

Run 90: the closing ECO
-----------------------

The closing ECO on run 89 (about 2 h 18 min, ``build/dgr_top/logs/8_eco.log``)::

   [INFO FLW-0190] eco: worst clock sink slew 246 ps
   [INFO FLW-0131] eco: 0 clock repeaters
   [INFO FLW-0097] eco: 7464 hold buffers
   [INFO FLW-0095] eco: 42 Vt swaps in place, 1949 instances added, moved or resized, 3260 nets to route again
   [WARNING FLW-0053] detailed route leaves 448 violations, see build/dgr_top/reports/eco_drc.rpt
   [INFO FLW-0008] eco: WNS -21.5 ps, TNS -67.6 ps
   worst slack min 1.3

Its router stopped at 448 violations after 64 iterations, as the closing ECO of run 79 stopped at 482; the second
round (run 91) takes them up and was under way at landing. The ECO ends at setup -21.5 ps and hold +1.3 ps.

Run 91: the second ECO round
----------------------------

The round on run 90 (7,522 hold buffers, 19 Vt swaps, 207 instances changed, 368 nets routed again) routed from
1,805 violations to 0, run 90's 448 included, so its routing at the markers found nothing
(``eco round drc: no routing violation, the database stands``). Its extraction session reads WNS -16.8 ps,
TNS -49.5 ps and hold -0.4 ps; that session reads the SDC before the wires, so its port-path figures are not the
next stage's. The slew repair (run 92) was running when the session ended.

Run 93: the same build on a replaced machine
--------------------------------------------

The build machine was replaced again after run 91, with both build folders, so the slew repair of run 92 and every
database before it were lost. The clean clone was made again at ``86b9b86`` (RTL and flow of ``1284fcf``), with the
same pinned thread counts, and built from synthesis:

- The tile, ``make LEVEL=dgr_tile abstract``: 36 min 38 s (final stage WNS +14.6 ps, TNS 0, as before). ``make
  signoff-tile`` and ``make signoff-tile-leakage`` (``SIGNOFF_CORES=4``) beside the top's placement and tree stage:
  ``SIGNOFF PASS dgr_tile: 27 passed`` and ``SIGNOFF PASS dgr_tile_leakage: 28 passed``, and ``--record`` left
  ``runs/signoff.csv`` unchanged, so every recorded figure is equal.
- The top, ``make LEVEL=dgr_top build/dgr_top/9_leakage.odb``: synthesis 67,499 cells; placement WNS -0.2 ps,
  TNS -0.2 ps; tree stage WNS +9.9 ps, TNS 0, 4,293 hold buffers; the route stage's global route and repair
  (``FLW-0050``: overflow 0, setup -28.9 ps, hold +0.8 ps, 6,115 hold buffers; wire length 2,227,402 um) and its
  first detailed routing iteration (29,446 violations, 58 min, peak 42.0 GB) are run 89's figures to the digit. The
  stages repeat at their pinned thread counts, so the later stages are expected to repeat runs 89 to 91; each
  figure is compared as it comes.

A 24 GB swap file was added to the machine by hand (not part of the flow) as a guard for the router's peak of
about 42 GB on a 47 GB machine; no swap was in use at the router's first iteration.

The route stage's detailed routing went 29,446, 6,572, 5,313, 256, 21, 5, 5 and 0 violations over eight
iterations (3 h 26 min, peak 42.7 GB), and the stage ended after 5 h 13 min with the flow's extracted WNS -41.0 ps,
TNS -489.3 ps: run 89's figures again. ``5_route.odb`` was saved; the closing ECO had started when the session
stopped and was ended with it.

The build folder survived into the next session, the clean clone did not, so the clone was made again (at the
commit that records this run; its later commits change documents only) on the same build folder. Every stage
stamp was unchanged, and ``make -o build/dgr_top/5_route.odb LEVEL=dgr_top build/dgr_top/9_leakage.odb`` goes on
from the routed database with the closing ECO, its second round, the slew repair, the swaps and the leakage stage.

Run 94: the closing ECO on run 93
---------------------------------

The closing ECO from run 93's routed database, in the surviving build folder (``build/dgr_top/logs/8_eco.log``)::

   [INFO FLW-0190] eco: worst clock sink slew 246 ps
   [INFO FLW-0131] eco: 0 clock repeaters
   [INFO FLW-0097] eco: 7464 hold buffers
   [INFO FLW-0095] eco: 42 Vt swaps in place, 1949 instances added, moved or resized, 3260 nets to route again
   [WARNING FLW-0096] eco: no access point on u_fetch.tile\[1\].u_buffer.store\[0\].entry_row\[36\]$_DFF_P_/SE, its instance's nets are routed again (try 1)
   [WARNING FLW-0053] detailed route leaves 448 violations, see build/dgr_top/reports/eco_drc.rpt
   [INFO FLW-0008] eco: WNS -21.5 ps, TNS -67.6 ps
   worst slack min 1.3

Every figure is run 90's. The stage took 5 h 13 min. Its router's first try went 6,711 and 449 violations (2 h 3
min) and stopped at the start of its third iteration on ``DRT-1231`` (no access point on the scan enable of a
fetch buffer flop); the stage's retry took the wires off that instance's nets and routed again: 7,180, 897, 791,
460, then 448 in each of its last 61 iterations (65 in all, 2 h 32 min, peak 43.4 GB). Run 90's record gives
about 2 h 18 min for the stage and shows no retry line; its log was lost with the machine, so whether run 90
retried too is not known. The second round, the slew repair, the swaps and the leakage stage follow from
``8_eco.odb``; the round was started and then stopped before landing, so that the session ends between runs.

Run 95: the second ECO round on run 94
---------------------------------------

In the same clean clone and build folder, with every stage stamp unchanged, ``make -o build/dgr_top/5_route.odb -o
build/dgr_top/8_eco.odb LEVEL=dgr_top build/dgr_top/9_leakage.odb`` goes on from run 94's saved database. The round
(``build/dgr_top/logs/8_2_eco.log``, its routing at the markers and its extraction session)::

   [INFO FLW-0143] eco round: 7522 hold buffers
   [INFO FLW-0142] eco round: worst clock sink slew 249 ps, 0 clock nets over 300 ps
   [INFO FLW-0134] eco round: 19 Vt swaps in place, 207 instances added, moved or resized, 368 nets to route again
   [INFO FLW-0151] eco round drc: no routing violation, the database stands
   [INFO FLW-0008] eco_round: WNS -16.8 ps, TNS -49.5 ps
   worst slack min -0.4

Every figure is run 91's. The router went 1,805, 188, 144 and 0 violations over four iterations (2 h 36 min, peak
44.9 GB); the stage took 3 h 0 min and its two sessions after it 7 min.

Run 96: the slew repair on run 95, lost
---------------------------------------

The slew stage on run 95's database (``build/dgr_top/logs/8_3_slew.log``, read while it ran)::

   [INFO FLW-0170] slew: 1 slew, load or fanout misses on 8_2_eco
   [INFO FLW-0171] slew: 0 Vt swaps in place, 30 instances added, moved or resized, 58 nets to route again

Between the two lines the repair reported 13 slew violations and inserted 14 buffers in 13 nets. The build of run
81 had no slew, load or fanout miss at this point; this one has one. The router's first
iteration on the 58 nets was at 80% with 653 violations after 47 minutes. The session stopped before the stage
ended, and the build machine was replaced after it with the build folder, so the stage and every database of runs
93 to 95 were lost.

Run 97: the same build on a third machine
-----------------------------------------

A new clean clone at ``90229e6`` (RTL and flow of ``1284fcf``), in the parent folder beside the locked limits, with
an empty build folder and the same pinned thread counts, builds the tile and the top again from synthesis (``make
LEVEL=dgr_tile abstract``, with ``make LEVEL=dgr_top synth`` beside it, then ``make LEVEL=dgr_top route``). A 24 GB
swap file was added again by hand as a guard for the router's peak.

=====================================  ==========================  ==========================
figure                                 runs 89 and 93              run 97
=====================================  ==========================  ==========================
tile, ``abstract`` from synthesis      36 min 38 s (run 93)        31 min 59 s
tile, final stage WNS / TNS            +14.6 ps / 0                +14.6 ps / 0
top, synthesized cells                 67,499                      67,499
top, placement WNS / TNS               -0.2 ps / -0.2 ps           -0.2 ps / -0.2 ps
``load_credit``'s output buffer        fixed at (2.3, 289.7)       fixed at (2.3, 289.7)
tree stage WNS / TNS                   +9.9 ps / 0                 +9.9 ps / 0
hold buffers after the tree stage      4,293                       4,293
placement, tree stage (run 93)         27 min, 22 min              20 min, 19 min
=====================================  ==========================  ==========================

The route stage (``build/dgr_top/logs/5_route.log``) repeats run 89's figures through its global route and repair:
the input strip's 1,788 hold buffers removed and 3,983 after its repair, wire length 2,227,402 um, and::

   [INFO FLW-0050] global route: overflow 0, setup -28.9 ps, hold 0.8 ps, 6115 hold buffers

The stage wrote ``5_1_global.odb`` 1 h 25 min after its start, and its detailed routing followed. Its first two
iterations give run 89's and run 93's counts, 29,446 and 6,572 violations, in 1 h 3 min and 1 h 16 min (peak 42.9
GB), slower than run 93's first iteration of 58 min. At that pace the route stage would end about 6 h after its
start, later than the session allows, so it was stopped at the start of its third iteration, before landing, and
``5_route.odb`` was not written. The saved databases to ``4_cts.odb`` and ``5_1_global.odb`` stay in the build
folder; the route stage starts again from ``4_cts.odb`` where that folder survives, and from synthesis where it does
not.

The closing ECO's router stops after 16 iterations from ``9d24a5f`` on, where its default is 64. Runs 79, 90 and
94 each reached their last count (482, 448, 448) within five iterations and kept it to the 64th, about 2 h in run
94, and the second round routes what is left at its markers (runs 80, 91 and 95 left none). The ECO of this build
will therefore not repeat runs 90 and 94; every stage before it is unchanged.

Run 98: the route stage again, lost
-----------------------------------

A new clean clone at ``16b23b0`` on run 97's build folder, which had survived, ran the route stage again from
``4_cts.odb`` (``make -o build/dgr_top/4_cts.odb LEVEL=dgr_top build/dgr_top/5_route.odb``). Every stage stamp was
read by hand first (each stage's inputs and settings hashed as ``flow/lib/stamp.py`` does and compared with its
stamp) and was unchanged. Its log repeated run 97's through the input strip's repair (1,788 hold buffers removed,
1,455 cells spread, 3,983 hold buffers after the repair, the same repair table) and was in the repair after global
routing when the session stopped, about an hour after its start. The build machine was replaced after that
session with the build folder, so nothing of runs 97 and 98 remains.

Run 99: the same build on a fourth machine
------------------------------------------

A new clean clone at ``16b23b0`` (RTL and flow of ``1284fcf``; the closing ECO's of ``9d24a5f``), with an empty
build folder and the same pinned thread counts, builds the tile and the top again from synthesis (``make kit``;
``make LEVEL=dgr_tile abstract`` with ``make LEVEL=dgr_top synth`` beside it; then ``make LEVEL=dgr_top route``, and
``make LEVEL=dgr_top build/dgr_top/9_leakage.odb`` after it). The machine has 15 cores and 47 GB like the others,
and a 24 GB swap file was added by hand as before. Its stages take about half the time of run 97's:

=====================================  ==========================  ==========================
figure                                 run 97                      run 99
=====================================  ==========================  ==========================
tile, ``abstract`` from synthesis      31 min 59 s                 17 min 12 s
tile, final stage WNS / TNS            +14.6 ps / 0                +14.6 ps / 0
top, synthesized cells                 67,499                      67,499
top, placement WNS / TNS               -0.2 ps / -0.2 ps           -0.2 ps / -0.2 ps
``load_credit``'s output buffer        fixed at (2.3, 289.7)       fixed at (2.3, 289.7)
tree stage WNS / TNS                   +9.9 ps / 0                 +9.9 ps / 0
hold buffers after the tree stage      4,293                       4,293
placement, tree stage                  20 min, 19 min              11 min 50 s, 11 min 38 s
=====================================  ==========================  ==========================

The route stage (``build/dgr_top/logs/5_route.log``) repeats run 89's figures::

   [INFO FLW-0093] input strip: 1788 hold buffers removed, 1455 cells spread to twice the height
   [INFO FLW-0094] 3983 hold buffers after the strip's repair
   [INFO FLW-0050] global route: overflow 0, setup -28.9 ps, hold 0.8 ps, 6115 hold buffers
   [INFO FLW-0008] route: WNS -41.0 ps, TNS -489.3 ps
   worst slack min -50.1

Global routing and its repair took 59 min (``5_1_global.odb`` written), the repair's setup pass running on one
thread. Detailed routing went 29,446, 6,572, 5,313, 256, 21, 5, 5 and 0 violations, as in runs 89 and 93, in 1 h 37
min 50 s (first iterations 27 min 47 s and 32 min 34 s; peak 43.0 GB), with 2,013,675 um of wire. The stage took 2 h
46 min and wrote ``5_route.odb``. The closing ECO followed at once.

The closing ECO (``build/dgr_top/logs/8_eco.log``, read while it ran) repeats run 94 so far::

   [INFO FLW-0190] eco: worst clock sink slew 246 ps
   [INFO FLW-0131] eco: 0 clock repeaters
   [INFO FLW-0097] eco: 7464 hold buffers
   [INFO FLW-0095] eco: 42 Vt swaps in place, 1949 instances added, moved or resized, 3260 nets to route again

Its router's first try went 6,711 and 449 violations (25 min 12 s and 23 min 26 s) and stopped on DRT-1231, no
access point on ``u_fetch.tile[1].u_buffer.store[0].entry_row[36]`` SE, as in run 94; the stage's retry went
7,180, 897, 791, 460 and then 448 violations to its 16th iteration (first three 27 min 36 s, 26 min 2 s, 5 min 25
s; peak 43.8 GB), again run 94's counts, and stopped there. The stage ended at ``WNS -21.5 ps, TNS -67.6 ps``, hold
+1.3 ps, 448 router violations left for the second round (run 90's and 94's figures), and wrote ``8_eco.odb`` 2 h 12
min after its start, against 5 h 13 min for run 94.

Run 100
-------

``make LEVEL=dgr_top build/dgr_top/9_leakage.odb`` on run 99's build folder: the second round (``8_2_eco``) started
at 22:18, about 15 minutes before the working session ended. The build machine was replaced with its build folder
before the next session, and no log or database of the round was kept. Its figures were not read.

Run 102: the same build on a fifth machine
------------------------------------------

A new clean clone at ``0e65ad3`` (RTL and flow of ``1284fcf``; the closing ECO's of ``9d24a5f``), with an empty
build folder, the same pinned thread counts and a 24 GB swap file, builds the tile and the top again from synthesis
in the order of run 99 (``make kit``; ``make LEVEL=dgr_tile abstract`` with ``make LEVEL=dgr_top synth`` beside
it; ``make LEVEL=dgr_top route``; then ``make LEVEL=dgr_top build/dgr_top/9_leakage.odb``). This machine runs at
about run 97's pace:

=====================================  ==========================  ==========================
figure                                 run 99                      run 102
=====================================  ==========================  ==========================
tile, ``abstract`` from synthesis      17 min 12 s                 28 min 2 s
tile, final stage WNS / TNS            +14.6 ps / 0                +14.6 ps / 0
top, synthesized cells                 67,499                      67,499
top, placement WNS / TNS               -0.2 ps / -0.2 ps           -0.2 ps / -0.2 ps
``load_credit``'s output buffer        fixed at (2.3, 289.7)       fixed at (2.3, 289.7)
tree stage WNS / TNS                   +9.9 ps / 0                 +9.9 ps / 0
hold buffers after the tree stage      4,293                       4,293
placement, tree stage                  11 min 50 s, 11 min 38 s    19 min 51 s, 22 min 18 s
=====================================  ==========================  ==========================

The route stage (``build/dgr_top/logs/5_route.log``) repeats run 99's figures through global routing::

   [INFO FLW-0093] input strip: 1788 hold buffers removed, 1455 cells spread to twice the height
   [INFO FLW-0094] 3983 hold buffers after the strip's repair
   [INFO FLW-0050] global route: overflow 0, setup -28.9 ps, hold 0.8 ps, 6115 hold buffers

``5_1_global.odb`` was written 1 h 27 min after the stage's start. Detailed routing went 29,446, 6,572, 5,313, 256,
21, 5, 5 and 0 violations, as in runs 89, 93 and 99 (first three iterations 1 h 3 min 53 s, 1 h 20 min 27 s and 28
min 52 s; peak 42.6 GB), with 2,013,675 um of wire, and the stage ended as run 99's did::

   [INFO FLW-0008] route: WNS -41.0 ps, TNS -489.3 ps
   worst slack min -50.1

The stage took 5 h 30 min and wrote ``5_route.odb``. The closing ECO started at once and was stopped with the
working session, about 4 h short of its end at this pace. The closing ECO, the second round, the slew, swap and
leakage stages and every sign-off step of this build have not run; they continue from ``5_route.odb`` where the
build folder survives.

Layout picture
--------------

The routed top (``make LEVEL=dgr_top picture STAGE=5_route``, ``dgr_top_5_route_run89.png``) has the floorplan of
runs 76 and 87: plane SRAM columns west, the spine's logic in the middle, the tile column east.
