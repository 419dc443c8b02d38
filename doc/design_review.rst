Satuna-CSE design review
========================

The architecture was reviewed before any design work by reviewers who had no part in it and
worked only from the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show, each with its failing
case. The plan was then fixed. Each row below gives the failing case, its severity, the fix
or the reason for none, and the testbench run or signoff check that covers it. The layout
figures in the last column come from run base3 after its second ECO round, and the clean run
of release 1.0 (run rel1) built the same databases and gave the same figures.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In a maze, pixel p reads ``parent[9]`` in cycle 3p and writes it back in cycle
       3p+3, the cycle in which pixel p+1 reads ``parent[12]``. The single-port macro
       serves one access per edge, so one of them is lost. With only lookups and
       write-backs scheduled, no cycle was left for releases either.
     - serious
     - Three fixed slots per pixel in each parent, feature and ``cloud_stat`` table, for
       the lookup, the write-back at most four cycles after the read, and the chain,
       release, free-list and closure work. Neighbour roots and the current run's record
       are held in registers, with forwarding of both writes in flight.
     - maze and virus, with the labeler's assertions that each table cycle has one owner,
       and the labeler's unit case maze
   * - 2
     - The previous line holds labels 5, 3, 2, 3, 5 at x = 10, 12, 20, 22, 30. The current
       line sets ``parent[5]`` = 3 at x = 11 and ``parent[3]`` = 2 at x = 21. At x = 31 a
       single read of ``parent[5]`` returns 3 instead of the root, and the pixel's count
       goes to a record that has already been merged.
     - serious
     - The section Labeler states the linking rule, resolves longer chains in slot 2 and
       bounds the chain depth of the staircase.
     - staircase, which contains this case, and the labeler's unit case review
   * - 3
     - A cloud on lines 1,000 to 1,100 has an along-track offset of -60 lines. Its shadow
       closes at line 1,041, before the cloud, and finds no projection. The cloud's
       projection later finds no shadow and expires.
     - serious
     - ``proj_table`` also keeps closed, unmatched shadows (kind bit), and the sweep once a
       line matches in either order.
     - shapes, with the sun ahead so that a shadow closes first and is matched from the
       table
   * - 4
     - Isolated dots at x = 2y mod 4 open and close 512 components a line. With releases at
       the end of the line, 1,024 labels are in use when line y+2 needs its first one. At
       three words each the records need 1,536 words a line against about 1,400 on the bus,
       and 512 searches of up to 512 entries need 262,144 reads a line against 2,048.
     - serious
     - Labels released within the line once the scan passes the last previous-line run of
       a component that was not continued. Fresh labels from a high-water counter, an
       overflow label with a sticky bit, minimum-size registers per plane, records dropped
       whole and counted, and one sweep of ``proj_table`` a line against a queue of the
       previous line's closures.
     - dots, with the figures of labels in use and records dropped
   * - 5
     - ``rec_hold`` is high from cycle 5,000 of line y to cycle 4,000 of line y+1. The line
       marker was a record, so it is held back while mask byte 0 is due at cycle 12, and a
       marker queued behind 400 words leaves about 1,750 cycles late.
     - serious
     - Markers are made by the mask packer outside the FIFO, as a cycle with
       ``res_valid`` = 0 and ``res_kind`` = 1, and ``rec_hold`` never holds them.
     - rec_hold, across line starts with a full FIFO
   * - 6
     - After ``rst_n`` the SPI domain's reset synchronizer is released only by edges 1 and 2
       of ``spi_sclk`` in the first frame, so the first two bits of that frame are lost.
     - serious
     - The SPI shifter and bit counter are reset asynchronously while ``spi_cs_n`` is high
       or ``rst_n`` is low, and the release is timed as recovery and removal against
       ``spi_clk``.
     - resets, with the first SPI frame after each reset checked bit by bit
   * - 7
     - In shift mode the second stage of a reset synchronizer is a chain flop that drives
       its domain's reset. A shifted 0 clears the pixel domain in mid-shift, and
       ``spi_cs_n`` held high clears the SPI flops.
     - serious
     - In test mode the reset wrappers pass the ``rst_n`` pad straight through and block
       ``spi_cs_n`` and the soft reset. The reset crossing is limited to func, with its own
       entry for shift.
     - scan shift simulation through every chain (``make scan-shift``): both chains pass on
       the routed netlist of run base3 after its second ECO round (2,887 and 2,888 shifts),
       and ``make xcheck`` finds every control output known after reset
   * - 8
     - A soft reset at cycle R leaves 900 labels and 300 projections in the SRAMs. The new
       frame pops stale free-list entries and matches stale projections, and a projection
       past the end of a 1,000-line frame never expires. The write that clears the
       soft-reset bit is refused while the domain is in reset.
     - serious
     - Fresh labels from a high-water counter that reset clears, ``proj_table`` emptied by
       reset (its own high-water mark returns to 0), an epoch on each entry that advances
       at each frame marker, and the soft reset as a self-clearing pulse with register
       access open.
     - resets (soft reset in mid-traffic) and shapes (frame change with pending
       projections)
   * - 9
     - ``spi_miso`` launched on the falling edge leaves 100 - 50 - 45 = 5.0 ns, but the
       input pad (0.68 ns), the flop (0.39 ns) and the 30 mA pad into 10 pF (4.08 ns) take
       5.7 ns with derate and uncertainty.
     - serious
     - ``spi_miso`` changes on the rising edge that samples the previous bit, which leaves
       about 55 ns.
     - signoff timing func and ``make review-timing``: setup / hold slack of 47.51 / 6.07 ns
       (slow) and 51.65 / 2.30 ns (fast) on the routed database of run base3 after its
       second ECO round
   * - 10
     - The north row filled the core width with 49 um gaps reserved for straps, so the
       north test pads (``mbist_*``, ``scan_out[1:0]``) had no path to the logic.
     - serious
     - The test pads moved to the west and east edges, the north edge keeps only two supply
       pairs, and the north row keeps about 60 um from the west and east core edges.
     - floorplan check in CI; global route of runs base2 and base3 with 0 overflow
   * - 11
     - With a same-edge launch of the result bus, the 1.0 ns hold at the fast corner needs
       about 1.8 ns of delay cells, which take about 3.9 ns at the slow corner, so the
       5.0 ns setup fails by about 0.5 ns. It was first rated minor at 0.4 ns of slack, and
       the 5% derate on the 4 ns pad delays turned that into a violation.
     - serious
     - The data is launched on the falling edge of ``pix_clk`` and ``res_clk`` leaves
       through a placed delay chain, so that the data changes between the hold and setup
       limits at both corners. The section Result bus window sizes the chain.
     - signoff timing func slow/fast and ``make review-timing``: setup / hold slack of
       1.154 / 0.287 ns (slow) and 0.390 / 2.123 ns (fast) after the second ECO round of
       run base3
   * - 12
     - The SRAM address, data and mask inputs need 0.68 to 0.99 ns of hold at the slow
       corner, but a flop beside the macro reaches them after about 0.35 ns. The deficit
       falls on the 1,339 macro inputs that logic drives.
     - minor
     - Delay cells counted in the cell budget, and the macros not clocked early.
     - ``make review-timing``: SRAM input hold +0.174 ns (slow) and +0.052 ns (fast) on the
       routed database of run base3 after its second ECO round, but -0.247 ns (slow) and
       -0.118 ns (fast) on its built tree, where hold repair stopped short (RSZ-0064) and
       repair at global route mended it; run base2 met it on both (+0.176 / +0.100 ns built,
       +0.171 / +0.036 ns routed)
   * - 13
     - A throughput figure counted from the line start to the end of its closure work
       exceeds 6,144 whenever any work follows the last pixel.
     - minor
     - The figure counts the table cycles that one line's work used, and each run fails
       on an overrun bit that it does not expect.
     - workload
   * - 14
     - A cloud at x = 10 to 30 with an x offset of -50 wraps to 2,008 to 2,028 in unsigned
       coordinates, and a cloud warmer than the surface gives a negative height.
     - minor
     - Signed projected coordinates, and the height clamped at zero.
     - shapes, with a cloud near the west edge

