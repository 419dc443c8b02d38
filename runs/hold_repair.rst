Hold repair at the tree and in the ECO rounds
=============================================

These runs start from the databases of release 1.0's clean run ``rel1`` (variant ``base``),
copied into a build folder of their own. The tree stage was run again from ``3_place.odb``
(``make cts``, 4 threads) and two ECO rounds from ``base/6_final.odb`` (``make eco``, 4 threads).

.. list-table::
   :header-rows: 1

   * - variant
     - what changed
   * - ``hold0``
     - nothing: the tree stage of ``rel1`` again, with the same hold figures and log lines
   * - ``hold2``
     - ``spi_cs_n`` at its func minimum input delay, delay chains on the 29 inputs, hold repair
       in rounds (not kept)
   * - ``hold3``
     - ``spi_cs_n`` at its func minimum input delay, hold repair in rounds (flow/cts_hold.tcl)
   * - ``hold_eco1``
     - one ECO round on ``base`` with a hold margin of 0.05 ns in every mode and corner
   * - ``hold_eco2``
     - the second round, on ``hold_eco1``

Tree stage
----------

The tree stage of ``rel1`` found 2,185 hold endpoints and stopped short::

   [INFO RSZ-0046] Found 2185 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -2.809 | -459.405 | core.spi.req_addr[0]$_DFFE_PN0P_/D
       final |       0 |       0 |            0 |    +0.4% |  -1.665 | -30.650 | core.labels.cloud_labels.entry_x_last[25]$_DFFE_PN0P_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold paths of the database before repair were read in the flow's session (both corners,
flow/flow_tree.sdc) and in sign-off's (one corner, ``constraints/satuna.sdc`` in func and in
shift, placement parasitics). Three causes came out:

* ``spi_mosi`` and ``spi_cs_n`` carried a minimum input delay of -2.5 ns against ``spi_clk``,
  the flow's stand-in for the tester in shift mode. On ``spi_cs_n`` it reached only the resets
  of the SPI flip-flops. In shift mode the reset wrappers block ``spi_cs_n``, so sign-off times
  that removal in func alone, where it had +0.157 ns at the fast corner. The flow asked the same
  45 checks for up to 2.343 ns more (fast). ``spi_mosi`` gave the worst endpoint, -2.809 ns
  (slow) in the flow against -1.542 ns in sign-off's shift mode, and the repair mended it.
* The sample bus and the scan inputs are timed against ``pix_clk`` at the pins, with 1.0 ns and
  0.0 ns of minimum input delay, and their first registers take the clock 3.3 ns after the pad at
  the slow corner. Sign-off times the same paths: ``scan_in[1]`` to
  ``core.labels.cloud_labels.entry_x_last[25]`` at -2.504 ns (slow) and -1.311 ns (fast),
  ``scan_in[0]`` to ``core.receiver.port_data[5]`` at -2.119 ns, and the sample bus at up to
  -1.869 ns. They need three to seven ``sg13g2_dlygate4sd3_1`` cells each.
* The SRAM data inputs need two delay cells at the slow corner. ``row_buf``'s ``A_DIN`` pins
  stayed at -0.247 ns with one, because the macro takes the clock 0.39 ns after the registers
  that write it and holds its data 0.98 ns (slow).

``repair_timing`` adds at most one cell a path in a pass, and it made a single pass here. It
zeroes its count of new buffers whenever it backs out a buffer (a journal restore), and it
ends the loop when a pass leaves that count no higher than before, which the restores near the
end of the first pass did. So every path that needed two cells or more was left.

flow/flow_tree.sdc now keeps ``spi_cs_n`` at its func minimum input delay, and flow/cts_hold.tcl
repairs hold alone in up to four rounds, until it meets the margin or stops gaining, before the
stage's own repair. It is sourced from flow/cts_post.tcl just before ``repair_timing_helper``.
The runs used a copy of flow/cts_post.tcl with that one line. In ``hold3`` the first round met
the margin, and the stage's repair had only its setup repair's disturbance left::

   [INFO RSZ-0032] Inserted 625 hold buffers.
   Hold: round 1 of hold repair, worst hold slack 0.100 ns
   [INFO RSZ-0046] Found 568 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.

.. list-table:: Hold at the tree stage, ``4_cts.odb`` with placement parasitics (ns)
   :header-rows: 1

   * - view
     - ``hold0`` slow
     - ``hold0`` fast
     - ``hold3`` slow
     - ``hold3`` fast
   * - flow, both corners, WNS (TNS)
     - -1.665 (-31.21)
     - -0.979 (-6.25)
     - +0.122 (0)
     - +0.100 (0)
   * - sign-off func, one corner, WNS (TNS)
     - -1.665 (-31.21)
     - -0.979 (-6.25)
     - +0.079 (0)
     - +0.100 (0)
   * - sign-off shift, one corner, WNS (TNS)
     - -1.665 (-31.56)
     - -0.979 (-8.88)
     - -0.115 (-0.36)
     - -0.142 (-2.62)
   * - review-timing, SRAM input hold
     - -0.247, FAIL
     - -0.118, FAIL
     - +0.146, PASS
     - +0.100, PASS
   * - hold delay cells
     - 555
     -
     - 644
     -

