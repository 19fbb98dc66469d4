Tile, rebuild and whole sign-off run
====================================

The tile's first whole sign-off run (run 8, ``runs/02_tile_route.rst``) failed only on hold in shift mode,
-19.5 ps at FF on the operand input registers. The shift SDC gave ``op_*`` and ``rst_n`` a minimum input
delay of 0, while the functional SDC gives them 20 ps because the top launches them from registers. The top
does so in shift mode too, so the shift SDC now gives them the same 20 ps, and the shift port budget in
``signoff/dgr_tile.toml`` follows (``input_ns = [0.02, 4.0]``). Since flat timing across the levels reads
hold inside a block a few picoseconds worse than the block alone, the tile's hold margin in the flow went
from 6 to 12 ps.

Run 10, the tile rebuilt from synthesis with those changes::

   [INFO FLW-0050] global route: overflow 0, setup -8.3 ps, hold 9.3 ps, 679 hold buffers
   [INFO FLW-0008] route: WNS 14.6 ps, TNS 0.0 ps
   worst slack min 7.0

The larger hold margin cost setup: +57.9 ps in run 3, +14.6 ps now, both at the flow's extraction. The
tile was later rebuilt again from placement when a stage script changed in a way that leaves the tile's
settings alone; its DEF, netlist and routed timing report came out identical to run 10.

Run 13, the whole sign-off run on run 10: every check passed, and the verdict was FAIL only because the
pending list still named the two tile rows that no longer failed::

   FAIL  slack        30 of 31 items passed, 109 s
           fail pending/*: nothing fails under the pending row dgr_tile:slack: remove the row

Run 15, the same with those rows removed::

   SIGNOFF PASS dgr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures (``runs/signoff.csv`` and ``build/signoff/dgr_tile/report.json``): setup +19.5 ps at SS and
hold +8.3 ps at FF in both modes, clock latency 206.6 ps at SS with 26.6 ps of skew, 14.5 ps of port skew,
clock slew 42.7 ps, 20,733 placed cells, 3,361.9 um2 of cells (63.6% of the core), 95,337 um of wire,
11.80 mW, static IR drop 0.47% (3.3 mV), 0 DRC violations beyond the stock block's markers, LVS clean,
coverage 100% of lines and branches, mutants 100% and 95% of the control draw.

The bench and mutant checks of run 15 ran while the tile bench was gaining its ``res_data`` hold check, and
which version each read is not recorded. The whole run was repeated once that check was committed
(``f4e80c9``), on the same layout: SIGNOFF PASS again, with the same figures, and ``runs/signoff.csv`` holds
that run's record.
