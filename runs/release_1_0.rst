Release 1.0
===========

Release 1.0 is the design of commit 10212a1: the RTL of commit 2e802c1 and the flow,
constraints, GDS recipe and sign-off configuration of run base3 (runs/signoff_base3.rst),
with the Liberty models in ``views/`` as ``make views`` writes them. This record holds the
clean runs that built and judged it, and the runs of the kit's extra rules and of sign-off's
release bars on its GDS and views.

Clean runs
----------

Each clean run was a fresh clone of main in a folder of its own, with ``build/`` a link to a
new, empty folder under /var/cache, and this command, started in the background::

   make signoff SIGNOFF_CORES=8

The flow ran on 8 threads, sign-off on 8 cores and the own checks on 4 beside it, with
sign-off 1.6d. The variant name is the default ``base`` (``base_eco1`` and ``base_eco2`` for
the ECO rounds), so paths differ from run base3's, and no setting does.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - folder
     - started
     - verdict printed
   * - ``rel1a``
     - 26398dc
     - /work/release, /var/cache/satuna-release
     - 12:42:51
     - 14:56
   * - ``rel1``
     - 10212a1
     - /work/release2, /var/cache/satuna-release2
     - 13:55:14
     - 16:05:30

Both ran on 2026-12-22, and from 13:55 they shared the machine (15 cores, 47 GB).

Run rel1a and the Liberty models
--------------------------------

``rel1a`` started from 26398dc, the release candidate, and ended with::

   SIGNOFF FAIL satuna (not signed off): 29 passed; failed: rebuilt; open: routing; not applicable: frozen, levels, faults

Its rebuilt check failed on all three Liberty models::

   fail views/satuna_chip_slow_1p08V_125C.lib: 20 entries differ from build/views/satuna_chip_slow_1p08V_125C.lib: satuna_chip/pix_clk/timing/timing_sense (positive_unate against negative_unate), satuna_chip/pix_clk/timing/timing_type (min_clock_tree_path against max_clock_tree_path), ...

The models in ``views/`` had been committed (26928f3) before ``flow/views/timing_model.tcl``
began to sort each pin's timing groups (024b1f7), so the committed copies kept the old order
and the new build the sorted one. The figures are the same and only their order differs. The
check was run alone on the new views (``signoff run signoff/satuna.toml --only rebuilt``) as
soon as they were written, and it failed in the same way. The models that ``rel1a`` wrote
were committed as 10212a1, and ``rel1`` started from that commit at once, 73 minutes into
the session rather than in its first minutes, and printed its verdict 3 hours 23 minutes
after the session began. No other design file changed. Both runs built the same databases
(below), and ``rel1a``'s other 29 checks passed with the figures of ``rel1``.

Run rel1
--------

