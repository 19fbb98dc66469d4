Vt swaps in place on the second ECO round, and the top's first whole sign-off run on them
=========================================================================================

Run 62 left the top 3.2 ps short of setup by the flow (two corners, its own extraction) and 4.6 ps short by flat
timing across the levels, on three endpoints (``runs/13_check_tables.rst``). Any further sizing or buffering at the
top costs a detailed route of the whole top, which takes one to two hours and peaks at 42 GB. A swap between the
kit's Vt flavours of a cell keeps its layout, so it needs no routing at all.

The stage
---------

``flow/stages/8_3_swap.tcl`` reads run 62's database (``8_2_eco``) with its extraction at SS and FF and swaps cells one
flavour at a time:

- Setup: every endpoint below its target at SS gets the combinational cells of its worst path one flavour faster
  (RVT to LVT to SLVT), slowest cell first, until it meets the target. A swap stands only if the endpoint gains,
  setup elsewhere stays at or above the smaller of its start and the target, hold keeps its floors at SS and FF
  (the start or the 6 ps margin, whichever is lower) and the cell's nets keep their slew and load limits.
- Hold: every endpoint below zero hold gets the cells of its earliest path one flavour slower, while every path
  through the cell keeps the setup target.
- Fill is placed afresh, since the filler beside a cell follows its flavour, and the stage writes the database,
  DEF, netlist, GDS and a fresh extraction as ``8_3_swap``, which is now the top's hand-off.

The target is the flow's 10 ps setup margin. Paths from an input port get 15 ps more (``flow/dgr_top/swap.tcl``),
because flat timing places the port budgets' reference among all registers, the tiles' included: in run 62 the
tiles' 26,184 registers had a mean clock arrival of 556.1 ps at SS against 538.0 ps for the top's 14,749
(``flat_clock.txt``), which starts an input path about 12 ps later in flat timing than in the top's own session.
That is why flat timing found ``res_ready`` into the merger's ``read_slot`` registers short where the flow did not.

Two forms of the stage failed on the top before this one. The first walked each path with ``start_path`` and never
ended (stopped after 27 minutes with no swap). The second read a pin's arrival between two reads of path objects, and
OpenSTA crashed::

   Signal 11 received
    2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin

A timing query can rebuild the paths that the objects point to, so the stage now copies each path's endpoint,
slack and pins before any query. A probe session on the same database showed the cost: 105 endpoints within 25 ps,
found in 0.5 s; one swap (``wire15675``, BUFx10 RVT to SLVT) moved ``op_desc_data[96]`` from -3.2 to +19.1 ps.

Run 63
------

8 threads, 8 minutes from start to extraction::

   [INFO FLW-0160] swap: 8_2_eco, slow setup -3.2 ps, tns -3.2 ps, hold 20.9 ps; fast setup 171.3 ps, tns 0.0 ps, hold -1.1 ps
   [INFO FLW-0165] swap: round 1, 24 endpoints below their setup target
   [INFO FLW-0161] swap: round 1, 20 cells one flavour faster, 0 endpoints below target
   [INFO FLW-0163] swap: 20 swaps to a faster flavour, 0 to a slower one
   [INFO FLW-0164] swap: 8_3_swap, slow setup 10.4 ps, tns 0.0 ps, hold 20.9 ps; fast setup 171.3 ps, tns 0.0 ps, hold -1.1 ps

All 20 swaps went from RVT to LVT (``build/dgr_top/reports/swap_changes.tsv``): three wire buffers on the long
descriptor and row wires, the XNOR and OA21 gates of the merger's slot logic behind ``res_ready``, two input buffers
and four hold buffers of the plane load port, and two NOR gates before the visibility queue's clock gates. The hold
pass found no swap: the FF endpoint at -1.1 ps has only RVT cells on its earliest path.

.. list-table::
   :header-rows: 1

   * - figure
     - run 62 (8_2_eco)
     - run 63 (8_3_swap)
   * - flow setup at SS
     - -3.2 ps
     - +10.4 ps
   * - flow hold at FF (one SPEF read for each corner)
     - -1.1 ps
     - -1.1 ps
   * - cells swapped
     - 
     - 20, RVT to LVT

