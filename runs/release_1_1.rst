Release 1.1
===========

Release 1.1 is the design of commit cd5bc60: the RTL of commit 2e802c1, the flow of commit
bb064bf (the band tree, the sized leaves, the hold rounds, the SRAM diodes, the private
buffers and the forwarded clock's tap, runs/clock_tree_1_1.rst and runs/result_bus_1_1.rst),
the Liberty models that ``make views`` wrote in run ``rel11a``, and the timing figures of the
sign-off record from ``rel11a``. This record holds the clean runs that built and judged it,
and the runs of the kit's extra rules, the strict antenna probe and sign-off's release bars.

Clean runs
----------

Each clean run was a fresh clone of main in a folder of its own, with ``build/`` a link to a
new, empty folder under /var/cache, and this command, started in the background::

   make signoff SIGNOFF_CORES=8

The flow ran on 8 threads, sign-off on 8 cores and the own checks on 4 beside it, with
sign-off 1.6d, on 2026-12-23.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - folder
     - started
     - verdict printed
     - make ended
   * - ``rel11a``
     - bb064bf
     - /work/rel11, /var/cache/satuna-rel11
     - 04:31:21
     - 06:33:03
     - 07:19:59, status 2
   * - (stopped)
     - d9e32a8
     - /work/rel11b, /var/cache/satuna-rel11b
     - 06:05:00
     - stopped at 06:35 in detailed route
     -
   * - ``rel11``
     - cd5bc60
     - /work/rel11b, /var/cache/satuna-rel11b
     - 06:37:35
     - 08:41:28
     - 09:24:07, status 0

Run rel11a, the Liberty models and the record
---------------------------------------------

``rel11a`` started from bb064bf, the commit of the new tree stage, and ended with::

   SIGNOFF FAIL satuna (not signed off): 28 passed; failed: rebuilt, record; open: routing; not applicable: frozen, levels, faults

Its rebuilt check failed on the three Liberty models, which were still ``c3``'s: the tree
moved the clock-to-output arcs of ``pix_clk`` (``satuna_chip/pix_clk/timing/cell_rise/values
(2.61503 against 2.29890)`` at the slow corner, 139 to 152 entries a corner). Its record
check failed on one figure, ``excepted_endpoints: 8330, recorded as 8328 (within 0.02)``.
Every other check passed, routing's 'tool:' row stayed open, and every own check passed.

The models that ``rel11a`` wrote were committed as d9e32a8 (``make views-commit``), and a
clean run of that commit started at 06:05. The record would have failed it as well, so it
was stopped in detailed route, and the timing figures of the record were renewed from
``rel11a``'s views::

   signoff run signoff/satuna.toml --only timing --record --out build/signoff/satuna-record -j 8

(3 minutes 45 seconds, ``SIGNOFF PARTIAL``: 8 passed). It changed excepted endpoints (8,328 to
8,330), timed endpoints (54,664 to 54,665), setup slack (0.220188 to 0.225893 ns) and hold
slack (0.042925 to 0.050105 ns). Power, cell area and wire length stay ``c3``'s (75.71 mW,
906,024 um2, 3,619,080 um), within 2% of ``rel11a``'s (75.87 mW, 905,609 um2, 3,618,393 um).
That is commit cd5bc60, and ``rel11`` started from it at 06:37.

Run rel11
---------

``rel11`` built the same databases as ``rel11a``: its netlists and Liberty models equal
``rel11a``'s byte for byte, KLayout's ``strmcmp`` finds the two GDS files equal shape for
shape (exit 0 in 8 s), and every figure of sign-off's report equals ``rel11a``'s but the RTL
simulation's time (10.4 against 15.8 s). Its tree stage printed, as in trial ``r6``::

   Clock: result bus tap0, setup / hold 1.136 / 0.231 ns slow, 0.374 / 2.068 ns fast (single corner)
   Clock: forwarded clock tap kept, smallest result bus slack 0.391 ns with the allowance

