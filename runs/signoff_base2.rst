Sign-off of run base2
=====================

Run ``base2`` (flow variant ``base`` under build/flow) is the frozen RTL (commit 2e802c1)
built from synthesis with the flow of commit 0fae458: scan swap and stitching, the clock tree with the result bus clocking of
runs/result_clock.rst, global route with 0 overflow, detailed route with 0 violations after
two rounds of antenna repair (62, then 3 violations), fill cells and the final report. The
routed database was judged by ``signoff run`` in groups, each with its own ``--out``, while
the GDS was being streamed: timing, logic, layout and gatesim on the routed database, then
crossings again after its configuration was mended.

Before the ECO
--------------

.. list-table::
   :header-rows: 1

   * - group
     - checks
     - verdict
   * - timing (``build/signoff/base-timing``)
     - parasitics, corners, exceptions, constrained, sdc pass; slack, clocks, electrical fail
     - FAIL
   * - logic (``base-logic``)
     - size, structure, equiv, rtl pass; crossings failed 12 of 13 (mbist mode)
     - FAIL
   * - crossings (``base-crossings``, configuration mended)
     - 14 of 14
     - pass
   * - layout (``base-layout``)
     - antenna, placement, power, grid, macros, ir pass; routing 4 of 5
     - FAIL
   * - gatesim (``base-gatesim``)
     - 22 of 22, memory BIST included, on the synthesized and the final netlist
     - pass

The timing check read these misses::

   fail setup/func/slow_1p08V_125C: -1.2453 ns (at least 0), core.registers.cfg_min_shadow[5]$_DFFE_PN0P_/Q to core.registers.status[4]$_DFF_PN0_/D; 384 of 12478 endpoints miss, by 154.6 ns in all
   fail hold/shift/slow_1p08V_125C: -0.34163 ns (at least 0), core.spi.req_addr[4]$_DFFE_PN0P_/Q to core.matcher.projector.high[9]$_SDFFE_PP0P_/SCD; 3 of 18246 endpoints miss, by 0.6918 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.29403 ns (at least 0), core.spi.req_addr[4]$_DFFE_PN0P_/Q to core.matcher.projector.high[9]$_SDFFE_PP0P_/SCD; 9 of 18246 endpoints miss, by 0.8401 ns in all
   fail slew/func/typ_1p20V_25C: 319.86 ps (at most 150), core.matcher.queue_y[1][2]$_DFFE_PP_/CLK; 1 of 5781 pins over
   fail capacitance/func/slow_1p08V_125C: 21 pins over; worst fanout2868/X 381.3 fF (at most 300), core.matcher.proj_table.macro/A_DOUT[42] 126.1 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_core.spi.ack_sync.clk/X 16 (at most 8)

Setup at the slow corner was -1.245 ns against +0.189 ns in the flow's view after global
route. The worst path runs from a configuration register whose output drives 316 fF through
a 1.47 ns edge, and through a ``sg13g2_buf_1`` that drives 381 fF. The flow's estimates from
global route read these long nets lighter than sign-off's extraction, whose slow corner also
adds 12% to every capacitance; the factor between the two was not measured net by net. The slew limit of 1.5 ns and the margins of 20% in the flow removed
every slew miss of the earlier layout (85 pins), but not these capacitance misses. The shift
mode hold misses run from SPI flip-flops, which shift mode clocks from ``pix_clk`` through the
test clock mux, into pixel flip-flops; the flow times the SPI flip-flops on ``spi_clk`` only.
The port skew of ``pix_clk`` passed at every corner (largest spread 0.748 ns, against
0.5 ns either side of the mean), and so did the result bus window.

Other figures: IR drop 5.80 mV (0.48%, limit 1.6%) at 79.96 mW of virus-run power (typical
corner, pads 17.66 mW of it); utilization 56.9% with 61,861 placed cells; wire length
3.65 m; clock insertion 2.68 ns (slow), 1.22 ns (fast).

The routing check fails on ``top_layer`` alone::

   fail top_layer: 54 nets above Metal5: mbist_done on TopMetal2 at 105.000 1417.000 um, ...

