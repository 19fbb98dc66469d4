Hold at the clock, and the order of parasitics and constraints (runs 68 onward)
===============================================================================

Run 67 (the swap stage on the slew repair, ``14_vt_swaps.rst``) left the flow's hold at FF at -7.0 ps on two scan
shift hops. This pass mends them without routing and finds why the flow's port paths read other figures than
flat timing's.

The two misses
--------------

A scratch session on run 67's database and SPEF (FF, the flow's constraints read before the SPEF, as the stages
then did) reported, with the clock paths in full:

- ``u_fetch.u_write.data_stage[65]/SI`` -6.97 ps. It launches from ``data_stage[95]`` under clock gate
  ``u_data_gate.u_icg_13`` at 298.7 ps and captures under ``u_icg_17`` at 386.8 ps; the two branches part below
  ``clkbuf_2_2_1``. The capture gate's clock input sits 24.5 ps of wire from its driver (slew 75 ps at FF). There
  is no cell between the two flops, so the stage's hold pass had nothing to slow.
- ``plane_write_data[247]/SI`` -3.89 ps, from ``scan_in[19]`` through an input buffer and eight BUFx2 hold
  buffers, all RVT already. It captures under the load port's write gate ``u_load_port.u_write_gate.u_icg``, whose
  clock input is 98 ps of wire from ``clkbuf_7_67_0`` (slew 295 ps at FF): the late, gated branch that the port
  skew check also reads.

