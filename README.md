# Jarnac-DGR

Jarnac-DGR is the w-stacking visibility degridder of a radio-telescope imaging accelerator: one ASAP7 hard macro on
one clock of 1.1 GHz (909 ps). A visibility arrives with its u, v and w coordinates and a 16-bit tag on a 96-bit
valid/ready stream. The block looks up the u and v taps of a separable prolate kernel, reads an 8 x 8 support from
the two nearest of eight w-planes (each a 32 x 32 patch of complex samples in two SRAMs), weights and sums it,
interpolates across w and returns one complex result with its tag on a 64-bit stream. Eight identical hardened tiles
do the arithmetic; the top holds the 18 SRAMs, the visibility queue, the kernel lookup, the dispatcher, the
plane-pair fetch crossbar and the output merger.

![cells and macros of the top coloured by unit: input strip and plane SRAM columns west, spine in the middle, tile column east, merger at the east edge](runs/dgr_top_function.png)

The top of run 49 (routed, before the ECO rounds and swaps that made run 68's hand-off), cells and macros coloured by unit and drawn without the M8 and
M9 supply mesh by `flow/report/function_picture.py` (`make function-picture`). Gates and buffers without a unit in
their name take the unit of their nearest named cell.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), notes for chip integration in [doc/integration.rst](doc/integration.rst) and
the review table in [doc/design_review.rst](doc/design_review.rst). The run table, the run records and the full
status and weakness lists are in [runs/README.rst](runs/README.rst).

## Targets and measured results

Figures come from the runs named, at these commits:

