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
