Front end
=========

The front end turns the sample bus into one tested pixel every three cycles. The receiver
(``smp_rx``) registers the bus at the pads and hands on band pairs with their coordinates,
calibration (``calib``) converts each pair to reflectance and looks up the brightness
temperature, and the test array (``test_array``) runs the ratio tests and gives the cloud and
shadow bits of the pixel. All three run on ``pix_clk`` and are reset by the pixel-domain
reset, which a soft reset also asserts for one cycle. What the ports and registers show is
defined in the Satuna-CSE interface, sections Sample bus and Calibration and tests. This
section adds the internal streams, the latencies and the cases that the interface leaves to
the design.

Latency
-------

Cycles are counted from the rising edge of ``pix_clk`` that samples a bus cycle at the pads.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - bus cycle with bands 4 and 5 sampled into the port registers
     - 0
   * - ``pair_valid`` with ``pair_index`` = 2
     - 1
   * - ``cal_valid``
     - 5
   * - ``msk_valid``
     - 11

Each stream carries at most one pixel every three cycles, so ``cal_valid`` and
``msk_valid`` are never closer than three cycles. Every output of ``calib`` and of
``test_array`` is a register that is loaded only with its valid pulse and holds until the
next one. Reset clears the valid pulses and flags, and every output of the test array.

Receiver
--------

The port registers (``smp_data``, ``smp_valid``, ``smp_line``, ``smp_frame``) are the first
flip-flops after the input pads, with no logic in front of them. The receiver then looks
only at cycles whose registered ``smp_valid`` is high. Markers on a cycle without
``smp_valid`` are ignored.

The receiver keeps a pair counter (0, 1, 2), the pixel number ``x`` of the current line, the
line number ``y`` of the current frame and the count of frame markers. Each accepted valid
cycle leaves one cycle later as a band pair:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``pair_valid``
     - One accepted bus cycle, a one-cycle pulse
   * - ``pair_index``
     - 0, 1 or 2 for bands 0 and 1, 2 and 3, 4 and 5
   * - ``pair_data``
     - The bus word as received, odd band in bits 23:12
   * - ``pair_x``, ``pair_y``
     - Coordinates of the pixel, with every pair
   * - ``pair_line_start``
     - With pair 0 of the first pixel of a line
   * - ``pair_frame_start``
     - With pair 0 of the first pixel of a frame, together with ``pair_line_start``
   * - ``marker_error``
     - One-cycle pulse for each marker error
   * - ``frame_count``
     - Frame markers accepted since reset, 16 bits, wrapping

After reset the receiver ignores the bus until a valid cycle with both ``smp_frame`` and
``smp_line``. That cycle, like every accepted frame or line marker, is pair 0 of pixel 0. A
frame marker adds one to ``frame_count``, and its pixel's pairs carry ``y`` = 0. The line
number restarts at 0 only when pair 2 of that pixel is accepted, because a frame marker whose
pixel is dropped starts no frame and its line is numbered as the next line of the frame before.
A line marker without ``smp_frame`` adds one to ``y``, which wraps after 4,095 without a flag.
Every other valid cycle takes the next pair index, and pair 2 ends the pixel and advances
``x``.

The receiver flags a marker error and realigns in three cases:

.. list-table::
   :header-rows: 1

   * - Case
     - What the receiver does
   * - ``smp_line`` while the pair counter is not 0
     - Drops the partial pixel and starts the new line with this cycle as pair 0, or a new
       frame when ``smp_frame`` is also set
   * - ``smp_frame`` without ``smp_line``
     - Drops the partial pixel and ignores the bus until the next ``smp_line``
   * - a valid cycle after pixel 2,047 of a line
     - Ignores the bus until the next ``smp_line``

A dropped partial pixel has already sent pair 0, and perhaps pair 1, to calibration. Pair 2
is sent only after pairs 0 and 1 of the same pixel, so calibration needs no check of its
own and a partial pixel never leaves it. No error is flagged while the receiver waits for the
frame marker after a reset.

Calibration
-----------

