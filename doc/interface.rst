Satuna-CSE interface
====================

This document specifies what is seen at the chip's ports and registers. It is the
reference for the testbench and for the board that carries the chip. Times are at the
pins. Bit 0 is the least significant bit of every field.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 72

   * - Port
     - Dir
     - Pad
     - Function
   * - ``pix_clk``
     - in
     - IOPadIn
     - Pixel clock, 100 MHz, forwarded by the front end. Every register except the SPI
       shifter is clocked by it.
   * - ``rst_n``
     - in
     - IOPadIn
     - Chip reset, active low, asynchronous assertion. Released on chip through a
       two-flop synchronizer.
   * - ``smp_data[23:0]``
     - in
     - IOPadIn
     - Two 12-bit samples a cycle. Bits 11:0 carry the even band, bits 23:12 the odd band.
   * - ``smp_valid``
     - in
     - IOPadIn
     - The cycle carries two samples.
   * - ``smp_line``
     - in
     - IOPadIn
     - First sample cycle of a line.
   * - ``smp_frame``
     - in
     - IOPadIn
     - First sample cycle of a frame. Asserted together with ``smp_line``.
   * - ``rec_hold``
     - in
     - IOPadIn
     - Record hold from the payload computer, asynchronous. While it is high (after a
       two-flop synchronizer) no record byte is sent.
   * - ``res_data[7:0]``
     - out
     - IOPadOut16mA
     - Result byte.
   * - ``res_valid``
     - out
     - IOPadOut16mA
     - The cycle carries a result byte.
   * - ``res_kind``
     - out
     - IOPadOut16mA
     - With ``res_valid`` high: 0 for a mask byte, 1 for a record byte. With
       ``res_valid`` low: 1 marks a marker cycle, and ``res_data`` holds the marker code.
   * - ``res_clk``
     - out
     - IOPadOut16mA
     - Forwarded clock of the result bus. The receiver samples on its rising edge.
   * - ``spi_sclk``
     - in
     - IOPadIn
     - SPI clock, 10 MHz at most, mode 0. Runs only while ``spi_cs_n`` is low.
   * - ``spi_cs_n``
     - in
     - IOPadIn
     - SPI select, active low. While it is high the SPI shifter is held in reset.
   * - ``spi_mosi``
     - in
     - IOPadIn
     - SPI data in, sampled on the rising edge of ``spi_sclk``.
   * - ``spi_miso``
     - out
     - IOPadOut30mA
     - SPI data out, launched on the rising edge of ``spi_sclk`` (see SPI frame).
   * - ``test_mode``
     - in
     - IOPadIn
     - 0 in operation. 1 selects scan: every register runs on ``pix_clk`` and the
       synchronized resets are bypassed.
   * - ``scan_en``
     - in
     - IOPadIn
     - Scan shift enable, with ``test_mode`` high.
   * - ``scan_in[1:0]``
     - in
     - IOPadIn
     - Scan chain inputs.
   * - ``scan_out[1:0]``
     - out
     - IOPadOut16mA
     - Scan chain outputs.
   * - ``mbist_en``
     - in
     - IOPadIn
     - Memory BIST run from the tester, asynchronous. Rising (after a two-flop
       synchronizer) starts a run of every SRAM, low clears the result.
   * - ``mbist_done``
     - out
     - IOPadOut16mA
     - The BIST run has finished.
   * - ``mbist_fail``
     - out
     - IOPadOut16mA
     - The finished run found a mismatch. Valid while ``mbist_done`` is high.

Sample bus
----------

A pixel is three consecutive valid cycles that carry bands 0 and 1, 2 and 3, then 4 and 5.
Band 5 is the thermal band. ``smp_valid`` may drop between cycles, and the receiver counts
only valid cycles. A line is the run of pixels from one ``smp_line`` cycle to the next and
holds at most 2,048 pixels (x = 0 to 2,047). A frame holds at most 4,096 lines (y = 0 to
4,095). In operation every line has 2,048 pixels and lines follow each other with no gap,
so a line takes 6,144 cycles. A shorter line of L pixels is accepted, and its missing pixels
are taken as clear for labeling. The labeler steps through them, three cycles each, after
the next line starts, while the first pixels of that line wait in its four-entry input
queue. Pixels 1 to 3 of the next line may therefore follow at the normal spacing, and its
pixel 4 must come no earlier than 3 x (2,048 - L) + 12 cycles after its pixel 0, which is a
pause of 3 x (2,048 - L) cycles before pixel 4. A pixel 4 that comes k cycles earlier
(k up to 11) still fits in the queue, but the labeler then trails the bus by k cycles until
the bus pauses, and the next short line needs k cycles more. A line that breaks this rule
sets LINE_OVERRUN, and its components may be labeled wrongly.

