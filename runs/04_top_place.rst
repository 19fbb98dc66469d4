Top, placement
==============

Five placement runs of the top, on the floorplan of ``runs/03_top_floorplan.rst``, the last four with the
scan pins moved (below). All at the slow corner with ideal clocks and the platform's RC estimate. Runs 9
and 16 were the stage itself, runs 11, 12 and 14 scratch copies of it with the changes named.

Run 9, the stage with a tree on scan_en only, wires split every 40 um::

   [INFO RSZ-0038] Inserted 34362 buffers in 10396 nets.
   [INFO FLW-0008] place: WNS -943.7 ps, TNS -474900.4 ps

95,524 cells. The worst endpoints were the tile chains' scan ports: ``scan_out[15]`` from tile 7 crossed
the die to the west edge through 19 buffers (1,370 ps against a 455 ps output budget). The worst
functional path, -629 ps, ran from an aligner's shift amount to its bank output register: repair had
strung the shift amount's 386 loads on a chain of 16 buffers, each driving part of the loads and the
next buffer, 900 ps in all. The merger's drain pointer to ``slot_release`` missed by 551 ps. Wires split
at 40 um cost about 1.4 ps/um.

Fixes for the next run: the top pins of each tile's chains on the east edge level with the tile, and the
top chains' outputs on the east edge where they end; a balanced tree for every signal net over 48 pins
(``flow/dgr_top/place.tcl``); wires split at 150 um, below the resizer's best spacing of 178 um.

Run 11, with those fixes::

   [INFO FLW-0062] 136 wide nets buffered
   [INFO RSZ-0038] Inserted 13377 buffers in 2800 nets.
   WNS -926 ps at the start of timing repair

Worse, not better: gates of drive 1 now drove up to 150 um, with 300 to 450 ps of slew on the merger's
path. The log showed why repair had let them be::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

Without the timing-driven passes nothing had estimated the placed wires before repair, and the kit has no
wire load model, so repair saw no wire at all. Timing repair in the same run made no progress line in
25 minutes and was stopped.

Run 12, the timing-driven passes back on with scan_en held out of their repair (dont_touch): the first
pass, ``Timing-driven iteration 1/2, virtual: false`` over 64,880 nets, again printed nothing in 15
minutes and was stopped. The timing-driven passes stay off for the top.

Run 14, run 11 with the wires estimated before repair and repair held to 150 ps of slew in the flow
(the kit's limit is 320 ps)::

   cells 91907, area 15391.8 um2, utilization 7.5%
   [INFO FLW-0008] place: WNS -403.7 ps, TNS -74344.9 ps

Of 1,079 failing endpoints, 957 were bank output registers (worst -239 ps), 84 the row buffers' outputs
(-221 ps), 34 the merger (-404 ps) and one a descriptor bit (-106 ps). The merger's worst path zigzags
over 150 um of its column three times: the drain pointer gathers the slots' full flags, the take decision
goes back to every slot and on to ``slot_release``. One timing repair on that placement, with the faster
flavours allowed::

   final |      77 |     433 |        6 |      0 |     4 |    -0.0% |   -0.470 |    -1640.5 |       -0.5 |      1
   [INFO RSZ-0051] Resized 433 instances: 42 up, 0 up match, 0 down, 391 VT

That repair is now the stage's last step at the top (``flow/dgr_top/place_legal.tcl``).

Run 16, the stage with all of the above, from synthesis at the commit that adds this record::

   [INFO FLW-0062] 136 wide nets buffered
   [INFO RSZ-0038] Inserted 29418 buffers in 10399 nets.
   [INFO RSZ-0051] Resized 413 instances: 47 up, 0 up match, 0 down, 366 VT
   cells 92130, area 15437.2 um2, utilization 7.5%
   vt R   91762 cells, 99.6%
   vt SL    357 cells, 0.4%
   [INFO FLW-0008] place: WNS -8.4 ps, TNS -9.3 ps

The stage was repeated at the flow's pinned 8 threads (run 17) with the same figures. The worst endpoints
are two of the merger's ``slot_release`` registers (-8.4 and -0.4 ps) and two bank
output registers (-0.3 and -0.2 ps). Eight top chains of 1,843 or 1,844 flops were stitched. The timing
repair after the clock tree starts from here.

.. image:: dgr_top_3_place.png
   :width: 350