Flat timing on run 63 (``make LEVEL=dgr_top flat-timing``, 2.4 to 2.8 minutes a session) passes, and so does its
self-test, whose own-inputs case had failed on the real misses since run 36::

   func slow: setup 8.42 ps (TNS 0.00, 0 endpoints), hold 20.90 ps (TNS 0.00, 0 endpoints), 0 unconstrained, 268376 cells, 8 block instances, 0 unannotated drivers, 2.6 min
   func fast: setup 178.01 ps (TNS 0.00, 0 endpoints), hold 0.32 ps (TNS 0.00, 0 endpoints), 0 unconstrained, 268376 cells, 8 block instances, 0 unannotated drivers, 2.7 min
   FLAT TIMING PASS
   FLAT TIMING SELFTEST PASS

The worst flat setup path is now ``op_desc_data[171]`` into tile 0 (+8.42 ps); the worst hold is
``u_fetch.u_write.data_stage[27]`` at FF (+0.32 ps, unchanged from run 62).

.. list-table::
   :header-rows: 1

   * - flat timing
     - run 62
     - run 63
   * - func setup at SS
     - -4.64 ps, 3 endpoints
     - +8.42 ps
   * - func hold at FF
     - +0.32 ps
     - +0.32 ps
   * - shift setup at SS, hold at FF
     - +224.26 ps, +0.32 ps
     - +224.26 ps, +0.32 ps

The level clock check on run 63's flat timing (``make level-clock``) passes: the tiles' registers' mean is +18.1 ps
after the top's at SS and +3.8 ps at FF (at most 45.5 ps).

The Vt mix of run 63 by the flow's count (``flow/check/vt_mix.tcl``): RVT 95.7%, LVT 2.2%, SLVT 2.2% of 102,494 cells.

The top's hand-off views
------------------------

The top's Liberty views were written for the first time with the setup and hold tables (``make LEVEL=dgr_top
handoff-views``, one corner a session, about 6 minutes each). The stage measured 391 inputs and wrote 773 arcs as
tables; six inputs' checks were read from path ends (``rst_n``, ``scan_en``, and ``vis_data[91:88]``, which no
path reads)::

   [INFO FLW-0072] check tables: 391 inputs, 773 arcs as tables over 6 clock and 6 data slews, max_transition 300 ps (clk 220 ps), largest shift setup 116.2 ps (scan_in[23] fall at 0/300 ps), hold 75.9 ps (scan_en rise at 220/0 ps)

The Liberty check against the routed top (``make LEVEL=dgr_top handoff-check``) judged 1,638 figures on 483 ports at
each corner. Every input's setup and hold, ideal and slewed, agrees with the block within 0.01 ps. One figure is
beyond its bound, as on run 57::

   LIBERTY CHECK FAIL fast: load_credit clock_to_output_max: view 440.7 ps, block 446.2 ps, -5.4 ps, beyond 4.5 ps

``load_credit``'s clock to output is early by 4.6 ps at SS and 4.7 ps at TT too, inside those corners' bounds. The
port's output buffer reaches the pin over about 36 um of wire (run 44), which ``write_timing_model`` lumps into one
load. The make rule first copied run 57's GDS, SPEF and LEF into the hand-off folder: ``make -o`` on the hand-off
database marks it old, so the copies that depend on it only by date were not made again. Those three were made
again by hand from run 63 (the LEF by ``flow/handoff/lef.tcl``).

The top's whole sign-off run on run 63
--------------------------------------

``signoff run signoff/dgr_top.toml --record`` on run 63, alone on the machine apart from the flat timing, view and
leakage sessions beside it (8 jobs, 2 h 18 min). An earlier start on run 62 was stopped by the kernel for memory after
47 minutes, when two scratch sessions of 6 GB each ran beside it (its largest process reached 34 GB)::

   SIGNOFF FAIL dgr_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, among them drc (0 violations beyond the stock markers, 258 rules), lvs, routing (0 opens,
shorts or rule violations of 107,679 nets, 2 h 19 min), slack, ir, power, grid, placement, macros, gatesim and
mutants. The two that failed:

