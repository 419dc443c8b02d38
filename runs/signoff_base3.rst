Run base3
=========

Run base3 is the frozen RTL (commit 2e802c1) built again from the floorplan on, with the
changes that the review of base2/eco2 asked for in the floorplan, the stitcher and the wire
model. Synthesis gave the same netlist as base2 (``1_2_yosys.v`` SHA-1 723b675d1460).

Changes from base2
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - record
   * - floorplan
     - supply pad straps as lines of at most 28 um, one TopVia2 array in each free overlap,
       checked with the kit's decks on the twelve pad regions (``make strap-drc``)
     - runs/pad_straps.rst
   * - global placement
     - each scan chain ends on the flop with a reset nearest its ``scan_out`` pad
     - below
   * - every repair
     - wire parasitics fitted to sign-off's extraction (``flow/layer_rc.tcl``), setup repair
       margin 0.1 ns instead of 0.2 ns
     - runs/rc_correlation.rst
   * - GDS
     - Metal1 to Metal5 fill as arrays of fill cells, Metal4 capped at 45% a tile
     - runs/deck_time.rst

The stitcher now skips flops whose reset pin is tied off. Chain 1 had ended on
``feat_shadow``'s read register, which has no reset::

   base2  Scan: chain 1 ends on core.labels.feat_shadow.rdata\[61\]$_DFF_P_, 500 um from its scan_out pad
   base3  Scan: chain 1 ends on core.labels.shadow_features.write_record\[79\]$_DFFE_PN0P_, 541 um from its scan_out pad

Flow
----

With the fitted wire model, repair sees the long nets at their extracted load before
routing. The flow's own view at global route and sign-off's timing of the routed database
now agree, where base2 read +0.189 ns in the flow and -1.245 ns in sign-off:

.. list-table::
   :header-rows: 1

   * - run
     - repair_design after placement
     - setup at global route, flow
     - hold at global route, flow
     - func setup, slow corner, sign-off, routed
   * - base2
     - 7,731 buffers
     - +0.189 ns
     - +0.100 ns (144 hold buffers)
     - -1.245 ns, 384 endpoints
   * - base3
     - 8,092 buffers
     - +0.105 ns
     - +0.100 ns (107 hold buffers)
     - +0.038 ns

Global route had no overflow (``Total 3236022 496692 15.35% 0 / 0 / 0``). Detailed routing
took 70 minutes on 8 threads (84 for base2) and ended with 0 violations after two rounds of
antenna repair, with 3,640,345 um of wire and 453,406 vias. Utilization is 57% routed, 53%
at the floorplan.

After the tree, hold repair stopped with RSZ-0064 at -1.665 ns and -30.65 ns of TNS, worst
on the first flop of chain 1 behind ``scan_in[1]`` and on the sample bus registers, whose
paths start at input pads with no clock latency. Repair at global route then mended every
endpoint to the 0.1 ns margin.

Sign-off's timing of the routed database
-----------------------------------------

The first ECO round's input run (``signoff run --only timing``, build/signoff/base3_eco1-input)
read the routed views of base3:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - func setup (ns)
     - +0.038
     - +3.646
     - +4.041
   * - func hold (ns)
     - +0.174
     - +0.076
     - +0.016
   * - shift hold (ns)
     - -0.553 (3 endpoints)
     - -0.558 (3)
     - -0.538 (7)

::

   fail hold/shift/slow_1p08V_125C: -0.55288 ns (at least 0), core.spi.req_wdata[2]$_DFFE_PN0P_/Q to core.matcher.projector.high[14]$_SDFFE_PP0P_/SCD; 3 of 18246 endpoints miss, by 1.05 ns in all
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_core.spi.ack_sync.clk/X 16 (at most 8)
   fail slew/func/typ_1p20V_25C: 288.35 ps (at most 150), core.matcher.queue_y[1][2]$_DFFE_PP_/CLK; 1 of 5781 pins over

The shift hold misses are scan hops from an SPI flip-flop to a pixel clock flip-flop, which
the flow times on two clocks and sign-off's shift mode on the one test clock. The fanout miss
is the root buffer of the SPI clock's tree, and the clock slew miss a register far from its
leaf buffer. ``flow/eco.tcl`` mends each of these kinds in the ECO round.

ECO rounds
----------

