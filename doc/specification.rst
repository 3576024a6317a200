Anorthite-ODP slice specification
=================================

Anorthite-ODP is a dual-cell overdrive predictor for the timing controller of a
stacked LCD pair: a monochrome back layer behind a color front layer. The
controller splits a 3840 x 2160, 60 Hz panel into four slices of 960 columns.
``odp_slice`` is one slice. It is hardened once in IHP SG13G2 and placed four
times.

For every pixel the slice derives a back-layer target from a 3 x 3 luminance
maximum, reads the previous frame's layer states from memory, solves for the
back and front drives that make the two layers' product meet the target one
frame ahead, writes the predicted states back to memory and sends a 40-bit drive
word to the panel transmitter. Throughput is one pixel per PCLK cycle.

The ports, the register map and the transfer rules are specified in the
interface specification (doc/interface.rst). The integration notes cover what
the chip around the slice must provide.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
     - stops
     - monitored in
   * - ``pclk``
     - video receiver
     - 7.27 ns (137.5 MHz)
     - 0.22 ns
     - source loss, mode change
     - OCLK
   * - ``oclk``
     - panel timing generator
     - 7.27 ns nominal
     - 0.22 ns
     - panel dark
     - none
   * - ``mclk``
     - DRAM controller fabric
     - 10.0 ns
     - 0.3 ns
     - self-refresh, retraining
     - OCLK
   * - ``rclk``
     - management controller
     - 40.0 ns
     - 1.0 ns
     - idle
     - none
   * - ``scan_clk``
     - tester
     - 40.0 ns
     - 1.0 ns
     - shift mode only
     - none

Hold uncertainty is 50 ps on every clock. The four functional clocks are
mutually asynchronous.

The slice has two modes. In ``func`` the four functional clocks run. In
``shift`` the tester holds ``scan_mode`` and ``scan_en`` at 1, every functional
clock is replaced by ``scan_clk`` in its clock mux, and every internally driven
asynchronous set or reset is held inactive.

Data path
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - content
   * - input and back-target filter
     - pclk
     - input register and queue, line buffer (four SRAMs), luminance, 3 x 3
       maximum, edge replication, flush line, row and frame tracking
   * - state fetch
     - mclk, pclk
     - ``rd_`` port, 8-word asynchronous FIFO, fetch ping-pong (two SRAMs), 2:1
       decoder
   * - joint solver
     - pclk
     - ``SOLVER_ITERATIONS`` unrolled iterations and a final prediction
   * - response tables
     - pclk, rclk
     - two 32-entry tables and the PCLK registers, written in the blanking
       window
   * - state writeback
     - pclk, mclk
     - 2:1 encoder, writeback ping-pong (two SRAMs), 8-word asynchronous FIFO,
       ``wr_`` port
   * - output crossing
     - pclk, oclk
     - drive packing, 32-word asynchronous FIFO, ``drv_`` port
   * - register port and domain control
     - rclk, oclk, all
     - RCLK registers, register handshake, reset controllers, clock-activity
       monitors, restart sequencing

Rows and lines
~~~~~~~~~~~~~~

A frame has ``FRAME_ROWS`` input lines (2,160 at reset) of ``4 x LINE_GROUPS``
pixels (960 at reset). Pixels are grouped by four, so a line is
``LINE_GROUPS`` groups. Both are registers, so that simulations can run reduced
frames; the hardware is sized for 960 x 2,160.

The geometry registers are held for the blanking window like the other PCLK
registers, so a new geometry applies from input line 0 of the next frame. The
filter copies both registers at each frame start, and the filter, the fetch and
the writeback count the frame in that copy, so a write that lands during input
line 0 waits for the next frame. The writeback takes the copy with row 0's
marker, because the last row of the previous frame can still reach it after the
next frame start. Each row keeps the geometry of the frame it was solved with,
on both output streams.

Row *r* of the output is centered on input line *r*. Its 3 x 3 windows need
input line *r+1*, so row *r* is solved while input line *r+1* arrives. The last
row has no following input line: the filter generates a flush line one measured
line period after the last line start, or as soon as the next line start is
waiting, and row ``FRAME_ROWS-1`` is solved during it. The measured line period
is the number of cycles between the last two line starts of the frame.

A solved-row marker travels down the pipeline with the first pixel of each row.
The marker, not the input line start, swaps both ping-pong pairs and counts
rows, exactly ``FRAME_ROWS`` a frame.

Filter
~~~~~~

The luminance of a pixel with 10-bit components R, G and B is::

    Y = (5*R + 9*G + 2*B) >> 4

which lies in 0 to 1023. The back target of pixel (x, r) is the largest Y over
the nine pixels of columns x-1 to x+1 and rows r-1 to r+1. Outside the frame the
nearest pixel is replicated: row -1 is row 0, row ``FRAME_ROWS`` is row
``FRAME_ROWS-1``, column -1 is column 0 and column ``4 x LINE_GROUPS`` is the
last column.

