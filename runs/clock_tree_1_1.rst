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

Whole runs
----------

Three runs took the change through the whole flow from a fresh clone with an empty build
folder (``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, 8 flow threads), with the
hold rounds of runs/hold_repair.rst and the SRAM diodes of runs/sram_diodes.rst:

- ``c1`` (commit f0ff188, 23:14) was stopped after global route, once the review had shown
  the deepening faults (design review, findings 20 to 23). At global route its registers
  arrived within 0.358 ns at the slow corner, setup +0.049 ns, 2 hold buffers.
- ``c2`` (commit 8b56032) ran to the end. The deepening buffers and their nets shared one
  name, so the netlist that sign-off reads could not hold both::

     final.v:211372: ERROR: Cannot add cell `\clknet_7_112__leaf_core.calibration.bt_lut.clk_regs_deeper'
       because a signal with the same name was already created at final.v:45420.7-45420.66!

  and sign-off failed parasitics (8 nets), equivalence, gatesim, power and IR on it. Its
  second ECO round left shift hold at -0.035 ns on ``scan_en`` to
  ``core.matcher.read_addr[8]$_DFFE_PN0P_/SCE``, because flow/eco.tcl credited the repair in
  its own functional view to that shift-mode miss. LVS (30 of 30) and DRC passed on it, with
  the diodes, and the strict antenna probe on its GDS found 0 markers (2,508 s, 3.8 GB).
- ``c3`` (commit 06c470e, from 00:09:16) names the deepening cells ``clkbuf_deeper_N`` and
  their nets ``clknet_deeper_N``. Its first two ECO rounds equalled ``c2``'s. Its chip step
  was stopped after the second round, and a third round ran on commit cd6411c (the ECO's
  credit kept to functional-mode misses, ``ECO_ROUNDS = 3``), with the commands that
  ``make chip`` runs for it, then ``make views``, ``make views-commit`` and
  ``make signoff-views SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``. A clean rebuild of the
  commit runs all three rounds with the new credit, so its databases after the first round
  may differ from ``c3``'s.

ECO rounds of ``c3``, as sign-off timed each input (slow corner setup, worst hold of any
mode and corner) and what the round added::

   base        setup -0.003 ns, hold +0.013 ns   round 1: 8 delay cells, 76 nets touched
   base_eco1   setup +0.192 ns, hold -0.036 ns   round 2: 11 hold buffers by repair, 0 delay cells, 110 nets
   base_eco2   setup +0.220 ns, hold -0.035 ns   round 3: 6 delay cells on shift-mode pins, 9 nets
   base_eco3   final (sign-off below)

Release 1.0's first round started from setup -0.104 ns and hold -0.195 ns.

Sign-off of ``c3``
------------------

``make signoff-views`` started sign-off at 01:44 and it printed at 02:33:46::

   FAIL  routing      4 of 5 items passed
           fail top_layer: 54 nets above Metal5: mbist_done on TopMetal2 at 105.000 1417.000 um, ... [open: tool: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN satuna (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record

The routing 'tool:' row of the bond-pad ports was tried again with signoff 1.6d and gave the
same 54 ports. Every other check passed, rebuilt (7 of 7, on the models committed from this
run), slack (60 of 60), drc (3 of 3) and lvs (30 of 30) among them. The own checks
``clock-targets`` and ``hold-cells`` ran on its routed database by hand
(``make hold-cells clock-targets``), and the strict antenna probe (``make antenna-strict``) on
its GDS.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, sign-off's parasitics unless named)
     - ``rel1`` (release 1.0)
     - ``c3``
   * - ``pix_clk`` registers and SRAM clock pins, clock-targets (slow)
     - 2.151 to 3.526 ns, 1.375 ns (FAIL at 0.5 ns)
     - 2.197 to 2.693 ns, 0.496 ns (PASS)
   * - the same, fast corner
     - 0.999 ns
     - 1.003 to 1.255 ns, 0.252 ns
   * - setup WNS func and mbist, slow / typical / fast
     - +0.170 / +0.649 / +0.390 ns
     - +0.220 / +0.718 / +0.428 ns
   * - setup WNS shift, slow / typical / fast
     - +2.423 / +5.474 / +7.214 ns
     - +2.645 / +5.645 / +7.369 ns
   * - hold func and mbist, slow / typical / fast
     - +0.174 / +0.093 / +0.052 ns
     - +0.163 / +0.107 / +0.050 ns
   * - hold shift, slow / typical / fast
     - +0.091 / +0.033 / +0.000 ns
     - +0.108 / +0.085 / +0.043 ns
   * - TNS
     - 0
     - 0
   * - result bus setup / hold at the pins, slow, typical, fast
     - 1.154 / 0.287, 0.649 / 1.462, 0.390 / 2.123 ns
     - 1.274 / 0.163, 0.718 / 1.380, 0.428 / 2.067 ns
   * - hold cells (hold-cells)
     - 1,452 (23,861 um2)
     - 687 (11,197 um2)
   * - power over the virus run's imaging window, of it clock
     - 84.39 mW, 25.22 mW
     - 75.71 mW, 16.80 mW
   * - internal / switching power
     - 50.15 / 34.22 mW
     - 42.78 / 32.91 mW
   * - IR drop (VDD)
     - 6.17 mV, 0.514%
     - 5.40 mV, 0.450%
   * - clock slew, sign-off's skew figure
     - 73.0 ps, 1.575 ns
     - 66.3 ps, 0.526 ns
   * - placed cells, cell area, utilization
     - 62,568, 929,704 um2, 57.22%
     - 63,652, 906,024 um2, 56.62%
   * - wire length
     - 3,643,635 um
     - 3,619,078 um
   * - strict antenna probe, markers at SRAM inputs
     - 78 on 9 nets
     - 0 (2,468 s, 3.9 GB)

The 1,734 diodes and 92 buffers of flow/sram_diodes.tcl and the 1,084 more placed cells do not
show in the logic cell count (48,652, as in release 1.0). Arrivals per branch in ``c3`` (slow,
sign-off's SPEF, scripts/clock_spread.tcl, midway latency, which reads 0.03 ns wider than
clock-targets)::

   clkbuf_1_0_0 (left half)           2357 registers  2.423  2.515  2.701
   clkbuf_1_1_2 (right half, south)   2430 registers  2.527  2.679  2.949
   clock_band_delay_0 (band)           922 registers  2.629  2.678  2.713
   SRAM clock pins                       18           2.356  2.561  2.699

At global route of ``c3`` the registers arrived from 2.577 to 2.937 ns (0.360 ns), with
setup +0.09 ns and 27 hold buffers at that stage. The window's ends in sign-off are the
result bus registers behind their clock inverters (2.949 ns midway, ``res_data[6]``), and
the left half (``core.labels.done_delay[0]``). The right half south of the row arrives
0.16 ns after the left half on average; a later tree could balance the halves and win some
of the window back.

Pictures of the routed ``pix_clk`` tree (``make clock-picture``): doc/img/clock_tree_rel1.png
for release 1.0, where the trunk runs round both ends of the second row, and
doc/img/clock_tree_c3.png for ``c3``, where the band's tree (green) stays in the channel and
no wire crosses or rounds the row.

The own checks beside sign-off all passed, and ``make signoff-views`` ended with status 0::

   own-checks: pass scan-shift, xcheck, power-compare, floorplan-targets, clock-targets,
     review-timing, signal-layers, hold-cells, ir-maps; check-views: PASS
   power-compare: workload core 48.13 mW, pads 14.75 mW, total 62.88 mW, typical corner, extracted parasitics
   power-compare: virus core 57.58 mW, pads 18.93 mW, total 76.51 mW, typical corner, extracted parasitics
   review-timing: SRAM input hold +0.167 / +0.096 ns on the built tree (4_cts.odb), +0.171 / +0.050 ns routed

Release 1.0's power-compare gave 56.85 and 66.34 mW of core power. The stage times are in
runs/stage_times_c3.txt (detailed route 22.3 minutes, three ECO rounds of 11 to 12 minutes
each, sign-off 52.0 minutes with drc the longest check at 51.8).

Open after ``c3``
-----------------

- The result bus's hold at the slow corner fell from 0.287 to 0.163 ns. The window at the
  pins is as wide as before (1.437 against 1.441 ns at the slow corner), but the forwarded
  clock's gate tapped a net 0.070 ns ahead of its target at the tree stage (the review's
  finding 21), which moved 0.12 ns from hold to setup. Release 1.1 asks for at least
  0.287 ns, so this target is missed in ``c3``. The fix is at the gate's tap (its net chosen
  with delay buffers to the target, as the band's is), which changes the tree stage, and it
  was not built in this session.
- The clock window passes with 4 ps to spare at the slow corner.
- ``c3`` is not the release's clean run. Its chip step ran two ECO rounds with the earlier
  credit rule and a third by hand, and the whole ``make signoff`` from an empty build folder,
  the release run on its views and the kit's extra rules on its GDS were not run.

After ``c3``
------------

The result bus's hold and the late right half had one cause, the ECO's split of a tree net on
which antenna diodes had raised the fanout past 8 (runs/result_bus_1_1.rst). The tree stage
now keeps long wires to far sinks off shared tree nets and places the forwarded clock's tap
by single-corner timing of the result pins (commit bb064bf). Release 1.1's clean run
``rel11`` (runs/release_1_1.rst) gave a clock window of 0.280 ns at the slow corner
(clock-targets) and 0.346 ns as the result bus's smallest slack, with one ECO round.
