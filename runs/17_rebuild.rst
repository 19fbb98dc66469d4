The top's release run, and the top built again in a clean build folder (runs 75 onward)
=======================================================================================

Run 68 is the top's signed-off hand-off and run 69 its leakage ECO; three of the four release runs passed in the
last pass (``16_release.rst``). This pass runs the fourth, measures the top's leakage at SS, and starts the build
of the top from a clean build folder with the open review rows fixed in the flow, which ``make signoff`` from a
clean checkout needs (run 73 showed that ``make`` builds the top again from its floorplan).

A full disk
-----------

The first start of run 75 and of run 76's placement both stopped at 15:38, 17 minutes in, when the disk filled (131
GB used of the machine's about 132 GB): the sign-off report writer ended in a Python traceback and the placement's
database write failed. The build folders of earlier passes and the output folders of sign-off runs whose reports are
kept had filled it. Removing them freed 85 GB. Both were started again from the beginning; nothing that they had
written was used. A whole sign-off run of the top writes about 12 GB.

Run 75: the top's release run
-----------------------------

``signoff run signoff/dgr_top.toml --release --out build/signoff/rel_dgr_top -j 8`` on run 68's database
(``build/dgr_top/8_4_swap``), 1 h 58 min, at ``94efa45``, beside run 76's placement and tree stage::

   PASS  lvs          7 of 7 items passed, 2189 s
   PASS  slack        36 of 36 items passed, 2978 s
   PASS  drc          3 of 3 items passed, 3335 s
   PASS  clocks       10 of 10 items passed, 4629 s
   PASS  ir           2 of 2 items passed, 5694 s
   PASS  routing      6 of 6 items passed, 7040 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS dgr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with lock, size, design, bench, structure, coverage, equiv, crossings, gatesim, rtl, mutants, grid, electrical,
parasitics, corners, placement, power, exceptions, constrained, sdc, macros, levels and goals passing too. Every
recorded figure equals run 68's. With runs 72 and 74, all four configurations (``dgr_tile``, ``dgr_tile_leakage``,
``dgr_top``, ``dgr_top_leakage``) pass their release runs on the databases that were signed off.

Run 76: the top in a clean build folder
---------------------------------------