The two prior input lines are held in four line-buffer SRAMs of 256 x 64 bits.
Each line takes two SRAMs: one holds pixels 0 and 1 of each group, the other
pixels 2 and 3, 30 bits a pixel, at the group's address. For each group all four
SRAMs are read at one address, and three cycles later the new group is written
over the older line. The read of the next group follows one cycle after the
write, so an SRAM never has two accesses in one cycle. The front targets of
pixel (x, r) are its own R, G and B, read back from the line buffer.

The line generator ahead of the line buffer emits one pixel a cycle,
``4 x LINE_GROUPS`` for each input line and for the flush line. A line that is
cut short by a gap or by a line start is completed with its last pixel, which is
written into the line buffer and solved like a received pixel. A line start that
comes while the generator still completes a line or runs the flush line waits in
a 16-entry queue between the input register and the generator, together with
the pixels that follow it. An entry holds a pixel, its line and frame starts,
and a cut mark, which a gap or a full queue sets on the newest entry so that the
generator completes the queued line from there. A line start that finds the
queue full is held beside it with its pixel, and the line starts that come while
it waits are counted (12 bits). They enter the queue in order, one as each entry
comes free, every one as a single entry with the cut mark set. With the queue
empty the input register feeds the generator directly, so the queue adds no
latency.

Each line pair has its own input registers (address, enable, read, write and
the two write words), which drive its SRAM pins with no logic in between. They
are loaded one cycle ahead of the access and are kept as separate cells for each
pair, because the two pairs' channels are 400 um apart. SRAM ``2p`` of pair *p*
takes the even word (pixels 0 and 1), SRAM ``2p+1`` the odd word (pixels 2 and
3).

Solver arithmetic
~~~~~~~~~~~~~~~~~

All values are unsigned integers unless marked signed. ``clamp(v, lo, hi)`` is
``min(max(v, lo), hi)``. ``>>>`` is an arithmetic shift right (rounding toward
minus infinity).

Per pixel the solver works on four channels: the back layer *b* and the front
channels *R*, *G* and *B*. Each channel has:

- a target ``t``: ``t_b`` is the back target, ``t_R``, ``t_G`` and ``t_B`` are
  the pixel's components (10 bits);
- a previous state ``S`` (10 bits), from the fetched state or settled;
- a drive ``d`` (10 bits), which starts at the target: ``d = t``.

The back channel uses the back table, gain and reach (``BACK_TABLE``,
``GAIN_BACK``, ``BACK_MIN`` and ``BACK_MAX``); the front channels use the front
ones.

One iteration has seven stages, each holding at most one multiplier of up to 12
x 12 bits or one table read with an add, so its depth is d = 7:

.. list-table::
   :header-rows: 1

   * - stage
     - operation, for each channel
   * - A
     - ``idx = 2*d[9:6] + (d >= S)``; ``k = TABLE[idx]`` (8 bits);
       ``diff = d - S`` (11 bits, signed)
   * - B
     - ``m = diff * k`` (19 bits, signed)
   * - C
     - ``P = clamp(S + (m >>> 8), 0, 1023)``, the predicted transmittance one
       frame ahead
   * - D
     - ``Q_c = (P_b * P_c) >> 10`` for c in R, G, B; ``e_b = t_b - P_b``
       (11 bits, signed)
   * - E
     - ``e_c = t_c - Q_c`` (11 bits, signed)
   * - F
     - ``u = e * GAIN`` (19 bits, signed)
   * - G
     - ``d = clamp(d + (u >>> 6), MIN, MAX)``

After the last iteration a final prediction repeats stages A to C with the
output drives. Its ``P`` gives the new state of each channel, ``P >> 2`` (8
bits), which the writeback encodes. The drive word holds the output drives.

``SOLVER_ITERATIONS`` is a parameter of ``odp_slice``, 2 to 4. The latency
bound requires ``SOLVER_ITERATIONS x 7 <= 36``, which all three settings meet.
The default is 2. The size trial synthesized 39,908, 49,382 and 57,370
cells at two, three and four iterations, buffers and ties aside
(runs/size.rst), so the planned size is about 40,000 cells at two iterations,
not the 31,000 first estimated. The locked ``cells`` limit of 62,000 is a
ceiling at twice the first estimate, because synthesis settings alone move the
count by half, and the size check is judged under it.

State code
~~~~~~~~~~

States are stored 2:1 coded: each 8-bit state *s* becomes the nearest 4-bit
code and back, in integer division::

    code = (s + 8) / 17
    s    = code * 17