After a reset of the pixel domain the receiver ignores the bus until the next ``smp_frame``
cycle. A marker error is flagged (status bit MARKER_ERROR) and the receiver realigns when
``smp_line`` arrives on a cycle that is not the first of a pixel, when ``smp_frame`` arrives
without ``smp_line``, or when a line carries more than 2,048 pixels. A partial pixel is then
dropped, and pixels beyond x = 2,047 are dropped. A ``smp_line`` on a cycle that is not the
first of a pixel starts a new line, or a new frame when ``smp_frame`` is also set. A frame
marker whose own pixel is dropped is counted (FRAME_COUNT and the frame numbers of the
summaries) but starts no frame, so its line and the lines after it belong to the frame before
it and go on with its line numbers. After a reset there is no frame before, so these lines
belong to no frame: their mask bytes are sent after 0x01 markers, and they make no record and
no summary.

Calibration and tests
---------------------

Each band b is calibrated to reflectance

``refl[b] = clamp(((sample[b] * GAIN[b]) >> 12) + OFFSET[b], 0, 65535)``

with ``GAIN`` unsigned (1.0 is 0x1000) and ``OFFSET`` signed. The brightness temperature
``bt`` is the 16-bit entry of the 256-entry LUT at the top eight bits of the raw thermal
sample (``sample[5][11:4]``).

Each ratio-test unit u runs three tests. Test t compares ``a * X >= b * Y``, signed, with
``a`` and ``b`` the unsigned bytes of TEST_COEF, and X and Y operands chosen by the bytes of
TEST_SEL:

.. list-table::
   :header-rows: 1

   * - sel[7:6]
     - operand
   * - 0
     - v[A]
   * - 1
     - v[A] + v[B]
   * - 2
     - v[A] - v[B]
   * - 3
     - 4096

``A`` is sel[5:3] and ``B`` is sel[2:0]. v[0] to v[5] are the reflectances, v[6] is ``bt``
and v[7] is 0. The unit's flag is bit ``{r2, r1, r0}`` of its truth table, where ``rt`` is the
result of test t. A unit that is not enabled gives 0. The cloud bit of a pixel is the OR of
the flags of the enabled units routed to the cloud plane, and the shadow bit the OR of those
routed to the shadow plane. The class mask of a pixel is ``{shadow, cloud}``.

Result bus
----------

Every cycle of ``res_clk`` is one of:

.. list-table::
   :header-rows: 1

   * - res_valid
     - res_kind
     - meaning
   * - 0
     - 0
     - idle
   * - 0
     - 1
     - marker, code in ``res_data``
   * - 1
     - 0
     - mask byte
   * - 1
     - 1
     - record byte

A mask byte carries four pixels of one line, pixel 4k in bits 1:0 up to pixel 4k+3 in bits
7:6, each as ``{shadow, cloud}``. A line that ends within a byte pads it with zeros. Mask
bytes have priority and leave in pixel order. A mask byte is sampled by the receiver on the
``res_clk`` edge forwarded from the 14th rising edge of ``pix_clk`` after the one that
samples the last band pair of the byte's fourth pixel. ``res_clk`` lags ``pix_clk`` at the
pins by 4 to 9.5 ns, less than one period, so this is the 15th rising edge of ``res_clk``
after that ``pix_clk`` edge. A padded byte is sent when the next line starts, at the same
latency after that line's first pixel. A line's marker follows its first pixel at the same
latency, or one cycle later when a padded byte goes ahead of it.

.. list-table::
   :header-rows: 1

   * - code
     - marker
   * - 0x01
     - line start, sent before the first mask byte of a line and after every byte of the
       line before
   * - 0x03
     - frame start, sent in place of 0x01 before the first mask byte of a frame
   * - 0x80
     - pixel-domain reset, sent once after every reset of the pixel domain, before any
       record byte. The receiver discards a partly received record word.

Markers are made by the mask packer and are never held back by ``rec_hold`` or by a full
record FIFO. Record bytes fill the remaining cycles while the synchronized ``rec_hold`` is
low. A record is a sequence of 32-bit words, each sent as four bytes, least significant
byte first. ``rec_hold`` can pause a record between any two bytes.

Records
-------

The first word of every record holds its type in bits 31:28.

.. list-table::
   :header-rows: 1

   * - type
     - record
     - words
   * - 1
     - cloud component
     - 3
   * - 2
     - shadow component
     - 3
   * - 3
     - cloud and shadow match
     - 1
   * - 4
     - frame summary
     - 2

