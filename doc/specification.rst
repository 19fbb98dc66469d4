Jarnac-DGR specification
========================

Jarnac-DGR is the w-stacking visibility degridder of the imaging accelerator. It is one ASAP7 hard macro on one
clock of 1.1 GHz (909 ps), and the chip carries sixteen of them. A visibility arrives with its u, v and w coordinates
and a 16-bit tag. We look up its u and v kernel taps, read an 8 x 8 support from the two w-planes around it, weight
and sum both supports, interpolate across w and return one complex result with the tag. At one visibility every four
cycles a degridder takes 275 million visibilities a second.

What is seen at the ports, the packet formats and the exact arithmetic are given in the interface note. This note
covers how the block is built, and its floorplan, clocking, reset, test and power plans, with the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - outline
     - routing
     - planned size
   * - tile
     - ``dgr_tile``
     - 8, hardened once
     - rectangle, about 100 x 60 um, 58% starting utilization
     - M1 to M6
     - 25,000 cells
   * - top
     - ``dgr_top``
     - 1
     - about 390 x 600 um
     - M1 to M7, M8 and M9 for power
     - 35,000 cells, 18 SRAM macros

The sizing parameter is LANES, the number of multiply lanes in a tile. It is 4 as planned. Only 2 and 4 divide the
eight taps of a row evenly, so these are the only values the RTL accepts. The tile is instantiated without a
parameter override and takes LANES from the shared package.

Data flow
---------

Data moves from west to east. Visibilities and plane loads enter on the west edge, the memories stand in the west
half, the eight tiles form one column in the east half with their operand edges facing west, and results leave on
the east edge.

The units of the top, in the order a visibility meets them:

- **Visibility queue.** An 8-entry FIFO behind ``vis_data``. It holds configuration packets in their place in the
  stream.
- **Kernel lookup.** Decodes each packet in stream order. For a visibility it computes the support start in u and v,
  the two sub-cell offsets, the plane pair and the w fraction, and reads entry sub\ :sub:`u` of the u table and entry
  sub\ :sub:`v` of the v table, each held in one ``fakeram_256x128``. Table packets write the tables under the
  pairing rule, and plane position and origin packets write the configuration registers. Since every packet passes
  here in order, a configuration packet takes effect exactly between the visibilities around it.
- **Dispatcher.** Gives visibilities to the tiles in strict round-robin order 0 to 7. It waits until the next tile's
  row sequencer has issued its last row and the merger has a free result slot for that tile, then sends the
  descriptor on a bus shared by all tiles with a one-hot strobe and starts the tile's sequencer in the same cycle.
  A tile's next visibility can have its first row granted four cycles after the last one that the tile read from
  the same bank, which full rate at q = 1/2 needs.
- **Load port.** One register behind the ``load_*`` pins. It passes one word a cycle to the plane banks and returns
  a credit once the word is in the SRAM. A plane write always takes its bank, so the port's 4 credits need no queue.
  Up to its SRAM write edge a write passes this register and the three registers of the bank write path, one a cycle,
  so the four writes that the credits allow in flight always find room.
- **Plane banks.** One bank per w-plane, each of two ``fakeram7_64x256``, one for the even and one for the odd 8-sample
  words. A support row spans two adjacent words, one even and one odd, so it is one read of each SRAM. An aligner
  swaps the two words by parity, shifts by the column offset and zeroes the samples outside the patch, and a bank
  output register holds the 8 samples (256 bits).
- **Fetch crossbar.** One controller at the middle of the spine holds the eight row sequencers and the eight bank
  arbiters, so the request and grant loop stays local. A sequencer issues the 16 rows of its visibility in the fixed
  order (near 0, far 0, near 1, far 1, up to far 7) and may have several in flight, counted against the free entries
  of its tile's row buffer. Each bank arbiter serves the sequencers round robin, and a plane write takes the bank
  first. Addresses go out and rows come back over pipelines of one fixed length, so rows return in grant order. Rows
  wholly outside the patch, and rows of a far plane with zero weight, are sent as zero rows without a bank read. Each
  tile has an 8:1 select and a row buffer of at least three entries beside its west edge, which feeds it one row
  every 8/LANES cycles.
