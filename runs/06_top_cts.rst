Top, clock tree
===============

The top's clock script (``flow/dgr_top/clock.tcl``) takes the 18 SRAM and 8 tile clock pins off the clock
net, copies each clock gate once for every group of nearby registers and gives the free registers a leaf
buffer per group, builds the tree on a root buffer beside the clock pin, and then hangs each macro clock
pin on a buffer chain of its own from the register tree's latest buffer that still lets it be early.
Delay buffers at a chain's start bring each pin to its target at the fast corner: 60 ps ahead of the
registers' mean for an SRAM, and the tile's own register latency ahead for a tile (103.6 ps at FF and
180.0 ps at SS, from the routed tile's abstract).

Run 18, a scratch copy of the stage on the placement of run 14, was stopped after 12 minutes in the
branch tuning: each pin's offset took the mean over all 15,000 register clock pins again, at every pin
and round. The mean is now taken once a round.

Run 19, the same, stopped on its own check::

   [INFO FLW-0086] registers at 427.6 ps at the fast corner after the register tree
   [INFO FLW-0083] fast: registers at 463.7 ps, memory pins +11.1 to +51.3 ps from their targets
   [ERROR FLW-0085] u_kernel_lookup.u_v_table.u_ram/clk is +16.6 ps from its clock target at the fast corner

The registers moved 36 ps later once the chains hung on the tree, since each chain's first buffer stood
up to 60 um from its tap and loaded it with that wire, and the tuning rounds had not estimated the wires
again. The chains now start beside their tap, every round estimates the wires and the registers' mean
again, and a round adds as many delay buffers as the measured step of the last round says.

Run 20, the stage on the placement of run 17::

   [INFO FLW-0081] 790 clock gate copies and 52 leaf buffers for groups of 16 registers
   [INFO CTS-0101]  Average sink wire length 343.43 um
   [INFO CTS-0102]  Path depth 7 - 8
   [INFO FLW-0087] branch round 0: registers at 447.3 ps, 20 pins early, 20 delay buffers added
   [INFO FLW-0087] branch round 1: registers at 437.4 ps, 14 pins early, 49 delay buffers added
   [INFO FLW-0087] branch round 2: registers at 437.4 ps, 10 pins early, 15 delay buffers added
   [INFO FLW-0087] branch round 3: registers at 437.4 ps, 0 pins early, 0 delay buffers added
   [INFO FLW-0083] slow: registers at 705.7 ps, memory pins -91.4 to +18.2 ps from their targets
   [INFO FLW-0083] slow: registers at 705.7 ps, tile pins -14.1 to +42.1 ps from their targets
   [INFO FLW-0083] fast: registers at 437.4 ps, memory pins -7.7 to +4.6 ps from their targets
   [INFO FLW-0083] fast: registers at 437.4 ps, tile pins -7.3 to +1.4 ps from their targets

The branches met their targets at FF within 8 ps. At SS the same chains put the SRAMs up to 91 ps further
ahead and the tiles up to 42 ps behind, since chain buffers and the register tree slow down by different
factors. The register tree itself was the problem::

    343.30         network latency u_fetch.bank[6].u_bank.bank_row[25]$_DFF_P_/CLK
            680.00 network latency g_tile_reset[0].u_tile_reset.rst_out_n$_DFF_P_/CLK
            336.69 skew

337 ps of skew between registers at FF (up to 1,003 ps of latency at SS). The groups below each gate copy
and leaf buffer were cut by count alone, so a gate with a few registers, or the sparse free registers
such as the reset stage beside each tile, shared one driver across hundreds of microns. Timing repair
after the tree started at -232.9 ps (TNS -85.5 ns, 1,657 endpoints) and stood at -70.9 ps after 2,980
moves, still on the merger's ``slot_release`` and SRAM write data; the run was stopped. Groups now also
span at most 30 um each way.

This run's database also named some new nets after their instances, which Verilog does not allow in one
module; the top's scan shift simulation stopped in Verilator on it.

Run 21 rebuilt the placement with distinct names (same figures as run 17: WNS -8.4 ps, TNS -9.3 ps, 92,130
cells). On it the scan shift simulation passes through all 24 chains, the top's 8 and the tiles' 16 in the
tiles' routed netlist (``SCAN PASS: 24 chains``, 3,944 cycles of 10 ns), and the floorplan check and its
self-test pass. The scan simulation's self-test rejects a bad netlist at the top too (trace and
simulation).

Run 22, the clock tree stage on run 21 with groups bounded to 30 um::

   [INFO FLW-0081] 896 clock gate copies and 106 leaf buffers for groups of 16 registers
   [INFO FLW-0083] slow: registers at 705.3 ps, memory pins -73.4 to +14.3 ps from their targets
   [INFO FLW-0083] slow: registers at 705.3 ps, tile pins -26.8 to +29.0 ps from their targets
   [INFO FLW-0083] fast: registers at 439.8 ps, memory pins -7.8 to +6.9 ps from their targets
   [INFO FLW-0083] fast: registers at 439.8 ps, tile pins -7.2 to +1.3 ps from their targets
   [INFO FLW-0084] 97 delay buffers in the macro branches

    344.98         network latency u_fetch.tile[5].u_buffer.store[0].entry_row[73]$_DFF_P_/CLK
            553.24 network latency u_kernel_lookup.inverse2[17]$_DFF_P_/CLK
            208.25 skew