| runs | what | commit |
|---|---|---|
| 15 | tile sign-off | `9cfa982`; made again, equal, at `8768d5c` (run 31) and with the guarded assertion at `2efbc26` (run 40) |
| 21, 25, 29 | top placement, clock tree and global route, repeated in run 32 | `9cfa982`, `95b4918`, `dbb4e8a` |
| 33, 36, 37 | top routed and filled, and its sign-off findings | `591fe44` (run 37 ran at `94435ea`, whose flow is that of `591fe44`) |
| 41 to 44 | the next top, its earlier steps (41 to 43) and its routing (44) | the flow of `a6c1948`, unchanged at `2efbc26`, where run 44 was routed |
| 46 to 49 | the drop of run 44's top, router memory probes, tree-stage trials, and the top with the LVT tree (49) | run 49's flow is that of `cbb1f53` |
| 50 to 55 | the leakage-recovery ECO of the tile (53) and its sign-off (55); the top's dry run on a stand-in (54) | `c008085`, recorded at `13be7cf` |
| 56 to 59 | run 49's two ECO rounds (56, 57), the hand-off of run 57, its sign-off groups, flat timing, level clock and Liberty check; the top's leakage ECO (58 left 3,426 nets open, 59 with the fix) | 56 at `883b8e0`, 57 at `6c1e960`, 59 with the leakage stage of `7899075` |
| 60 to 62 | the tile's timing views with setup and hold tables (60); the second ECO round again on them, and flat timing (61); its router violations routed again (62) | the views' stage of `f3d831c` (run 61 read the first form of its tables, equal at the printed shifts); the round of `6c1e960`; the routing stage of `f3d831c` |
| 63 to 65 | Vt swaps on run 62 and the top's whole sign-off run, flat timing and hand-off views on them (63); the top's leakage ECO on run 63 (64); the tile's leakage ECO made again, with its sign-off (65) | the swap stage of `454d88e` (`8_3_swap` there), on run 62's database; the leakage stage of `454d88e` |
| 66 to 70 | the slew repair stage on run 62 (66); the swap stage with hold at the clock and in-place hold buffers on it (68, the hand-off), its flat timing and whole sign-off run; the top's leakage ECO on run 68 (69); the tile's leakage ECO made again, with its sign-off (70) | run 66 at `e10c976`; the swap stage of `2fb5375`; the leakage stage of `8b25b53` |
| 71 to 74 | the whole sign-off run of the top's leakage ECO (71); release runs of the tile and its ECO (72) and of the top's ECO (74); the tile, and the top to its placement, rebuilt from a clean checkout (73) | 71 at `3423823` with the pending list of `df67edf`; 72 and 73 at `3423823`; 74 at `df67edf` |
| 75 to 77 | the top's release run on run 68 (75); the top built again in a clean build folder, to its tree stage, with review rows C1, C2 and D2 to D5 fixed in the flow (76); the top's leakage at TT and SS before and after its ECO (77) | 75 at `94efa45`; 76 at `84230dd` (its first try at `4ba166a`); 77 at `84230dd` on runs 68 and 69 |
| 78, 79 | run 76 routed (78) and its closing ECO, the first with review rows D2 to D5 (79) | both at `77dc4d4`, whose flow is that of `84230dd` |
| 80 to 87 | the clean build's second ECO round, slew, swap and leakage stages (80 to 83), its whole sign-off run (84) and the other steps of `make signoff` (85); straps at the row ends (86) and the top built again with them to its routing (87) | 80 to 83 at `939c662` and 84, 85 at `c86c07e`, both with the flow of `84230dd`; 86 at `b7f0caa` and `3527a4f`, 87 at `3527a4f` |
| 88 to 99 | the dispatcher change and the top bench's rate rule at q = 1/2, before and after (88); the tile rebuilt and signed off again, and the top laid out again with the change to its routing (89); the closing ECO (90) and its second round (91); the same build again on a replaced machine, to its routing (93), its closing ECO (94) and its second round (95), its slew stage lost (96); the same build again on a third machine (97), its route stage again (98), and the same build on a fourth machine (99), its second round lost (100) | 88 at `e1b270c` (before) and `1284fcf` with the bench of `701678c`; 89 to 91 from `0646537`, 93 from `86b9b86`, 94 to 96 from `f6670b5`, 97 from `90229e6` and 98 and 99 from `16b23b0`, whose RTL and flow are those of `1284fcf` (the closing ECO's, used from run 99 on, that of `9d24a5f`); 100 from `16b23b0` |
| 101 | both benches on the RTL built at LANES = 2 and their self-test (`make lanes`, `make lanes-selftest`) | `c3efe76` |
| 102 | the tile and the top built again from synthesis on a fifth machine, to the top's routing | `0e65ad3`, whose RTL and flow are those of `1284fcf` (the closing ECO's that of `9d24a5f`) |

Timing is at SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty, hold at FF, unless a row says
otherwise. Timing at the top rests on the SRAMs' typical-only view and the tile's abstract, so its figures are
estimates.

