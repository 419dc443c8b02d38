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

The leakage of the spare cells alone was not separated from the chip's 0.016 mW, and the
own checks beside sign-off (scan-shift, xcheck, power-compare, clock-targets and the rest)
were still running when this record was written. The Liberty views (``make views-commit`` in
the clone) and runs/signoff.csv of r13a are committed for the clean run's rebuilt and record
checks.
