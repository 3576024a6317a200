odp_slice interface
===================

This is what is seen at the ports and registers of ``odp_slice``. The internal
structure is in the slice specification (doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``pclk``, ``oclk``, ``mclk``, ``rclk``
     - 1
     - in
     -
     - functional clocks
   * - ``scan_clk``
     - 1
     - in
     -
     - test clock
   * - ``pclk_rst_n``, ``oclk_rst_n``, ``mclk_rst_n``, ``rclk_rst_n``
     - 1
     - in
     - asynchronous
     - domain resets, asserted low
   * - ``pix_valid``
     - 1
     - in
     - pclk
     - a pixel is present
   * - ``pix_rgb``
     - 30
     - in
     - pclk
     - R in [29:20], G in [19:10], B in [9:0]
   * - ``pix_line_start``
     - 1
     - in
     - pclk
     - with the first pixel of each line
   * - ``pix_frame_start``
     - 1
     - in
     - pclk
     - with the first pixel of each frame, together with ``pix_line_start``
   * - ``drv_valid``
     - 1
     - out
     - oclk
     - a drive word is present
   * - ``drv_ready``
     - 1
     - in
     - oclk
     - the transmitter takes the word
   * - ``drv_data``
     - 40
     - out
     - oclk
     - back drive in [39:30], front R, G and B drives in [29:20], [19:10],
       [9:0]
   * - ``drv_line_start``
     - 1
     - out
     - oclk
     - with the first word of each row
   * - ``drv_frame_start``
     - 1
     - out
     - oclk
     - with the first word of row 0
   * - ``rd_valid``, ``rd_ready``
     - 1
     - in, out
     - mclk
     - state read stream handshake
   * - ``rd_data``
     - 64
     - in
     - mclk
     - one coded state word (four pixels)
   * - ``rd_first``
     - 1
     - in
     - mclk
     - with the first word of a frame
   * - ``wr_valid``, ``wr_ready``
     - 1
     - out, in
     - mclk
     - state write stream handshake
   * - ``wr_data``
     - 64
     - out
     - mclk
     - one coded state word
   * - ``wr_first``
     - 1
     - out
     - mclk
     - with the first word of a frame
   * - ``reg_req``
     - 1
     - in
     - rclk
     - access request, held until ``reg_ack``
   * - ``reg_write``
     - 1
     - in
     - rclk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - rclk
     - register address
   * - ``reg_wdata``
     - 16
     - in
     - rclk
     - write data
   * - ``reg_ack``
     - 1
     - out
     - rclk
     - one-cycle pulse that ends the access
   * - ``reg_rdata``
     - 16
     - out
     - rclk
     - read data, valid with ``reg_ack``
   * - ``reg_err``
     - 1
     - out
     - rclk
     - with ``reg_ack``: the access failed and changed nothing
   * - ``reg_irq``
     - 1
     - out
     - rclk
     - interrupt, a level
   * - ``scan_mode``, ``scan_en``
     - 1
     - in
     - scan_clk
     - test mode and shift enable, 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - scan_clk
     - chain inputs and outputs

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the slice, func mode
   * - ``pix_``
     - input 3.3 ns
   * - ``drv_``
     - input and output 2.6 ns
   * - ``rd_``, ``wr_``
     - input and output 5.0 ns
   * - ``reg_``
     - input and output 18 ns
   * - every port, shift mode
     - input and output 16 ns against ``scan_clk``

Budgets count from the mean clock arrival at the port registers.

Pixel input
-----------

A line is ``4 x LINE_GROUPS`` pixels on consecutive cycles with ``pix_valid``
high, the first marked by ``pix_line_start``. The port has no ready: the slice
takes a pixel in every cycle. Lines may follow each other with no gap, but the
drive-word contract below needs at least 16 cycles between the last pixel of a
line and the next line start. A frame has ``FRAME_ROWS`` lines, and the next
``pix_frame_start`` must come after the flush line has ended. The flush line
starts one measured line period (the cycles between the last two line starts)
after the last line start, or when the last line is complete if that is later,
and lasts ``4 x LINE_GROUPS`` cycles.

``FRAME_ROWS`` and ``LINE_GROUPS`` may change between frames. Like the other
window-held registers, a new value lands in the blanking window. The slice takes
the geometry at each ``pix_frame_start``, and the frame keeps it to its end, so a
value that lands during input line 0 applies from the next frame. The write must
therefore be acknowledged before the ``pix_frame_start`` of the first frame in
the new geometry.

A line start inside a line, or a gap in ``pix_valid`` within a line, sets the
sticky status ``LINE_ERR``. The line that was cut short is completed with its
last pixel to ``4 x LINE_GROUPS`` pixels, and the row solved during it has all
its words. Pixels after a line's ``4 x LINE_GROUPS`` pixels and before the next
line start, and pixels that resume after a gap without a line start, are
ignored and set no ``LINE_ERR``. The completion takes one cycle a pixel, so a
line start that comes before it ends waits, with the pixels behind it, in a
queue of 16 pixels. The new line is then taken whole from the queue, and it and
the lines after it are delayed until idle input cycles have made up the delay.
A line start that comes during the flush line waits in the same way.

A line that meets a full queue is cut after the pixels that the queue holds and
is completed like any other cut line. A line start that meets a full queue waits
with its own pixel until the queue has room, and the rest of its line is
ignored, so the line is completed with its first pixel. Line starts that come
while one waits are kept behind it, and each of their lines repeats the line
ahead of it. Lines after the ``FRAME_ROWS``-th of a frame are
ignored and set ``LINE_ERR``.

Pixels are ignored while the PCLK datapath is in reset and, after it, until the
next ``pix_frame_start``.

Drive words
-----------

Each solved pixel gives one drive word, in row order, ``4 x LINE_GROUPS`` words
a row. A word is transferred in a cycle with ``drv_valid`` and ``drv_ready``
high. ``drv_valid`` stays high, with the word unchanged, until it is taken.

The output FIFO holds at least 30 words. It absorbs the following, so that no
word is lost:

- ``drv_ready`` low for at most 8 OCLK cycles in total between two consecutive
  line starts, so that up to 16 low cycles can fall in a row across a line
  start;
- OCLK no more than 200 ppm slower than PCLK;
- at least 16 PCLK cycles between the last pixel of a line and the next line
  start.

Beyond that a word that meets a full FIFO is dropped, sets ``FIFO_OVERFLOW``,
and the words that follow keep their order. The latency from a pixel's arrival
at ``pix_`` to its word at ``drv_`` is at most one input line period plus 48
PCLK cycles, with ``drv_ready`` high.

After the PCLK datapath or the OCLK domain leaves reset, the first word sent
is the first word of a row 0, marked by ``drv_frame_start``.

State streams
-------------

Both streams move one 64-bit word in a cycle with valid and ready high. A frame
has ``FRAME_ROWS x LINE_GROUPS`` words in row order, the first marked by
``rd_first`` or ``wr_first``. Each word holds four pixels' codes, pixel *p* in
bits ``16p+15`` to ``16p`` with the back code on top, then R, G and B.

``rd_ready`` is low while the MCLK domain or the PCLK datapath is in reset,
until the other domain's release is seen, and after that until the first frame
start that the slice takes. It rises no earlier than the third MCLK edge after
the stream ports' MCLK sides leave reset. The slice then accepts words as its
fetch FIFO has room. Words before the first ``rd_first`` are discarded. The
read stream must deliver row *r* of a frame during input line *r*, or that row
uses settled state and ``FETCH_LATE`` is set. Words of a later row wait in the FIFO until
their row's input line, and row 0's words until the frame start, so an early
stream holds ``rd_ready`` low once the FIFO is full. Words that arrive after
their row's input line has ended are discarded. The last row's input line ends
at the start of the flush line.

The slice counts the read stream in frames of ``FRAME_ROWS x LINE_GROUPS``
words and gives each stream frame to one frame of the video. A frame is being
fetched from the flush line of the frame before it until its own flush line.

- A stream frame that begins right after the last word of the previous one goes
  to the frame after the previous one's, whether it arrives early or late, but
  to no frame earlier than the one before the frame being fetched.
- A stream frame that begins with the first ``rd_first`` after a reset, or with
  an ``rd_first`` that cuts the previous stream frame short, goes to the frame
  being fetched when it begins, or to the next frame if it begins from the
  start of the last input line of the frame being fetched on.

A stream frame begins at the MCLK edge that transfers its ``rd_first`` at the
``rd_`` port, and it keeps its frame however long its words then wait in the
fetch FIFO. For the second rule the last input line starts at the eighth PCLK
edge after the one that takes its ``pix_line_start``, later if the line waited
in the line queue, and this moment reaches MCLK through a two-flop
synchronizer. An ``rd_first`` transferred at one of the first two MCLK edges
after it still goes to the frame being fetched, and one transferred from the
fourth MCLK edge on goes to the next frame. At the third edge it can go to
either.

A stream frame given to the frame before the one being fetched is discarded
whole. A stream that arrives one frame late is therefore discarded, and so is a
restart that waits in the fetch FIFO behind early words of the next frame until
its own frame has passed. A stream frame that follows either without a break
serves the next frame.

``wr_valid`` is low under the same resets. Once high, it stays high, with the
word unchanged, until the word is taken, unless a reset of the MCLK domain or
the PCLK datapath drops it. The slice writes back every frame
that it solves with the MCLK domain ready from the frame start on. Ready means
that the stream ports' MCLK sides are out of reset too, which after a PCLK
datapath reset takes a few MCLK cycles beyond the PCLK release. A row's words
are offered from the solved-row marker that follows its solve, so the last row
of a frame leaves while row 0 of the next frame is solved. They must be taken
before the next marker, or the remaining words are dropped and ``WB_LATE`` is
set.

A frame is solved with fetched state only if every row of the previous frame was
written back in time, with no reset of the PCLK datapath or the MCLK domain in
between. Otherwise, and for each late row of the read stream, the previous
state is taken as settled.

The last rows of a frame are written back while the next frame is solved, so
each row decides at the start of its solve whether it uses fetched state. Row
*r* is solved from 7 PCLK cycles after the start of input line *r+1* (the flush
line for the last row), later if that line waited in the line queue. It uses
fetched state only if its frame does and row *r* of the previous frame was
complete in the write FIFO 2 PCLK cycles before that point. Words enter the FIFO
before they are offered on ``wr_``, so a row whose words were all taken by then
counts as written back, and a row with a late word never does. A row that reads
a row still being written back uses settled state, even if that row is written
back in time later.

A late row or an MCLK reset can also be reported after the next frame has
started. Fetched state is then turned off for the rest of the frame, and every
row whose solve starts 2 PCLK cycles after the report or later uses settled
state. A late row is reported 29 PCLK cycles after the start of the line that
carries the solved-row marker two rows after it (slice specification, Rows and
lines), at two solver iterations and 7 cycles later for each further iteration.
An MCLK reset is reported as soon as PCLK sees it.

A geometry change between frames does not reach the frame before it. Every row
of that frame keeps the ``LINE_GROUPS`` words, and the frame keeps the
``FRAME_ROWS`` rows, that it was solved with. This includes its last row, which
is written back after the change has landed. The next frame reads and writes its
words in the new geometry.

Register port
-------------

An access starts with ``reg_req`` high and ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable. It ends in the cycle in which the slice pulses
``reg_ack`` for one cycle, with ``reg_rdata`` for a read and ``reg_err`` if the
access failed. ``reg_req`` high in the cycle after ``reg_ack`` starts a new
access. Accesses are served one at a time, in order. No access is accepted
while the RCLK domain is in reset. An access in the first cycle after the RCLK
domain leaves reset is served normally.

Registers 0x00 to 0x0F are in RCLK and answer within three RCLK cycles. The
others are in PCLK and pass the register handshake. An access ends with
``reg_err``, changing nothing, when:

- the address is not in the map below;
- it writes a read-only register;
- it reaches PCLK while the PCLK datapath is in reset, lost, or not yet
  released at both ends of the handshake;
- it reaches PCLK while an earlier access that timed out is still pending;
- PCLK does not answer within ``TIMEOUT x 64`` RCLK cycles.

A timed-out access stays pending: its write still lands when PCLK answers, and
``ACCESS_TIMEOUT`` is set.

Writes to the tables and to registers 0x10 to 0x17 wait for the blanking
window (slice specification, Response tables and the blanking window) and are
acknowledged when they land, so each lands entirely before or after a frame's
solve. Other PCLK accesses are acknowledged within eight RCLK cycles.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - clock
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - rclk
     - read
     - 0x0D55
     - [15:4] device, 0x0D5; [3:0] ``REVISION``
   * - 0x01
     - ``STATUS``
     - rclk
     - read, write 1 to clear
     - 0
     - [0] ``PCLK_LOST``, [1] ``MCLK_LOST``, [2] ``ACCESS_TIMEOUT``, [3]
       ``PCLK_RESTARTED``, [4] ``MCLK_RESTARTED`` (sticky); [8]
       ``PCLK_READY``, [9] ``MCLK_READY``, [10] ``PCLK_ERROR`` (live, read
       only)
   * - 0x02
     - ``IRQ_ENABLE``
     - rclk
     - read, write
     - 0
     - [3:0] enable ``reg_irq`` for ``STATUS`` bits 0, 1, 2 and 10; [5:4]
       for ``STATUS`` bits 3 and 4
   * - 0x03
     - ``TIMEOUT``
     - rclk
     - read, write
     - 8192
     - [15:0] PCLK access timeout in units of 64 RCLK cycles; 0 acts as 1
   * - 0x10
     - ``FRAME_ROWS``
     - pclk
     - read, write (window)
     - 2160
     - [11:0] lines a frame, 2 to 2160
   * - 0x11
     - ``LINE_GROUPS``
     - pclk
     - read, write (window)
     - 240
     - [7:0] groups of four pixels a line, 2 to 240
   * - 0x12
     - ``BACK_MIN``
     - pclk
     - read, write (window)
     - 0
     - [9:0] lowest back drive
   * - 0x13
     - ``BACK_MAX``
     - pclk
     - read, write (window)
     - 1023
     - [9:0] highest back drive
   * - 0x14
     - ``FRONT_MIN``
     - pclk
     - read, write (window)
     - 0
     - [9:0] lowest front drive
   * - 0x15
     - ``FRONT_MAX``
     - pclk
     - read, write (window)
     - 1023
     - [9:0] highest front drive
   * - 0x16
     - ``GAIN_BACK``
     - pclk
     - read, write (window)
     - 64
     - [7:0] back correction gain, 64 is one
   * - 0x17
     - ``GAIN_FRONT``
     - pclk
     - read, write (window)
     - 64
     - [7:0] front correction gain, 64 is one
   * - 0x20
     - ``PSTATUS``
     - pclk
     - read, write 1 to clear
     - 0
     - [0] ``FETCH_LATE``, [1] ``WB_LATE``, [2] ``FIFO_OVERFLOW``, [3]
       ``LINE_ERR`` (sticky); [8] blanking window open, [9] writeback on, [10]
       fetched state in use (live, read only). ``FETCH_LATE`` is set only in a
       frame that uses fetched state. [9] and [10] are the current frame's
       decisions, taken at each frame start and cleared as soon as the frame
       stops being written back or using fetched state
   * - 0x40 to 0x5F
     - ``BACK_TABLE``
     - pclk
     - read, write (window)
     - 128
     - [7:0] back response fraction, entry ``addr - 0x40``
   * - 0x60 to 0x7F
     - ``FRONT_TABLE``
     - pclk
     - read, write (window)
     - 128
     - [7:0] front response fraction, entry ``addr - 0x60``

``REVISION`` counts the layouts of the slice. Each bit comes from a tie cell,
with a tie cell of the other rail beside it, so that a later revision made on
metal alone can give any bit either value. This specification describes
revision 5, whose map is above.

.. list-table::
   :header-rows: 1

   * - revision
     - layout
     - ``ID``
     - differences
   * - 1
     - release 1.4
     - 0x0D51
     - ``STATUS`` bits 3 and 4 and ``IRQ_ENABLE`` bits 5 and 4 are unused
   * - 2
     - release 1.4 changed on metal alone
     - 0x0D52
     - restart status in ``STATUS`` bits 3 and 4, with their enables
   * - 3
     - new layout
     - 0x0D53
     - register map as revision 2
   * - 4
     - new layout
     - 0x0D54
     - register map as revision 2
   * - 5
     - new layout
     - 0x0D55
     - register map as revision 2

Unused bits read 0 and ignore writes. Registers 0x10 to 0x7F keep their values
through a PCLK loss and through ``rclk_rst_n``; only ``pclk_rst_n`` resets them.
``PSTATUS`` is cleared by any PCLK datapath reset. A write to ``PSTATUS`` is not
held for the window.

``reg_irq`` is high while any ``STATUS`` bit 0, 1, 2, 3, 4 or 10 is set with
its enable. ``PCLK_ERROR`` is the OR of the sticky ``PSTATUS`` bits, seen
through a synchronizer.

Restart status
--------------

``PCLK_RESTARTED`` is set each time the PCLK datapath is released from reset
after a PCLK loss, and ``MCLK_RESTARTED`` each time the MCLK domain is released
after an MCLK loss. A loss sets ``PCLK_LOST`` or ``MCLK_LOST`` when it is
detected, and the restart bit follows at the release (slice specification,
section Restart). Software that reads both bits set therefore knows that the
domain runs again. Like the other sticky bits, each is cleared by a write of 1
and by ``rclk_rst_n``.

The release after power-on or after a port reset does not set either bit, so
both read 0 after reset whatever order the resets are released in. Each domain
remembers a detected loss in its own clock domain from the clock's first edge
after the loss until the release that follows. ``pclk_rst_n`` or ``mclk_rst_n``
clears that memory, so a port reset that ends after the clock has returned
leaves the next release unreported. A port reset that ends while the clock is
still stopped does not, because the loss flag is taken when the clock returns.

A release is an event of the PCLK or MCLK side and is reported even when RCLK is
stopped at that moment. The bit is then set at the third rising RCLK edge after
RCLK returns. A release that reaches the RCLK side while the RCLK domain is in
reset is not reported.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a window-held write while the window is closed
     - ``reg_ack`` comes when the window opens; the port serves nothing else
       meanwhile
   * - a window-held write issued as the window closes
     - lands either before input line 1 or after the frame's last row, never
       within the frame's solve
   * - a ``FRAME_ROWS`` or ``LINE_GROUPS`` write that lands while the last row
       of the previous frame waits to be written back
     - that row leaves with the previous frame's ``LINE_GROUPS`` words, and
       the new geometry applies from input line 0 of the next frame
   * - a second PCLK access after a timeout, first one still pending
     - ``reg_err``; the first access's payload is unchanged
   * - a PCLK status read while PCLK is lost or its datapath is in reset
     - ``reg_err``
   * - a PCLK loss with an access pending in the handshake
     - the access ends with ``reg_err`` (or has already timed out); the
       handshake's PCLK end is reset and its RCLK end withdraws the request,
       so a pending write does not land
   * - ``rclk_rst_n`` while a window-held write waits
     - the access ends without ``reg_ack``, and the write still lands in the
       next window, because the PCLK registers are not on ``rclk_rst_n``
   * - ``PCLK_LOST`` set by a loss while software writes 1 to clear it
     - the bit stays set; setting wins
   * - ``PCLK_RESTARTED`` or ``MCLK_RESTARTED`` set by a release in the RCLK
       cycle of a write 1 to clear
     - the bit stays set; setting wins
   * - a release while RCLK is stopped
     - the restart bit is set soon after RCLK returns (section Restart
       status), and ``reg_irq`` follows if the bit is enabled
   * - a stop too short to be detected
     - no loss and no restart is reported, and nothing is reset
   * - two losses with one release (the clock returns and stops again within
       the release count)
     - the loss bit is set by each loss, the restart bit once, at the release
   * - a ``PSTATUS`` event in the cycle of a write 1 to clear
     - the bit stays set; setting wins
   * - an access in the first cycle after a domain leaves reset
     - served normally for an RCLK register; a PCLK register is served from
       the RCLK cycle in which ``PCLK_READY`` reads 1, at most three RCLK
       cycles after the PCLK datapath's release, and an access before that
       cycle ends with ``reg_err``
   * - ``rd_first`` inside a row being filled
     - a new stream frame starts at row 0 of the frame being fetched when the
       ``rd_first`` was transferred, or of the next frame from that frame's
       last input line on (section State streams); the words already written
       into the row are discarded
   * - a fetch row not complete at its swap
     - that row uses settled state; ``FETCH_LATE``
   * - an MCLK reset within a frame
     - writeback stops until the first frame start after the MCLK domain's
       release; settled state until the frame after the first full writeback