- **Output merger.** Two result slots per tile, drained in dispatch order, so results leave in the order in which
  their visibilities arrived.

Rate
----

A visibility is 16 rows and a tile takes one row every 8/LANES cycles, so a tile needs 128/LANES cycles a visibility
and eight tiles give one visibility every 16/LANES cycles. The tiles take 4 rows a cycle between them, out of 8 that
the banks can give.

Each plane lives in its own bank, and a bank gives one row a cycle whatever the batch. The interface note states the
resulting rule, one visibility every max(16/LANES, 8q) cycles with q the largest share of a window of eight
consecutive visibilities that reads one bank. We place the burden on the host, which configures the eight plane
positions one by one and interleaves the w intervals in its stream. Planes at equal-count quantiles of a batch's w
give a long-run share of 2/7 for any w distribution. A stream sorted by w runs at 8 cycles a visibility. We do not
fix that case in hardware, because each plane must stay in its own two SRAMs.

.. list-table:: Planned rates, LANES = 4
   :header-rows: 1

   * - workload
     - q
     - planned cycles per visibility
   * - Gaussian w, planes at equal-count positions, interleaved
     - at most 1/2
     - 4
   * - Gaussian w, planes at uniform spacing over +-3 sigma
     - about 0.56
     - 4.5
   * - batch crowded into one plane pair
     - 1
     - 8

The testbench measures all three on the RTL. The first is a target, and the other two are recorded as measured.

Tile
----

The tile computes one visibility at a time and overlaps the next. Its operand edge is west and its result edge east.

- **Input registers.** Every operand input and ``rst_n`` is registered right behind its pin.
- **Descriptors.** One pending and one active descriptor. The first row of a visibility moves the pending descriptor
  into the active one.
- **Multiply lanes.** LANES lanes, each taking one complex sample times one u tap (two 16 x 16 signed products).
  A product takes two stages, partial products with compression and then the final add into the lane sum. With
  LANES = 4 a row takes two cycles.
- **Row sum.** The lane sums are added over the row, rounded by 7 bits (ties to even) and saturated to 24 bits.
- **v weighting.** The row sum times the v tap of its row, a 24 x 16 product in two stages.
- **Plane accumulators.** Two accumulators of 43 bits, one per plane of the pair, cleared by the first row of a
  visibility. Each adds in one cycle. The sum is rounded by 15 bits and saturated to 24 bits.
- **w interpolation.** P\ :sub:`near` 256 + (P\ :sub:`far` - P\ :sub:`near`) f in two stages, rounded by 8 bits and
  saturated.
- **Result register.** ``res_valid`` pulses for one cycle with ``res_data``.

The latency from the last row at the pins to ``res_valid`` at the pins is fixed, whatever the data or the gaps
between rows. It is planned at 13 cycles for LANES = 4 and 15 for LANES = 2, against a limit of 16. At LANES = 2 the
last row stays two cycles longer in the lanes, so the lane sum's final add is merged into the row-sum tree to keep a
reserve. The cycles below the limit are the only reserve for holding timing while the Vt mix is pulled back, since
no stage can be added.

The plane accumulator is the one loop that must close in a single cycle. A 43-bit add with its clear and plane
select is well inside the 820 ps that a register-to-register path has at SS.

Timing budgets
--------------