Component record:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:28
     - type
   * - 0
     - 27:16
     - id, counted from 0 in each frame and plane, one for each component that gets a
       record, wrapping after 4,095
   * - 0
     - 15:0
     - cloud-top temperature (lowest ``bt`` of the component), 0 for a shadow
   * - 1
     - 31:21
     - x_min
   * - 1
     - 20:10
     - x_max
   * - 1
     - 9:0
     - count[17:8]
   * - 2
     - 31:20
     - y_min
   * - 2
     - 19:8
     - y_max
   * - 2
     - 7:0
     - count[7:0]

``count`` is the number of pixels, saturating at 262,143. A component is the 8-connected set
of pixels of one plane within one frame. It closes when the scan of line y+1 has passed
x+1, where y is its last line and x its rightmost pixel on that line, or at the frame marker
for a component on the last line of a frame. Records of one plane leave in closure order.
The order between the planes is free. A component whose count is below the plane's
MIN_SIZE register gets no id, record, projection or search.

Match record: bits 27:16 hold the cloud id and bits 15:4 the shadow id of the same frame.

Frame summary, sent at each frame marker for the frame that ended (the first frame marker
after a reset of the pixel domain ends no frame and brings no summary): word 0 holds the type,
the frame number in bits 27:16 and the sticky status bits 7:0 in bits 15:8. Word 1 holds in
bits 31:16 the number of records dropped since the previous summary was written, saturating
at 65,535 (the records of a frame's last line close after its summary, so their drops count
in the next one), and in
bits 15:0 the frame's cloud cover: the number of the frame's pixels whose
class mask has the cloud bit set, divided by 64 and rounded down, saturating at 65,535. A
frame's pixels run from its frame marker, whose own pixel is the first, up to the next
frame marker. A frame marker that arrives while the count is held at saturation restarts
the count with the marker pixel's own cloud bit, and the hold does not keep it. A reset of
the pixel domain (``rst_n`` or SOFT_RESET) clears the count, so the pixels ahead of the
first frame marker after it belong to no frame, and a frame cut by it brings no summary.
Where further frame markers come before a summary's first word has been written, the
summary carries the frame number and the cover of the frame that the last of them ended.
Both words of a summary always describe the same frame. An ``smp_frame``
without ``smp_line`` is a marker error, which starts no frame, so the count goes on across
it, without the pixels that the receiver drops. Releases 1.0 and 1.1 send 0 in bits 15:0.

A record that does not fit whole in the 512-word record FIFO is dropped and counted, and
RECORD_DROP is set. Its id is used all the same. A component record that the shadow match
cannot hold because the one before it in its plane is still waiting for the FIFO is dropped
and counted in the same way.

SPI frame
---------

A frame is 32 clocks of ``spi_sclk`` with ``spi_cs_n`` low, mode 0 (clock idle low, data
sampled on the rising edge). The master sends, most significant bit first:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 write, 0 read
   * - 30:24
     - register address
   * - 23:16
     - turnaround, ignored
   * - 15:0
     - write data, ignored in a read

The chip launches ``spi_miso`` on rising edges. The bit launched on rising edge k (counted
from 1) is sampled by the master on rising edge k+1. Read data bit 15 is launched on edge 16
and bit 0 on edge 31, and ``spi_miso`` is 0 otherwise. A write takes effect within 100 ns of
edge 32, and a write frame that ends before edge 32 does nothing. A read is made at edge 8,
so a read of LUT_DATA that is cut after edge 8 still advances LUT_ADDR, and one cut before
edge 8 does nothing. ``spi_cs_n`` must stay high for at
least 100 ns between frames. After ``rst_n`` is released the first frame may start after
100 ns.

Registers
---------