No state lies halfway between two codes, because 17 is odd, and 255 codes to
15. A decoded state is coded back to the same code.

The decoded 8-bit state is widened to 10 bits by repeating its top two bits,
``S = {s, s[7:6]}``. A settled state is the pixel's target, ``S = t`` for every
channel.

A state word holds one group of four pixels. Pixel *p* of the group takes bits
``16p+15`` to ``16p``, and within them the back code is in the top four bits,
followed by R, G and B.

Fetch
~~~~~

The ``rd_`` stream delivers the previous frame's states in row order,
``LINE_GROUPS`` words a row, with ``rd_first`` on the first word of a frame. The
words cross into PCLK in an 8-word asynchronous FIFO. The fetch ping-pong has
two SRAMs, each holding one row. One half is filled from the FIFO while the
decoder reads the other.

The fetch control counts the stream's position from ``rd_first`` in frames,
rows and groups. Words before the first ``rd_first`` are discarded. Row *r* is
filled during input line *r* and read during input line *r+1*. Row 0 is filled
from the frame start, so that its words are counted in the frame's geometry. At
each solved-row marker the filled half becomes the read half, and the other half
is assigned the next row. The frame being filled moves on at the swap of its
last row, or at a frame start that comes before that swap.

The position's frame is kept relative to the frame being filled, as late,
current or next, and is assigned by the rule of the interface specification
(section State streams). A word of the current frame's fill row is written. A
word of a later row of the current frame, or of the next frame, waits at the
head of the FIFO until its row is filled, whatever the fill row has received.
Late words of a row whose swap has passed are discarded, and so is every word of
a late frame.

An ``rd_first`` that does not follow a complete stream frame brings its frame
with it. The fetch control counts the frames being filled modulo 4. The frame
that such an ``rd_first`` goes to, which is the frame being filled or, from the
swap that starts its last row on, the one after it, is sent to MCLK in Gray
code. The read port synchronizes it with two-flop synchronizers and writes it
into the FIFO with every word. The synchronizers reset to 0 with the port and
pass the fetch's count from the second MCLK edge after the port's release, so
the port takes no word before the third edge, even when the first frame start
reaches it at the first. At the head of the FIFO an ``rd_first`` that
carries the frame being filled is current, one that carries the frame after it
is next, and one that carries any other frame is late.

The fill control counts the words written into the fill row since its swap, or
since the last ``rd_first`` taken from the FIFO. The read half's valid flag is
set only if the count reached ``LINE_GROUPS``, that is, if all its words
arrived. A row that is not complete at its swap sets the sticky status
``FETCH_LATE``, and its pixels use settled state.

The frame control also decides at each swap whether the previous frame's row
that the new read half holds has been written back. It counts the open rows,
from their swap in the fetch until they leave the writeback: the rows in the
solver, the row in the writeback's assembly half and the row being drained.
A row reads the previous frame's row of the same number, which swapped exactly
that frame's ``FRAME_ROWS`` swaps earlier. Rows leave in order, so that row is
still open if at least that many rows are open. The read half is then not used,
and the row takes settled state. A row cut
by the writeback stays open in the cycle of its late report, until fetched state
is off. The count takes 4 bits, and so do the last row numbers of the frame
and of the frame before it, held at 15, because the pipeline holds at most 8
open rows (four iterations, 8-pixel lines). The decision is registered, so it
sees the count and the frame's fetched-state flag of two cycles before the swap.

Writeback
~~~~~~~~~

The encoder packs the codes of four pixels into a state word and writes it into
one half of the writeback ping-pong. At each solved-row marker the halves swap,
and the completed row is drained into an 8-word asynchronous FIFO and out on the
``wr_`` stream, with ``wr_first`` on the first word of row 0. A row that is not
drained by the next swap sets the sticky status ``WB_LATE``, and its remaining
words are dropped.

The prediction and its tags are registered on entry to the writeback, which
therefore runs one cycle behind the final prediction. The codes of all four
pixels of a group are held in registers, and the word is written in the cycle
after the group's last pixel, with its address and write enable also taken from
registers. When that cycle carries the next row's marker, the swap holds off the
drain's first read, so the write of a row's last group never meets a read of
the same SRAM. A drained word that meets a full FIFO is read again from the
SRAM. Each drained word is registered once more at the write side of the FIFO.
That register loads only while the FIFO is not full, which is also when the
FIFO takes the word that it holds, so no word is lost or repeated.

The last row of a frame is drained while row 0 of the next frame is solved,
after the blanking window, in which ``LINE_GROUPS`` may have changed. The drain
therefore takes each row's length from the frame that the row belongs to.

Output
~~~~~~

Each drive word is written into a 32-word asynchronous FIFO two cycles after the
last iteration, with a line marker on the first word of each row and a frame
marker on the first word of row 0. A word that meets a full FIFO is dropped and
sets the sticky status ``FIFO_OVERFLOW``. The interface specification gives the
pause and clock offset that the FIFO absorbs.