``make chip`` ran both rounds (variants ``base3_eco1`` and ``base3_eco2``)::

   eco: worst setup slack -0.104 ns, worst hold slack -0.195 ns
   eco: 7 hold misses in sign-off's other modes
   eco: 11 hold misses of sign-off's other modes mended with a delay cell
   eco: core.matcher.queue_y\[1\]\[2\]$_DFFE_PP_/CLK buffered, 392 um from its clock buffer
   eco: clock net clknet_0_core.spi.ack_sync.clk with 16 loads split under 2 buffers
   eco: clock net clknet_3_7_0_core.calibration.bt_lut.clk_regs with 11 loads split under 2 buffers
   eco: 105 nets touched, wiring of 63 dropped

The second round's input run passed slack (60 of 60) and clocks (21 of 21), and failed
electrical on what the first round's rerouting had left: 9 pins over the slow corner's slew
limit behind ``fanout4756`` (2.666 ns against 2.507 ns) and ``fanout12818`` driving 425.8 fF
against 300 fF. The second round's repair_design touched 6 nets and rerouted 2::

   fail slew/func/slow_1p08V_125C: 9 pins over; worst fanout4756/A 2.666 ns (at most 2.507), ANTENNA_20/A 2.665 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout12818/X 425.8 fF (at most 300)
   eco: 6 nets touched, wiring of 2 dropped

.. list-table::
   :header-rows: 1

   * - sign-off timing of
     - func setup slow / typ / fast (ns)
     - func hold slow / typ / fast (ns)
     - shift hold slow / typ / fast (ns)
     - fails
   * - base3, routed
     - +0.038 / +3.646 / +4.041
     - +0.174 / +0.076 / +0.016
     - -0.553 / -0.558 / -0.538
     - slack, electrical (fanout), clocks (slew)
   * - base3/eco1
     - +0.170 / +3.656 / +4.048
     - +0.174 / +0.093 / +0.052
     - +0.092 / +0.033 / +0.000
     - electrical (slew, capacitance)

The shift hold at the fast corner after the first round is +0.0001 ns, on the scan hop from
``core.spi.req_addr[2]`` to ``core.registers.command_addr[5]``: flow/eco.tcl mends the other
modes' hold misses only below zero, so it leaves no margin there. The whole run below gives the
final figures.

Hold paths
----------

The least hold slack of each mode at the fast corner, from sign-off's reports of the whole
run (timing/MODE/fast_1p32V_m40C/hold.rpt):

.. list-table::
   :header-rows: 1

   * - mode
     - slack (ns)
     - path
     - what sets it
   * - shift
     - +0.000
     - ``core.spi.req_addr[2]`` to ``core.registers.command_addr[5]/SCD``
     - a scan hop straight from Q to SCD. The SPI flip-flops take the test clock through
       ``core.spi_clock_mux`` and see it at 1.168 ns, the register file at 1.458 ns, so the
       hop has 0.29 ns of skew against 0.128 ns of clock-to-output; flow/eco.tcl's delay
       cells stop at zero, as it mends other modes' misses only below zero
   * - shift
     - +0.000, +0.004
     - ``core.spi.req_addr[0]`` to ``command_addr[6]``, ``core.spi.data_out[1]`` to
       ``count_queue_drops.count[11]``
     - the same hops from the SPI flip-flops into the register file
   * - func, mbist
     - +0.052
     - ``core.matcher.records.shadow_count_q[7]`` to ``rec_fifo``'s data input
     - the SRAM's own hold requirement at its data inputs, against a register near the macro;
       the flow repairs to 0.1 ns at global route, and extraction takes about 0.05 ns of it

Whole run
---------

``make signoff-views FLOW_VARIANT=base3 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on the views
of base3/eco2 (sign-off 1.6d, 128 minutes, own checks beside it for 41 minutes)::

   SIGNOFF FAIL satuna (not signed off): 28 passed; failed: rebuilt; open: routing; not applicable: frozen, levels, faults, record

rebuilt failed on the order of the fast Liberty model's timing groups (fixed in
flow/views/timing_model.tcl after the run, not rerun); routing is open on the 'tool:' row of
the bond-pad ports. drc without the extra rules counted 0 markers (back end: only the noted
Pad.fR markers of the kit's bond pads), lvs 30 of 30, ir 6.17 mV (0.51%) on VDD and 5.96 mV
on VSS, power 84.39 mW over the virus run's imaging window (pads 18.95 mW), utilization 57.2%,
62,568 placed cells, die 8,045,654 um2. Own checks: scan-shift, xcheck, power-compare,
floorplan-targets, clock-targets, signal-layers, ir-maps and check-views pass; review-timing
fails on the built tree only. The stage times are in runs/stage_times_base3.txt (313.5
minutes of serial steps from synthesis to the verdict, with the floorplan's stages of an
earlier session counted). The extra rules in full (signoff/satuna_extra_rules.toml) had not
ended when the session closed.
