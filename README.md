# Jarnac-DGR

Jarnac-DGR is the w-stacking visibility degridder of a radio-telescope imaging accelerator: one ASAP7 hard macro on
one clock of 1.1 GHz (909 ps). A visibility arrives with its u, v and w coordinates and a 16-bit tag on a 96-bit
valid/ready stream. The block looks up the u and v taps of a separable prolate kernel, reads an 8 x 8 support from
the two nearest of eight w-planes (each a 32 x 32 patch of complex samples in two SRAMs), weights and sums it,
interpolates across w and returns one complex result with its tag on a 64-bit stream. Eight identical hardened tiles
do the arithmetic; the top holds the 18 SRAMs, the visibility queue, the kernel lookup, the dispatcher, the
plane-pair fetch crossbar and the output merger.

![top floorplan: plane SRAM columns west, tile column east](runs/dgr_top_2_floorplan.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), notes for chip integration in [doc/integration.rst](doc/integration.rst) and
the review table in [doc/design_review.rst](doc/design_review.rst).

## Targets and measured results

Figures come from commit `375f20d` and the runs named; `runs/README.rst` has the run table. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty, hold at FF, unless a row says otherwise. None of it is
signed off yet: the tile's one whole `signoff run` (run 8) fails on hold in shift mode, and the top has had none.

| target | specification | measured | from |
|---|---|---|---|
| clock, tile | 909 ps, setup and hold met | WNS +57.9 ps, TNS 0, hold +1.5 ps after detailed routing (flow's extraction) | run 3 |
| clock, top | 909 ps | not timed yet: floorplan only | run 4 |
| throughput | cycles per visibility x LANES at most 16.16 | 4.01 x 4 = 16.04 | top bench, workload run |
| throughput, Gaussian w at uniform spacing | recorded | 5.10 cycles per visibility | top bench |
| throughput, crowded batch | recorded | 7.72 (w-sorted stream 8.06) | top bench |
| tile latency | at most 16 cycles | 13 cycles, fixed | tile bench |
| multiply lanes | 2 to 4 | 4 | `rtl/dgr_pkg.sv` |
| tile size | 25,000 cells planned | 19,482 synthesized, 18,495 without buffers | size check |
| top size | 40,000 cells planned, 60,000 allowed | 67,457 synthesized, 59,619 without buffers (size check passes) | size check |
| tile utilization | 58% starting | 58.0% (core 93.9 x 56.7 um), 62.4% after routing | runs 2, 3 |
| channels between tiles | at most 12 um | 10.2 um | run 4 |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 for power | tile routed on M2 to M6; top not routed | run 3 |
| static IR drop | 0.6% in the tile, 1.4% at the top | tile 0.42%; top not run | run 8 |
| Vt mix after closure | at least 35% RVT, at most 25% SLVT, each level | tile 100% RVT after routing; top not closed | run 3 |
| DRC and LVS | the kit's decks clean | tile router check 0 violations; decks not run | run 3 |

## Status

Closed:
- Specification, interface, integration notes and the review table, with the second review's four cases settled
  (rate rule over any eight consecutive visibilities, Q8.28 inverse spacing, credit after the SRAM write, one
  pending lower half for table writes).
- Bit-exact Python model (55 unit tests) and the vectors that both benches replay.
- Full RTL of both levels at LANES = 4; both benches pass every run under `signoff run --only lock,design,bench`.
  Mutants pass the bars: tile 30 of 30 and 18 of 20 control, top 15 of 20 control. Tile coverage 100% of lines and
  branches.
- Tile: synthesized, placed, clock tree, routed with no router violation, GDS written. Its whole `signoff run`
  passes everything but shift-mode hold (-19.5 ps at FF, run 8): IR drop 0.42%, func hold +0.5 ps, setup +57.9 ps.
- Top: synthesized (size check passes) and floorplanned with its power grid.

Open:
- Top placement at 909 ps: two global placement attempts were stopped, one in a repair over every net and one
  in a routability loop that did not converge (21% of the placer's routing tiles over capacity throughout, which
  points at the area blocked by the macros). `runs/03_top_floorplan.rst` gives the next run's changes.
- Top clock tree, routing and GDS; the tile's and the top's whole `signoff run`, the IR drop, DRC and LVS; flat
  timing across the levels; the leakage-recovery ECO; the hand-off views.
- `signoff/pending` lists every check that a whole run would fail today, with its reason.

Known weaknesses:
- Surviving mutants with no test that sees them yet: tile `rtl/dgr_tile.sv` blend_far in the tag gate enable and a
  lost reset on plane_rounded_valid (only a reset shorter than the 8-cycle minimum would show it); top far_zero
  and an all-columns-outside row sent as bank reads instead of zero rows (only the bank traffic changes), a
  reset term of a credit gate enable, the row buffer's head_free and the tile's row_first_in.
- RTL assertions in the merger, the dispatcher and the tile can fire before the first reset when the RTL starts
  from random flop values; the sign-off command's RTL runs start from zeros and are not affected.
- The workload run reaches 4.01 cycles only with the host's interleaving that the rate rule asks for; the same
  Gaussian w in drawn order gives 4.12.
- The top four-state check runs in Icarus, which cannot take every SystemVerilog form the RTL could use; the RTL
  avoids those forms.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the model's unit tests, the four-state reset
check, `signoff run --only lock,design,bench,mutants` on both levels, the tile through synthesis, floorplan and
global and detailed placement with the floorplan and scan target check and its self-test, the scan shift
simulation of the placed tile, and `signoff run --early` on the placed tile and on the synthesized top.

| command | what it does |
|---|---|
| `make tile-place`, `make top-place` | a level through synthesis, floorplan (macros, pins, taps, power grid) and placement with scan chains |
| `make tile-cts`, `make tile-route`, `make tile-final` | the tile's clock tree, routing and GDS |
| `make tile-abstract ABSTRACT_SOURCE=place` | the tile's LEF and its slow, typical and fast Liberty views for the top |
| `make LEVEL=dgr_tile check` | the floorplan and scan target check on a placed database |
| `make LEVEL=dgr_tile scan-sim` | the scan shift simulation through every chain |
| `make xcheck` | the four-state reset check in Icarus, with its self-test |
| `make model-test` | the reference model's unit tests |

Results go to `build/LEVEL/`. A stage is redone when the content of its inputs changes (sha256 stamps in
`build/LEVEL/.stamp`), so a fresh checkout with an existing `build/` rebuilds nothing that is up to date.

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