Second review
-------------

The fixes above changed the architecture, so the plan was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Line 0 has pixels at x = 0 (label A) and x = 2 (label B), line 1 has x = 1, and
       line 2 is empty. B is linked to A, and A is released when the component closes, but
       nothing releases B. With 256 such shapes every three lines, 512 labels have leaked
       after two sets, and the pool runs dry.
     - serious
     - A label merged into another component is released as well, once the scan can no
       longer reach a run that carries it, and the section Labeler states when. It can't be
       freed at the merge, because a run of B further left on the current line would join
       the next line to whatever component reused B. The releases are part of the slot-2
       budget.
     - virus, which repeats this case in segments of 32 pixels every three lines, with the
       labels in use and no overflow bit, and the labeler's unit case leak
   * - 16
     - The sun vector lies along the scan line. A cloud covers lines 10 to 20 and its
       shadow the same lines further east. Both close during line 21, so both are in the
       queue and neither is in the table, and the sweep never compares them.
     - serious
     - The closed components are processed in a fixed order, and each is compared with the
       table and with the earlier queue entries. A match removes both, and only an
       unmatched component is inserted.
     - shapes, with a cloud and shadow closing on the same line, and the shadow match's
       unit case same_line
   * - 17
     - A cloud closes on line 4,000 with epoch e. Its shadow reaches the last line of the
       frame and closes at the frame marker, which advances the epoch first, so the two no
       longer match.
     - minor
     - Each queued component keeps the epoch of its frame, matches need equal epochs, and
       the old epoch is retired only after all components closed by the frame marker has
       been swept.
     - shapes, with a shadow on the last line of a frame, and the shadow match's unit case
       frame_end
   * - 18
     - The register queue can't hold one line's closures, which are 512 a line for isolated
       dots (as 46-bit boxes that would be 23,552 flops), and no rule covers a full queue or
       a full table.
     - serious
     - A line's closures wait as centres in a line area of ``proj_table`` and are taken in
       batches of two clouds and two shadows, one sweep a batch, up to eight of each plane
       a line. A further closure gets its record but no search, and an insert into a full
       table is refused. Both are counted (QUEUE_DROP and TABLE_DROP in STATUS,
       QUEUE_DROPS and TABLE_DROPS).
     - dots and virus, with the queue drops counted, and the shadow match's unit cases
       queue_full and table_full
   * - 19
     - A soft reset arrives while a record is half sent. The FIFO and the byte counter
       are cleared, so the receiver's word boundaries stay shifted by the bytes already
       sent, for all later records.
     - serious
     - Marker 0x80 is sent after each reset of the pixel domain, before any record byte,
       and the receiver discards a partly received word when it sees it.
     - resets, with the 0x80 marker after every reset and a soft reset while ``rec_hold``
       holds the result bus after two bytes of a record word, and the result bus unit case
       reset