A fresh clone of ``main`` with ``build`` linked to the build folder of run 73 (the tile complete and
the top's synthesis and floorplan, byte for byte those of runs 49 and 68) builds the top with the flow changed as
follows (``4ba166a``, ``84230dd``):

- review row C1: the eight slot release registers stand fixed beside the result pins through global placement,
  so the scan chains, stitched after it, take them where they stand (``flow/dgr_top/place_start.tcl``);
- review row C2: the tree stage's balance rounds, its taps and every tuning round of the macro branches measure a
  legalized placement (``flow/dgr_top/clock.tcl``);
- review rows D2 to D5 in the closing ECO: the clock repeater trigger at 300 ps (the limit less 20 ps), the
  repeater's place moved out of the macro keep-outs, a stop on a clock slew that reads under 1 ps, and comments
  (``flow/dgr_top/eco.tcl``);
- the closing ECO, its second round and the slew stage read the SPEF before the SDC, as the swap and leakage stages
  and sign-off do;
- ``load_credit``'s port buffer is put beside its pin and fixed there, so that the hand-off's Liberty view times the
  wire ahead of it (the ``handoff_check`` row of ``signoff/pending``).

The ECO scripts' new parts were run by themselves first (scratch scripts, not part of the flow): the place
procedure on run 68's database moves (319.0, 176.4), inside tile 2, to (319.0, 153.94) in the channel below it and
leaves points outside the macros as they are; the clock slew reading on the routed tile gives 73 ps, and with the
time unit set to ns it stops with FLW-0189 (0.073).

Placement and tree stage, from the stages' logs, with run 49 (the start of run 68) beside them:

=====================================  =====================  =====================  =====================
figure                                 run 49                 run 76, first          run 76
=====================================  =====================  =====================  =====================
placement WNS, TNS                     -0.3 ps, -0.5 ps       0.0, 0.0               0.0, 0.0
register tree at FF, SS                357.2, 543.0 ps        361.7, 550.6 ps        361.2, 550.4 ps
delay buffers: balance, branches       371, 148               329, 143               329, 143
hold buffers after the tree stage      4,371                  4,353                  4,337
tree stage WNS, TNS                    -19.2, -83.2 ps        -17.7, -22.2 ps        -8.9, -13.3 ps
peak memory, placement and tree                               6.7 GB                 6.7 GB
=====================================  =====================  =====================  =====================

What the changes did, measured on the stages' databases by scratch queries:

- C1: on run 49's placement the eight registers took their scan inputs from spine registers 182 to 225 um away
  (23 repeaters); on run 76's, six take theirs from their neighbour (1.9 to 2.2 um) and the chain enters and
  leaves the group over 137 and 156 um (4 repeaters).
- C2: macro clock pins against their targets on the tree stage's final database, after its repair and
  legalization, at FF: run 49 -7.1 to +15.0 ps with 8 of 26 beyond the 8 ps tolerance; run 76 -8.8 to +6.0 ps, one
  beyond (bank 4 even, 0.8 ps early, the safe side for the memories' hold).
- ``load_credit``: in the first try the buffer was put beside its pin (2.3, 289.7) but left movable; the tree
  stage's legalization took it to (4.1, 297.0) and the route stage's spreading of the input strip to (4.1, 324.0),
  35 um from the pin, with 16.7 ps of wire behind it at SS. It is now fixed after the placement's legalization
  (``84230dd``) and stays at (2.3, 289.7) through the tree stage.

The first try went on to the route stage beside run 75. Its global route: overflow 0, setup -23.5 ps, hold 0.0 ps,
6,143 hold buffers (run 49: 0, -18.5 ps, -1.2 ps, 6,588), which passes the stage's gate. Its detailed routing was
stopped by a scratch memory guard early in the first iteration, as planned, since it grows to about 41 GB. The
placement and tree stage were then made again with the fixed buffer; global and detailed routing of that database
have not been run. Detailed routing needs the machine to itself for about 3 h 50 min and starts the next pass.

Run 77: the top's leakage before and after its ECO
--------------------------------------------------

``make LEVEL=dgr_top -o build/dgr_top/9_leakage.odb leakage-power`` (sign-off's power check alone on run 68 and run
69, at TT and SS, four runs of 8.5 to 9 minutes and about 5 GB each, far less than the whole run's 25 GB) and then
``leakage-report`` (the Vt mix and each mode's timing at SS and FF on both databases, one corner a session, each on
its own extraction), at ``84230dd``::

   figure              8_4_swap                            9_leakage
   RVT cells, area     98049 (95.6%), 15615.0 um2 (94.1%)  99016 (96.6%), 15736.5 um2 (94.9%)
   LVT cells, area     2242 (2.2%), 534.4 um2 (3.2%)       2399 (2.3%), 561.2 um2 (3.4%)
   SLVT cells, area    2219 (2.2%), 440.4 um2 (2.7%)       1095 (1.1%), 292.1 um2 (1.8%)
   Vt mix targets      PASS                                PASS
   leakage at TT (uW)  2410.595                            2386.819 (-1.0%)
   leakage at SS (uW)  3077.212                            2921.887 (-5.0%)
   func SS WNS (ps)    10.4                                10.1
   func FF hold (ps)   1.2                                 1.2
   shift SS WNS (ps)   239.6                               239.6
   shift FF hold (ps)  1.6                                 1.6
   changed cells                                           1172 (1172 Vt swaps, 0 resized)

(excerpt; TNS is 0.0 in every mode and corner on both). The leakage figures are sign-off's for the whole top on the
workload's activity, with the tiles and the SRAMs in it (the tiles at their own runs' figures); only the top's own
cells changed, so the 155.3 uW taken back at SS and 23.8 uW at TT are their share. The largest groups of swaps are
SLVT buffers and AO21 gates back to RVT (139 BUFx10, 133 AO21x1, 127 BUFx4f, 122 INVx4, 107 BUFx6f).

The router's memory
-------------------

Whether the detailed router kept the supply layers M8 and M9 in its workers' grids was tried by a scratch run that
bounds its layers with ``-bottom_routing_layer M2 -top_routing_layer M7``: the router refuses the options
(DRT-0509, deprecated: "Use set_routing_layers command instead"), so it already takes its layers from the flow's
``set_routing_layers`` (M2 to M7). The command has no option for the size of its worker batches. The cause found in
run 47 stands: the top's routing needs about 41 GB at 8 threads and the machine to itself.

Run 78: run 76's routing
------------------------

``make LEVEL=dgr_top build/dgr_top/5_route.odb`` in the clean build folder, on the machine alone, at ``77dc4d4``
(the flow of ``84230dd``), 2 h 8 min, peak 42.9 GB. The stage stamps of synthesis to the tree stage were computed
again from the checkout first and equalled the folder's, so only the route stage ran. From its log, with run 49 (the
start of run 68) beside it:

=====================================  =====================  =====================
figure                                 run 49                 run 78
=====================================  =====================  =====================
global route: overflow                 0                      0
global route: setup, hold (FLW-0050)   -18.5, -1.2 ps         -56.0, +2.3 ps
hold buffers after global route        6,588                  6,027
detailed route: violations, iter 0     not read               28,489
detailed route: violations at end      0                      0 (7 iterations)
routed WNS, TNS (extracted, SS)        -32.3, -408.6 ps       -37.5, -568.7 ps
routed hold (extracted, FF)            -28.7 ps               -43.7 ps
cells, cell area                       100,848, 16,466 um2    100,074, 16,395 um2
=====================================  =====================  =====================

The route stage's setup repair on the first global route left -11.6 ps (4 endpoints); its hold repair then added
190 buffers and routed 5,680 nets again, after which setup read -56.0 ps. That passes the stage's gate (-200 ps),
and the routed, extracted figure is -37.5 ps. The worst routed setup paths are the known class of the closing
ECO (``flow/dgr_top/eco.tcl``): the spine's select registers into the row data registers, about 200 um apart
(``tile_row_data[1589]``, -37.5 ps, through a chain of six wire repeaters), and ``res_ready`` into the merger's
``read_slot`` (-28.9 ps). The worst hold paths are descriptor registers into tile 7's inputs (-43.7 ps at FF,
98.6 ps of hold asked by the tile's view), which the closing ECO's hold repair buffers.

Layout of run 78's routed top, before fill: ``runs/dgr_top_5_route_run78.png`` (``make LEVEL=dgr_top picture
STAGE=5_route`` in the clean build's clone, renamed so that ``runs/dgr_top_5_route.png`` keeps the earlier run that
``11_clock_pass.rst`` shows). The placement is that of run 76: the spine's cells dense in the middle column, the
input strip west of the plane SRAM columns, the merger's cells along the tile column's west edge.

