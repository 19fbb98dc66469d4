Run 101: both benches at LANES = 2
==================================

Function only, at ``c3efe76``: ``tests/lanes/run.sh`` (``make lanes``) and ``tests/lanes/run.sh --self-test``
(``make lanes-selftest``), on a 15-core build machine. No synthesis or layout.

What it runs
------------

The sign-off command's bench, mutants and coverage run at the LANES value of ``rtl/dgr_pkg.sv``, 4. The script copies
the package with LANES = 2 into ``build/lanes``, builds the tile bench and the top bench in Verilator from the file
lists of ``designs/dgr_tile.json`` and ``design.json`` (the kit's clock gate cell from its Verilog, as in the
four-state check), and runs each plusargs entry of each design file once with ``+verilator+seed+1`` and the design's
period. A run passes when it exits 0, its last line other than Verilator's is ``BENCH PASS`` and it prints no
``BENCH FAIL``, ``%Error`` or failed assertion.

Check
-----

All 19 runs pass (48 s, both builds included)::

   -- dgr_tile: dgr_tile_tb at LANES = 2, 7 runs
   PASS dgr_tile/test=random ... PASS dgr_tile/test=vectors
   -- dgr_top: dgr_top_tb at LANES = 2, 12 runs
   PASS dgr_top/test=workload ... PASS dgr_top/test=model_vectors
   LANES PASS

Figures printed at LANES = 2: tile latency 15 cycles in every tile run (13 at LANES = 4); top workload 8.00 cycles a
visibility, 16.00 with LANES; crowded batch 7.72, w-sorted 8.05, the other orders 8.00. The top bench's
``half_share`` part prints ``INFO half_share: not run, its streams are built for LANES = 4 and the block has LANES =
2``, so the rate at q = 1/2 is not measured at LANES = 2.

Before the tile bench's change in ``c3efe76``, its gaps, latency and saturation runs stopped at LANES = 2 on the
tile's ``row_spacing`` assertion: a plan's first row came 2 cycles after the last row of the plan before, where
LANES = 2 needs 4. The bench now starts each plan at least 8/LANES cycles after it; at LANES = 4 its seven runs print
the same lines as before the change (compared with ``signoff run signoff/dgr_tile.toml --only design,bench`` before
and after).

Self-test
---------

The self-test changes one line of a copy of ``rtl/dgr_tile.sv``, the lane sequence's last phase, to
``PHASE_BITS'(PHASES + 1)``. At LANES = 4 that constant is 1 in one bit, as ``PHASES - 1`` is, so no output at that
size differs; at LANES = 2 it is 1 in two bits and each row leaves the lanes after two of its four phases. Every run
fails on it (39 s)::

   FAIL dgr_tile/test=vectors (exit 0): ERROR test vectors cycle 101: visibility 0 expected tag 5a00 I 256000
     Q -256000 got tag 5a00 I 128000 Q -128000
   self-test dgr_tile: 7 of 7 runs failed on the faulty tile, as they must
   FAIL dgr_top/test=workload (exit 0): BENCH FAIL result 0 mismatch: expected tag 0001 I -122687 Q -442762,
     got tag 0001 I -423063 Q -302962 (u 00782e v ff40aa w 004145, planes 6/7, fraction 0) (test workload, cycle 1910)
   self-test dgr_top: 12 of 12 runs failed on the faulty tile, as they must
   lanes: self-test passed, the fault was caught at both levels

Not run at LANES = 2: mutants, coverage, gate-level runs, the tile latency check of ``make tile-latency``, the
four-state reset check and the scan shift simulation, all of which take the package's LANES = 4.