At SS, 0.63 V and 100 C, with 5% OCV and 27 ps of setup uncertainty, a register-to-register path has about 820 ps of
logic and wire.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - path
     - planned
     - notes
   * - SRAM read (218 ps, plus 10% for the typical-only view, less 60 ps of early clock) through the aligner into the
       bank output register
     - about 420 ps
     - register beside the SRAMs
   * - address register beside the SRAMs to the SRAM pins
     - about 760 ps available
     - the SRAM clock is 60 ps early
   * - bank output register over up to 500 um of spine and the 8:1 select into the row buffer
     - 350 to 500 ps
     - the longest wire of the top
   * - row buffer to the tile's row register
     - short
     - one register each side of the pin
   * - 16 x 16 lane product
     - two stages
     -
   * - 24 x 16 v product
     - two stages
     -
   * - plane accumulate
     - one cycle, 43 bits
     - single-cycle by design
   * - w interpolation
     - two stages
     -
   * - ``vis_*`` inputs (410 ps outside)
     - about 430 ps
     - into the queue's registers by the west pins
   * - ``load_*`` inputs (365 ps outside)
     - about 480 ps
     - into the load input register by the west pins
   * - ``res_*`` outputs (455 ps outside)
     - about 390 ps
     - from the merger's registers by the east pins

The port budgets are the period less the outside delay, less the uncertainty and about 40 ps of clock skew and
setup at the port register. Every port is registered at the edge it enters or leaves, so these paths are a register
and a short wire.

Floorplan
---------

The sizes below are derived from the planned cell counts and the macro outlines, and are corrected after the first
synthesis.

Tile outline
~~~~~~~~~~~~

- 25,000 cells at about 0.14 um\ :sup:`2` each are about 3,500 um\ :sup:`2`. At 58% that needs about 6,000
  um\ :sup:`2` of core.
- We make it wider than tall, about 100 x 60 um, because the data path runs west to east from the operand pins to the
  result pins.
- The west edge carries 547 pins (descriptor 281, row 261, clock, reset, scan enable and two scan inputs). On M4 at two pitches (96 nm) and
  M6 at two pitches (128 nm) a 60 um edge has about 620 and 460 slots, so the pins fit with half the slots free.
- The east edge carries ``res_valid`` and ``res_data``, 65 pins.

Top outline
~~~~~~~~~~~

- The tile column stacks the eight tiles with channels of at most 12 um, 8 x 60 + 7 x 12 = 564 um. The die is 600 um
  tall, which leaves 18 um at each end for the ring and the merger's turn.
- A ``fakeram7_64x256`` is 33.25 x 46.8 um with every pin on its west edge on M4. The 16 plane SRAMs stand in two
  columns of eight, 8 x 46.8 = 374 um of each column. The west column is mirrored so that the pins of both columns
  face one shared channel of about 50 um, where each bank's aligner, write path and address register sit between its
  even and odd SRAM.
- The two ``fakeram_256x128`` (16.72 x 84 um) stand at the ends of the two columns, nearest the visibility pins,
  which brings each column to about 460 um plus the gaps between macros.
- The crossbar spine, about 130 um wide, runs between the east SRAM column and the tiles. Every cut across it is
  crossed by all eight 256-bit bank buses, 2,048 wires. The vertical layers M3, M5 and M7 give about 3,600, 2,700
  and 2,000 tracks across 130 um, so the buses take about a quarter of them when interleaved bit by bit over the
  three layers. The rest is left to the spine's own cells, the power straps and the local wiring. The buses reach
  the spine over the east SRAM column on M6, since the SRAMs block M1 to M4 only.
- The crossbar controller sits at the middle of the spine. Each tile's 8:1 select and row buffer sit level with that
  tile. The descriptor bus runs over the tiles on M7 between the top's power straps.
- The merger is a narrow column of about 25 um east of the tiles, with the result pins in the middle of the east
  edge.

Across the die, 10 um of pin margin, 33 + 50 + 33 um of SRAM columns, 130 um of spine, 100 um of tiles, 25 um of
merger and 8 um of margin add to about 390 um. The die is then about 390 x 600 um, or 234,000 um\ :sup:`2`. The
macros take 27,700 um\ :sup:`2`, the tiles 48,000 um\ :sup:`2` and the top's cells about 6,000 um\ :sup:`2`, which
fills about 35% of it and leaves the rest as wiring room for the spine.

