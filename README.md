# Jarnac-DGR

Jarnac-DGR is the w-stacking visibility degridder of a radio-telescope imaging accelerator: one ASAP7 hard macro on
one clock of 1.1 GHz (909 ps). A visibility arrives with its u, v and w coordinates and a 16-bit tag on a 96-bit
valid/ready stream. The block looks up the u and v taps of a separable prolate kernel, reads an 8 x 8 support from
the two nearest of eight w-planes (each a 32 x 32 patch of complex samples in two SRAMs), weights and sums it,
interpolates across w and returns one complex result with its tag on a 64-bit stream. Eight identical hardened tiles
do the arithmetic; the top holds the 18 SRAMs, the visibility queue, the kernel lookup, the dispatcher, the
plane-pair fetch crossbar and the output merger.

![top placement: plane SRAM columns west, spine logic in the middle, tile column east](runs/dgr_top_3_place.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), notes for chip integration in [doc/integration.rst](doc/integration.rst) and
the review table in [doc/design_review.rst](doc/design_review.rst).

## Targets and measured results

Figures come from the runs named. The tile's sign-off figures were made at commit `9cfa982` (run 15) and made
again, equal, at `8768d5c` (run 31); the top's placement, clock tree and global route repeat runs 21, 25 and 29
(commits `9cfa982`, `95b4918`, `dbb4e8a`) in run 32; its routed and filled figures and its sign-off findings (runs 33, 36
and 37) come from commit `591fe44` (run 37 ran at `94435ea`, whose flow is that of `591fe44`). The tile's sign-off was made again
with the guarded assertion (run 40, at commit `2efbc26`, equal figures). The next top's figures come from the flow of commit
`a6c1948` (its flow is unchanged at `2efbc26`, where run 44 was routed; runs 41 to 43 are its earlier steps, each set out in its record). `runs/README.rst` has the run table and a record for each run. Timing is at SS (0.63 V, 100 C)
with 5% OCV and 27 ps of setup uncertainty, hold at FF, unless a row says otherwise. The tile is signed off
(`SIGNOFF PASS`, runs 15, 31 and 40). The top is routed with no violation, streamed to GDS, and has been through a whole
`signoff run` (run 37, SIGNOFF FAIL): it misses setup by 28.5 ps and hold by 58.5 ps, port clock skew, clock and
signal slew, and static IR drop, and is not signed off.

| target | specification | measured | from |
|---|---|---|---|
| clock, tile | 909 ps, setup and hold met | sign-off: setup +19.5 ps at SS, hold +8.3 ps at FF, both modes | run 15 |
| clock, top | 909 ps | placed, ideal clocks: WNS -8.4 ps, TNS -9.3 ps; after the clock tree -62.6 ps, TNS -184 ps; after global routing and its repair -24.3 ps, hold -4.1 ps; routed and extracted: WNS -34.8 ps, TNS -714 ps, hold -62.4 ps; sign-off: setup -28.5 ps, hold -58.5 ps (missed). Next top: clock tree -66.2 ps (run 44), routed and extracted -75.6 ps, TNS -1,680 ps, hold -38.2 ps (run 44) | runs 21, 25, 29, 33, 37, 44 |
| clock, flat across the levels | 909 ps | sta on the top's and tiles' netlists and SPEF: func SS setup -49.7 ps (160 endpoints), hold -68.1 ps at SS and -74.0 ps at FF (659 endpoints); shift setup met (missed) | run 36, `make LEVEL=dgr_top flat-timing` |
| throughput | cycles per visibility x LANES at most 16.16 | 4.01 x 4 = 16.04 | top bench, workload run |
| throughput, Gaussian w at uniform spacing | recorded | 5.10 cycles per visibility | top bench |
| throughput, crowded batch | recorded | 7.72 (w-sorted stream 8.06) | top bench |
| clock arrival across the levels | tile registers' mean within 45.5 ps (5%) of the top registers' | SS func +46.3 ps (missed by 0.8 ps), FF func +27.1 ps (`make level-clock`) | run 36 |
| tile latency | at most 16 cycles | 13 cycles, fixed (bench and `make tile-latency`) | tile bench |
| multiply lanes | 2 to 4 | 4 | `rtl/dgr_pkg.sv` |
| tile size | 25,000 cells planned | 19,482 synthesized, 18,495 without buffers; 20,733 placed after routing | run 15 |
| top size | 40,000 cells planned, 60,000 allowed | 67,457 synthesized, 59,619 without buffers (size check passes); 92,130 placed; 99,130 routed | runs 21, 33 |
| tile utilization | 58% starting | 58.0% (core 93.9 x 56.7 um), 63.6% after routing | run 15 |
| channels between tiles | at most 12 um | 10.26 um | `make final-targets` on the top floorplan |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 for power | tile routed on M2 to M6; top routed on M2 to M7, supply on M8 and M9, 0 router violations | runs 15, 33 |
| static IR drop | 0.6% in the tile, 1.4% at the top | tile 0.47% (3.3 mV); top VSS 8.64% (60.5 mV) on a row rail that the grid's M5 straps did not reach, VDD within (missed; the grid reaches that rail from run 44's floorplan on, not yet measured) | runs 15, 37, 44 |
| Vt mix after closure | at least 35% RVT, at most 25% SLVT, each level | tile 100% RVT; top routed 96.7% RVT, 3.2% SLVT (`make final-targets`) | runs 15, 36 |
| DRC and LVS | the kit's decks clean | tile: 0 violations beyond the stock block's markers, LVS clean; top: drc clean on 430 sampled windows, LVS (traced to the cells' pins) clean, routing check clean (2 h: none of the first pass's 71 markers stood in its second pass with other windows) | runs 15, 37 |
| tile power | recorded | 11.80 mW on the workload's activity | run 15 |
| top power | recorded | 281.2 mW on the workload's activity, the tiles' own runs included | run 37 |

