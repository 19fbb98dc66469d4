Jarnac-DGR ports and registers
==============================

Jarnac-DGR degrids visibilities against a model sky held as eight w-planes. The host sends visibilities and
configuration packets on one 96-bit stream, loads the planes over a credited 256-bit write port, and receives one
complex result with its 16-bit tag for every visibility, in the order the visibilities were sent. Everything runs on
the single clock ``clk``. This note gives what is seen at the ports and in the configuration registers, with the
arithmetic exactly as the hardware does it, so that the block can be verified from it. The Python reference model
follows it bit for bit.

Ports
-----

All ports are sampled and driven on the rising edge of ``clk``. Every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the only clock, 1.1 GHz (909 ps)
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous at the pin and synchronized inside
   * - ``vis_valid``
     - in
     - 1
     - packet on ``vis_data`` is valid
   * - ``vis_ready``
     - out
     - 1
     - the block can take a packet in this cycle, and 0 while in reset
   * - ``vis_data``
     - in
     - 96
     - visibility or configuration packet
   * - ``load_valid``
     - in
     - 1
     - plane write on ``load_addr`` and ``load_data``, at most one a cycle
   * - ``load_addr``
     - in
     - 10
     - plane [9:7], patch row [6:2], word [1:0]
   * - ``load_data``
     - in
     - 256
     - eight samples, sample k in [32k+31:32k], I in the low 16 bits, Q in the high 16 bits
   * - ``load_credit``
     - out
     - 1
     - each cycle with ``load_credit`` = 1 returns one load credit, in the order of the writes
   * - ``load_ready``
     - out
     - 1
     - the load port is in operation, and 0 while in reset
   * - ``res_valid``
     - out
     - 1
     - result on ``res_data`` is valid, and 0 while in reset
   * - ``res_ready``
     - in
     - 1
     - the receiver takes the result in this cycle
   * - ``res_data``
     - out
     - 64
     - tag [63:48], Q [47:24], I [23:0]
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 24
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - scan chain outputs

The two streams use the usual valid and ready handshake. A transfer takes place at a rising edge where valid and
ready are both 1. A sender must not withdraw valid or change the data before its transfer has taken place. The
block raises ``vis_ready`` without waiting for ``vis_valid``, and holds ``res_valid`` and ``res_data`` until
``res_ready`` takes them.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - where
   * - sample I and Q
     - signed 16-bit integer
     - plane load words
   * - kernel tap
     - signed Q1.15 (raw integer / 2\ :sup:`15`)
     - table write packets
   * - u, v, w
     - signed Q16.8 grid cells (raw integer / 256)
     - visibility packets, plane positions
   * - inverse plane spacing
     - unsigned Q8.28 (raw integer / 2\ :sup:`28`) per cell
     - plane position packets
   * - patch origin
     - signed 16-bit integer cells
     - origin packet
   * - w fraction
     - unsigned 8-bit, weight of the far plane in 1/256
     - internal
   * - row sum, plane sum, result I and Q
     - signed Q16.8, 24 bits
     - result on ``res_data``

Packets
-------

The packet type is ``vis_data[95:92]``. Every packet, visibility or configuration, passes the kernel lookup in stream
order, so a configuration packet applies to every visibility behind it and to none ahead of it. Types 5 to 15 are
taken from the stream and have no other effect.

.. list-table:: Visibility, type 0
   :header-rows: 1

   * - bits
     - field
   * - [23:0]
     - u, signed Q16.8
   * - [47:24]
     - v, signed Q16.8
   * - [71:48]
     - w, signed Q16.8
   * - [87:72]
     - tag, returned unchanged in ``res_data[63:48]``
   * - [91:88]
     - ignored

.. list-table:: Kernel table half, type 1 (u table) and type 2 (v table)
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - four taps, tap m of the half in [16m+15:16m], signed Q1.15
   * - [71:64]
     - entry index, the sub-cell offset 0 to 255
   * - [72]
     - half, 0 for taps 0 to 3 (lower), 1 for taps 4 to 7 (upper)
   * - [91:73]
     - ignored

.. list-table:: Plane position, type 3
   :header-rows: 1

   * - bits
     - field
   * - [23:0]
     - w\ :sub:`k`, position of plane k, signed Q16.8
   * - [59:24]
     - inv\ :sub:`k`, inverse spacing of the interval from plane k to plane k+1, unsigned Q8.28
   * - [62:60]
     - plane index k
   * - [91:63]
     - ignored

For k = 7 the inverse field is stored and never used.