- electrical: three tile data pins over the tile view's 300 ps ``max_transition``::

     fail slew/func/SS 3 pins over; worst g_tile[0].u_tile/op_desc_data[96] 0.3774 ns (at most 0.3), g_tile[1].u_tile/op_desc_data[96] 0.3366 ns (at most 0.3)

  The third is ``g_tile[0].u_tile/op_desc_data[81]`` at 309 ps. Each of the two nets (``net39852``, ``net39856``) runs
  from one BUFx4f repeater to the pins of tiles 0 and 1. Sign-off's extraction and the stage's own are byte for byte
  the same (only the SPEF's date differs), so the miss was there to be seen in the flow: the second ECO round repaired
  slew before its router violations were routed again (run 62 routed 1,649 nets again), and nothing repaired slew
  after that.
- clocks: ten of 1,116 port registers beyond 5% of the period from the mean register arrival at FF::

     fail port_skew/func/FF/clk 0.04593 ns (at most 0.04545), plane_write_data[232]$_DFF_P_/CLK at 0.3989, mean 0.3529; 10 of 1116 port registers over

  SS (42.3 ps) and TT (35.5 ps) pass. The late registers are the plane load port's write registers, below the
  clock gates ``u_load_port.u_write_gate.u_icg*`` (ICGx4, LVT), which have no faster usable flavour. On run 57 the
  same figure was 43.9 ps; runs 61 and 62 were not measured, so where the 2 ps came from is not known.

.. list-table::
   :header-rows: 1

   * - sign-off figure on run 63
     - value
   * - setup at SS (func, shift)
     - +10.4 ps, +236.1 ps
   * - hold at FF
     - +0.32 ps (both modes)
   * - port skew at SS, TT, FF
     - 42.3, 35.5, 45.9 ps (bound 45.45 ps)
   * - clock slew at TT
     - 52.4 ps (bound 60 ps)
   * - static drop VSS, VDD
     - 1.35%, 1.05% (bound 1.4%)
   * - power on the workload's activity
     - 283.4 mW, leakage 2.41 mW at TT
   * - slew over the limit
     - 3 pins at SS, worst 377 ps (limit 300 ps)

The fixes that follow
---------------------

Two stages are written for these misses and have not yet run to their end:

- ``flow/stages/8_3_slew.tcl`` repairs slew and load with a tenth of margin on the second round's own extraction,
  routes only the nets it touches, routes again at any router markers and fills; ``8_3_slew_extract.tcl`` extracts
  and times it in a session of its own.
- The swap stage follows it (now ``flow/stages/8_4_swap.tcl``, the top's hand-off), and adds a pass on the port
  registers' clocks: a port register past 40.45 ps from the mean (5 ps inside the bound) gets the driver of its leaf
  clock net one flavour faster (late) or slower (early), or, where that driver is a clock gate with no usable faster
  flavour, the buffer that drives the gate. The arrivals come from the port budgets' own measure, which the SDC
  sources, over 1,117 registers (sign-off counts 1,116). A trial of the pass on run 63's database, in a scratch
  session that wrote nothing, found the same worst register (45.9 ps at FF). The load port's three write clock
  gates had no faster flavour; the buffer above them (``clkbuf_7_67_0_clock_root_net``, BUFx16f LVT to SLVT)
  brought their registers to 44.2 ps, inside the bound, with setup at +10.4 ps and hold not below its floor. Two early
  leaves were slowed (``clock_leaf_66`` and ``clock_leaf_63``, 40.7 and 42.3 ps to 30.5 and 28.8 ps). TT is not
  loaded in the flow and was not measured.

Leakage ECOs
------------

Run 64 is the top's leakage ECO (``flow/stages/9_leakage.tcl``, swaps only) on run 63::

   [INFO FLW-0110] leakage: 8_3_swap, slow setup 10.4 ps, tns 0.0 ps, hold 20.9 ps; fast setup 171.3 ps, tns 0.0 ps, hold -1.1 ps
   [INFO FLW-0114] leakage: 1162 Vt swaps, 0 resized cells, 0 nets to route again
   [INFO FLW-0119] leakage: 9_leakage, slow setup 10.1 ps, tns 0.0 ps, hold 20.9 ps; fast setup 171.3 ps, tns 0.0 ps, hold -1.1 ps

The Vt mix went from RVT 95.7%, SLVT 2.2% to RVT 96.6%, LVT 2.3%, SLVT 1.1% of 102,494 cells (``make LEVEL=dgr_top
vt-mix`` passes). It has had no sign-off run: it carries the hand-off's two misses, and the stages above will replace
its start.

Run 65 made the tile's leakage ECO again, since the stage's script had changed after run 53 (the lost-net check):
228 cells downsized and 401 nets routed again, as in run 53; seven nets that no resize touched had lost their wires
in the incremental global route and were routed again, as the stage now does. ``signoff run
signoff/dgr_tile_leakage.toml --record``::

   SIGNOFF PASS dgr_tile_leakage: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

with setup +10.7 ps at SS, hold +8.5 ps at FF and 11.75 mW on the workload's activity, equal to run 55.

Not run in this pass: the top's leakage sign-off configuration, ``leakage-power`` and ``leakage-report`` on the top,
the hand-off views' self-test (``handoff-check-selftest``) and a ``make signoff`` from a clean checkout.

Runs 66 and 67: the two stages on run 62
----------------------------------------

Run 66 is ``make LEVEL=dgr_top -o build/dgr_top/8_2_eco.odb slew`` (8 threads, 1 h 55 min, alone)::

   [INFO FLW-0170] slew: 3 slew, load or fanout misses on 8_2_eco
   [INFO RSZ-0038] Inserted 16 buffers in 14 nets.
   [INFO FLW-0171] slew: 0 Vt swaps in place, 29 instances added, moved or resized, 54 nets to route again
   [INFO FLW-0177] slew: no routing violation is left
   [INFO FLW-0179] slew: 0 slew, load or fanout misses on 8_3_slew
   [INFO FLW-0008] slew: WNS -6.9 ps, TNS -6.9 ps

The router went from 88 violations in its first iteration to 0 in its seventh, so the marker stage was not needed.
Run 67 is the swap stage on it (``make LEVEL=dgr_top -o build/dgr_top/8_2_eco.odb swap``)::

   [INFO FLW-0160] swap: 8_3_slew, slow setup -6.9 ps, tns -6.9 ps, hold 20.9 ps; fast setup 172.4 ps, tns 0.0 ps, hold -7.0 ps
   [INFO FLW-0161] swap: round 1, 24 cells one flavour faster, 0 endpoints below target
   [INFO FLW-0180] swap: clkbuf_7_67_0_clock_root_net BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, port registers on u_load_port.u_write_gate.u_icg_4_net 41.2 to 39.5 ps from the mean, all 44.6 ps, setup 10.4 ps, hold kept
   [INFO FLW-0169] swap: 2 leaf clock drivers swapped, worst port register 44.6 ps from the mean
   [INFO FLW-0164] swap: 8_4_swap, slow setup 10.4 ps, tns 0.0 ps, hold 20.9 ps; fast setup 172.4 ps, tns 0.0 ps, hold -7.0 ps

Setup is back at +10.4 ps, the slew misses are gone and the port skew reads 44.6 ps at FF in the flow's measure
(SS and FF only; the bound is 45.45 ps). Hold at FF in the flow fell from -1.1 ps (run 63) to -7.0 ps after the slew
repair, and the swap stage found no cell to slow on the failing path. A scratch session on run 67 (FF, the flow's
SPEF) names the two endpoints below zero, both scan shift hops with no cell between the flops::

   u_fetch.u_write.data_stage[65]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  364.04  357.07   -6.97 (VIOLATED)
   plane_write_data[247]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  448.20  444.31   -3.89 (VIOLATED)

The first launches at 298.7 ps of clock latency and captures at 386.8 ps: the chain joins a register of the load
port's early branch to one of its late, gated branch. A hold buffer on each hop (a routed change) or a chain order
that keeps such hops inside one branch is the fix; which change of runs 66 and 67 moved them from above zero was not
read. Run 67 has had no flat timing, no sign-off run and no leakage ECO. It is the database that the next pass starts from.