## Status

RTL freeze: the RTL of both levels is frozen at commit `0c2d45a` (see the specification). A later RTL change
needs a reason from a report, a review or a failing test. One change since: the tile's `row_spacing` assertion
starts once `reset_n` has been high for three edges (reason: the top's gate-level simulation of runs 36 and 37,
from ones and seed 3). Synthesis reads no assertion, and the tile's netlist and layout are unchanged (run 40).

Closed:
- Specification, interface, integration notes and the review table, with the second review's four cases settled
  (rate rule over any eight consecutive visibilities, Q8.28 inverse spacing, credit after the SRAM write, one
  pending lower half for table writes).
- Bit-exact Python model (55 unit tests) and the vectors that both benches replay.
- Full RTL of both levels at LANES = 4; both benches pass every run. Mutants: tile 30 of 30 and 19 of 20 control,
  top 30 of 30 and 17 of 20 control. Coverage 100% of lines and branches on both levels. CI runs all of these.
- Tile: synthesized, placed, clock tree, routed, GDS and hand-off views (LEF; SS, TT and FF Liberty, each written
  with one corner loaded), and `signoff run` gives SIGNOFF PASS (run 15, `runs/05_tile_signoff.rst`). Flat timing
  of the routed tile alone in sta meets at both corners in both modes.
- Top: synthesized, floorplanned with its power grid, and placed at 909 ps with WNS -8.4 ps (runs 16, 17 and 21,
  `runs/04_top_place.rst`); the floorplan and scan check and its self-test pass.
- Top: clock tree, global and detailed routing with no router violations, fill and GDS (runs 32, 33 and 36), and
  a whole `signoff run` (run 37, 2 h, `runs/09_next_pass.rst`; SIGNOFF FAIL, its misses below and in
  `signoff/pending`). Its routing check is clean. On the routed top the scan
  shift simulation passes through all 24 chains and its self-test passes; the final target check (pin sides,
  channels of 10.26 um, Vt mix) and its self-test pass.

Open:
- Top clock tree (`runs/06_top_cts.rst`): the H-tree now goes down to the clock gates, its root buffer stands
  by the clock pin and its last buffers are balanced by delay buffers, which took the registers' spread from
  137 to 71 ps at FF and their mean insertion at SS from 705 to 614 ps (runs 24 and 25). After the tree and its
  repair WNS is -62.6 ps and TNS -184 ps (run 25), on the merger's `slot_release` registers, fed from `res_ready`
  on the east edge over about 370 um and clocked 47 ps ahead of the registers' mean at SS.
- Top routing (`runs/07_top_route.rst`): the route stage spreads the crowded part of the west input strip and
  repairs its hold again, and global routing is clean (runs 29 and 32). Detailed routing ends with no violations
  after six iterations (run 33, about 72 minutes on 8 threads); it peaks at 41.3 GB, so it needs the machine to
  itself (run 32, on 12 threads beside another session, was stopped by the kernel). On the extracted parasitics
  setup is -34.8 ps (TNS -714 ps) on the merger's `slot_release`, `res_data` and the row registers ahead of the
  tiles, and hold -62.4 ps at FF on the descriptor bus into the tiles, whose clock pins the routed tree reaches
  later than the placement's estimate that the tile branches were tuned on.
- The final stage fills with the base flavour's fillers only and stops at the top (DPL-0050, no SLVT fillers).
  The top is handed off from the ECO stage (`runs/08_eco.rst`), which fills with every flavour; the final
  stage is left as it is, since the tile's signed-off layout is built by it.
