Result bus window and far clock sinks in release 1.1
====================================================

Run ``c3``, the release 1.1 candidate, gave the result bus 0.163 ns of hold at the slow
corner against the 0.287 ns that release 1.1 asks, and its ``pix_clk`` registers south of
the second SRAM row in the right half arrived about 0.16 ns after the left half. Both have
one cause, found in ``c3``'s databases; this record gives the cause, the change in
flow/cts_post.tcl (commit bb064bf) and the trials that chose it.

Cause
-----

flow/cts_post.tcl moves the result bus registers' clock inverters (``sg13g2_inv_1``) up the
register tree, so that their falling edge reaches the registers at the mean arrival. The
registers sit over their pads on the south edge, and the nets that arrive early enough are
trunk nets far from them. In ``c3`` two inverters (``_191797__10865`` and ``_10866``, at
x 3,703 and 3,783 um) hung on ``clknet_3_7_1`` of the register tree, driven from
(3,105, 669) um. Traced in the databases of ``c3`` (odb queries of the nets' loads)::

   4_cts.odb, 5_1_grt.odb   clknet_3_7_1: 4 loads (2 inverters, 2 tree buffers)
   5_route.odb, 6_final.odb clknet_3_7_1: 15 loads, 11 of them sg13g2_antennanp
                            (5 beside each inverter, 2 at clkbuf_4_14_0)

Detailed routing's antenna repair put 11 diodes on the 700 um wire to the two small gates.
Sign-off's fanout check counts the diodes' pins (base_eco1-input, func slow max_fanout.rpt:
``clkbuf_3_7_1_core.calibration.bt_lut.clk_regs/X 8 15 -7 (VIOLATED)``), and flow/eco.tcl,
which splits a clock net over the limit of 8 under buffers of its own, put 8 diodes under
one ``sg13g2_buf_16`` and the rest, with both inverters and both tree buffers, under a
second (``eco: clock net clknet_3_7_1_core.calibration.bt_lut.clk_regs with 15 loads split
under 2 buffers``, base_eco1). That buffer stood in front of 605 registers of the right
half south and of the forwarded clock's gate. Single-corner timing of ``c3``'s final
database with sign-off's parasitics (flow/check_forward.tcl) shows it on the hold path::

   0.145    2.109 ^ clkbuf_3_7_1_core.calibration.bt_lut.clk_regs/X (sg13g2_buf_16)
   0.214    2.323 ^ clknet_3_7_1_core.calibration.bt_lut.clk_regs_split111906/X (sg13g2_buf_16)
   ...
   0.163   slack (MET)   res_kind, hold, slow

The 0.214 ns delayed the forwarded clock at the slow corner and took the hold slack from
about 0.377 to 0.163 ns; the 605 registers are the late group of the right half south
(2.80 to 2.95 ns in ``c3``'s final arrivals, 15 cells from the pad against 14 at global
route).

Single-corner figures of the earlier runs
-----------------------------------------

flow/check_forward.tcl, one corner a session, on each stage's database (placement
parasitics at the tree stage, global-route parasitics at global route, sign-off's SPEF at
the end). Setup / hold in ns.

.. list-table::
   :header-rows: 1

   * - run, stage
     - slow
     - fast
   * - ``rel1``, 4_cts.odb
     - 1.332 / 0.079
     - 0.421 / 1.998
   * - ``rel1``, 5_1_grt.odb
     - 1.325 / 0.100
     - 0.391 / 2.039
   * - ``rel1``, sign-off
     - 1.154 / 0.287
     - 0.390 / 2.123
   * - ``c3``, 4_cts.odb
     - 0.985 / 0.253
     - 0.270 / 2.103
   * - ``c3``, 5_1_grt.odb
     - 1.123 / 0.233
     - 0.340 / 2.106
   * - ``c3``, final database with sign-off's SPEF (equal to sign-off's)
     - 1.274 / 0.163
     - 0.428 / 2.067

