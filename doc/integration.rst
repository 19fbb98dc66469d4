Jarnac-DGR integration notes
============================

Jarnac-DGR is a hard macro, the w-stacking degridder of the imaging accelerator, placed sixteen times on the chip.
Each copy takes a stream of visibilities and configuration packets, a credited plane load port and a result stream,
all on one clock of 1.1 GHz. These notes give what the chip needs to place, connect, clock and time it. The ports,
packet formats and arithmetic are in the interface note.

Views
-----

We hand over the following views of ``dgr_top``, all built by the repository's make from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - use at the chip
   * - GDS
     - the macro's layout for the chip's stream-out, DRC and LVS
   * - LEF
     - outline, pins and blockages for placement and routing
   * - gate-level netlist (Verilog)
     - chip netlist, equivalence and gate-level simulation, with the tiles as instances of ``dgr_tile``
   * - Liberty, SS corner (0.63 V, 100 C)
     - setup timing and slews at the macro's pins
   * - Liberty, FF corner
     - hold timing at the macro's pins
   * - SDC, functional and scan shift modes
     - the constraints the macro was closed under, for the chip's own budgets
   * - SPEF, SS and FF
     - the macro's extracted parasitics, for flat timing or a check of the Liberty views

The SRAM macros are ASAP7 example memories with a typical-only timing view. Every timing figure that depends on them
is an estimate, and the Liberty views carry that estimate.

Outline and pins
----------------

The macro is planned at about 390 x 600 um and uses M1 to M7 for signals and M8 and M9 for power. The chip must not
route over it on M1 to M7.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``clk``, ``rst_n``, ``vis_valid``, ``vis_ready``, ``vis_data``, ``load_valid``, ``load_addr``, ``load_data``,
       ``load_credit``, ``load_ready``, ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     - ``res_valid``, ``res_ready``, ``res_data``, in the middle of the edge

Signal pins are planned on the horizontal layers M4 and M6, spread along each edge in the order of the units
behind them.

Clock
-----

- One clock pin, ``clk``, 909 ps in functional mode and 10 ns in scan shift.
- The macro was closed with 27 ps of setup and 8 ps of hold uncertainty and 5% OCV. The chip's tree must deliver
  ``clk`` at the pin within those figures.
- The Liberty views give the insertion delay from ``clk`` to the macro's registers. The chip's tree balances its own
  registers against that delay.
- The clock must run during reset, because the reset is synchronous inside.

Interface timing
----------------

The macro's budgets assume the following delays outside it, measured from the clock edge at its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - inside the macro
   * - ``vis_*`` inputs
     - 410 ps
     - one register behind the pin
   * - ``load_*`` inputs
     - 365 ps
     - one register behind the pin
   * - ``res_ready`` input
     - 455 ps
     - one register behind the pin
   * - ``vis_ready``, ``load_credit``, ``load_ready``, ``res_valid``, ``res_data``
     - 410, 365 and 455 ps by interface
     - straight from a register

Reset
-----

``rst_n`` is active low and may be asserted and released asynchronously, since it is synchronized inside. It must be
held for at least 8 cycles of a running ``clk``. While the macro is in reset it takes no transfer on any port, and
``vis_ready``, ``load_ready``, ``load_credit`` and ``res_valid`` are 0. The reset keeps the planes, the kernel tables,
the plane positions, the inverse spacings and the patch origin, and loses every visibility and result in flight and
every plane write not yet credited.

Host duties
-----------

- Configure every register (origin, the eight plane positions with their inverse spacings, both kernel tables) and
  load every plane before the first visibility that uses it.
- Keep the plane positions strictly increasing, and compute each inverse spacing as ceil(2\ :sup:`36` /
  (w\ :sub:`k+1` - w\ :sub:`k`)) from the raw Q16.8 positions.
- Write each table entry as its lower half followed at once by its upper half, and keep every entry normalized
  (magnitudes of its taps adding up to at most 1.0).
- Rewrite a plane only when no visibility still in the macro uses it, and send the visibilities that need the new
  contents only after the last write's credit has come back.
- Interleave visibilities from different w intervals so that no plane is read by more than half of any eight
  consecutive visibilities. A stream sorted by w halves the rate.

Plane load credits
------------------

The sender holds 4 credits once ``load_ready`` is 1, spends one on each write and gets one back on each
``load_credit`` pulse. A credit returns only after the word is in the plane. There are no start-up credit pulses.
When ``load_ready`` is 0 the sender sends nothing, sets its count to 4 and ignores credit pulses. Writes whose credit
had not come back when ``load_ready`` fell must be sent again once it rises.

Power
-----

- Supply pins ``VDD`` and ``VSS`` are planned as the straps of the macro's M9 mesh. The chip connects to them from its own M9 grid
  or higher.
- The macro's static IR budget is 2% of the supply on each rail, measured from its supply pins. Of this 0.6% is
  spent inside the tiles and 1.4% in the top's grid, because the two drops add at a tile's cells. The chip's own
  grid drop up to the macro's pins comes on top of the 2%, and the chip must budget it separately.
- The IR analysis counts 5 mW for each of the 16 plane SRAMs and 4 mW for each of the two kernel SRAMs, 88 mW in
  all, plus the cells' power at the sustained workload's activity.

Scan
----

``scan_en`` selects shift, at up to 100 MHz. The macro has 24 chains. Bits 2t+1 and 2t of ``scan_in`` and
``scan_out`` are the two chains of tile t (t = 0 to 7), and bits 16 to 23 are the top's own eight chains. Each
chain's input and output are pins of the macro, and the chip's test controller drives them directly. Every clock
gate inside is transparent while ``scan_en`` is 1.