.. list-table:: Patch origin, type 4
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - origin\ :sub:`u`, signed integer cells, the cell of patch column 0
   * - [31:16]
     - origin\ :sub:`v`, signed integer cells, the cell of patch row 0
   * - [91:32]
     - ignored

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - register
     - size
     - written by
     - after reset
   * - u table
     - 256 entries of 8 taps
     - type 1 pairs
     - kept
   * - v table
     - 256 entries of 8 taps
     - type 2 pairs
     - kept
   * - plane positions w\ :sub:`0` to w\ :sub:`7`
     - 8 x 24 bits
     - type 3
     - kept
   * - inverse spacings inv\ :sub:`0` to inv\ :sub:`7`
     - 8 x 36 bits
     - type 3
     - kept
   * - patch origin
     - 2 x 16 bits
     - type 4
     - kept
   * - pending lower half
     - table, index and 64 bits, with a valid bit
     - type 1 and 2 lower halves
     - cleared
   * - planes 0 to 7
     - 32 x 32 samples each
     - load port
     - kept

None of these has a value after power-up. The host writes every register before the first visibility that uses it.

Kernel table writes
~~~~~~~~~~~~~~~~~~~

A table entry is 128 bits, tap j (0 to 7) in [16j+15:16j]. It arrives as two packets and is written whole when its
upper half arrives, by the following rule.

- A lower half is kept in one pending register, together with its table and index. It replaces any lower half already
  pending.
- An upper half writes the entry {upper half, pending lower half} when the pending register is valid and holds the
  same table and the same index. Otherwise the upper half is dropped and the entry keeps its old value.
- Every upper half clears the pending register, whether it wrote the entry or not.
- Packets of other types, visibilities included, leave the pending register as it is.
- A reset clears the pending register.

A host that always sends the lower half and then the upper half of one entry, with no other table packet between
them, gets every entry written. A visibility between the two halves still sees the old entry.

The tables must be normalized: the magnitudes of the eight taps of every entry add up to at most 1.0 (a raw sum of
at most 32768). With normalized tables the row and plane sums stay inside the sample range, and saturation acts only
on tables that break this rule, apart from one corner. A tap of -1.0 against a sample of -32768 gives exactly
+2\ :sup:`23`, which saturates to 2\ :sup:`23` - 1. The reference model reports every entry that breaks the rule.

Visibility geometry
-------------------

For a visibility with coordinates u and v (raw Q16.8 integers):

- cell\ :sub:`u` = u >>> 8 (arithmetic shift, a signed 16-bit cell) and sub\ :sub:`u` = u[7:0], and the same for v.
- The support starts at column s = cell\ :sub:`u` - origin\ :sub:`u` - 3 and at row r = cell\ :sub:`v` -
  origin\ :sub:`v` - 3 of the patch. Each is computed without overflow and then clamped to -8 .. 32. The clamp does
  not change the result, because a start outside that range puts the whole support outside the patch.
- The u taps are entry sub\ :sub:`u` of the u table and the v taps are entry sub\ :sub:`v` of the v table.
- Tap j of the u entry weights patch column s + j, and tap i of the v entry weights patch row r + i (i, j = 0 to 7).
- A sample whose column or row lies outside 0 .. 31 counts as zero.

Plane pair and fraction
-----------------------

The visibility's w picks a near plane, a far plane and an 8-bit fraction f, the weight of the far plane. With the
raw positions w\ :sub:`k` and raw inverse spacings inv\ :sub:`k`:

.. list-table::
   :header-rows: 1

   * - condition
     - near
     - far
     - f
   * - w < w\ :sub:`0`
     - 0
     - 1
     - 0
   * - w >= w\ :sub:`7`
     - 7
     - 6
     - 0
   * - otherwise, k the largest index 0 to 6 with w\ :sub:`k` <= w
     - k
     - k + 1
     - min(255, floor((w - w\ :sub:`k`) x inv\ :sub:`k` / 2\ :sup:`28`))

At or above the last plane the result is exactly plane 7, and below the first plane exactly plane 0. The rule is
evaluated as written for any register contents. The host keeps the positions strictly increasing so that the pair is
the two planes around w.

The host computes inv\ :sub:`k` = ceil(2\ :sup:`36` / (w\ :sub:`k+1` - w\ :sub:`k`)) from the raw positions, which is
2\ :sup:`28` divided by the spacing in cells. With that rounding, f equals floor(256 (w - w\ :sub:`k`) /
(w\ :sub:`k+1` - w\ :sub:`k`)) or is one above it, and is exact whenever that quotient is an integer. The 28
fraction bits keep this within one step for any spacing from 2/256 of a cell up to the full range of the positions.
As an example, w\ :sub:`6` = 3200 cells, w\ :sub:`7` = 12000 cells and w = 11999 cells give f = 255, where a
truncated inverse with 16 fraction bits would give 240.

A far plane with f = 0 has no weight, so its rows are not read.

Arithmetic
----------

