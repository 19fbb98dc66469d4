Top closure pass: drop, router memory, a faster tree and the merger head
========================================================================

Run 46: static IR drop of the routed top with the grid fix
----------------------------------------------------------

Run 37's drop of 8.64% on VSS came from a row rail below tile 3 that the core's M5 straps stopped one rail short
of. The floorplan from run 44 on gives the macro grids half the rows' keep-out, so the straps reach that rail.
The drop was measured on run 44's routed top, the earliest database that the ``ir`` check takes with its wires,
by ``signoff run`` with ``--only power,ir`` on a scratch copy of ``signoff/dgr_top.toml`` whose ``[files]``
name ``build/dgr_top/5_route.odb`` (the configuration is not committed, since run 44 is not a hand-off)::

   PASS  power        3 of 3 items passed, 237 s
   PASS  ir           2 of 2 items passed, 919 s
        note: static, with ideal supplies: VSS over its 33 pin shapes on M9; VDD over its 33 pin shapes on M9
   drop/VSS  1.2169 % (at most 1.4), 8.52 mV at macro_clock_6_1 (77.922, 398.52)
   drop/VDD  1.0384 % (at most 1.4), 7.27 mV at clkbuf_7_65_0_clock_root_net (10.098, 334.53)

Power on the workload is 282.0 mW, as in run 37 (281.2 mW). The check's voltage files, binned by the columns of
the floorplan (x in um), give the drop per region in mV:

============================  =======  ======================  ======================
region                        pins     VSS p50 / p99 / max     VDD p50 / p99 / max
============================  =======  ======================  ======================
input strip (x < 11)          8,940    0.37 / 2.41 / 3.67      0.42 / 3.93 / 7.27
plane SRAM columns (< 130)    44,875   0.56 / 2.70 / 8.52      0.46 / 2.77 / 4.75
spine (< 250)                 55,661   0.99 / 2.37 / 6.32      1.17 / 2.57 / 4.30
tile column (< 346)           3,265    0.46 / 2.88 / 6.27      0.40 / 1.58 / 2.53
merger column                 10,230   0.05 / 0.45 / 1.56      0.05 / 0.29 / 2.97
============================  =======  ======================  ======================

The worst pins now belong to single strong clock buffers (a memory's clock chain beside the kernel tables, a tree
buffer in the input strip), not to a rail. The floorplan's derivation (``flow/dgr_top/floorplan.tcl``, section
POWER GRID) expects about 6 mV at a tile, 3 mV at a memory and 2 to 7 mV in the logic, most at row ends; the
spine's median of 1.0 to 1.2 mV and its maximum of 6.3 mV lie inside that. The tiles' own drop (0.47%, run 15)
comes on top inside each tile.

Run 47: what holds the router's memory
--------------------------------------

The top's detailed routing peaks at 41 to 43 GB whether it routes the whole top (run 44) or 2,799 nets of an ECO
(run 45), so nothing else can run beside it. The routers' logs show where it grows::

   run 44, whole top:  before routing 9.27 GB; 10% of iteration 0: 23.1 GB; 20%: 33.0 GB; peak 41.9 GB
   run 45, ECO:        before routing 9.07 GB; 10% of iteration 0: 28.4 GB; 20%: 40.6 GB