Each of those shapes is a chip port, which the pad ring puts on the kit's bond pad
(``bondpad_70x70``, TopMetal2). No signal or clock net has a routed wire above Metal5: the
project's check ``make signal-layers`` counts every routed wire by layer (Metal1 409,298,
Metal2 1,517,894, Metal3 716,962, Metal4 189,450, Metal5 85,398 shapes, none above) and
fails when the limit is set to Metal4. The item stands in signoff/pending.

First ECO (variant base_eco)
----------------------------

flow/eco.tcl read sign-off's parasitics of the slow and fast corners and the hold misses of
every mode from the timing run above (variant ``base_eco``)::

   eco: worst setup slack -1.245 ns, worst hold slack 0.006 ns
   eco: 243 slew and capacitance violations
   eco: 9 hold misses in sign-off's other modes
   eco: 9 hold misses of sign-off's other modes mended with a delay cell
   eco: core.matcher.queue_y\[1\]\[2\]$_DFFE_PP_/CLK buffered, 423 um from its clock buffer
   eco: clock net clknet_0_core.spi.ack_sync.clk with 16 loads split under 2 buffers
   eco: 396 nets touched, wiring of 347 dropped

repair_design and repair_timing resized 43 cells and added hold buffers; the detailed route
of the touched nets ended with 0 violations, and so did the route after antenna repair.
Sign-off of the patched database (``eco-timing``, ``eco-logic``, ``eco-layout``,
``eco-gatesim``, with ``-D chip=build/chip-eco``):

.. list-table::
   :header-rows: 1

   * - item
     - before the ECO
     - after round 1
   * - setup, func slow
     - -1.245 ns, 384 endpoints, TNS -154.6 ns
     - -0.053 ns, 3 endpoints, TNS -0.093 ns
   * - hold, shift fast
     - -0.294 ns, 9 endpoints
     - -0.049 ns, 2 endpoints
   * - hold, func slow / typical / fast
     - 0.172 / 0.099 / 0.006 ns
     - 0.172 / 0.099 / 0.051 ns
   * - clocks
     - 18 of 21 (slew 320 ps)
     - 21 of 21 (slew 80 ps)
   * - electrical
     - 10 of 28 (21 capacitance pins, 1 fanout)
     - 19 of 28 (10 SRAM outputs at slow)
   * - result bus setup / hold, slow
     - 1.277 / 0.177 ns
     - 1.277 / 0.173 ns
   * - result bus setup / hold, fast
     - 0.416 / 2.081 ns
     - 0.416 / 2.077 ns
   * - logic, gatesim
     - crossings failed in mbist mode
     - size, structure, equiv, rtl, crossings, gatesim (22 of 22) pass

The SRAM outputs that remain (``proj_table`` A_DOUT[22] at 86.7 fF against 64 fF) are macro
pins, which repair leaves alone.

The routing check of this database failed as well, with 15,086 Metal2, 3,182 Metal3 and
1,222 Metal4 minimum-area markers and 15 Metal2 spacing markers: flow/eco.tcl wrote the
database after extract_parasitics, which drops the router's patches, and a second round on it
stopped at non-orthogonal wires (DRT-1010). Its timing figures above stand for its cells and
wires, but the database is not used further.

Second ECO (variant base_eco1)
------------------------------

The ECO was run again from the routed database of run base2 and the same sign-off timing run,
with four changes: the database is written before extraction; each macro output over its
capacitance limit gets a buffer beside its pin; each other-mode hold miss gets as many delay
cells as it needs (about 0.25 ns each at the fast corner) with 0.1 ns to spare; and setup is
repaired to a margin of 0.15 ns instead of 0.05 ns::

   eco: worst setup slack -1.245 ns, worst hold slack 0.006 ns
   eco: sign-off's timing checks that fail: slack electrical clocks
   eco: 12 hold misses of sign-off's other modes mended with a delay cell
   eco: core.matcher.queue_y\[1\]\[2\]$_DFFE_PP_/CLK buffered, 423 um from its clock buffer
   eco: core.matcher.proj_table.macro/A_DOUT[42] buffered beside the macro
   eco: clock net clknet_0_core.spi.ack_sync.clk with 16 loads split under 2 buffers
   eco: 437 nets touched, wiring of 370 dropped