Global route reads the slow corner's hold 0.14 ns (``c3``, less the split) to 0.19 ns
(``rel1``) below sign-off. From the tree stage to sign-off the four slacks moved by -0.178,
+0.208, -0.031 and +0.125 ns in ``rel1``, and, less the split's 0.214 ns on the gate's path
(0.093 ns at the fast corner by the tree's slow-to-fast ratio of 2.3), by +0.075, +0.124,
+0.065 and +0.057 ns in ``c3``. Their means are the allowance that the tree stage now adds
before it judges a tap.

Change
------

flow/cts_post.tcl, commit bb064bf:

- A sink that the chosen tree net reaches only over more than 150 um (the result bus
  inverters, the forwarded clock's delay cell, the SPI clock mux) takes the net through a
  ``sg13g2_buf_8`` of its own, placed beside the net's driver (``clock_private_N`` on
  ``clknet_private_N``). The long wire and its diodes then load that buffer alone, and no
  tree net gains loads from the far sink.
- The delay of a private buffer and its wire of d um, from the tree net's driver to the
  sink, was measured in single-corner timing of the tree stage (12 buffers, 183 to 1,150
  um): 0.124 + 1.04e-4 d + 8.6e-8 d^2 ns at the slow corner and 0.0506 + 4.33e-5 d +
  8.7e-8 d^2 ns at the fast one, within 5 ps. The wire's share does not scale with the
  corner (slow-to-fast ratio 1.65 at 1,150 um, 2.35 at 183 um, against 2.3 for
  ``sg13g2_buf_8`` stages and 2.29 for ``sg13g2_dlygate4sd3_1`` in the same session).
- Each inverter is placed for its own register, up to three passes, so that the ten
  registers arrive together: their spread narrows the window at the pins. The net that an
  inverter hangs on stays a candidate although full, since the move frees its place.
- The forwarded clock's tap is placed by the result bus slack itself: the tree stage writes
  its database and runs flow/check_forward.tcl at the slow and the fast corner, one corner
  a session, as sign-off times the generated clock. A candidate net moves the delay cell's
  input by ds and df (this session's ``pix_clk`` arrivals, which are each corner's own, and
  the private buffer's estimate), which moves setup by +ds, +df and hold by -ds, -df. The
  tap with the largest smallest slack of the four, with the allowance above, is taken, in
  up to three rounds.

Trials
------

Each trial starts from ``c3``'s 3_place.odb (build folder of its own, ``make cts``, then the
flow's global route), with the tree stage's own single-corner figures and, where it got
there, flow/check_forward.tcl on the global-route database. Setup / hold in ns.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree stage, slow
     - tree stage, fast
     - global route, slow
     - global route, fast
   * - ``r1``
     - private buffers, a fixed 0.12 ns estimate, inverters for the registers' mean
     - 1.008 / 0.303
     - 0.245 / 2.135
     -
     -
   * - ``r2``
     - as ``r1``, a second pass for the mean
     - 0.953 / 0.074
     - 0.211 / 2.001
     -
     -
   * - ``r3``
     - each inverter for its own register, three passes, a linear estimate
     - 1.009 / 0.224
     - 0.283 / 2.101
     - 1.154 / 0.182
     - 0.353 / 2.081
   * - ``r4``
     - the measured estimate, distance weight 0.02 ps/um
     - 0.920 / 0.256
     - 0.128 / 2.071
     - stopped
     - stopped
   * - ``r5``
     - distance weight 0.1 ps/um, wires up to 1,200 um
     - 0.887 / 0.170
     - 0.213 / 2.031
     - not run
     - not run
   * - ``r6`` (commit bb064bf)
     - the inverter's own net stays a candidate
     - 1.136 / 0.231
     - 0.374 / 2.068
     - 1.180 / 0.234
     - 0.371 / 2.106

``r1`` placed the registers 0.25 ns after the mean (3.143 against 2.890 ns), since the
estimate missed the wire. ``r2`` moved them nearer the mean but spread them over nets from
1.80 to 2.12 ns, and the slow corner's window fell from 1.311 to 1.027 ns. ``r4`` chose
wires up to 2,220 um and stopped at the tap move with ODB-0370, since the kept delay cell's
pin could not be disconnected (the script now lifts the keep for the move). In ``r5`` a full
net dropped out of an inverter's own candidates and the inverters left good nets (registers
2.734 to 3.357 ns). The tree stage's tap search kept the tap in ``r1``, ``r3`` and ``r6``
and moved it once in ``r5``.

Arrivals per branch at the slow corner (scripts/clock_spread.tcl, midway latency, the
branch from the tree buffers that each register's clock passes), ns min / mean / max:

.. list-table::
   :header-rows: 1

   * - branch
     - ``c3`` global route
     - ``c3`` sign-off SPEF
     - ``r6`` global route
   * - left half (``clkbuf_1_0_0``, 2,357 registers)
     - 2.577 / 2.640 / 2.736
     - 2.423 / 2.515 / 2.701
     - 2.582 / 2.651 / 2.753
   * - right half south (``clkbuf_1_1_2``, 2,420 registers)
     - 2.647 / 2.752 / 2.879
     - 2.527 / 2.679 / 2.906
     - 2.660 / 2.733 / 2.804
   * - band (``clock_band_tap``, 922 registers)
     - 2.729 / 2.782 / 2.817
     - 2.628 / 2.678 / 2.713
     - 2.702 / 2.754 / 2.786
   * - result bus registers (10, behind their inverters)
     - 2.712 / 2.884 / 2.937
     - 2.610 / 2.798 / 2.949
     - 2.488 / 2.653 / 2.788
   * - SRAM clock pins (18)
     - 2.500 / 2.672 / 2.796
     - 2.356 / 2.561 / 2.699
     - 2.510 / 2.667 / 2.769

At global route ``r6``'s registers and SRAM pins span 2.488 to 2.804 ns (0.316 ns) against
``c3``'s 2.500 to 2.937 ns (0.437 ns). The right half south still arrives 0.08 ns after the
left half on average at global route (0.11 ns in ``c3``); in ``c3`` the ECO's split added
the rest. Not tried: rebalancing the halves' branch buffers, since the window had room.

Not checked here: the trials were not routed. The clean run of commit bb064bf is the routed
judgement (README, section Release 1.1).