Review of the release 1.1 clock tree
------------------------------------

The clock structure of release 1.1 (the band tree, the sized leaves and the deepened sinks,
specification section Clock tree) changed the layout from the tree stage on, so it was
reviewed in the same way: one reviewer with no part in the change got the requirements,
the specification and the change, and worked the arrivals per branch, the channel at the
row's west end, hold at the SRAM pins, the result bus window, scan shift and the scripts'
selections through trial ``t4`` at global route. Arrivals, the band's lag at both
corners, hold into and out of the band, the band's bounds and the west end's routing
showed no fault. Each fault found is below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The deepening step took the tree builder's leftover tree of non-register sinks for
       part of the register tree. It put the forwarded clock's gate and the SPI clock mux
       input behind two new buffers, which a later step left driving nothing, and the
       clean-up removed only ``clkbuf_*`` names. Three ``sg13g2_buf_16`` kept toggling
       for no load, and the tree builder's dummy loads moved behind the new buffers.
     - minor
     - Only register clock pins are deepened, and the clean-up also removes a deepening
       buffer left without loads.
     - tree stage log of run c3 (``8 sinks on nets short of the leaves``, no buffer without
       loads), and sign-off's parasitics and equivalence on it
   * - 21
     - The forwarded clock's gate led the result bus registers by 0.336 ns in the flow's
       view, against 0.563 ns in release 1.0. At global route the fast corner's setup at
       the result pins fell from 0.391 to 0.341 ns, so a pixel clock high time over about
       5.34 ns would fail it.
     - minor
     - Run c3 confirmed it at sign-off: hold at the pins 0.163 ns at the slow corner against
       0.287 ns in release 1.0. The cause was not the tap alone: two result bus clock
       inverters hung on a tree net 700 um away, detailed routing put 11 antenna diodes on
       it, and the ECO's fanout split put a buffer (0.214 ns) ahead of the gate and 605
       registers (runs/result_bus_1_1.rst). Far sinks now take their net through a buffer of
       their own, each inverter is placed for its own register, and the tree stage places the
       gate's tap by single-corner timing of the result pins at both corners (commit bb064bf).
     - sign-off's slack of the clean run rel11 (the result pins, every mode and corner): setup
       1.067 / 0.591 / 0.346 ns, hold 0.398 / 1.532 / 2.171 ns (slow / typical / fast); closed
   * - 22
     - The floorplan check's new band section had not been seen to fail, and it counted
       every flop in the band's box (923) rather than the pixel clock's registers.
     - minor
     - It counts the registers on the ``pix_clk`` pad's net, and it fails on a database
       with a placement blockage over the tap's place (``FAIL: the band's tap place
       (2558.5, 1084.1) um lies in a placement blockage``).
     - ``make ci-flow`` (check_floorplan), and its failing run in runs/clock_tree_1_1.rst
   * - 23
     - The tree stage printed its sizing summary with a lookup that stops the stage when
       no leaf falls into one of the two size classes, a legal outcome.
     - minor
     - Missing classes count as zero.
     - reading of flow/cts_post.tcl; not exercised, since both classes occur

