Wire parasitics correlation
===========================

Every repair in the flow (after placement, after the clock tree and at global route) times the
design with wires from ``estimate_parasitics``, and sign-off times the routed database with
its own extraction. In run ``base2`` the two disagreed on long nets: the flow read +0.189 ns
of setup slack at global route, and sign-off's slow corner read -1.245 ns on 384 endpoints.
Two ECO rounds mended that after routing. ``flow/layer_rc.tcl`` replaces the platform's wire
model with values fitted to sign-off's extraction, so that repair sees long nets at their real
load before routing.

``flow/config.mk`` names it as ``LAYER_PARASITICS_FILE``, which ORFS sources in every stage in
place of the platform's ``setRC.tcl``; ``flow/eco.tcl``, ``flow/corner_session.tcl`` and
``flow/timing_place.tcl`` source it too. Run base3 is the first flow run with it.

Cause
-----

The platform's ``setRC.tcl`` comes from a correlation on other designs, with Metal1's
capacitance forced to 1e-10. Sign-off extracts with the kit's OpenRCX rules and 20 ohm for
each Via1 to Via4 cut, and scales capacitance by 1.12 at the slow corner (0.88 at the fast
one). Fitted over the routed signal nets of 100 um and more, its extraction gives these values
per routed micron:

.. list-table::
   :header-rows: 1

   * - layer
     - platform R (ohm/um)
     - sign-off R (ohm/um)
     - platform C (fF/um)
     - sign-off C, slow (fF/um)
   * - Metal2
     - 2.54
     - 0.45
     - 0.169
     - 0.172
   * - Metal3
     - 1.54
     - 0.44
     - 0.183
     - 0.178
   * - Metal4
     - 0.63
     - 0.44
     - 0.166
     - 0.189
   * - Metal5
     - 0.68
     - 0.44
     - 0.086
     - 0.192
   * - Via1 to Via4
     - 2 ohm
     - 20 ohm a cut
     -
     -

Metal5 capacitance is the main cause. The platform gives it half of the others, sign-off gives
it the most, and the long nets run there: the 2,591 signal nets of 100 um or more with 60% of
their length on Metal5 read 1.96 times the flow's capacitance in sign-off, and 3.1 times its
Elmore delay. Wire resistance is 3 to 6 times too high on Metal2 and Metal3 and vias are 10
times too low, which partly cancel. Metal1's capacitance of 1e-10 has no effect here, since
neither global route nor the router puts a signal wire on Metal1.

Global route itself adds an error that no layer value can remove. It counts 1.39 m of Metal2
where the router builds 0.71 m, and 390,000 Via1 against 205,000 routed cuts, most likely
because it joins each pin to the centre of its routing cell on Metal2. Nets under 20 um
therefore read about twice their extracted capacitance in the flow (ratio 0.46). This is
pessimistic and costs only some buffers and sizing. Metal3 to Metal5 lengths agree with the
router within 1%.

Fit
---

The layer and via values were fitted by least squares to sign-off's slow SPEF of ``base2``
(the database of variant ``base_eco2``), with each net's global route lengths per layer taken
from ``estimate_parasitics -global_routing`` runs with one layer at a time set to unit values.
The fit uses the nets of 100 um and more, and its values were then rounded up by a few
percent. The Steiner wire values of ``set_wire_rc`` were fitted the same way against the
estimate with ``-placement``. Via1 and Via2 come out below sign-off's 20 ohm, because global
route counts too many Via1 and too few Via2. Metal1 takes Metal2's values, to avoid the
near-zero capacitance should a wire ever use it.