The top's cell count was first estimated at 20,000. The aligners and tile selects alone come to about 20,000 cells,
because ASAP7 has no multiplexer wider than two inputs, and the registers to about 9,000 with the bank output
registers. We plan 35,000 cells at the top. Synthesis gave 67,457, for the reasons in *Off the plan* below.

Clocking
--------

``clk`` enters on the west edge. The top's tree drives the top's registers, the 18 SRAM clock pins and the eight
tiles' clock pins.

- Each tile has its own tree, with an insertion delay from its clock pin to its registers (planned at about 80 ps,
  taken from the tile's own tree once built, and measured at 180 ps at SS, see *Off the plan*). The top tree reaches
  every tile's clock pin earlier by that delay, so that tile and top registers see the clock together. Flat timing
  across both levels checks the result.
- The SRAM clock pins get their own branch, kept off the tool's macro tree, and arrive about 60 ps ahead of the mean
  of the top's registers. The SRAMs' typical-only view asks 50 ps of hold on every input at every corner. With a
  balanced clock about 4,500 SRAM inputs would miss hold at FF by 20 to 25 ps and take about 9,000 delay cells. The
  early clock meets the hold requirement instead, the read path gains 60 ps, and the address path, which starts
  beside the SRAMs, keeps about 760 ps.
- The top's tree is built from LVT cells and the tiles' branches from SLVT cells. The port budgets count from the
  registers' mean arrival, and the 5% derates apply to all of it, so every port path loses about a tenth of the
  insertion delay. The insertion that the top can reach is bounded by the tiles: each tile's pin must see the clock
  a tile insertion (103.6 ps at FF) ahead of the top's registers, and the tiles at the ends of the column lie about
  500 um of buffered wire from the clock pin. Run 49 reached 537 ps at SS and 339 ps at FF. A faster register tree
  (SLVT, or one tree for each column) left those two tiles 26 to 30 ps late at FF, so a lower insertion needs a
  shorter tile tree or a faster flight to the column's ends.
- Modes are functional (909 ps, ``scan_en`` at 0) and scan shift (10 ns, ``scan_en`` at 1), both on the one clock.

Reset
-----

``rst_n`` is asynchronous at the pin. A two-flop synchronizer behind a wrapper turns it into a synchronous reset,
which a register distributes to the top's units and to each tile's ``rst_n``. The tile registers it once more in its
reset stage. Only valid and control state is reset. Data registers, SRAMs and configuration registers are not.

A synchronous reset needs a clock at the register it clears. Every clock gate in front of a group that holds reset
state is therefore opened by the reset as well as by its load enable, so that the group is cleared even while its
functional enable is 0 or unknown.

The minimum assertion is 8 cycles. The synchronizer takes 2, the distribution register 1 and the tile's reset stage
1, and one more edge clears the deepest group, which makes 5. The other 3 leave room for a further register in the
distributed reset at layout. What the reset clears and keeps, and what the ports do during and after it, are in the
interface note.

Scan and clock gating
---------------------

- Full scan at both levels. The tile's two chains stay inside the tile and reach top ports directly (``scan_in`` and
  ``scan_out`` bits 2t+1 and 2t for tile t), so no chain crosses a level. The top has eight chains of its own on bits
  16 to 23. Shift runs at 100 MHz.
- The planned chain lengths are about 2,000 flops in a tile chain and about 1,100 in a top chain. At 10 ns a shift of
  the longest chain takes about 20 us.
- Every register group with a load enable is clocked through one wrapper around the ASAP7 integrated clock gate,
  with its test enable on ``scan_en``. Registers without an enable stay on ``clk``. There is no other clock logic.
- SRAMs, clock gates and the reset synchronizer sit behind wrappers, so the RTL names no kit cell outside them.

Power
-----

- The top has an M8 and M9 mesh over the whole die, M5 and M6 straps down to the cell rails, a macro grid over each
  SRAM (power pins on M4), and a grid over each tile that reaches its M6 supply pins through M7.