ECO 1 review
------------

The cloud cover change was reviewed from the change request, the Satuna-CSE interface and the
ECO 1 section of the specification alone, by working cases through them. The review read no
RTL, model or testbench. Six findings follow. The cases that showed no fault were the first
frame after reset, ``rst_n`` in mid-frame, a summary dropped on a full FIFO under
``rec_hold``, the saturation at 64 x 65,535 - 1, 64 x 65,535 and 64 x 65,535 + 1 cloud pixels,
the frame marker's own pixel, a frame without cloud and a pixel that is both cloud and
shadow.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A soft reset in mid-frame. The interface did not say whether SOFT_RESET counts as a
       reset of the pixel domain for the summary, so the next frame marker could bring no
       summary, a summary with the cover of the pixels before the reset, or one with cover 0.
     - serious
     - SOFT_RESET resets ``res_tx`` with the rest of the pipeline, as in release 1.1. The
       interface (Records) now says that either reset clears the count and that a frame cut
       by it brings no summary, and the specification names the resets.
     - top-level run ``cover`` (a soft reset and an ``rst_n`` in mid-frame, then the first
       frames), unit run ``reset``
   * - E2
     - The summary's two words are written two cycles apart. A frame marker on the edge of
       the first write, or between the two, reloaded ``summary_cover``, so the second word
       carried the next frame's cover: number of frame A with the cover of frame B.
     - serious
     - ``written_cover`` takes the cover when the first word is written, and the second word
       carries it. The interface says that both words always describe one frame.
     - unit run ``marker_between``, which fails on the RTL without ``written_cover``
       (``summary 4009a500 00000001, expected 4009a500 00000000``)
   * - E3
     - With three frame markers before a summary's first write, "the frame that the second
       marker ended" named frame B, while the logic sends frame C.
     - minor
     - The interface names the frame that the last of the markers ended, as release 1.1
       does for the frame number.
     - unit run ``close_markers``
   * - E4
     - The specification gave 1.1 hours of lines to the saturation. 64 x 65,535 pixels take
       2,048 lines, 125.8 ms at one pixel every 30 ns.
     - editorial
     - Corrected. The review also noted that the cover of a 4,096-line frame saturates at half
       cloud, so it cannot tell half cloud from full cloud there. The divisor of 64 is the
       change request's, so it stays, and the note is passed on with the release.
     - unit run ``saturation``
   * - E5
     - An ``smp_frame`` without ``smp_line`` sets MARKER_ERROR. The interface did not say
       whether it starts a frame, and the two readings give one summary or two.
     - minor
     - It starts no frame (``smp_rx`` takes a frame marker only with ``smp_line``), and the
       interface now says that the count goes on across it.
     - top-level run ``markers``
   * - E6
     - The specification did not order the frame marker's load of ``cloud_pixels`` against
       the hold at saturation. After a saturated frame, the next frame's cover would be 0 or
       65,535.
     - editorial
     - The load takes priority, as the RTL has it, and the specification and the interface
       say so.
     - unit runs ``after_saturation`` (the frame after a held count gives its own cover) and
       ``marker_held`` (a marker on the held count, with its pixel cloud and clear); each
       fails on an RTL where the hold wins

