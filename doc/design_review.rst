Design review
=============

The plan was reviewed before any design work against the requirements alone, by reviewers who had no part in it
and were given only the requirements and the plan. The review worked concrete cases through the plan step by step
and kept only faults that it could show with a failing case. Rows R1 to R13 come from that review. Rows S1 to S4
come from a second review, made in the same way, of the changes to the plan that followed. Rows C1 and C2 come
from a review of the top's faster clock tree and the move of the merger's slot release registers (run 49), made in
the same way on the change and its tree-stage database. Rows D1 to D5 come from a review, made in the same way,
of the clock repeaters that the top's closing ECO puts on its longest clock nets (run 56), on the change, the
routed database it started from and the ECO's log while it routed. Rows E1 to E6 come from a review, made in the
same way, of the M5 straps that the top's floorplan adds at the row ends (run 86), on the change and a floorplan
database built with it. Row F1 is a one-line fault in the tile that no test at LANES = 4 can show and that shows at
the top's ports at LANES = 2. Each row names the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With ``vis_valid`` at 0 through reset, the gate in front of the queue's write pointer never opens, so the
       pointer is never cleared and ``vis_ready`` is unknown after reset. From a random start the queue replays
       stale packets.
     - serious
     - Every clock gate in front of a group that holds reset state is also opened by the reset.
     - test=reset_random, test=reset_traffic
   * - R2
     - In a reset of the block alone during a plane load, the sender's four writes are dropped and four start-up
       credits are then taken as their credits, so visibilities read words that were never written.
     - serious
     - New output ``load_ready``, 0 in reset. The sender holds its count at 4 and sends nothing while it is 0, and
       resends writes not credited when it fell. No start-up credits.
     - test=reset_load
   * - R3
     - At w = w\ :sub:`7` with P\ :sub:`6` = -1000 and P\ :sub:`7` = +1000, clamping to the pair (6, 7) with
       f = 255 gives 992 instead of 1000.
     - serious
     - At or above w\ :sub:`7` the pair is (7, 6) with f = 0, so the result is plane 7 exactly.
     - test=edges, test=model_vectors
   * - R4
     - Registering every tile input behind its pin would put a scan flop on ``scan_en``, which then changes during
       shift and breaks the chains.
     - moderate
     - ``clk``, ``scan_en`` and ``scan_in`` are not registered.
     - scan shift simulation through every chain of the tile
   * - R5
     - Gaussian w with planes at uniform spacing over +-3 sigma puts more than half of the visibilities on one bank,
       about 4.5 cycles a visibility instead of 4.
     - serious
     - The eight plane positions and seven inverse spacings are configured one by one, so the host can use
       equal-count positions. Rows outside the patch and rows of a zero-weight plane skip the bank. The rate is
       stated as max(16/LANES, 8q).
     - test=workload, test=gaussian_uniform
   * - R6
     - A sequencer two cycles away from its bank's arbiter cannot request ahead of its tile, and two tiles on one
       plane pair then collide in the same phase every round, about 4.13 cycles a visibility.
     - serious
     - All sequencers and arbiters in one controller at mid-spine. Fixed-length address and row pipelines, several
       rows in flight against the row buffer's free entries.
     - test=workload, test=crowded
   * - R7
     - At LANES = 2 the last row spends two more cycles in the lanes, which takes the planned tile pipeline to 15
       cycles against the limit of 16.
     - moderate
     - The latency is stated for each LANES value, and at LANES = 2 the lane's final add merges into the row-sum
       tree.
     - dgr_tile_tb (13 cycles at LANES = 4); dgr_tile_tb at LANES = 2 in ``make lanes`` (15 cycles, run 101)
   * - R8
     - A table entry whose tap magnitudes add to more than 1.0 saturates the row and plane sums, and the model
       saturates the same way, so bit-exact tests alone cannot show it.
     - moderate
     - Tables must be normalized, and the model reports every entry that is not. Saturation is tested with
       over-range tables on purpose.
     - test=saturation, dgr_tile_tb
   * - R9
     - A batch crowded into one plane pair is served by two banks, 8 cycles a visibility. Banking by row across the
       planes was proposed.
     - serious
     - No change. Each plane must stay in its own two SRAMs, and this is the known crossbar risk. The host avoids it
       with the configurable plane positions, and the rate rule states it.
     - test=crowded
   * - R10
     - The aligners and tile selects alone are about 20,000 cells (ASAP7 has no multiplexer wider than two inputs),
       and the registers about 9,000, against a top estimate of 20,000.
     - moderate
     - The top is planned at 35,000 cells and the figure is taken from the first synthesis.
     - synthesis cell count
   * - R11
     - SRAM read, aligner, up to 500 um of spine and the 8:1 select in one cycle leave between +129 and -13 ps at SS.
     - moderate
     - Bank output register after each aligner, and row buffers of at least three entries for the longer round
       trip.
     - placed timing at SS
   * - R12
     - 2,048 bank-bus wires and the descriptor bus cross every cut between tiles and fill about 70% of the M5 and M7
       tracks of a 100 um spine before any local wiring.
     - moderate
     - Spine of about 130 um with the buses interleaved over M3, M5 and M7, the descriptor bus over the tiles on M7,
       die about 390 x 600 um.
     - global-route congestion map
   * - R13
     - The SRAMs' typical-only view asks 50 ps of hold on every input. With SRAM clocks balanced to the registers
       about 4,500 inputs miss hold at FF by 20 to 25 ps, about 9,000 delay cells.
     - moderate
     - SRAM clock pins on their own branch, about 60 ps ahead of the registers, with the bank address registers
       beside the SRAMs.
     - hold at FF after the tree
   * - S1
     - A stream sorted by w puts every window of eight visibilities on one plane pair, so one bank gives 64 rows a
       window and the block runs at 8 cycles a visibility, although the rate stated over a whole batch promised 4.
     - moderate
     - The rate rule is stated over any window of eight consecutive visibilities, and the host interleaves the w
       intervals. A sorted stream is stated to run at 8.
     - test=crowded
   * - S2
     - A Q8.16 inverse spacing is too coarse for wide intervals. With w\ :sub:`6` = 3200 and w\ :sub:`7` = 12000
       cells the raw inverse 7.45 becomes 7, and w = 11999 cells gets f = 240 instead of 255.
     - serious
     - The inverse is widened to Q8.28, which keeps f within one step of the exact fraction for any spacing.
     - test=edges, test=model_vectors
   * - S3
     - The load credit left when a write was taken from the FIFO, before its SRAM write. A visibility sent right after
       the credit could read the old word.
     - serious
     - The credit pulse follows the SRAM write edge.
     - test=plane_load, test=reset_load
   * - S4
     - A lower half of entry 5 followed by an upper half of entry 6, or of the other table, wrote entry 6 from halves
       of two different entries.
     - serious
     - One pending register for the lower half with its table and index. An upper half writes only on a match,
       otherwise it is dropped, and it clears the register either way. Reset clears it too.
     - test=config_midstream, test=model_vectors
   * - C1
     - The scan chains are stitched right after global placement, and the eight slot release registers move into
       the merger column afterwards. Each keeps its place in a chain among spine registers, so ``slot_release[0]``
       at (357.3, 278.2) takes its scan input from ``u_fetch.tile[7].u_select.middle_index[2]`` at (165.1, 298.5):
       eight shift wires of 182 to 225 um across the channel between tiles 3 and 4, with 23 repeaters.
     - minor
     - Fixed in the flow: the eight registers stand fixed at their places beside the result pins through global
       placement (``flow/dgr_top/place_start.tcl``) and are stitched where they stand. On run 76's placement six
       of them take their scan input from their neighbour (about 2 um), and two chain ends reach the spine over
       137 and 156 um with 4 repeaters, against eight wires of 182 to 225 um with 23 repeaters on run 49 (scratch
       query of both placement databases). Not yet routed or timed in shift mode.
     - run 49 (tree stage), run 76 (placement)
   * - C2
     - The tile and memory branches are tuned and checked with their delay buffers stacked at each chain's start,
       which is the clock pin for chains that start at the root (102 cells there in run 49, 50 in run 44). The
       stage then legalizes them and measures nothing again. Put back where the tuning saw them, the branches read
       as the stage reported; as written, 8 of the 26 macro clock pins lie 8.5 to 15.0 ps off their targets at FF
       (bank 0 odd +15.0, tile 1 +13.1).
     - minor
     - Fixed in the flow: every balance round, the taps and every tuning round now measure a legalized placement
       (``flow/dgr_top/clock.tcl``); the delay buffers still stand at the chain's start. On run 76's tree-stage
       database, measured after the stage's own repair by a scratch script, the 26 pins lie -8.8 to +6.0 ps from
       their targets at FF, one of them beyond 8 ps (bank 4 even, early); the same script on run 49's gives -7.1 to
       +15.0 ps with 8 beyond. Not yet routed.
     - run 49 (tree stage), run 76 (tree stage)
   * - D1
     - The ECO splits two clock nets with repeaters and then repairs setup and hold at once, but the split nets
       have no parasitics until they are routed (EST-0027 in the log). On run 49's extraction their wires carry
       56 to 123 ps of Elmore delay, so about 270 registers below them saw their clock tens of ps early in the
       repair: the ECO's setup read -77.4 ps before repair (sign-off on the same database, -31.1 ps at that
       endpoint), and its sizing and 903 hold buffers were chosen against that clock.
     - major
     - Fixed: a second ECO round (``flow/stages/8_2_eco.tcl``) repairs on the first round's own extraction, in which
       every net has its wires, and the top is handed off from it. After the first round the extraction read
       setup -3.3 ps on one endpoint and hold -2.9 ps; after the second, sign-off reads setup +9.0 ps and hold
       +1.8 ps at FF.
     - run 56 (first round), run 57 (second round)
   * - D2
     - The repeater trigger of 280 ps also takes ``clknet_7_43_0`` (290 ps, under the 0.32 ns limit), which clocks
       200 registers, six of them merger port registers, and gives them a new stage with no balancing.
     - minor
     - Fixed in the flow: the trigger is 300 ps, the limit less 20 ps (``flow/dgr_top/eco.tcl``, and the second
       round's listing). The closing ECO ran with it in run 79, on the top's next build: the worst clock sink read
       293 ps, no net was over the trigger and no repeater was inserted. Sign-off's ``clocks`` check passes on that
       build's closed design (run 84: port skew 41.0, 31.4 and 41.9 ps at SS, TT and FF, clock pin slew 55.7 ps).
     - run 57 (sign-off ``clocks``), run 79 (log), run 84 (sign-off ``clocks``)
   * - D3
     - The repeater of ``clknet_7_43_0`` is placed at (319.0, 176.4), inside tile 2; the ECO's legalization moves it
       22 um to the row below the tile, within its 27 um window. A centre 5 um higher would stop the stage, and the
       log gives a place the cell never has.
     - minor
     - Fixed in the flow: the repeater's place moves 0.5 um past the nearest edge of any macro keep-out that holds
       it. A scratch run of the procedure on run 68's database moves (319.0, 176.4) to (319.0, 153.94), in the
       channel below tile 2, and leaves points outside the macros where they are. The closing ECO of run 79 placed
       no repeater, so the procedure has not run inside the stage.
     - run 56 (log)
   * - D4
     - The range check on the slew that the repeaters read catches a reading too large (seconds read as ps, as in
       the stopped first attempt) but not one too small: a reading in ns would pass under 280 and insert nothing.
     - minor
     - Fixed in the flow: the closing ECO also stops when the worst clock sink slew reads under 1 ps (FLW-0189),
       as the second round does (FLW-0141). A scratch run of the procedure on the routed tile stops with FLW-0189
       when the time unit is set to ns (0.073) and reads 73 ps in ps. In the closing ECO of run 79 it read 293 ps
       (FLW-0190) and did not stop.
     - run 57 (log), run 79 (log)
   * - D5
     - The closing ECO's comments still say that setup repair moves no instance, and that run 49 has one net over
       the trigger (it has two). Its buffering setup pass inserted nothing (RSZ-0075 on every try).
     - minor
     - Fixed: the comments say that the second setup pass may buffer (and inserted nothing on run 49) and that run
       49 had two nets over the trigger.
     - run 56 (log)
   * - E1
     - Two requests for a strap of the same net less than 0.5 um apart keep the western one whichever end asked: a
       row starting at 100.008 um and another ending at 100.224 um get one VDD strap at 99.924 um, outside the
       first row, whose nearest VDD strap is then 3.55 um away, with no message. This floorplan's one merge
       (48.684 into 48.576 um) still lands inside its row.
     - minor
     - Fixed: a strap already chosen serves another row end only if it lies inside that row within the reach;
       else the end gets its own.
     - run 86 (floorplan stage, 13 straps)
   * - E2
     - The place of a new strap is chosen against the other net's regular strap inside the row only, while the
       final clearance check also counts the one just outside: a lone left row end at 100.872 um stops the
       floorplan (FLW-0193, VDD at 101.172 um is 0.312 um from VSS at 100.86 um), though a legal place is free nearby.
     - minor
     - Fixed: every candidate is checked against both neighbouring regular straps of the other net and every new
       one.
     - run 86 (floorplan stage)
   * - E3
     - Each row end is placed without seeing the straps chosen for other ends: rows starting at 101.304 um and
       ending at 102.384 um ask for VSS at 101.584 um and VDD at 101.604 um, 0.02 um apart, which only the final
       check stops.
     - minor
     - Fixed: all ends are placed against one shared list of the straps already chosen.
     - run 86 (floorplan stage)
   * - E4
     - The reach test has no tolerance: at the row end x = 350.46 um the VDD strap at 351.96 um reads
       1.5000000000000568 um away and gets an extra strap (350.76 um, 1,052 via stacks), while at x = 2.16 um the
       VSS strap at exactly 1.5 um gets none.
     - minor
     - Fixed: the reach is compared with a tolerance of 1e-6 um; this floorplan now has 13 straps, VSS at 350.76 um
       in place of the VDD and VSS pair at 350.76 and 351.26 um.
     - run 86 (floorplan stage)
   * - E5
     - The regular straps' positions were typed in again (offset 1.5 um, pitch 5.4 um, VSS first, VDD half a pitch
       after it, which is pdngen's own order), so a change of the M5 stripe would leave the row-end straps working
       from wrong positions with no warning.
     - minor
     - Fixed: the M5 stripe and the row-end straps share the offset and pitch, and after ``pdngen`` the floorplan
       stops (FLW-0194) unless the first strap of each net stands where the row-end straps assumed it; seen to
       fail on a position moved by half a pitch.
     - run 86 (floorplan stage)
   * - E6
     - Each new strap runs the whole core height wherever any row end asked for it, with a via stack on every rail
       of its net: 20% of the 12,564 new stacks sit on rails with no row end within 1.5 um, mostly in the gaps
       between the memory rows. In the west input strip (x = 2.16 to 10.8 um) the stacks double (3,157 new
       against 3,158), the strip's unusable M3 and M5 tracks roughly double, and 53 of the 304 M4 pins on the
       west edge, 35 of them load pins, now meet a VDD landing at x = 2.46 um, about 2.3 um from the pin.
     - minor
     - Not changed: the straps at 2.46, 10.0 and 10.5 um serve rows along the whole strip. Run 87 routes it: first
       global route without overflow, detailed routing from 29,086 violations in its first iteration (run 78:
       28,489) to 0, so the straps were not trimmed.
     - run 87 (routing)
   * - F1
     - The lane sequence's last phase written as ``PHASE_BITS'(PHASES + 1)`` in place of ``PHASES - 1``. At LANES = 4
       the sequence has two phases in one bit and both constants are 1, so no output at that size can show it; at
       LANES = 2 the faulty constant is 1 in two bits and each row leaves the lanes after two of its four phases.
       The sign-off command's bench, mutants and coverage run at the package's LANES = 4 alone.
     - moderate
     - ``make lanes`` (in CI) builds both benches on the RTL with LANES = 2 and runs each of their runs;
       ``lanes-selftest`` requires the fault to fail them at both levels (run 101: 7 of 7 tile runs and 12 of 12
       top runs fail on wrong results). The tile bench starts each plan at least 8/LANES cycles after the last row
       of the one before. No RTL change.
     - make lanes, make lanes-selftest (run 101)
