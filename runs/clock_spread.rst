Pixel clock spread
==================

``pix_clk`` enters at ``pad_pix_clk`` (1660, 230 um) on the south edge and reaches the
root of the tree builder's H-tree, ``clkbuf_0_core.calibration.bt_lut.clk_regs`` at
(2147, 766 um), through ``wire10512`` and ``clkbuf_regs_0_pix_clk`` (about 1.2 mm of
wire, 0.93 ns at the root output with sign-off's parasitics). Below the root, 5,690 of the
5,709 registers sit 14 cells from the pad, all ``sg13g2_buf_16``. The first split sends
2,806 registers to the left half (``clkbuf_1_0_0``) and 2,903 to the right half
(``clkbuf_1_1_0``).

The arrivals below are from ``scripts/clock_spread.tcl``. It reads one corner with the
functional constraints (``flow/corner_session.tcl``), takes each register's active-edge
latency midway between early and late, and walks each sink back to the pad. The figures
come from base2 after the tree (``4_1_cts.odb``, placement parasitics) and base2/eco2
final, with sign-off's SPEF, at the slow corner. Midway latency reads a little wider than
``scripts/clock_targets.tcl``, which gives 0.956 ns on base2/eco2::

   CHECK_ODB=<odb> CHECK_CORNER=slow [CHECK_SPEF=<spef>] SPREAD_CSV=<csv> \
     openroad -exit -no_init -threads 1 scripts/clock_spread.tcl

Where the spread comes from
---------------------------

After routing, the arrivals form five separate peaks, about 0.25 ns apart. Each peak is
one branch of the right half::

   clock-spread: 5709 registers, 2.317 to 3.418 ns, mean 2.682 ns, spread 1.101 ns
   clock-spread:   2.45-2.50  2190
   clock-spread:   2.75-2.80  1220
   clock-spread:   2.95-3.00   905
   clock-spread:   3.15-3.20   107
   clock-spread:   3.40-3.45    24

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - after the tree: min / mean / max (ns)
     - eco2 final, sign-off SPEF: min / mean / max (ns)
   * - ``clkbuf_2_0_0`` (left)
     - 1405
     - 2.617 / 2.761 / 2.811
     - 2.317 / 2.468 / 2.525
   * - ``clkbuf_2_1_0`` (left)
     - 1401
     - 2.622 / 2.764 / 2.900
     - 2.318 / 2.477 / 2.552
   * - ``clkbuf_2_2_0`` (right)
     - 1449
     - 2.754 / 2.829 / 3.148
     - 2.733 / 2.769 / 2.926
   * - ``clkbuf_2_3_0`` (right)
     - 1454
     - 2.679 / 2.864 / 3.131
     - 2.606 / 3.002 / 3.418

The left and right halves differ by 0.085 ns after the tree and by 0.41 ns after
routing. The right half's upper nets cross the SRAM row of ``proj_table`` and
``rec_fifo`` (y 797.6 to 988.9 um). There the SRAMs block Metal1 to Metal4, so the router
takes these nets around them. The tree builder and the stage's placement parasitics
assume straight wires, so neither can see the detour:

.. list-table::
   :header-rows: 1

   * - net (right half)
     - straight
     - routed C
     - left twin, routed C
     - wire delay, right / left
   * - ``clknet_1_1_2`` (775 to 996 um in y, across ``proj_table``)
     - 313 um
     - 205 fF
     - 53 fF
     - 0.086 / 0.013 ns
   * - ``clknet_1_1_3``
     - 366 um
     - 154 fF
     - 74 fF
     - 0.066 / 0.038 ns
   * - ``clknet_3_7_0``
     - 361 um
     - 295 fF
     - 47 fF
     - 0.097 / 0.011 ns
   * - ``clknet_7_112__leaf``
     - 362 um
     - 395 fF
     - 46 fF
     - 0.303 / 0.014 ns

The heavier loads also slow the driving buffers. Along the latest path, the outputs of
the level-2 buffers are 0.27 ns behind those of the left half (1.872 against 1.599 ns).
The leaf buffer behind ``clknet_7_112__leaf`` takes 0.29 ns. ``clknet_3_7_0`` also
carries five of the result bus registers' clock inverters. ``flow/cts_post.tcl`` hangs
these on the net after the tree, and they lie 400 um below its driver (y 383 um).

The latest 20 registers are matcher queue, projector and ``proj_table`` read registers
below ``clknet_7_112__leaf`` (3.414 to 3.418 ns, 14 cells, 3,850 to 3,930 um of tree
wire). A typical path, with the wire after each cell in um::

   3.418 rise core.matcher.queue_y[1][13]$_DFFE_PP_/CLK, 14 cells, 3850 um of wire, 1859 um from the pad
     pad 495 > buf_16 470 > buf_16 10 > buf_16 199 > buf_16 237 > buf_16 275 > buf_16 313 > buf_16 366
       > buf_16 196 > buf_16 361 > buf_16 180 > buf_16 183 > buf_16 158 > buf_16 362 > buf_16 46 > sink

The earliest registers form a smaller tail. Nine registers hang straight on level-7 nets
(``clkbuf_7_*__f``, 13 cells) and arrive at 2.317 to 2.361 ns, about 0.1 ns ahead of
the rest of the left half (2.428 ns upwards). After them come ``core.tests.units[2]``
registers near the pad. Distance from the pad does not set the arrival, because every
register has the same depth and about 3.3 to 3.9 mm of tree wire.

The branches that the scripts hang on after the tree cause no tail after routing. The
18 SRAM clock pins arrive at 2.482 to 3.002 ns, and the 126 registers that share their
leaves at 2.481 to 3.002 ns. Both sit inside their halves' ranges. The ten result bus
registers, which reach the tree through inverters, arrive at 2.606 to 2.926 ns. After
the tree they were the latest (3.148 ns), and in sign-off they are not.

Fix
---

No fix was kept. The cause lies in the tree's structure, because the right half's
branch nets cross the SRAM row. Its cost appears only once the nets are routed.
Any change made at the tree stage can only be judged at global route or later, and the
placement parasitics of ``4_1_cts`` are no test of it.

One option was tried on a copy of base2's ``3_place.odb``, variant ``h5``, with the
hooks unchanged. The run added ``-balance_levels`` to the tree builder's arguments. It
built the same tree (``Path depth 11 - 12``). ``flow/cts_post.tcl`` reported the same
arrivals, the same slack before repair (-2.19 ns setup, -2.77 ns hold) and the same 168
hold buffers as base2. Its ``4_1_cts.odb`` carries the same checksum in the log
(``01f752781eca1a2a42ed``), so the option makes no difference.

.. list-table::
   :header-rows: 1

   * - run, slow corner
     - register arrivals (ns)
     - mean (ns)
     - 1% to 99% (ns)
     - hold buffers at the tree stage
   * - base2 ``4_1_cts``
     - 2.617 to 3.148
     - 2.805
     - 2.734 to 3.059
     - 168
   * - base2/eco2 final, sign-off SPEF
     - 2.317 to 3.418
     - 2.682
     - 2.439 to 3.209
     - n/a
   * - ``h5`` (``-balance_levels``)
     - as base2
     - 2.781 in the flow's view, as base2
     - n/a
     - 168

The likely fix keeps the right half's branch buffers and wires off the
``proj_table``/``rec_fifo`` row. One way is to route that branch through the channel
between the SRAMs from an own trunk, with ``clock_tree_synthesis -clk_nets`` on its taps.
Another is to move ``clkbuf_1_1_3`` and ``clkbuf_3_7_1`` below the row before routing.
Either must be judged with ``estimate_parasitics -global_routing`` after global route.
A second step would move the result bus inverters onto nets near their pads, not onto
``clknet_3_7_0``. That moves the forwarded clock's gate as well, so the result bus
window (runs/result_clock.rst) must be checked again.

Global route of base3
---------------------

Run base3 builds the tree with the wire model fitted to sign-off (runs/rc_correlation.rst),
which the tree builder reads too. ``flow/corner_session.tcl`` takes
``CHECK_PARASITICS=global_routing`` for this, and the same script on
``base3/5_1_grt.odb`` at the slow corner shows the split already at global route::

   clock-spread: 5709 registers, 2.660 to 4.479 ns, mean 3.145 ns, spread 1.819 ns
   clock-spread:   clkbuf_1_0_0_core.calibration.bt_lut.clk_regs ( 1951.9,  773.0)  2812  2.660  2.819  2.900
   clock-spread:   clkbuf_1_1_0_core.calibration.bt_lut.clk_regs ( 2329.7,  773.0)  2897  3.227  3.462  4.479

The left half lies within 0.24 ns, and the right half spreads from 3.227 to 4.479 ns. The
branch buffers of both halves sit at y 770 to 925 um, below the second SRAM row, and the
latest registers (matcher queue and projector, 4.47 ns) lie above it. The SRAMs block Metal1
to Metal4, and Metal5 runs across, so no layer crosses the row upright over the macros and
the router takes those nets around its ends. The tree's structure is thus confirmed as the
cause at global route, where a fix can be judged. The fix needs either an upright channel
through the row or a tree whose branches for the north band leave from above it; both change
the floorplan or add an own trunk, and neither was built in this run. Setup and hold met
their margins at global route all the same (+0.105 ns and +0.100 ns in the flow's view,
107 hold buffers).

Not run
-------

The change to the result bus inverters, an own trunk and moved branch buffers were not
built. Global route was not run on any variant, so no tree was judged with routed
parasitics. The fast corner and the modes shift and mbist were not analysed here.