.. list-table::
   :header-rows: 1

   * - item
     - platform (R ohm/um, C fF/um)
     - ``flow/layer_rc.tcl``
   * - Metal1
     - 8.55, 1e-7
     - 0.55, 0.150
   * - Metal2
     - 2.54, 0.169
     - 0.55, 0.150
   * - Metal3
     - 1.54, 0.183
     - 0.45, 0.178
   * - Metal4
     - 0.63, 0.166
     - 0.50, 0.195
   * - Metal5
     - 0.68, 0.086
     - 0.50, 0.215
   * - Via1, Via2, Via3, Via4
     - 2, 2, 2, 2 ohm
     - 18, 14, 18, 20 ohm
   * - TopVia1, TopVia2
     - 0.4, 0.22 ohm
     - 4.0, 2.2 ohm (sign-off's)
   * - signal wire (placement)
     - 2.07, 0.173
     - 1.3, 0.215
   * - clock wire (placement, tree)
     - 2.49, 0.145
     - 1.3, 0.200

The values hold for the slow corner, where setup is repaired. The fast corner then reads wire
capacitance about 27% high. On ``base/5_1_grt.odb`` its hold read -0.043 ns (5 endpoints) with
the new values and +0.095 ns with the platform's, against +0.006 ns with sign-off's fast SPEF
of ``base/6_final.odb`` and the flow's SDC, so hold repair will add a few buffers.

Comparison by net class
-----------------------

``scripts/rc_compare.tcl`` compares every routed net of ``base_eco2`` (62,087 nets) between
sign-off's slow SPEF and the flow's estimate on the same database, whose global route guides
are kept. Each cell gives the ratio of sign-off to estimate as median and 10% to 90% range, so
a ratio above 1 means the flow reads the net too light. Classes by routed length, and "mostly"
means at least 60% of a net of 100 um or more on that layer. Elmore delay is taken from the
driver to the worst sink, with coupling capacitance grounded.

Global route estimate (``-global_routing``), before and after:

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - C before
     - C after
     - R before
     - R after
     - Elmore before
     - Elmore after
   * - clock
     - 1,089
     - 0.85 (0.65-1.06)
     - 0.89 (0.69-1.05)
     - 1.29 (0.98-1.54)
     - 0.89 (0.80-0.99)
     - 1.18 (0.66-2.15)
     - 1.12 (0.70-1.72)
   * - signal, fanout 1
     - 33,675
     - 0.52 (0.20-1.10)
     - 0.57 (0.22-1.08)
     - 1.49 (0.83-2.52)
     - 0.75 (0.52-1.06)
     - 1.13 (0.32-4.47)
     - 0.89 (0.28-2.38)
   * - signal, fanout 2-3
     - 16,519
     - 0.66 (0.33-1.12)
     - 0.71 (0.36-1.06)
     - 1.56 (1.01-2.40)
     - 0.86 (0.66-1.08)
     - 1.34 (0.52-3.37)
     - 1.12 (0.53-2.02)
   * - signal, fanout 4-8
     - 10,804
     - 0.91 (0.69-1.41)
     - 0.94 (0.74-1.12)
     - 1.42 (1.06-1.89)
     - 0.95 (0.83-1.10)
     - 1.41 (0.78-2.78)
     - 1.40 (0.97-2.23)
   * - signal, under 20 um
     - 37,510
     - 0.46 (0.21-0.88)
     - 0.51 (0.23-0.97)
     - 1.64 (0.91-2.64)
     - 0.75 (0.53-1.07)
     - 1.11 (0.32-4.30)
     - 0.84 (0.29-2.44)
   * - signal, 20-100 um
     - 13,824
     - 0.82 (0.60-1.08)
     - 0.88 (0.65-1.12)
     - 1.37 (0.90-1.93)
     - 0.87 (0.75-1.07)
     - 1.33 (0.69-2.58)
     - 1.32 (0.81-2.17)
   * - signal, 100-300 um
     - 7,140
     - 1.02 (0.80-1.96)
     - 0.97 (0.79-1.16)
     - 1.35 (0.88-1.82)
     - 0.93 (0.85-1.07)
     - 1.45 (0.71-3.74)
     - 1.33 (0.92-2.03)
   * - signal, 300-1000 um
     - 2,339
     - 1.57 (1.01-2.33)
     - 1.00 (0.76-1.16)
     - 1.28 (0.84-1.80)
     - 0.95 (0.88-1.08)
     - 2.22 (0.85-3.72)
     - 1.21 (0.82-1.65)
   * - signal, 1000 um and more
     - 185
     - 1.75 (1.16-2.28)
     - 0.99 (0.74-1.11)
     - 1.02 (0.69-1.25)
     - 0.97 (0.89-1.14)
     - 1.85 (0.86-2.88)
     - 1.11 (0.76-1.46)
   * - signal, mostly Metal2
     - 287
     - 0.87 (0.73-0.99)
     - 0.94 (0.80-1.09)
     - 1.08 (0.75-1.33)
     - 0.90 (0.79-1.04)
     - 0.91 (0.53-1.57)
     - 1.44 (0.95-2.32)
   * - signal, mostly Metal3
     - 2,100
     - 0.95 (0.77-1.13)
     - 0.98 (0.80-1.15)
     - 1.09 (0.57-1.47)
     - 0.94 (0.83-1.08)
     - 0.96 (0.53-1.62)
     - 1.39 (0.96-2.14)
   * - signal, mostly Metal4
     - 462
     - 1.08 (0.82-1.33)
     - 0.96 (0.73-1.14)
     - 1.50 (1.12-1.89)
     - 0.90 (0.84-1.00)
     - 1.71 (1.07-2.67)
     - 1.13 (0.80-1.53)
   * - signal, mostly Metal5
     - 2,591
     - 1.96 (1.39-2.59)
     - 0.99 (0.71-1.18)
     - 1.40 (1.04-1.92)
     - 0.91 (0.87-1.07)
     - 3.14 (1.75-5.07)
     - 1.19 (0.77-1.63)

Placement estimate (``-placement``), before and after:

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - C before
     - C after
     - R before
     - R after
   * - clock
     - 1,089
     - 1.09 (0.87-1.32)
     - 0.87 (0.69-1.03)
     - 1.69 (0.77-2.17)
     - 1.42 (1.07-1.65)
   * - signal, under 20 um
     - 37,510
     - 1.04 (0.69-1.56)
     - 0.84 (0.55-1.26)
     - 3.90 (2.34-7.47)
     - 1.62 (1.01-2.11)
   * - signal, 20-100 um
     - 13,824
     - 1.11 (0.86-1.37)
     - 0.89 (0.69-1.11)
     - 1.93 (1.07-2.97)
     - 1.48 (1.06-1.86)
   * - signal, 100-300 um
     - 7,140
     - 1.15 (0.92-1.39)
     - 0.93 (0.74-1.12)
     - 1.17 (0.62-1.87)
     - 1.31 (0.85-1.65)
   * - signal, 300-1000 um
     - 2,339
     - 1.24 (0.92-1.55)
     - 1.00 (0.74-1.25)
     - 0.69 (0.42-1.13)
     - 0.96 (0.62-1.40)
   * - signal, 1000 um and more
     - 185
     - 1.53 (1.07-5.27)
     - 1.23 (0.86-4.24)
     - 0.59 (0.38-1.66)
     - 0.89 (0.59-2.35)
   * - signal, mostly Metal5
     - 2,591
     - 1.28 (0.92-1.56)
     - 1.03 (0.74-1.26)
     - 0.67 (0.44-1.06)
     - 0.94 (0.66-1.35)

With the new values, the median capacitance and resistance of every class of 100 um and more
lie within 11% of sign-off, mostly on the pessimistic side. For nets between 20 and 300 um,
and those mostly on Metal2 or Metal3, sign-off still reads 1.3 to 1.4 times the flow's Elmore
delay. Their total resistance and capacitance agree, so the gap lies in the route's shape (the
router's detours and branch points) rather than in a layer value: a trial with 30% more wire
resistance moved the Metal3 ratio only from 1.39 to 1.23 and was not kept. The placement
estimate cannot follow the router's detours either, so sign-off reads the longest nets (over
1000 um) at 1.23 times their estimated capacitance.