The read side has an output register in front of ``drv_``, so a stopped read
side holds 32 or 33 words. The write side sees the read pointer three PCLK
edges late, through two synchronizer flops and the registered full flag. A
stall that starts while the FIFO is nearly full and being read can therefore
drop a word with 30 words held, three of the 32 entries being read but not yet
seen as free.

Latency
~~~~~~~

The window of pixel (x, r) is complete when pixel (x+1, r+1) arrives. The
requirement of one line plus 48 cycles from a pixel's arrival to its drive word
therefore leaves 47 cycles from the window's last pixel to the output FIFO.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles at 2, 3 and 4 iterations
   * - input register, line buffer alignment, luminance and 3 x 3 maximum
     - 9
   * - solver iterations, 7 each
     - 14, 21, 28
   * - drive packing and FIFO write
     - 2
   * - total
     - 25, 32, 39
   * - margin to 47
     - 22, 15, 8

The filter registers each line-buffer pair's pixel at its channel mouth before
the luminance and the selection between the pairs, because the two mouths are
400 um apart (9 cycles in all; 8 at RTL freeze).

The final prediction runs beside the drive packing and feeds only the
writeback.

Response tables and the blanking window
---------------------------------------

The response tables are two 32-entry tables of 8-bit response fractions, one per
layer, held in flip-flops. Entry ``2*n + 1`` applies to a drive ``d`` with
``d[9:6] = n`` that rises from, or stays at, the previous state, and entry
``2*n`` to one that falls. At ``pclk_rst_n`` every entry is 128.

Every row of a frame is solved with one table set and one set of PCLK
registers. Writes to the tables and to the PCLK configuration registers
therefore wait for the blanking window. The window opens when the flush line's
last pixel has left the last iteration, and closes when input line 1 of the next
frame arrives. It is also open from the release of the PCLK datapath reset until
input line 1 of the first frame.

In short frames input line 1 of the next frame can arrive before the flush
line's last pixel has left the last iteration, and the flush lines of
consecutive frames can then be in the pipeline together. The window does not
open in such a blanking, and held writes wait for a later one.

Domain control
--------------

Resets
~~~~~~

Each domain has a reset port, asserted low and asynchronous. A raw reset reaches
only reset synchronizers, which assert asynchronously. After the raw reset is
released, a release counter waits for 256 clean cycles of the domain's own
clock. A release flop then starts a registered distribution: one stage flop per
region, all clocked by the domain, so that every region leaves reset in the same
cycle. Assertion passes through the whole chain asynchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted by
     - reaches
   * - PCLK configuration
     - ``pclk_rst_n``
     - response tables, PCLK registers, the PCLK activity toggle, the PCLK
       loss memory and restart request
   * - PCLK datapath
     - ``pclk_rst_n``, PCLK loss flag
     - line buffer, fetch, each solver iteration, writeback, output FIFO write
       side
   * - MCLK
     - ``mclk_rst_n``, MCLK loss flag
     - stream ports; the MCLK activity toggle, loss memory and restart
       request run on ``mclk_rst_n`` alone
   * - OCLK
     - ``oclk_rst_n``
     - monitors, output port
   * - RCLK
     - ``rclk_rst_n``
     - register port, RCLK end of the register handshake
   * - register handshake link
     - ``pclk_rst_n``, PCLK loss flag, ``rclk_rst_n``
     - PCLK end of the register handshake

The PCLK datapath reset has one stage flop per region,
``u_pclk_reset.stage_q[i]`` with the index below. Each SRAM channel is a region
of its own, so that its reset tree can start at the channel and need not reach
round a strip.

.. list-table::
   :header-rows: 1

   * - index
     - region
     - flops reset
   * - 0
     - filter
     - filter outside the line-buffer channels, frame control, PCLK status
       registers, error summary, frame event source, PCLK side of the register
       handshake datapath
   * - 1
     - fetch
     - fetch control, PCLK side of the ``rd_`` crossing
   * - 2
     - writeback
     - writeback control, PCLK side of the ``wr_`` crossing
   * - 3
     - output
     - drive packing control, write side of the output FIFO
   * - 4, 5
     - line pair 0, line pair 1
     - the pair's input registers and read data capture
   * - 6
     - fetch channel
     - fill registers on the SRAM nets and read data capture
   * - 7
     - writeback channel
     - group assembly and read data capture
   * - 8 to 7 + ``SOLVER_ITERATIONS``
     - solver iterations
     - one stage flop for each iteration, the last also for the drive packing
       data