- The tile has its own grid up to M6, with its supply pins on M6.
- SRAM power counts 5 mW for each ``fakeram7_64x256`` and 4 mW for each ``fakeram_256x128``, 88 mW in all.

Static IR drop may reach 2% of the supply on each rail. A tile cell sees the drop of the top's grid down to the
tile's pins plus the drop inside the tile, so the two levels share the 2%. We give 0.6% to the tile and 1.4% to the
top. The top carries the current of the whole die, SRAMs included, over long M8 and M9 paths, while a tile carries
only its own current over at most 60 um of M1 to M6. Sign-off measures the drop at the typical corner, where at 0.7 V
the shares are 4.2 mV and 9.8 mV.

Verification
------------

- A bit-exact Python reference model of the block follows the interface note. It checks that every table entry is
  normalized and reports those that are not. It also generates the vectors for both testbenches.
- The tile testbench checks results and the fixed latency at the tile's ports, and replays the model's tile vectors.
- The top testbench is self-checking and written from the interface note. Its sustained workload measures the rate
  and gives the activity for power. Further runs cover the other two rates, back-pressure on the results, configuration
  in mid-stream, plane loads, out-of-patch and out-of-range coordinates, saturation, reset in mid-traffic and during
  a plane load, reset from a random state, and the model's top vectors.

RTL freeze
----------

The RTL of both levels is frozen at commit ``0c2d45a``, the RTL that the tile's signed-off layout and the
top's placement were built from. The tile's whole sign-off run and the top's placement at 909 ps called for no
RTL change. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its
commit.

Changes since the freeze:

- The tile's ``row_spacing`` assertion (``rtl/dgr_tile.sv``) starts once ``reset_n`` has been high for three
  clock edges. Reason: a failing test, the top's gate-level simulation of the sign-off command started from
  ones and from a random seed, in which the assertion fired while the top's reset synchronizer still held its
  start value. Synthesis reads no assertion, and the tile's synthesized netlist is unchanged.
- The dispatcher takes a tile's readiness from its row sequencer's last issue, one cycle before the sequencer's idle
  flag, and still registers it (``rtl/dgr_dispatcher.sv``, ``rtl/dgr_row_sequencer.sv``). Reason: a failing test of
  the rate rule, streams with q = 1/2 at LANES = 4 ran at 4.13 cycles a visibility against at most 4.04. The top's
  RTL changed; its layout with the change is not finished, and the top's signed-off layout and hand-off views are of
  the RTL before it. The tile is unchanged.

Planned figures
---------------

