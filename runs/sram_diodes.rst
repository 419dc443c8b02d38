SRAM input diodes
=================

The kit's antenna rules, counted without the credit for a driver that only a higher metal
joins, found 78 Ant.b markers on 18 gate fingers of 9 inputs inside the SRAM macros of
release 1.0 (runs/release_1_0.rst, cumulative ratios of 214.9 to 264.0 against 200). The
macro abstracts give each input's gate area (``ANTENNAGATEAREA``, 0.20085 um2 on
``A_BIST_ADDR[0]``), but not the SRAM's own wire behind the pin as metal that the flow's
antenna repair or sign-off's antenna check adds: the abstracts give it as a ratio
(``ANTENNAMAXAREACAR``, up to 82.4 of the limit of 200). Release 1.1 puts an antenna diode
(``sg13g2_antennanp``) beside every SRAM input before global routing; release 1.3 adds one
beside each gate that an SRAM output drives, and an ECO step that reads each SRAM input's
route (section Release 1.3 below).

The flow change
---------------

flow/sram_diodes.tcl runs as ``PRE_GLOBAL_ROUTE_TCL`` (flow/config.mk), at the start of the
global route stage on the built tree, and the Makefile's stale check restarts the flow at
``5_1_grt.odb`` when it changes. It finds every input of every block master that carries a
signal net, places one diode on the nearest free sites outside the macro on the side that the
pin faces, connects it to the pin's net, runs ``global_connect`` and ``detailed_placement``,
and fails (FLW-0961, FLW-0962) where a diode is more than 20 um from its pin. Tied inputs get
a diode as well, since their tie cells sit 10 to 50 um from the pins. Since release 1.3 each
gate that a macro drives gets a diode too, set on the gate's own spot for the legalizer to
place beside it; the script lists each such diode that ends more than 20 um from its gate's
pin, and does not fail on it.

Three things were needed to keep the diodes on their pins through the repairs of the global
route stage. Each was found on a global route of base's ``4_cts.odb`` from release 1.0.

* Nets that the diodes take over the Liberty's fanout limit of 8 (the BIST broadcasts, and
  the BIST data bits of one macro) were split by ``repair_design``, which parted 19 diodes
  from their pins' nets and left 209 more over 20 um from the nearest macro pin on their net.
  The script now gives each macro a buffer (``sg13g2_buf_2``) for at most four of its pins on
  such a net, 92 in all, before the diodes go in.
* Every clock leaf that carries a macro's clock pin (18, ``A_CLK`` and ``A_BIST_CLK``) is
  full at 8 loads, since the tree is built with clusters of 7, and the diode made 9. The
  script moves one register of each such leaf to the nearest leaf with room among its
  siblings or cousins, a read register only where the leaf has no other (3 of 18), at 5 to
  151 um from the new leaf's buffer.
* The legalizations after repair moved 120 diodes up to 42 um from their pins to make room
  for hold buffers. The diodes now stay ``FIRM`` after placement.

Where no free site lies within 20 um (208 of 1,734 pins), the diode goes on the nearest sites
that no blockage or other diode takes, and the legalizer moves the cells there aside.

.. list-table::
   :header-rows: 1

   * - macro
     - diodes
     - of them on tied inputs
     - farthest from its pin (um)
   * - ``core.labels.parent_cloud.macro``
     - 94
     - 36
     - 19.9
   * - ``core.labels.parent_shadow.macro``
     - 94
     - 36
     - 19.9
   * - ``core.labels.row_buf.macro``
     - 286
     - 149
     - 20.0
   * - ``core.labels.feat_cloud.macro``
     - 286
     - 129
     - 19.5
   * - ``core.labels.cloud_stat.macro``
     - 158
     - 81
     - 19.8
   * - ``core.labels.feat_shadow.macro``
     - 286
     - 129
     - 15.8
   * - ``core.matcher.proj_table.macro``
     - 284
     - 129
     - 19.8
   * - ``core.transmitter.rec_fifo.macro``
     - 156
     - 65
     - 19.9
   * - ``core.calibration.bt_lut.macro``
     - 90
     - 33
     - 19.8

Global route
------------