Run 79: the closing ECO on run 78
---------------------------------

``make LEVEL=dgr_top build/dgr_top/8_eco.odb`` in the clean build folder, on the machine alone, at ``77dc4d4``,
1 h 54 min. It is the first run of the closing ECO with review rows D2 to D5 and with the SPEF read before the SDC.
From its log and reports, with run 56 (the first ECO round of run 68's line) beside it where the figure was kept:

=====================================  =====================  =====================
figure                                 run 56                 run 79
=====================================  =====================  =====================
before repair, extracted: setup, hold  -77.4 ps, not kept     -37.5, -43.7 ps
worst clock sink slew (FLW-0190)       not read               293 ps
clock repeaters (FLW-0131)             2                      0
slew repair                            not kept               27 buffers on 21 nets
setup sizing in place                  not kept               79 cells (70 Vt swaps), +10.1 ps after
hold buffers inserted, total           903, not kept          1,049, 7,076
instances added, moved or resized      not kept               1,598 (65 Vt swaps in place)
nets routed again                      not kept               2,768
router: DRT-1231 retries               not kept               1 (a scan enable pin in the fetch unit)
router violations left                 0                      482
after the ECO, extracted: setup, hold  -3.3, -2.9 ps          -1.6 ps (TNS -1.6), -3.5 ps
cells, cell area                       not kept               101,150, 16,475.7 um2
=====================================  =====================  =====================

What the new parts did:

- D2 and D4: the clock sink slew was read in ps (worst 293 ps, so the stop at under 1 ps did not fire) and no clock
  net was over the 300 ps trigger, so the ECO inserted no repeater. On run 49's tree two nets were over the trigger
  (422 and 290 ps); the tree of run 76 has none.
- D3: not exercised, since no repeater was placed. It stands on the scratch run of its procedure alone.
- The SPEF was read before the SDC; the stage's reading before repair (-37.5 ps, -43.7 ps) equals the route stage's
  own extracted figures.

The router left 482 violations after its 64 iterations (it reached 482 at the second and did not move):
268 metal spacing, 114 shorts, 57 end-of-line keep-outs, 33 cut spacing and 10 others, on M2 (232), M1 (99) and
M3 (80) mostly. 183 of them lie at the west edge beside the clock input (x under 20 um, y 240 to 320 um), between
the supply rails and the nets of the clock tree's delay buffers that stand in the first sites of the rows there;
the rest are spread over the spine and the fetch unit. A scratch comparison of the instances within 12 um of that
edge (y 265 to 300 um) in run 78 and in run 79 finds the same cells at the same places and orientations, apart from
one new hold buffer at (9.0, 295.7) um: the ECO's legalization did not move them, and run 78's router had routed the
same cells with no violation. The wires of one such net, ``clock_delay_77_net30058`` (two delay buffers of the tree, neither changed, so the
ECO's own list of nets to route again cannot hold it), differ between the two databases' DEFs: in run 79 the net
reaches its driver's pin by an M1-M2 via at (2.295, 279.639) um, in run 78 at (2.313, 279.675) um. The router chose
a new access point on an unchanged cell at the die's edge and routed the net again itself. Why its access points
change there in an ECO session (the route stage runs ``pin_access`` ahead of global routing; the ECO stage leaves
that to the router) is not known and has not been tried. Run 61 stopped the same way (194 violations, 116 at the same edge), and the second
round's routing stage at the markers (``flow/stages/8_2_eco_drc.tcl``) routed run 62 clean. The second ECO round,
which runs that stage, is next; it and the later stages have not run in this build.

Run 80: the second ECO round on run 79
--------------------------------------

``make LEVEL=dgr_top build/dgr_top/8_2_eco.odb`` in the clean build folder, on the machine alone, at ``939c662``
(the flow of ``84230dd``; the stage stamps of synthesis to the closing ECO computed again and equal), 1 h 8 min:
the round (``8_2_eco``, 57 min, of which detailed routing 55 min at 43.7 GB peak), the routing at the markers
(``8_2_eco_drc``, 1 min) and the extraction (3 min). From its logs and reports:

=====================================  =====================  =====================
figure                                 run 57                 run 80
=====================================  =====================  =====================
before the round (closing ECO's SPEF)  -3.3 ps, hold -2.9 ps   -1.6 ps, hold -3.5 ps
worst clock sink slew (FLW-0142)       275 ps (trigger 280)   267 ps, 0 nets over 300 ps
slew repair                            not kept               7 buffers on 7 nets
setup in place                         5 Vt swaps             7 Vt swaps, +10.6 ps after
hold buffers inserted, total           32, 7,523              22, 7,098
nets routed again (FLW-0134)           190                    91
router: violations at iteration 0      not kept               831
router: violations at end              0 (1 h 13 min)         0 (6 iterations, 55 min)
routing at the markers (FLW-0151)      none (stage later)     no violation, the database stands
after the round (extracted)            +9.0 ps, hold +5.4 ps  -6.2 ps (TNS -12.0), hold +4.8 ps
cells, cell area                       101,788, 16,535.8 um2  101,179, 16,478.0 um2
Vt mix by count (R, L, SL)             95.7%, 2.2%, 2.2%      94.9%, 2.2%, 2.9%
=====================================  =====================  =====================

The round's own detailed routing took up run 79's 482 violations with its 91 nets: 831 at its first iteration, 179
after the second, 2 after the fifth and none after the sixth, so the stage that routes the markers again found
nothing to do. Why the closing ECO's router stopped at 482 and this one did not is not known; this round's router
starts from a database whose violations are already in it, where run 79's made them itself.

The extracted misses are four of the merger's registers fed from ``res_ready`` (``u_merger.g_tile[2].read_slot``,
-6.2 ps, through ``input275``, a rebuffer, a wire repeater and an RVT ``NAND2x1`` with 62.9 ps of slew into three
loads); the swap stage's Vt swaps in place are the repair for this class (run 63: -3.2 to +10.4 ps).

Runs 81 to 83: slew repair, Vt swaps and the leakage ECO on run 80
-------------------------------------------------------------------

``make LEVEL=dgr_top build/dgr_top/9_leakage.odb`` in the clean build folder, started as run 80 ended, on the
machine alone: the slew stage (run 81, 1 h 10 min, its detailed routing 57 min at 43.7 GB peak), the swap stage (run
82, 7 min) and the leakage ECO (run 83, 10 min, 4 threads). From their logs::

   [INFO FLW-0170] slew: 0 slew, load or fanout misses on 8_2_eco
   [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
   [INFO FLW-0171] slew: 0 Vt swaps in place, 31 instances added, moved or resized, 61 nets to route again
   [INFO FLW-0177] slew: no routing violation is left
   [INFO FLW-0179] slew: 0 slew, load or fanout misses on 8_3_slew
   [INFO FLW-0008] slew: WNS -6.3 ps, TNS -12.4 ps

   [INFO FLW-0160] swap: 8_3_slew, slow setup 10.5 ps, tns 0.0 ps, hold 13.7 ps; fast setup 136.2 ps, tns 0.0 ps, hold 1.1 ps
   [INFO FLW-0161] swap: round 1, 12 cells one flavour faster, 2 endpoints below target
   [INFO FLW-0161] swap: round 2, 2 cells one flavour faster, 0 endpoints below target
   [INFO FLW-0187] swap: 0 cells one flavour slower and 0 buffers made hold buffers for hold
   [INFO FLW-0168] swap: 1117 port registers, worst 45.3 ps from the mean, target 40.5 ps
   [INFO FLW-0169] swap: 2 leaf clock drivers swapped, worst port register 41.9 ps from the mean
   [INFO FLW-0164] swap: 8_4_swap, slow setup 10.5 ps, tns 0.0 ps, hold 13.7 ps; fast setup 136.2 ps, tns 0.0 ps, hold 1.2 ps

   [INFO FLW-0111] leakage: 2199 clock tree cells are left as they are
   [INFO FLW-0122] leakage: 18876 cells on port paths are left as they are
   [INFO FLW-0114] leakage: 1886 Vt swaps, 0 resized cells, 0 nets to route again
   [INFO FLW-0117] leakage: no net lost its wires, detailed routing is not run
   [INFO FLW-0119] leakage: 9_leakage, slow setup 10.0 ps, tns 0.0 ps, hold 13.7 ps; fast setup 136.2 ps, tns 0.0 ps, hold 1.2 ps

The slew stage's repair margin (10% under each limit) found 11 nets where the check at the limit found none; its
router took the 61 nets from 905 violations at the first iteration to none at the seventh. Two readings of setup
after each routing differ: the extraction sessions (``8_2_eco_extract``, ``8_3_slew_extract``) read the SDC before
they extract, so the port budgets' reference register is picked without wires and the ``res_ready`` paths read -6.2
and -6.3 ps, while the next stage, which reads the SPEF first as sign-off does, reads +10.5 ps on the same database.
Sign-off's own figure is in its run below.

==================================  ==================  ==================  ==================
figure                              run 68 (hand-off)   run 82 (swap)       run 83 (leakage)
==================================  ==================  ==================  ==================
setup at SS, hold at FF (flow)      +10.4, +1.2 ps      +10.5, +1.2 ps      +10.0, +1.2 ps
worst port register from the mean   44.6 ps (FF)        41.9 ps             not read
swaps to a faster flavour           27                  14                  0
swaps to a slower flavour           0                   0                   1,886
cells, cell area                    102,510             101,190, 16,479.6   101,190, 16,479.6
Vt mix by count (R, L, SL)          95.6%, 2.2%, 2.2%   94.9%, 2.2%, 2.9%   96.5%, 2.3%, 1.1%
==================================  ==================  ==================  ==================

The new build has 1,320 cells fewer than run 68 and 7,098 hold buffers after its second round (run 57: 7,523).

Run 84: the new build's whole sign-off run
------------------------------------------

``make signoff-top`` (``signoff run signoff/dgr_top.toml --out build/signoff/dgr_top -j 8 --record``) on run 82 in
the clean build's clone, 1 h 53 min, beside the steps of run 85. The clone had to stand beside the locked limits for
the lock check to compare them, so it was moved from a scratch folder to the project's own parent folder before the
run (its first start, elsewhere, reported the lock as not applicable and was stopped)::

   FAIL  ir           0 of 2 items passed, 3985 s
           fail drop/VSS: 1.4283 % (at most 1.4), 10 mV at macro_clock_4_1 (77.922, 399.06)
           fail drop/VDD: 1.411 % (at most 1.4), 9.88 mV at clock_delay_029989 (2.484, 288.63)
   PASS  slack        36 of 36 items passed, 4224 s
   PASS  clocks       10 of 10 items passed, 5378 s
   SIGNOFF FAIL dgr_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes: lock, size, design, bench, structure, coverage, gatesim, rtl, mutants, placement, crossings,
power, lvs, grid, drc, parasitics, electrical, corners, sdc, constrained, exceptions, macros, levels, routing and
goals. The figures that the run wrote to the clone's ``runs/signoff.csv`` were not taken into the repository, whose
record stays that of the signed-off hand-off (run 68).

==================================  ======================  ======================
figure                              run 68 (signed off)     run 84 (new build)
==================================  ======================  ======================
setup at SS, hold at FF             +10.39 ps, +1.17 ps     +10.52 ps, +1.18 ps
port skew at SS, TT, FF             41.2, 32.8, 44.6 ps     41.0, 31.4, 41.9 ps
clock pin slew at TT                52.4 ps                 55.7 ps
worst data slew at SS               passed                  0.281 ns (a tile input)
static IR, VSS and VDD              1.35%, 1.07%            1.428%, 1.411% (missed)
power on the workload (TT)          283.4 mW                283.3 mW
cells, wire length                  102,510, 2.030 m        101,190, 2.020 m
==================================  ======================  ======================

Both drops sit at row ends, under clock buffers. On VDD the clock root, two of the tree's delay buffers and a hold
buffer stand in the first sites of the row at the core's west edge (x = 2.2 to 3.8 um) beside the clock pin, and the
nearest VDD strap on M5 is at x = 6.36 um: along the row the drop goes from 4.1 mV at that strap to 9.9 mV at the
row's end, so 5.8 mV of it is on the rail. On VSS an H-tree buffer, a memory branch buffer and a delay buffer stand at
the east end of a row beside the east plane memories (x = 76.3 to 78.6 um), 4.7 um beyond the last VSS strap at
73.86 um: 2.2 mV at the strap, 10.0 mV at the end. In run 68's map (its release run) the same clock root read 7.2 mV
on VDD and the same H-tree buffer 9.45 mV on VSS; the new tree puts more current at both ends. Nothing else in either map comes within 1.3 mV of the limit. The grid's
derivation in ``flow/dgr_top/floorplan.tcl`` feeds each rail from straps on both sides and does not cover a row end,
where the core grid's straps (each net every 5.4 um) can leave up to 5.4 um of rail fed from one side only.

Layout of run 82: ``runs/dgr_top_8_4_swap_run82.png`` (``make LEVEL=dgr_top picture STAGE=8_4_swap``, with the M8
and M9 mesh and the fill over everything) and, by unit without the mesh, ``runs/dgr_top_function_run82.png``
(``make function-picture FUNCTION_PICTURE_DB=build/dgr_top/8_4_swap.odb``). The tile selects and row buffers still
spread over the spine's middle rather than standing level with their tiles.

Run 85: the other steps of ``make signoff``
--------------------------------------------

The steps of ``make signoff`` other than the two top sign-off runs, one after another in the same clone, beside run
84 (``SIGNOFF_CORES=4``). A scratch memory guard stopped the first pass once, at 3 GB left, in
``top-final-targets-selftest``; the second pass started from that step. Every step passed:

- ``signoff-tile``: SIGNOFF PASS dgr_tile, 27 passed (setup +19.51 ps, hold +8.30 ps, 11.799 mW, as recorded).
- ``signoff-tile-leakage``: SIGNOFF PASS dgr_tile_leakage, 28 passed (+10.65 ps, +8.47 ps, 11.747 mW, as recorded).
- ``xcheck``, ``tile-latency`` and its self-test, both scan shift simulations and their self-tests.
- ``tile-final-targets``, ``top-final-targets`` (Vt mix of run 82: SLVT 2.9%) and their self-tests.
- ``top-flat-timing``: func SS setup +10.52 ps, func FF hold +1.18 ps, shift SS setup +242.12 ps, 267,072 cells, 0
  unannotated drivers; its self-test passes.
- ``level-clock``: passes at both corners in both modes (the tiles' registers +7.5 ps from the top's at SS, -2.4 ps
  at FF; run 63: +18.1 and +3.8 ps).
- ``tile-handoff-check`` and ``top-handoff-check`` with their self-tests. The top's hand-off views of run 83 (the
  leakage ECO) agree with the routed block on all 1,638 judged figures of 483 ports at each corner, ``load_credit``'s
  clock to output included: its port buffer now stands beside its pin (run 76).
- ``tile-vt-mix``, ``top-vt-mix`` (run 83: 96.5% RVT, 1.1% SLVT) and their self-tests, ``top-pin-fit-selftest``.

The top's leakage ECO (run 83) has not had its sign-off run: with the closed design failing on ir, it would fail on
the same cells, since the ECO changes no place or wire.

Run 86: straps at the row ends
------------------------------

``flow/dgr_top/floorplan.tcl`` now adds, after the rows are cut around the macros, an M5 strap of a net wherever
the regular straps leave a row end more than 1.5 um from that net's nearest strap inside the row, 0.3 um inside the
end (or 0.5 um beside a strap of the other net). The floorplan stops when it finds no such place (FLW-0191). With
a reach of 1.0 um, the first try stopped on FLW-0191 at the bank channel's west row end (x = 48.276 um), where no
place was 0.5 um clear of both nets within 1.0 um; 1.5 um leaves a place at every end. That first form
(``b7f0caa``, 14 straps) went to a review made as for the earlier rows (rows E1 to E6 of the review table), which
found no fault on this floorplan and five ways in which the code would go wrong on another: a shared strap that lies
outside one of the rows it serves, places chosen without seeing the other net's strap outside the row or the straps
chosen for other ends, a reach compared without tolerance (one extra VDD strap at 350.76 um), and the regular
straps' positions typed in again. The form at ``3527a4f`` fixes all five and stops after ``pdngen`` (FLW-0194)
unless the first regular strap of each net stands where it assumed (seen to fail on a position moved by half a
pitch)::

   [INFO FLW-0192] power grid: 13 row-end M5 straps for 11 row end positions: {VDD 2.460} {VDD 10.500} {VSS 10.000}
   {VDD 26.916} {VSS 26.416} {VSS 48.576} {VDD 78.324} {VSS 77.824} {VDD 99.984} {VDD 116.508} {VSS 249.860}
   {VSS 350.760} {VSS 363.444}

In a scratch build folder (the clean build's synthesis and tile copied in, the stages run by hand at 4 threads), a
scratch reading of the first form's floorplan database finds each new strap built, full height where no macro crosses it and in
segments between the memories at 26.4, 26.9 and 99.98 um, with 1,052 V2, V3 and V4 stacks to the rails (326 for a
segmented one) and 105 V5 vias to M6. The placement and the tree stage on that floorplan equal run 76's (legalized
HPWL 1,762,672 um, tree stage WNS -8.9 ps, TNS -13.3 ps, 4,337 hold buffers): the straps change no placement.

Sign-off's ir check needs the routed top, so a scratch probe (not part of the flow: OpenROAD's ``analyze_power_grid``
at the slow corner with a flat activity of 0.2 on the inputs and M7's resistance given to M8 and M9, which the tech
LEF leaves without one) compared the two tree-stage databases. Its currents are not sign-off's, and its worst
spots lie elsewhere; at the two cells of run 84's misses it reads:

=============================================  ==========  ==========
probe, tree stage, slow corner                 old grid    row-end straps
=============================================  ==========  ==========
VDD drop at ``clock_root`` (2.86, 288.63)      7.24 mV     2.64 mV
VSS drop at ``clkbuf_2_2_1`` (77.92, 399.06)   7.60 mV     2.32 mV
worst VDD drop, whole top                      10.5 mV     8.3 mV
worst VSS drop, whole top                      9.48 mV     9.48 mV
=============================================  ==========  ==========

The probe's worst VSS spot, a cluster of clock buffers at (108.9, 535.7) um inside a row, reads 3.3 mV in run 84's
sign-off map. Its worst VDD spot with the old grid, at a row end beside the kernel memories (99.74 um), is one of
the ends that now get a strap. Whether the change holds the top inside 1.4% is known only from sign-off's ir check
on the routed top built with it. The change also costs routing room: three of the new straps (2.46, 10.0 and 10.5
um) stand in the west input strip beside the 269 load pins. There the review counts the via stacks doubled (3,157
new against 3,158), the unusable M3 and M5 tracks roughly doubled, and 53 of the 304 M4 pins on the west edge
meeting a VDD landing about 2.3 um from the pin; the global and detailed routing of the next build show whether
that strip still routes (row E6).

Run 87: the top built again from its floorplan
----------------------------------------------

``make LEVEL=dgr_top build/dgr_top/5_route.odb`` in the clean build's clone at ``3527a4f``: the floorplan with the
13 row-end straps, placement, tree stage and routing. A first start at ``b7f0caa``, once run 84 had ended, was stopped
in its placement when the review's fixes changed the floorplan script.

The placement and the tree stage equal run 76's (legalized HPWL 1,762,672 um; tree stage WNS -8.9 ps, TNS -13.3 ps,
4,337 hold buffers). The route stage's first global route, after the input strip's spreading (2,048 hold buffers
removed, 1,468 cells spread, 3,889 hold buffers after its repair, all as in run 78), ends with no overflow:

