Release 1.1
===========

Release 1.1 is the design of commit cd5bc60: the RTL of commit 2e802c1, the flow of commit
bb064bf (the band tree, the sized leaves, the hold rounds, the SRAM diodes, the private
buffers and the forwarded clock's tap, runs/clock_tree_1_1.rst and runs/result_bus_1_1.rst),
the Liberty models that ``make views`` wrote in run ``rel11a``, and the timing figures of the
sign-off record from ``rel11a``. This record holds the clean runs that built and judged it,
and the runs of the kit's extra rules, the strict antenna probe and sign-off's release bars.

Clean runs
----------

Each clean run was a fresh clone of main in a folder of its own, with ``build/`` a link to a
new, empty folder under /var/cache, and this command, started in the background::

   make signoff SIGNOFF_CORES=8

The flow ran on 8 threads, sign-off on 8 cores and the own checks on 4 beside it, with
sign-off 1.6d, on 2026-12-23.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - folder
     - started
     - verdict printed
     - make ended
   * - ``rel11a``
     - bb064bf
     - /work/rel11, /var/cache/satuna-rel11
     - 04:31:21
     - 06:33:03
     - 07:19:59, status 2
   * - (stopped)
     - d9e32a8
     - /work/rel11b, /var/cache/satuna-rel11b
     - 06:05:00
     - stopped at 06:35 in detailed route
     -
   * - ``rel11``
     - cd5bc60
     - /work/rel11b, /var/cache/satuna-rel11b
     - 06:37:35
     - not yet at this commit
     - 

Run rel11a, the Liberty models and the record
---------------------------------------------

``rel11a`` started from bb064bf, the commit of the new tree stage, and ended with::

   SIGNOFF FAIL satuna (not signed off): 28 passed; failed: rebuilt, record; open: routing; not applicable: frozen, levels, faults

Its rebuilt check failed on the three Liberty models, which were still ``c3``'s: the tree
moved the clock-to-output arcs of ``pix_clk`` (``satuna_chip/pix_clk/timing/cell_rise/values
(2.61503 against 2.29890)`` at the slow corner, 139 to 152 entries a corner). Its record
check failed on one figure, ``excepted_endpoints: 8330, recorded as 8328 (within 0.02)``.
Every other check passed, routing's 'tool:' row stayed open, and every own check passed.

The models that ``rel11a`` wrote were committed as d9e32a8 (``make views-commit``), and a
clean run of that commit started at 06:05. The record would have failed it as well, so it
was stopped in detailed route, and the timing figures of the record were renewed from
``rel11a``'s views::

   signoff run signoff/satuna.toml --only timing --record --out build/signoff/satuna-record -j 8

(3 minutes 45 seconds, ``SIGNOFF PARTIAL``: 8 passed). It changed excepted endpoints (8,328 to
8,330), timed endpoints (54,664 to 54,665), setup slack (0.220188 to 0.225893 ns) and hold
slack (0.042925 to 0.050105 ns). Power, cell area and wire length stay ``c3``'s (75.71 mW,
906,024 um2, 3,619,080 um), within 2% of ``rel11a``'s (75.87 mW, 905,609 um2, 3,618,393 um).
That is commit cd5bc60, and ``rel11`` started from it at 06:37.

Figures of rel11a
-----------------

See README, section Release 1.1, for the figures; rel11 is to be compared with them.

Run rel11
---------

Not yet ended at this commit.

The kit's extra rules
---------------------

Running at this commit.

Strict antenna probe
--------------------

Not yet run at this commit.

Release run
-----------

Not yet run at this commit.