Only the SPI clock's root net (16 loads from the tree builder) had more than 8 loads after
detailed routing, antenna diodes counted; no ``pix_clk`` tree net did. The first ECO round
mended 23 hold checks below 0.05 ns with delay cells and split that SPI net; the second
round's timing found no miss, so it wrote no database::

   eco: worst setup slack 0.042 ns, worst hold slack 0.003 ns      (round 1's input)
   eco: worst setup slack 0.226 ns, worst hold slack 0.050 ns      (round 2's input)
   eco: sign-off's timing checks that fail: none
   chip: final database from variant base_eco1

Its verdict, printed at 08:41:28::

   SIGNOFF OPEN satuna (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults

with rebuilt 7 of 7 and record 20 of 20. Routing's one failing item is the 'tool:' row of the
bond-pad ports, unchanged with signoff 1.6d::

   fail top_layer: 54 nets above Metal5: mbist_done on TopMetal2 at 105.000 1417.000 um, ...

Sign-off's slack (timing/*/*/setup.rpt and hold.rpt, worst path a check), ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func, mbist
     - +0.226 / +0.591 / +0.346
     - +0.193 / +0.116 / +0.050
   * - shift (25 MHz)
     - +2.821 / +5.741 / +7.419
     - +0.193 / +0.116 / +0.050
   * - result pins (every mode)
     - 1.067 / 0.591 / 0.346
     - 0.398 / 1.532 / 2.171

TNS is 0 in every mode and corner (slack 60 of 60 items, none below 0). The worst setup path
at the slow corner runs from ``core.labels.parent_shadow.rdata[8]`` to ``_194088_/D``; at the
typical and fast corners the worst are the result pins (``res_valid``), and the registers
keep +3.637 and +4.016 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel11``
   * - power, clock power (sign-off, virus activity, typical)
     - 75.87 mW, 16.99 mW (internal 42.83, switching 33.02, pads 18.93 mW)
   * - IR drop
     - VDD 5.41 mV (0.451%), VSS 5.22 mV (0.435%)
   * - DRC, LVS
     - 0 counted markers (drc 3 of 3), LVS 30 of 30
   * - cells
     - 48,652 logic, 102,909 with buffers and ties, 63,628 placed, cell area 905,609 um2
   * - utilization, wire length
     - 56.61%, 3,618,393 um (452,999 vias); 0 router violations
   * - clock
     - latency 2.577 ns mean (slow), skew figure 0.317 ns, port skew 0.210 ns, slew 64.3 ps
   * - clock window (clock-targets, extracted)
     - registers 2.158 to 2.438 ns, SRAM pins 2.243 to 2.416 ns, slow; 0.964 to 1.127 ns fast
   * - hold cells (hold-cells)
     - 650: 622 sg13g2_dlygate4sd3_1 and 5 sg13g2_buf_2 from repair, 23 delay cells from the ECO
   * - power-compare (typical, extracted)
     - imaging 48.30 mW core (14.75 mW pads), virus 57.75 mW core (18.93 mW pads)
   * - review-timing, SRAM input hold
     - +0.123 / +0.096 ns built (4_cts.odb), +0.193 / +0.050 ns routed (slow / fast)

Every own check passed beside sign-off (``own-checks: pass scan-shift, xcheck,
power-compare, floorplan-targets, clock-targets, review-timing, signal-layers, hold-cells,
ir-maps``; ``check-views: PASS``), and ``make signoff`` ended with status 0 at 09:24:07. Stage
times (runs/stage_times_rel11.txt): 123.5 minutes of serial steps from synthesis to the verdict,
detailed route 27.9, the ECO round 17.2 and the second round's timing 3.8, sign-off 51.4, the
own checks 91.4 beside it. The pictures doc/img/satuna_layout.png (scripts/layout_png.py, the
same bytes from either run's GDS) and doc/img/clock_tree_rel11.png (``make clock-picture``)
are ``rel11``'s.

The kit's extra rules
---------------------

Started on ``rel11a``'s GDS as soon as its chip step had copied it, before ``rel11`` existed::

   signoff run signoff/satuna_extra_rules.toml --only drc --out build/signoff/satuna-extra-rules -j 10

(05:29:29, GDS SHA-1 111e316ac3fe8e31630ebc54e84f8a9ae4f5ba00, equal to ``rel11``'s shape for
shape). Parts that ended (deck time, markers counted with klayout.rdb from each part's report):

.. list-table::
   :header-rows: 1

   * - part
     - ended
     - deck time
     - markers
   * - density
     - 06:19:38
     - 1,586 s
     - 0
   * - extra1 (LU.a)
     - 06:08:05
     - 893 s
     - 0
   * - extra2 (LU.d)
     - 06:08:27
     - 914 s
     - 0
   * - extra3 (LU.d1)
     - 06:21:52
     - 824 s
     - 0
   * - extra5 (extra back end)
     - 06:17:18
     - 528 s
     - 0
   * - wells
     - 06:26:52
     - 570 s
     - 0
   * - front
     - 06:28:39
     - 403 s
     - 0
   * - back
     - 06:36:07
     - 549 s
     - 811 Pad.fR (M2 437, M3 70, M4 70, M5 70, TM1 70, TM2 94), inside the kit's pad cells, which sign-off notes and does not count, as in release 1.0

The latch-up part extra4 (LU.c, LU.c1) and the extra front end extra0 started at 05:53:11 on
one thread each and had not ended when the session that started them ended, which stopped
them. Their folder holds no report of either.

They ran again in full in the next session, on ``rel11``'s own GDS in its returned build
folder (/var/cache/satuna-rel11b), in a checkout of 77fa7d0, with the GDS held to its SHA-1
first (da404984d4d94bf25c5de0ec0229e600d170e008)::

   signoff run signoff/satuna_extra_rules.toml --only drc --out build/signoff/satuna-extra-rules -j 10

from 10:39:46. Every part ran again:

.. list-table::
   :header-rows: 1

   * - part
     - started
     - ended
     - markers
   * - extra1 (LU.a)
     - 11:01:24
     - 11:12:38
     - 0
   * - extra2 (LU.d)
     - 11:01:24
     - 11:12:22
     - 0
   * - extra3 (LU.d1)
     - 11:12:23
     - 11:22:39
     - 0
   * - extra5 (extra back end)
     - 11:12:39
     - 11:19:38
     - 0
   * - density
     - 11:01:23
     - 11:21:04
     - 0
   * - wells
     - 11:19:40
     - 11:26:38
     - 0
   * - front
     - 11:22:40
     - 11:27:45
     - 0
   * - back
     - 11:26:40
     - 11:33:12
     - 811 Pad.fR (M2 437, M3 70, M4 70, M5 70, TM1 70, TM2 94), the same as on ``rel11a``'s GDS, inside the kit's pad cells
   * - extra4 (LU.c, LU.c1)
     - 11:01:24
     - 14:30:01, 12,516 s in the deck (``Rule LU.c1: 0 error(s)``)
     - 0
   * - extra0 (extra front end)
     - 11:01:24
     - 15:30:56, 16,171 s in the deck (``Number of DRC errors for maximum rule set: 0``)
     - 0

The run ended at 15:31:01 (17,475 s, 6.5 GB peak) with exit status 0::

   PASS  drc          3 of 3 items passed, 17472 s
           note: not counted: 811 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL satuna (not signed off): 1 passed; not run: lock, design, ...

Strict antenna probe
--------------------

``make antenna-strict`` on ``rel11``'s GDS, from 08:41:34 to 09:23:20::

   antenna-strict: klayout took 2502.22 s 3872532 KB on /work/rel11b/build/chip/satuna_chip.gds 1798012093
   antenna-strict: 0 markers at 0 gates ()
   antenna-strict: PASS no marker at an SRAM input

Release run
-----------

On ``rel11``'s views, with their SHA-1 sums taken first (as in README, section Release 1.1,
and ``build/chip/satuna_chip.odb`` 309d6da7c882f6a06a02663d4a75e5ff44005770)::

   signoff run signoff/satuna.toml --release --out build/signoff/satuna-release -j 8

from 08:41:33 to 09:33:11 (3,097 s, 23.8 GB peak), exit status 1::

   SIGNOFF FAIL satuna (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

The release bars let no pending row stand, so routing's 'tool:' row of the bond-pad ports
fails it, and nothing else failed; record passed (20 of 20).
