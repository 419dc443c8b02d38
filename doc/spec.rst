========================
Satuna-CSE specification
========================

Satuna-CSE screens the image of one 2,048-pixel detector module of a multispectral
pushbroom imager for cloud and cloud shadow. Six chips serve one payload. Each chip
calibrates six bands per pixel, flags cloud and shadow pixels with ratio tests, labels the
connected cloud and shadow components in one pass, measures each component and projects
each closed cloud along the sun vector to find its shadow. It sends a 2-bit class mask for
every pixel and a stream of component records on an 8-bit result bus. The chip is built in
IHP SG13G2 with the kit's standard cells, single-port SRAMs and I/O cells, and runs at
100 MHz.

What you see at the ports and registers is defined in the Satuna-CSE interface.

Design
******

A pixel arrives every three cycles as six 12-bit samples, two per cycle. A line of 2,048
pixels therefore takes exactly 6,144 cycles, and lines can follow each other with no gap. No
unit can stall the sample bus, so each unit sustains one pixel per three cycles for any
mask. The worst masks are a maze that merges at every other pixel (the most that
8-connectivity allows), a staircase that chains equivalences along a whole line, and
isolated dots that open and close 512 components a line. A frame holds up to 4,096 lines,
so x is 11 bits and y is 12 bits.

The data flows through six units in the pixel domain:

.. list-table::
   :header-rows: 1
   :widths: 18 22 34 26

   * - Unit
     - Module (instance)
     - Job
     - Rate
   * - Receiver
     - ``smp_rx`` (``receiver``)
     - Registers the bus at the pads, assembles band pairs, counts pixels, lines and
       frames, flags marker errors
     - one band pair a cycle
   * - Calibration
     - ``calib`` (``calibration``)
     - Gain and offset per band, brightness temperature from ``bt_lut``
     - two bands a cycle
   * - Test array
     - ``test_array`` (``tests``)
     - ``NUM_UNITS`` ratio-test units give the cloud and shadow bits
     - one pixel per three cycles
   * - Labeler
     - ``labeler`` (``labels``)
     - Single-pass 8-connected labeling and features of both planes
     - one pixel per three cycles, any mask
   * - Shadow match
     - ``shadow_match`` (``matcher``)
     - Ids, component records, cloud projection and matching
     - one sweep of ``proj_table`` a line
   * - Result bus
     - ``res_tx`` (``transmitter``)
     - Mask packing, markers, record FIFO, arbiter, forwarded clock
     - one byte a cycle

The control unit (``spi_slave`` and ``reg_file``) connects the SPI port to the registers,
and ``mbist`` tests the nine SRAMs. ``NUM_UNITS`` was planned at 6 and is set to 4, the value
nearest 32,000 cells after the first synthesis (section Sizes and margins).

The class bits of a pixel leave the test array eleven cycles after its last band pair is
sampled at the pads (section Front end). They go both to the labeler and to the mask packer
of the result bus, so mask bytes never wait for labeling. When a component closes, by the
rule of the Satuna-CSE interface, section Records, the labeler hands its box, count and
temperature to the shadow match. The shadow match gives the component its id and record,
and adds a match record when a sweep pairs a cloud with its shadow. The result bus sends
mask bytes first, one every 12 cycles, and fills the other cycles with record bytes.

Clocks, modes and resets
************************

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``pix_clk``
     - port ``pix_clk``, forwarded by the front end
     - 10 ns (func, mbist), 40 ns (shift)
     - all registers outside the SPI slave
   * - ``spi_clk``
     - port ``spi_sclk``
     - 100 ns
     - the SPI slave
   * - ``res_clk``
     - generated on output port ``res_clk`` from ``pix_clk``
     - as ``pix_clk``
     - the result bus at the receiver

All clocks have 0.3 ns of setup and 0.05 ns of hold uncertainty. In test mode the clock mux
(``wrap_clock_mux``) clocks the SPI registers from ``pix_clk``, so all registers share one
scan clock.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - What is timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_en`` = 0
     - imaging at 100 MHz
   * - ``shift``
     - ``test_mode`` = 1, ``mbist_en`` = 0, ``scan_en`` free
     - scan shift and capture at 25 MHz
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_en`` free
     - memory BIST at 100 MHz, and ``mbist_en`` into its synchronizer

Crossings
=========

All crossings are bounded with ``set_max_delay`` of 10 ns and ``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``req_toggle`` and its held address and data
     - ``spi_clk``
     - ``pix_clk``
     - two-flop synchronizer on the toggle, data held until the next request
   * - ``ack_toggle`` and its held read data
     - ``pix_clk``
     - ``spi_clk``
     - two-flop synchronizer on the toggle, data held until the next request
   * - ``rec_hold``
     - board
     - ``pix_clk``
     - two-flop synchronizer (``wrap_sync2``)
   * - ``mbist_en``
     - tester
     - ``pix_clk``
     - two-flop synchronizer (``wrap_sync2``)
   * - ``rst_n`` release
     - board
     - ``pix_clk``
     - reset synchronizer (``wrap_reset_sync``)
   * - ``spi_cs_n``
     - board
     - ``spi_clk``
     - asynchronous reset of the SPI shifter, release timed as recovery and removal

``spi_cs_n`` changes synchronously with ``spi_sclk`` at the pins, so its release is timed
against ``spi_clk`` and needs no synchronizer. A synchronizer could not be used there in any
case, because ``spi_sclk`` runs only inside a frame.

Resets
======