Each side of a crossing also resets with the far domain, and holds its port
idle until it sees the far domain's release flop, through its own synchronizer,
out of reset. The register handshake withdraws its request at the RCLK end
when the link reset clears its PCLK end, so that its toggles always agree
(section Crossings). Only the table contents and the PCLK registers are on the
configuration reset.

A reset port must stay asserted for at least 160 ns (four RCLK cycles). Every
flop that a reset clears is cleared asynchronously, so the length only has to
let the slowest synchronizer that reports reset status, the RCLK copy of each
domain's ready flag, see the assertion, and a shorter pulse may leave the
register port unaware of it.

Every internally driven asynchronous set or reset (loss flags, event-capture
set inputs, reset synchronizer outputs and stage flop outputs) is held inactive
at its source while ``scan_mode`` is 1, because these flops are scanned.

Reset release trees
~~~~~~~~~~~~~~~~~~~

Every release net of a stage flop, the output of its scan hold gate or of the
AND with a far domain's release, reaches its region's reset pins through a
buffer tree that ``flow/reset_tree.tcl`` builds after global placement, before
the resize stage's repair. The stage flop and its gates are placed at the
centroid of the pins they release, so the stage flop of an SRAM channel lies in
that channel. A point that falls on a strip, or within 25 um of one outside a
channel, moves to the nearest edge of that margin. The flop's scan output
passes a buffer of its own beside the flop, because its scan neighbours stay
where the chain was stitched.

The gate drives a single buffer beside it. Below that buffer the pins are split
by repeated halving across the longer side of their bounding box into groups of
at most eight, the Liberty fanout limit, and each group's buffer is placed at
its centroid. Every pin of a controller lies the same number of buffers below
its gate, the depth that the controller's largest release net needs, so a
small region gets a chain of single buffers. Buffers start at
``sg13g2_buf_1`` and are upsized until every output slew is under 0.2 ns at
the slow corner with placement parasitics. Every later repair holds the tree
buffers and their nets as built, as the clock trees are held, so no repair
buffers, resizes or removes them. Antenna repair is the one exception, because
a diode cannot join a dont_touch net. The last global route session sizes every
tree buffer for its routed load, to about 0.4 ns of slew, and never smaller.

In shift mode ``scan_mode`` holds every release net inactive at its gate, so
the trees are idle and need no shift-mode timing.

Clock-activity monitors
~~~~~~~~~~~~~~~~~~~~~~~

The monitors for PCLK and MCLK run in OCLK. In the monitored domain an activity
flop toggles once every four cycles of that clock, so that each level spans
several OCLK samples even when the two clocks are nearly equal and their rise
and fall delays differ. It is reset through a two-flop synchronizer of the
domain's port reset alone, so it runs during the release count after a loss.

OCLK samples the activity flop through three flops. A timeout of 32 OCLK cycles
without an edge declares the clock lost and sends the loss event. A stop is
detected within 4 cycles of the monitored clock (at most 40 ns), 3 synchronizer
cycles and 32 timeout cycles: 41 OCLK cycles for MCLK and 39 for PCLK, inside
the required 64. The monitor ignores a domain whose port reset it sees asserted,
and it re-arms at the first edge after a loss, so that a second stop during the
release count is caught.

Event capture
~~~~~~~~~~~~~

Events whose destination clock may be stopped use an asynchronous event capture:
loss events, clock-loss and restart status to the register port, and the frame
start to the MCLK side. The source raises a request flop. The request sets the destination's
capture flop asynchronously, so the event takes effect with the destination
clock stopped. The destination clock clears the capture flop, and its
acknowledge, through a two-flop synchronizer, clears the request asynchronously.
Neither side needs the other's clock to finish, so a loss flag clears even when
OCLK stopped after raising it.

Restart
~~~~~~~

.. list-table::
   :header-rows: 1

   * - step after the monitored clock returns
     - cycles of that clock
   * - request cleared by the acknowledge, capture flop cleared
     - 3
   * - reset synchronizer
     - 2
   * - release counter
     - 256
   * - release flop and stage flops
     - 2
   * - total, required at most 300
     - 263

After a PCLK datapath reset (a loss or ``pclk_rst_n``) the slice emits nothing
until the next frame start. That frame uses settled state, and its states are
written back from its first row.

After an MCLK reset the PCLK domain keeps running and keeps sending drive words.
It uses settled state and sends no writeback words until the first frame start
after the MCLK domain's release is seen in PCLK. That frame also uses settled
state, and its writeback runs from its first row. The next frame uses fetched
state again. In general a frame uses fetched state only if every row of the
previous frame was written back with the MCLK domain out of reset.

An OCLK reset drops the words in the output FIFO. Once the OCLK side is ready
again, the write side discards words until the next row 0, so the panel always
receives whole frames. An OCLK reset during a row can set ``FIFO_OVERFLOW``,
because the write side holds the FIFO full while it is in reset.