Spare cells review
------------------

The spare cells of release 1.3 were reviewed from the specification's sections Spare cells and
Floorplan and the Satuna-CSE interface alone, with the kit's Liberty and LEF to check
figures, by working ECO cases through them. The review also ran OpenROAD on a small design of
its own with a tied spare flip-flop: the tree builder and scan stitching left it alone, and
OpenROAD refused to reconnect a pin of a ``dont_touch`` cell (ODB-0369, ODB-0370). The tie
fanout, the cell sizes, the wire load between islands, the island's fit in three rows and the
grid pitch held.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An ECO takes input A of a spare NAND2 off its tie net. The spare check wants every
       input on its tie net and every output open, so it fails on that ECO's database and on
       every later one, or is skipped and then checks no spare at all.
     - serious
     - The ECO writes the list of the spares that it used, and the check holds those to
       master, place, orientation and status alone, and every other spare to the full rule.
     - the check's run in CI on a copy with one spare's input taken off its tie net, which
       passes with that spare in the used list and fails without it
   * - S2
     - A new register on a spare flip-flop feeds ``rec_fifo``'s A_DIN through the island's
       MUX2. A_DIN needs 0.93 to 1.05 ns of hold at the slow corner, and the path gives about
       0.55 ns. The island's buffers and inverters add at most 0.41 ns, so the flow's hold
       repair would add delay cells, and antenna repair diodes, both in the base layers.
     - serious
     - Each island holds one ``sg13g2_dlygate4sd3_1`` (about 0.64 ns at slow). An ECO on this
       base runs no repair that adds cells, mends antennas in the metal layers, and its
       sign-off keeps placement frozen against the base's final database with no exception.
     - the spare check on the final database of each release 1.3 run (each island holds its
       delay cell); the frozen check of the first ECO that uses the spares (not run yet)
   * - S3
     - A register-file fix puts a control bit on a spare flip-flop tied to "the pixel
       domain's reset net". If that is the pipeline's reset, SOFT_RESET clears a bit that the
       interface keeps across it. The section named one net where the chip has three.
     - serious
     - The section names ``rst_chip_n``, ``rst_pipe_n`` and ``rst_spi_n``, which logic uses
       each, and says that the new register takes the reset of its neighbours.
     - sign-off's equivalence of the first ECO that uses the spares, which compares each
       register's reset with the patched RTL, and a soft reset in mid-traffic in its
       testbench (not run yet)
   * - S4
     - The ECO disconnects a spare's input from its tie net, but the spare and the net carry
       ``dont_touch``, and OpenROAD refuses (ODB-0370, ODB-0369).
     - minor
     - The ECO clears ``dont_touch`` on exactly the spares and nets that it uses.
     - the first ECO that uses the spares
   * - S5
     - "The nearest tree net above the leaves" may lie below a clock gate, on the rising
       edge for a register that must launch on the falling edge (result bus), or on the pixel
       clock for an SPI shifter fix.
     - minor
     - The ECO takes a net of the same clock, edge and clock gate as the logic that the new
       register joins, with an ``sg13g2_inv_4`` leaf for a falling-edge register.
     - sign-off's equivalence and the result bus timing of that ECO
   * - S6
     - The middle-row grid place of column 7 falls about 5 um from ``proj_table``'s west
       edge, inside the macro halo, where the labeler control island also lies.
     - minor
     - The flow moves a place that meets a macro or its halo to the nearest free place and
       prints it, with the measured count and largest distance.
     - the flow's island table of run r13a (runs/release_1_3.rst)
   * - S7
     - 952 spares and 280 ties are 2.53% of 48,700 logic cells, not about 2%.
     - editorial
     - The section gives the spares' share (2.1% after S2) and the share with the ties.
     - none needed
   * - S8
     - After an ECO that clocks a spare flip-flop, that register is outside the chains,
       while the section said that every register is in one.
     - minor
     - The section says that a used spare flip-flop stays out of the chains and that the
       ECO's list names it.
     - scan-shift on that ECO's netlist
