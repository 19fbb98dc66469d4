Top, first floorplan and placement attempts
===========================================

The top was synthesized with the tiles as black boxes (67,457 cells, 59,619 without buffers) and
floorplanned on a die of 365.9 x 572.4 um. The 16 plane SRAMs stand in two columns of eight at the west
edge, the west column mirrored (FN) so that both face the bank channel between them, the two kernel SRAMs
at the north end of the columns, and the eight tiles in one column in the east half at a pitch of 69.1 um,
which leaves channels of 10.2 um between them (limit 12). The M8 and M9 mesh covers the die.

.. image:: dgr_top_2_floorplan.png
   :width: 350

Placement did not finish in either attempt.

Attempt 1, timing-driven and routability-driven global placement. The first timing-driven pass runs a
non-virtual repair on every net. After 20 minutes it had not printed a single progress line::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     64880

The run was stopped and the timing-driven passes were turned off for the top (``place_timing_driven 0`` in
``flow/dgr_top/setup.tcl``), leaving timing repair to one pass after placement.

Attempt 2, routability-driven only. Global placement reached its density target, but each routability
iteration reverted to its snapshot and inflated again. After 28 iterations the share of overflowed tiles in
the placer's own estimate had not moved::

   first:  [INFO GPL-0042] Number of overflowed tiles: 133119 (20.68%)
           [INFO GPL-0047] Routability iteration weighted routing congestion: 1.8849
   last:   [INFO GPL-0042] Number of overflowed tiles: 133315 (20.72%)
           [INFO GPL-0047] Routability iteration weighted routing congestion: 1.3783

The run was stopped after 30 minutes. The overflowed share is nearly constant while the weighted congestion
falls, which points at tiles whose capacity is blocked rather than at cells that inflation can spread: the
eighteen SRAMs block M1 to M4 and the eight tiles M1 to M6, about a third of the die. That has not been
confirmed on a congestion map yet.

Trial 3, a scratch copy of the place stage (not part of the flow): global placement with neither loop,
the scan stitch and detailed placement, no repair. It finished in 6 minutes::

   [INFO GPL-1001] Global placement finished at iteration 388
   [INFO GPL-1002] Placed Cell Area            11411.9967
   [INFO FLW-0041] chain 0: scan_in[16], 1843 flops, scan_out[16]
   max displacement           35.3 u
   delta HPWL                    3 %

So the density target is reachable, and the routability loop was what kept attempt 2 from finishing. Its
timing means nothing yet: without repair the unbuffered scan_en net drives every scan flop, and its slew
puts the worst endpoint (an SE pin in the merger) at -134 ns. The functional paths were not read.

Next run, with the causes above:

- global placement without the routability loop, congestion judged by the global router's own map;
- the repair after placement bounded to the nets that need it, since a repair over every net of the top did not
  finish (the spine buses, the descriptor bus to all tiles and scan_en are the long, high-fanout nets);
- then the placed timing at SS, read path by path.

Not run on the top yet: placement, timing, clock tree, routing.
