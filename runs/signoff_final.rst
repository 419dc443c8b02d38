Whole sign-off of run base2 after the second ECO round
======================================================

This record follows runs/signoff_base2.rst. The routed database of run ``base2`` after its
first ECO round (variant ``base_eco1``) went through the second round that ``make chip``
runs (variant ``base_eco2``), the GDS with seal ring and the new fill, and one whole
``signoff run signoff/satuna.toml --out build/signoff/satuna -j 10 --record`` on the views
that ``make chip-views`` copied to build/chip. The flow scripts are those of commit 0fae458
(unchanged since), flow/eco.tcl that of commit 7118a8a, the GDS recipe and
scripts/metal_fill.py those of commit 39fc29b, sign-off 1.6d.

Second ECO round (variant base_eco2)
------------------------------------

``make eco ECO_FROM_VARIANT=base_eco1 ECO_VARIANT=base_eco2`` timed base_eco1 with
``signoff run --only timing`` (``build/signoff/base_eco2-input``), which failed only the
capacitance of two SRAM outputs at the slow corner, and repaired them::

   eco: worst setup slack 0.092 ns, worst hold slack 0.020 ns
   eco: sign-off's timing checks that fail: electrical
   eco: 0 hold misses of sign-off's other modes mended with a delay cell
   eco: core.labels.parent_shadow.macro/A_DOUT[8] buffered beside the macro
   eco: core.matcher.proj_table.macro/A_DOUT[45] buffered beside the macro
   eco: 44 nets touched, wiring of 0 dropped

Detailed route of the touched nets ended with 0 violations and antenna repair found 0
violations. The timing run took 8 minutes, flow/eco.tcl 23 and the final report 6.

Fill
----

The kit's metal fill on base2 left 16 windows of 800 um under the 25% minimum (Metal2 14.0%
worst, runs/signoff_base2.rst). scripts/metal_fill.py fills Metal1 to Metal5 in tiles of
100 um; its first version filled every free spot. On the GDS of base_eco1 the kit's density
deck (run by hand, ``density.drc``) then passed every window but read::

   Metal3     Density % = 60.02%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 64.47%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 60.96%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 24.48%  [Min = 25.00%,  Max = 70.00%]

with markers M3.k, M4.k, M5.k, their filler twins and TM2.c: the global maximum of 60% was
broken on three layers, and leaving out the kit's script had also left out its TopMetal
fill. The kit's maximal deck on two clips of 400 um from that GDS, one over dense logic and
one beside the SRAMs, put every marker within 1 um of the clip's edge (cut shapes) and none
inside, so the fill's own spacing and width rules held.

The recipe of commit 39fc29b runs the kit's filler for TopMetal1 and TopMetal2 only, then
scripts/metal_fill.py with Metal3 to Metal5 filled up to 50% in each tile (Metal1 and Metal2
without a cap, as before), then scripts/layer_fill.py. The kit's density deck on the final
GDS (by hand, 26 minutes on 4 threads) wrote no marker::

   Activ      Density % = 37.58%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 16.03%  [Min = 15.00%]
   Metal1     Density % = 52.21%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 42.96%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 55.73%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 59.02%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 55.43%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 47.06%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 40.88%  [Min = 25.00%,  Max = 70.00%]

Metal4 lies 1 point under its maximum; a lower cap on Metal4 would widen that, at the cost
of the windows beside the SRAM row (Metal4 19.3% there, counting the macros as empty).
The GDS recipe took 6 minutes (seal ring, top metal fill, metal fill on four workers in
3.5 minutes, Activ and GatPoly fill).

.. image:: ../doc/img/satuna_layout.png

The whole sign-off run
----------------------