Timing
------

Setup at the slow corner, from ``base/5_1_grt.odb`` with its SDC and the flow's estimate after
global route, against the extracted database of the same run:

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - flow estimate, platform's ``setRC.tcl``
     - +0.166
     - 0
     - 0
   * - flow estimate, ``flow/layer_rc.tcl``
     - -1.271
     - -235.96
     - 753
   * - sign-off's SPEF of ``base/6_final.odb`` (``build/signoff/base-timing``), the flow's SDC,
       own ``openroad`` session
     - -1.245
     - -163.76
     - 435
   * - sign-off, mode func (``build/signoff/base-timing``)
     - -1.245
     - -154.6
     - 384

The flow's log reads +0.189 ns at the end of repair at global route; the written database
reads +0.166 ns with the slow corner alone. Sign-off's check read::

   fail setup/func/slow_1p08V_125C: -1.2453 ns (at least 0), core.registers.cfg_min_shadow[5]$_DFFE_PN0P_/Q to core.registers.status[4]$_DFF_PN0_/D; 384 of 12478 endpoints miss, by 154.6 ns in all

Endpoint by endpoint, on the 435 endpoints that miss with sign-off's SPEF, the estimate's
slack minus the extracted slack was +0.70 ns in the median (10% to 90%: +0.53 to +1.45 ns)
with the platform's values, and none of them missed in the flow. With the new values it is
-0.04 ns (-0.33 to +0.25 ns), and 415 of the 435 miss in the flow too. Of the 338 endpoints
that miss only in the estimate, 243 are data pins (extracted slack +0.35 ns in the median) and
83 are scan enable pins (``core.spi.command[7]$_DFFE_PN0N_/SCE`` reads -0.537 ns against
+0.141 ns extracted). Over the 915 endpoints under 0.5 ns of slack in both views, the estimate
reads 0.18 ns worse in the median, mostly from the short nets that global route reads too
heavy, so repair will spend some buffers and sizing there. Metal2 at 0.130 fF/um instead of
0.150 removed most of that (WNS -1.131 ns, TNS -164.32 ns, 592 endpoints) but left the
extracted failures 0.10 ns optimistic in the median, so it was not kept.