The figures below were planned before the first synthesis. The measured column gives the figure of the run named,
at LANES = 4. Timing figures at the top rest on the SRAMs' typical-only view and the tile's abstract, and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - figure
     - planned
     - measured
   * - tile cells after synthesis
     - 25,000
     - 19,482 (run 15)
   * - top cells after synthesis
     - 35,000
     - 67,457, 59,619 without buffers (runs 4 and 37)
   * - placed cells after routing, eight tiles and the top
     - about 220,000 (requirements)
     - 266,157 (run 44's top and run 15's tiles), 264,994 with run 36's hand-off
   * - tile outline
     - 100 x 60 um
     - 96.012 x 58.86 um (run 15)
   * - top outline
     - 390 x 600 um
     - 365.904 x 572.4 um (runs 4 to 44)
   * - tile latency, LANES = 4 / LANES = 2
     - 13 / 15 cycles
     - 13 cycles at LANES = 4 (tile testbench); 15 cycles at LANES = 2 (tile testbench on the RTL built at LANES = 2,
       ``make lanes``, run 101); no layout at LANES = 2
   * - tile clock insertion delay
     - about 80 ps
     - 180.0 ps at SS, 103.6 ps at FF (the routed tile's abstract), 206.6 ps as the sign-off's latency at SS (run 15),
       221 ps at SS in the first routed tile (run 3)
   * - SRAM clock lead over the top's registers
     - about 60 ps
     - within -7.4 to +2.4 ps of it at FF, 34.5 to 90.8 ps more at SS (run 25)
   * - cycles per visibility, sustained workload
     - 4
     - 4.01 (run 88)
   * - cycles per visibility, Gaussian at uniform spacing
     - 4.5
     - 5.03 (run 88)
   * - cycles per visibility, crowded batch
     - 8
     - 7.72 (run 88, over the middle half of a 200-visibility batch)
   * - static IR drop, tile / top
     - within 0.6% / 1.4%
     - 0.47% (run 15) / VSS 8.64% (run 37), not measured since the grid fix of run 44's floorplan
   * - cells after leakage recovery, RVT / SLVT
     - at least 35% / at most 25%, at each level
     - recovery not run; before it, tile 100% / 0% (run 15), top 96.7% / 3.2% (run 36)

Off the plan
~~~~~~~~~~~~

Three figures are well off the plan. Each follows from the architecture as built.

**Top cells.** Synthesis gave 67,457 cells (59,619 without buffers) against the 35,000 planned and the
requirements' estimate of 20,000. The difference lies in the fetch path from the plane SRAMs to the tiles, which
carries 256 bits for every bank and every tile. We counted the routed top of run 44 by unit with
``make function-picture``, which gives each unnamed gate the unit of its nearest named cell. Of the cells that
synthesis made, the plane banks (aligners, address and output registers) hold about 27,200 and the tile selects and
row buffers about 16,200, together about 43,400 against the 20,000 planned for the aligners and selects. Both are
built from two-input cells, since ASAP7 has no wider multiplexer, and an 8:1 select of 256 bits alone needs 1,792
two-input multiplexers for each tile. The top has 14,749 registers (run 44) against the 9,000 planned. Each tile's
row buffer and the row register ahead of its pins hold three rows of 256 bits, 6,280 flops for the eight tiles
(4,232 in the buffers and 2,048 row registers, counted by instance name), and the banks hold 2,521.

**Tile clock insertion delay.** The routed tile's registers see the clock 180.0 ps after its pin at SS on average
(157.2 to 201.7 ps, the abstract without OCV), and 103.6 ps at FF. The sign-off run gave 206.6 ps of latency at SS
(run 15) and the first routed tile 221 ps (run 3), against the 80 ps planned. The cause is clock gating
throughout: 2,643 of the tile's 3,273 registers are clocked through one of its 174 clock gates, and a gated register
sits behind three tree buffers and its gate. On one such path, timed in sta on the routed tile with its parasitics
at SS and no derate, the three BUFx16f take 31.5, 36.4 and 62.2 ps and the ICGx4 63.4 ps, so the tree buffers alone
take more than the planned 80 ps. The top's tree allows for it, since its clock script reaches each tile's clock
pin earlier by the abstract's figure, tuned at FF.

**Placed cells.** After routing the macro has 266,157 cells, 100,293 at the top (run 44) and 8 x 20,733 in the
tiles (run 15), against the requirements' 220,000. Run 36's hand-off has 99,130 at the top, 264,994 in all. The
tiles are 34,136 cells below 8 x 25,000. The top is 80,293 above the requirements' 20,000, because its synthesized
logic is larger, as shown above, and because placement, the clock tree and repair add 38,033 cells on run 44
(counted by instance name): 23,191 wire buffers, 6,276 hold buffers, 5,935 slew and load buffers, 1,092 in the
scan enable tree, 944 in the clock tree and 595 others. Its units are spread over a die that is mostly wiring room
for the spine (cells cover 16,418 of the core's 205,409 um\ :sup:`2`), so the long wires of the spine and of the
port paths need repeaters. Placement alone buffered 10,399 nets with 29,418 buffers (run 16), splitting wires every
150 um and giving every net of more than 48 pins a balanced tree. The hold buffers sit mostly on the load port's
inputs, whose minimum input delay of 0 meets a clock tree of about 390 ps at FF (run 23), and on the descriptor bus
into the tiles (run 29).
