ECO 1: trial runs
=================

ECO 1 (Satuna-CSE specification, section ECO 1: frame cloud cover) was first run on the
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
its figures are not the ECO's. The clean run (``make signoff`` from a fresh clone) has not
been made.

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

``eco1b`` runs ``make eco1-signoff FLOW_CORES=6 SIGNOFF_CORES=6`` in a checkout of 09fee16,
on a copy of ``rel11``'s final database, synthesis, floorplan and tree databases
(/var/cache/satuna-eco1b), from 15:14 on 2026-12-23. Its stage printed 486 cells added, 176
removed, 0 resized, and 14 leaf buffers, and its first round's sign-off timing passed the
parasitics and clocks checks that ``eco1a`` failed, with setup and electrical misses for the
round to repair. It had not ended when this record was written, and it carries the setup
miss of the carry chain, for which the stage has no fix yet.

