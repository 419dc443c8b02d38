Release 1.3: trial and clean runs
=================================

Release 1.3 builds the chip from RTL that holds ECO 1, with spare cells in islands
(Satuna-CSE specification, section Spare cells). This record holds the runs that judged it.

Placement probe r13pre
----------------------

Before the spare cells were in the flow, commit d8f6c95 (ECO 1 in the RTL, flow unchanged)
ran through placement in a fresh clone with ``build/`` a link to an empty folder
(/var/cache/satuna-r13pre), on 4 threads, to see where the flow puts the cover logic and what
it does to the placed timing::

   make synth FLOW_CORES=4 && make place FLOW_CORES=4 && make timing-place FLOW_CORES=4

Synthesis took 61 s and the placement stages 4.1 minutes. Scan replacement took 5,830 flops,
54 more than release 1.1, and stitching split them evenly::

   Scan: chain 0 ends on core.transmitter.cloud_pixels\[6\]$_DFFE_PN0P_, 932 um from its scan_out pad
   Scan: chain 0 holds 2915 flops
   Scan: chain 1 ends on core.labels.shadow_features.write_record\[78\]$_DFFE_PN0P_, 485 um from its scan_out pad
   Scan: chain 1 holds 2915 flops

flow/timing_place.tcl (slow corner, func mode, the flow's constraints with derates and
uncertainty, placement parasitics) on the placed database, beside the same script on release
1.1's placed database of run rel12:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (rel12, 3_place.odb)
     - r13pre
   * - cells placed (scan flops)
     - 59,516 (5,776)
     - 59,532 (5,830)
   * - worst setup slack
     - -3.44 ns
     - -2.94 ns
   * - total negative slack
     - -834.86 ns
     - -985.40 ns
   * - worst hold slack
     - -0.66 ns
     - -0.63 ns

The worst endpoints in r13pre are the shadow match's record registers
(``core.matcher.records.match_ids_q``), as in release 1.1, where the tree stage's repair
closed them. The cover's registers lie below ``rec_fifo`` beside the transmitter
(``cloud_pixels`` at x 3,416 to 3,594 um, y 748 to 774 um), where their drivers, the mask
stream's registers, also sit, and ``written_cover`` reaches up to y 1,016 um at the FIFO's
data pins in the channel. The placement was judged fit to go on, and the spare cells were
added before the full trial.

The tree stage of r13pre (``make cts FLOW_CORES=6``, 257 s) ended its repair at +0.08 ns of
setup and +0.06 ns of hold, against +0.09 and +0.06 ns in release 1.1's run rel12, and the
probe went no further.

Full trial r13a
---------------

Commit 67e0b63 (the spare cells in the flow, 56 islands of 18 spare and 5 tie cells) ran
``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone, /work/r13a, with
``build/`` a link to the new, empty folder /var/cache/satuna-r13a, from 14:06 on 2026-12-24.
Other work ran beside it on up to 8 threads (a flow run of the spare cells on 4, the bench's
sign-off on 4), so its times are not a clean run's.

The floorplan placed every island::

   Spares: island of 18 spare and 5 tie cells, 34.56 x 11.34 um, 40 inputs on 5 tie cells
   Spares: 56 islands, 1008 spare cells, 280 tie cells, 20626 um2, 0 dropped
   Spares: largest distance from a free site to an island's centre 236.77 um, at (3860.36, 893.00) um