| target | specification | measured | from |
|---|---|---|---|
| clock, tile | 909 ps, setup and hold met | sign-off: setup +19.5 ps at SS, hold +8.3 ps at FF, both modes | run 15 |
| clock, top | 909 ps | sign-off on run 68, the hand-off: setup +10.39 ps at SS, hold +1.17 ps at FF, both modes (`signoff run`, whole run, SIGNOFF PASS); on its leakage ECO (run 69, whole run 71, SIGNOFF PASS): +10.07 ps, +1.17 ps. Run 63: +10.4 ps, +0.32 ps (that run failed on clocks and electrical). Earlier: run 62 in the flow -3.2 ps; run 57 +9.0 ps, +1.8 ps (sign-off `--only`); run 49 before its ECO rounds -32.3 ps, TNS -408.6 ps, hold -28.7 ps; run 37 sign-off -28.5 ps, hold -58.5 ps | runs 37, 49, 57, 62, 63, 68, 71 |
| clock, flat across the levels | 909 ps | sta on the top's and tiles' netlists and SPEF: on run 68 (the hand-off), setup +7.21 ps at SS, hold +1.17 ps at FF, both modes. Run 63: +8.42 ps, +0.32 ps, with `flat-timing-selftest` passing; run 62: setup -4.64 ps on three endpoints; run 57, before the tile's views had setup and hold tables: setup -25.9 ps, hold -7.2 ps | runs 57, 62, 63, 68, `make LEVEL=dgr_top flat-timing` |
| throughput | cycles per visibility x LANES at most 16.16 | 4.01 x 4 = 16.04 | top bench, workload run (run 88) |
| throughput at q = 1/2 | at most 1.01 max(16/LANES, 8q) = 4.04 | RTL since `1284fcf`: 4.00 on each of four orders (A A A A B B B B, A B A B, A A B B, near planes only). The hand-off (runs 68 and 69, RTL of `2efbc26`): 4.07 to 4.13 (4.0625 on A B A B and A A B B, 4.125 on the other two, rounded up), **missed** | top bench on each RTL (run 88) |
| throughput, Gaussian w at uniform spacing | recorded | RTL since `1284fcf`: 5.03 cycles per visibility; the hand-off (RTL of `2efbc26`): 5.10 | top bench on each RTL (run 88) |
| throughput, crowded batch | recorded | 7.72 (w-sorted stream 8.06); 7.72 is read over the middle half of a 200-visibility batch, below the floor of 8 | top bench (run 88) |
| clock arrival across the levels | tile registers' mean within 45.5 ps (5%) of the top registers' | +18.1 ps at SS, +3.8 ps at FF (`make level-clock`, run 63; run 57: +18.2 and +4.1 ps; run 36: +46.3 ps at SS, missed) | runs 57, 63 |
| port clock skew and clock slew | port registers within 45.5 ps of the mean at every corner; clock-pin slew at most 60 ps at TT | run 68 (hand-off, sign-off's clocks check passes): 41.2 ps at SS, 32.8 ps at TT, 44.6 ps at FF (`plane_write_data[232]`, 0.85 ps from the bound), slew 52.4 ps; run 63: 42.3, 35.5 and 45.9 ps (missed at FF); run 57: 42.1, 33.5 and 43.9 ps; run 37: 55.1 ps at SS, 64.9 ps slew | runs 37, 57, 63, 68 |
| tile latency | at most 16 cycles | 13 cycles, fixed (bench and `make tile-latency`); 15 cycles on the RTL built at LANES = 2 (tile bench in `make lanes`) | tile bench, run 101 |
| multiply lanes | 2 to 4 | 4; both benches also pass every run on the RTL built at LANES = 2 (`make lanes`), with no layout | `rtl/dgr_pkg.sv`, run 101 |
| tile size | about 25,000 cells (requirements' estimate) | 19,482 synthesized, 18,495 without buffers; 20,733 placed after routing | run 15 |
| top size | about 20,000 cells (requirements' estimate) | 67,457 synthesized, 59,619 without buffers (size check passes); 92,130 placed; 99,130 routed | runs 21, 33 |
| placed cells, whole macro | about 220,000 | 266,157 after routing (run 44's top, 100,293, and eight of run 15's tiles, 20,733 each); 264,994 with run 36's hand-off | runs 15, 36, 44 |
| tile utilization | 58% starting | 58.0% (core 93.9 x 56.7 um), 63.6% after routing | run 15 |
| channels between tiles | at most 12 um | 10.26 um | `make final-targets` on the top floorplan |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 for power | tile routed on M2 to M6; top routed on M2 to M7, supply on M8 and M9, 0 router violations | runs 15, 33 |
| static IR drop | 0.6% in the tile, 1.4% at the top | tile 0.47% (3.3 mV); top hand-off of run 68: VSS 1.35% (9.45 mV, 0.05 points from the bound), VDD 1.07% (7.47 mV), sign-off ir check passes; the new build (run 84): VSS 1.428%, VDD 1.411%, missed at two row ends under clock buffers, for which the floorplan now adds M5 straps (run 86, not yet measured by sign-off); run 37: VSS 8.64% on a row rail that the grid's M5 straps did not reach | runs 15, 37, 63, 68, 84 |
| Vt mix after closure | at least 35% RVT, at most 25% SLVT, each level | tile 100% RVT, also after its leakage ECO (`make LEVEL=dgr_tile vt-mix`); top hand-off (run 68) 95.6% RVT, 2.2% SLVT of 102,510 cells (94.1% and 2.7% by area); after the top's leakage ECO (run 69) 96.6% RVT, 1.1% SLVT (94.9% and 1.8% by area; `make LEVEL=dgr_top vt-mix`) | runs 15, 53, 68, 69 |
| leakage-recovery ECO | Vt mix held, setup and hold met at SS and FF | tile: SIGNOFF PASS, 228 cells downsized, leakage 2.848 to 2.812 uW at TT and 39.26 to 38.81 uW at SS, setup +10.7 ps, hold +8.5 ps (runs 55, 65, 70 and 72); top (run 69 on run 68): SIGNOFF PASS in its whole run (run 71) and in its release run (run 74), 1,172 swaps, setup +10.07 ps, hold +1.17 ps, leakage of the whole top 2.411 to 2.387 mW at TT and 3.077 to 2.922 mW at SS (run 77) | runs 53, 55, 69 to 72, 74, 77 |
| DRC and LVS | the kit's decks clean | tile: 0 violations beyond the stock block's markers, LVS clean; top (runs 68 and 71, whole sign-off runs): drc 0 violations beyond the stock markers (258 rules), LVS clean, routing check 0 opens, shorts or rule violations | runs 15, 68, 71 |
| tile power | recorded | 11.80 mW on the workload's activity | run 15 |
| top power | recorded | 283.4 mW on the workload's activity, the tiles' own runs included; leakage 2.41 mW at TT | run 68 |

## Closed and open

The tile and its leakage-recovery ECO are signed off on the current RTL. The top is not: its signed-off layout and
every hand-off view of it (GDS, LEF, netlist, SPEF, SS, TT and FF Liberty; runs 68 and 69) are of the RTL before the
dispatcher change of `1284fcf`. That layout is of the RTL of `2efbc26`, placed and routed by the flow of `cbb1f53`
(run 49) and finished by the ECO stages of the commits that the figures table gives for runs 56 to 69, the last of
them the leakage stage of `8b25b53` (run 69). The macro handed off runs streams with q = 1/2 at 4.07 to 4.13 cycles a
visibility against at most 4.04; the RTL at this commit runs them at 4.00. No layout of the current RTL of the top
is finished or signed off (Open, below). The tile
gives SIGNOFF PASS (runs 15, 31 and 40), and so does its ECO (runs 55, 65 and 70). The top's hand-off, run 68, gives `SIGNOFF PASS dgr_top: 29 passed` in its whole
`signoff run signoff/dgr_top.toml --record` (`runs/15_hold_at_the_clock.rst`), and its leakage ECO, run 69, gives
`SIGNOFF PASS dgr_top_leakage: 30 passed` (run 71, `runs/16_release.rst`). Run 68 is the swap stage on the slew
repair of run 62's second ECO round: flavour swaps in place for setup, hold at the clock for two scan shift hops,
one routed buffer made a hold buffer of the same outline, and port register clocks. Run 69 swaps 1,172 of its cells
to slower flavours in place and changes nothing else.

Release 1.0 is not made yet. Release runs (`signoff run --release`, which compare every figure with
`runs/signoff.csv`) pass on all four configurations, on the databases that were signed off: the tile and its ECO
(run 72), the top's leakage ECO, the database whose views are handed off (run 74, `SIGNOFF PASS dgr_top_leakage:
31 passed`), and the top's hand-off (run 75, `SIGNOFF PASS dgr_top: 30 passed`). `make signoff` from a clean
checkout has not been run to its end (below).

Closed:
- Specification, interface, integration notes, review table and the bit-exact Python model.
- RTL of both levels at LANES = 4, frozen at `0c2d45a` with two changes since: an assertion of the tile, and the
  dispatcher's readiness taken one cycle earlier from the row sequencers' last issue (`1284fcf`), since streams with
  q = 1/2 ran at 4.125 cycles a visibility against at most 4.04 (run 88, `runs/18_dispatch_rate.rst`; now 4.00).
  Both benches pass, with mutants and 100% line and branch coverage, and CI runs them all; CI also runs every run of
  both benches on the RTL built at LANES = 2 (run 101), without mutants, coverage or netlist.
- Tile: every stage to GDS, SIGNOFF PASS, its hand-off views (`make handoff`; the Liberty views with setup and
  hold tables over clock and data slew, each checked against the routed tile at its ports), and its leakage-recovery
  ECO with SIGNOFF PASS (228 cells downsized, leakage -1.3% at TT). Rebuilt from a clean checkout, its netlists, DEF,
  LEF and Liberty views are byte for byte those signed off (run 73).
- Top, run 68, on the RTL before the dispatcher change: SIGNOFF PASS on the whole run; flat timing across the
  levels passes (+7.21 ps at SS, +1.17 ps at FF). Its leakage ECO (run 69): SIGNOFF PASS on the whole run, Vt mix
  96.6% RVT, 1.1% SLVT.

Open:
- The top with the dispatcher change has no finished layout. Its furthest builds reached the second ECO round (runs
  89 to 91, and the same again in runs 93 to 95, figure for figure): routed with no overflow and no router
  violation (extracted WNS -41.0 ps, hold -50.1 ps), then setup -16.8 ps and hold -0.4 ps in the second round's
  extraction session. Its slew repair, swaps and leakage ECO, its sign-off runs, the other steps of `make signoff`
  on it, its netlist runs of the top bench and its hand-off views have not run. Its stages from synthesis to the
  leakage ECO take longer than one working session on the build machines used (route stage 3 h 8 min to 5 h 13 min,
  closing ECO 2 h 18 min to 5 h 13 min, second round 3 h 0 min), and its build folder has been lost with the build
  machine four times, each time before the slew repair had finished (`runs/18_dispatch_rate.rst`). Run 99 built
  it again from synthesis on a faster machine and routed it with run 89's figures (route stage 2 h 46 min); its
  closing ECO ended with run 94's figures (setup -21.5 ps, hold +1.3 ps, 448 router violations for the second
  round) in 2 h 12 min; its second round (run 100) was lost with the build machine before it ended. Run 102 builds
  it again from synthesis on a fifth machine, at about half run 99's pace, with run 99's figures through global
  and detailed routing (no overflow, 0 router violations, extracted WNS -41.0 ps, hold -50.1 ps; route stage 5 h 30
  min); its closing ECO was stopped with the working session, about 4 h short of its end. The pending rows stay as they are, and the top's leakage-recovery ECO stays bounded at
  run 68's leakage (2.411 mW at TT, row `leakage_bound` in `signoff/pending`).
- `make signoff` from a clean checkout has not been run to its end in one go. It takes about 15 hours (the top's
  stages about 7 in runs 76 to 83, the four sign-off runs about 6.5), more than one 8-hour session, and a rebuild of the top does not
  give run 68, so the top was built again in a clean build folder (runs 76 to 83, `runs/17_rebuild.rst`). On that
  build every step of `make signoff` but the top's leakage ECO's sign-off has run (runs 84 and 85): all pass except
  the top's own sign-off run, which fails on static IR alone (VSS 1.428%, VDD 1.411% against 1.4%, at two row ends
  under clock buffers; setup +10.52 ps, hold +1.18 ps, port skew 41.9 ps). The floorplan now adds M5 straps at the
  row ends (run 86); no sign-off run has measured static IR with them yet.
- The top's Liberty check: `load_credit`'s clock to output at FF is 5.4 ps early against a 4.5 ps bound on the
  signed-off views (run 69's). On the new build's views (run 83), with that port's buffer fixed beside its pin, the
  check passes at every corner (run 85).
- Review rows C1, C2 and D2 to D5 and the order in which the ECO stages read the SDC and the SPEF are fixed in the
  flow; C1 and C2 are measured on run 76's placement and tree stage; the closing ECO ran with D2, D4 and D5 and the
  read order in run 79 (no clock net over the trigger, so no repeater), and sign-off's clocks check passes on that
  build (run 84); D3, the repeater's place outside the macro keep-outs, was not exercised there and stands on a
  scratch run of its procedure alone.
- The H-tree's last buffers reach sinks up to 174 um away, and the load port's write gate sits 98 ps of wire from its
  driver at FF; a tree that follows the floorplan's columns is the next step (`runs/11_clock_pass.rst`).
- The full lists, with the known weaknesses, are in [runs/README.rst](runs/README.rst) (*Status and weaknesses*).

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the model's unit tests, the four-state reset
check, both benches on the RTL built at LANES = 2 with their self-test, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the tile through synthesis, floorplan and
global and detailed placement with the floorplan and scan target check and its self-test, the scan shift
simulation of the placed tile, and `signoff run --early` on the placed tile and on the synthesized top.

| command | what it does |
|---|---|
| `make tile-place`, `make top-place` | a level through synthesis, floorplan (macros, pins, taps, power grid) and placement with scan chains |
| `make tile-cts`, `make tile-route`, `make tile-final` | the tile's clock tree, routing and GDS |
| `make top-route`, `make top-eco`, `make top-eco-round`, `make top-slew`, `make top-swap` | the top's routing; its ECO stage on the routed database (clock repeaters on clock nets over 300 ps of sink slew, slew, setup and hold repair; fill of every flavour, netlist, GDS, SPEF); a second ECO round timed on the first's extraction, whose router violations are routed again at their markers; slew and load repaired again on that round's extraction; and Vt swaps in place for setup, hold and port register clocks, which is the top's hand-off (`make LEVEL=L handoff-db` builds a level's) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL` (GDS, LEF, netlist, SPEF, SS, TT and FF Liberty, SDC of each mode); `make LEVEL=L handoff-check` compares each Liberty view with the routed block, `handoff-check-selftest` |
| `make tile-abstract ABSTRACT_SOURCE=place` | the tile's LEF and its slow, typical and fast Liberty views for the top, each input's setup and hold as a table over clock and data slew with the mode's derates |
| `make LEVEL=dgr_tile check` | the floorplan and scan target check on a placed database |
| `make LEVEL=dgr_tile scan-sim` | the scan shift simulation through every chain |
| `make xcheck` | the four-state reset check in Icarus, with its self-test |
| `make lanes` | every run of the tile and top benches in Verilator on the RTL built at LANES = 2, the value of the range that `rtl/dgr_pkg.sv` does not set (the sign-off command's bench, mutants and coverage run at the package's LANES = 4 alone); `lanes-selftest` needs them to fail on a tile whose lane sequence ends at phase PHASES + 1 |
| `make LEVEL=L flat-timing` | flat timing in sta on the final netlists and SPEF, each tile instance by `read_spef -path`, SS and FF, both modes; `flat-timing-selftest` |
| `make LEVEL=L final-targets` | tile outline and utilization, pin sides, channels between tiles, Vt mix and clock-path slew on the final database; `final-targets-selftest` |
| `make tile-latency` | the tile's latency measured in simulation against 16 cycles; `tile-latency-selftest` |
| `make level-clock` | tile against top register clock arrival, from the flat timing run |
| `make function-picture` | `runs/dgr_top_function.png` from the top's routed database, with its cell counts by unit |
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
| `tests/` | model tests, the four-state check, the benches at LANES = 2, the scan shift simulation, test vectors |
| `runs/` | the run table, run records and layout pictures |
| `doc/` | specification, interface, integration notes and review table |