Two scratch runs rerouted 351 nets (every 300th net's wires removed) on a copy of run 44's routed top, 8 threads:

- ``MALLOC_ARENA_MAX=2``: pin access had covered 30,000 of its 60,450 groups after 15 minutes (3 to 4 minutes
  with the default allocator); stopped.
- jemalloc (``LD_PRELOAD``, decay 2 s): pin access took 3:02 and 2.8 GB (the ECO: 3:59 and 6.0 GB), but at 10% of
  iteration 0 the router reported 15.9 GB and the process held 33.4 GB shortly after; stopped.

So the growth is the router's own data, not the allocator's, and it rises with the share of the die that an
iteration has covered, not with the number of nets routed. Our reading, not tested, is that the workers of a
batch each hold the full track grid of their region on nine layers, which ASAP7's pitch makes large. The cause
is not removed in this pass. The ECO and routing stages still run alone, and sign-off groups run with ``--only``.

Run 48: tree-stage trials on run 44's placement
-----------------------------------------------

The port budgets count from the registers' mean arrival, and sign-off's timer derates the whole of the
reference register's latency late and the capturing register's early (the report shows no reconvergence credit
for an input delay with a reference pin). At run 44's 650 ps that costs about 65 ps on every port path
(``res_ready`` into the merger: reference at 711 ps late, capture at 543 ps early). The tree's depth is the
H-tree's ten buffers, the root buffer's 180 um to the tree's centre (120 ps at SS) and the delay buffers of the
balance, all of the base flavour.

Scratch copies of the tree stage ran on run 44's placement with the tree's cells in a faster flavour:

================================  ==========  ==========  =========================  ==========  ========  ============
tree cells                        SS mean     FF mean     tile pins at FF            WNS         TNS       hold buffers
================================  ==========  ==========  =========================  ==========  ========  ============
RVT (run 44's stage)              664.6       400.4       -7.8 to +5.0               -66.2       -349.8    4,327
LVT                               544.0       357.4       -7.9 to +16.9 (stopped)    not run     not run   not run
SLVT                              474.1       334.9       -4.1 to +25.9 (stopped)    not run     not run   not run
LVT, tile chains SLVT             544.4       357.7       -7.1 to +1.0               -34.2       -59.6     3,496
================================  ==========  ==========  =========================  ==========  ========  ============

The last level of the H-tree does not follow the floorplan. A scratch script measured, on run 49's tree stage
(below), the distance from each of the tree's 156 last buffers to the gates and leaf buffers that it drives: the
median of the farthest is 30.7 um, 64 of them reach a sink more than 40 um away, and the worst reach 174 um. The
tree's grid puts the last buffers of a region inside a memory or a tile, and legalizing moves them to the nearest
channel. ``clkbuf_7_67_0`` sits at (10.1, 373.5) and drives the load port's 16 clock gates at y 267 to 315, so the
gate ``u_load_port.u_write_gate.u_icg_1`` sees the clock 110 ps after the buffer at FF (9.7 fF of load, an input
slew of 9 ps: almost all of it is the wire). That late port register is what the hold repair then fills the load
port's inputs against, ten BUFx2 on ``load_data[249]``.

A further scratch trial built one H-tree for each column of the floorplan (input strip, plane memories, spine,
tile and merger column), fed by a trunk of LVT buffers from the root. The trees were 3, 6, 8 and 4 buffers deep,
the registers came at 334.0 ps at FF and 527.2 ps at SS (23 and 17 ps sooner), and 42 of 148 last buffers still
reached a sink over 40 um away (the worst 194 um, in the plane memories' column). The column's-end tiles then
missed their targets by 30 ps at FF again, and the stage stopped. Neither change is in the flow.

With the faster register tree the tiles at the column's ends could not be clocked early enough: their targets
(the registers' mean less the tile's own insertion, 103.6 ps at FF, less the 18 ps route allowance) moved
sooner, while their chains of about 500 um from the clock pin did not, and the stage stopped (FLW-0085). Chains
of the fastest flavour for the tiles alone reached every target. That is the floor that the tile's insertion
sets: the top's registers cannot come much sooner than the tile's insertion plus the flight to the column's ends.
The remaining worst paths were ``res_ready`` into the slot release registers (-34.2 ps), which the placer had put
beside the dispatcher in the spine, 200 um west of the result pins.

What changed for run 49:

- ``flow/dgr_top/clock.tcl``: the register tree, its gates, leaf and delay buffers and the memories' chains in
  LVT; the tiles' chains in SLVT.
- ``flow/dgr_top/place.tcl``: the eight slot release registers move into the merger column beside the result
  pins after global placement (a placement region of that size made the global placer diverge, GPL-0304), and
  are legalized with the rest.
- Makefile: each level's ``final`` target builds its hand-off database, so the top's path to its GDS is the
  route stage and then the ECO stage; the final stage's base-flavour fill stops at the top (DPL-0050).

Run 49: the top with the faster tree
------------------------------------

Placement: WNS -0.3 ps, TNS -0.5 ps (run 44: -8.4 ps, -9.3 ps).
Tree stage (``make LEVEL=dgr_top build/dgr_top/5_route.odb``, 8 threads)::

   [INFO FLW-0083] slow: registers at 543.0 ps, tile pins -27.3 to +17.3 ps from their targets
   [INFO FLW-0083] fast: registers at 357.2 ps, tile pins -6.6 to +1.4 ps from their targets
   [INFO FLW-0043] 4371 hold buffers
   [INFO FLW-0008] cts: WNS -19.2 ps, TNS -83.2 ps

The worst setup paths after the tree are the load port's inputs (``load_data[249]`` into
``plane_write_data[249]``, -19.2 ps): the hold repair had filled each with about ten BUFx2 against the late
clock gate described above. The slot release registers are no longer among them.

Global routing (overflow 0 on every layer)::

   setup repair:  0*  WNS -183.505, worst g_tile\[0\].u_tile/op_desc_data[118]
                  final  WNS 10.075 (the 10 ps margin); 1,359 cells resized (1,142 to a faster flavour)
   hold repair:   1,422 endpoints, 229 buffers, final -1.225 at u_merger.g_tile[6].read_slot
   [INFO FLW-0050] global route: overflow 0, setup -18.5 ps, hold -1.2 ps, 6588 hold buffers

=============================  ================  ================
run                            44                49
=============================  ================  ================
placement WNS                  -8.4 ps           -0.3 ps
tree stage WNS, TNS            -66.2, -349.8     -19.2, -83.2
tree stage hold buffers        4,327             4,371
global route setup, hold       -49.4, -4.9       -18.5, -1.2
hold buffers after routing     6,276             6,588
=============================  ================  ================

Tile 0's descriptor inputs lead the setup misses before repair (-183.5 ps; run 44: -158.1 ps): with the faster
tree the tiles' pins are aimed sooner at FF, and tile 0 captures about 40 ps early at SS.

Detailed routing (8 threads, peak 42.9 GB): 27,918, 6,347, 5,172, 339, 126, 48, 10, 7, 7 and 0 violations. The
last five iterations ran on one thread for six to eight minutes each, and the whole step took 2 h 40 min, 11
minutes of it paused while a tile sign-off ran beside it (available memory fell to 1 GB). On the extracted
parasitics of the flow::

   [INFO FLW-0008] route: WNS -32.3 ps, TNS -408.6 ps
   worst slack min -28.7

=============================  ================  ================
routed and extracted           run 44            run 49
=============================  ================  ================
WNS, TNS                       -75.6, -1,680     -32.3, -408.6
hold                           -38.2             -28.7
worst setup path               res_ready into    select_bank[1] to
                               the merger        tile_row_data[117]
=============================  ================  ================

``res_ready`` into the merger is now -17.4 ps, fifth in the list. The worst path is a register-to-register
path in the spine whose launch register sees the clock at 612.3 ps (late, derated) and whose capture register
at 473.1 ps (early): 85 ps apart before derates (the common path's 46 ps of derate is credited back), which is the
kind of spread that the H-tree's far last-level sinks make. The worst hold is ``op_desc_data`` into tile 7 at FF (-28.7 ps): the tile's pin
sees the clock at 269.2 ps against the launching register's 292.9 ps, and the tile's own hold time on that pin
is 88.7 ps.

The same scratch comparison as in run 44 (each tile's registers taken as its clock pin's arrival plus the tile's
own mean insertion from its abstract, 180.0 ps at SS and 103.6 ps at FF):

=====================================  ==================  ==================
registers (14,767 + tiles), ps          SS                  FF
=====================================  ==================  ==================
top registers: mean, p1 to p99          537.0, 499 to 575   339.0, 313 to 381
tiles against the top's mean            -27.0 to +19.6      -29.2 to +17.0
mean of the eight tiles                 -2.8                -1.0
=====================================  ==================  ==================

The registers see the clock 114 ps sooner at SS and 40 ps sooner at FF than in run 44, and the tiles' mean lies
within 3 ps of the top's at both corners (run 36's level clock check read +46.3 ps at SS).

Run 49 timed by sign-off before its ECO
---------------------------------------

``signoff run`` with ``--only corners,parasitics,slack,clocks,electrical`` on a scratch copy of
``signoff/dgr_top.toml`` that names run 49's route database (the ECO stage, its fill and the hand-off were not
run in this pass)::

   FAIL  slack        31 of 36 items passed
        fail setup/func/SS: -0.032298 ns, u_fetch.tile[0].u_select.select_bank[1] to tile_row_data[117]; 45 of 39556 endpoints miss, by 0.5864 ns in all
        fail hold/func/TT: -0.003091 ns, u_fetch.access_row[5] to u_fetch.bank[1].u_bank.address_row[0]; 9 endpoints
        fail hold/func/FF: -0.023835 ns, op_desc_data[185] to g_tile[7].u_tile/op_desc_data[185]; 185 of 39555 endpoints miss
   FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 25 pins over; worst u_fetch.tile[0].u_buffer.u_head_gate.u_icg_8/CLK 0.4223 ns (at most 0.32)
   PASS  parasitics, corners
   PASS  clocks       10 of 10 items passed, 965 s
        pass port_skew/func/SS/clk 0.042834 ns (at most 0.04545), u_merger.g_tile[3].g_slot[0].slot_full at 0.4943, mean 0.5372; 0 of 1116 port registers over
        pass port_skew/func/TT/clk 0.031646 ns (at most 0.04545), plane_write_data[232] at 0.4505, mean 0.4188
        pass port_skew/func/FF/clk 0.041919 ns (at most 0.04545), plane_write_data[232] at 0.3944, mean 0.3524
        pass slew/func/TT 53.397 ps (at most 60), u_fetch.u_write.command_data[62]; 0 of 14749 pins over

The clocks check passes, which it failed in run 37 (port skew 55.1 ps at SS, clock-pin slew 64.9 ps at TT), but
with 2.6 ps of margin at SS and 3.6 ps at FF. Its row leaves ``signoff/pending``. The slack figures equal the
flow's own. The slew misses are clock gates' clock pins on the longest of the
H-tree's last-level nets (``clkbuf_7_40_0`` reached 174 um at the tree stage). The ECO stage repairs slew and
hold on extracted wires (run 45 met hold with 1,193 buffers), but it was not run.

``runs/dgr_top_5_route.png`` (``make LEVEL=dgr_top picture STAGE=5_route``) and ``runs/dgr_top_function.png``
(``make function-picture``) are drawn from run 49's route database.