``rel1`` started from 10212a1 at 13:55:14, and sign-off printed its verdict at 16:05:30::

   SIGNOFF OPEN satuna (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults

Every check but routing passed, rebuilt (7 of 7) and record (20 of 20, the figures held to
runs/signoff.csv within 2%) among them. routing is open only on its row in signoff/pending,
which starts with 'tool:'::

   OPEN  routing      4 of 5 items passed, 1926 s
           fail top_layer: 54 nets above Metal5: mbist_done on TopMetal2 at 105.000 1417.000 um, mbist_en on TopMetal2 at 105.000 1310.000 um, mbist_fail on TopMetal2 at 105.000 1524.000 um, pix_clk on TopMetal2 at 1660.000 105.000 um, rec_hold on TopMetal2 at 2800.000 105.000 um and 49 more [open: tool: ...]

The 54 are the signal ports, each on its ``bondpad_70x70``. Sign-off's own wire lengths give
0 um of routing on TopMetal1 and TopMetal2 (``wire_length_TopMetal1_um`` and
``wire_length_TopMetal2_um``), and ``make signal-layers`` passed. The checks and their times
as sign-off printed them:

.. list-table::
   :header-rows: 1

   * - check
     - items
     - seconds
   * - lock, rebuilt, design, size, bench
     - 2, 7, 14, 2, 15
     - 0 to 19
   * - structure, crossings, coverage, equiv, placement, antenna
     - 6, 14, 3, 6, 3, 1
     - 31 to 192
   * - parasitics, electrical, slack, corners, grid
     - 3, 28, 60, 15, 11
     - 202 to 267
   * - constrained, exceptions, clocks, sdc
     - 26, 3, 21, 33
     - 313 to 317
   * - power, gatesim, macros, mutants, ir
     - 4, 22, 27, 2, 2
     - 849 to 1,787
   * - routing (open), rtl, lvs, drc
     - 5 (4 passed), 6, 30, 3
     - 1,926 to 3,344
   * - goals, record
     - 2, 20
     - 0

Timing
~~~~~~

Sign-off's worst slack in each mode and corner (report.json, ns). Register setup is the
``setup`` item, and port setup the ``output_setup`` item. No endpoint has negative slack, so
TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - WNS, registers and ports
     - setup, registers only
     - hold
   * - func, mbist
     - slow
     - +0.170
     - +0.170
     - +0.174
   * - func, mbist
     - typical
     - +0.649 (``res_data[2]``)
     - +3.656
     - +0.093
   * - func, mbist
     - fast
     - +0.390 (``res_data[2]``)
     - +4.048
     - +0.052
   * - shift
     - slow
     - +2.423 (``rst_n``, max delay)
     - +4.925
     - +0.091
   * - shift
     - typical
     - +5.474
     - +6.886
     - +0.033
   * - shift
     - fast
     - +7.214
     - +7.966
     - +0.000 (18 fs)

The three worst setup paths at the slow corner are the same in func and mbist, because BIST
changes only the macros' inputs (timing/MODE/slow_1p08V_125C/setup.rpt)::

   0.1704  core.labels.parent_shadow.rdata[8]$_DFF_P_ -> _194097_ (core.labels.shadow_labels.entry_root[34])
   0.1901  core.labels.parent_shadow.rdata[8]$_DFF_P_ -> _194100_ (entry_root[37])
   0.1936  core.labels.parent_shadow.rdata[8]$_DFF_P_ -> _194096_ (entry_root[33])

Logic depth sets them. The shadow plane's parent table read register feeds the label
resolution and the entry table of the shadow labels through 31 cells, nine of them fanout
and repair buffers, in 8.75 ns from Q to D. The two registers hang on different branches
of the tree below ``clkbuf_2_1_0``, and the capture clock arrives 0.31 ns before the launch
clock, of which reconvergence credit gives back 0.22 ns. At the typical and fast corners
the result bus pins set the worst setup (port budget against ``res_clk``, 0.649 and
0.390 ns), and register paths keep over 3.6 ns.

The three worst hold paths at the fast corner (timing/MODE/fast_1p32V_m40C/hold.rpt)::

   func, mbist
   0.0523  core.matcher.records.shadow_count_q[7]$_DFFE_PP_ -> core.transmitter.rec_fifo.macro/A_DIN[7]
   0.0526  core.labels.shadow_features.write_record[71]$_DFFE_PN0P_ -> core.labels.feat_shadow.macro
   0.0533  core.labels.cloud_labels.pending_tail[19]$_DFFE_PN0P_ -> core.labels.feat_cloud.macro
   shift
   0.0000  core.spi.req_addr[2]$_DFFE_PN0P_ -> core.registers.command_addr[5]$_DFFE_PN0P_
   0.0003  core.spi.req_addr[0]$_DFFE_PN0P_ -> core.registers.command_addr[6]$_DFFE_PN0P_
   0.0035  core.spi.data_out[1]$_DFF_PN0_ -> core.registers.count_queue_drops.count[11]$_DFFE_PN0P_

In func and mbist a macro pin sets them: the SRAM's own hold time at its data inputs
(0.308 ns for ``rec_fifo``) against registers near the macro, whose clock reaches the macro
0.16 ns after the register. The flow repairs hold to 0.1 ns at global route, and extraction
takes about 0.05 ns of it. In shift, skew sets them: the scan hops from the SPI flip-flops,
which take the test clock through ``core.spi_clock_mux``, to the register file, whose clock
arrives 0.29 ns later, against a clock-to-output of 0.128 ns. flow/eco.tcl mends other
modes' hold misses only below zero, so these hops stop at zero. The specification's 50 ps
hold uncertainty is inside every one of these slacks.

Layout, power and the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel1``
     - check
   * - DRC, main deck without the extra rules
     - 0 counted. Back end 811 markers, all Pad.fR where a bond pad meets its I/O cell
       (Pad.fR_M2 437, M3 70, M4 70, M5 70, TM1 70, TM2 94), inside the kit's black boxes,
       which sign-off notes and does not count. Front end 0, wells 0, density 0. GDS against
       the database: 0 shapes missing, 0 cells differ
     - drc (``drc/*.lyrdb`` counted with KLayout's report database)
   * - LVS
     - 30 of 30 items
     - lvs
   * - static IR drop
     - VDD 6.17 mV (0.514%) at ``clkbuf_7_69__f_core.calibration.bt_lut.clk_regs``, VSS 5.96 mV
       (0.497%) at ``fanout9501``, limit 1.6%
     - ir
   * - power
     - 84.39 mW over the virus run's imaging window, 18.95 mW of it in the pads, 25.22 mW
       clock, 0.017 mW leakage
     - power
   * - power, own runs
     - imaging 56.85 mW core and 14.77 mW pads, virus 66.34 mW core and 18.95 mW pads, 1.17
       times
     - power-compare
   * - cells
     - 48,652 logic cells (102,909 with buffers and ties after synthesis), 62,568 placed,
       5,781 registers
     - size, placement
   * - utilization
     - 53.32% at the floorplan, 57.22% routed
     - floorplan-targets, placement
   * - die and core
     - 4,240 x 1,897.56 um (8,045,654 um2), core 3,489.12 x 1,141.56 um
     - goals
   * - routing
     - 0 router violations, 3,643,635 um of wire, 453,699 vias, nothing on TopMetal1 or
       TopMetal2
     - routing
   * - clock tree
     - ``pix_clk`` registers 2.151 to 3.526 ns at the slow corner (mean 2.562, spread 1.375),
       SRAM clock pins 2.302 to 2.889 ns, widest tree net 8 loads
     - clock-targets
   * - views
     - 78 of 78 Liberty figures and 77 of 77 port figures per corner within 0.0 ps of
       sign-off's timing, SPEF equal to sign-off's but for the date, 70 bond pads in the LEF
     - check-views

The own checks ran beside sign-off from 15:10 to 16:44, slowed by the runs beside them:
scan-shift (chain 0 513 bits out after 2,887 shifts, chain 1 512 after 2,888), xcheck (every
control output known after reset), power-compare, floorplan-targets, clock-targets, signal-
layers, ir-maps (VDD and VSS maps equal, byte for byte, to doc/img/ir_vdd_base3.png and
ir_vss_base3.png) and check-views passed. review-timing passed on the routed database and
failed on the built tree, with SRAM input hold of -0.247 ns (slow) and -0.118 ns (fast), as
in run base3 (signoff/pending). Every line that the own checks and check-views printed
equals ``rel1a``'s. ``make signoff`` then ended at 16:47 on that failing own check: its
``signoff-views`` recipe exited with 1, and make itself with status 2 (``make: *** [Makefile:172:
signoff] Error 2`` in the run's log), as make does when a recipe fails. An earlier version of
this record gave the recipe's 1 as make's status.

Stage times
~~~~~~~~~~~

runs/stage_times_rel1.txt holds each stage's time and peak memory (scripts/stage_times.py,
run by ``make signoff``). The serial steps from synthesis to sign-off's verdict took 130
minutes, while the own checks took 95 minutes beside sign-off, so ``make signoff`` ended
2 hours 52 minutes after its start, against 313 minutes of serial steps for base3
(runs/stage_times_base3.txt), whose flow shared the machine with other runs. The main steps:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis
     - 0.9
   * - floorplan and placement
     - 3.1
   * - clock tree
     - 1.9
   * - global route
     - 5.8
   * - detailed route
     - 24.0
   * - final report and GDS of the routed run
     - 3.2
   * - two ECO rounds (sign-off timing, repair, report)
     - 30.6
   * - GDS recipe (seal ring, fill)
     - 2.5
   * - views
     - 2.0
   * - sign-off
     - 55.9, drc the longest check at 55.7, then lvs 42.4 and rtl 33.2
   * - own checks, beside sign-off
     - 95.0

Databases and views
-------------------

Every database of ``rel1`` equals ``rel1a``'s, compared by SHA-1, and its synthesized netlist
equals those of runs base2 and base3, which are the only sums recorded for the earlier runs
(runs/signoff_final.rst, runs/signoff_base3.rst)::

   1_2_yosys.v            723b675d1460   (runs base2, base3, rel1a and rel1; also build/chip/satuna_chip_synth.v)
   3_3_place_gp.odb       2ac1a52532d9
   4_cts.odb              3627113477f3
   5_1_grt.odb            675fb7bd3929
   5_2_route.odb          81b62ee8d21f
   6_final.odb            750b29d520db   (base)
   6_final.odb            3bc8e76bc875   (base_eco1)
   6_final.odb            13f0e6dfb888   (base_eco2, also build/chip/satuna_chip.odb)
   6_final.v              2c0d59692f62   (base_eco2, also build/chip/satuna_chip.v)

The global-route database has a second valid sum. A clean ``make signoff`` of commit 66a83ea
elsewhere (18:33 to 21:21 on 2026-12-22) gave ``5_1_grt.odb`` 9f0ed559bc9a, and every other
database above. The global-route stage was then run again eight times from ``rel1``'s own
``4_cts.odb`` (ORFS ``do-5_1_grt``, the project's settings), and wrote 675fb7bd3929 five times
and 9f0ed559bc9a three times: once on 4 threads (a repeat on 4 threads gave 675fb7bd3929), once
on 11 threads held to 8 CPUs, and once on the default 8 threads held to 4 CPUs. The clone's
path and an empty HOME left the sum unchanged. The two databases differ in 24 bytes, six
entries of odb's lists of the terminals that use each pin access point, where two cells that
the stage's legalization moves (``_155678_``, ``_175170_``) are given their access points once
more in some runs, and odb appends a terminal on every call. A text dump of both (placement,
nets, guides, congestion data, access points, properties) is equal, as are the stage's log,
``5_1_grt.sdc`` and ``route.guide``, and the detailed route from 9f0ed559bc9a gives the
recorded 81b62ee8d21f. So the recorded 675fb7bd3929 is the sum that ``rel1`` wrote and
stands, and the fault lies in the global-route write, whose bytes follow thread timing. A
rebuild's ``5_1_grt.odb`` is judged by its content or by ``5_2_route.odb``, not by its sum.

The views of ``rel1`` (bytes, SHA-1, the first six as ``make views`` printed them)::

   satuna_chip.gds                       161624288  3dea3d43113b8d0ee9d2e2005c32c92e42128353
   satuna_chip.v                           7769600  2c0d59692f621ff56a25969577229037f5422634
   satuna_chip.pg.v                        9672559  2f558b6207f4be12d4c9da721e71e28a7bd96dc6
   satuna_chip_slow_1p08V_125C.spef       72818195  6241cb306860182cdc9e1193f3f47aa8a5a127ce
   satuna_chip_typ_1p20V_25C.spef         72818192  cb82cb124087d50a82cb92ae92953daf963b0a39
   satuna_chip_fast_1p32V_m40C.spef       72818195  a305a8bf147776f58bb82c2bd92e46f5f4e234a1
   satuna_chip.lef                           10049  35f4ae84a3c0db2502223beda6bbc7fc1f7e508e
   satuna_chip_slow_1p08V_125C.lib           37966  58a7de5b27007f66d58726a5d4263d9f3e742799
   satuna_chip_typ_1p20V_25C.lib             37957  3fd7c5c27954a0b4bafe8c0cbf4fc95b8f1a8711
   satuna_chip_fast_1p32V_m40C.lib           37961  d92a58d5e16b20d48beb22348574bbcb3dd463ad
   satuna_chip_func.sdc                      17426  02c9339ad137607b2c8042325a1466802f51c434
   satuna_chip_shift.sdc                     16897  0e5596e3304f5ea2b4d8af23e066feebbb5601ef
   satuna_chip_mbist.sdc                     17427  9fda962bef77ae2f30f1b3ff55680ce357403b9e

The small views in ``views/`` equal the ones ``rel1`` built byte for byte (and sign-off's
rebuilt check passed on them). The netlists equal ``rel1a``'s. Every GDS write stamps the time,
so the two GDS files differ in their bytes (``rel1a``: 171b7b710b8c), and KLayout's
``strmcmp`` finds them equal, shape for shape (exit 0 in 10 s). The SPEF files carry the date
of their extraction. Sign-off's figures of ``rel1`` and ``rel1a`` are equal but for the RTL
simulation time, and both equal base3/eco2's (runs/signoff.csv). The layout picture drawn from
the GDS of ``rel1`` by scripts/layout_png.py is byte for byte doc/img/satuna_layout.png.

Antenna probe on the SRAM inputs
--------------------------------

Sign-off's antenna check reads the LEF abstracts, and the kit's antenna deck counts a
driver's diode even where only a higher metal joins it. A copy of the kit's antenna deck
without that credit (the diode term set to 0 for every gate without a diode of its own,
written to /var/cache by sed from the deck in ``$PDK_ROOT``, and not kept in the project)
was run on the final GDS of ``rel1`` (3dea3d43113b) and, before that, on the routed GDS of
``rel1a`` before its ECO rounds (``base/6_final.gds``)::

   klayout -b -r strict.drc -rd input=rel1_final.gds -rd topcell=satuna_chip \
       -rd report=antenna_strict_rel1.lyrdb -rd threads=2

It took 44 minutes on 2 threads beside the other runs (4.1 GB), and both GDS files gave the
same 78 markers, all Ant.b (cumulative metal area to gate area, limit 200): Metal3 6,
Metal4 18, Metal5 18, TopMetal1 18 and TopMetal2 18. They mark 18 gate fingers, two for each
of 9 inputs inside the SRAM macros, found by the macro that holds each marker:

.. list-table::
   :header-rows: 1

   * - macro
     - marker (um)
     - cumulative ratio
   * - ``core.labels.feat_cloud.macro``
     - 2165.0, 1223.0
     - 264.0
   * - ``core.labels.feat_shadow.macro``
     - 3416.4, 1219.3
     - 246.2
   * - ``core.calibration.bt_lut.macro``
     - 1654.5, 617.5
     - 241.3
   * - ``core.labels.feat_shadow.macro``
     - 3408.2, 1211.0
     - 236.3
   * - ``core.labels.feat_cloud.macro``
     - 2145.1, 1223.8
     - 229.8
   * - ``core.matcher.proj_table.macro``
     - 2954.4, 948.7
     - 229.0
   * - ``core.labels.parent_cloud.macro``
     - 549.6, 1210.6
     - 223.1
   * - ``core.labels.parent_shadow.macro``
     - 811.7, 1210.6
     - 221.6
   * - ``core.labels.feat_cloud.macro``
     - 2145.1, 1215.4
     - 214.9

Seven of the nine are above 220. Sign-off's antenna check, on the LEF abstracts with their
gate areas, and the flow's repair pass on these nets. The kit's antenna deck as shipped, run
the same way on the same GDS (47 minutes on 4 threads, 7.0 GB), gave 0 markers. The probe is
not a check of the project and is not in CI. The fix is an antenna diode beside each SRAM
input before global routing, a flow change that is listed as open and is not in this
release.

The kit's extra rules
---------------------

The kit's extra rules ran in full, in runs of their own, on the GDS of ``rel1`` in its build
folder (SHA-1 3dea3d43113b8d0ee9d2e2005c32c92e42128353, equal to the release GDS). The first
run started at 15:41:58 on 2026-12-22 with three jobs and ended with the session before its
last two parts. The second started at 21:42 on the same GDS, before any other run of the
day, with a job for every part::

   signoff run signoff/satuna_extra_rules.toml --only drc --out build/signoff/satuna-extra-rules -j 10

Its comparison of the GDS with the database wrote ``checked.gds``, and all ten parts then
ran at once, one thread each. Each part's markers are counted in its report database
(``drc/*.lyrdb``), its time is the deck's own ``completed in`` line, and its peak memory the
deck's last ``Memory Usage`` line:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - ended (second run)
     - deck time, peak memory
     - markers
   * - ``back``
     - main back end
     - 23:02
     - 555 s, 2.67 GB
     - 811 markers (Pad.fR_M2 437, Pad.fR_M3 70, Pad.fR_M4 70, Pad.fR_M5 70, Pad.fR_TM1 70, Pad.fR_TM2 94), all where a bond pad meets its I/O cell, which sign-off notes and does not count; the same in the first run
   * - ``front``
     - main front end
     - 22:54
     - 562 s, 2.97 GB
     - 0 markers
   * - ``wells``
     - wells
     - 22:52
     - 839 s, 2.38 GB
     - 0 markers
   * - ``density``
     - density windows
     - 22:41
     - 2,065 s, 1.76 GB
     - 0 markers
   * - ``extra0``
     - extra front end (AFil, Act, Cnt and others, 181 outputs)
     - 03:17:13 (2026-12-23)
     - 18,606 s, 5.19 GB
     - 0 markers
   * - ``extra1``
     - latch-up LU.a
     - 22:21
     - 840 s, 1.45 GB
     - 0 markers
   * - ``extra2``
     - latch-up LU.d
     - 22:21
     - 870 s, 1.54 GB
     - 0 markers
   * - ``extra3``
     - latch-up LU.d1
     - 22:45
     - 1,432 s, 1.92 GB
     - 0 markers
   * - ``extra4``
     - latch-up LU.c, LU.c1
     - 02:25:05 (2026-12-23)
     - 15,479 s, 2.55 GB
     - 0 markers
   * - ``extra5``
     - extra back end (M1.c, M1Fil, M2.c and others, 90 outputs)
     - 22:38
     - 1,021 s, 3.32 GB
     - 0 markers

The latch-up part LU.c and LU.c1 took 4.3 hours on one thread and the extra front end 5.2
hours, against the 2.5 hours that runs/deck_time.rst extrapolated for the latch-up part from a
1 mm clip. No part reached sign-off's time-out, twelve times the default in
signoff/satuna_extra_rules.toml, so no part was run by hand. The run printed at 03:17::

   PASS  drc          3 of 3 items passed, 20087 s
           note: not counted: 811 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL satuna (not signed off): 1 passed; not run: lock, design, ...

So the kit's extra rules in full find no counted marker on the release 1.0 GDS, and none was
to be fixed or listed.

Release run
-----------

Sign-off's release bars ran on the views of ``rel1`` in its folder, with the views held to
the SHA-1 sums above just before the start (16:08:35 to 17:04:20, 56 minutes, beside the
extra rules and ``rel1``'s own checks)::

   signoff run signoff/satuna.toml --release --out build/signoff/satuna-release -j 8

It printed::

   FAIL  routing      4 of 5 items passed, 1962 s
           fail top_layer: 54 nets above Metal5: mbist_done on TopMetal2 at 105.000 1417.000 um, ...
   SIGNOFF FAIL satuna (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

A release lets no pending row stand but the specification's, so the 'tool:' row of the
bond-pad ports no longer holds routing open, and that row is the only cause of the FAIL.
Every other check passed as in ``rel1``, record among them, and its figures equal ``rel1``'s
but for the RTL simulation time. It noted that the kit's extra rules were not run, for a
release of over 10,000 cells, so they ran in a run of their own (below).