The flow's global route stage ran on a copy of base's ``4_cts.odb`` from release 1.0, as
variant ``diodes3`` on 4 threads (722 s, against 348 s for base on 8). The distances above
are measured on its ``5_1_grt.odb``. Timing is the functional mode at one corner, with the
global route parasitics and the project's constraints (flow/corner_session.tcl), and the
flow's own figures are the last lines of its setup and hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.0)
     - diodes3
   * - overflow
     - 0
     - 0
   * - setup / hold after the flow's repair (ns)
     - +0.105 / +0.100
     - +0.105 / +0.100
   * - setup slack, slow / fast (ns)
     - +0.094 / +0.391
     - +0.084 / +0.377
   * - hold slack, slow / fast (ns)
     - +0.100 / +0.095
     - +0.099 / +0.100
   * - buffers from repair_design, hold buffers
     - 162, 107
     - 163, 201
   * - cells, cell area (um2)
     - 62,420, 928,379
     - 64,035, 935,129
   * - utilization
     - 57.18%
     - 57.35%

The diodes take 9,438 um2. Worst setup at the slow corner is on ``core.matcher.queue_x``
registers in both runs, not on an SRAM path. Variant ``diodes2``, with the diodes free to move after placement, ended with
-0.038 ns of setup at the slow corner (``proj_table`` ``A_ADDR[2]``) and -0.016 ns of hold
at the fast corner (``proj_table`` ``A_DIN[51]``), where hold buffers had pushed the diodes
aside.

Strict antenna probe
--------------------

``make antenna-strict`` builds the strict deck in its build folder from the kit's
``antenna.drc`` with the sed line of sign-off's notes, checks that each of its four edits
took, runs it with KLayout on one thread on ``build/chip/satuna_chip.gds`` (or
``ANTENNA_GDS``), keeps the command line and the time, lists the markers by net, and fails on
any marker inside an SRAM's outline, since every gate there belongs to the macro and hangs
on its pins. The report holds no net names, so each net is named by the macro input nearest
its gates, which is a guess. Markers outside the SRAMs are listed but not judged, because
the kit's deck and sign-off's check cover standard cells. The check is not in the default
list of own checks, since the deck takes about 50 minutes.

On the GDS of release 1.0 (``rel1``, SHA-1 3dea3d43113b) it failed, as it must, from
22:43 to 23:33 (2,808 s of KLayout on one thread, 3.9 GB)::

   make antenna-strict ANTENNA_DIR=build/own_checks/antenna_strict_rel1 \
       ANTENNA_GDS=/var/cache/satuna-release2/chip/satuna_chip.gds \
       ANTENNA_ODB=/var/cache/satuna-release2/chip/satuna_chip.odb

   antenna-strict: klayout -b -r /work/hant/build/own_checks/antenna_strict_rel1/strict.drc
     -rd input=/var/cache/satuna-release2/chip/satuna_chip.gds -rd topcell=satuna_chip
     -rd report=/work/hant/build/own_checks/antenna_strict_rel1/antenna.lyrdb.part -rd threads=1
   antenna-strict: 78 markers at 18 gates (Ant.b_Metal3 6, Ant.b_Metal4 18, Ant.b_Metal5 18,
     Ant.b_TopMetal1 18, Ant.b_TopMetal2 18)
   antenna-strict: ratio 264.0, 8 markers (Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1
     Ant.b_TopMetal2) at 2 gates (2164.97 1222.48, 2164.97 1224.51), inside
     core.labels.feat_cloud.macro, nearest input A_BIST_ADDR[3] (net net8452)
   ...
   antenna-strict: ratio 214.9, 8 markers (...) at 2 gates (2145.07 1214.09, 2145.07 1216.11),
     inside core.labels.feat_cloud.macro, nearest input A_ADDR[6] (net _039118_)
   antenna-strict: FAIL 9 nets with 18 gates inside the SRAMs

The nine nets and their ratios equal those of the probe in runs/release_1_0.rst
(``feat_cloud`` 3, ``feat_shadow`` 2, ``bt_lut``, ``proj_table``, ``parent_cloud`` and
``parent_shadow``). An earlier run gave the deck a report path relative to the project, which
the deck took from the GDS's folder. KLayout then ended with status 0 after 52 minutes but
wrote no report, and the check failed on the missing report. Every path is now absolute.

