Result bus clocking after the tree
==================================

The partial sign-off of layout ``backend6`` (runs/signoff_backend6.rst) failed the clocks
check on the port registers of ``pix_clk``::

   fail port_skew/func/slow_1p08V_125C/pix_clk: 1.3383 ns (at most 0.5), core.transmitter.res_kind$_DFF_N_/CLK at 3.901, mean 2.563; 10 of 42 port registers over
   fail port_skew/func/fast_1p32V_m40C/pix_clk: 0.72342 ns (at most 0.5), core.transmitter.res_valid$_DFF_N_/CLK at 1.876, mean 1.153; 10 of 42 port registers over

The ten late registers are the result bus registers, which take the falling edge through an
inverter each. The clock pad passes the falling edge 0.6 ns later than the rising one at the
slow corner (0.809 ns against 0.212 ns in ``pad_pix_clk/p2c``) and 0.25 ns later at the fast
corner, and the tree builder balances rising edges only.

Fix
---

flow/cts_post.tcl now moves each of these inverters up the register tree to the net whose
arrival puts the registers at the mean arrival of all ``pix_clk`` registers. In run ``base2``
the registers were 0.846 ns behind the mean in the flow's view and were moved onto nets
0.8 ns earlier::

   Clock: _191797__10503/A moved from 2.810 to a net at 1.892 ns, for result bus registers 0.846 ns behind the mean
   Clock: result bus registers now at 2.957 ns, mean 2.781 ns (slow)

The forwarded clock's gate must follow the data, or the result bus leaves its window. With the
gate on the tree net of the registers' new arrival and two delay cells ahead of it, as before,
single-corner timing of the built tree (flow/check_forward.tcl) gave a hold miss at the slow
corner. The flow's session holds both corners, and its arrivals differ from single-corner
timing (registers at 2.957 ns in the flow, 2.515 ns early arrival in single-corner timing;
gate net 2.912 ns against 3.141 ns late arrival), so the gate now takes a net 0.3 ns ahead of
the registers in the flow's view, with one delay cell ahead of it.

.. list-table::
   :header-rows: 1

   * - gate tap
     - setup / hold slow (ns)
     - setup / hold fast (ns)
   * - leaf, two delay cells (backend6, final)
     - 0.854 / 0.367
     - 0.141 / 2.163
   * - registers' arrival, two delay cells (base2, tree)
     - 1.847 / -0.664
     - 0.660 / 1.612
   * - 0.3 ns ahead, one delay cell (base2, tree)
     - 1.228 / 0.021
     - 0.397 / 1.902

The window is narrow at both corners because the pads' delays are large against it and
scale by about 2.5 from the fast to the slow corner: the balance point that gives about
0.2 ns on each side at both corners needs the delay difference between clock and data to
be 2.6 times larger at the slow corner than at the fast one. The slow-corner hold of
0.021 ns is the smallest margin of the built tree; the routed figures are in the sign-off
record of run ``base2``.

Not checked here: the port skew itself in single-corner timing, which sign-off measures.