An RCLK stop resets nothing, and handshakes complete when it returns. A register
access to a PCLK resource while the PCLK datapath is in reset or lost ends with
``reg_err``. An access that PCLK does not answer within ``TIMEOUT`` ends with
``reg_err`` too. The handshake then stays busy, with its payload unchanged, until
PCLK answers or the link reset withdraws the request.

Restart status
~~~~~~~~~~~~~~

The slice reports each release that follows a loss in ``STATUS`` (interface
specification, section Restart status). The PCLK datapath and the MCLK domain
each have a loss memory flop and a request flop beside their reset controller,
clocked by the domain's clock and reset by its port reset through the port
reset synchronizer, never by the loss.

.. list-table::
   :header-rows: 1

   * - flop
     - clock
     - set
     - cleared
   * - ``pclk_loss_held``, ``mclk_loss_held``
     - pclk, mclk
     - at an edge with the domain's loss flag high
     - at the edge after the release flop rises, or by the port reset
   * - ``u_pclk_restart_capture.request``, ``u_mclk_restart_capture.request``
     - pclk, mclk
     - at the edge after the release flop rises with the loss memory set
     - asynchronously by the acknowledge, or by the port reset
   * - capture and acknowledge flops of the same captures
     - rclk
     - as for every event capture
     - as for every event capture
   * - ``PCLK_RESTARTED``, ``MCLK_RESTARTED``
     - rclk
     - by the capture's event pulse
     - by a write of 1 or ``rclk_rst_n``; setting wins

The loss flag is raised while the clock is stopped and is cleared by that clock
three cycles after it returns, so the loss memory samples it as a steady level.
A loss that is raised as the clock returns can leave the first sample
metastable, and the two edges that follow still see the flag high. The loss
memory is not on the datapath reset, so a second loss within the release count
leaves it set and the release that follows is reported once.

Crossings
~~~~~~~~~

The crossings use only these structures:

- two-flop synchronizers for levels (ready flags, reset status, port reset
  copies in OCLK) and for the Gray-coded frame count of the fetch;
- a toggle handshake with a busy flag for register accesses to PCLK;
- Gray-coded pointers in the three asynchronous FIFOs;
- asynchronous event capture for loss events, loss and restart status and the
  frame start.

The register handshake carries one PCLK access at a time. The register port
starts it by toggling ``request_toggle`` with the payload, and the access is
busy while that toggle differs from ``answer_seen``, the RCLK copy of
``answer_toggle``. The PCLK end answers by toggling ``answer_toggle`` and
loading ``err`` and, for a read, ``rdata`` in the same edge.

The register port decides only from RCLK flops and from ``rdata``. The RCLK
flops are ``request_toggle``, the synchronizer outputs ``answer_seen``,
``pclk_up_seen`` and ``link_released``, whose AND is ``link_up``, and
``answer_err``, the RCLK sample of ``err``. ``rdata`` has no reset and holds
its answer until the PCLK end takes the next request. ``pclk_rst_n`` and a
PCLK loss clear none of these flops, and ``rclk_rst_n`` clears them only
together with the register port, so the order in which a reset reaches the
flops of either end does not matter to the port.

.. list-table::
   :header-rows: 1

   * - flops in ``u_register_handshake``
     - clock
     - cleared by
   * - ``request_toggle``, payload, ``answer_err``, ``u_answer_sync``,
       ``u_pclk_up_sync``, ``u_link_release_sync``
     - rclk
     - RCLK reset (``u_rclk_reset.sync_rst_n``); ``request_toggle`` also
       synchronously while ``link_released`` is low
   * - ``rclk_up``
     - rclk
     - link reset (``u_link_rclk_reset_sync``)
   * - ``pclk_up``, ``answer_toggle``, ``err`` (set), ``active``, ``cfg_``
       outputs, ``u_request_sync``, ``u_rclk_up_sync``
     - pclk
     - link reset (``u_link_pclk_reset_sync``)
   * - ``rdata``
     - pclk
     - none

The link reset (``link_raw_rst_n``) clears the PCLK end at once. The RCLK end learns of it through
``u_link_rclk_reset_sync``, which holds a pulse of any length until two RCLK
edges after its release, followed by the two-flop synchronizer
``u_link_release_sync``. While ``link_released`` is low, ``link_up`` is low, so
the register port ends a waiting access with ``reg_err``, and in the same edge
``request_toggle`` returns to 0, the value to which ``answer_toggle`` is reset.
A cleared ``answer_toggle`` can reach the RCLK end as an answer before
``link_released`` falls. ``err`` is set in the same instant, so that answer
also ends with ``reg_err``. ``answer_err`` samples ``err`` in every cycle of a
busy access, the last time in the edge at which ``answer_seen`` changes. By
then ``err`` has been steady for at least one RCLK cycle, since it changes with
``answer_toggle``, and the register port reads ``answer_err`` only in the cycle
after.

