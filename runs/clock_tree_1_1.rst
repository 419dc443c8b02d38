Clock tree of release 1.1
=========================

Release 1.0 (run ``rel1``) met its timing with a ``pix_clk`` tree whose registers arrived
from 2.151 to 3.526 ns at the slow corner with sign-off's parasitics. The cause is recorded
in runs/clock_spread.rst: the second SRAM row (``proj_table``, ``rec_fifo``) blocks Metal1
to Metal4 and Metal5 runs across it, so every branch of the tree builder's H-tree that
crosses the row is routed round its ends. The branch buffers of the right half sat below the
row, and the latest registers, those of the matcher and the projector, lie in the labeling
channel above it. Already at global route of base3 the right half spread from 3.227 to
4.479 ns.

Release 1.1 keeps the RTL, outline, pads, SRAMs and constraints of release 1.0 and changes
the tree stage (flow/cts_pre.tcl, flow/cts_post.tcl), the hold repair (flow/cts_hold.tcl,
flow/eco.tcl, runs/hold_repair.rst) and adds antenna diodes at the SRAM inputs ahead of
global routing (flow/sram_diodes.tcl).

Structure
---------

The registers of the channel east of the second row's west end get a tree of their own
below one buffer, ``clock_band_tap``, which flow/cts_pre.tcl places 20 um west of
``proj_table`` in the middle of the channel. The tree builder then builds the band's tree
along the channel, and nothing of it crosses the row. After the tree is built,
flow/cts_post.tcl hangs the tap on a register tree net whose driver lies west or north of
the row and adds ``sg13g2_buf_8`` stages ahead of it until the band arrives at the wanted
offset from the other registers. Buffers track the tree across corners, where delay cells
would not. The same script sizes each leaf buffer to its load and puts the registers that
the tree builder hung a level short of the leaves behind one more buffer. The sizes and the
offset are derived in the specification's Clock tree section.

Trials at global route
----------------------

Each trial starts from release 1.0's ``3_place.odb`` (its placement is unchanged) and ends at
global route with the flow's repair. The arrivals come from scripts/clock_spread.tcl with
global-route parasitics at the slow corner and sign-off's functional constraints, and the
slack from the same single-corner session::

   CHECK_ODB=build/flow/results/ihp-sg13g2/<variant>/5_1_grt.odb CHECK_CORNER=slow \
     CHECK_PARASITICS=global_routing openroad -exit -no_init -threads 4 scripts/clock_spread.tcl

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - register arrivals (ns)
     - spread (ns)
     - setup WNS (ns)
     - hold buffers at global route
   * - base (release 1.0)
     - tree builder's H-tree of ``sg13g2_buf_16``
     - 2.660 to 4.479
     - 1.819
     - +0.094
     - 107
   * - ``t1``
     - band tree, balanced to the mean
     - 2.471 to 2.904
     - 0.433
     - +0.010
     - 49
   * - ``t2``
     - as t1, band 0.15 ns after the mean (hung 1,073 um away, 0.29 ns late in fact)
     - 2.498 to 2.878
     - 0.380
     - +0.030
     - 7
   * - ``t3``
     - band 0.15 ns after the mean, leaf buffers sized to their load
     - 2.459 to 2.932
     - 0.473
     - +0.105
     - 49
   * - ``t4``
     - band 0.1 ns after the mean, sized leaves, 19 short sinks deepened
     - 2.583 to 2.920
     - 0.337
     - +0.029
     - 40

In ``t1`` the worst path ran from ``core.matcher.pairing`` south of the row into
``core.matcher.records.match_ids_q[15]`` in the band, with 1.3 ns of repeaters round the
row, and the capture clock now arrived with the rest. Split by the band (a session that
classes every path of the 6,000 worst by its two registers), ``t1`` gave::

   BAND max main>band worst 0.010 core.matcher.pairing$_DFFE_PN0P_/Q -> core.matcher.records.match_ids_q[15]$_DFFE_PP_/D, 8 endpoints under 0.2 ns
   BAND max main>main worst 0.135 core.receiver.pair_index[1]$_SDFF_PP0_/Q -> core.calibration.carry_even[10]$_DFF_P_/D, 27 endpoints under 0.2 ns
   BAND max band>main worst 1.075 core.labels.shadow_features.write_record[79]$_DFFE_PN0P_/Q -> scan_out[1], 0 endpoints under 0.2 ns

Paths out of the band had a nanosecond to spare, so the band's offset became a lead over the
mean. In ``t2`` the feed's cost weighed distance at 0.5 ps a micron and took a net 1,073 um
away, which put the band 0.29 ns late; the weight became 1 ps a micron, and a band more than
0.1 ns later than wanted on its feed stops the stage (FLW-954). In ``t3`` the estimated
clock-group power fell from 25.2 to 17.0 mW with the leaves sized (the same session with an
input activity of 0.1; sign-off's power figure, from the testbench's activity, is the one
that counts). Eight registers hung on level-7 nets arrived 0.12 ns ahead of the rest there,
and ``t4`` put them behind one more buffer. In ``t4`` the setup WNS at global route fell to
+0.029 ns on a labeler path (``core.labels.row_slot[0]`` to a shadow label register, a
gate that repair left at 1.44 ns), which the band does not touch; ``t3`` had that path at
+0.105 ns. Setup at global route moves by about 0.07 ns between such trials, and the ECO
rounds on the routed database repair setup with sign-off's parasitics (at 0.15 ns in release
1.0, now 0.22 ns).

At the fast corner ``t4``'s registers arrived within 0.164 ns (1.176 to 1.340 ns).