The run started at 20:56. Sign-off compared the GDS with the database for 91 minutes
(from 20:57 to 22:28), and then ran the kit's decks in parts. The parts of the kit's extra front-end rules (extra0) and of its latch-up rules (extra4)
started at 22:28 and were stopped by sign-off after 180 minutes, its time-out at a patience
of 3; the run ended at 01:29 (16,368 s for drc). Each check's line as
the run printed it::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  bench        15 of 15 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 39 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  crossings    14 of 14 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  antenna      1 of 1 items passed, 292 s
   PASS  placement    3 of 3 items passed, 306 s
   PASS  parasitics   3 of 3 items passed, 362 s
   FAIL  electrical   28 of 29 items passed, 364 s
   PASS  slack        60 of 60 items passed, 376 s
   PASS  grid         11 of 11 items passed, 392 s
   PASS  corners      15 of 15 items passed, 395 s
   PASS  exceptions   3 of 3 items passed, 680 s
   PASS  clocks       21 of 21 items passed, 682 s
   PASS  constrained  26 of 26 items passed, 683 s
   PASS  sdc          33 of 33 items passed, 686 s
   PASS  power        4 of 4 items passed, 693 s
   PASS  gatesim      22 of 22 items passed, 1365 s
   OPEN  routing      4 of 5 items passed, 1537 s
   PASS  macros       27 of 27 items passed, 1541 s
   PASS  mutants      2 of 2 items passed, 3221 s
   PASS  ir           2 of 2 items passed, 4723 s
   PASS  rtl          6 of 6 items passed, 5623 s
   PASS  lvs          30 of 30 items passed, 6647 s
   ERROR drc          2 of 3 items passed, 16368 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see /var/cache/satuna-build/signoff/satuna/drc/extra4.log
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL satuna (not signed off): 26 passed; failed: drc, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

drc's two other items pass: 0 shapes of the database are missing from the GDS, and 0 cells
differ between them. Since the run item ended in an error, the run lists no rule items, and
the markers below come from the parts that ended. runs/signoff.csv holds the 18 figures that
this run wrote with ``--record`` (file written by sign-off); later runs compare theirs with
it. signoff/satuna.toml now sets ``patience = 6``, so that the next whole run gives those two
parts up to six hours.

