ECO 1: trial runs and the clean run
===================================

ECO 1 (the Satuna-CSE specification of release 1.2, section ECO 1: frame cloud cover, whose
method is kept below in section Method of the ECO stage) was first run on the
returned build folder of release 1.1's clean run ``rel11`` (/var/cache/satuna-rel11b), whose
final database is the release's, in a checkout of 77fa7d0 with the ECO's files copied in as
in commit 7e5418e (eco/eco1.tcl before its two clock load checks were folded into one
procedure, with the same commands) and, for its sign-off, signoff/satuna_eco1.toml as in
commit 09fee16. The run is called ``eco1a``. It ran the make targets of mk/eco1.mk one by
one::

   make eco1-chip FLOW_CORES=6
   signoff run signoff/satuna_eco1.toml --out build/signoff/satuna_eco1 -j 8
   make own-checks CHIP_DIR=build/eco1/chip OWN_DIR=build/eco1/own_checks ...

``eco1a`` is a trial. Its sign-off was killed by the kernel's out-of-memory killer before
its decks ended, it failed several checks for two faults of the stage that it showed, and
its figures are not the ECO's. The clean run of both levels is ``rel12`` (section Clean run
rel12), and the kit's extra rules on its GDS ran in the next session (section The kit's extra
rules).

Stage and timing rounds
-----------------------

The patched synthesis (55 s on 4 threads) had 54 new registers. eco/cone.py took 386 gates
from their cones and from ``rec_fifo``'s data inputs 15:0, passing 591 synthesis buffers.
The stage (771 s on 6 threads, 5.2 GB) printed::

   eco1: 472 cells created, 32 tie cells, 440 nets
   eco1: 176 gates swept, 176 nets left empty and removed
   Scan: chain 0 holds 2888 flops
   Scan: chain 1 holds 2942 flops
   eco1: 480 cells added, 176 removed, 0 resized; 663 nets touched, wiring of 181 dropped

Detailed routing ended with 0 violations after the antenna repair's 11 diodes. No cell of
the release moved, and no clock net carried more than 8 loads before any round.

The release's timing rounds (flow/eco.tcl) then ran three times:

.. list-table::
   :header-rows: 1

   * - round
     - sign-off timing of its input
     - repair
   * - ``eco1_t1``
     - setup -0.861 ns in the round's view, 253 slew and capacitance misses, clocks failing
     - 9 new registers got a clock buffer of their own, 400 to 480 um from their leaf buffer,
       plus repair (711 s)
   * - ``eco1_t2``
     - setup -0.019 ns, hold -0.008 ns (a scan hop between two new registers, shift, fast)
     - one delay cell (637 s)
   * - ``eco1_t3``
     - no miss in sign-off's slack, electrical and clock checks
     - none, so the GDS came from ``eco1_t2``

The GDS's metal fill on four workers stopped at its 1,200 s limit, and the retry on one
ended in 224 s.

Sign-off and own checks
-----------------------