Reproducing the comparison
--------------------------

Run the script from the repository, with the slow corner Liberty files of the standard cells,
the SRAMs and the I/O cells::

   LIB=/opt/orfs/flow/platforms/ihp-sg13g2/lib
   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
   RESULTS=build/flow/results/ihp-sg13g2/satuna/base_eco2
   RC_ODB=$RESULTS/6_final.odb RC_SDC=$RESULTS/6_1_fill.sdc \
   RC_SPEF=build/signoff/satuna/parasitics/slow_1p08V_125C.spef \
   RC_LIBS="$LIB/sg13g2_stdcell_slow_1p08V_125C.lib $(ls $SRAM/*_slow_1p08V_125C.lib) $LIB/sg13g2_io_slow_1p08V_3p0V_125C.lib" \
   RC_FILES="/opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl flow/layer_rc.tcl" RC_OUT=build/rc_compare \
   openroad -threads 2 -exit -no_init scripts/rc_compare.tcl

It prints one table for each file and each estimate, and ends with ``rc-compare: PASS``. It
stops with ``rc-compare: FAIL`` when an input is missing, when the database holds no global
route guides, or when fewer than 95% of the nets match between the two sides. It took about
four minutes on two threads.

Not run
-------

- No flow run has used ``flow/layer_rc.tcl`` yet. The clock tree will change with it, since
  the tree builder takes the clock wire values, so insertion delay and hold must be checked
  again, and the repair margins in ``flow/config.mk`` (``SETUP_SLACK_MARGIN``, ``SLEW_MARGIN``,
  ``CAP_MARGIN``) were set for the old estimates.
- ``flow/corner_session.tcl``, ``flow/timing_place.tcl``, ``flow/eco.tcl``,
  ``scripts/power_compare.tcl`` and ``scripts/clock_targets.tcl`` source the platform's
  ``setRC.tcl`` directly and do not see ``LAYER_PARASITICS_FILE``.
- The typical and fast SPEFs were not compared net by net, and the fast corner was not fitted
  on its own. Hold was checked only at the fast corner, with the flow's SDC.
- With ``-placement``, the clock wire values reach only the tree's root and middle nets and
  124 of the 986 leaf nets. The other leaves take the signal values.
- The estimate warned of eleven nets of ``base_eco2`` whose global route guides miss a pin
  (EST-0026), and there may be more past the warning limit. They are compared as estimated.
- The fit rests on one design and one run. No Makefile target runs the script.