- The top's ECO repair (slew and load, setup in place, hold buffers) is on. Its detailed routing has not yet
  finished on any top: stopped by the kernel beside a sign-off run (run 35), and stopped at landing after 35
  minutes alone (run 45). It needs the machine to itself, about an hour.
- The next top: the grid reaches the rail that caused the IR miss, the tile clock pins aim 18 ps sooner to
  allow for the routed tree, the register tree is balanced to its 95th percentile and clock gate groups span
  at most 20 um (`runs/09_next_pass.rst`). It is routed with no violation (run 44, 100,293 cells, 96.4% RVT,
  3.5% SLVT); on the flow's extraction hold is -38.2 ps (run 33: -62.4) and setup -75.6 ps, TNS -1,680 ps (run
  33: -34.8), all on `res_ready` into the merger, whose registers see the clock about 200 ps before the mean
  arrival that the port budget counts from. The tiles' registers now come on average 2.4 ps after the top's at
  FF (-8.9 ps at SS), with 57 ps between tiles. Its ECO repair (run 45) met hold on the flow's parasitics with
  1,193 more buffers and left setup at -39.9 ps; the detailed routing of its 2,799 nets was stopped unfinished at
  landing (2,407 violations in its second iteration). Its hand-off and sign-off are not done.
- Flat timing across the levels (run 36) misses: func SS setup -49.7 ps, hold -68.1 ps at SS and -74.0 ps at FF;
  the level clock check misses at SS by 0.8 ps (tile registers +46.3 ps after the top's, at most 45.5).
- The top's hand-off views (LEF, Liberty) are not written yet.
- The `signoff run` of the top (run 37, `build/signoff/dgr_top`, 2 h, `--record`) passes lock, size, design,
  bench, structure, equiv, coverage, rtl, crossings, mutants, placement, macros, grid, routing, power, drc
  (sampled windows), lvs, corners, parasitics, sdc, constrained, exceptions, levels and goals, and misses
  gatesim (the tile's assertion before reset; with the guarded assertion all 24 runs pass on the same
  hand-off, run 40), slack (setup -28.5 ps at SS, hold -58.5 ps at FF), electrical (slew over 0.32 ns on 34
  pins at SS), ir (VSS 8.64%, at most 1.4%) and clocks (17 of 1,116 port registers more than 45.5 ps off the
  mean arrival, worst 55.1 ps at SS; clock-pin slew up to 64.9 ps at TT against 60). Its record (24 figures)
  is in `runs/signoff.csv`. It also reported the rows of routing, levels and record, which passed, as stale;
  `signoff/pending` no longer holds them.
- `signoff/pending` lists every check of the top that run 37 failed, with its figure.

Known weaknesses:
- Mutant survivors with no test that sees them: tile 109 (a lost reset of plane_rounded_valid, which only a reset
  shorter than two cycles shows, against the 8-cycle minimum); top 94 (a credit clock gate held open) and 105 (the
  row buffer's head reloading only when empty), where a side-by-side simulation of 2 x 20 million cycles and a
  bounded proof of 23 and 18 cycles found no difference but no proof was finished; top 107 (the tile's row_first_in
  without its valid), argued equivalent at LANES = 4 by one cycle of margin.
- The top's register clock tree is deep: 614 ps of mean insertion at SS after the tree (run 25), so 5% OCV on
  the part that two registers do not share costs tens of picoseconds on paths across the die and on every port
  path, whose reference register shares none of it. The balance works on the placement's wire estimates; the
  hold misses after global routing (down to -50 ps) suggest that routed clock wires, which must go round the
  tiles, shift some branches.
- At SS the macro branches, tuned at FF, put the SRAM clocks 35 to 91 ps further ahead and the tile clocks up to
  26 ps behind their targets (run 25).
- Hold repair over-fills the load port's inputs: in run 25 a sampled input path (`load_data[128]`) kept six hold
  buffers with +51.6 ps of hold slack at FF and +173.8 ps at SS; the cause was not found. The route stage's
  spreading of the input strip works on a window (y = 230 to 310 um) read from run 23's congestion report, not
  on a rule, and the west strip beside 269 load pins is a floorplan weakness: spreading the pins along the edge
  would be the lasting fix.
- The scan stitch's synchronizer setting names the register as in the RTL, and the stitch matches it against
  the flop's cell name, so it moves nothing at the top and does not say so. No top chain ends on the
  synchronizer's first stage in the placement: the scan check, which now matches the RTL name, passes.
- The wirelength-driven placement gathers the spine's tile selects and row buffers at mid-height instead of level
  with their tiles (see `runs/dgr_top_3_place.png`); repair closes the resulting wires at placement, and routing
  has not yet shown the congestion.
- RTL assertions in the merger and the dispatcher can fire before the first reset when the RTL starts from
  random flop values. The sign-off command's RTL runs start from zeros, and its gate-level runs of the top
  simulate the top as a netlist, so neither is affected; only the tile's assertion, which the top's gate-level
  runs simulate in RTL, fired (runs 36, 37), and it now waits for three edges of `reset_n` high.
- The tile's route stage is fragile at its operand edge: a tile synthesized from RTL with a `reset_seen`
  register (dropped by synthesis, but with other names and a few other cells) placed differently, its route
  stage's hold repair put 184 buffers by the operand pins (18 in run 31), and the incremental global route
  after the repair stopped on congestion there (GRT-0232, run 38); routing the whole tile again instead left 90
  overflows (run 39). The tile that is signed off routes clean, but a change to its netlist may not.
- The placement's wire estimate, on which the tree stage balances the top's clock, is 32 ps slow on average
  against the routed tree and wrong by up to 46 ps on single long tree nets (`runs/09_next_pass.rst`); no
  layer setting removes the per-branch error. The next top aims the tiles sooner by the measured mean; only a
  balance on the extracted tree would remove the rest.
- The top's detailed routing peaks at 41.3 GB of the machine's 47 GB whatever the thread count, and an ECO's
  detailed routing grew as fast (run 35): neither can share the machine with a sign-off run.
- The flat timing self-test's own-inputs case fails with the top's real misses (its eight bad cases each fail
  for their own reason), so `make signoff` fails on it until the top meets timing.
- The workload run reaches 4.01 cycles only with the host's interleaving that the rate rule asks for; the same
  Gaussian w in drawn order gives 4.12.
- The top four-state check runs in Icarus, which cannot take every SystemVerilog form the RTL could use; the RTL
  avoids those forms.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the model's unit tests, the four-state reset
check, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the tile through synthesis, floorplan and
global and detailed placement with the floorplan and scan target check and its self-test, the scan shift
simulation of the placed tile, and `signoff run --early` on the placed tile and on the synthesized top.

| command | what it does |
|---|---|
| `make tile-place`, `make top-place` | a level through synthesis, floorplan (macros, pins, taps, power grid) and placement with scan chains |
| `make tile-cts`, `make tile-route`, `make tile-final` | the tile's clock tree, routing and GDS |
| `make top-route`, `make top-eco` | the top's routing, and its ECO stage on the routed database (slew, setup and hold repair; fill of every flavour, netlist, GDS, SPEF), which is the top's hand-off (`make LEVEL=L handoff-db` builds a level's) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL` (GDS, LEF, netlist, SPEF, SS, TT and FF Liberty, SDC of each mode); `make LEVEL=L handoff-check` compares each Liberty view with the routed block, `handoff-check-selftest` |
| `make tile-abstract ABSTRACT_SOURCE=place` | the tile's LEF and its slow, typical and fast Liberty views for the top |
| `make LEVEL=dgr_tile check` | the floorplan and scan target check on a placed database |
| `make LEVEL=dgr_tile scan-sim` | the scan shift simulation through every chain |
| `make xcheck` | the four-state reset check in Icarus, with its self-test |
| `make LEVEL=L flat-timing` | flat timing in sta on the final netlists and SPEF, each tile instance by `read_spef -path`, SS and FF, both modes; `flat-timing-selftest` |
| `make LEVEL=L final-targets` | tile outline and utilization, pin sides, channels between tiles, Vt mix and clock-path slew on the final database; `final-targets-selftest` |
| `make tile-latency` | the tile's latency measured in simulation against 16 cycles; `tile-latency-selftest` |
| `make level-clock` | tile against top register clock arrival, from the flat timing run |
| `make signoff` | both levels rebuilt to GDS, `signoff run --record` on each, and every script above with its self-test |
| `make model-test` | the reference model's unit tests |

Results go to `build/LEVEL/`. A stage is redone when the content of its inputs changes (sha256 stamps in
`build/LEVEL/.stamp`), so a fresh checkout with an existing `build/` rebuilds nothing that is up to date. A
synthesized netlist equal to the previous one keeps its date, so a change that synthesis does not see redoes no
later stage.

Tools the project needs, all used where they are installed: the machine's `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with read_slang, ABC, Verilator, Icarus
Verilog, KLayout, GNU make, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| `tb/` | the top and tile benches and the SRAM simulation models |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` vectors |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library, stage scripts, per-level setup, floorplan and clock files, scan swap and stitch, checks |
| `signoff/` | sign-off configurations and the locked limits of `dgr_tile` and `dgr_top` |
| `designs/`, `design.json` | design descriptions of the tile and the top |
| `tests/` | model tests, the four-state check, the scan shift simulation, test vectors |
| `runs/` | the run table, run records and layout pictures |
| `doc/` | specification, interface, integration notes and review table |