Results are bit-exact. All quantities are integers. round(x, n) divides x by 2\ :sup:`n` and rounds to the nearest
integer, ties to even. sat24(x) clamps x to -2\ :sup:`23` .. 2\ :sup:`23` - 1. The same steps are taken for I and for
Q, with the same taps.

For each plane p of the pair and each support row i, with samples x\ :sub:`p,i,j` and the u taps a\ :sub:`j` and
v taps b\ :sub:`i` as raw integers:

.. list-table::
   :header-rows: 1

   * - step
     - value
     - format
   * - row sum
     - R\ :sub:`p,i` = sat24(round(sum over j of x\ :sub:`p,i,j` a\ :sub:`j`, 7))
     - Q16.8
   * - plane sum
     - P\ :sub:`p` = sat24(round(sum over i of R\ :sub:`p,i` b\ :sub:`i`, 15))
     - Q16.8
   * - result
     - X = sat24(round(P\ :sub:`near` (256 - f) + P\ :sub:`far` f, 8))
     - Q16.8

The result can equally be formed as P\ :sub:`near` 256 + (P\ :sub:`far` - P\ :sub:`near`) f, which is the same
integer. ``res_data`` carries {tag, X\ :sub:`Q`, X\ :sub:`I`}, each X as a 24-bit two's complement field.

Examples of the rounding, as the result step sees them: 1.5 becomes 2, 2.5 becomes 2, -1.5 becomes -2 and -2.5
becomes -2. With P\ :sub:`6` = -1000 and P\ :sub:`7` = +1000, w = w\ :sub:`7` gives exactly 1000, while the pair (6,
7) with f = 255 would give 992.

Plane load port
---------------

A plane holds 32 x 32 samples. Load word ``load_addr[1:0]`` of patch row ``load_addr[6:2]`` of plane
``load_addr[9:7]`` holds columns 8 x word to 8 x word + 7, sample k of the word being column 8 x word + k.

The port is credited. The sender starts with 4 credits, spends one on every cycle with ``load_valid`` = 1, and sends
only while it holds a credit. Each cycle with ``load_credit`` = 1 returns one credit, and after writes on consecutive
cycles ``load_credit`` stays at 1 for as many cycles, so the sender counts cycles, not rising edges. Credits come
back in the order of the writes. A credit comes back only after its word has been written into the plane, so every
visibility accepted on ``vis_data`` at or after the clock edge that samples the credit sees the new word.

A plane write always takes its bank, so no write ever waits inside the block. It passes four registers before its
SRAM write edge, one a cycle: the input register behind the pins, the write command register, the bank arbiter's
access register and the bank address register. The 4 writes that the credits allow in flight therefore always find
room.

``load_ready`` tells the sender whether the port is in operation.

- While ``load_ready`` is 0 the block ignores ``load_valid``, and the sender sends nothing, sets its count to 4 and
  ignores ``load_credit`` (it is 0 while in reset).
- When ``load_ready`` rises the sender may send at once with its 4 credits. The port returns no credits at start-up.
- A write whose credit had not come back when ``load_ready`` fell may or may not have reached the plane, and must be
  sent again.

Results
-------

Every visibility gives exactly one result, and results leave in the order in which their visibilities were accepted.
``res_ready`` may be held at 0 for any time. The block then stops taking visibilities once its internal queues are
full, and no result is lost. How many visibilities it takes before it stops depends on the traffic before the stall
and is not specified.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - requests
     - resource
     - outcome
   * - configuration packets and visibilities
     - kernel lookup
     - stream order, each packet applies to the visibilities behind it only
   * - table halves and the pending register
     - pending register
     - the pairing rule above
   * - plane write whose credit has come back, visibility accepted at or after the edge that samples the credit
     - plane bank
     - the visibility sees the new word
   * - plane write, visibility accepted before the write's credit came back
     - plane bank
     - the visibility sees the old or the new word, independently for each row it reads, so the host must not rewrite
       a plane that a visibility still in the block uses
   * - bank read and plane write in one cycle
     - plane bank
     - the write is served first and the read in a later cycle
   * - two row reads on one bank in one cycle
     - plane bank
     - round robin between the tiles' row sequencers, which changes the timing and never a result
   * - two writes to one load address
     - load port and plane
     - port order, the later word stays
   * - results of the eight tiles
     - output merger
     - order of the visibilities on ``vis_data``

Throughput
----------

A visibility reads 8 support rows from its near plane and, unless f = 0, 8 from its far plane. Each plane is one bank,
and a bank gives one row a cycle. A tile takes one row every 8/LANES cycles (LANES = 4, so 2 cycles), and the eight
tiles together take one visibility every 16/LANES cycles.

Take any window of eight consecutive visibilities, and let q be the largest share of them that read one bank. That
bank must give 8 x 8q rows for the window, so the window takes at least 64q cycles. The sustained rate is

   cycles per visibility = max(16/LANES, 8q)