=====================================  =====================  =====================
first global route                     run 78                 run 87
=====================================  =====================  =====================
routing resource (GRT-0096 total)      19,750,724             19,669,415 (-0.4%)
demand, usage                          3,506,150, 17.75%      3,511,192, 17.85%
overflow after the extra iterations    0                      0
wire length (GRT-0018)                 2,233,444 um           2,236,336 um
=====================================  =====================  =====================

The straps took 0.4% of the routing resource, and the global router needed the same extra iterations as in run 78
to clear the same overflow. The stage then finished (2 h 37 min from the floorplan, rc 0), with the figures below
from its log (``build/dgr_top/logs/5_route.log``):

=====================================  ==========================  ==========================
route stage                            run 78                      run 87
=====================================  ==========================  ==========================
setup and hold repair, WNS / hold      -56.0 ps / +2.3 ps          -108.7 ps / -10.9 ps
hold buffers after the repair          6,027                       6,165
detailed routing, first iteration      28,489 violations           29,086 violations
detailed routing, last iteration       0                           0
extracted WNS / TNS / hold (ps)        -37.5 / -568.7 / -43.7      -43.1 / -470.4 / -64.2
=====================================  ==========================  ==========================

The west input strip routes with the straps: the first iteration found 2% more violations than run 78's and the
router cleared them all, so row E6 needs no trimming of the straps. The closing ECO was not started on this
database. The build machine was replaced before the next session, and with it the build folder, so the top was
laid out again from synthesis after the dispatcher change (``18_dispatch_rate.rst``).
