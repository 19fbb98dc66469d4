Tile, first synthesis and placement
===================================

The first pass took ``dgr_tile`` at LANES = 4 through synthesis, floorplan and global and detailed
placement at 909 ps. Synthesis gave 21,591 cells, of which 3,048 were flops, against the 25,000
planned. Placed timing at SS with 5% OCV and 27 ps of setup uncertainty missed by 439 ps::

   wns max -438.67
   tns max -37059.59
   far_in_phase[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  848.73 1287.40 -438.67 (VIOLATED)
   u_w_interpolator.g_plane[1].u_round.g_saturate.sign$_DFF_P_/D  840.03 1265.61 -425.58 (VIOLATED)

The worst path ran from the plane accumulator's select flop through 24 gates of a ripple-style carry
chain (OA211 after OA211) into the 43-bit plane sum. The wide adds of the tile were written as
single-stage binary adds and ABC's default script mapped them for area.

Fixes, both taken into the next run:

- RTL: the two accumulating loops (lane phase sum and plane accumulator) keep their sums in
  carry-save form, and the 35- and 43-bit adds are split over two carry-select stages. The latency
  stayed at 13 cycles.
- Synthesis: an own ABC script (``flow/synth/abc.script``) that maps for delay. On a 43-bit
  three-input sum it cut the estimate from 880 to 490 ps.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - first placement
     - 21,591
     - 62.0%
     - -438.7
     - -37,060
   * - after the fixes
     - 19,830
     - 61.1%
     - +83.0
     - 0

Not checked in these runs: the clock tree, routing and hold at FF.