Calibration has two multiply-add lanes, one for the even and one for the odd band of a pair.
Each lane takes three stages. Stage 1 multiplies the 12-bit sample by each byte of the band's
16-bit gain. Stage 2 adds the two partial products and keeps bits 27:12 of the full
product. Stage 3 adds the signed offset and clamps the result to 0 to 65,535, as the
interface states. Gain and offset are chosen by the pair index. The multiply is split
because a 12 x 16-bit product behind the gain select does not fit in one cycle at the slow
corner with margin for placement. The results of pairs 0 and 1 wait in an assembly register,
and three cycles after pair 2 the six reflectances, the brightness temperature and the
pixel's coordinates and flags are loaded into the output registers together with
``cal_valid``. The line and frame flags are taken from pair 0 and the coordinates from
pair 2. A pixel with the frame flag also carries bits 11:0 of ``frame_count`` from its
pair 0 as the frame's number (``cal_frame_number``, then ``msk_frame_number``), and the
result bus takes the summary's number from it. The receiver has counted the next frame
marker by the time a frame of under five pixels reaches the result bus, and it counts a
frame marker whose pixel is dropped, so only the marker pixel itself carries the number.

The thermal band indexes the LUT (instance ``bt_lut``, 256 x 16) with ``sample[5][11:4]``,
which is ``pair_data[23:16]`` of pair 2. The read is issued from stage 1, in the cycle after
pair 2 is on the pair bus, and its data is taken from the wrapper's read register two cycles
later.

LUT access
~~~~~~~~~~

The register file reaches the LUT through a request port:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``lut_req``
     - in
     - One-cycle request
   * - ``lut_we``, ``lut_addr``, ``lut_wdata``
     - in
     - Write or read, entry and data, held from the request until the acknowledge
   * - ``lut_ack``
     - out
     - One-cycle acknowledge
   * - ``lut_rdata``
     - out
     - Entry read, valid with ``lut_ack``

A request is stored, and it is served in the first cycle, from the next cycle on, in which
no pixel reads the LUT. A pixel reads it in the cycle after its pair 2 is on the pair bus.
Pair 2 arrives at most once in three cycles, so a request waits at most one cycle for its
turn. ``lut_ack`` follows two cycles after the access, with
the read data for a read. Only one request is outstanding at a time.

A pixel and a write to the same entry meet only in order, one cycle after the other. A pixel
whose pair 2 is on the pair bus in or after the cycle in which the write is served reads the
new entry, and a pixel whose pair 2 comes before that cycle reads the old one. A pixel never
sees a mix of the two. Seen from SPI, a pixel whose pair 2 arrives after ``lut_ack`` uses the
new entry.

The LUT keeps its contents through a soft reset. A memory BIST run overwrites it, so you must
load the LUT again after BIST.

Test array
----------

The test array holds ``NUM_UNITS`` ratio-test units, which share one sequencer. Each unit
runs test 0, 1 and 2 of a pixel in three consecutive cycles with one pair of multipliers.
A test takes three stages:

#. Operand stage: select v[A] and v[B] for X and for Y by the test's TEST_SEL bytes and form
   the 18-bit signed operands (a band, a sum, a difference, or 4096). The TEST_SEL bytes of
   each cycle are loaded into a register of the unit in the cycle before, and the test's
   TEST_COEF is registered beside the operands.
#. Product stage: multiply X by ``a`` and Y by ``b`` (9 x 18 bits, signed) into two 27-bit
   registers.
#. Compare stage: store the result of ``a * X >= b * Y``.

The three results then address the unit's truth table, and the flag of an enabled unit is
routed to the cloud or the shadow plane. The planes are the OR of their units' flags.

.. list-table::
   :header-rows: 1

   * - Cycle after ``cal_valid``
     - Operand stage
     - Product stage
     - Compare stage
   * - 0
     - test 0
     -
     -
   * - 1
     - test 1
     - test 0
     -
   * - 2
     - test 2
     - test 1
     - test 0
   * - 3
     -
     - test 2
     - test 1
   * - 4
     -
     -
     - test 2
   * - 5
     - flags, planes and output registers
     -
     -

A unit's configuration is seven registers (UNIT_CTRL, TEST_SEL and TEST_COEF for each
test), taken from the register file each cycle. A pixel that is being tested while its
unit's registers are written may use old and new values, so change the configuration
between frames.

Disabled units
~~~~~~~~~~~~~~

Every register of a unit runs on ``pix_clk``, and the flag is forced to 0 while the unit is
disabled. The units are not clock gated. A gated branch whose registers take data from the
ungated ones races in zero-delay simulation of the synthesized netlist, and the power that
gating would save is small beside the SRAMs. A unit that is enabled in mid-frame gives a
valid flag from the first pixel that enters the test array after the enabling write.