``rclk_up``, which tells the PCLK end that the RCLK end is running, is cleared
by the link reset at once and rises one RCLK edge after ``link_released``. The
PCLK end therefore takes no request until the withdrawn toggle has passed
``u_request_sync``, and a withdrawn write never lands.

Scan
----

Every flop is a scan flop except the synchronizer and event-capture flops and
the spare flops, and the scan flops form eight chains. Each chain stays within one clock domain, so
that no shift path crosses from one domain's tree to another, and chains of one
domain are balanced by length. The flops of the synchronizers (both flops of
every ``odp_sync_2ff`` and ``odp_reset_sync``, the Gray pointer stages of
``odp_async_fifo`` and the activity stages of ``odp_clock_monitor``) and every
flop of an event capture (``odp_event_capture``) are plain flops outside the
chains. A scan path through them would give a synchronizer stage a second load
beside its next stage, so they are neither loaded nor observed by the shift.
Synthesis lists them by wrapper instance, and scan insertion and the floorplan
check read that list. The spare flops are found by their cluster's name, and
their clocks, data and resets stay tied until a metal-only change takes them. Clock gates are ``sg13g2_slgcp_1`` with the test enable on
``scan_en``. Each functional clock passes one clock mux that selects
``scan_clk`` while ``scan_mode`` is 1.

Memories
--------

All eight SRAMs are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um),
clocked by PCLK, behind one wrapper that ties the BIST inputs inactive and
``A_DLY`` to 1. Read data is captured directly at the macro, with no logic in
front of the capture flop, because the read access takes 5.2 ns at the slow
corner.

.. list-table::
   :header-rows: 1

   * - instances
     - role
     - accesses per four-pixel group
   * - ``u_line_ram_0`` to ``u_line_ram_3``
     - line buffer, two lines of up to 240 words
     - read all four, then write two
   * - ``u_fetch_ram_0``, ``u_fetch_ram_1``
     - fetch ping-pong, one row each
     - fill up to four words, or read one
   * - ``u_wb_ram_0``, ``u_wb_ram_1``
     - writeback ping-pong, one row each
     - write one, or drain up to four

Floorplan
---------

The outline is 2,350.08 x 1,468.8 um (1.6:1), with a notch of 783.36 x
587.52 um cut from the southeast corner for the transmitter's serializer, a
third of the width and 40 % of the height. The first floorplan was 2,280 x
1,425 um, from at least 6,400 flops, about 0.72 mm2 of standard cells after
scan, the tree and repair, and 0.75 mm2 of SRAM. At RTL freeze the outline was
recomputed from the placed area of 1.532 mm2 (0.787 mm2 of cells and 0.745 mm2
of SRAM) so that utilization of the notched core is 53 %, and fixed.
Utilization is the outline's figure: every standard cell of the placed
database before the clock tree (scan flops, port, tie and repair buffers, reset
trees, spare cells and revision ties included, fill and decap left out) and the
SRAMs, over the notched core of 2,905,341 um2. It was 52.8 % at the freeze, and
the floorplan check holds the placed database to 53 %. The routed
figure, with everything that the later stages add, is reported beside it and is
not a target. The regions below keep the
first floorplan's coordinates, except that the writeback pair sits at x 1,545
to 2,330, against the east edge.

.. list-table::
   :header-rows: 1

   * - region
     - place (um)
     - content
   * - west corridor
     - x 0 to 60
     - pixel input register, clock and reset entry, scan ports
   * - line buffer column
     - x 60 to 845, y 190 to 946
     - two facing pairs (lower strip MX, upper strip R0, 120 um channel)
   * - fetch pair
     - x 60 to 845, y 986 to 1,344
     - facing pair, channel mouth to the east
   * - north band
     - x 845 to 1,545, y 1,250 to 1,468
     - ``rd_`` and ``wr_`` pins, FIFO MCLK sides
   * - writeback pair
     - x 1,545 to 2,330, y 986 to 1,344
     - facing pair, channel mouth to the west
   * - solver
     - x 880 to 2,330 above the notch, x 880 to 1,556 beside it
     - iterations placed west to east, tables beside iteration 1
   * - output FIFO
     - inner corner of the notch
     - read side against the ``drv_`` pins
   * - south band
     - x 880 to 1,500, y 0 to 190
     - register port, domain control, ``reg_`` pins