The chip has three resets. Each can occur alone, in mid-traffic, and the table gives what
each one does by itself.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` low
     - All registers, the imaging pipeline, label and projection bookkeeping, the record
       FIFO and the SPI shifter. It asserts at once and is released two ``pix_clk``
       edges after ``rst_n`` rises.
     - SRAM contents. ``bt_lut`` keeps its entries. The other tables are never read before
       they are written again.
   * - Soft reset
     - The receiver, calibration, test array, labeler, shadow match and result path, for
       one cycle, as the section Control describes.
     - The register file, the LUT, STATUS, the counters and the SPI domain. Register access
       stays open, so the write that caused the reset and any later one land.
   * - ``spi_cs_n`` high
     - The SPI shifter, bit counter and output shifter, at once.
     - The pixel domain, all registers, and a request already handed to the pixel domain.

A reset of the pixel pipeline, by ``rst_n`` or by soft reset, has these further effects:

* The receiver ignores the sample bus until the next ``smp_frame`` cycle.
* The label high-water counter restarts at zero, so no label is taken from a stale free
  list.
* The projection table is emptied, so no stale entry of ``proj_table`` is read.
* The result path drops a partly sent record and sends marker 0x80 before any further
  record byte.

No port accepts a transfer while the logic behind it is in reset. The sample bus is
accepted again from the first frame marker after the reset ends, and a frame marker in the
first cycle after the reset is accepted. The result bus carries idle cycles while the
result path is in reset. The SPI port waits after ``rst_n`` and between frames as the
Satuna-CSE interface, section SPI frame, states.

In test mode each reset wrapper passes the ``rst_n`` pad straight through and blocks
``spi_cs_n`` and the soft reset, so that shifting never resets a chain.

Tables and slots
****************

The nine SRAMs are the kit's single-port macros with BIST ports. Each macro sits behind a
wrapper that captures its read data in a register beside the macro pins. A read presented
in cycle k is therefore in the read register during cycle k+2, and a write presented in
cycle k takes place on the edge that ends cycle k.

.. list-table::
   :header-rows: 1
   :widths: 20 28 30 22

   * - Instance
     - Macro (RM_IHPSG13_1P\_...)
     - Holds
     - Accesses
   * - ``bt_lut``
     - 256x16_c2_bm_bist
     - brightness temperature by thermal code
     - one read a pixel, SPI access in free cycles
   * - ``row_buf``
     - 1024x64_c2_bm_bist
     - last line's labels, 2 pixels x 2 planes x 16 bits a word
     - one read and one write per two pixels
   * - ``parent_cloud``, ``parent_shadow``
     - 1024x16_c2_bm_bist
     - parent label, or for a root its count of previous-line runs, flags, free list
     - slots 0, 1, 2
   * - ``feat_cloud``, ``feat_shadow``
     - 1024x64_c2_bm_bist
     - box (46 bits) and pixel count (18 bits)
     - slots 0, 1, 2
   * - ``cloud_stat``
     - 1024x32_c2_bm_bist
     - cloud-top temperature in bits 15:0. Bits 31:16 are written as zero and only memory
       BIST reads them.
     - slots 0, 1, 2
   * - ``proj_table``
     - 512x64_c2_bm_bist
     - pending projections, unmatched shadows and the closures of the last two lines
     - sweeps, inserts and removals, one access a cycle
   * - ``rec_fifo``
     - 512x32_c2_bm_bist
     - component records
     - alternating write and read

Table slots
===========

Each parent, feature and ``cloud_stat`` table has three fixed slots in the three cycles of
each pixel:

.. list-table::
   :header-rows: 1

   * - Slot
     - Cycle
     - Use
     - Accesses a line
   * - 0
     - 3p
     - lookup for pixel p entering the window
     - 2,048
   * - 1
     - 3p+1
     - write-back of pixel p-1, four cycles after its lookup
     - 2,048
   * - 2
     - 3p+2
     - chain steps, releases, free list and closures
     - 2,048

A table therefore never sees two accesses in one cycle. Pixel p reads in cycle 3p, its data
is in the read register in cycle 3p+2, and its write-back is presented in cycle 3p+4. That
leaves cycles 3p+2 and 3p+3 for the compare and update, with the read register as the only
source in cycle 3p+2. The label loop cannot be pipelined further, because pixel p+1 reads in
cycle 3p+3. The roots of the W, NW and N neighbours and the current run's record are held
in registers, and forwarding registers cover the two writes in flight at each lookup.

All work of a line beyond its lookups and write-backs must fit in its 2,048 slot-2
accesses. The labeler counts the table cycles that each line's work needed, and the
LINE_CYCLES_MAX register keeps the largest. The slots give a table 6,144 cycles a line, so
the figure exceeds 6,144 only when a line's work did not fit, which also sets LINE_OVERRUN.
The section Labeler states the linking rule, the chain depth of the staircase and the
slot-2 use of each worst mask.

Units
*****

.. include:: spec/front_end.rst

.. include:: spec/labeler.rst

.. include:: spec/shadow_match.rst

.. include:: spec/result_bus.rst

.. include:: spec/control.rst

Sizes and margins
*****************

The figures in this section are derived from the kit's LEF and Liberty files or from the
numbers above. The timing figures come from a static timing model of each port path with
the kit's slow and fast Liberty (standard cells at 1.08 V and 125 C, and at 1.32 V and
-40 C, I/O cells at the same core voltages with 3.0 V and 3.6 V on IOVDD, SRAMs at 1.08 V
and 125 C, and at 1.32 V and -55 C), 5% derates early and late, and the clock uncertainty
above. That model has no wires and a four-buffer clock tree, so its figures are estimates.
The sizes of the die and core were derived from the trial netlist. Run base3 and its final
variant base3/eco2 have since measured many of these figures, and each measured figure below
names its run. The clean run of release 1.0 (run rel1) built the same databases and gave the
same figures.

Die and core
============

The south pad row keeps the old part's pad order and sets the die width. The IHP pad cell is
80 um wide and 180 um long, the corner cell is 180 um square, and the platform places a
70 um bond pad outside each pad and keeps a 70 um seal-ring offset to the die edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
     - Built (run)
   * - South pad row
     - 44 pads x 80 um, and a 10 um filler on each side of the four supply pads
     - 3,520 + 80 = 3,600 um
     - --
   * - Die width
     - pad row + 2 x (180 um corner + 70 um bond pad + 70 um seal ring)
     - 4,240 um
     - 4,240 um (base3)
   * - Core width
     - pad row less 55 um on each side for the core ring and its clearance
     - 3,490 um
     - --
   * - SRAM area
     - the nine macros of section Macro rows
     - 1.349 mm2
     - --
   * - Cell area
     - 48,508 logic cells after synthesis with 4 ratio units, with scan flops (run
       trial_netlist). The Satuna-CSE architecture, section Floorplan, estimated
       0.62 mm2 for 32,000 cells.
     - 0.755 mm2
     - 48,652 logic cells, 0.930 mm2 of placed cells (base3/eco2)
   * - Core area
     - (1.349 + 0.755) mm2 / 0.53 utilization
     - 3.97 mm2
     - 3.983 mm2 (base3/eco2)
   * - Core height
     - 3.97 mm2 / 3.489 mm
     - 1,138 um
     - --
   * - Die height
     - core + 2 x (55 + 180 + 70 + 70) um, rounded up to the flow's grid
     - 1,894 um
     - 1,897.56 um (base3)
   * - Die area
     - 4.24 mm x 1.894 mm
     - 8.03 mm2
     - 8,045,654 um2 (base3)

The 0.930 mm2 of run base3/eco2 is the area of all 62,568 placed cells, with the buffers of
the flow's repairs and the clock tree, while the 0.755 mm2 of the trial netlist counts its
logic cells alone. A dash marks a size that no run records.

Utilization counts the macros with the cells, as the flow's floorplan does. The cells of the
trial netlist fill 0.755 / (3.97 - 1.349) = 29% of the core area that the macros leave free,
which leaves room for the label logic in the channel and for the grid's via stacks. The
placed cells of run base3/eco2 fill 0.930 / (3.983 - 1.349) = 35% of it. Utilization is
53.32% at the floorplan (base3) and 57.2% routed (base3/eco2).

The flow computes the width from the pad list and keeps the core at the 302 rows (1,141.56 um)
that 53% utilization of the frozen netlist gave, so the die stays 4,240 x 1,897.56 um as the
netlist grows, and its utilization at the floorplan is reported beside it. The other edges have room to spare. The west and east pad rows have
1,894 - 2 x 320 = 1,254 um between the corners, against 960 um for the twelve west pads and
800 um for the ten east pads. The rows of the floorplan stack up to 336.46 + 190 + 191.34 +
330 = 1,047.8 um of the 1,138 um core height, which leaves 90 um for the channel and the
south band to grow. The die of run base3 is 1,897.56 um tall, so its side pad rows have
1,897.56 - 640 = 1,257.56 um between the corners.

Macro rows
==========

The macro sizes are those of the kit's LEF.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Instances
     - Row
   * - 1024x16
     - 236.8 x 336.46
     - ``parent_cloud``, ``parent_shadow``
     - north
   * - 1024x64
     - 784.48 x 336.46
     - ``row_buf``, ``feat_cloud``, ``feat_shadow``
     - north
   * - 1024x32
     - 416.64 x 336.46
     - ``cloud_stat``
     - north
   * - 512x64
     - 784.48 x 191.34
     - ``proj_table``
     - second
   * - 512x32
     - 416.64 x 191.34
     - ``rec_fifo``
     - second
   * - 256x16
     - 236.8 x 118.78
     - ``bt_lut``
     - south band

The north row holds 2 x 236.8 + 3 x 784.48 + 416.64 = 3,243.68 um of macros. With five
gaps of 25 um and about 60 um at each end it fills the 3,490 um core width. The macros then
lie at these x positions from the west core edge:

.. list-table::
   :header-rows: 1

   * - Instance
     - x (um)
   * - ``parent_cloud``
     - 60.0 to 296.8
   * - ``parent_shadow``
     - 321.8 to 558.6
   * - ``row_buf``
     - 583.6 to 1,368.08
   * - ``feat_cloud``
     - 1,393.08 to 2,177.56
   * - ``cloud_stat``
     - 2,202.56 to 2,619.2
   * - ``feat_shadow``
     - 2,644.2 to 3,428.68
   * - ``proj_table`` (second row)
     - 2,202.56 to 2,987.04
   * - ``rec_fifo`` (second row)
     - 3,012.04 to 3,428.68

The second row is 784.48 + 25 + 416.64 = 1,226.12 um wide, exactly the span of
``cloud_stat`` and ``feat_shadow``. Its 2,140 um west of ``proj_table`` stay open, so the
front-end signals reach the channel there.

SRAM read and hold
==================

The kit's Liberty gives these figures for 0.1 ns slews at the clock and data pins and a
10 fF load on the read data:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to output, slow (ns)
     - Clock to output, fast (ns)
     - Hold address / data, slow (ns)
     - Hold address / data, fast (ns)
   * - 1024x16
     - 7.19
     - 2.64
     - 0.85 / 0.68
     - 0.34 / 0.25
   * - 1024x32
     - 7.32
     - 2.69
     - 0.85 / 0.85
     - 0.34 / 0.32
   * - 1024x64
     - 7.35
     - 2.70
     - 0.85 / 0.99
     - 0.34 / 0.37
   * - 512x64
     - 6.48
     - 2.37
     - 0.85 / 0.99
     - 0.34 / 0.37
   * - 512x32
     - 6.45
     - 2.36
     - 0.85 / 0.85
     - 0.34 / 0.32
   * - 256x16
     - 5.06
     - 1.86
     - 0.85 / 0.68
     - 0.34 / 0.25

Over the Liberty's range of slews and loads the clock-to-output spans 7.0 to 7.4 ns for the
1024-word macros, 6.3 to 6.6 ns for the 512-word ones and 4.9 to 5.2 ns for the LUT at the
slow corner. Setup on address and data is negative (-0.5 to -0.8 ns), and at most
0.45 ns on the enables.

A read is captured by the wrapper's read register with no logic in between. For the
1024x64 macro at the slow corner the budget is 10.0 ns less 0.3 ns of uncertainty, 7.68 ns
of derated clock-to-output and 0.33 ns of scan-flop setup, which leaves 1.69 ns for the
wire to the read register. The 512-word macros leave 2.6 ns and the LUT 4.1 ns. Compares
and muxes on read data happen in the cycle after the read register, and the macros are not
clocked early.

Hold binds at the slow corner here, not at the fast one. A scan flop beside the macro
reaches its pins after about 0.35 ns, so each address input needs about 0.55 ns of added
delay at the slow corner and each data and mask input of a 64-bit macro about 0.75 ns. At
the fast corner the deficits are 0.25 and 0.31 ns. Logic drives the address, data, mask
and enables of the functional port and the address, data and enables of the BIST port,
1,339 pins on the nine macros. The 368 BIST mask pins are tied high in the wrappers and
need no delay. The delay cells are counted in the cell area above.

The routed database of run base3/eco2 meets SRAM input hold with +0.174 ns at the slow
corner and +0.052 ns at the fast corner (review-timing). The fast-corner figure, at the
data inputs of ``rec_fifo``, is the least hold margin of mode func. On the built tree of
run base3 the same check failed with -0.247 ns (slow) and -0.118 ns (fast) at
``row_buf``'s data inputs, because hold repair after the tree stopped short, and repair at
global route mended it.

Output pads
===========

All outputs are specified for a 10 pF board load. The kit's Liberty gives these delays
from the core pin to the pad into 10 pF, for input slews of 0.1 to 0.33 ns:

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Outputs
     - Slow, rise / fall (ns)
     - Fast, rise / fall (ns)
     - Transition, slow (ns)
   * - ``sg13g2_IOPadOut16mA``
     - ``res_data``, ``res_valid``, ``res_kind``, ``res_clk``, ``scan_out``,
       ``mbist_done``, ``mbist_fail``
     - 4.27 to 4.36 / 4.05
     - 1.84 to 1.94 / 1.50
     - 3.8
   * - ``sg13g2_IOPadOut30mA``
     - ``spi_miso``
     - 4.11 to 4.21 / 3.91
     - 1.83 to 1.92 / 1.46
     - 2.5

The transitions are from 10% to 90%. Note that 10 pF exceeds the ``max_capacitance`` that
the Liberty gives each output pad (2.1 pF for the 16 mA pad and 2.6 pF for the 30 mA pad at
the slow corner), although the delay tables reach 15 pF and 30 pF. The board load is
therefore held to the range of the delay tables instead. The BIST status outputs use the 16 mA
pad as well, because the 4 mA pad takes 8.6 ns into 10 pF at the slow corner, more than a
cycle of the BIST clock.

The input pad ``sg13g2_IOPadIn`` takes 0.13 ns to rise and 0.68 to 0.86 ns to fall at the
slow corner (0.05 and 0.30 ns at the fast corner). Its falling edge is the later one, which
matters for the result bus below.

Sample bus
==========

The sample bus is registered by port registers that are the first flops after the pads,
timed against ``pix_clk`` at the pins with an input delay of 4.5 ns maximum and 1.0 ns
minimum. Setup has 4.7 ns of slack at the slow corner and 5.0 ns at the fast corner in the
model. No routed figure of the sample bus is recorded for run base3/eco2. For
hold, the data and the clock pass through the same pad type, so the slack is about 0.95 ns
less the insertion delay of the clock tree from the ``pix_clk`` pad to the port registers.
A tree of up to about 0.9 ns meets hold with no help. A longer one is met with delay cells
on the 27 input paths, not with a short clock branch, because signoff holds the port
registers within 500 ps of the mean clock arrival.

Result bus window
=================

The receiver samples the result bus on the rising edge of ``res_clk``, with 5.0 ns of setup
and 1.0 ns of hold at the pins. The data must therefore change between 1.0 and 5.0 ns after
each rising edge of ``res_clk``.

A same-edge launch cannot meet this window. The 16 mA pad into 10 pF takes about 1.8 ns at
the fast corner and 4.3 ns at the slow corner, so delay that fixes hold at the fast corner
grows about 2.3 times at the slow corner and breaks setup. The result registers are
therefore clocked on the falling edge of ``pix_clk``, and ``res_clk`` leaves through a
clock gate, a delay chain of ``sg13g2_dlygate4sd3_1`` cells, and the same pad type and load
as the data. The half period does not scale with the corner, and the pad delays of data and
clock largely cancel. What remains is the chain, the flop and the input pad, whose fall is
0.6 ns slower than its rise at the slow corner.

The timing model gives these figures. The slacks include the 5% derates and the clock
uncertainty, and the nominal window includes neither.

.. list-table::
   :header-rows: 1

   * - Chain stages
     - Data changes after ``res_clk``, slow / fast, nominal (ns)
     - Setup slack, slow / fast (ns)
     - Hold slack, slow / fast (ns)
   * - 3
     - 3.8 to 4.2 / 4.2 to 4.6
     - -0.10 / -0.19
     - 2.15 / 2.94
   * - 5
     - 2.7 to 3.1 / 3.7 to 4.2
     - 0.96 / 0.27
     - 0.98 / 2.43
   * - 6
     - 2.1 to 2.5 / 3.5 to 3.9
     - 1.49 / 0.50
     - 0.39 / 2.18

The derates move each pad delay by about 0.2 ns in opposite directions for data and clock,
which is why three stages fail setup although the nominal window is met. The table assumes
that gate and registers take the clock at the same tree depth. The layout does not: the
result registers' clock inverters are moved up the tree so that their falling edge reaches
them at the mean arrival of the pixel clock (the port skew limit), each for its own register
so that the ten registers arrive together, and the gate taps the tree ahead of them with one
delay cell of its own, in front of the four cells in the wrapper. The registers sit over
their pads, far from the tree nets that arrive early enough, so each inverter and the
gate's delay cell take their net through a ``sg13g2_buf_8`` of their own beside the net's
driver: on a shared tree net, the long wire's antenna diodes count against the fanout limit,
and the split that repairs it delays a whole branch (run c3, runs/result_bus_1_1.rst).

Moving the gate's tap later by d at the slow corner moves it by about d / 2.3 at the fast
one, for tree buffers, ``sg13g2_buf_8`` stages and ``sg13g2_dlygate4sd3_1`` alike. Slow-corner
hold h and fast-corner setup s, the two sides that bind, therefore trade at that ratio, and
the best smallest slack is (h + 2.3 s) / 3.3. The tree stage places the tap by single-corner
timing of its own database at both corners, with an allowance for the move of each slack
to sign-off (the mean of runs rel1 and c3: -0.052, +0.166, +0.017 and +0.091 ns for slow
setup, slow hold, fast setup and fast hold). In trial r6 from c3's placement the tree stage
read 1.136 / 0.231 ns of setup / hold at the slow corner and 0.374 / 2.068 ns at the fast
one, and global route 1.180 / 0.234 and 0.371 / 2.106 ns; global route reads the slow
corner's hold 0.14 to 0.19 ns below sign-off.

.. list-table::
   :header-rows: 1

   * - Result bus at the pins (sign-off's slack)
     - Setup slack, slow / fast (ns)
     - Hold slack, slow / fast (ns)
   * - release 1.0, run rel1
     - 1.154 / 0.390
     - 0.287 / 2.123
   * - release 1.1 candidate, run c3
     - 1.274 / 0.428
     - 0.163 / 2.067
   * - release 1.1, run rel11
     - 1.067 / 0.346
     - 0.398 / 2.171

These margins also bound the duty cycle of ``pix_clk``. The data leave on the falling edge and
``res_clk`` on the rising one, so a high time shorter than 5.0 ns moves the data towards the
hold limit by the difference, and a longer one towards the setup limit, one for one. The
Satuna-CSE interface, section Pin timing, gives the bound of the released layout. In c3 the ECO's split of a tree net delayed the
forwarded clock by 0.214 ns at the slow corner and left 0.163 ns of hold; the cause and its
fix are in runs/result_bus_1_1.rst.

SPI timing
==========

SPI runs in mode 0 at 10 MHz at most, with an input delay of 40 ns and an output delay of
45 ns against ``spi_sclk`` at the pins. ``spi_mosi`` and ``spi_cs_n`` have 59.1 ns of
setup slack. Their minimum input delay is 0, so hold needs about 0.5 ns of delay cells
against the clock pad, mux and tree of the SPI domain.

``spi_miso`` changes on the rising edge of ``spi_sclk`` that samples the previous bit, and
the master samples it on the next rising edge. The path through the clock pad, clock mux,
tree, flop and the 30 mA pad into 10 pF takes 5.7 ns at the slow corner, against
100 - 45 = 55 ns, which leaves 49.0 ns of slack (52.2 ns fast). A falling-edge launch would
leave 50 - 45 - 5.7 - 0.3 = -1.0 ns. On the routed database of run base3/eco2,
``spi_miso`` has 47.51 ns of setup and 6.07 ns of hold slack at the slow corner, and
51.65 ns and 2.30 ns at the fast corner (review-timing).

Record budget
=============

The result bus carries one byte a cycle. Mask bytes have priority, and markers are single
cycles made outside the record FIFO.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles a line
   * - Line at full rate
     - 6,144
   * - Mask bytes (2,048 pixels, four a byte)
     - 512
   * - Line or frame marker
     - 1
   * - Left for record bytes
     - 5,631
   * - Record words (four bytes)
     - 1,407

A component record is three words, a match record one word and a frame summary two words
(the Satuna-CSE interface, section Records). The bus therefore carries up to 469 component
records a line. The isolated-dot mask gives 512 cloud components a line, which at the
default MIN_SIZE_CLOUD of 1 need 1,536 words, 129 more than the bus carries. Once the
512-word FIFO has filled, at least 43 records a line are therefore dropped whole and
counted. A MIN_SIZE_CLOUD of 2 removes all dot records.

Projection sweep
================

A search of ``proj_table`` for each closing component would need up to 512 x 512 =
262,144 reads a line in the isolated-dot case. Instead, the shadow match takes the closures
of a line in batches of two clouds and two shadows and sweeps the table once for each batch,
reading each of its 480 entries at most once, one a cycle. A line has at most four batches,
so the sweeps need at most 1,920 reads, and the whole line's processing ends well within its
6,144 cycles (section Shadow match, Processing time). Closures beyond eight clouds and
eight shadows in a line still get their records but no search, and are counted as queue
drops.

Power
=====

The power-virus run must draw more core power than sustained imaging. It keeps every SRAM
busy, toggles every sample bit except the two that carry the class, and merges at every
other pixel, which is the most that 8-connectivity allows. The table gives the estimate made
before the virus and workload runs gave their activity.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power at 1.2 V, 25 C
   * - SRAMs
     - the kit's read and write energies at the access rates of section Tables and slots
     - 43 mW
   * - SRAMs, bound
     - all macros written in each cycle
     - 60 mW
   * - Clock tree and flops
     - 5,000 to 8,000 flops (estimate) at about 31 fJ a cycle each, 21 fJ of it inside the
       flop and the rest in the tree
     - 15 to 25 mW
   * - Logic
     - virus activity with glitching in the multipliers
     - 10 to 40 mW
   * - Core total
     - virus
     - 70 to 125 mW

The grid is planned for 150 mW, which covers the top of this estimate with margin. At
1.2 V that is 125 mA on each rail. The output pads draw from IOVDD, not from the core
supply.

Run base3/eco2 measured these figures:

.. list-table::
   :header-rows: 1

   * - Testbench run
     - Core (mW)
     - Pads (mW)
     - Total (mW)
     - Check
   * - virus
     - 66.34
     - 18.95
     - --
     - power-compare
   * - workload (sustained imaging)
     - 56.85
     - 14.77
     - --
     - power-compare
   * - virus, over its imaging window
     - --
     - 18.95
     - 84.39
     - sign-off's power check

The virus draws 1.17 times the core power of imaging. Its 66.34 mW lie below the estimated
core total of 70 to 125 mW.

IR drop
=======

The limit is a static drop of 2% (24 mV at 1.2 V) per rail at 1.25 times power-virus
power. The drop scales with the current, so the limit at virus power is 2% / 1.25 = 1.6%,
or 19.2 mV per rail. It is shared out as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at virus power
   * - Core ring and pad connections
     - 3 mV
   * - TopMetal mesh across the core
     - 12.5 mV
   * - Metal5 stripes over the SRAMs, via stacks and Metal1 rails
     - 3.5 mV
   * - Total
     - 19 mV

The binding case is the south band, which switches hardest. Assume, to be safe, that the
whole core current at virus power, 49 mA (58.9 mW in run rel13's power-compare), is drawn in
the 330 um x 3,490 um band and fed from its west and east ends alone. Along the band each
rail has the core ring's 12 um of TopMetal2 and four or five of the mesh's 3.2 um TopMetal2
straps, at least 24.8 um at 0.0145 ohm a square, or 2.0 ohm from end to end. The drop at the
centre is then 0.049 A x 2.0 ohm / 8 = 12.5 mV. The upright TopMetal1 straps also bring
current into the band from the north side of the ring, so the true drop is lower. Between
TopMetal1 straps of one rail, 75.6 um apart, a Metal1 rail of 0.44 um (0.135 ohm a square)
adds under 0.1 mV, and a via stack with two cuts on each level from Metal1 to TopMetal1
(about 42 ohm) carries about 12 uA, 0.5 mV.

Sign-off's IR check of run rel13, at the virus run's imaging window and the typical corner,
gives 5.49 mV (0.457%) on VDD and 5.36 mV on VSS, against the limit of 19.2 mV.

Floorplan and power grid
************************

Floorplan
=========

Each macro keeps its pins on the edge that faces the logic it serves.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Content
   * - North row
     - Along the north core edge, orientation R0 (pins down), west to east:
       ``parent_cloud``, ``parent_shadow``, ``row_buf``, ``feat_cloud``, ``cloud_stat``,
       ``feat_shadow``. About 60 um stays free at each end so that signals from the upper
       west and east pads reach the logic. The 25 um gaps face no pins.
   * - Labeling channel
     - About 190 um under the north row. The label planes sit under their parent tables and
       the row buffer, and the feature logic under the feature macros.
   * - Second row
     - Orientation MX (pins up into the channel): ``proj_table`` under ``cloud_stat`` and
       ``feat_shadow``, ``rec_fifo`` east of it. The open part of the row carries the
       front-end data to the channel.
   * - South band
     - About 330 um along the pads: the receiver under the sample pads, calibration with
       ``bt_lut`` (R0, pins down) above it, the test array east of it, and mask packing and
       ``res_tx`` above the result pads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pads in order
   * - South, west to east (44)
     - IOVSS, ``smp_frame``, ``smp_line``, ``smp_valid``, ``smp_data[0]`` to
       ``smp_data[11]``, ``pix_clk``, ``smp_data[12]`` to ``smp_data[23]``, IOVDD,
       ``rec_hold``, IOVSS, ``res_valid``, ``res_kind``, ``res_data[0]`` to
       ``res_data[3]``, ``res_clk``, ``res_data[4]`` to ``res_data[7]``, IOVDD
   * - West, south to north (12)
     - VSS, VDD, VSS, VDD, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]``,
       ``scan_in[1]``, ``mbist_en``, ``mbist_done``, ``mbist_fail``
   * - East, south to north (10)
     - VSS, VDD, VSS, VDD, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       ``scan_out[0]``, ``scan_out[1]``
   * - North, west to east (4)
     - VDD, VSS at about a third of the width, VDD, VSS at about two thirds

The south row is the old part's pinout, so no core supply enters from the south. The
result pads and ``res_clk`` leave the core on the south edge straight below ``res_tx``.
Signals route on Metal1 to Metal5.

Clock tree
==========

The ``pix_clk`` tree has two parts, because the second row blocks Metal1 to Metal4 and
Metal5 runs across it, so no clock wire crosses the row upright over the macros. A branch
that the tree builder draws straight across the row is routed round one of its ends, and
in release 1.0 this spread the register arrivals over 1.375 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Content
   * - Register tree
     - Every ``pix_clk`` register outside the band below, from the pad through the tree
       builder's H-tree of ``sg13g2_buf_16``. Leaves hold at most seven registers, so that an
       SRAM clock pin hung on a leaf after the tree is built keeps the fanout limit of 8.
   * - Band tree
     - The registers of the labeling channel east of the second row's west end (922 in
       runs t4 and c3), below the buffer ``clock_band_tap``. The tap stands 20 um west of
       ``proj_table`` in the middle of the channel, and the tree builder builds the band's
       own tree from it along the channel.
   * - Band feed
     - The tap hangs on a net of the register tree whose driver lies west or north of the
       second row, so that its wire never crosses the row, followed by ``sg13g2_buf_8``
       stages (about 0.094 ns each at the slow corner) until the band's mean arrival lies
       0.1 ns after the mean of the other registers.

After the tree is built, each leaf buffer is sized to its load (``sg13g2_buf_4`` up to
45 fF, ``sg13g2_buf_8`` up to 90 fF, counting 3 fF a pin and 0.2 fF a micron of half
perimeter), since a leaf drives about 30 fF and the leaves' input and internal power was
about a third of the tree's. Registers that the tree builder hangs on a net one level short
of the leaves get one more buffer. The SRAM clock pins, the result bus registers' clock
inverters, the forwarded clock's gate and the test input of the SPI clock mux are then hung
on the register tree as the Result bus window and Scan sections describe. Such a sink more
than 150 um from its tree net's driver takes the net through a ``sg13g2_buf_8`` of its own
beside the driver, so that no tree net carries a long wire to a small gate: on one, detailed
routing's antenna diodes count against the fanout limit of 8, and the ECO's split that
repairs the fanout puts a buffer stage in front of the whole branch.

The band's lead of 0.1 ns serves the paths from the south half into the band, which run round
the row's ends or through the 25 um gap between ``proj_table`` and ``rec_fifo`` (1.3 ns of
repeaters on the worst), while paths out of the band kept over 0.8 ns of setup slack at
global route. The band's arrivals lie within 0.09 ns of each other, so the lead moves them
inside the window and does not widen it.

Every ``pix_clk`` register and SRAM clock pin must arrive within 0.5 ns at the slow corner
with sign-off's parasitics (``make clock-targets``). In run rel11, release 1.1's clean run,
they arrived from 2.158 to 2.438 ns (0.280 ns; the SRAM pins from 2.243 to 2.416 ns) at the
slow corner and from 0.964 to 1.127 ns at the fast one, against 1.375 ns at the slow corner
in release 1.0 and 0.496 ns in run c3. In c3 the ECO's split of one tree net, on which
antenna diodes had raised the fanout past 8, put 605 registers of the right half south of
the second row a buffer stage behind the rest; the private buffers above keep the long wires
to far sinks off shared tree nets. The earliest registers in rel11 are the result bus
registers (``res_data[3]``), and the right half south arrives about 0.08 ns after the left
half at global route.

Power grid
==========

The core ring runs inside the pad ring, 12 um wide, on TopMetal2 along the north and south
sides and on TopMetal1 along the west and east sides, and joins all six core supply pairs.
Two pairs sit at the south end of the west edge and two at the south end of the east edge,
beside the front end, and two on the north edge over the macro row. The mesh uses TopMetal1
upright and TopMetal2 across over the whole core, 3.2 um straps at a 75.6 um pitch for each
rail, with the two rails alternating 37.8 um apart (46 upright straps and about 15 straps
across for each rail). The south band has the same straps as the rest of the core, so
TopMetal2 covers under a tenth of it. Metal5 stripes cross each SRAM to reach its Metal4
supply pins (VDD!, VDDARRAY! and VSS!), and Metal1 rails run along the rows. The SRAMs block Metal1 to Metal4,
so via stacks in the channels compete with the label logic for room there. Hot spots are
cleared with straps, vias and spread clock buffers, never with a slower clock or a lighter
workload.

Test
****

Scan
====

All flops except the first stage of each synchronizer are replaced by scan flops. Two
balanced chains run from ``scan_in[1:0]`` to ``scan_out[1:0]``, stitched in placement
order, and no chain ends on a synchronizer's first stage. Scan shift and capture run at
25 MHz on ``pix_clk``. With ``test_mode`` high, the clock mux puts the SPI registers on
``pix_clk``, the reset wrappers pass ``rst_n`` straight through, and the clock gate of the forwarded
clock (``sg13g2_slgcp_1``) takes ``test_mode`` as its test enable.

In run base3/eco2 each chain holds 2,888 flops, and chain 0 shifts in 2,887 clocks because
of its ten falling-edge flops (scan-shift). Shift-mode hold at the fast corner has no margin
(+0.000 ns) on the scan hop from ``core.spi.req_addr[2]`` to
``core.registers.command_addr[5]``. The SPI flops see the test clock through the clock mux
0.29 ns before the register file does, and the ECO round adds a delay cell only where
sign-off's hold slack in shift mode is below zero.

Spare cells
===========

The chip carries spare cells so that a later functional change can be made in the metal
layers alone, on a base whose base layers are already made. The spares sit in islands of one
mix of cells, placed and fixed before global placement, spread over every standard-cell
region and denser where late changes are most likely. A metal-only ECO disconnects the
inputs that it needs from their tie nets and wires the island's cells into the logic. No
spare is in a scan chain, and none draws clock power until an ECO clocks it.

Mix
---

Every island holds the same 18 cells.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Cell
     - Count
     - Use in a late change
   * - ``sg13g2_inv_4``
     - 2
     - a polarity fix, or a repeater with one of the buffers
   * - ``sg13g2_buf_4``
     - 2
     - a repeater on a new net to a far island, a split of a net over its fanout, or the
       leaf buffer that clocks a spare flip-flop
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - a new term in an enable, a decode or a qualifier, and with inverters any function
   * - ``sg13g2_and2_2``, ``sg13g2_or2_2``
     - 1 each
     - the same without an extra inversion
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - a compare, a conditional inversion or a counter bit
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - an AND-OR or OR-AND term in one stage, for a changed enable or select
   * - ``sg13g2_mux2_2``
     - 1
     - a choice between the old and a new value, or a bypass
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a pipeline stage, a sticky flag or a one-bit state, with the reset of the release's
       registers
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold delay on a new path into an SRAM input, which needs 0.65 to 1.05 ns of hold at
       the slow corner, more than the island's buffers give

The inverters and buffers are the _4 size, whose 1.2 pF limit covers a wire from one island
to the next, and the two-input gates and the multiplexer the _2 size where the kit has one.
XOR, XNOR and OAI21 exist only at the _1 size. The flip-flop is the scan flip-flop with
reset that scan replacement puts in place of every register of the release, so a new
register has the same reset, timing and layout as its neighbours. The delay cell gives about
0.64 ns at the slow corner, so a new register behind the multiplexer meets an SRAM input's
hold without a new cell.

Ties
----

The 40 inputs of an island are tied low through five ``sg13g2_tielo`` cells of that island,
each driving at most eight inputs, since the kit's Liberty limits every output to a fanout of
eight. A flip-flop's data, scan data, scan enable, clock and reset are all tied low, so it is
held in reset with its output at 0 and its clock pin never toggles. The outputs are left open.
An input that an ECO takes is disconnected from its tie net, and a tie cell whose inputs are
all taken is left in place.

Metal-only ECOs
---------------

An ECO on this base changes wiring alone. It adds, removes, resizes and moves no cell, so the
timing and antenna repairs of the flow, which insert buffers, delay cells and diodes, are not
run in it. A new net whose antenna ratio is too high is mended in the metal layers, by
taking its last segment into the gate up on a higher metal. The ECO clears ``dont_touch``
on exactly the spares and tie nets that it uses, since OpenROAD refuses to connect or
disconnect a pin of a ``dont_touch`` cell, and it writes the list of the spares that it used.
Its sign-off configuration keeps placement in a ``frozen`` table against the base's final
database, with no exception, so a cell that changes fails it.

Islands
-------

An island is a block of three rows, about 35 um wide. Its cells are named
``spare.ISLAND.KIND_N`` (for example ``spare.c05r2.nand2_1``), its tie cells
``spare.ISLAND.tie_N`` and its tie nets ``spare.ISLAND.low_N``. The islands lie on a grid of
12 columns over the core width, about 291 um apart, in four rows: two in the south band, one
at the mid height of the second SRAM row west of ``proj_table``, and one in the labeling
channel. Further islands sit in the 60 um strips at the west and east ends of the north row,
and in the places where late changes are most likely:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Extra islands
   * - channel above the second row
     - four, at the midpoints of the grid's columns over ``proj_table`` and ``rec_fifo``
   * - transmitter and record path
     - one below the centre of ``rec_fifo``, one above the result bus pads
   * - labeler control
     - one at the west end of the second row, beside the label bookkeeping registers
   * - features and shadow match control
     - one in the channel under the east half of ``feat_cloud``, one below the centre of
       ``proj_table``
   * - SPI register file
     - one in the south band between ``bt_lut`` and the west end of ``proj_table``

The grid gives 44 islands where its places are free (the four places of the middle row over
``proj_table`` and ``rec_fifo`` are not), the strips 2 and the extra places 10, so the chip
carries 56 islands: 1,008 spare cells, 2.1% of the 48,700 logic cells of release 1.2, and 280
tie cells (2.6% with them), 20,626 um2 in all. An island is 34.56 um wide and three rows
(11.34 um) tall. A grid place that meets a macro, its halo or another island moves to the
nearest free place: in run r13a ``c04r1`` moved 23.6 um off ``bt_lut``, ``c07r2`` 18.2 um
off the island ``label``, and ``c07r3`` 16.3 um off the place of the clock band's tap
buffer. The farthest free site from an island's centre lies 237 um away, at the east core
edge beside ``rec_fifo`` (x 3,860 um, y 893 um).

Placement and checks
--------------------

flow/spare_cells.tcl places the islands after the power grid, with status FIRM (fixed) and
``dont_touch`` on every spare and tie cell and every tie net, so that global placement,
repair, the clock tree, the hold rounds, the timing ECO rounds and fill leave them as they
are. Scan stitching skips every cell named ``spare.*``. The creation step writes the list of
islands beside its database, and flow/check_spares.tcl fails unless the final database holds
every spare and tie cell of that list with the same master, location, orientation and
status, each input on a tie net of its own island and each output open. A spare that an ECO
used, named in the list that the ECO writes, is held to its master, place, orientation and
status alone. ``make chip`` runs the check on the final database, CI on the placed one, and CI
also runs it once on a copy in which one spare has moved by one site, where it must fail.

``make spare-cells`` writes the hand-off view views/spare_cells.csv (instance, master,
island, x, y, orientation) from the final database; doc/img/spare_cells.png, which draws
the islands as red boxes on the final GDS; and doc/img/spare_islands.png, a plan of the die,
the core and the SRAMs with each island named. It prints the count by kind and the leakage of
the spare and tie cells at the typical corner against that of every standard cell.

Clocking a spare flip-flop
--------------------------

The ECO takes the clock from a net of the same clock, edge and clock gate as the logic that
the new register joins: a net below the same ``sg13g2_slgcp_1`` for gated logic, the SPI clock
after ``spi_clock_mux`` for the SPI shifter, and for a register that launches on the falling
edge, as the result bus registers do, an island's ``sg13g2_inv_4`` as its leaf, since the kit
has no falling-edge flip-flop. Every leaf of the ``pix_clk`` tree carries up to eight loads, and most carry seven registers
and a diode or an SRAM clock pin, so a leaf has no room for another register. A metal-only
ECO that uses a spare flip-flop therefore makes one of the island's ``sg13g2_buf_4`` a leaf
buffer: it connects the buffer's input to the nearest tree net above the leaves that has
fewer than eight loads, and the flip-flop's clock pin to the buffer's output. The flip-flop
then sits at the same depth as the release's registers, and its clock arrives later than its
neighbours' only by the extra wire from that net to the island. ECO 1 clocked its 54 new
registers in this way, and the clock window at the slow corner grew from 0.280 to 0.311 ns
against the limit of 0.5 ns.

The reset pin goes to a net, with fewer than eight loads, of the reset that the new
register's neighbours use:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Reset net (wrapper)
     - Asserted by
     - Logic
   * - ``rst_chip_n`` (``chip_reset``)
     - ``rst_n``
     - register file, which keeps its values across SOFT_RESET
   * - ``rst_pipe_n`` (``pipe_reset``)
     - ``rst_n`` or SOFT_RESET
     - imaging pipeline, labels, projections, record FIFO
   * - ``rst_spi_n`` (``spi_reset``)
     - ``rst_n`` low or ``spi_cs_n`` high
     - SPI shifter and bit counter

The scan data and scan enable stay tied, so the new register stays out of the chains.

Test
----

The spares are not in the scan chains and their inputs are constant, so a stuck-at fault in
them cannot be tested. Every register of the logic except the first stages of the
synchronizers is in one of the two chains, as in release 1.1, and the spares take no place in
them.

No test pattern generation is run for this chip. ``make fault-coverage`` gives a lower bound
instead: the stuck-at coverage of pseudo-random patterns on the final netlist in full-scan
test (131,072 capture patterns and 4,096 shift cycles, seed 0x5a7a2013). The fault list holds
both stuck-at faults on every pin of every standard cell, uncollapsed, except the classes that
a random capture pattern cannot judge, which are counted apart:

.. list-table::
   :header-rows: 1

   * - Class
     - Treatment
   * - spares and their tie cells
     - untestable, out of the list; a second figure counts them as undetected
   * - other tie cells, pads, SRAM pins
     - out of the list
   * - clock and reset trees and pins
     - out of the list; the chain flush and the reset test reach them
   * - SRAM outputs, unchained flip-flops, clock inputs
     - X sources; SRAM inputs are not observed

The check fails below 86%, on a cell whose Liberty function cannot be read, on a line of the
netlist that it cannot parse, on a net with two drivers and on a combinational loop. It
confirms 20 sampled detections by a second, scalar simulation of the whole netlist, and CI runs
its known-answer netlists (tests/faults) and sees it fail on each bad one
(``make fault-coverage-selftest fault-coverage-bad``). The figure is pessimistic where the
SRAMs stand in the path: about 15,000 faults on the logic into their inputs count as
undetected, although the memory BIST exercises part of it. A spare
flip-flop that a later ECO uses stays out of the chains too, and the ECO's list of used spares
names it.

Memory BIST
===========

``mbist`` runs March C- on all nine macros at once through their BIST ports, as the section
Control describes, and compares through the wrappers' read registers. The result is on
``mbist_done`` and ``mbist_fail`` and in STATUS bits 8 and 9. Memory BIST must pass in
simulation of the final netlist.

Verification
************

The self-checking testbench applies the cases of this document at the ports. The sustained
imaging run (``workload``) measures throughput as the largest LINE_CYCLES_MAX, printed as
``FIGURE line_cycles N`` with N at most 6,144, and gives the activity for imaging power.
The power-virus run (``virus``) gives the activity for the power and IR checks. The other
runs cover the maze, the staircase, the isolated dots, random shapes with shadows closing
before and after their clouds, SPI and LUT access, each reset alone, ``rec_hold`` held
across line starts with a full FIFO, marker errors and memory BIST. Each run fails on a
STATUS bit that its case does not expect. The design review of this architecture lists the
case that each run covers.

Some runs hold cases that only a narrow timing or state reaches:

* ``resets`` lands a soft reset while the result bus is in the middle of a record word. The
  testbench raises ``rec_hold`` and opens it for one cycle at a time until two bytes of a
  word have left, then writes SOFT_RESET. Marker 0x80 must follow with no further byte, and
  the records of the next frame must start on a word boundary.
* ``markers`` sends sixteen short lines in a row, each with pixel 4 at the limit of the
  Satuna-CSE interface, section Sample bus. With pixel 4 one cycle earlier the labeler's
  input queue overflows at the twelfth line, LINE_OVERRUN is set and the run fails.
* ``staircase`` reads LINE_CYCLES_MAX after three clear lines (exactly 4,096). It then labels
  eight frames of a mask in which a freed label is taken again while its old run entry is
  still among the last eight, which must no longer be live (section Labeler). The entry
  takes a different one of the eight places in each frame.
* ``spi_lut`` shifts a register write in on ``pix_clk`` in test mode, with ``scan_en`` low
  and ``spi_mosi`` toggling after edge 32, and reads it back over SPI in operation.

Sign-off's bench takes twelve runs, its limit. Eight more runs of the same testbench are
made and checked by ``make bench``, which ``make ci`` runs, so sign-off's coverage, mutants
and gate-level simulation do not see them:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Case
   * - ``long_runs``
     - Runs of 2,039 pixels or more on line 3 of five-line frames, after small components
       of both planes on lines 0 and 1, in either plane or both. Every record and STATUS 0.
   * - ``short_ids``
     - A full line, a one-pixel line and a full line, then frames whose last shadows close
       at the end of the last line's scan, with pixel 4 at its limit and 11 cycles early.
       Ids 0, 1 and 2 in one frame.
   * - ``short_match``
     - A short line, a five-pixel line with pixel 4 11 cycles early and a full line, then
       two clouds and a shadow that closes at the next frame marker. The match takes the
       cloud whose projection came first.
   * - ``id_restart``
     - Gaps of 1, 2, 3, 4, 7 and 8 frames without a passing closure. Ids restart at 0 in
       each plane.
   * - ``lost_records``
     - A line of 1,023 components in each plane with TOLERANCE 0. RECORDS_DROPPED and the
       sum of the summaries' drop counts equal the records that never arrive.
   * - ``short_frames``
     - Frames of one line of one to four pixels between full frames. The summaries are
       numbered 1, 2, 3 and so on.
   * - ``cut_frames``
     - Frame markers whose own pixel the receiver drops, cut by a line marker or a lone
       ``smp_frame`` on pair 1 or 2, by another frame marker, and twice in a row, then a soft
       reset and one more cut. Each summary carries the count of frame markers at its own
       marker (1, 2, 4, 5, 6, 7, 9 and 12, then 1, 3 and 4). FRAME_COUNT reads 16 before the
       soft reset and 21 at the end, and MARKER_ERROR is set.
   * - ``cut_lines``
     - A cloud across a frame marker whose own pixel is dropped, cut by a line marker on pair 1
       or 2, with pair 1 not sent, and by a lone ``smp_frame`` on pair 1 or 2. The marker's
       line is line 4 of the frame before, the cloud's box spans y = 2 to 6, a second cloud on
       the next line but one is at y = 6, LINE_Y reads 6, and y restarts at 0 with the next
       frame marker whose pixel is kept.
   * - ``line_y``
     - A soft reset after a seven-line frame, then line 0 of a new frame. LINE_Y reads 0.

``make unit-mbist`` holds every operation of a memory BIST run to the March C- table, with a
second run without ``rst_n``, an SRAM fault that must set ``mbist_fail`` and ``mbist_en``
high at the reset release. ``make sync-inputs`` reads the RTL with Yosys and fails unless
each of ``rec_hold`` and ``mbist_en`` reaches exactly one flip-flop, the first stage of a
``wrap_sync2``.

Mutants
=======

Sign-off's mutants check of run tb13 caught 29 of 30 and 19 of 20 mutants of its draw.
Release 1.2's testbench left three of them alive. One is now caught by the run ``resets``.
The other two change no output, which a proof of their unit against a mutated copy shows
(``make mutant-proofs``, about 5 minutes, also run by ``make ci``). Sign-off's own proof
does not finish on either, so sign-off still counts them as survivors.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Settled by
   * - ``tx_mask_pack``: ``mask_valid`` without reset
     - Caught by ``resets``. In test mode the ``rst_n`` pad reaches every register at once,
       so a pulse shorter than a clock period clears the result path with no rising edge
       inside it. The testbench pulses ``rst_n`` low for 3 ns in the cycle after the mask
       packer has chosen a byte, with ``test_mode`` raised one falling edge before and
       lowered four falling edges after. The design then sends marker 0x80 first, and the
       mutant sends the discarded mask byte first (``result bus item 10 54 between a reset
       and its reset marker``).
   * - ``res_tx``: bit 2 of ``write_addr`` inverted at the register's output
     - Proved equal to the design (``make mutant13-proof``, about 20 s). The increment and
       the hold path read the inverted bit, so the stored bit 2 toggles in every cycle
       without a write. Writes come only in write slots, which alternate with read slots
       from the read slot that every reset starts with. The stored bit 2 therefore differs
       from the design's exactly in write slots, and the address at every write is the
       design's.
   * - ``label_plane``: ``op_retire`` of the cloud plane without reset
     - Proved equal to the design (``make mutant101-proof``, 2.5 to 4 minutes). The flag is
       read only in ``step_cyc1``. A step starts only when neither ``step_cyc0`` nor
       ``step_cyc1`` is high, so ``step_open`` is high in its cycle 0, and the flag is loaded
       on the edge into cycle 1 after any reset, in the mutant as in the design.

The testbench finds the cycle of the pulse from the result bus. A mask byte seen at a rising
edge of ``pix_clk`` was chosen by the mask packer two edges before, and the next byte of a
line is chosen 12 cycles after it. After two bytes seen 12 edges apart, the pulse starts
0.3 periods after the tenth rising edge. The testbench also checks that the result bus is
idle from the first falling edge inside the reset.

Each proof reads its unit twice from the RTL, flattened, and applies the mutant to the second
copy with Yosys's ``mutate`` at the place that sign-off names: an inverter on bit 2 of the
register's output, read by every load of the register, and for ``op_retire`` the
asynchronous load held inactive while the register stays clocked. The miter compares every
output in every cycle. It rests on these assumptions:

* Both copies start from zeros, as sign-off's proof does, and every input, ``rst_n`` and
  ``test_mode`` included, is free in every cycle. No assumption is made about the units that
  drive the inputs, so the proof covers every input sequence that the chip can give.
* The SRAM macros and the kit cells of the forwarded clock are cut. Their inputs are
  compared as outputs, and their outputs are inputs that both copies share. A macro whose
  pins see the same values gives the same data, so the cut loses nothing.
* All registers share one clock. The falling-edge registers of the result bus are taken as
  rising-edge ones, which delays both copies' outputs alike, and a reset is seen for whole
  cycles. A ``rst_n`` pulse shorter than a cycle lies outside the proof, and the run
  ``resets``, which applies one, passes on both mutants.

The ``res_tx`` proof uses PDR, which finds the invariant on bit 2 itself. The ``labeler``
proof uses k-induction with a depth of 6 and compares every register except ``op_retire``
as well, so that their equality is part of the induction step.

Each proof is seen to fail on a change of the same register that the miter can see. Bit 2
of ``write_addr`` stuck at 0 gives a counterexample within 11 steps (``make
mutant13-control``). ``op_retire`` inverted gives one at step 6,118 (``make
mutant101-control``, a bounded check of 6,120 steps with ABC's ``bmc3``, about 1 minute).
The flag only clears the live bit of a run entry, and an entry becomes live only from a row
buffer word read with its mask set. The mask is set after the first whole line, or for a
read ten positions ahead that falls into the next line, so from the zero start the first
such read is made at position 2,038, in step 6,113. No change of the register can show
before that. With free inputs the search already takes about a minute on step 10, so this
control holds every input but the row buffer's read data to one sequence: ``rst_n`` high, a
valid frame-start pixel without flags in every cycle, BIST off and the other macros reading
zeros. In the trace the design's ``entry_live`` bit 0 is set at step 6,116, the inverted
flag clears it in the mutated copy, and the compare of that register fails two steps later.
The trace does not follow the change on to an output port.

Cloud cover
===========

The frame summary carries the frame's cloud cover (Satuna-CSE interface, Records). Its
logic is described in section Result bus, Cloud cover. Release 1.2 added it as a functional
ECO on release 1.1's routed database (ECO 1), and from release 1.3 the RTL holds it.

Verification
------------

The top-level run ``cover`` checks covers up to 1,023 (bits 9:0) among sign-off's twelve runs.
Bits 15:10 and the saturation are checked at the top level by the run ``cover_bits`` of the
same testbench (``make bench-cover``). It is left out of sign-off's runs, since it takes
about 1.5 minutes, and ``make ci`` runs it. The testbench generates its 4,254 lines
itself. Each line has 2,048 pixels, of which the first n are one cloud pixel and the rest one
clear pixel of the case's palette, which the model classifies. From these lines the
testbench computes each line's marker and mask bytes and each frame's summary by the rule of
the Satuna-CSE interface, section Records: the cloud pixels from the frame marker's own
pixel up to the next frame marker, divided by 64 and rounded down, saturating at 65,535. A
clear line follows at most 31 cloud lines, so that every component stays below MIN_SIZE
0xFFFF and no component record is sent.

.. list-table::
   :header-rows: 1

   * - Frame
     - Cloud pixels
     - Marker pixel
     - Cover
   * - 1
     - 64 x 21,845 + 37
     - cloud
     - 21,845 (0x5555)
   * - 2
     - 64 x 43,690 + 5
     - clear
     - 43,690 (0xAAAA)
   * - 3
     - 64 x 65,535 + 63 + 16,000
     - cloud
     - 65,535, held for 16,000 pixels
   * - 4
     - 64 x 300 + 17
     - cloud
     - 300

Frames 1 and 2 set each of bits 10 to 15 in one frame and clear it in the other. Frame 4
follows the saturated frame, so its marker arrives while the count is held. The run
simulates 262 ms, and the top-level testbench drives a line of 2,048 pixels in about 21 ms.

Two faults were planted in a copy of ``res_tx`` and run through ``cover_bits`` and sign-off's
twelve runs. The twelve runs pass on both.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - First error of ``cover_bits``
   * - bit 12 of the summary's cover stuck at 0
     - ``record 40010000 00004555, expected 40010000 00005555``
   * - no hold at 4,194,303, so that the count wraps
     - ``record 40030000 000000f9, expected 40030000 0000ffff``

The unit bench of ``res_tx`` (``make unit-cover``, also run by ``make ci``) keeps the
boundaries around the saturation, which a frame of whole lines cannot reach cheaply. Its runs
on the saturation each begin with a frame of 64 cloud pixels (cover 1):

.. list-table::
   :header-rows: 1

   * - Run
     - Frames that follow (cloud pixels)
     - Covers expected
   * - ``saturation``
     - 64 x 65,535, 64 x 65,535 + 1, 64 x 65,535 - 1, 64 x 65,541
     - 65,535, 65,535, 65,534, 65,535
   * - ``after_saturation``
     - 64 x 65,541, then 64 x 300 + 17
     - 65,535, then 300
   * - ``marker_held``
     - 64 x 65,535 + 63 (every pixel but the marker pixel), then 64 from a cloud marker
       pixel, 64 x 65,536, then 63 after a clear marker pixel
     - 65,535, 1, 65,535, 0

In ``marker_held`` each frame marker after a saturated frame arrives while the count is held.
The first saturated frame reaches the hold on its last pixel, and the second on the pixel
before its last.

Each fault below was planted in a copy of ``res_tx`` and run through every unit run. None of
the other seven unit runs fails on any of them.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Runs that fail
     - Error of the first run that fails
   * - the hold takes priority over the frame marker's load
     - ``after_saturation``, ``marker_held``
     - ``summary 4003a500 0000ffff, expected 4003a500 0000012c``
   * - the hold takes priority over the load when the marker pixel is cloud
     - ``after_saturation``, ``marker_held``
     - ``summary 4003a500 0000ffff, expected 4003a500 0000012c``
   * - the hold takes priority over the load when the marker pixel is clear
     - ``marker_held``
     - ``summary 4005a500 0000ffff, expected 4005a500 00000000``
   * - a marker on a held count loads 0, losing its pixel
     - ``marker_held``
     - ``summary 4003a500 00000000, expected 4003a500 00000001``
   * - the count never restarts after saturation (a sticky flag that only reset clears)
     - ``after_saturation``, ``marker_held``
     - ``summary 4003a500 00000000, expected 4003a500 0000012c``

Sign-off's bench, coverage, mutants and gatesim checks run only the twelve runs that
design.json lists, so a fault in bits 21:16 of ``cloud_pixels`` (cover bits 15:10) or in its
hold is caught by ``make bench-cover`` and ``make unit-cover`` and not by ``make signoff``.