The one failing item of electrical is the pending row of the two SRAM outputs, which the
second ECO round had mended::

   fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row satuna:electrical:capacitance/*/slow_1p08V_125C: remove the row

The row was taken out of signoff/pending while the run went on (commit 39fc29b); a run
from that commit on reads the list without it. routing is OPEN on the 'tool:' row of the
bond-pad ports alone (54 ports on TopMetal2, as before). lvs passes its 30 items, the nine
SRAMs and the pads taken as black boxes.

Timing, with sign-off's extraction of the routed database:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - func, mbist
     - +0.136 / +0.712 / +0.416
     - +0.171 / +0.099 / +0.036
   * - shift
     - +2.388 / +5.518 / +7.216
     - +0.133 / +0.057 / +0.012

TNS is 0 in every mode and corner (slack 60 of 60 items). Against base_eco1, setup at the
slow corner rose by 44 ps and func hold at the fast corner by 16 ps; the round touched only the 44 nets around the two new buffers.

The kit's decks, part by part, from the markers that each part wrote (its ``drc/*.lyrdb`` files):

.. list-table::
   :header-rows: 1

   * - part
     - markers
   * - density (window and global rules, 26 minutes)
     - 0
   * - wells, front (front-end tables)
     - 0, 0
   * - back (back-end tables)
     - 1,043: Pad.fR on Metal2 to TopMetal2 (811), TV2.a (120), TV2.b (108), TM1.b (2),
       TM2.b (2)
   * - extra rules 1, 2, 3
     - 0, 0, 0
   * - extra rules 5 (metal enclosures, areas, fill, slits)
     - 12: Slt.c.TM1 (2), Slt.c.TM2 (10)
   * - extra rules 0 (front-end) and 4 (latch-up)
     - stopped at the 180-minute time-out, no report

Sign-off's help states that the kit's bond pad against its I/O cell breaks Pad.fR (a
recommended exit length of 7 um) and that those markers are noted and not counted; 70 of
them fall on each layer from Metal3 up, one a pad, and Metal2 and TopMetal2 have more along
the pad ring's inner edge. Since drc ended in an error, the run did not say which of these it counts. Every other marker lies on the
supply pad straps of flow/pad_straps.tcl: the straps are as wide as the pad's pin (38 to
65 um, and the kit wants a slit over 30 um), and where a strap changes between TopMetal1
and TopMetal2, two TopVia2 arrays over overlapping shapes sit a fraction of a micron apart,
so that their cuts merge (0.96 to 1.52 um against 0.9 um) and stand 1.0 um apart (against
1.06 um). Both faults are the floorplan stage's; they stand in signoff/pending, and their
fix needs the flow from the floorplan on.

The project's own checks
------------------------

Run on the same views (build/chip-eco2 holds copies of the database and netlists that
build/chip holds, with equal SHA-1 sums), with ``OWN_DIR=build/own_eco2``:

- ``scan-shift``: chain 0 passes with 513 bits out after 2,887 shifts, chain 1 with 512 bits
  after 2,888.
- ``xcheck``: fails, ``scan_out[1] unknown in 800 strobes, first in cycle 0 after
  release``; the other seven control outputs are known (signoff/pending).
- ``floorplan-targets``: utilization 53.32% at the floorplan (target 53% within 0.5 points),
  the pad order passes.
- ``clock-targets``: registers at 2.420 ns mean insertion with 0.956 ns spread (slow), 1.170
  ns and 0.665 ns (fast).
- ``review-timing``: on the routed database with sign-off's parasitics, ``spi_miso`` setup
  / hold slack 46.866 / 6.579 ns (slow) and 51.388 / 2.516 ns (fast); result bus 1.277 /
  0.175 ns (slow) and 0.416 / 2.078 ns (fast); SRAM input hold +0.171 ns (slow) and +0.036 ns
  (fast). On the placed tree: SRAM input hold +0.176 ns (slow) and +0.100 ns (fast).
- ``signal-layers``: every routed signal and clock wire on Metal5 or below (Metal1 409,658,
  Metal2 1,520,646, Metal3 719,725, Metal4 188,803, Metal5 84,605 shapes).
- ``ir-maps`` from sign-off's IR run: VDD worst 5.80 mV (0.48%) at 2193.6, 487.6 um, mean
  3.12 mV; VSS worst 5.71 mV (0.48%) at 2168.9, 574.6 um, mean 3.09 mV.

``power-compare`` on the final netlist (own Verilator runs, each imaging window recorded as
SAIF, power at the typical corner with its own extraction)::

   power-compare: workload core 56.81 mW, pads 14.74 mW, total 71.56 mW, typical corner, extracted parasitics
   power-compare: virus core 66.23 mW, pads 18.92 mW, total 85.15 mW, typical corner, extracted parasitics
   power-compare: the virus draws 1.17 times the core power of imaging
   power-compare: PASS

Sign-off's power run of the virus test averages the whole run, its start and end included,
and reads 79.97 mW with 17.66 mW of pads (its power/instances.tsv summed); the own runs take only the imaging window.

.. image:: ../doc/img/ir_vdd_eco2.png

.. image:: ../doc/img/ir_vss_eco2.png

Rebuild from a clean checkout
-----------------------------

``make signoff`` ran from a clean checkout of commit 39fc29b in a worktree of its own
(``nice -n 10``, beside the sign-off run above), with an empty build folder. It reached the
final views in 3 hours 4 minutes (synthesis from 21:29, the views at 00:33). Every
database it wrote equals this run's, compared by SHA-1::

   1_2_yosys.v        723b675d1460   (also build/chip/satuna_chip_synth.v)
   3_3_place_gp.odb   4c14b57f7919
   4_cts.odb          01f752781eca
   5_1_grt.odb        891c93fe9b83
   5_2_route.odb      7a39ff476662
   6_final.odb        0a5e0643ba0a   (base)
   6_final.odb        20c3db07d158   (base_eco1)
   6_final.odb        9cffbe9cd8e3   (base_eco2, also build/chip/satuna_chip.odb)
   6_final.v          4fd251ba00ac   (base_eco2, also build/chip/satuna_chip.v)

The GDS files differ in their bytes by the date that each stream writes, and KLayout's
``strmcmp`` finds the seal-ringed stream and the final filled GDS (build/chip/satuna_chip.gds)
of both runs equal, shape for shape; on the sealed streams of base_eco1 and base_eco2 it
reports the ECO's vias and wires, so it does see a difference.

Its sign-off run started at 00:33 with ``signoff run signoff/satuna.toml --out
build/signoff/satuna`` as ``make signoff`` gives it, reading the signoff/pending of commit
39fc29b, which no longer lists the SRAM outputs or the density windows. Before it was stopped it had
printed::

   PASS  electrical   28 of 28 items passed, 311 s
   PASS  slack        60 of 60 items passed, 320 s
   PASS  clocks       21 of 21 items passed, 469 s
   PASS  gatesim      22 of 22 items passed, 558 s
   PASS  power        4 of 4 items passed, 619 s
   PASS  mutants      2 of 2 items passed, 689 s
   OPEN  routing      4 of 5 items passed, 1316 s
   PASS  ir           2 of 2 items passed, 2547 s

with lock, design, bench, size, structure, crossings, coverage, placement, equiv, antenna,
grid, parasitics, corners, exceptions, constrained, sdc and macros passing as well. Its rtl
check and its decks were still running when it was stopped at 01:30, since its comparison of
the GDS held 18 GB beside the 17 GB of this run's and could not end inside the session, so the clean
checkout's ``make signoff`` did not reach its verdict. Over the whole session it and this
run shared the machine (15 cores, 47 GB), which slowed both.