A channel between the strips of a facing pair holds only the cells on nets that
reach that pair's SRAMs and no other: the capture flops, the SRAM input drivers
and their hold delay. In the line pairs the input drivers are the pair's own
input registers. In the fetch pair they are the fill registers and the address
and enable logic, and in the writeback pair the group assembly, the write
address and enable registers and the address and enable logic. Every flop in a channel
is reset from the channel's own stage flop. The channel's halo is 20 um on the
pin side, which leaves 80 um to place in, and the strips keep 20 um of halo on
their other sides, with soft placement blockages at the channel mouths. SRAM
strips block Metal1 to Metal4. Metal5 is horizontal, so no pin and no
north-south route may lie behind a strip. Pins are on Metal2 and Metal3:
``pix_``, clocks, resets and scan on the west edge, ``rd_`` and ``wr_`` on the north edge, ``reg_`` on the
south edge, ``drv_`` on the notch's inner edges. No signal uses a layer above
Metal5.

The power grid has TopMetal1 (vertical) and TopMetal2 (horizontal) straps over
the core, Metal1 rails, and Metal5 straps over each SRAM strip that reach the
SRAM supply pins on Metal4. The supply pins of the slice are on TopMetal2.

Clock pins enter on the west. PCLK reaches the line buffers first and the
solver further east. OCLK runs along the south band to the notch corner and the
monitors. MCLK runs along the north band. SRAM clock pins hang on the register
tree. Each domain is held to a skew of 0.6 ns and an insertion delay of 2.7 ns.

Wire parasitics
---------------

Every stage before extraction times wires with the values of ``flow/rc.tcl``, which are set for each
defined corner. Resistance is the per-layer value of the kit's OpenRCX rules (``RESOVER``) and the via
resistance of the technology LEF, which extraction uses, and it is the same at every corner.
Capacitance is the per-micron value that extraction gives on the filled database of run route-4,
fitted over its 53,247 routed nets against their length on each layer (the wire parasitics record
in runs/), and it is scaled by 1.12 at slow and 0.88 at fast as sign-off scales the extracted capacitance. The fit reads the
rules' resistance back within 1 % and the via resistance within 0.5 %.

=========  ==============  ===============  =================  ==================
layer      resistance      capacitance      capacitance slow   capacitance fast
           (ohm/um)        typical (fF/um)  (fF/um)            (fF/um)
=========  ==============  ===============  =================  ==================
Metal1     0.6875          0.0428           0.0479             0.0377
Metal2     0.44            0.1495           0.1674             0.1316
Metal3     0.44            0.1610           0.1803             0.1417
Metal4     0.44            0.1551           0.1737             0.1365
Metal5     0.44            0.1794           0.2009             0.1579
TopMetal1  0.0110          0.0824           0.0923             0.0725
TopMetal2  0.0055          0.0501           0.0561             0.0441
=========  ==============  ===============  =================  ==================

========  =================
cut       resistance (ohm)
========  =================
Cont      22.0
Via1      20.0
Via2      20.0
Via3      20.0
Via4      20.0
TopVia1   4.0
TopVia2   2.2
========  =================

The rules give a wire's capacitance from its neighbours on the same layer and the layers above and
below. On the routed database 23 % (Metal2), 35 % (Metal3), 35 % (Metal4) and 46 % (Metal5) of the
wire length has another net on the adjacent track, and the rules' tables at that occupancy give 0.120,
0.142, 0.140 and 0.157 fF/um. These are 10 % to 20 % below the fit. The difference was not traced, and
the neighbour count leaves out the power grid and the crossing wires, so the fitted values are used.
Signal routes use Metal2 to Metal5 only, and Metal1 and the top metals carry the rules' isolated-wire
capacitance.

Before global route there are no routes and no vias. The placement estimate takes a single resistance
per micron, fitted from extraction's total resistance per net, vias included, over routed length. Its
capacitance is the length-weighted mean of the horizontal layers (Metal3, Metal5) and of the vertical
layers (Metal2, Metal4).

=======  ==========  ====================  ====================
nets     resistance  horizontal typical    vertical typical
         (ohm/um)    capacitance (fF/um)   capacitance (fF/um)
=======  ==========  ====================  ====================
signal   1.14        0.1742                0.1518
clock    1.40        0.1736                0.1336
=======  ==========  ====================  ====================

Over the 100 worst setup endpoints of route-4, the calibrated global-route estimate was optimistic
against extraction by -0.14 ns at the median, 0.18 ns at the 75th percentile, 0.51 ns at the 90th and
0.92 ns at most, and the placement estimate by 1.39 ns at the median. The global route stage repairs
setup to a margin of 0.2 ns, which covers three quarters of these paths. The worst tenth lay on nets
that ran round strip ends, and the ECO repairs them against extraction. Placement cannot see the
detours round the strips, so its repair takes no margin from the table.

RTL freeze
----------

The RTL is frozen at two solver iterations, and the outline above is fixed in
the floorplan script. A later RTL change needs a reason from a report, a review
or a failing test.
