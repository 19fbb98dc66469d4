Tile, clock tree and routing
============================

The tile went from the placed database through its clock tree, timing repair at both corners, global and
detailed routing on M2 to M6, antenna repair, fill and GDS. The flow's own lines::

   slow: mean register arrival 220.9 ps
   fast: mean register arrival 119.2 ps
   [INFO FLW-0050] global route: overflow 0, setup 33.2 ps, hold 4.0 ps, 105 hold buffers
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0008] route: WNS 57.9 ps, TNS 0.0 ps

The first tree with the stock settings gave 280 to 366 ps of latency at SS, 85 ps of skew and 1,683 hold
buffers, most of them on the 546 operand inputs, whose minimum input delay was 0. The inputs are launched by
top registers whose clock is balanced with the tile's, so their earliest arrival is the top flop's
clock-to-output at FF; the minimum budget now says so, and the tree is built on M5 wire estimates with
clustered sinks. The tile stays at 100% RVT cells after repair.

.. list-table::
   :header-rows: 1

   * - tree
     - mean latency SS / FF (ps)
     - hold buffers
     - WNS after route (ps)
   * - stock settings
     - about 313 / 175
     - 1,683
     - not routed
   * - own settings
     - 221 / 119
     - 105
     - +57.9

Not yet run on this database: the sign-off command's whole run (timing at both corners from its own
extraction, IR drop, DRC and LVS).

The whole sign-off run on this database then gave setup +57.9 ps, func hold +0.5 ps at FF, clock latency
204 ps, skew 25.7 ps, port skew 13.0 ps, clock slew 42 ps, IR drop 0.42% (limit 0.6%), 11.45 mW, no DRC
marker beyond the stock ones and no router violation. It failed on hold in shift mode, -19.5 ps at FF on the
operand input registers, because the shift SDC still has a minimum input delay of 0 on ``op_*`` and
``rst_n``. Every other failed item in that run was a pending row that no longer matched a failure; the
pending list now holds only the shift hold and the record.