Eighteen SRAM outputs were buffered. Detailed route and antenna repair ended with 0
violations. Sign-off of this database (``eco1-timing``, ``eco1-logic``, ``eco1-layout``,
``eco1-gatesim``, ``-D chip=build/chip-eco1``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - func, mbist
     - +0.092 / +0.712 / +0.416
     - +0.171 / +0.099 / +0.020
   * - shift
     - +2.380 / +5.513 / +7.216
     - +0.127 / +0.052 / +0.008

slack passed 60 of 60 items with no negative slack anywhere; clocks (21 of 21), sdc,
constrained, exceptions, corners and parasitics pass. electrical fails on two SRAM outputs at
the slow corner only::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst core.labels.parent_shadow.macro/A_DOUT[8] 65.42 fF (at most 64), core.matcher.proj_table.macro/A_DOUT[45] 65.38 fF (at most 64)

These two were within their limit before the ECO and went over with its rerouting; a second
round would buffer them. size, structure, equiv, rtl and crossings pass. The own checks on
this database: scan-shift passes (chain 0 2,887 shifts, chain 1 2,888), signal-layers
passes (62,082 routed nets, none above Metal5), review-timing passes at both corners
(spi_miso 46.869 / 6.576 ns slow, 51.390 / 2.513 ns fast; result bus 1.277 / 0.173 ns slow,
0.416 / 2.077 ns fast; SRAM input hold 0.171 ns slow, 0.042 ns fast), and xcheck fails on
``scan_out[1]`` (signoff/pending).

``make clock-targets`` on this database (own extraction, one corner a session)::

   clock-targets: registers  5707 pins, insertion 2.099 to 3.058 ns, mean 2.421 ns, spread 0.959 ns
   clock-targets: macros        9 pins, insertion 2.257 to 2.677 ns, mean 2.442 ns, spread 0.421 ns
   clock-targets: registers  5707 pins, insertion 0.988 to 1.655 ns, mean 1.170 ns, spread 0.667 ns
   clock-targets: macros        9 pins, insertion 1.055 to 1.336 ns, mean 1.181 ns, spread 0.281 ns

(slow, then fast). The two synchronizer first stages of the reset wrappers have no timed
check on their clock pins and are left out of these figures.

The layout group on this database passes placement, antenna, grid, macros, power and ir
(5.80 mV, 0.48%, at 79.97 mW); routing fails on top_layer alone, and its router markers of
the first ECO are gone. gatesim passes 22 of 22 on its netlist. Not run on this database at
this commit: its GDS (still streaming), drc and lvs.

DRC of the GDS before the ECO
-----------------------------

``signoff run --only decks`` on the GDS of base2 before the ECO (``base-decks``, 4 cores)
spent 85 minutes comparing the GDS with the database, then ran the kit's decks. At this
commit the density deck had finished (46 minutes) with 16 markers, all metal windows::

   M2Fil.h 14.014 (1600.000,400.000) - (2400.000,1200.000)
   M3Fil.h 17.969 (1600.000,400.000) - (2400.000,1200.000)
   M1Fil.h 17.375 (400.000,400.000) - (1200.000,1200.000)

Activ (37.6%, AFil.g, g2, g3) and GatPoly (GFil.g) pass. Three of the six parts of the extra
rules had finished with 0 markers. The main deck, the other extra parts and LVS (Magic
extraction) were still running.


IR maps
-------

``make ir-maps`` drew each rail's drop from sign-off's IR run of the routed database before
the ECO (virus run, typical corner, fed at the supply pads)::

   ir_map: VDD (power), 513788 pins, worst 5.80 mV (0.48%) at 2194.6, 487.6 um on FILLER_28_3789/VDD, mean 3.12 mV, limit 19.2 mV
   ir_map: VSS (ground), 513779 pins, worst 5.71 mV (0.48%) at 2158.3, 574.6 um on FILLER_52_3714/VSS, mean 3.09 mV, limit 19.2 mV

.. image:: ../doc/img/ir_vdd_base2.png

.. image:: ../doc/img/ir_vss_base2.png

The worst drop lies in the middle of the south half of the core, farthest from the west,
east and north supply pads; the south edge has no core supply pad.
