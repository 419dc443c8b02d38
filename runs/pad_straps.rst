Core supply pads to the core ring
=================================

The six VDD and six VSS core pads (``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``) feed the core
through the pad ring's own supply rails, which run through every pad cell on the core side:
``vdd`` on TopMetal1 18 um wide at 140 to 158 um into the cell (with a TopMetal2 tab of 65 by
15 um in ``sg13g2_IOPadVdd`` only) and ``vss`` on TopMetal1 at 160 to 178 um, nearest the
core. The core ring lies 20 um inside the pad cells, VDD outside and VSS inside.

Stock grid
----------

``add_pdn_ring -connect_to_pads`` extended only those mesh stripes that happened to cross a
pad rail. No strap was drawn at the supply pads themselves. A trace over TopMetal1 and
TopMetal2 from each supply pad's own pin (the check for supply pads in
``flow/check_flow.tcl``) found ten of the twelve pads with no path to their ring; two VSS pads
were reached by a mesh stripe that ended on their rail by chance::

   FAIL: pad_vdd_east0 does not reach the VDD ring on TopMetal1 or TopMetal2
   ...
   ok: pad_vss_east1 reaches the VSS ring over 4 shapes
   ok: pad_vss_west1 reaches the VSS ring over 4 shapes

``check_power_grid`` passed on the same grid (``PSM-0040 All shapes on net VDD are
connected``), because it checks that the grid is one piece, not that a pad feeds it.

The first floorplan with the current RTL also stopped in pdngen::

   [WARNING PDN-0178] Remaining channel (939.8400, 1141.3400) - (954.2400, 1489.5400) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The channel is one of the blocked gaps between the north row macros. ``cut_rows`` left row
pieces about 9 um wide there, too narrow for a strap of the mesh, and with the taller core of
that synthesis no TopMetal1 stripe fell into the gap. The rows of the floorplan now drop every
piece under 20 um (514 pieces, all in the blocked gaps), since no cell may be placed there.

Straps
------

``flow/pad_straps.tcl`` runs after pdngen. It finds the supply pads by master, and for each
takes the pin that its bond pad feeds and the ring segment of that net along the pad's edge.
It tries a strap on TopMetal2 and on TopMetal1 from the outer edge of the pin to the inner edge
of the ring, over the width of the pin, cuts it away from every shape of another net on that
layer (5 um beside it, for TM2.bR, and 2 um past its ends), and keeps the layer with the wider
result. TopVia2 arrays join the strap to the pin or the ring where they lie on the other layer.
The part of each strap over its pad carries the net's pin on TopMetal2, with a TopMetal2
landing over the VSS pads of the north edge, whose straps run on TopMetal1 across the VDD ring.
Sign-off's IR drop check feeds a net over its pins on pads, so ``[power]`` no longer lists
points. The core rings now stand 5 um apart (TM2.bR) instead of 4.

::

   Pad strap: pad_vdd_west0   VDD west edge, TopMetal2, 65.0 um wide in 1 parts, 198 cuts
   Pad strap: pad_vdd_north0  VDD north edge, TopMetal2, 65.0 um wide in 1 parts, 0 cuts
   Pad strap: pad_vss_west0   VSS west edge, TopMetal2, 50.0 um wide in 1 parts, 375 cuts
   Pad strap: pad_vss_north0  VSS north edge, TopMetal1, 66.8 um wide in 2 parts, 528 cuts
   Pad strap: 12 core supply pads joined to the core ring

On the placed database of the variant ``backend2`` (``flow/check_flow.tcl``, mode func)::

   ok: VDD grid connected
   ok: VSS grid connected
   ok: pad_vdd_east0 reaches the VDD ring over 3 shapes
   ...
   ok: pad_vss_north1 reaches the VSS ring over 27 shapes
   check_flow: passed

.. list-table::
   :header-rows: 1

   * - grid
     - pads joined by the trace
     - check_power_grid
     - supply pins
   * - stock, ``-connect_to_pads``
     - 2 of 12
     - passes
     - TopMetal2 mesh stripes (``-pins``)
   * - pad straps
     - 12 of 12
     - passes
     - TopMetal2 over each supply pad

The whole sign-off run of base2/eco2 then found the straps against the kit's rules: 12
Slt.c.TM1/TM2 markers (straps 38 to 65 um wide, where the kit needs a slit in metal over 30 um),
120 TV2.a and 108 TV2.b (two TopVia2 arrays over one overlap, one of ours and one of pdngen's at
the ring corner or a mesh stripe, whose cuts merged into squares of 0.96 to 1.52 um), and 2
TM1.b and 2 TM2.b notches of 0.44 to 0.9 um, where a strap edge stood beside a mesh stripe of
its own net.

Slit-free straps (run base3)
----------------------------

The straps are now drawn as lines of at most 28 um, 5 um apart, on the 10 nm grid. A stripe of
the strap's own net that runs beside a line is kept 5 um away unless it lies wholly inside or
across it, and the gaps between lines keep clear of the stripes inside. Each TopVia2 array is
drawn only where no cut stands yet: the overlap is cut around every TopVia2 array already in
the database, widened by the cut spacing, and the arrays go into the parts left, centred on the
10 nm grid::

   Pad strap: pad_vdd_west0   VDD west edge, TopMetal2, 55.9 um wide in 2 lines, 168 cuts
   Pad strap: pad_vdd_north0  VDD north edge, TopMetal2, 55.0 um wide in 3 lines, 0 cuts
   Pad strap: pad_vss_west0   VSS west edge, TopMetal2, 45.0 um wide in 2 lines, 276 cuts
   Pad strap: pad_vss_north0  VSS north edge, TopMetal1, 51.8 um wide in 3 lines, 379 cuts
   Pad strap: 12 core supply pads joined to the core ring

``make strap-drc`` checks the straps on the floorplan, before the flow goes on from it. It
streams the floorplan's DEF with the cells' GDS (``scripts/strap_clips.tcl``, the flow's
``def2stream.py``), clips each core supply pad from its supply pins to 60 um inside the core,
keeps the layers from Metal5 up with the pad, seal and recognition layers, and runs the kit's
main back-end rules and its extra rules on the twelve regions (``scripts/strap_drc.py``).
Markers within 5 um of a region's edge come from shapes that the clip cut and are listed, not
counted, and so are the Pad.fR markers of the kit's bond pad. On the floorplan of base2 it
finds exactly the markers of the whole run, and on base3 none::

   base2  strap_drc: FAIL main TM1.b 2
          strap_drc: FAIL main TV2.a 120
          strap_drc: FAIL main TV2.b 108
          strap_drc: FAIL main TM2.b 2
          strap_drc: FAIL extra Slt.c.TM1 2
          strap_drc: FAIL extra Slt.c.TM2 10
   base3  strap_drc: PASS, no marker in the 12 pad regions

.. list-table::
   :header-rows: 1

   * - floorplan
     - Slt.c
     - TV2.a / TV2.b
     - TM1.b / TM2.b
     - strap width (12 pads)
   * - base2
     - 12
     - 120 / 108
     - 2 / 2
     - 50 to 66.8 um, one or two parts
   * - base3
     - 0
     - 0 / 0
     - 0 / 0
     - 45 to 61.8 um, two or three lines

The check reads only the twelve regions and the layers from Metal5 up. The whole GDS is held
to the same decks by sign-off, and the static drop through the narrower straps is measured
again on the routed database of base3.