Sign-off ran 1,954 s before the kernel killed it at 24.9 GB, while the routing check and the
decks ran beside the ECO stage of the next trial, two stray trial sessions and the extra
rules. What had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants
     - PASS (bench 16 of 16; mutants as release 1.1, the three known survivors)
   * - placement, antenna, grid, macros, electrical, clocks, corners, constrained, sdc,
       exceptions
     - PASS
   * - slack
     - PASS 60 of 60
   * - routing
     - FAIL on the 54 bond-pad ports alone (the 'tool:' row, now listed for satuna_eco1)
   * - rtl, structure, crossings, equiv, frozen, power, ir, gatesim
     - ERROR: ``Cannot add cell `\eco1.tie_0' because a signal with the same name was
       already created``
   * - parasitics
     - FAIL: the 32 tie nets have no parasitics
   * - drc, lvs
     - not ended

Timing in sign-off's tables (worst setup and hold, ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func and mbist, setup
     - +0.118
     - +3.633
     - +4.013
   * - shift, setup
     - +6.938
     - +8.128
     - +8.788
   * - every mode, hold
     - +0.193
     - +0.116
     - +0.050

The setup figures above come from the registers' tables only. The worst setup is the new
count's carry chain, ``cloud_pixels[0]`` to ``cloud_pixels[17]``, at +0.118 ns, which misses
release 1.1's target of +0.170 ns.

The own checks on the ECO's views: floorplan-targets, signal-layers and hold-cells (642) passed;
scan-shift, xcheck and power-compare failed to build on the same name clash; clock-targets
failed at the slow corner with a window of 0.744 ns (registers 2.159 to 2.902 ns, latest
``cloud_pixels[19]``, SRAM pins 2.243 to 2.422 ns) and passed at the fast corner (0.352 ns).

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - miss in ``eco1a``
     - cause
     - fix
   * - every reader of the final netlist stops
     - each tie cell and its net had one name (``eco1.tie_N``), which Verilog forbids
     - tie nets are named ``eco1.tie_net_N`` (commit 56a6412)
   * - 32 tie nets without parasitics
     - the same clash, in the extraction's name map
     - the same commit
   * - clock window 0.744 ns
     - the new registers were grouped before legalization, by order in x, so three groups
       spread over 150 to 480 um; the first round then gave nine registers a buffer of their
       own, one stage deeper
     - legalize first, group by sevens within 80 um from the farthest register (commit
       255c9bf): 14 leaf buffers, each group within 40 um, in a rerun of the stage to
       placement
   * - tie cells up to 140 um from their registers
     - placed before their register was legalized
     - each tie is put beside its register before legalization (commit 56a6412)
   * - setup +0.118 ns
     - the cones are copied as area-mapped, and the timing rounds stop once sign-off finds no
       violation, so nothing sizes the carry chain to the target
     - open. ``repair_timing`` with the release's cells held stopped on a release path
       (``mbist_fail`` at 0.109 ns in its view) and made no move, so the stage needs a sizing
       step limited to the paths into the new registers and ``rec_fifo``'s inputs

Second trial
------------

``eco1b`` ran ``make eco1-signoff FLOW_CORES=6 SIGNOFF_CORES=6`` in a checkout of 09fee16,
on a copy of ``rel11``'s final database, synthesis, floorplan and tree databases
(/var/cache/satuna-eco1b), from 15:14 on 2026-12-23. The stage (932 s) printed::

   eco1: 486 cells added, 176 removed, 0 resized; 694 nets touched, wiring of 206 dropped
   Scan: chain 0 holds 2888 flops
   Scan: chain 1 holds 2942 flops

Its 14 leaf buffers took the new registers, and no round buffered a clock pin (``eco1a``: 9).

.. list-table::
   :header-rows: 1

   * - round
     - sign-off timing of its input
     - repair
   * - ``eco1_t1``
     - setup -1.274 ns (``cloud_pixels[1]`` to ``cloud_pixels[0]``, 20 endpoints), slew up to
       2.147 ns at ``rec_fifo``'s ``A_DIN[5]`` against 0.595 ns, 409 fF on
       ``msk_frame_start``'s output against 300 fF, fanout 35 and 33
     - 198 nets touched (811 s)
   * - ``eco1_t2``
     - setup -0.078 ns (``cloud_pixels[0]`` to ``cloud_pixels[17]``)
     - 16 nets touched (693 s)
   * - ``eco1_t3``
     - no miss, worst setup +0.022 ns in the round's view
     - none, so the GDS came from ``eco1_t2``

Sign-off started at 16:21 and was killed with the session at 16:46, after 1,472 s, so
mutants, rtl, equiv, ir, drc and lvs never printed. What had printed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, structure, crossings, placement, antenna, grid, parasitics,
       electrical, slack, corners, coverage, clocks, constrained, exceptions, sdc, power,
       gatesim, macros
     - PASS (slack 60 of 60, bench 16 of 16)
   * - frozen
     - FAIL 6 of 7: placement, 3 changes, ``msk_cloud`` (resized to ``sg13g2_sdfrbpq_2`` and
       moved 15 um), ``msk_frame_start`` (moved 0.5 um) and ``_140096_``
   * - routing
     - OPEN, the 'tool:' row on the 54 bond-pad ports

Sign-off's worst setup was +0.022 ns in func and mbist at the slow corner, on
``cloud_pixels[0]`` to itself, then +0.084 ns to ``cloud_pixels[17]``, against the target of
+0.170 ns. Typical and fast read +0.591 and +0.346 ns, shift +2.807 ns. Hold was +0.193,
+0.116 and +0.050 ns at slow, typical and fast in every mode, the release's own figures. Of
the own checks, scan-shift passed through both chains (2,887 and 2,942 shifts) and xcheck
passed; power-compare was running when the session ended.

Setup in the new logic
----------------------

The path that ``eco1b`` missed on, read cell by cell in sign-off's slow table
(func/slow_1p08V_125C/setup.rpt)::

   2.8086 ^ core.transmitter.cloud_pixels[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   3.3932 ^ core.transmitter.cloud_pixels[0]$_DFFE_PN0P_/Q
     ... 17 NAND and NOR gates of drive 1 and 2, 18 to 33 fF each ...
   9.8048 v eco1._175051_/Y (sg13g2_a21oi_2)         51.9 fF
  10.8586 ^ eco1._175192_/Y (sg13g2_xnor2_1)         86.3 fF, slew 1.137
  11.9017 v eco1._175196_/Y (sg13g2_a21oi_2)        121.5 fF, slew 0.796
  11.9469 v core.transmitter.cloud_pixels[0]$_DFFE_PN0P_/D
   0.0218   slack (MET)

Both ends hang on the same new leaf buffer (``eco1.clock_leaf_11``), so the clock adds
nothing. The chain of 20 gates is the count's all-ones detection and carry, which synthesis
builds as a ripple at the release's settings, and it takes 6.4 ns. The last two gates take
2.1 ns, because their wires are long: ``eco1._175196_`` stood 360 um from its register, and
the chain's gates spread over 150 um in a zig-zag. The stage placed each new cell at the mean
of every pin on its nets, so that the scan enable and reset nets, whose thousands of pins
cover the die, pulled the registers and gates towards its middle. The cause is therefore the
placement first and the logic depth second. Drive strength plays a small part, since most of
the chain's cells have no stronger variant.

The first attempt fixes it in the stage (commit 8539dc9):

- each new cell goes to the mean of its nets, a release net counted at its driver and a new
  net at the mean of its other pins, and nets over 16 pins are left out;
- new loads that overload a release net go behind a buffer of their own beside them, so that
  ``msk_frame_start``, ``msk_cloud`` and the record words keep their drivers, whose resizing
  by the first timing round broke frozen placement in ``eco1b``;
- ``repair_design`` runs on the new nets with every cell and net of the release held;
- new cells on paths under 0.4 ns are upsized while each step gains slack;
- new endpoints under 0.1 ns of hold get delay cells at their pins.

At placement on ``rel11``'s database, with the flow's wire model (flow/layer_rc.tcl), the
stage printed::

   eco1: worst setup slack into the new logic at placement, as placed: 0.775 ns
   eco1: repair_design added 75 buffers on the new nets
   eco1: 0 new cells upsized
   eco1: 9 delay cells on the new endpoints' hold
   eco1: worst setup slack into the new logic at placement, repaired and legal: 1.485 ns
   eco1: worst hold slack into the new logic at placement: 0.160 ns

That is above the aim of +0.30 ns at placement, so the RTL and the cone's mapping were left
as they are, and trial ``eco1c`` ran ``make eco1-signoff FLOW_CORES=8 SIGNOFF_CORES=10`` in
a checkout of 8539dc9 on a copy of ``rel11``'s final database (/var/cache/satuna-eco1c).
The stage added 575 cells and removed 176. Sign-off's timing of the routed stage, the input
of the first round, read::

   FAIL  electrical   22 of 28 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout11973/X 313.8 fF (at most 300)
     fail fanout/shift/slow_1p08V_125C: 2 pins over; worst fanout10633/X 9 (at most 8), fanout10819/X 9 (at most 8)
   FAIL  slack        58 of 60 items passed
     fail setup/func/slow_1p08V_125C: -0.27719 ns (at least 0), core.transmitter.cloud_pixels[0]$_DFFE_PN0P_/Q
       to core.transmitter.cloud_pixels[0]$_DFFE_PN0P_/D; 1 of 12586 endpoints miss

The chain of 20 gates now took 4.9 ns, against 6.4 ns in ``eco1b``. The placement view was
wrong by 1.76 ns on the last two nets, 260 and 380 um long:

.. list-table::
   :header-rows: 1

   * - net
     - at placement
     - routed, sign-off
   * - ``eco1._175192_`` (``sg13g2_xnor2_1``) to ``eco1._175196_``
     - 58 fF, 0.856 ns
     - 103 fF, 1.330 ns
   * - ``eco1._175196_`` (``sg13g2_a21oi_1``) to ``cloud_pixels[0]``
     - 84 fF, 1.098 ns
     - 142 fF, 1.845 ns

The count's gates lie below the row of ``proj_table`` and ``rec_fifo`` (y 797.6 to 988.9
um), beside the mask stream's registers, and its registers above it, so these nets cross the
SRAM row and the router takes them round it. The split buffers, placed among the new loads,
gave a release buffer 314 fF of wire, and two split buffers hung on nets that already had 8
loads. The run was stopped in its first round.

The second attempt (commit 6d8ea16) hangs each split buffer at the release driver, or on the
input net of the release buffer above it where the net has 8 loads, splits loads over 100 um
from their driver as well, and gives new nets over 200 um repeaters (a limit of 100 um took
412 buffers in a probe at placement; 200 um takes the 31 longest of the 487 new nets). Trial
``eco1d`` (the same command, the same folder) printed::

   eco1: repair_design added 142 buffers on the new nets
   eco1: worst setup slack into the new logic at placement, repaired and legal: 1.506 ns
   eco1: worst hold slack into the new logic at placement: 0.220 ns
   eco1: 658 cells added, 176 removed, 0 resized; 873 nets touched, wiring of 213 dropped

Sign-off's timing of the routed stage passed slack. The worst setup was release 1.1's own
+0.226 ns (``parent_shadow.rdata[8]``), and the worst into the new logic +0.356 ns
(``cloud_pixels[0]`` to itself, slow corner), above the target of +0.170 ns. Electrical
failed on two nets, a new gate (``eco1._155821_``, 309 fF over 295 um across the SRAM row)
and the release buffer ``fanout11973`` (311 fF, whose net the stage did not change). The
release's first round mended both in 19 nets, and the second round's input passed slack and
electrical. That round, however, had resized the release gate ``_135178_`` and its
legalization had moved it by 3.8 um, which frozen placement fails. The run was stopped in its
second round.

Commit 6d2f982 therefore runs each round through eco/eco1_round.tcl, which holds every
release cell in its place.

Full trial eco1e
----------------

``eco1e`` ran ``make eco1-signoff FLOW_CORES=8 SIGNOFF_CORES=10`` in a checkout of 6d2f982
on the same copy of ``rel11``'s final database (/var/cache/satuna-eco1c), from 19:18 on
2026-12-23, with nothing else beside its sign-off but its own checks. The stage (744 s, 6.0
GB) printed the same figures as ``eco1d``, 658 cells added. The rounds printed::

   eco1 round: _135178_ back to sg13g2_nor2_1, since sg13g2_nor2_2 overlaps a held cell
   eco1 round: fanout5333 resized in place to sg13g2_buf_2
   eco1 round: fanout11973 resized in place to sg13g2_buf_2
   eco1 round: 3 release cells resized, 1 taken back
   eco: 16 nets touched, wiring of 13 dropped
   ...
   eco: sign-off's timing checks that fail: none
   eco: no violation, nothing to do
   eco1: final database from variant eco1_t1

Sign-off (3,501 s, 24.8 GB) printed::

   PASS  frozen       11 of 11 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 1382 s
   PASS  lvs          30 of 30 items passed, 2767 s
   PASS  drc          3 of 3 items passed, 3491 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for satuna_eco1: run once with --record, and commit it
   SIGNOFF FAIL satuna_eco1 (not signed off): 29 passed; failed: record; open: routing; not applicable: rebuilt, levels, faults

Every other check passed, routing being the 'tool:' row. The record row was then written by
``signoff run signoff/satuna_eco1.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions --out
build/signoff/satuna_eco1-record -j 10`` on the same views (253 s) and committed, so the clean
run's record check compares against ``eco1e``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel11`` (release 1.1)
     - ``eco1e``
   * - setup WNS func and mbist, slow / typical / fast
     - +0.226 / +0.591 / +0.346 ns
     - +0.226 / +0.592 / +0.347 ns, TNS 0 (release 1.1's own paths)
   * - setup into the new logic, slow
     - (none)
     - +0.891 ns (+0.022 in ``eco1b``)
   * - setup shift, slow / typical / fast
     - +2.821 / +5.741 / +7.419 ns
     - +2.527 / +5.508 / +7.226 ns
   * - hold in every mode, slow / typical / fast
     - +0.193 / +0.116 / +0.050 ns
     - +0.193 / +0.116 / +0.050 ns
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - (none)
     - 659, 176, 2, 0; 1,367
   * - logic cells, placed cells, utilization
     - 48,652, 63,628, 56.61%
     - 48,726, 64,111, 56.79%
   * - wire length
     - 3,618,393 um
     - 3,668,859 um
   * - power (virus, typical), clock power
     - 75.87 mW, 16.99 mW
     - 76.28 mW, 17.15 mW
   * - IR drop
     - 5.41 mV (0.451%)
     - 5.43 mV (0.453%)
   * - DRC, LVS
     - 0 counted markers, 30 of 30
     - 0 counted markers (811 Pad.fR in the kit's pad cells not counted), 30 of 30
   * - scan chains
     - 2,888 and 2,888
     - 2,888 and 2,942

Views of ``eco1e`` (build/eco1/chip, not committed):

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-1
   * - ``satuna_chip.gds``
     - 162711962
     - ``25cdc1e31df68167a897545175e053f064392c9d``
   * - ``satuna_chip.v``
     - 7750809
     - ``29ca2c9a521b21a106966d3fbef937c9c04c1e09``
   * - ``satuna_chip.odb``
     - 189720766
     - ``7eb9f5a6bd26b8b13d89e407a6ef446fcdf2531e``
   * - ``satuna_chip_synth.v``
     - 11822265
     - ``4c7ed83a0cb6ee0aa166d4a78b7a44324863c159``

The own checks on the ECO's views all passed: scan-shift (chains of 2,888 and 2,942 flops,
2,887 and 2,942 shifts), xcheck, power-compare (virus 1.19 times imaging), floorplan-targets,
clock-targets (slow window 0.311 ns, fast 0.162 ns), signal-layers, hold-cells (640 in the
release's names, besides the stage's 9 ``eco1.hold*``), review-timing and ir-maps. ``make antenna-strict CHIP_DIR=build/eco1/chip
OWN_DIR=build/eco1/own_checks`` then ran on the same GDS, after sign-off::

   antenna-strict: klayout took 2556.06 s 3897992 KB on /work/eco1c/build/eco1/chip/satuna_chip.gds 1798056056
   antenna-strict: 0 markers at 0 gates ()
   antenna-strict: PASS no marker at an SRAM input

The release run, the kit's extra rules and the clean run were not made on ``eco1e``; the
clean run is ``rel12`` (next section).

.. image:: ../doc/img/eco1_layout.png

The picture is ``eco1e``'s final GDS (SHA-1 ``25cdc1e31df68167a897545175e053f064392c9d``),
drawn by ``klayout -zz -r scripts/layout_png.py``; ``make eco1-layout-picture`` on
``rel12``'s GDS later drew the same bytes, and the file now carries that target's name. The ECO's cells lie in the east half, round
the row of ``proj_table`` and ``rec_fifo``, and at this scale the layout reads as release
1.1's.

Clean run rel12
---------------

``rel12`` is the clean run of both levels: ``make signoff SIGNOFF_CORES=8`` (8 flow threads)
in a fresh clone of 01428d9 (/work/clean), with ``build/`` a link to a new, empty folder
(/var/cache/satuna-rel12), from 22:48:40 on 2026-12-23, sign-off 1.6d, with nothing else
beside it. ``make signoff`` builds release 1.1's chip, then runs ``make eco1-signoff`` (the
patched synthesis, the cone, the stage, the timing rounds, the GDS, sign-off of
``satuna_eco1`` and the ECO's own checks), and then release 1.1's views, sign-off and own
checks. No step was made by hand.

The run, from its logs and build/stage_times.log:

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - release 1.1's flow from synthesis to its views in build/chip (two ECO rounds, the
       second without a miss)
     - 23:48:35
     - 60 minutes
   * - ECO 1: patched synthesis and cone (``eco1 cone`` 7 s), stage (``eco1 stage`` 628 s,
       6.3 GB), two timing rounds and the GDS, to its views in build/eco1/chip
     - 00:24:04
     - 35.5 minutes
   * - sign-off of ``satuna_eco1`` (``eco1 signoff_run`` 3,183 s, 25.2 GB), own checks beside
       and after it (``eco1 own_checks`` 5,421 s)
     - 01:55
     - 91 minutes
   * - release 1.1's views (97 s), sign-off (``signoff_run`` 3,084 s, 24.6 GB) and own checks
     - verdict 02:48:12
     - 53 minutes to the verdict

The ECO therefore takes 35.5 minutes from release 1.1's routed database to its views, against
60 minutes for release 1.1's whole flow from an empty folder on the same 8 threads, and its
sign-off takes as long as the release's.

The stage printed the same cells as in ``eco1e`` (472 created, 32 ties, 176 swept, 13 leaf
buffers, 658 added), and the rounds the same lines::

   eco1 round: 63745 cells of the release held in place
   eco: worst setup slack 0.226 ns, worst hold slack 0.050 ns
   eco1 round: _135178_ back to sg13g2_nor2_1, since sg13g2_nor2_2 overlaps a held cell
   eco1 round: fanout5333 resized in place to sg13g2_buf_2
   eco1 round: fanout11973 resized in place to sg13g2_buf_2
   eco1 round: 3 release cells resized, 1 taken back
   eco: 16 nets touched, wiring of 13 dropped

The second round found nothing to mend (``eco1_t2 eco_repair`` 29 s), so the views come
from ``eco1_t1``. The final database and netlist equal ``eco1e``'s byte for byte
(``satuna_chip.odb`` 7eb9f5a6, ``satuna_chip.v`` 29ca2c9a). The GDS differs from
``eco1e``'s only by the date that each stream writes (the same 162,711,962 bytes), and the
synthesized netlist by the build folder's name in its source attributes (the same
11,822,265 bytes).

Both verdicts, as printed::

   SIGNOFF OPEN satuna_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN satuna (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults

In both runs the only open item is routing's 'tool:' row (``top_layer``: 54 nets above
Metal5, the bond-pad ports), which was tried again here with signoff 1.6d and gave the same
result. Record passed in both (20 of 20), so both runs' figures lie within the record's
tolerances of the committed rows of runs/signoff.csv (``eco1e``'s for ``satuna_eco1``). Release 1.1's rebuilt check passed 7 of 7, its
netlist equals ``rel11``'s (``satuna_chip.v`` 202b745d), and its GDS has ``rel11``'s size
(162,166,038 bytes) with another date.

ECO 1's sign-off printed, besides the checks above::

   PASS  frozen       11 of 11 items passed, 298 s
           note: placement: frozen.except allows 176 changes
           note: clock_tree: frozen.except allows 67 changes
   PASS  equiv        6 of 6 items passed, 1970 s
   PASS  rtl          7 of 7 items passed, 2063 s
   PASS  lvs          30 of 30 items passed, 2460 s
   PASS  drc          3 of 3 items passed, 3172 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 811 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

``make eco1-new-slack`` (eco/eco1/new_logic_slack.tcl) then timed the paths into the new
logic from sign-off's own timing folders of ``satuna_eco1``: setup +0.891 / +4.560 / +6.573
ns and hold +0.545 / +0.292 / +0.157 ns (slow / typical / fast, func and mbist alike). The
worst setup path runs from ``cloud_pixels[0]`` to ``cloud_pixels[7]`` through 21 cells of the
count's all-ones detect and carry (20 gates and one repair buffer, all of size 1), with the
last gate's net (55 fF, 0.97 ns) the only slow stage::

     6    0.058    0.570    0.577    8.985 v eco1._175051_/Y (sg13g2_a21oi_1)
     3    0.016    0.233    0.310    9.295 ^ eco1._175053_/Y (sg13g2_inv_1)
     8    0.067    0.427    0.475    9.770 ^ fanout12119/X (sg13g2_buf_1)
     2    0.019    0.205    0.289   10.059 v eco1._175142_/Y (sg13g2_nor2_1)
     1    0.055    1.092    0.972   11.031 ^ eco1._175153_/Y (sg13g2_nor3_1)
                   1.092    0.012   11.043 ^ core.transmitter.cloud_pixels[7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                    11.934   data required time
                                     0.891   slack (MET)

Before and after, ``rel11`` (release 1.1's clean run) against ``rel12``'s ECO; ``rel12``'s
release 1.1 gave ``rel11``'s figures in every row (report.json of build/signoff/satuna):

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel11`` (release 1.1)
     - ``rel12``, ECO 1
   * - setup WNS func and mbist, slow / typical / fast
     - +0.226 / +0.591 / +0.346 ns, TNS 0
     - +0.226 / +0.592 / +0.347 ns, TNS 0 (release 1.1's own path, ``parent_shadow.rdata[8]``)
   * - setup into the new logic, slow / typical / fast
     - (none)
     - +0.891 / +4.560 / +6.573 ns
   * - setup shift, slow / typical / fast
     - +2.821 / +5.741 / +7.419 ns
     - +2.527 / +5.508 / +7.226 ns
   * - hold, every mode, slow / typical / fast
     - +0.193 / +0.116 / +0.050 ns
     - +0.193 / +0.116 / +0.050 ns; into the new logic +0.545 / +0.292 / +0.157 ns
   * - result bus at the pins, setup and hold, slow / typical / fast
     - 1.067 / 0.591 / 0.346 ns and 0.398 / 1.532 / 2.171 ns
     - 1.069 / 0.592 / 0.347 ns and 0.397 / 1.531 / 2.170 ns
   * - clock window, ``pix_clk`` registers and SRAM clock pins (clock-targets)
     - slow 0.280 ns, fast 0.163 ns
     - slow 0.311 ns (registers 2.162 to 2.473 ns, 5,761 pins with the 54 new ones; SRAM pins
       2.243 to 2.426 ns), fast 0.162 ns
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - (none)
     - 659, 176, 2, 0; 1,367
   * - logic cells, placed cells, utilization, cell area
     - 48,652, 63,628, 56.61%, 905,609 um2
     - 48,726, 64,111, 56.79%, 912,805 um2
   * - registers, scan chains
     - 5,781; 2,888 and 2,888 flops
     - 5,835; 2,888 and 2,942 flops (2,887 and 2,942 shifts)
   * - wire length, vias
     - 3,618,393 um, 452,999
     - 3,668,859 um, 458,600
   * - power (virus, typical), clock power
     - 75.87 mW, 16.99 mW
     - 76.28 mW, 17.15 mW; power-compare imaging 48.70 mW core, virus 58.15 mW (1.19 times)
   * - IR drop, VDD and VSS
     - 5.41 mV (0.451%), VSS 5.22 mV
     - 5.43 mV (0.45%), VSS 5.24 mV (0.44%)
   * - throughput: most table cycles a line
     - 5,512 (virus)
     - 5,512 (virus)
   * - DRC, LVS
     - 0 counted markers, 30 of 30
     - 0 counted markers (811 Pad.fR in the kit's pad cells not counted; without the extra
       rules), 30 of 30

The ECO's own checks all passed: scan-shift, xcheck, power-compare, floorplan-targets,
clock-targets, signal-layers (every routed signal and clock wire on Metal5 or below),
hold-cells, review-timing and ir-maps.

Views of ``rel12``'s ECO (build/eco1/chip, not committed; their sums are in
runs/eco1_views.sha1, written by ``make eco1-sums``, which ``make eco1-hold`` checks ahead of
the release run and the extra rules):

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-1
   * - ``satuna_chip.gds``
     - 162711962
     - ``cbd78c623c9326fe8d8999b6730691237d90eaee``
   * - ``satuna_chip.v``
     - 7750809
     - ``29ca2c9a521b21a106966d3fbef937c9c04c1e09``
   * - ``satuna_chip.odb``
     - 189720766
     - ``7eb9f5a6bd26b8b13d89e407a6ef446fcdf2531e``
   * - ``satuna_chip_synth.v``
     - 11822265
     - ``d4adff4828222ca8dc920c9ea485575a13974fec``

.. image:: ../doc/img/eco1_cells.png

The picture (``make eco1-picture`` on ``rel12``'s final database) shows the ECO's 659 cells
and every net with a new cell on it, from driver to loads. The 54 registers, the 13 leaf
buffers, the 32 ties and 382 of the 386 gates lie in the channel between the north SRAM row
and ``proj_table`` and ``rec_fifo``; 4 gates and 21 buffers lie south of that row, at the
release's drivers there, so their nets cross the row.

Once release 1.1's verdict had printed, the ECO's views were held to runs/eco1_views.sha1
(``sha1sum -c --strict``, all four OK) and two runs started beside release 1.1's last own
checks, in the clean checkout, as ``make eco1-release`` and ``make antenna-strict`` give them:

- ``signoff run signoff/satuna_eco1.toml --release --out build/signoff/satuna_eco1-release
  -j 8``, 02:51:29 to 03:47:03 (3,343 s, 25.5 GB)::

     FAIL  routing      4 of 5 items passed, 1711 s
             fail top_layer: 54 nets above Metal5: mbist_done on TopMetal2 at 105.000 1417.000 um, ...
     PASS  record       20 of 20 items passed, 0 s
     SIGNOFF FAIL satuna_eco1 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

  A release run lets no pending row stand, so routing's 'tool:' row fails it; every other
  check passed, and every figure of its report equals the clean run's but the RTL
  simulation's time (15.5 s in the clean run).
- ``make antenna-strict CHIP_DIR=build/eco1/chip OWN_DIR=build/eco1/own_checks``, 02:51:32 to
  03:34::

     antenna-strict: klayout took 2546.06 s 3895852 KB on /work/clean/build/eco1/chip/satuna_chip.gds 1798071844
     antenna-strict: 0 markers at 0 gates ()
     antenna-strict: PASS no marker at an SRAM input

The kit's extra rules
---------------------

The next session found ``rel12``'s build folder (/var/cache/satuna-rel12) returned and ran
the kit's extra rules in full on the ECO's GDS, alone on the machine, in a checkout of
6a62a9f with ``build/`` a link to that folder. ``make eco1-hold`` held the four views to
runs/eco1_views.sha1 first (``sha1sum -c --strict``, all four OK), and then
``make eco1-extra-rules SIGNOFF_CORES=10`` ran::

   signoff run signoff/satuna_eco1_extra_rules.toml --only drc --out build/signoff/satuna_eco1-extra-rules -j 10

from 04:09:34 on 2026-12-24. Every part ran (start and end from each part's log, deck time as
the log prints it, markers counted with klayout.rdb from each part's report, or from the
log's own count for the two parts that write no report):

.. list-table::
   :header-rows: 1

   * - part
     - started
     - ended
     - deck time
     - markers
   * - extra1 (LU.a)
     - 04:33:50
     - 04:46:19
     - 748.87 s
     - 0 (``Rule LU.a: 0 error(s)``)
   * - extra2 (LU.d)
     - 04:33:50
     - 04:46:11
     - 740.63 s
     - 0 (``Rule LU.d: 0 error(s)``)
   * - extra3 (LU.d1)
     - 04:46:13
     - 04:58:41
     - 748.12 s
     - 0 (``Rule LU.d1: 0 error(s)``)
   * - extra5 (extra back end)
     - 04:46:22
     - 04:54:31
     - 489.09 s
     - 0
   * - density
     - 04:33:51
     - 04:56:11
     - 1,340.69 s
     - 0
   * - wells
     - 04:54:34
     - 05:03:35
     - 541.29 s
     - 0
   * - front
     - 04:58:45
     - 05:05:21
     - 396.81 s
     - 0
   * - back
     - 05:03:40
     - 05:12:06
     - 506.19 s
     - 811 Pad.fR (M2 437, M3 70, M4 70, M5 70, TM1 70, TM2 94), the same as on ``rel11``'s GDS, inside the kit's pad cells, which sign-off notes and does not count
   * - extra4 (LU.c, LU.c1)
     - 04:33:50
     - 08:49:37
     - 15,346.64 s
     - 0 (``Rule LU.c: 0 error(s)``, ``Rule LU.c1: 0 error(s)``)
   * - extra0 (extra front end)
     - 04:33:50
     - 10:09:49
     - 20,158.49 s
     - 0 (``Number of DRC errors for maximum rule set: 0``)

The run ended at 10:09:55 (21,625 s, 6.5 GB peak, as ``/usr/bin/time`` wrote to
build/stage_times.log) with exit status 0::

   PASS  drc          3 of 3 items passed, 21623 s
           note: not counted: 811 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL satuna_eco1 (not signed off): 1 passed; not run: lock, design, ...

Every part of the kit's extra rules ended on the ECO's GDS with 0 counted markers, as on
``rel11``'s. The latch-up part took 15,347 s and the extra front end 20,158 s in the deck,
against 12,516 s and 16,171 s on ``rel11``'s GDS in the same configuration; this run does
not show the cause of the longer times.

``make eco1-layout-picture`` then drew the held GDS with scripts/layout_png.py into
doc/img/eco1_layout.png (17 s), the README's top picture.

Method of the ECO stage
=======================

The specification described the stage on release 1.1's database as follows until the cover
moved into the RTL in release 1.3. The text is kept here with the run record.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Source
   * - scan flip-flops (``sg13g2_sdfrbpq_1``)
     - 54
     - the new registers, as the flow's scan replacement maps them
   * - gates of the two cones
     - 386
     - the patched synthesis, with the synthesis buffers left out, as the flow removes them
   * - tie cells
     - 32
     - ``summary_cover`` and ``written_cover`` have no reset, and each of their flip-flops
       gets its own tie cell
   * - clock leaf buffers
     - 13
     - the tree's leaf size (``sg13g2_buf_4`` or ``_8``), one for each group of at most seven new
       registers within 80 um
   * - split buffers
     - 22
     - ``sg13g2_buf_4`` ahead of the new loads of release nets (section Repair)
   * - repair buffers
     - 142
     - ``repair_design`` on the new nets, repeaters on those over 200 um among them
   * - hold delay cells
     - 9
     - at ``rec_fifo``'s data inputs
   * - cells of the timing rounds
     - 1
     - the first round, which also resized two release buffers in place

The first estimate was 536 cells, with about 50 repair and hold cells. Trial run eco1e and the clean run rel12 added
659, since the cones cross the SRAM row of ``proj_table`` and ``rec_fifo`` and their long
nets need buffers. The stage also removes the release's gates of the
old ``rec_fifo`` input cone that no load reads any more, together with their repair buffers
and hold cells (176). A gate that the old cone shares with other logic stays.

Placement, clock and scan
-------------------------

Each new cell is placed at the mean of its nets, in a few passes from the release's fixed
pins. A release net counts at its driver and a new net at the mean of its other pins. Nets of
more than 16 pins (reset, scan enable) are left out, because their pins cover the die and
would pull the cones away from their registers. The cells are then legalized into free sites
with every cell of the release locked, so that no cell of the release moves. The fill cells
are removed first and placed again after routing.

Every leaf of the ``pix_clk`` tree carries up to eight loads, and most carry exactly seven
registers and a diode or buffer, so that a leaf has no room for the new registers. The new
registers are therefore legalized first and then grouped by sevens within 80 um, each group
started at the register farthest from the rest, and each group gets a leaf buffer of the
tree's size on the nearest net above the leaves that has room, so that the new registers sit
as deep in the tree as the release's. Trial run eco1a grouped them before legalization, by
their order in x: three groups spread over 150 to 480 um, and the first timing round gave
nine of their registers a clock buffer of their own. The timing rounds split a clock net over
the fanout limit of 8 under buffers of their own, which delayed part of the tree in run c3,
so the stage stops with a message where a clock net would carry more than eight loads, after
placement and again after antenna repair, and eco/clock_loads.tcl checks it again ahead of
every timing round.

Each new register is stitched into the scan chain after the nearest rising-edge scan
flip-flop whose output drives the next scan input directly. A chain therefore never ends on
a new register, and never on a synchronizer's first stage, which has no scan twin. The two
chains grow by 54 flip-flops between them.

Repair
------

The stage repairs the new logic itself, at placement and with every net of the release held,
so that the timing rounds have little left to change. It:

- puts the new loads of a release net behind a buffer of their own (``eco1.split*``) where
  they break the net's slew, capacitance or fanout limit, take it over 8 loads or lie more
  than 100 um from its driver. The buffer is placed at the driver, or on the input net of the
  release buffer above it where the net already carries 8 loads;
- runs ``repair_design`` on the new nets, with repeaters on new nets over 200 um;
- upsizes new cells on the paths into the new registers and ``rec_fifo``'s data inputs while
  they have less than 0.4 ns of setup slack and each step gains;
- gives each of those endpoints with less than 0.1 ns of hold slack delay cells
  (``eco1.hold*``) at its pin, with the pin's antenna diodes behind them.

The stage stops if a release cell moves in legalization or changes its master. The timing
rounds then read sign-off's timing of the routed ECO, as release 1.1's rounds do, and repair
what is left. Each round holds every release cell in its place (eco/eco1_round.tcl): a
release cell that a round resizes keeps the larger cell only where it fits without
overlapping another cell of the release, and otherwise gets its own cell back.

Timing at the FIFO inputs
-------------------------

The data inputs of ``rec_fifo`` are timed against the macro's clock pin, which the tree
places at the registers' arrival. In release 1.1 these paths had hold cells at the macro
pins, which the stage sweeps with the old cone. The new cone's paths are shorter than the release's, so hold at the macro pins is the likely
miss, and the stage's delay cells mend it. Setup into the macro keeps the release's margin,
since the cone has the same depth.

Frozen items
------------

Sign-off's ``frozen`` check compares the ECO's final database with release 1.1's. It keeps
ports, pins, pin order, outline and placement. Placement lists under its exceptions the
release's gates that the sweep removes, by name, since frozen placement counts a removed cell
as moved. The clock tree is kept with the new registers and the new leaf buffers as
exceptions. Netlist and logic are left out, since a functional change alters both.