Registers are 16 bits wide. Unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - RO
     - 0x5C5E
     - Chip identifier.
   * - 0x01
     - CONTROL
     - W
     - 0
     - Bit 0 SOFT_RESET: writing 1 resets the pixel pipeline for one cycle. Bit 1
       CLEAR_STATUS: writing 1 clears STATUS and the counters 0x03 to 0x0B. Reads 0.
   * - 0x02
     - STATUS
     - RO
     - 0
     - Sticky: bit 0 MARKER_ERROR, 1 LINE_OVERRUN, 2 CLOUD_LABEL_OVERFLOW,
       3 SHADOW_LABEL_OVERFLOW, 4 QUEUE_DROP, 5 TABLE_DROP, 6 RECORD_DROP. Live: bit 8
       MBIST_DONE, bit 9 MBIST_FAIL.
   * - 0x03
     - LINE_CYCLES_MAX
     - RO
     - 0
     - Largest number of table cycles that one line's labeling work needed.
   * - 0x04
     - LABELS_CLOUD_MAX
     - RO
     - 0
     - Largest number of cloud labels in use at once. The overflow label is not counted, so
       the largest value is 1,023.
   * - 0x05
     - LABELS_SHADOW_MAX
     - RO
     - 0
     - Largest number of shadow labels in use at once. The overflow label is not counted, so
       the largest value is 1,023.
   * - 0x06
     - RECORDS_DROPPED
     - RO
     - 0
     - Records dropped, saturating.
   * - 0x07
     - FRAME_COUNT
     - RO
     - 0
     - Frame markers received.
   * - 0x08
     - LINE_Y
     - RO
     - 0
     - Line of the last labeled pixel.
   * - 0x09
     - MATCH_COUNT
     - RO
     - 0
     - Match records made, saturating.
   * - 0x0A
     - QUEUE_DROPS
     - RO
     - 0
     - Closed components that lost their search because the line's queue was full or still
       busy, saturating.
   * - 0x0B
     - TABLE_DROPS
     - RO
     - 0
     - Inserts refused by a full projection table, saturating.
   * - 0x10
     - LUT_ADDR
     - RW
     - 0
     - LUT index, bits 7:0.
   * - 0x11
     - LUT_DATA
     - RW
     - --
     - A write stores the entry at LUT_ADDR, a read returns it. Both then increment
       LUT_ADDR.
   * - 0x12
     - MIN_SIZE_CLOUD
     - RW
     - 1
     - Smallest cloud count that gets a record.
   * - 0x13
     - MIN_SIZE_SHADOW
     - RW
     - 1
     - Smallest shadow count that gets a record.
   * - 0x14
     - T_SURFACE
     - RW
     - 0
     - Surface brightness temperature, in ``bt`` units.
   * - 0x15
     - LAPSE
     - RW
     - 0
     - Height in pixels per ``bt`` unit, unsigned, 8 fraction bits.
   * - 0x16
     - SUN_X
     - RW
     - 0
     - Shadow offset in x per pixel of height, signed, 12 fraction bits.
   * - 0x17
     - SUN_Y
     - RW
     - 0
     - Shadow offset in y per pixel of height, signed, 12 fraction bits.
   * - 0x18
     - TOLERANCE
     - RW
     - 0x0404
     - Match window: bits 7:0 in x, bits 15:8 in y, in pixels.
   * - 0x19
     - EXPIRY
     - RW
     - 64
     - Lines after which an unmatched projection or shadow is dropped from the table.
   * - 0x20 + b
     - GAIN[b]
     - RW
     - 0x1000
     - Gain of band b (0 to 5).
   * - 0x28 + b
     - OFFSET[b]
     - RW
     - 0
     - Offset of band b, signed.
   * - 0x40 + 8u
     - UNIT_CTRL[u]
     - RW
     - 0
     - Unit u (0 to NUM_UNITS-1): bits 7:0 truth table, bit 8 route (0 cloud, 1 shadow),
       bit 9 enable.
   * - 0x41 + 8u + 2t
     - TEST_SEL[u][t]
     - RW
     - 0
     - Test t (0 to 2): bits 7:0 select X, bits 15:8 select Y.
   * - 0x42 + 8u + 2t
     - TEST_COEF[u][t]
     - RW
     - 0
     - Test t: bits 7:0 ``a``, bits 15:8 ``b``.

Pin timing
----------

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - budget
   * - ``pix_clk``
     - its own rising edge
     - high time 4.61 to 5.34 ns, that is 5.0 ns less the smallest hold slack at the result
       pins to 5.0 ns plus the smallest setup slack there (released layout, release 1.2 run
       rel12: hold 0.397 ns at the slow corner, setup 0.347 ns at the fast corner)
   * - ``smp_*``
     - rising ``pix_clk`` at the pins
     - inputs valid from 4.5 ns after to 1.0 ns after the next edge
   * - ``res_data``, ``res_valid``, ``res_kind``
     - rising ``res_clk`` at the pins
     - setup 5.0 ns before, hold 1.0 ns after, into 10 pF
   * - ``spi_cs_n``, ``spi_mosi``
     - rising ``spi_sclk``
     - inputs valid from 40 ns after the previous rising edge
   * - ``spi_miso``
     - rising ``spi_sclk``
     - output valid 45 ns before the capturing edge, into 10 pF

Memory BIST overwrites every SRAM, the LUT included, so the LUT must be loaded again after
a BIST run.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` low
     - everything: registers, pipeline, labels, projections, record FIFO, SPI shifter
     - SRAM contents. The labeler, projection and FIFO memories are never read before
       they are written again. The LUT keeps its entries, which are undefined after
       power-up until written.
   * - SOFT_RESET
     - receiver, calibration, tests, labeler, shadow match and record FIFO, for one cycle
     - register file, LUT, STATUS and counters. Register access stays open.
   * - ``spi_cs_n`` high
     - SPI shifter and bit counter
     - a write already handed to the pixel domain, and every register