with q the largest value over the windows in the stream. Over a long stream the block takes at most
1.01 max(16/LANES, 8q) cycles a visibility, since the equality cannot be met exactly. Rows wholly outside the patch
and rows of a far plane with f = 0 are not read and do not count. A visibility counts towards q on a bank if it
reads any row there, so with supports partly outside the patch the rule is an upper bound. The full rate of 4 cycles
needs q <= 1/2 in every window, and the host keeps to it by interleaving visibilities from different w intervals. A
stream sorted by w puts all eight visibilities of a window on one plane pair, which gives q = 1 and 8 cycles a
visibility.

Every packet, of any type, takes one cycle of the kernel lookup. A stream with n configuration packets for each
visibility therefore runs at n + 1 cycles a visibility or more.

Reset
-----

``rst_n`` is asserted for at least 8 cycles of ``clk``. It is synchronized inside, so it may be asserted and released
at any time relative to the clock. The 8 cycles cover the two synchronizer stages, the distribution register of the
top, the tile's own reset stage and one clearing edge, with a margin for a further register in the distributed
reset.

.. list-table::
   :header-rows: 1

   * - cleared by reset
     - kept through reset
   * - visibility queue and every packet in it
     - plane contents
   * - kernel lookup, dispatcher pointer, row sequencers, bank arbiters
     - kernel tables
   * - row buffers and every pipeline's valid bits, tiles included
     - plane positions and inverse spacings
   * - output merger slots, and every result not yet taken
     - patch origin
   * - load input register and every write not yet credited
     -
   * - pending lower half of a table write
     -

The ports close at the fourth rising edge of ``clk`` after ``rst_n`` falls, counting the first edge that samples
``rst_n`` at 0 as the first. Transfers at the first three edges take place and count as made before the reset: a
result taken then is valid, and a packet or a plane write taken then follows the rules for those in flight below.
From the fourth edge on, while the synchronized reset is asserted, no port takes a transfer. ``vis_ready``,
``load_ready``, ``res_valid`` and ``load_credit`` are 0, and ``load_valid`` is ignored. A visibility or result in
flight when the reset starts is lost, and a packet accepted before the reset has taken effect only if it was a
configuration packet that had passed the kernel lookup. A host that needs to know must send the configuration again.

After ``rst_n`` rises, ``vis_ready`` and ``load_ready`` rise a few cycles later, when the synchronized reset has
reached the port registers. The host waits for them rather than counting cycles. The first cycle with ``vis_ready``
= 1 takes a packet if ``vis_valid`` is 1, and the first cycle with ``load_ready`` = 1 takes a plane write with the
sender's full 4 credits.

Tile ports
----------

The tile is hardened once and placed eight times. It is verified at its own ports, which the top drives as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered by the tile's reset stage
   * - ``op_desc_valid``
     - in
     - 1
     - descriptor of the next visibility
   * - ``op_desc_data``
     - in
     - 280
     - u taps [127:0] (tap j in [16j+15:16j]), v taps [255:128] (tap i in [128+16i+15:128+16i]), f [263:256],
       tag [279:264]
   * - ``op_row_valid``
     - in
     - 1
     - one support row
   * - ``op_row_data``
     - in
     - 256
     - sample j (column s + j) in [32j+31:32j], I low, Q high, zero outside the patch
   * - ``op_row_plane``
     - in
     - 1
     - 0 near plane, 1 far plane
   * - ``op_row_index``
     - in
     - 3
     - support row i
   * - ``res_valid``
     - out
     - 1
     - one-cycle pulse per visibility
   * - ``res_data``
     - out
     - 64
     - tag [63:48], Q [47:24], I [23:0]; holds its value between pulses of ``res_valid``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan, the tile's two chains

Every input except ``clk``, ``scan_en`` and ``scan_in`` is registered right behind its pin. A register on
``scan_en`` would itself shift in test and break the chains. The tile has no ready, because the top reserves a result
slot before it sends a descriptor.

- The 16 rows of a visibility arrive in the order (near 0), (far 0), (near 1), (far 1), up to (near 7), (far 7). The
  first row starts the visibility and the last one ends it. Rows of a far plane with f = 0 arrive as zero rows.
- Rows arrive at most one every 8/LANES cycles, with any gaps.
- The descriptor of visibility N+1 arrives at least one cycle before its first row and never before the first row of
  visibility N has arrived, so the tile holds one pending and one active descriptor.
- If the last row is at the pins with ``op_row_valid`` = 1 in cycle n, ``res_valid`` is 1 at the pins in cycle
  n + L. L does not depend on data or gaps and is at most 16. It is planned at 13 for LANES = 4 and 15 for
  LANES = 2, and the tile testbench measures it.
- The tile computes the arithmetic above from the descriptor and rows as given.