Setup after the stage is unchanged at -0.03 ns (``mbist_fail``). The func figure of +0.079 ns at
the slow corner is the result bus, which the flow leaves to the single-corner check. The shift
misses left at the tree are the 36 scan hops from the SPI flip-flops into the pixel clock
domain, which the flow does not time: it clocks the SPI flip-flops on ``spi_clk`` alone, and the
test clock reaches them through ``core.spi_clock_mux`` about 0.29 ns before the register file.
The ECO round mends them from sign-off's tables. ``hold2`` met the same figures with 117 delay
cells on the inputs and 649 in all, and was not kept.

ECO rounds
----------

Release 1.0 ended with shift-mode hold of +0.000 ns at the fast corner, on the scan hop from
``core.spi.req_addr[2]`` to ``core.registers.command_addr[5]``. Every such hop leaves an SPI
flip-flop, which takes the test clock through ``core.spi_clock_mux`` 0.29 ns before the register
file, and flow/eco.tcl mended sign-off's hold misses only below zero. The rounds now work to a
margin of 0.05 ns, and a round runs while any check is below it. Repair and the mending after it
keep that margin in the ECO's own view, and each pin that sign-off's tables put below it in any
mode and corner, typical included, gets delay cells, less what repair already gave that pin. The
margin is the specification's 0.02 ns and the largest move that a round gave an endpoint it did
not touch (0.027 ns, below). The ECO's view read func hold never more than 0.0001 ns above
sign-off's on the 8,775 endpoints of ``base_eco1`` below 0.3 ns.

One round on ``base`` (``make eco ECO_FROM_VARIANT=base ECO_VARIANT=hold_eco1``) found 37 checks
below the margin and gave 25 of them 29 delay cells. The other 12, SRAM inputs and scan hops
inside the pixel clock domain, were mended by repair (17 hold buffers, as in ``rel1``)::

eco: 37 hold checks of sign-off below 0.05 ns in any mode and corner eco:
core.registers.command_addr[5]$_DFFE_PN0P_/SCD from core.spi.req_addr[2]$_DFFE_PN0P_/Q at 0.029
ns hold (shift/fast_1p32V_m40C, after repair), 1 delay cells eco: 29 delay cells on hold checks
of sign-off below the margin, 0 left

The new worst check after it, ``core.spi.command[0]`` to ``core.registers.lut_wdata[2]`` (SCD),
had +0.066 ns before the round and +0.038 ns after it, most likely because the round split the
root net of the SPI flip-flops' tree (``clknet_0_core.spi.ack_sync.clk``, 16 loads) under two
buffers. The second round (sign-off's run on ``hold_eco1`` as its input) gave that pin and
``core.registers.req_last`` (+0.043 ns) one delay cell each::

   eco: 2 hold checks of sign-off below 0.05 ns in any mode and corner
   eco: 2 delay cells on hold checks of sign-off below the margin, 0 left

Sign-off's timing (``--only timing``) after each round, worst hold per mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ``rel1`` round 1
     - ``rel1`` round 2
     - ``hold_eco1``
     - ``hold_eco2``
   * - func, mbist
     - slow / typical / fast
     - +0.174 / +0.093 / +0.052
     - +0.174 / +0.093 / +0.052
     - +0.174 / +0.093 / +0.052
     - +0.174 / +0.093 / +0.052
   * - shift
     - slow
     - +0.092
     - +0.092
     - +0.174
     - +0.174
   * - shift
     - typical
     - +0.033
     - +0.033
     - +0.093
     - +0.093
   * - shift
     - fast
     - +0.000
     - +0.000
     - +0.038
     - +0.052
   * - delay cells from sign-off's tables
     -
     - 11 on 7 pins
     - 0
     - 29 on 25 pins
     - 2 on 2 pins

After ``hold_eco2`` all eight timing checks pass (setup +0.170 ns, electrical 28 of 28, slack
60 of 60, clocks 21 of 21), and the least hold in shift mode is that of func, ``rec_fifo``'s
``A_DIN[7]`` at the fast corner, +0.052 ns. The scan hops from the SPI flip-flops now have
+0.29 ns or more where they were +0.000 ns. After ``hold_eco1`` electrical failed on 16 of 28
items, as after the first round of ``rel1``, and the second round mended them in both.

Moving the SPI flip-flops' test clock later would mend the hops at their cause with one cell
ahead of ``core.spi_clock_mux.mux/A1``, but the hops into the SPI flip-flops have only +0.233,
+0.380 and +0.633 ns (fast, typical, slow) in ``rel1``, so a delay cell of 0.7 ns at the slow
corner breaks them. That needs the tree's own placement of the mux input and was not built.

Not run here: the GDS, the whole sign-off and the own checks on ``hold_eco2``, global and
detailed routing of ``hold3`` and sign-off on it. The flow's stage digest (``STAGE_SCRIPTS`` in
the Makefile) does not list flow/flow_tree.sdc or flow/cts_hold.tcl, so a change to them alone
does not restart the tree stage.
The tree stage's scripts now include flow/cts_hold.tcl and flow/flow_tree.sdc in
``STAGE_SCRIPTS``, and flow/cts_post.tcl sources the hold rounds before the stage's repair.
In run c3 (runs/clock_tree_1_1.rst) the stage ended without RSZ-0064 after one round at
+0.100 ns, and the ECO rounds, with the credit of the ECO's own repair kept to sign-off's
functional-mode misses and a third round, left every mode and corner at +0.043 ns of hold or
more at sign-off.
