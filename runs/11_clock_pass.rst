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