Placement was judged first. Scan stitching left the spares out and split the 5,830
registers evenly (2,915 and 2,915 flops). flow/timing_place.tcl on 3_place.odb:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (rel12)
     - r13pre (no spares)
     - r13a
   * - cells placed (scan flops, the spares' 112 included in r13a)
     - 59,516 (5,776)
     - 59,532 (5,830)
     - 60,878 (5,942)
   * - worst setup slack
     - -3.44 ns
     - -2.94 ns
     - -3.53 ns
   * - total negative slack
     - -834.86 ns
     - -985.40 ns
     - -990.54 ns
   * - worst hold slack
     - -0.66 ns
     - -0.63 ns
     - -0.64 ns

The worst placed path is the shadow match's record path, as in release 1.1, which the tree
stage's repair closes. The cover's registers lie below ``rec_fifo`` beside the transmitter
(``cloud_pixels`` at x 3,414 to 3,570 um, y 740 to 771 um), with ``written_cover`` up to
the FIFO's data pins at y 1,016 um, and no cover register lies west of ``rec_fifo``. The
tree stage ended its repair at +0.06 ns of setup and +0.05 ns of hold. Global routing had no
overflow on any layer (Metal2 22.7%, Metal3 25.2% used), and its repair ended at +0.101 ns.
Detailed routing took 27.0 minutes.

Sign-off's timing of each database before its ECO round (``make chip``):

.. list-table::
   :header-rows: 1

   * - Database
     - setup
     - hold
     - electrical
   * - routed (base)
     - +0.060 ns (shadow match's record path)
     - -0.028 ns (``proj_table`` A_DIN[54], fast)
     - rec_fifo A_DIN[15] slew 0.620 ns (limit 0.595); SPI clock root net 16 loads
   * - after round 1
     - +0.170 ns (0.16994)
     - +0.005 ns
     - A_DIN[15] slew 0.617 ns; one net at 311 fF (limit 300)
   * - after round 2
     - +0.239 ns
     - +0.051 ns
     - A_DIN[15] slew 0.617 ns

Round 1 mended 57 hold checks with delay cells and split the SPI clock's root net, round 2
added 10 delay cells, and round 3 found nothing but the slew and wrote the final database.
The slew of ``rec_fifo``'s A_DIN[15] is new in release 1.3: ECO 1's cover mux drives that
pin from an ``sg13g2_o21ai_1``, which has no larger size, and ``repair_design`` left it
through three rounds. flow/eco.tcl now buffers a macro input over its slew limit at its
driver, with the pin's antenna diodes on the buffer's side. A test of that round on r13a's
round-2 database inserted the buffer (``eco: core.transmitter.rec_fifo.macro/A_DIN[15] over
its slew limit, buffered at its driver _136411_ with 1 diodes``); r13a itself was built
before the change.

``make chip`` ended with the spare check on the final database::

   Spares: 56 islands, by master: sg13g2_a21oi_2 56, sg13g2_and2_2 56, sg13g2_buf_4 112, sg13g2_dlygate4sd3_1 56, sg13g2_inv_4 112, sg13g2_mux2_2 56, sg13g2_nand2_2 112, sg13g2_nor2_2 112, sg13g2_o21ai_1 56, sg13g2_or2_2 56, sg13g2_sdfrbpq_1 112, sg13g2_tielo 280, sg13g2_xnor2_1 56, sg13g2_xor2_1 56
   Spares: 20626 um2, 2.21% of the 933222 um2 of core cells without fill
   check_spares: passed

No spare was moved, resized or removed by placement, the tree, the hold rounds, routing, the
three ECO rounds or fill.

Sign-off of r13a (``signoff run signoff/satuna.toml --out build/signoff/satuna -j 8 --record``,
from 15:55, 3,888 s to its last check), as printed::

   SIGNOFF FAIL satuna (not signed off): 27 passed; failed: electrical, rebuilt; open: routing; not applicable: frozen, levels, faults, record

- electrical: ``rec_fifo``'s A_DIN[15] slew 0.6166 ns against 0.5952 ns at the slow corner
  in every mode, the pin that the ECO rounds left (above).
- rebuilt: the committed Liberty views were release 1.1's (``satuna_chip/mbist_done`` cell
  rise 6.10065 against 5.89841 ns at slow, 153 entries), as expected before this trial's views
  were committed.
- routing: the 'tool:' row of the bond-pad ports (54 nets on TopMetal2), tried again.
- record: ``18 figures were written to runs/signoff.csv, not compared``.
- Every other check passed: size, structure, crossings, equiv (6 of 6), antenna, placement,
  coverage, grid, parasitics, slack (60 of 60), corners, clocks (21 of 21), constrained,
  exceptions, sdc, gatesim (24 of 24), power, macros, mutants, ir, rtl, lvs (30 of 30) and drc
  (3 of 3, 0 counted markers, without the kit's extra rules), goals.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of r13a)
     - release 1.2 (rel12, ECO 1)
     - r13a
   * - setup WNS func and mbist, slow / typical / fast
     - +0.226 / +0.592 / +0.347 ns
     - +0.239 / +0.539 / +0.307 ns
   * - setup WNS shift, slow / typical / fast
     - +2.527 / +5.508 / +7.226 ns
     - +1.941 / +5.231 / +7.122 ns
   * - hold, every mode, slow / typical / fast
     - +0.193 / +0.116 / +0.050 ns
     - +0.126 / +0.107 / +0.051 ns
   * - total and clock power (virus, typical)
     - 76.28 mW, 17.15 mW
     - 77.00 mW, 17.90 mW (leakage of the whole chip 0.016 mW)
   * - static IR drop
     - 5.43 mV (0.45%)
     - 5.49 mV (0.46%)
   * - logic cells, placed cells, utilization
     - 48,726, 64,111, 56.79%
     - 48,726, 65,175, 57.31%
   * - wire length
     - 3,668,859 um
     - 3,704,132 um
   * - clock skew and port skew (sign-off's figures)
     - --
     - 0.476 ns, 0.263 ns

The own checks of r13a first failed on the spare cells (scan-shift, power-compare,
floorplan-targets and clock-targets), and passed after their scripts learned the spares:
floorplan-targets 53.40% (53.92% with the islands), clock-targets 0.411 ns at slow and 0.215 ns
at fast, scan-shift through both chains (2,914 and 2,915 flops, 3,427 shifts). Its
power-compare rerun did not end before the session's landing. The Liberty views (``make views-commit`` in
the clone) and runs/signoff.csv of r13a are committed for the clean run's rebuilt and record
checks.

Clean run rel13
---------------

Commit 99c1acd (the design of r13a with the ECO round's slew buffer of 0efabc8 and the own
checks that know the spares) ran ``make signoff SIGNOFF_CORES=8`` in a fresh clone,
/work/clean13, with ``build/`` a link to the new, empty folder /var/cache/satuna-rel13,
from 17:53:21 on 2026-12-24, in the session's first minute, with sign-off 1.6d. Beside it ran
only one-thread work: a spare cell picture of r13a's views and, from 18:30, two helpers'
unit tests and proofs on at most two threads.

The flow up to the routed database gave r13a's figures: scan stitching 2,915 and 2,915
flops, the tree stage's repair, global route with no overflow (Metal2 22.69%, Metal3 25.19%,
Metal4 8.43%, Metal5 13.56%) and +0.101 ns after its repair, detailed route in 26.6 minutes.
The ECO rounds then parted from r13a's, since the first round now buffers ``rec_fifo``'s
A_DIN[15]:

.. list-table::
   :header-rows: 1

   * - Database
     - sign-off timing before the round
     - the round's work
   * - routed (base)
     - setup +0.060 ns, hold -0.028 ns (``proj_table`` A_DIN[54], fast); electrical: A_DIN[15]
       slew 0.6199 ns (at most 0.5952), SPI clock root net 16 loads
     - 57 delay cells on hold checks below 0.05 ns, one private clock buffer, A_DIN[15]
       buffered at its driver ``_136411_`` with its diode, the SPI root net split under two
       buffers; 186 nets touched (11.0 minutes)
   * - after round 1 (base_eco1)
     - setup +0.222 ns, hold +0.006 ns; electrical: ``fanout12006`` 303.3 fF (at most 300)
     - repair_design resized one cell and added four buffers, 10 delay cells; 29 nets touched
       (12.9 minutes)
   * - after round 2 (base_eco2)
     - every timing check passed: electrical 28 of 28, slack 60 of 60
     - nothing to do; the views come from base_eco2

The third round's own timing printed ``worst setup slack -0.976 ns`` where sign-off found
none. That figure is the flow's view with both corners loaded and ``scan_en`` free at the
functional period, on a path from ``scan_en`` through the buffers that round 2's repair added
to the SCE pin of the result bus's falling-edge register ``res_data[3]``. Sign-off holds
``scan_en`` at 0 in func and mbist and times it in shift mode, where setup is +1.941 ns at
slow, so the figure is no miss; r13a's third round printed -0.863 ns on the same kind of path.

``make chip`` ended with ``check_spares: passed`` on the final database (56 islands, 1,008
spares and 280 ties, 20,626 um2, 2.21% of the 933,200 um2 of core cells without fill). No
spare was moved, resized or removed.

Sign-off (``signoff run signoff/satuna.toml --out build/signoff/satuna -j 8``, from 19:27,
3,869 s), as printed::

   SIGNOFF OPEN satuna (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults

- routing: the 'tool:' row of the bond-pad ports (``top_layer: 54 nets above Metal5``),
  tried again with signoff 1.6d; the other four items passed.
- rebuilt 7 of 7 (against r13a's Liberty views, within sign-off's tolerance), record 20 of 20
  (against r13a's runs/signoff.csv), lock 2 of 2, design 14 of 14, bench 16 of 16, coverage
  3 of 3, mutants 2 of 2, gatesim 24 of 24, size, equiv 6 of 6, rtl 7 of 7, structure,
  crossings 14 of 14, placement, macros 27 of 27, grid 11 of 11, antenna, power 4 of 4, ir 2
  of 2, drc 3 of 3, lvs 30 of 30, corners 15 of 15, parasitics, slack 60 of 60, clocks 21 of
  21, electrical 28 of 28, sdc 33 of 33, constrained 26 of 26, exceptions, goals.
- drc: ``gds/wires`` 0 shapes missing, ``gds/cells`` 0 cells differ, ``deck`` 591 KLayout
  rules and density, 0 counted markers; 811 Pad.fR markers inside the kit's pad cells are
  noted and not counted; the kit's extra rules were not run (a design of over 10,000 cells).

Sign-off's figures of rel13 (report.json) beside release 1.2's clean run:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (rel12, ECO 1)
     - rel13
   * - setup WNS func and mbist, slow / typical / fast; TNS
     - +0.226 / +0.592 / +0.347 ns; 0
     - +0.239 / +0.541 / +0.308 ns; 0
   * - setup WNS shift, slow / typical / fast
     - +2.527 / +5.508 / +7.226 ns
     - +1.941 / +5.231 / +7.122 ns
   * - hold func and mbist, slow / typical / fast
     - +0.193 / +0.116 / +0.050 ns
     - +0.126 / +0.107 / +0.051 ns
   * - hold shift, slow / typical / fast
     - +0.193 / +0.116 / +0.050 ns
     - +0.126 / +0.107 / +0.051 ns
   * - result bus at the pins, setup, slow / typical / fast
     - 1.069 / 0.592 / 0.347 ns
     - 0.983 / 0.541 / 0.308 ns (``res_kind``)
   * - result bus at the pins, hold, slow / typical / fast
     - 0.397 / 1.531 / 2.170 ns
     - 0.464 / 1.565 / 2.195 ns (``res_data[3]``)
   * - total, clock and leakage power (virus, typical)
     - 76.28, 17.15 mW
     - 77.00, 17.90, 0.016 mW
   * - static IR drop, VDD and VSS
     - 5.43 mV (0.45%), 5.24 mV (0.44%)
     - 5.49 mV (0.457%), 5.36 mV (0.447%)
   * - logic cells, placed cells, utilization, cell area
     - 48,726, 64,111, 56.79%, 912,805 um2
     - 48,726, 65,173, 57.31%, 933,200 um2
   * - wire length, vias
     - 3,668,859 um, 458,600
     - 3,704,147 um, 460,103
   * - table cycles a line, most (virus) and least (cover)
     - 5,512, 4,099
     - 5,512, 4,099
   * - mutants, control mutants, lines and branches covered
     - (release 1.1's bench)
     - 96.67%, 95.0%, 98.59%, 97.83%

The result bus figures are the smallest slack of sign-off's output setup and hold checks on
the ``res_*`` ports in func mode (``timing/func/CORNER/sta.tsv``, rows ``slack`` with check
``output setup`` or ``output hold``). The result pins' fast-corner setup is also the chip's
worst fast-corner path, as in release 1.1.

The own checks of ``make signoff`` beside sign-off (log build/own_checks.log) all passed::

   own-checks: pass scan-shift
   own-checks: pass xcheck
   own-checks: pass power-compare
   own-checks: pass floorplan-targets
   own-checks: pass clock-targets
   own-checks: pass review-timing
   own-checks: pass signal-layers
   own-checks: pass hold-cells
   own-checks: pass ir-maps

- scan-shift: 5,830 scan flip-flops, the 5 first stages of the synchronizers without scan,
  112 spare flip-flops left out; chain 0 of 2,915 flops (10 falling-edge ones, 2,914 shifts)
  and chain 1 of 2,915 flops (2,915 shifts), both passing the shift simulation (3,427
  shifts, ``pix_clk`` at 40 ns).
- clock-targets, slow: 5,761 register clock pins from 2.140 to 2.551 ns, SRAM clock pins
  2.214 to 2.458 ns, window 0.411 ns (at most 0.5); fast: 0.960 to 1.175 ns, window 0.215 ns.
  The earliest pin is the result bus's ``res_data[3]`` (falling edge), the latest
  ``proj_table.rdata[1]``, which round 1 gave a private clock buffer.
- power-compare: workload (imaging) core 49.36 mW, virus core 58.87 mW, 1.19 times; with the
  pads 64.11 and 77.82 mW.
- floorplan-targets: utilization 53.40% (53.92% with the islands), the 70 pads in the
  specification's order.
- review-timing, routed: result pins setup 0.983 / 0.308 ns and hold 0.464 / 2.195 ns (slow
  / fast), SRAM input hold 0.182 / 0.051 ns, ``spi_miso`` setup 47.808 / 51.698 ns.
- signal-layers: 62,536 routed nets, every wire on Metal5 or below, 102 port shapes on the
  bond pads' TopMetal2.
- hold-cells: 723 hold cells (654 delay cells and 2 buffers from the tree stage's repair, 67
  delay cells from the ECO rounds), 11,792 um2.

``make fault-coverage`` (added after the clean run's commit, so run afterwards from main on
rel13's netlist, one thread, 126 s of simulation)::

   fault-coverage: faults in the list: 369844
   fault-coverage: detected: 331447 (capture 311597, shift cycle 19850)
   fault-coverage: coverage (random-pattern, capture and one shift cycle): 331447 / 369844 = 89.62%
   fault-coverage: coverage with the spares' pins counted as undetected: 331447 / 376900 = 87.94%
   fault-coverage: cross-check 20 of 20 detections confirmed by the scalar simulation
   fault-coverage: PASS

Of the 38,397 faults left, 15,232 lie on logic into the SRAM inputs, which the check does not
observe, 1,752 behind an X source, and 20,920 were set but never observed by random
patterns. ``make spare-cells`` on rel13's final database gave the same 1,288 cells in the
same places as r13a, and their leakage at the typical corner::

   spare-cells: leakage at typ_1p20V_25C: spares 0.2703 uW, their ties 0.0162 uW, together 2.33% of the 12.298 uW of the 65173 standard cells other than fill (SRAMs and pads not included)

That is 0.286 uW of the chip's 16.1 uW of leakage in sign-off's power (1.8%).

``make signoff`` ended at 21:17:54 with status 0 (``make rc 0``), after the IR maps and the
views check (``own-checks: pass check-views``). runs/stage_times_rel13.txt (written by
scripts/stage_times.py) gives 158.4 minutes of serial steps from synthesis to the verdict on
8 threads: detailed route 26.6, the two ECO rounds 11.0 and 12.9 with 3.3 to 4.1 for sign-off's
timing before each, sign-off 64.5 (drc 64.3 and lvs 49.1 of it in parallel, 23.5 GB peak), and
the own checks 106.6 beside and after it.

Release run and strict antenna probe
------------------------------------

After ``make signoff``, the views were held to runs/release_1_3_views.sha1 (``sha1sum -c
--strict``, all ten OK) and the release run started in the clone at 20:37:09::

   signoff run signoff/satuna.toml --release --out build/signoff/satuna-release -j 8

It ended at 21:42:56 (3,945 s, 23.8 GB peak) beside the last own checks and the strict
antenna probe, as printed::

   SIGNOFF FAIL satuna (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

A release lets no pending row stand, so routing's 'tool:' row is the only cause. Rebuilt 7 of
7 and record 20 of 20 passed, drc printed ``the kit's extra rules were not run: this is a
release of over 10,000 cells``, and its 108 figures equal the clean run's but the RTL
simulation's time (14.5 against 18.1 s).

``make antenna-strict`` (the kit's antenna deck without credit for a driver's diffusion, one
thread) ran on the GDS from 20:37:12 to 21:29:47 (3,147 s, 3.9 GB)::

   antenna-strict: 12 markers at 2 gates (Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)
   antenna-strict: ratio 200.9, 12 markers (...) at 2 gates (3492.65 480.78, 3492.91 482.51), at cell core.transmitter.arbiter.bus_valid$_DFF_PN0_ (sg13g2_sdfrbpq_2), ...
   antenna-strict: 1 nets outside the SRAMs are listed only: the kit's deck and sign-off's antenna check judge standard cells
   antenna-strict: PASS no marker at an SRAM input

The two gates lie under the flip-flop's D pin (x 2.12 to 2.535 um in the cell, mirrored in
y). The D net ``_057420_`` comes from ``_142873_`` (``sg13g2_nand2_1``) 230 um away, and the
marker's figures give 199.95 of the 200.9 to Metal2 and 0.95 to Metal1, with no diode. The
kit's deck credits the nand's drain and passes the net, so sign-off's antenna and drc checks
pass. Releases 1.1 and 1.2 had no marker in this probe. A diode there would change the
views, so it was left for the next full-layer base and listed in the README.

The kit's extra rules in full were not started: they took six hours alone on release 1.2's
GDS, longer than the session had left. They were deferred when the function repairs below
came first, and rel13's build folder did not survive to the next session.

Function repairs and clean run rel13b
-------------------------------------

Before release 1.3 was released, seven faults of its function were found, each with an input
that shows it. Each was mended at its cause in the RTL, with a test that fails on rel13's
RTL and passes after the mend, and the design was laid out once more for all of them:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Cause
     - Mend and test
   * - A run of 2,039 pixels or more loses its record
     - ``row_buf`` is read ten positions ahead, so near the end of a line the next line's
       first entries are resolved while the run that starts there is open, and its root has
       no root word yet. The resolvers took the stale word's child bit and wrote the stale
       pointer back as a path write.
     - A read of the run's root, of the step's link loser or of the root written back in the
       step is a root read with no path write, in both resolvers. Top-level run
       ``long_runs``: 7 of its 15 long-run records lost before, none after.
   * - Closures given to the wrong frame after short lines
     - ``match_lines`` kept two open lines, and a short line's padding lets up to six be open.
     - Six open lines, with an assertion on a seventh. Runs ``short_ids`` and
       ``short_match``.
   * - Ids continue after a gap of a multiple of four frames
     - The 2-bit epoch repeats every four frames.
     - A flag per plane marks an epoch two frames past the last passing closure. Run
       ``id_restart`` (gaps of 1, 2, 3, 4, 7 and 8 frames); the match model had the same
       fault and was mended too.
   * - Records lost in the shadow match not all counted
     - The count of notices still to send saturated at 255, and the backlog grows without
       bound on dense lines.
     - Each notice carries the count of records lost since the one before, and
       ``stat_rec_dropped`` becomes that count. Run ``lost_records``: 932 counted of 1,407
       lost before, 1,407 of 1,407 after.
   * - The summary of a frame of one to four pixels carries the next frame's number
     - ``res_tx`` took the receiver's ``frame_count`` about 12 cycles after the marker.
     - ``res_tx`` counts frame markers on the mask stream. Run ``short_frames``: summaries
       1, 3, 3, 5 before, 1 to 13 after.
   * - LINE_Y keeps its old value through line 0 after a soft reset
     - LINE_Y loaded on a change of ``line_y``, which the soft reset had already cleared.
     - LINE_Y loads at each line start of the mask stream. Run ``line_y``: 6 before, 0 after.
   * - ``mbist_en`` starts the BIST unsynchronized and untimed
     - The pad fed about 18 flip-flops' next state, and case analysis held it in every mode.
     - ``mbist_en`` passes ``wrap_sync2`` and is constrained as ``rec_hold`` is; a run ends
       on the 10,245th edge. ``make sync-inputs`` fails before (18 state bits reached) and
       passes after; the top-level ``mbist`` run checks the exact count.

The seven runs are made and checked by ``make bench`` and ``make ci``. Sign-off's bench
takes at most twelve runs, so they are not in design.json.

flow/pdn.tcl lost a call that added TopMetal2 straps over the south band: its straps fall
exactly on the mesh's own, and pdngen on the CI floorplan of d1640ba gives the same 76,932
supply shapes and vias with and without it.

Commit c697798 ran ``make signoff SIGNOFF_CORES=8`` in a fresh clone, /work/clean13b, with
``build/`` a link to the new, empty folder /var/cache/satuna-rel13b, from 10:21:39 on
2026-12-25, with sign-off 1.6d. CI ran beside it on the same commit from 10:21 to 10:49
(``CI rc 0``), and from 13:00 the strict antenna probe on one thread.

flow/timing_place.tcl on its placed database (slow corner, the flow's constraints) read a
worst setup slack of -3.25 ns, a TNS of -863.36 ns and a worst hold slack of -0.64 ns, against
-3.44, -834.86 and -0.66 ns for release 1.1 and -2.94, -985.40 and -0.63 ns for r13pre. The
worst path is ``scan_en`` into the SCE pin of ``res_data[3]``, which the flow's constraints
time at the functional period with ``scan_en`` free, and which sign-off times only in shift
mode. The tree stage ended its repair at +0.04 ns of setup in the flow's view, and global
route had no overflow (Metal2 22.7%, Metal3 25.3%). Detailed route ended with 0 violations.

Sign-off's timing of the routed database, before the ECO rounds::

   figures: period_ns=10 setup_slack_ns=0.005976 hold_slack_ns=0.009788 timed_endpoints=55191 exceptions=14 excepted_endpoints=8382 max_delays_ns=10
   fail slew/func/slow_1p08V_125C: 1 pins over; worst core.matcher.proj_table.macro/A_DIN[52] 0.6282 ns (at most 0.5952)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_core.spi.ack_sync.clk/X 16 (at most 8)

Round 1 repaired setup with a margin of 0.22 ns (14 endpoints, the worst
``core.matcher.shadow_hold_word[22]``), added 10 delay cells on hold checks below 0.05 ns,
two private clock buffers for sinks over 200 um from their tree buffer, a buffer at the
driver of ``proj_table``'s A_DIN[52] and a split of the SPI clock's root net. Sign-off then
read +0.176 ns of setup and +0.042 ns of hold, round 2 added 3 delay cells, and round 3 found
nothing at +0.243 and +0.050 ns, so the views come from ``base_eco2``.

The verdict, as printed::

   FAIL  record       18 of 20 items passed, 0 s
           fail excepted_endpoints: 8382, recorded as 8362 (within 0.02)
           fail exceptions: 14, recorded as 15 (within 0.02)
   SIGNOFF FAIL satuna (not signed off): 28 passed; failed: record; open: routing, rebuilt; not applicable: frozen, levels, faults

``mbist_en`` joined ``rec_hold`` and ``rst_n`` under the asynchronous bound, and the mbist
mode lost its case analysis on it, so one more port is excepted and the count of exceptions
fell by one. rebuilt (1 of 7, the LEF equal) was open under its pending row, since views/
held rel13's views, and routing under its 'tool:' row. Every other check passed: timing 60 of
60 slack items, electrical 28 of 28, clocks 21 of 21, crossings 15 of 15 with ``mbist_en`` a
synchronizer crossing, equiv 6 of 6, gatesim 24 of 24, mutants 29 of 30 and 19 of 20, power,
IR, antenna, drc 3 of 3 and lvs 30 of 30.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rel13
     - rel13b
   * - setup, func and mbist, slow / typical / fast (ns)
     - +0.239 / +0.541 / +0.308
     - +0.243 / +0.607 / +0.354
   * - hold, every mode, slow / typical / fast (ns)
     - +0.126 / +0.107 / +0.051
     - +0.184 / +0.108 / +0.050
   * - result bus at the pins, setup / hold (ns)
     - 0.983 / 0.541 / 0.308, 0.464 / 1.565 / 2.195
     - 1.094 / 0.607 / 0.354, 0.364 / 1.512 / 2.162
   * - power, clock power (mW)
     - 77.00, 17.90
     - 77.06, 17.57
   * - IR drop VDD / VSS (mV)
     - 5.49 / 5.36
     - 5.36 / 5.37
   * - logic cells, placed cells, cell area (um2)
     - 48,726, 65,173, 933,200
     - 48,682, 65,021, 933,460
   * - wire (um), vias
     - 3,704,147, 460,103
     - 3,696,596, 458,008
   * - strict antenna probe
     - 12 markers at 2 gates
     - 0 markers at 0 gates

The record and the views were then renewed from rel13b. In a second clone of the commit that
holds rel13b's views (/work/renew13b, ``build/`` the same folder)::

   signoff run signoff/satuna.toml --only exceptions,record --record --out build/signoff/satuna-record -j 4
   N/A   record       3 figures were written to runs/signoff.csv, not compared

and, with that record and without the views' pending row (commit 24e7b04)::

   signoff run signoff/satuna.toml --only rebuilt,exceptions,record --out build/signoff/satuna-renewed -j 4
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 564 s
   PASS  record       4 of 4 items passed, 0 s

The strict antenna probe (``make antenna-strict``) ran on rel13b's GDS from 13:00:03 to
14:12:52 (4,369 s, 3.9 GB, one thread) beside sign-off::

   antenna-strict: 0 markers at 0 gates ()
   antenna-strict: PASS no marker at an SRAM input

The own checks of ``make signoff`` ran on 4 threads beside sign-off and, on this machine, took
longer than in rel13. To have their figures sooner, clock-targets, floorplan-targets,
review-timing, signal-layers and hold-cells also ran in the second clone on the same build
(``make own-checks OWN_DIR=build/own_checks_renew``), and all passed::

   clock-targets: registers  5765 pins, insertion 2.176 to 2.546 ns, mean 2.333 ns, spread 0.370 ns
   clock-targets: macros        9 pins, insertion 2.233 to 2.461 ns, mean 2.334 ns, spread 0.228 ns
   clock-targets: registers  5765 pins, insertion 1.001 to 1.164 ns, mean 1.078 ns, spread 0.164 ns
   floorplan-targets: utilization 53.45%, target 53% within 0.5 points
   signal-layers: PASS every routed signal and clock wire is on Metal5 or below

In the clean run, scan-shift passed through chains of 2,916 and 2,917 flops (2,915 and 2,917
shifts, chain 0 holding the ten falling-edge flops), and xcheck passed.

``make signoff`` ended at 15:36:11 with status 2, because sign-off's verdict was FAIL on the
record, after every own check had passed (``own-checks: pass`` for check-views, scan-shift,
xcheck, power-compare, floorplan-targets, clock-targets, review-timing, signal-layers,
hold-cells, fault-coverage and ir-maps). power-compare gave imaging 49.23 mW and virus
58.96 mW of core power (1.20 times), and fault-coverage 89.60% (330,935 of 369,328),
87.92% with the spares' pins counted as undetected. runs/stage_times_rel13b.txt gives 266.9
minutes of serial steps: detailed route 45.5, the ECO rounds 25.4 and 21.0, sign-off 106.9
(drc 106.7 and lvs 83.1 of it) and the own checks 150.0. Each step took about 1.6 times as
long as in rel13 on this machine, with CI, the strict antenna probe and the record's renewal
beside parts of the run.


Frame number after a cut frame marker and clean run rel13c
----------------------------------------------------------

After rel13b one more fault was found in the summary's frame number. The short-frame repair
had ``res_tx`` count the frame markers of the mask stream, while FRAME_COUNT and the number
that the interface gives count every frame marker that the receiver accepts. A frame marker
whose own pixel the receiver drops (``smp_line`` on pair 1 or 2 of its pixel, a lone
``smp_frame``, or another frame marker before its pair 2) is counted and never reaches the
mask stream, so every later summary carried a number one below its frame's. ``calib`` now
takes bits 11:0 of ``frame_count`` with pair 0 of a frame marker pixel and hands them on
with the pixel (``cal_frame_number``, ``msk_frame_number``), and ``res_tx`` loads each
frame's number from its own marker pixel (commit 0a75d85, 60 flip-flops). The model had the
same fault: it began a frame at the marker itself, so it made a frame and a summary for a
marker whose pixel is dropped. It now begins a frame with the marker's first complete pixel.

The top-level run ``cut_frames`` (in ``make bench`` and CI, not in sign-off's twelve runs)
cuts frame markers by a line marker on pair 2, by a lone ``smp_frame`` on pairs 1 and 2, by
another frame marker on pair 1, two in a row, and once before a soft reset. On the RTL of
rel13b it fails::

   BENCH FAIL 642025000 ns: segment 0: record 40030100 00000000, expected 40040100 00000000
   BENCH FAIL 1693745000 ns: segment 0: record 40080100 00000000, expected 40090100 00000000
   BENCH FAIL 1969145000 ns: segment 0: record missing: 40090100 00000000

and it passes after the mend, with ``short_frames`` and the other runs of ``make bench``.

Commit af6e6d8 ran ``make signoff SIGNOFF_CORES=8`` in a fresh clone, /work/clean13c, with
``build/`` a link to the new, empty folder /var/cache/satuna-rel13c, from 17:15:19 on
2026-12-25, with sign-off 1.6d. CI ran beside it on commit 227b0c5 (af6e6d8 with the
label document change and ``cut_frames``) from 17:24 to 17:53 (``CI rc 0``).

Global route had no overflow (Metal2 22.97%, Metal3 25.19%), and detailed route ended with 0
violations at about 18:33. Sign-off's timing of the routed database read more misses than
rel13b's::

   figures: period_ns=10 setup_slack_ns=-0.11151 hold_slack_ns=-0.10676 timed_endpoints=55651 exceptions=14 excepted_endpoints=8414 max_delays_ns=10
   fail setup/func/slow_1p08V_125C: -0.11151 ns (at least 0), core.matcher.pair_cloud$_DFFE_PN0P_/Q to core.matcher.records.match_ids_q[20]$_DFFE_PP_/D; 4 of 12715 endpoints miss, by 0.2633 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.10676 ns (at least 0), scan_en to core.tests.units[0].unit.right_side[5]$_DFF_P_/SCE; 23 of 18601 endpoints miss, by 1.148 ns in all

with three macro pins over their slew limit, three nets over their capacitance limit and the
SPI clock's root net at a fanout of 16. Round 1 added 57 delay cells (most of them on
``scan_en`` into the first test unit's SCE pins), three macro pin buffers, a private clock
buffer and the split of the SPI clock's root, and repaired setup. The rounds then did not
converge on the matcher path, a 9.4 ns chain from ``pair_cloud`` through a run of six wire
buffers to ``match_ids_q``:

.. list-table::
   :header-rows: 1

   * - Round
     - repair_timing's moves
     - Setup in the ECO's view after repair (ns)
     - Setup in sign-off's timing after the round (ns)
   * - 1
     - 8 resized, 20 pin swaps
     - +0.222
     - -0.136
   * - 2
     - 1 resized, 13 pin swaps (two of them took the path from -0.136 to +0.017)
     - +0.227
     - -0.080
   * - 3 (stopped)
     - two pin swaps took the path from -0.080 to +0.088
     - not reached
     - not reached
   * - 3 (sizing alone)
     - 10 resized
     - +0.154
     - +0.219

The path's cells and delays stayed the same from round to round. A pin swap rewires a net
whose parasitics the ECO reads from sign-off's extraction, so its gain in the ECO's view is
not real. The run was stopped at 19:51:23 in round 3, and flow/eco.tcl was changed to repair
setup without pin swaps, clones and buffer removal (commit bdb3d2a), with ``ECO_ROUNDS`` at 5
and ``ECO_FIRST_ROUND`` to go on from a verified round. Going on from round 2 at bdb3d2a
(``make signoff ECO_FIRST_ROUND=3 SIGNOFF_CORES=8`` in the same clone and build, from
19:54:26), round 3 stopped at its first buffering move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_166106_/Y' and net '_079186_' at grid (2912400, 788400): found route to 1 pins, expected 2

so repair_timing now sizes only (commit e67e101). The same command at e67e101, from about
20:07, resized 10 cells in round 3 (+0.154 ns in the ECO's view), and sign-off's timing
then read::

   figures: period_ns=10 setup_slack_ns=0.21874 hold_slack_ns=0.058505 timed_endpoints=55651 exceptions=14 excepted_endpoints=8414 max_delays_ns=10

with no check failing, so round 4 changed nothing and the views come from ``base_eco3``.
The GDS and views were written by 20:49, and sign-off and the own checks followed.

The own checks ran beside sign-off, with power-compare's two cases simulated side by side for
the first time (110.6 minutes of own checks against 150.0 in rel13b), and all passed::

   own-checks: pass scan-shift      (chains of 2,945 and 2,947 flops)
   own-checks: pass power-compare   (imaging 48.91 mW, virus 58.47 mW of core power, 1.20 times)
   own-checks: pass clock-targets   (slow 0.325 ns, registers 2.237 to 2.561 ns; fast 0.167 ns)
   own-checks: pass fault-coverage  (89.49%, 87.83% with the spares' pins counted as undetected)

and xcheck, floorplan-targets, review-timing, signal-layers, hold-cells, ir-maps and
check-views passed too. The strict antenna probe ran on the GDS from 20:49:34 to 22:22:27
(``antenna-strict: 0 markers at 0 gates``). ``make signoff`` ended at 23:05:10 with status 2
on sign-off's verdict::

   FAIL  rebuilt      3 of 7 items passed
   FAIL  goals        1 of 2 items passed
           fail die_area_um2: 8.0617e+06 (at most 8.05e+06)
   FAIL  record       19 of 20 items passed
           fail excepted_endpoints: 8414, recorded as 8382 (within 0.02)
   SIGNOFF FAIL satuna (not signed off): 27 passed; failed: rebuilt, goals, record; open: routing; not applicable: frozen, levels, faults

The die area goal failed because flow/outline.tcl sizes the core's height from the current
netlist at 53% utilization in whole rows, and the repair's 60 flip-flops (939,618 um2 of
cells against 933,460) took it one row, 3.78 um, higher: 4,240 x 1,901.34 um. The outline
must be held at the frozen height, which needs one more layout. The record's excepted
endpoints rose by 32 with the new registers under the asynchronous bound, and rebuilt
compared rel13b's committed views. Both were renewed: views/ by ``make views-commit`` and
runs/signoff.csv by ``signoff run signoff/satuna.toml --only exceptions,record --record``
on rel13c's build (``3 figures were written``). Every other check passed: timing 60 of 60,
electrical 28 of 28, clocks 21 of 21, crossings 15 of 15, equiv 6 of 6 (5,900 registers),
gatesim 24 of 24, bench 16 of 16, mutants 29 of 30 and 19 of 20, power, IR, antenna, drc 3
of 3 and lvs 30 of 30.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rel13b
     - rel13c
   * - setup, func and mbist, slow / typical / fast (ns)
     - +0.243 / +0.607 / +0.354
     - +0.219 / +0.686 / +0.396
   * - hold, every mode, slow / typical / fast (ns)
     - +0.184 / +0.108 / +0.050
     - +0.088 / +0.116 / +0.059
   * - result bus at the pins, setup / hold (ns)
     - 1.094 / 0.607 / 0.354, 0.364 / 1.512 / 2.162
     - 1.245 / 0.686 / 0.396, 0.302 / 1.473 / 2.131
   * - power, clock power (mW)
     - 77.06, 17.57
     - 76.85, 17.06
   * - IR drop VDD / VSS (mV)
     - 5.36 / 5.37
     - 5.43 / 5.78
   * - logic cells, placed cells, cell area (um2)
     - 48,682, 65,021, 933,460
     - 49,137, 65,672, 939,618
   * - die (um)
     - 4,240 x 1,897.56
     - 4,240 x 1,901.34
   * - wire (um), vias
     - 3,696,596, 458,008
     - 3,722,380, 462,379
   * - strict antenna probe
     - 0 markers at 0 gates
     - 0 markers at 0 gates

runs/stage_times_rel13c.txt gives 319.8 minutes of serial steps: detailed route 54.8, ECO
rounds of 20 minutes each, sign-off 129.3 (drc 129.0, lvs 102.6) and the own checks 110.6.

With that record and those views (commit 8db99bd), in a second clone on the same build::

   signoff run signoff/satuna.toml --only rebuilt,exceptions,record --out build/signoff/satuna-renewed -j 4
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 579 s
   PASS  record       4 of 4 items passed, 0 s


Line numbers after a cut frame marker, the frozen outline and clean run rel13d
------------------------------------------------------------------------------

After rel13c one more fault of the same cause was found in the receiver. ``smp_rx`` set its
line number to 0 with pair 0 of every frame marker that it accepted, while a frame starts on
the mask stream only with the marker's pixel. When that pixel is dropped, the labeler and the
shadow match go on with the frame before, but its lines were numbered from 1 again, so boxes
and LINE_Y after the cut were wrong (the issue's cloud came out at y 1 to 3 in place of 2 to
6). The receiver now restarts the line number only when pair 2 of the marker's pixel is
accepted (``frame_pending``, one flip-flop), and a marker whose pixel is dropped numbers its
line as the next line of the frame before (commit 03574f3). The model numbers those lines the
same way and no longer refuses their boxes.

The top-level run ``cut_lines`` (``make bench`` and CI) cuts the marker by a line marker on
pair 1 and 2, with pair 1 not sent, and by a lone ``smp_frame`` on pair 1 and 2, and the
``smp_rx`` unit bench checks ``pair_y`` of every pixel around such cuts (commit 0d749fe). On
the receiver of rel13c both fail::

   BENCH FAIL 585627000 ns: register 08 reads 0002, expected 0006 under mask ffff
   BENCH FAIL 589865000 ns: segment 0: record 100003d4 0c81e000 00100354, expected 100003d4 0c81e000 00200654
   ERROR: cycle 41537 pair 0 x=0 y=1 ls=1 fs=0, want 0 x=0 y=4 ls=1 fs=0 at 41537

and after the mend all 21 runs of ``make bench`` and the unit bench pass.

rel13c missed the die area goal because flow/outline.tcl sized the core from the present
netlist. It now keeps the core at the 302 rows that the frozen netlist filled at 53% and
prints the present netlist's rows beside them, and floorplan-targets checks the die against
that outline (4,240 x 1,897.56 um) with the utilization as its figure. On rel13c's floorplan
it fails::

   floorplan-targets: FAIL die 4240.00 x 1901.34 um, the outline at RTL freeze is 4240.00 x 1897.56 um

Commit 648f69d ran ``make signoff FLOW_CORES=12`` in a fresh clone, /work/clean13d, with
``build/`` a link to the new, empty folder /var/cache/satuna-rel13d, from 00:59:29 on
2026-12-26, with sign-off 1.6d and sign-off on its default 11 threads. CI ran beside it on
the same commit from 00:59:37 to 01:34:34 (``CI rc 0``). The floorplan::

   Outline: 303 rows at 53% for this netlist, 302 rows kept from the frozen netlist, 53.02% utilization
   Outline: die 0 0 4240.00 1897.56, core 375.36 378.00 3864.48 1519.56

Global route had no overflow (Metal2 22.82%, Metal3 25.49%), and detailed route took 43.7
minutes on 12 threads and ended with 0 violations, with one antenna repair pass. Sign-off's
timing of the routed database read +0.161 ns of setup and two hold misses at the fast
corner, with the SPI clock's root at a fanout of 16::

   hold/func/fast_1p32V_m40C -0.00792 ns (at least 0), core.registers.lut_wdata[9]$_DFFE_PN0P_/Q to core.calibration.bt_lut.macro/A_DIN[9]; 1 of 12660 endpoints miss, by 0.00792 ns in all
   hold/shift/fast_1p32V_m40C -0.018137 ns (at least 0), scan_en to core.labels.cloud_features.write_record[61]$_DFFE_PN0P_/SCE; 15 of 18604 endpoints miss, by 0.1204 ns in all

The ECO rounds, each judged by sign-off's timing:

.. list-table::
   :header-rows: 1

   * - Round
     - Moves
     - Sign-off after the round: setup / hold (ns), checks failing
   * - 1
     - 80 delay cells and 27 hold buffers (mostly ``scan_en`` into SCE pins), 4 buffers and
       1 resize for slew, 4 cells resized for setup, a private clock buffer, the SPI clock's
       root split
     - +0.269 / +0.030, electrical (7 slew pins behind two new fanout buffers, 442.6 fF on a
       hold buffer in shift mode)
   * - 2
     - 2 buffers and 2 resizes for slew, 3 resized for setup, 2 hold buffers, 2 delay cells
     - +0.269 / +0.052, electrical (363.8 fF on the new slew buffer in shift mode)
   * - 3
     - 1 buffer and 1 resize for slew, 1 resized for setup
     - +0.269 / +0.052, none
   * - 4
     - nothing to do
     - --

so the views come from ``base_eco3``. The GDS and views were written by 04:05.

The own checks ran beside sign-off, and the strict antenna probe and the layout picture ran
beside both. ``make signoff`` ended at 05:56:22 with status 2 on sign-off's verdict::

   FAIL  rebuilt      3 of 7 items passed
   FAIL  goals        2 of 3 items passed
           fail pending/die_area_um2: nothing fails under the pending row satuna:goals:die_area_um2: remove the row
   FAIL  record       19 of 20 items passed
           fail excepted_endpoints: 8432, recorded as 8414 (within 0.02)
   SIGNOFF FAIL satuna (not signed off): 27 passed; failed: rebuilt, goals, record; open: routing; not applicable: frozen, levels, faults

The die area is 8,045,654 um2 (4,240 x 1,897.56 um), within the goal, so the goals check
failed only on the pending row that rel13c had left. Rebuilt compared rel13c's committed
views (the LEF, which equals rel13b's again, and the three Liberty models) and the record
rel13c's excepted endpoints. Every other check passed: timing 60 of 60, electrical 28 of 28,
clocks 21 of 21, crossings 15 of 15, equiv 6 of 6 (5,900 registers), gatesim 24 of 24, bench
16 of 16, mutants 29 of 30 and 19 of 20, power, IR, antenna, drc 3 of 3 and lvs 30 of 30.
Routing stays open under its 'tool:' row (54 bond-pad ports on TopMetal2).

Two of the project's own checks failed::

   clock-targets: registers  5826 pins, insertion 2.164 to 2.713 ns, mean 2.308 ns, spread 0.548 ns
   clock-targets:   earliest core.transmitter.res_data[3]$_DFF_N_/CLK, latest core.matcher.cloud_hold_word[35]$_DFFE_PP_/CLK
   clock-targets: FAIL registers and SRAM clock pins arrive over 0.548 ns, more than 0.5 ns

   antenna-strict: ratio 224.3, 8 markers (Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2) at 2 gates (2966.09 957.87, 2966.09 955.85), inside core.matcher.proj_table.macro, nearest input A_ADDR[1] (net net3184)
   antenna-strict: ratio 200.4, 10 markers (...) at 2 gates (2613.66 787.00, 2613.66 788.58), at cell wire12109 (sg13g2_buf_1), inputs {A net11996}
   antenna-strict: FAIL 1 nets with 2 gates inside the SRAMs

The latest clock pin is the register that ECO round 1 gave a clock buffer of its own
(``eco: core.matcher.cloud_hold_word[35]$_DFFE_PP_/CLK buffered, 238 um from its clock
buffer``), so that buffer's delay opened the window by about 0.05 ns past the target. The
fast corner passed (0.260 ns). The antenna miss is at ``proj_table``'s A_ADDR[1]: its diode
``sram_diode_1134`` lies 6.6 um from the pin, and the route joins it only through a higher
metal, which the strict deck does not credit. rel13c's GDS had no marker. The probe ran from
04:05:52 to 05:20:00 (4,448 s, 3.9 GB, one thread). Neither miss was mended in this
session: each needs a change to the ECO stage (the clock buffer held to the window, a diode
joined on a low metal) and sign-off again.

The other own checks passed: scan-shift (chains of 2,946 and 2,947 flops, 3,459 shifts),
xcheck, power-compare (imaging 49.63 mW, virus 59.21 mW of core power, 1.19 times),
floorplan-targets::

   floorplan-targets: die 4240.00 x 1897.56 um (8045654 um2), the outline at RTL freeze; utilization 53.53% in it

review-timing, signal-layers, hold-cells (621 delay cells), fault-coverage (89.36%, 87.69%
with the spares' pins counted as undetected), ir-maps (VDD 5.50 mV, VSS 5.27 mV) and
check-views. ``check_spares: passed`` on the final database.

The record and the views were renewed from rel13d's build, in a second clone of 648f69d
(/work/renew13d, ``build/`` the same folder), beside sign-off::

   make views-commit
   signoff run signoff/satuna.toml --only exceptions,record --record --out build/signoff/satuna-record -j 4
   N/A   record       3 figures were written to runs/signoff.csv, not compared

and then, with those views and that record::

   signoff run signoff/satuna.toml --only rebuilt,exceptions,record --out build/signoff/satuna-renewed -j 4
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 550 s
   PASS  record       4 of 4 items passed, 0 s

and, with the die area's pending row taken out::

   signoff run signoff/satuna.toml --only goals,placement,bench --out build/signoff/satuna-goals -j 4
   PASS  goals        2 of 2 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rel13c
     - rel13d
   * - setup, func and mbist, slow / typical / fast (ns)
     - +0.219 / +0.686 / +0.396
     - +0.269 / +0.566 / +0.320
   * - hold, every mode, slow / typical / fast (ns)
     - +0.088 / +0.116 / +0.059
     - +0.175 / +0.098 / +0.052
   * - result bus at the pins, setup / hold (ns, check-views)
     - 1.245 / 0.686 / 0.396, 0.302 / 1.473 / 2.131
     - 1.035 / 0.566 / 0.320, 0.473 / 1.582 / 2.216
   * - clock window, slow / fast (ns, clock-targets)
     - 0.325 / 0.167
     - 0.548 / 0.260
   * - power, clock power (mW)
     - 76.85, 17.06
     - 77.59, 17.90
   * - IR drop VDD / VSS (mV)
     - 5.43 / 5.78
     - 5.50 / 5.27
   * - logic cells, placed cells, cell area (um2)
     - 49,137, 65,672, 939,618
     - 48,968, 65,484, 937,878
   * - die (um), area (um2)
     - 4,240 x 1,901.34, 8,061,700
     - 4,240 x 1,897.56, 8,045,654
   * - utilization at the floorplan, routed
     - 53.41%, 57.28%
     - 53.53%, 57.42%
   * - wire (um), vias
     - 3,722,380, 462,379
     - 3,692,863, 461,748
   * - strict antenna probe
     - 0 markers at 0 gates
     - 18 markers at 4 gates, one net at an SRAM input (FAIL)

runs/stage_times_rel13d.txt gives 291.4 minutes of serial steps: detailed route 43.7 on 12
threads, ECO rounds of 15 to 19 minutes, sign-off 108.3 (drc 108.1, lvs 83.0) and the own
checks 94.6 beside it.