The bound took the register skew at FF from 337 to 208 ps and the longest latency at SS from 1,003 to
861 ps; the skew is still far above what the tile's tree reaches (26.6 ps), so its cause lies above the
groups, in how the tree builder balances the gate copies against the leaf buffers across the die, and has
not been read yet. Timing repair started at -172.4 ps (TNS -48.1 ns, 1,448 endpoints). The stage finished just before this
pass was landed::

   [INFO FLW-0043] 6273 hold buffers
   cells 99538, area 16284.3 um2, utilization 7.9%
   vt R   97821 cells, 98.3%
   vt SL   1656 cells, 1.7%
   [INFO FLW-0008] cts: WNS -93.6 ps, TNS -6779.3 ps

The worst endpoints are the plane write data registers (-93.6 ps), fed from the load port across the
die, and the merger's ``slot_release`` (-82.7 ps). Hold reads -18.4 ps in the stage's own report after its
repair; the paths behind these figures have not
been read yet.

Reading run 22's tree
---------------------

A scratch session on run 22's database listed every register's clock arrival at FF with the gate or leaf buffer
that drives it and the tree buffer above that. The registers spread from 371 to 509 ps; below each gate or leaf
buffer they took 14 to 38 ps, and under one of the tree builder's 84 last buffers the gates' inputs lay within
6 ps of each other. The spread was therefore between the last buffers: 341 to 469 ps at their outputs. The
builder's log says why::

   [INFO CTS-0019]  Total number of sinks after clustering: 84.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
   [INFO CTS-0017]     Max level of the clock tree: 3.

Its own clustering (groups of 20 within 40 um) left 84 clusters, the H-tree stopped at three levels, and each
third-level buffer drove up to 15 clusters over unbuffered wires of up to 150 um. The same session showed the
clock's root buffer at (182.2, 302.7) um, the die's middle, with its input at 111 ps at FF: the tree builder had
moved the net's driver to the tree's centre, so the port's modelled driver drove 180 um of wire.

Run 24, scratch copies of the register-tree part of the stage on run 21's placement (mean, lowest and highest
register arrival)::

   builder's clustering, 20 within 40 um (as run 22)   FF 363.5 - 499.5   SS 599.9 - 772.0    106 tree buffers
   clustering 6 within 20 um                           FF 377.6 - 495.3   SS 616.2 - 775.6    287 tree buffers
   no builder clustering                               FF 385.2 - 476.2   SS 627.0 - 736.6    199 tree buffers

Without clustering the H-tree goes seven levels down to the gates and leaf buffers. The stage now also puts the
root buffer back beside the clock pin after the builder has run, and balances the tree's 128 last buffers: each
gets BUFx2 delay buffers ahead of its input until the mean arrival of the registers below it comes within 4 ps of
a target fixed at the first round, the 80th percentile of the last buffers' means. A register's arrival counts
as the mean of its FF arrival and its SS arrival scaled to FF, since buffers and wires scale differently between
the corners; a first try that balanced at FF alone against a target that moved each round added 868 buffers in
eight rounds without converging and left 111 ps of spread at SS. With the fixed two-corner target::

   [INFO FLW-0088] balance round 0: last buffers' means 340.0 to 407.5 ps (FF scale), target 373.4 ps, 99 of 128 early, 135 delay buffers added
   [INFO FLW-0088] balance round 1: last buffers' means 363.5 to 406.8 ps (FF scale), target 373.4 ps, 33 of 128 early, 33 delay buffers added
   [INFO FLW-0088] balance round 2: last buffers' means 369.7 to 406.8 ps (FF scale), target 373.4 ps, 0 of 128 early, 0 delay buffers added
   [INFO FLW-0900] root2 slow: n 14749 min 573.4 p1 591.0 p50 614.3 p99 641.1 max 644.3 mean 614.0
   [INFO FLW-0900] root2 fast: n 14749 min 348.8 p1 359.5 p50 372.9 p99 415.1 max 420.1 mean 375.1

Registers now see the clock within 71 ps at FF and SS (p1 to p99: 56 ps at FF, 50 ps at SS), against 137 ps
and 172 ps in run 22's register tree, and the mean insertion at SS fell from 705 to 614 ps, which also takes
about 9 ps of OCV off every path from a port.

Run 25, the clock tree stage with these changes on run 21::

   [INFO FLW-0086] registers at 375.1 ps at the fast corner after the register tree
   [INFO FLW-0083] slow: registers at 637.6 ps, memory pins -90.8 to -34.5 ps from their targets
   [INFO FLW-0083] slow: registers at 637.6 ps, tile pins -25.8 to +11.6 ps from their targets
   [INFO FLW-0083] fast: registers at 387.1 ps, memory pins -7.4 to +2.4 ps from their targets
   [INFO FLW-0083] fast: registers at 387.1 ps, tile pins -4.9 to +0.9 ps from their targets
   [INFO FLW-0084] 73 delay buffers in the macro branches
   [INFO FLW-0043] 4048 hold buffers
   cells 97925, area 16211.3 um2, utilization 7.9%
   vt R   95612 cells, 97.6%
   vt SL   2276 cells, 2.3%
   [INFO FLW-0008] cts: WNS -62.6 ps, TNS -184.3 ps

Repair started at -221.5 ps (TNS -17.5 ns, 1,004 endpoints; run 22: -172.4 ps, TNS -48.1 ns), led by the kernel
lookup's clock gate enables, and ended at -62.6 ps, TNS -184 ps. The macro branches hung on the balanced tree
took the registers' mean at FF from 375 to 387 ps. What is left is the merger's ``slot_release`` from
``res_ready``: the port is on the east edge at y = 282 um, the AND gate that joins it to tile 2's result sits
by the tiles at y = 192 um, and the eight ``slot_release`` registers sit mid-die (x = 145 to 173 um), about
370 um of wire in all, with the register clocked 47 ps ahead of the registers' mean at SS. Hold reads -7.5 ps
in the stage's own report, on a scan shift path (``op_desc_data[72]`` to ``[73]`` SI) after CRPR.