Not run
-------

Detailed route of ``diodes3`` and the strict probe on its GDS were not run. A detailed route
of the first variant, with diodes parted from their pins, was stopped in its first
iteration after 37 minutes on 4 threads, so whether the diodes clear the 9 inputs is not
shown yet. Sign-off and the flow's antenna check after detailed route were not run on any
of the variants.

On the whole runs
-----------------

The diodes went through detailed route and sign-off in runs c2 and c3 (runs/clock_tree_1_1.rst):
1,734 diodes, each within 20 um of its pin, 0 overflow at global route, DRC and LVS (30 of 30)
passing. ``make antenna-strict`` gave 0 markers on the GDS of c2 (2,508 s, 3.8 GB) and of c3
(2,468 s, 3.9 GB), with the same strict deck that fails release 1.0's GDS with 78 markers.

Release 1.3: the gates that the SRAMs drive, and the ECO step
-------------------------------------------------------------

A diode beside a pin counts in the strict reading of the kit's rules only from the metal step
at which the route joins it, and the router does not choose that step for it. Two steps of
the flow see to the pins and gates of the SRAMs beyond the diodes of release 1.1.

* flow/sram_diodes.tcl sets a diode on the spot of each standard cell gate that an SRAM output
  drives (368 outputs, each with one load), for the legalizer to place beside it, and lists
  each one that ends more than 20 um from its gate's pin.
* Each ECO round first runs flow/sram_antenna.py on its input database (``openroad
  -python``). For each SRAM input it decodes the net's routed wire into metal boxes, joins
  boxes that touch on one layer and the layers of each via, and walks the metal steps from
  Metal1 to TopMetal2 as the strict reading does: at each step, the metal of that layer in
  the pin's part of the net, over the pin's gate area from the abstract, counts only while no
  driver output or diode is in that part. The sum over the steps plus the SRAM's own share
  (``ANTENNAMAXAREACAR``) is the pin's estimate. A pin at or over 150 is flagged, and
  flow/eco.tcl gives it a ``sg13g2_buf_2`` 5 um outside the macro on the pin's side, with the
  pin's diodes on the buffer's output; a round runs where only such a pin is flagged. The
  table goes to the round's reports (``sram_antenna.tsv``). A clock pin is never buffered; it
  would be listed in the round's log.

The estimate is the flow's own reading of the database, with the abstract's gate area, and
not a check: ``make antenna-strict`` reads the GDS with the gates inside the SRAMs. On the
gcd design's route (the flow scripts' example) the same walk gives 45.7 at Metal2 for
``output74/A`` where ``check_antennas -verbose`` gives 43.98, both with the driver joined on
Metal3.

In clean run rel13e (runs/release_1_3.rst) the first ECO round flagged one pin of 1,734, and
the second none:

.. list-table::
   :header-rows: 1

   * - figure
     - routed database
     - after ECO round 1
   * - first step at which a driver or diode joins: Metal2 / Metal3 / Metal4 / Metal5
     - 1,000 / 656 / 66 / 12
     - 997 / 660 / 66 / 11
   * - highest estimate
     - 223.5, ``proj_table`` ``A_BIST_ADDR[0]`` (net ``net8638``), joined on Metal5
     - 87.6, ``feat_cloud`` ``A_ADDR[9]``, joined on Metal3
   * - ``proj_table`` ``A_BIST_ADDR[0]``
     - 223.5
     - 54.9, behind ``eco_sram_antenna_012099`` with its diode, joined on Metal3
   * - pins at or over 150
     - 1
     - 0

``make antenna-strict`` on rel13e's GDS found no marker inside an SRAM (3,752 s, 3.9 GB).
The two nets that it lists, at ratios of 202.4 and 200.5, end at a delay cell and an
``a21oi_1``, outside the SRAMs. Two of the 368 diodes at the gates that the SRAMs drive ended
21.8 and 23.1 um from their gates' pins (``rec_fifo`` read registers ``rdata[16]`` and
``rdata[21]``). The flag of 150 is not tied to a measured margin between the estimate and
the strict deck, since no strict probe ran on the routed database before the ECO. The highest
estimate below it was 87.6, and the one pin over it read 223.5.