Trial swaps in the same session, each undone before the next (hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - swap
     - data_stage[65]
     - plane_write_data[247]
     - port skew
   * - none
     - -6.97
     - -3.89
     - 44.60
   * - capture register data_stage[65] RVT to LVT / SLVT
     - -8.12 / -10.93
     - 
     - 44.60
   * - capture register plane_write_data[247] RVT to LVT / SLVT
     - 
     - -3.03 / -4.09
     - 44.60
   * - capture gate u_icg_17 LVT to SLVT
     - -3.08
     - 
     - 44.60
   * - launch gate u_icg_13 LVT to RVT
     - -2.47
     - 
     - 44.60
   * - capture buffers clock_balance_142, clock_balance_308, clkbuf_7_68_0 LVT to SLVT (each)
     - -5.60, -5.43, -5.49
     - 
     - 44.61
   * - launch buffers clock_balance_141, clkbuf_7_65_0 LVT to RVT (each)
     - -4.00, -4.49
     - 
     - 44.56, 44.57
   * - write gate u_load_port.u_write_gate.u_icg LVT to SLVT
     - 
     - +1.92
     - 44.78

The write gate's swap mends the second miss but takes about 13 ps of setup from the plane load registers' input
port paths (24.5 to 11.1 ps in the stage), which flat timing counts about 12 ps later, so the stage refuses it.

The stage's new passes
----------------------

``flow/stages/8_4_swap.tcl`` now has, after its setup pass:

- Hold, data cells: the endpoints below a 1 ps aim (``flow/dgr_top/swap.tcl``) get their path's cells one flavour
  slower, as before; where that is not enough, a routed BUFx2 of the path may become the kit's HB2xp67 of the same
  flavour (same outline, 0.27 um), which is kept out of repair's own choice by the kit's rule for fractional-drive
  cells. The swap needs no routing only if the wires land on the new pins as they did: ``flow/stages/pin_fit.tcl``
  decodes the net's routed wire over the cell and accepts the swap only if every first-metal shape is a via landing
  that meets the new pin over at least the area it met the old one, and keeps 0.018 um from the new master's
  obstructions. HB2xp67's A pin contains BUFx2's; its Y pin lacks the first 0.057 um of BUFx2's two horizontal bars,
  so a via landed there is refused.
- Hold at the clock, after the port register clock pass: for each endpoint still below the aim, the cells that the
  launch and capture branches do not share (found from the database's nets, register back to clock port), nearest
  the registers first and the two branches in turn; capture cells one flavour faster, launch cells one slower, clock
  gates included (their flavours share a layout). A swap stands if the endpoint gains, neither corner's hold total
  grows nor its worst falls below the smaller of its worst before and zero, setup keeps its floor and the clocked
  registers keep the larger setup target or their slack before, every port register stays within the larger of its
  worst before and the skew bound less 0.5 ps, and the cell's nets keep their limits. A cell over more than 256
  registers or over a hardened block is not tried.

Self-test of the wiring check (``make LEVEL=dgr_tile pin-fit-selftest``'s command on the tile's routed
database; it must refuse a master of another outline, any landing held to 1 um of spacing and some buffers for the
hold buffer, and must accept every buffer for its own master)::

   pin fit: 1052 routed BUFx2, 1052 fit their own master, 441 fit HB2xp67, 0 fit with 1 um spacing, 0 fit BUFx3
   PIN FIT SELFTEST PASS

and on the tile's placed, unrouted database, where no buffer has wires, it fails as it must::

   373 buffers refused for their own master
   the hold buffer fit every buffer or none (0 of 373)
   PIN FIT SELFTEST FAIL

The wiring check is the flow's own; sign-off's drc and lvs checks judge the layout after it.

Parasitics before constraints
-----------------------------

The first form of run 68 read other hold figures inside the stage than a fresh session did on the same database
(``plane_write_data[247]`` -1.29 ps and later +0.65 ps inside, -3.89 ps fresh), and after a clock cell's swap the
worst-slack query returned about -1,000 ps while ``report_checks`` in the same state read +10.4 ps. The port budgets
come from ``at_mean_arrival``, which takes as ``-reference_pin`` the register nearest the mean clock arrival when the
SDC is read. The stages read the SDC before the SPEF, so that register was chosen without parasitics; flat timing
and sign-off read the SPEF first. A scratch session on the tile (6_final, its own SPEF) read the SDC once before and
once after the SPEF: the reference register changed and the worst setup went from +14.55 to +19.98 ps (hold at FF
+8.30 ps both times). The swap stage (run 68) and the leakage stage now read the parasitics first; the global setup
figure of the clock hold pass is read from a path, not from the worst-slack query. The other stages (``8_eco``,
``8_2_eco``, ``8_3_slew``) still read the SDC first; they were not run again.

Run 68: the swap stage on run 66
--------------------------------

``make LEVEL=dgr_top -o build/dgr_top/8_2_eco.odb swap`` (8 threads, about 10 minutes)::

   [INFO FLW-0160] swap: 8_3_slew, slow setup -6.9 ps, tns -6.9 ps, hold 20.9 ps; fast setup 179.6 ps, tns 0.0 ps, hold -7.0 ps
   [INFO FLW-0161] swap: round 1, 27 cells one flavour faster, 0 endpoints below target
   [INFO FLW-0186] swap: hold35985 BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_R for u_fetch.u_write.command_data[251]$_DFF_P_/SI: hold 0.87 ps to 15.61 ps
   [INFO FLW-0169] swap: 2 leaf clock drivers swapped, worst port register 44.6 ps from the mean
   [INFO FLW-0182] swap: u_fetch.u_write.u_data_gate.u_icg_17 ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_SL (capture clock, 16 registers) for u_fetch.u_write.data_stage[65]$_DFF_P_/SI: hold -6.97 to -3.08 ps, ...
   [INFO FLW-0182] swap: u_fetch.u_write.u_data_gate.u_icg_13 ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_R (launch clock, 16 registers) for u_fetch.u_write.data_stage[65]$_DFF_P_/SI: hold -3.08 to 1.42 ps, ...
   [INFO FLW-0164] swap: 8_4_swap, slow setup 10.4 ps, tns 0.0 ps, hold 20.9 ps; fast setup 179.6 ps, tns 0.0 ps, hold 1.2 ps

With sign-off's reference register, ``plane_write_data[247]`` is above the aim and was not touched; 27 cells went one
flavour faster for setup (24 in run 67), one buffer became a hold buffer, two clock gates changed flavour, and the
port register pass made the same two swaps as in run 67.

Flat timing across the levels on run 68 (``make LEVEL=dgr_top -o build/dgr_top/8_2_eco.odb flat-timing``)::

   func slow: setup 7.21 ps (TNS 0.00, 0 endpoints), hold 20.89 ps (TNS 0.00, 0 endpoints), 0 unconstrained, 268392 cells, 8 block instances, 0 unannotated drivers, 2.8 min
   shift slow: setup 222.75 ps (TNS 0.00, 0 endpoints), hold 20.89 ps (TNS 0.00, 0 endpoints), 0 unconstrained, 268392 cells, 8 block instances, 0 unannotated drivers, 2.9 min
   func fast: setup 177.87 ps (TNS 0.00, 0 endpoints), hold 1.17 ps (TNS 0.00, 0 endpoints), 0 unconstrained, 268392 cells, 8 block instances, 0 unannotated drivers, 3.4 min
   shift fast: setup 481.72 ps (TNS 0.00, 0 endpoints), hold 1.17 ps (TNS 0.00, 0 endpoints), 0 unconstrained, 268392 cells, 8 block instances, 0 unannotated drivers, 3.2 min
   FLAT TIMING PASS

A whole ``signoff run signoff/dgr_top.toml --record`` on run 68 was started and stopped after 81 minutes, once its
electrical check had failed only on the pending list (its log)::

   PASS  drc          3 of 3 items passed, 2984 s
   PASS  lvs          7 of 7 items passed, 3021 s
   PASS  power        3 of 3 items passed, 4427 s
   FAIL  electrical   13 of 14 items passed, 4829 s
           fail pending/*: nothing fails under the pending row dgr_top:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 4833 s
   PASS  slack        36 of 36 items passed, 4836 s
   PASS  corners      11 of 11 items passed, 4836 s

with lock, size, design, bench, structure, equiv, coverage, gatesim, rtl, mutants, placement, grid and crossings
passing before them. The slew misses of run 63 are gone and the in-place hold buffer passes drc and lvs. A row for a
miss that no longer fails fails the run, so the electrical row was removed, and the clocks row with it (the flow
reads 44.6 ps at FF against 45.45 ps); the run was not recorded. Sign-off picks the budgets' reference register at
each corner on its own (``u_fetch.bank[0].u_bank.bank_row[106]`` at SS, ``u_fetch.tile[2].u_buffer.store[0].entry_row[171]``
at FF), where the flow, with both corners loaded, picks one for both.

Runs 69 and 70: the leakage ECOs on the new starts
--------------------------------------------------

The leakage stage now reads the parasitics before the SDC too. Its first start on run 68, before that change, read
hold at FF as -3.9 ps where the swap stage had read +1.2 ps, and would have taken that as its hold floor. Two starts
of runs 69 and 70 beside the sign-off run were stopped by a scratch memory guard (2 GB left); both ran again alone.

Run 69 is the top's leakage ECO on run 68 (``make LEVEL=dgr_top -o build/dgr_top/8_2_eco.odb leakage``, 4 threads)::

   [INFO FLW-0110] leakage: 8_4_swap, slow setup 10.4 ps, tns 0.0 ps, hold 20.9 ps; fast setup 179.6 ps, tns 0.0 ps, hold 1.2 ps
   [INFO FLW-0111] leakage: 2258 clock tree cells are left as they are
   [INFO FLW-0122] leakage: 18995 cells on port paths are left as they are
   [INFO FLW-0114] leakage: 1172 Vt swaps, 0 resized cells, 0 nets to route again
   [INFO FLW-0117] leakage: no net lost its wires, detailed routing is not run
   [INFO FLW-0119] leakage: 9_leakage, slow setup 10.1 ps, tns 0.0 ps, hold 20.9 ps; fast setup 179.6 ps, tns 0.0 ps, hold 1.2 ps

``make LEVEL=dgr_top vt-mix`` on run 68 and on run 69 (the project's script, by count and by area)::

   run 68  MIX RVT   98049 cells  95.6%    15615.0 um2  94.1%
           MIX LVT    2242 cells   2.2%      534.4 um2   3.2%
           MIX SLVT   2219 cells   2.2%      440.4 um2   2.7%
   run 69  MIX RVT   99016 cells  96.6%    15736.5 um2  94.9%
           MIX LVT    2399 cells   2.3%      561.2 um2   3.4%
           MIX SLVT   1095 cells   1.1%      292.1 um2   1.8%

Both pass (at least 35% RVT, at most 25% SLVT). Run 69 has had no sign-off run and no leakage power report.

Run 70 is the tile's leakage ECO made again with the changed stage (``make LEVEL=dgr_tile -o
build/dgr_tile/6_final.odb leakage``): 228 cells downsized, 401 nets routed again, setup +10.7 ps, hold +8.5 ps at FF;
its netlist and DEF are byte for byte those of run 65. ``signoff run signoff/dgr_tile_leakage.toml --record``
(9 minutes)::

   SIGNOFF PASS dgr_tile_leakage: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

with setup +10.7 ps at SS, hold +8.5 ps at FF and 11.747 mW on the workload's activity.

Run 68's whole sign-off
-----------------------

``signoff run signoff/dgr_top.toml --record`` on run 68 with the two rows removed (about 3 h, beside the leakage
stages, the views, their Liberty check and CI)::

   SIGNOFF PASS dgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report (``build/signoff/dgr_top/report.json``):

- slack: setup +10.39 ps at SS, hold +1.17 ps at FF (+20.9 ps at SS), both modes;
- clocks: port skew 41.2 ps at SS (``load_credit``), 32.8 ps at TT and 44.6 ps at FF (``plane_write_data[232]``)
  against 45.45 ps; clock-pin slew 52.4 ps at TT against 60 ps;
- electrical: 0 pins over; the worst slew is the clock input of ``u_fetch.u_write.u_data_gate.u_icg`` at 301.4 ps
  at FF against 320 ps;
- ir: VSS 1.35% (9.45 mV, at ``macro_clock_4_1``), VDD 1.07% (7.47 mV), against 1.4%;
- power 283.4 mW on the workload's activity, leakage 2.41 mW at TT;
- drc 0 violations beyond the stock markers (258 rules), lvs clean (0 shorts, 0 of 107,697 nets open), routing 0
  opens, shorts or rule violations; levels: the tile's report says PASS.

The port skew at FF and the VSS drop stand 0.85 ps and 0.05 points inside their bounds.
