Time of the GDS check and the kit's extra rules
===============================================

The whole sign-off run of run ``base2`` after its second ECO round (variant ``base_eco2``,
runs/signoff_final.rst) spent 91 minutes holding the GDS to the database (20:57 to 22:28),
and the kit's extra front-end rules (part ``extra0``) and latch-up rules (``extra4``) had not
ended when sign-off stopped them at 180 minutes. Every deck below was run with the command
line that sign-off wrote into its ``drc/*.log.cmd`` files, on copies of its deck scripts and
inputs under build/h1, one deck at a time and on one thread as sign-off ran them.

Where the time goes
-------------------

Sign-off streams the GDS into ``drc/checked.gds`` before the decks. In that file every cell
that is not in the database (vias, the kit's and the project's fill cells) is flattened into
the top cell, and the macros and pads are left out. Its top cell held 4.21 million shapes,
1.25 million of them fill (datatype 22). The GDS recipe had written the Metal1 to Metal5 fill
as 1.08 million loose boxes. The three whole runs of the decks so far (build/signoff) compare
as follows:

.. list-table::
   :header-rows: 1

   * - sign-off run (GDS)
     - shapes in the top cell of ``checked.gds``
     - of them fill
     - GDS held to the database
   * - ``old-decks`` (an earlier layout)
     - 3,597,781
     - 748,504
     - 81 minutes
   * - ``base-decks`` (base2, the kit's metal fill)
     - 3,788,995
     - 866,452
     - 84 minutes
   * - ``satuna`` (base_eco2, scripts/metal_fill.py)
     - 4,212,393
     - 1,251,819
     - 91 minutes

The GDS of base_eco2 held 1.62 million loose shapes in its top cell, two thirds of them the
metal fill, against 0.54 million routed wires. Sign-off's own log names no step of the
comparison, so it was timed again on the new GDS below.

The parts ``extra0`` and ``extra4`` wrote no line before they were stopped, because their
output is buffered. ``extra4`` reads only Activ, GatPoly, Cont, nSD, pSD, NWell and
PWell:block (drawing datatypes), so no fill reaches it; ``extra0`` reads the Activ and
GatPoly fill and no metal fill. Both run flat. Timed on clips of ``checked.gds`` cut with
``Layout.clip``, the same clip with the project's fill taken out, and with the filler cells
taken out:

.. list-table::
   :header-rows: 1

   * - clip of ``checked.gds`` (um)
     - part
     - as checked
     - without the project's fill
     - without ``sg13g2_fill_1`` and ``_2``
   * - 250 x 250 at (2000, 420)
     - extra4
     - 57 s
     - 53 s
     - 35 s
   * - 500 x 250 at (2000, 420)
     - extra4
     - 146 s
     -
     -
   * - 1000 x 1000 at (1700, 378)
     - extra4
     - 1,495 s
     -
     -
   * - 250 x 250 at (2000, 420)
     - extra0
     - 59 s
     - 66 s
     -

Times are wall clock. The filler cells were taken out only to measure their share. The project's fill changes neither part. Twice the row length takes 2.6 times as
long, because the tie strips of abutted cells merge into one polygon a row in a flat run, and
the filler cells, which carry Activ, GatPoly and ties of their own (451,342 of them),
take about 40% of the time. From the 1 mm clip, the whole core (rows 3.49 mm long) comes to
about 2.5 hours for ``extra4`` alone (an extrapolation, not a run), close to the time-out of
three hours, and the whole run shared the machine with the other checks. ``patience = 6`` in
signoff/satuna.toml gives it six.

Fix in the GDS recipe
---------------------

scripts/metal_fill.py now places its fill as instances of 25 cells, one for each of Metal1 to
Metal5 and each of the five tile shapes (``Metal4_FILL_4580x4580`` and so on), directly in
the top cell, as row and column arrays where the tiles stand at one pitch. The tiles, their
places, the caps, the keep-outs, the tile order and the four-worker pool with its one-process
fallback are as before. Sign-off already accepts such instances: the GDS of base_eco2 carried
the Activ, GatPoly and top metal fill as instances of ``ActGatP_FILL_CELL``,
``GatP_FILL_CELL``, ``TM1_FILL_CELL`` and ``TM2_FILL_CELL``, and passed ``gds/cells`` (0 cells
differ) and ``gds/wires``. scripts/layer_fill.py already placed arrays and is unchanged.

Metal4 came to 59.02% over the chip, 1 point under the maximum of 60%. Its cap per tile is
now 45% instead of 50%.

On the base_eco2 input (6_top_filled.gds), with the recipe's own command lines::

   metal_fill: Metal1 fill: 258134 tiles in 29984 instances of 5 cells (146 s)
   metal_fill: Metal2 fill: 244601 tiles in 66846 instances of 5 cells (148 s)
   metal_fill: Metal3 fill: 191229 tiles in 50985 instances of 5 cells (151 s)
   metal_fill: Metal4 fill: 193393 tiles in 57083 instances of 5 cells (154 s)
   metal_fill: Metal5 fill: 180698 tiles in 35640 instances of 5 cells (155 s)
   metal_fill: Metal4    193393      1.911          0.2%        18.3%       42.3%  (800,1098)-(1600,1898)

With the old Metal4 cap, the new script's fill equals the old script's shape for shape (XOR of
each fill layer empty, counts equal), and ``strmcmp`` finds the outputs of four workers and of
one process equal. The metal fill took 2.8 minutes on four workers and 9.2 in one process.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - GDS size
     - 214.3 MB
     - 161.3 MB
   * - metal fill in the top cell
     - 1,081,085 boxes
     - 240,538 instances (213,443 of them arrays) of 25 cells
   * - loose shapes in the top cell (all layers)
     - 1,616,773
     - 535,688
   * - GDS held to the database
     - 91 minutes
     - 57 minutes
   * - density deck
     - 2,139 s, 0 markers
     - 2,974 s, 0 markers
   * - ``extra4`` on the 1 mm clip (LU.c, LU.c1: 0 markers)
     - 1,495 s
     - 1,326 s

``signoff run signoff/satuna.toml -D chip=build/h1/views --only drc --out build/h1/so_compare
-j 4`` on the new GDS and the base_eco2 database wrote ``decks/database.tsv`` at 02:58:41 and
``drc/checked.gds`` at 03:55:19, 57 minutes, and was stopped as the decks were about to start.
Its ``checked.gds`` holds the same 4.20 million flattened shapes as before (1.24 million of
them fill), so the comparison's time follows the loose shapes in the GDS's top cell, not the
flattened count. The comparison comes before every deck and LVS, so the 34 minutes come off
the whole run. The deck parts read the flattened file, and the fill in it is the same, so their
time does not change. The 1 mm clip for ``extra4`` after the change is the clip without fill
with the new fill added flat, as sign-off would flatten it. The layers that ``extra4`` reads are
the same in both, so the 11% between the two runs is the machine's load.

Densities
---------

The kit's density deck on the new GDS (``density.drc``, sign-off's command line, one
thread, deep mode) wrote no marker::

   Activ      Density % = 37.58%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 16.03%  [Min = 15.00%]
   Metal1     Density % = 52.21%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 42.96%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 55.73%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 57.15%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 55.43%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 47.06%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 40.88%  [Min = 25.00%,  Max = 70.00%]
   KLayout DRC run for density table completed in 2973.74 seconds

Metal4 now lies 2.85 points under its maximum, and every other layer reads as in base_eco2.
The window rules (MnFil.h, MnFil.k, AFil.g2, AFil.g3) passed on every layer.

The deck took 50 minutes against 36 in the whole run. Its Activ steps, which the change does
not touch, took as long as before (AFil.g2 203 s against 214 s), while each step on Metal2 to
Metal5 took about twice as long (M2Fil.h 262 s against 120 s, M4Fil.k 99 s against 30 s): in
deep mode the fill arrays cost more than loose boxes. The density deck runs beside the longer
extra parts, so this does not lengthen drc.

What was not run
----------------

The sign-off run on the new GDS was stopped when its comparison ended, so it reported no
items, and ``gds/cells`` and ``gds/wires`` of the arrays are not yet confirmed by sign-off.
Each comparison was timed once, the new one beside other jobs (load about 10 on 15 cores)
and the old one inside the whole run. The density deck was not run again on the old GDS
under the same load. The whole die was not run through ``extra0`` or ``extra4``, since the
fill does not reach them and a 60-minute run could not end. ``extra0`` was timed on the
250 um clip only. The clips cut cells at their edges, so their markers (``extra0``: 1,824 on
the 250 um clip, the same with and without fill) say nothing about the chip. The new GDS
has not been through a whole sign-off run, and the recipe has not been run by make.
