Integration notes
=================

The chip places four copies of ``odp_slice``, one for each 960-column quarter of
the panel. Every copy is the same GDS and netlist, with its own clocks, resets,
streams, register port and scan chains, and every copy has its own transmitter
serializer in its notch. Nothing connects the copies to each other inside the
slice. The video receiver must therefore send each copy its own 960 columns.
The 3 x 3 window replicates the edge column, and a visible seam at a quarter
boundary is possible where the back target changes sharply across it.

This layout is revision 5 of the slice (``ID`` 0x0D55). Its RTL is that of
revision 4 with one more defect mended (record Revision 5 runs). Revision 4's
RTL is that of revision 3, which added the restart status in ``STATUS`` bits 3
and 4 and their enables in ``IRQ_ENABLE`` bits 5:4 to release 1.4 and mended
nine defects (record Revision 3 runs), with three more defects mended (record
Revision 4 runs). Release 1.4 and revision 2, its change on metal alone, are
described in the README. The layout is that of run r5 up to the filled database
and of run r5s from there (section Status). Every figure below is from run r5s
unless another run is named, and the placement figures are from r5's placed
database, which r5s shares.

Outline and placement
---------------------

The outline is a rectangle of 2,350.08 x 1,468.8 um with a notch of 783.36 x
587.52 um cut from the southeast corner, a third of the width and 40 % of the
height. It was fixed at RTL freeze (commit 65c16a0) in ``flow/floorplan.tcl``.
Coordinates are in um from the origin at the southwest corner.

.. list-table::
   :header-rows: 1

   * - vertex
     - x (um)
     - y (um)
   * - southwest corner
     - 0
     - 0
   * - south edge meets the notch
     - 1,566.72
     - 0
   * - inner corner of the notch
     - 1,566.72
     - 587.52
   * - east edge meets the notch
     - 2,350.08
     - 587.52
   * - northeast corner
     - 2,350.08
     - 1,468.8
   * - northwest corner
     - 0
     - 1,468.8

The bounding box is 3,451,797.5 um2 (``die_area_um2`` of run r5s)
and the notched outline covers 2,991,557.8 um2. Standard-cell rows end 10.08 um
inside the west edge, the east edge and the inner edge of the notch, 11.34 um
above the south edge, 9.72 um above the top edge of the notch and 13.5 um below
the north edge.

Every copy is placed in R0 (LEF orientation N), the orientation in which the
slice was hardened and checked, so that its notch lies at its southeast corner.
The notch is chip area and holds that copy's serializer, next to the ``drv_``
pins at the inner corner. The slice uses Metal1 to Metal5 for signals and
TopMetal1 and TopMetal2 for its power grid over the whole outline. The chip
therefore places no cell and routes no wire inside the outline.

Around each copy the chip must leave routing room for the port groups on the
west, north and south edges and in the notch, and room on the west and east
edges to join the supply straps. The east edge above the notch carries no
signal pin. The slice's DRC was run on the block alone, and the spacing
between copies and to other blocks is set by the chip's own DRC.

Signal pins lie on the slice's tracks, at multiples of 0.48 um in x on Metal2 and
of 0.42 um in y on Metal3, counted from the origin. An origin placed on a
multiple of 0.48 um in x and 0.42 um in y keeps them on a chip track grid of the
same pitch.

Pins
----

Horizontal edges carry their pins on Metal2 and vertical edges on Metal3. Each
pin is 0.2 um wide and reaches 1.0 um into the outline from the edge. The ports
of a group are spread in the order listed at an equal step from one end of its
span to the other, and each pin is then snapped to the nearest track, which
moves it by up to half a pitch. The tables give the step before snapping, so
neighbouring pins lie the step apart to within one pitch (0.42 um on Metal3,
0.48 um on Metal2). The positions are pin centres, drawn by
``flow/floorplan.tcl`` and read from the final DEF of run r5s.

West edge (x = 0), Metal3, from south to north:

.. list-table::
   :header-rows: 1

   * - group
     - ports in order
     - pins
     - y span (um)
     - step (um)
   * - pixel input
     - ``pix_valid``, ``pix_line_start``, ``pix_frame_start``, ``pix_rgb[0]``
       to ``pix_rgb[29]``
     - 33
     - 320.04 to 814.8
     - 15.47
   * - clocks and resets
     - ``pclk_rst_n``, ``pclk``, ``oclk_rst_n``, ``oclk``, ``mclk_rst_n``,
       ``mclk``, ``rclk_rst_n``, ``rclk``, ``scan_clk``
     - 9
     - 950.04 to 981.96
     - 4
   * - scan
     - ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``
     - 18
     - 1,000.02 to 1,339.8
     - 20

North edge (y = 1,468.8), Metal2, from west to east:

.. list-table::
   :header-rows: 1

   * - group
     - ports in order
     - pins
     - x span (um)
     - step (um)
   * - state read stream
     - ``rd_valid``, ``rd_ready``, ``rd_first``, ``rd_data[0]`` to
       ``rd_data[63]``
     - 67
     - 860.16 to 1,200.0
     - 5.15
   * - state write stream
     - ``wr_valid``, ``wr_ready``, ``wr_first``, ``wr_data[0]`` to
       ``wr_data[63]``
     - 67
     - 1,210.08 to 1,530.24
     - 4.85

South edge (y = 0), Metal2, from west to east:

.. list-table::
   :header-rows: 1

   * - group
     - ports in order
     - pins
     - x span (um)
     - step (um)
   * - register port
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_err``, ``reg_irq``,
       ``reg_addr[0]`` to ``reg_addr[7]``, ``reg_wdata[0]`` to
       ``reg_wdata[15]``, ``reg_rdata[0]`` to ``reg_rdata[15]``
     - 45
     - 889.92 to 1,489.92
     - 13.64

Notch, near its inner corner:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports in order
     - pins
     - span (um)
     - step (um)
   * - inner edge (x = 1,566.72, facing east), from north to south
     - Metal3
     - ``drv_valid``, ``drv_ready``, ``drv_line_start``,
       ``drv_frame_start``, ``drv_data[0]`` to ``drv_data[19]``
     - 24
     - y 577.08 to 477.12
     - 4.35
   * - top edge (y = 587.52, facing south), from west to east
     - Metal2
     - ``drv_data[20]`` to ``drv_data[39]``
     - 20
     - x 1,576.8 to 1,677.12
     - 5.26

That makes 283 signal pins. No signal of the slice uses a layer above Metal5.

Supply pins
-----------

The slice has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply is
joined to ``VDD`` inside the slice. Both nets are pinned on horizontal TopMetal2
straps, 2.2 um wide, and each strap is a pin over its whole length. The figures
below are set by ``flow/pdn.tcl`` and read from the final DEF of run r5s.

.. list-table::
   :header-rows: 1

   * - net
     - strap centres, y (um)
     - straps
     - full width, x 0 to 2,350.08
     - beside the notch, x 0 to 1,564.72
   * - ``VSS``
     - 24.94 + 75.6 n, n = 0 to 18
     - 19
     - 11, from y 629.74
     - 8, up to y 554.14
   * - ``VDD``
     - 62.74 + 75.6 n, n = 0 to 18
     - 19
     - 12, from y 591.94
     - 7, up to y 516.34

TopMetal2 is the top layer of the kit, so the chip can reach the straps only at
their ends. The chip's grid joins every strap at the west edge and every
full-width strap at the east edge, by continuing it on TopMetal2 or by a
TopMetal2 shape from its own ring. The straps below the top of the notch end
2 um short of the notch's inner edge, and they are joined from the west edge
only.

The slice's static drop limit is 2 %, measured from its TopMetal2 pins. The
chip's grid from the pads to those pins is budgeted separately, and its drop
adds to the slice's. Sign-off's power check gives the power of one copy on the
``workload`` bench run in ``func`` at the typical corner, and its static drop
check the drop on ``VDD`` and ``VSS`` from that power. On this layout the power
is 105.1 mW, with glitch power left out because the activity comes from a
simulation without cell delays. The worst drop is 3.34 mV (0.28 %) on ``VDD``
and 2.37 mV (0.20 %) on ``VSS``.

Clocks
------

The clock pins are on the west edge. Periods and uncertainties are given in the
slice specification (section Clocks and modes). Inside the slice each clock has
its own tree, built to the specification's limits of 0.6 ns of skew and 2.7 ns
of insertion delay, and the SRAM clock pins hang on the register tree. The
chip balances its own trees to each copy's clock pins with the figures below,
which are the same for every copy.

The insertion delay is the late arrival of the rising edge at the latest
register or SRAM clock pin, from the clock pin of the slice. The skew is that
arrival minus the earliest one. The stages are the clock mux, buffers,
inverters and gates from the clock pin to a sink, and the fanout is the largest
number of loads on one net of the tree, antenna diodes aside. The figures come
from ``scripts/clock_report.py`` on the final database, with sign-off's
extraction, at the slow, typical and fast corners. ``scan_clk`` is not measured
by it.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion, slow / typical / fast (ns)
     - skew, slow / typical / fast (ns)
     - stages
     - largest fanout
   * - ``pclk``
     - 7,453
     - 2.371 / 1.584 / 1.137
     - 0.364 / 0.296 / 0.252
     - 13 to 18
     - 8
   * - ``oclk``
     - 109
     - 1.285 / 0.819 / 0.550
     - 0.026 / 0.020 / 0.017
     - 4
     - 8
   * - ``mclk``
     - 669
     - 1.774 / 1.173 / 0.819
     - 0.470 / 0.351 / 0.271
     - 6
     - 8
   * - ``rclk``
     - 136
     - 1.282 / 0.806 / 0.531
     - 0.036 / 0.026 / 0.019
     - 4
     - 8

Every tree meets the insertion and skew limits at every corner. The largest
skew is that of MCLK at the slow corner, 0.470 ns, between
``u_read_port.u_fifo.words[4][62]`` (earliest) and ``u_mclk_reset.count[5]``
(latest). PCLK's skew at the slow corner is 0.364 ns, between
``u_pixel_path.u_writeback.capture[83]`` (earliest) and
``u_read_port.u_fifo.rd_data[44]`` (latest). No tree net drives more than 8
pins.

The tree builder hangs a few PCLK and MCLK registers on branch nets, a buffer
stage or more ahead of every leaf, where they would set the early end of the
skew. After fill, stage ``12_skew`` of the flow moves each of them to the
nearest leaf net of its subtree that has room and routes the changed nets
again. On this layout it moved 16 registers (13 PCLK and 3 MCLK) and routed 28
nets again with no router violation.

The tree builder puts at most 7 sinks on a leaf, so that a change on metal
alone can join a spare flop to it (section Spare cells and revision).
``scripts/spare_report.py`` counts the clock leaves with a free slot under the
fanout limit of 8: 1,144 PCLK leaves with 1,827 free slots, 99 MCLK leaves with
138, 15 OCLK leaves with 15 and 32 RCLK leaves with 92.

The port budgets count from the mean clock arrival at the port registers.
Sign-off's clock check gave the means below, with the largest distance of a
port register's arrival from its mean. ``scan_clk`` is timed in ``shift`` and
the others in ``func``.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - mean arrival, slow / typical / fast (ns)
     - largest distance, slow / typical / fast (ns)
     - limit (ns)
   * - ``pclk``
     - 33
     - 2.001 / 1.292 / 0.895
     - 0.162 / 0.084 / 0.060
     - 0.5
   * - ``oclk``
     - 54
     - 1.207 / 0.766 / 0.512
     - 0.012 / 0.011 / 0.010
     - 0.5
   * - ``mclk``
     - 619
     - 1.424 / 0.924 / 0.634
     - 0.205 / 0.163 / 0.135
     - 0.5
   * - ``rclk``
     - 91
     - 1.203 / 0.754 / 0.496
     - 0.020 / 0.013 / 0.009
     - 1.2
   * - ``scan_clk``
     - 828
     - 3.070 / 1.889 / 1.228
     - 0.867 / 0.555 / 0.381
     - 1.2

The worst clock slew is 120.24 ps at the typical corner, at the clock pin of
``u_read_port.u_fifo.rd_data[3]``, against the limit of 150 ps. None of the
8,359 clock pins is over the limit.

Connections and port timing
---------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - chip side
     - clock
   * - ``pix_``
     - video receiver
     - ``pclk``
   * - ``drv_``
     - transmitter serializer in the notch
     - ``oclk``, from the panel timing generator
   * - ``rd_``, ``wr_``
     - DRAM controller fabric
     - ``mclk``
   * - ``reg_``
     - management controller
     - ``rclk``
   * - ``scan_``
     - tester
     - ``scan_clk``

The DRAM controller serves the ``rd_`` stream in row order from ``rd_first``,
one frame ahead of the video, and takes the ``wr_`` stream into the next frame's
buffer. After its own retraining or self-refresh it may restart the read stream
with the ``rd_first`` of the frame whose input lines are arriving, or, from that
frame's last input line on, of the next frame. The slice judges a restart by the
MCLK edge that transfers its ``rd_first``, and the start of the last input line
reaches MCLK through a synchronizer, so a restart with the next frame's
``rd_first`` must wait until the fourth MCLK edge after that start (interface
specification, section State streams). A stream that was delayed but not
cut must go on with the next frame in order, because the slice gives it to that
frame and discards it if it comes after the frame's rows (interface
specification, section State streams). The transfer rules of every port are in
the interface specification.

A drive word leaves the slice at most one input line period plus 48 PCLK
cycles after its pixel arrived (the specification's limit), and a line of 960
pixels is taken in 960 PCLK cycles. The bench run ``workload`` measures both.

The slice is timed against the port budgets below. They are set in the
constraint files of the two modes and have not changed since commit 65c16a0.
Each budget is the time outside the slice, counted from the mean clock arrival
at the slice's port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - max (ns)
     - min (ns)
   * - ``pix_valid``, ``pix_rgb``, ``pix_line_start``, ``pix_frame_start``
     - in
     - ``pclk``
     - 3.3
     - 0
   * - ``drv_ready``
     - in
     - ``oclk``
     - 2.6
     - 0
   * - ``drv_valid``, ``drv_data``, ``drv_line_start``, ``drv_frame_start``
     - out
     - ``oclk``
     - 2.6
     - 0
   * - ``rd_valid``, ``rd_data``, ``rd_first``, ``wr_ready``
     - in
     - ``mclk``
     - 5.0
     - 0
   * - ``rd_ready``, ``wr_valid``, ``wr_data``, ``wr_first``
     - out
     - ``mclk``
     - 5.0
     - 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``rclk``
     - 18.0
     - 0
   * - ``reg_ack``, ``reg_rdata``, ``reg_err``, ``reg_irq``
     - out
     - ``rclk``
     - 18.0
     - 0
   * - the four reset ports
     - in
     - none
     - 7.27 inside the slice
     - not checked
   * - ``scan_in``, ``scan_out`` in ``func``
     - in, out
     - none
     - 16.0 inside the slice
     - not checked
   * - every port with a path, in ``shift``
     - in, out
     - ``scan_clk``
     - 16.0
     - 0

Every input is modelled as driven by ``sg13g2_buf_4`` and every output as
loaded with 20 fF. For the chip this means:

- An input must reach the slice pin no later than the maximum budget after the
  clock edge, and must not change before the edge.
- The path from an output pin to the chip's capturing register, with that
  register's setup time, may take at most the maximum budget. Its own delay must
  cover the register's hold time.
- The chip's registers on these paths are clocked at the slice's mean
  port-register arrival. Any skew between the two comes out of the budget.
- Every input is driven at least as strongly as by ``sg13g2_buf_4``, and every
  output sees at most 20 fF. A longer route needs a buffer at the pin.
- ``scan_mode`` and ``scan_en`` are held at 0 in functional operation, because
  the ``func`` constraints are written for that setting.

The Liberty views carry the ports' timing against each copy's clock pins, and
the chip's timing is checked with them, not with the table above.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - polarity
   * - ``pclk_rst_n``
     - PCLK configuration and PCLK datapath
     - asynchronous, asserted low
   * - ``oclk_rst_n``
     - OCLK
     - asynchronous, asserted low
   * - ``mclk_rst_n``
     - MCLK
     - asynchronous, asserted low
   * - ``rclk_rst_n``
     - RCLK
     - asynchronous, asserted low

Each port reaches only reset synchronizers and the synchronizers that copy it
into other domains. It must be driven glitch-free, and its release may come at
any phase of any clock. A reset must stay asserted for at least 160 ns (four
RCLK cycles) with RCLK running. The flops are cleared asynchronously, and the
length is needed for the RCLK copies of the ready flags to see the assertion.

At power-up the chip asserts all four ports and then releases them in any order.
A domain leaves reset 260 cycles of its own clock after its port is released,
by design (two for the reset synchronizer, 256 for the release count and two
for the release and stage flops), and its clock must run for that count. Each
side of a crossing opens its port after it sees the far domain's release through
its own synchronizer. Software then reads ``STATUS``, in which ``PCLK_READY``
and ``MCLK_READY`` show the two domains released, before it accesses the PCLK
registers. Earlier accesses end with ``reg_err``.

Inside the slice the release flop of each reset drives one stage flop per
region, and each stage flop drives its own buffer tree, so that every region
leaves reset in the same cycle. ``scripts/reset_report.py`` measured the
release's arrival at every asynchronous pin on the final database, with
sign-off's extraction. The spread is the latest arrival minus the earliest, and
the specification holds it to 2.0 ns at every corner. Recovery is checked at
the slow corner and removal at the fast corner.

.. list-table::
   :header-rows: 1

   * - reset
     - stage flops
     - pins
     - spread, slow / typical / fast (ns)
     - recovery slack, slow (ns)
     - removal slack, fast (ns)
   * - PCLK configuration
     - 1
     - 588
     - 0.124 / 0.074 / 0.049
     - 4.956
     - 0.445
   * - PCLK datapath
     - 10
     - 4,902
     - 1.371 / 0.874 / 0.597
     - 4.068
     - 0.336
   * - MCLK
     - 1
     - 104
     - 0.053 / 0.026 / 0.016
     - 8.094
     - 0.408
   * - OCLK
     - 2
     - 93
     - 0.290 / 0.169 / 0.102
     - 5.420
     - 0.375
   * - RCLK
     - 1
     - 69
     - 0.043 / 0.026 / 0.016
     - 37.441
     - 0.418

Every release meets the spread limit at every corner. The PCLK datapath's
latest arrivals at slow are in the filter (up to 4.697 ns) and fetch (up to
4.114 ns) regions, and its earliest in the output region (from 3.326 ns).
The release trees are built by flow/reset_tree.tcl and held as built through
every later repair, and the last global route session sizes their buffers for
the routed load. No change on metal alone can resize them, so the spread of this
base is that of every later revision unless a change adds loads to a tree.

Over the whole design the worst recovery slack is 4.068 ns at the slow corner
(``u_frame_capture.request``) and the worst removal slack 0.176 ns at the fast
corner (``u_register_handshake.rclk_up``).

The slice takes pixels from the first ``pix_frame_start`` after the PCLK
datapath leaves reset. That frame uses settled state and is written back from
row 0, and the first drive word is the first word of its row 0, with
``drv_frame_start``. ``rd_ready`` rises at the first frame start after both PCLK
and MCLK are released. It does not rise before the third MCLK edge after the
MCLK sides of the stream ports leave reset (interface specification, section
State streams).

The four-state reset simulation (odp_slice verification, section Four-state
reset simulation) asserted every port for 160 ns and released them in the order
PCLK, MCLK, OCLK, RCLK. On the RTL of revision 5 none of the 12,600 samples of
the nine control outputs over the 400 RCLK cycles after the last release was
unknown. No other release order was simulated with four-state values.

A reset asserted alone acts as follows:

.. list-table::
   :header-rows: 1

   * - port
     - clears
     - seen at the ports
     - kept
   * - ``pclk_rst_n``
     - tables, registers 0x10 to 0x7F, the PCLK datapath, ``PSTATUS``, the
       PCLK end of the register handshake, whose RCLK end withdraws a pending
       request
     - ``drv_valid``, ``rd_ready`` and ``wr_valid`` go low and PCLK accesses
       end with ``reg_err``. Output resumes at the first frame start after the
       release.
     - ``STATUS``, ``IRQ_ENABLE``, ``TIMEOUT``
   * - ``mclk_rst_n``
     - stream ports
     - ``rd_ready`` and ``wr_valid`` go low and drive words continue with
       settled state. Writeback resumes at the first frame start after the MCLK
       release is seen in PCLK, and fetched state one frame later.
     - tables and every register
   * - ``oclk_rst_n``
     - output port, clock-activity monitors
     - ``drv_valid`` goes low and the words in the output FIFO are dropped. No
       loss is detected while the reset is held. Output resumes at the next
       row 0 after the release.
     - tables and every register
   * - ``rclk_rst_n``
     - ``STATUS``, ``IRQ_ENABLE``, ``TIMEOUT``, the register handshake at both
       ends
     - No access is accepted, and an access in progress ends without
       ``reg_ack``.
     - tables and registers 0x10 to 0x7F, and a window-held write that was
       waiting still lands in the next window

Clock stop and restart
----------------------

Every clock may stop and return at any phase. OCLK watches PCLK and MCLK and
must run whenever a loss is to be detected. OCLK and RCLK are not watched.

A monitor declares its clock lost after 32 OCLK cycles without an activity edge.
By design a stop is detected within 39 OCLK cycles for PCLK and 41 for MCLK,
against the required 64. A loss resets the domain's datapath, sets
``PCLK_LOST`` or ``MCLK_LOST`` in ``STATUS`` and raises ``reg_irq`` if it is
enabled. The loss status is captured even while RCLK is stopped. The release
after the loss sets
``PCLK_RESTARTED`` or ``MCLK_RESTARTED`` in the same way, while releases after
power-on or a port reset set neither (interface specification, section Restart
status).

.. list-table::
   :header-rows: 1

   * - stop
     - seen at the ports
     - after the clock returns
   * - PCLK
     - ``drv_valid``, ``rd_ready`` and ``wr_valid`` go low, and PCLK accesses
       end with ``reg_err``.
     - The domain is released after 263 PCLK cycles. Nothing is sent until the
       next ``pix_frame_start``, whose frame is sent from row 0 with settled
       state and written back. The frame after uses fetched state.
   * - MCLK
     - ``rd_ready`` and ``wr_valid`` go low, and drive words continue with
       settled state.
     - The domain is released after 263 MCLK cycles. The streams reopen at the
       first frame start after the release is seen in PCLK. That frame uses
       settled state and is written back from row 0, and the frame after uses
       fetched state.
   * - OCLK
     - Nothing moves on ``drv_``. Once the output FIFO is full, holding at least
       30 words, further words are dropped and ``FIFO_OVERFLOW`` is set. No
       loss is detected.
     - The held words are sent first, followed by the words after the drop.
   * - RCLK
     - Nothing is reset.
     - Handshakes complete.

The release at 263 cycles is a figure of the design and meets the requirement of
at most 300 cycles. The tables and PCLK registers survive a loss, and software
only clears the loss and restart bits. To have the panel restart at a frame
start after an OCLK stop, the chip asserts ``oclk_rst_n`` while OCLK is stopped
and releases it once OCLK runs again.

The restart simulation (odp_slice verification, section Restart simulation)
stops and restarts PCLK, MCLK and RCLK under traffic on the RTL and on the
final netlist, and checks every drive and state word and the restart times at
the ports against their limits. A stop of OCLK alone is not simulated. In run
r5s it passed with 0 errors on the RTL and on the final netlist. The RTL run
checked 6,416 drive and 1,126 state words, and the netlist run 6,399 and 1,132.
Both runs lost and released PCLK ten times and MCLK ten times, detected every
loss 30 to 35 OCLK cycles after the last edge, and released every domain in
cycle 263.

Spare cells and revision
------------------------

A change made on metal alone cannot add, move or resize a cell. The slice
therefore carries spare cells, placed and fixed in the base, and a revision
field whose bits can be moved to either rail with Metal1 or Metal2 alone.

Each spare cluster is one instance of ``odp_spare_cluster``. Its inputs are
tied low through tie cells of its own, at most seven inputs on a tie, its
outputs are open, and its flops are held in reset with their clocks tied low.
A tie-high of its own is left open for a change that needs a constant one. Its
``u_scan_mode`` buffer has its input on ``scan_mode`` and its output open, so a
change can hold an asynchronous set or reset that it drives from logic inactive
in scan shift, as the design's own are. The spare cells are kept from synthesis
on (``keep`` in synthesis, ``dont_touch`` in every later stage), stay out of the
scan chains, are fixed where the legalizer put them after placement, and pass
equivalence, LVS and the electrical check as they are.

.. list-table::
   :header-rows: 1

   * - cluster
     - cells
     - placed
   * - ``g_spare_grid[0]`` to ``[38]``
     - ``nand2``, ``and2``, ``nor2``, ``or2``, ``inv``, ``a21oi``, ``mux2``,
       ``buf_1``, ``buf_4`` and one ``dfrbpq_1``; three ``tielo``, one
       ``tiehi`` and the ``scan_mode`` buffer
     - on every point of a 180 um grid over the standard-cell area that lies
       at least 25 um clear of the SRAM pairs, their channels and the notch
   * - ``u_spare_rclk_0`` to ``_2``, ``u_spare_oclk``,
       ``u_spare_pclk_reset``, ``u_spare_mclk_reset``, ``u_spare_fetch``,
       ``u_spare_writeback``, ``u_spare_config``
     - the cells of a grid cluster, and ``nand2``, ``nor2``, two ``inv``,
       ``o21ai``, ``a21oi``, ``mux2``, three ``dfrbpq_1`` and two
       ``dfrbp_1`` (with ``Q_N``), with five more ``tielo``
     - at the centroid of the cells that they serve outside the channel
       fences: the register port (three clusters 35 to 44 um apart by the
       south edge), the PCLK and MCLK monitors with the OCLK reset controller, the
       PCLK and MCLK reset controllers, the fetch, the writeback and the
       PCLK configuration registers

No grid point falls in the bands north of the two upper SRAM strips (y above
1,368 um), which hold the MCLK side of the stream FIFOs and are narrower than
the grid's keep-out. A change there must reach the nearest grid cluster
(``g_spare_grid[36]`` to ``[38]``, at y = 1,359 to 1,361 um). The slice holds
873 spare cells in 48 clusters: 492 gates and flops (1.0 % of the 47,273 logic
cells), 144 buffers and 237 ties. Each control cluster has six flops, so the
three register-port clusters hold 18 RCLK flops. The design's own crossings use
only ``dfrbpq_1``, and an asynchronous set is made with inverters round it, as
synthesis maps the event captures. A ``dfrbp_1`` gives ``Q_N`` for that use
without an inverter. The spare cells and the revision ties take 0.40 % of the
notched core (``scripts/check_floorplan.py``).

``build/flow/reports/spare_cells.txt`` lists every spare cell with its
cluster, its place and its type, and ``scripts/spare_report.py`` gives, for each
cluster, the clock leaves and reset nets within 100 um that have a free slot
under the fanout limit of 8 (``build/flow/reports/spare_reach.txt``). The
clock tree builder puts at most seven sinks on a leaf, so that most leaves keep
a slot (section Clocks). The layout picture (``doc/images/placement.png``,
drawn from the placed database) marks the clusters.

Joining a spare flop
~~~~~~~~~~~~~~~~~~~~

A change on metal alone takes a spare flop as follows. Its clock pin leaves its
tie for the output net of a leaf buffer of the flop's domain with a free slot.
Its reset pin leaves its tie for a reset net of that domain with a free slot
(the domain's release tree, or the controller's own synchronized reset for a
flop that must be reset from the source side). Its D input leaves its tie for
the logic that drives it. A flop whose asynchronous set or reset is driven from
logic must have that pin held inactive by ``scan_mode``, which the cluster's
``u_scan_mode`` output gives. Only the changed nets are routed. The clock
report must then be run again, since the new sink changes the leaf's load and
the domain's skew.

For each control cluster, the nearest leaves and reset nets with free slots
within 100 um:

.. list-table::
   :header-rows: 1

   * - cluster (center, um)
     - domain
     - nearest clock leaf (free slots, distance)
     - nearest reset net (free slots, distance)
   * - ``u_spare_config`` (1239.2, 617.6)
     - PCLK
     - ``clkbuf_leaf_149_pclk_registers_tap`` (3, 21 um)
     - ``reset_tree_net_589`` (1, 36 um)
   * - ``u_spare_fetch`` (873.1, 1228.5)
     - MCLK
     - ``clkbuf_leaf_68_mclk_muxed`` (4, 98 um)
     - ``net20451`` (7, 80 um)
   * - ``u_spare_fetch`` (873.1, 1228.5)
     - PCLK
     - ``clkbuf_leaf_79_pclk_registers_north_tap`` (1, 31 um)
     - ``reset_tree_net_363`` (1, 10 um)
   * - ``u_spare_mclk_reset`` (836.3, 25.6)
     - MCLK
     - ``clkbuf_leaf_107_mclk_muxed`` (1, 32 um)
     - ``_063250_`` (6, 67 um)
   * - ``u_spare_mclk_reset`` (836.3, 25.6)
     - OCLK
     - ``clkbuf_4_2__f_oclk_muxed`` (1, 78 um)
     - ``reset_tree_net_122`` (1, 70 um)
   * - ``u_spare_mclk_reset`` (836.3, 25.6)
     - PCLK
     - ``clkbuf_leaf_70_pclk_south_tap`` (1, 22 um)
     - ``reset_tree_net_256`` (1, 52 um)
   * - ``u_spare_mclk_reset`` (836.3, 25.6)
     - RCLK
     - none
     - ``_004265_`` (7, 37 um)
   * - ``u_spare_oclk`` (871.3, 88.8)
     - MCLK
     - ``clkbuf_leaf_107_mclk_muxed`` (1, 41 um)
     - ``_063250_`` (6, 24 um)
   * - ``u_spare_oclk`` (871.3, 88.8)
     - OCLK
     - ``clkbuf_4_3__f_oclk_muxed`` (1, 72 um)
     - ``reset_tree_net_133`` (7, 46 um)
   * - ``u_spare_oclk`` (871.3, 88.8)
     - PCLK
     - ``clkbuf_leaf_64_pclk_south_tap`` (1, 25 um)
     - ``_063027_`` (7, 23 um)
   * - ``u_spare_oclk`` (871.3, 88.8)
     - RCLK
     - ``clkbuf_5_0__f_rclk_muxed`` (2, 84 um)
     - ``net21827`` (7, 24 um)
   * - ``u_spare_pclk_reset`` (876.6, 31.5)
     - MCLK
     - ``clkbuf_leaf_107_mclk_muxed`` (1, 36 um)
     - ``net20455`` (7, 36 um)
   * - ``u_spare_pclk_reset`` (876.6, 31.5)
     - OCLK
     - ``clkbuf_4_2__f_oclk_muxed`` (1, 40 um)
     - ``reset_tree_net_122`` (1, 30 um)
   * - ``u_spare_pclk_reset`` (876.6, 31.5)
     - PCLK
     - ``clkbuf_leaf_528_pclk_registers_tap`` (2, 28 um)
     - ``_063027_`` (7, 35 um)
   * - ``u_spare_pclk_reset`` (876.6, 31.5)
     - RCLK
     - ``clkbuf_5_0__f_rclk_muxed`` (2, 66 um)
     - ``net21828`` (7, 30 um)
   * - ``u_spare_rclk_0`` (1168.3, 24.7)
     - PCLK
     - ``clkbuf_leaf_519_pclk_registers_tap`` (3, 48 um)
     - ``net20720`` (7, 34 um)
   * - ``u_spare_rclk_0`` (1168.3, 24.7)
     - RCLK
     - ``clkbuf_5_29__f_rclk_muxed`` (3, 13 um)
     - ``reset_tree_net_953`` (1, 20 um)
   * - ``u_spare_rclk_1`` (1212.6, 24.5)
     - PCLK
     - ``clkbuf_leaf_519_pclk_registers_tap`` (3, 41 um)
     - ``net20636`` (7, 31 um)
   * - ``u_spare_rclk_1`` (1212.6, 24.5)
     - RCLK
     - ``clkbuf_5_18__f_rclk_muxed`` (3, 20 um)
     - ``reset_tree_net_955`` (1, 19 um)
   * - ``u_spare_rclk_2`` (1133.1, 25.0)
     - OCLK
     - ``clkbuf_4_4__f_oclk_muxed`` (1, 97 um)
     - none
   * - ``u_spare_rclk_2`` (1133.1, 25.0)
     - PCLK
     - ``clkbuf_leaf_521_pclk_registers_tap`` (1, 41 um)
     - ``net21518`` (7, 30 um)
   * - ``u_spare_rclk_2`` (1133.1, 25.0)
     - RCLK
     - ``clkbuf_5_28__f_rclk_muxed`` (3, 13 um)
     - ``reset_tree_net_952`` (1, 8 um)
   * - ``u_spare_writeback`` (1429.7, 1171.6)
     - PCLK
     - ``clkbuf_leaf_41_pclk_registers_north_tap`` (1, 24 um)
     - ``reset_tree_net_900`` (1, 12 um)

Revision
~~~~~~~~

``ID`` [3:0] is ``REVISION`` (interface specification, Register map). Each of
its bits is read from one of two tie cells that sit side by side beside the
register port's read multiplexer, a tie-high (``u_revision_K.u_high``) and a
tie-low (``u_revision_K.u_low``). The unused one's output is open. A later
revision moves a bit by cutting its net from one tie and joining it to the
other with Metal1 or Metal2 alone, so any later revision can give any bit
either value. Revision 5 reads 5 (``ID`` 0x0D55). The tie positions are
cell centres from ``scripts/spare_report.py``.

.. list-table::
   :header-rows: 1

   * - bit
     - revision 5 reads
     - tie-high at (um)
     - tie-low at (um)
   * - 0
     - 1 (tie-high)
     - (1057.9, 35.9)
     - (1059.8, 35.9)
   * - 1
     - 0 (tie-low)
     - (1087.2, 24.6)
     - (1092.5, 28.4)
   * - 2
     - 1 (tie-high)
     - (1100.6, 28.4)
     - (1105.9, 32.1)
   * - 3
     - 0 (tie-low)
     - (1100.6, 35.9)
     - (1105.9, 35.9)

What a change on metal alone can and cannot do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It can rewire any net, use the spare gates and flops, join a spare flop to a
clock leaf and a reset net with a free slot, and move a revision bit. It
cannot add, move, resize or remove a cell, fill included, so it cannot add a
buffer to a clock or release tree, resize a driver to meet a new load, or
repair a timing miss other than with spares and wiring. Every margin of the
base is the margin that such a change has: setup, hold, slew and load, and the
reset release spread, whose trees no later change can resize. The ECO round
that routes a change rewires only the nets it names (runs/closure.rst, ECO
routing of named nets). A change must be made on exactly the release
database, whose digests the README gives.

Test
----

The slice has two modes. ``func`` is normal operation. In ``shift`` every
functional clock is replaced by ``scan_clk`` in its clock mux, every scan flop
loads its scan input, and every internally driven asynchronous set or reset is
held inactive. No capture mode is constrained or verified.

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``scan_mode``, ``scan_en``
     - 0
     - 1
   * - ``scan_clk``
     - held low
     - 25 MHz (40 ns)
   * - four reset ports
     - as in operation
     - 1
   * - ``pclk``, ``oclk``, ``mclk``, ``rclk``
     - running
     - held at 0
   * - other inputs
     - as in operation
     - idle

Of the 8,359 flops of the design, 8,214 are scan flops on eight chains from
``scan_in[n]`` to ``scan_out[n]``, and each chain stays within one clock
domain. The other 145 belong to the synchronizers and event captures, stay
plain flops and are on no chain, and no chain ends on one of them. The 93 spare
flops are on no chain either. The scan shift simulation shifted 3,527 cycles at
40 ns through every chain of the final netlist with 0 errors. Every measured
length equalled the chain table below, and none of the 8,359 set and reset pins
of the design's flops went low during shift.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops
   * - 0
     - ``mclk``
     - 635
   * - 1
     - ``oclk``
     - 81
   * - 2
     - ``pclk``
     - 1,478
   * - 3 to 6
     - ``pclk``
     - 1,479 each
   * - 7
     - ``rclk``
     - 104

The SRAMs' BIST ports are tied inactive inside the slice and cannot be reached
from the chip.

Hand-off views
--------------

The flow ends in ECO rounds of one structure, stages ``13_eco`` and
``14_eco``, which follow stage ``12_skew`` (section Clocks). A round extracts
the filled database as sign-off extracts it and times it in both modes. With
nothing missed it passes that database on unchanged. Otherwise it repairs
slew, load and setup in ``func``, then hold in ``shift`` and last hold in
``func``, routes the nets it touched and fills again. The result is extracted
and timed once more, and a round whose figures come out worse in either mode
is rejected, so that its input goes on in its place. A round whose incremental
route ends congested stops and is rejected in the same way. A round whose
input was passed on unchanged is passed over. Each round also writes
``final.odb``, ``final.def`` and ``final.v``, the GDS is streamed from that
``final.def``, and the views are built by ``make views`` from ``final.odb``.

In run r5s the round's own extraction and timing found no slack, slew or load
miss in the database of stage ``12_skew`` in either mode. Round ``13_eco``
passed it on unchanged and ``14_eco`` was passed over, so the final database is
that of stage ``12_skew``. The final files of the run have these digests:

.. list-table::
   :header-rows: 1

   * - file
     - sha256, first 16 digits
   * - ``final.odb``
     - ``90d94db4b729bbdd``
   * - ``final.gds``
     - ``8b6b267085d66ffe``
   * - ``final.v``
     - ``585278cbeb40e9d2``

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed and filled layout
   * - LEF abstract
     - the notched outline, signal pins, supply straps and obstructions
   * - Liberty
     - the port timing at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corners, one corner written in each timing session
   * - Verilog netlist
     - without power pins, for timing and simulation
   * - Verilog netlist with power pins
     - with ``VDD`` and ``VSS``, for the chip's LVS
   * - SPEF
     - the slice's parasitics at each of the three corners
   * - SDC
     - one standalone file for ``func`` and one for ``shift``

The Liberty views are written for ``shift`` as well as for ``func``, at the
same three corners. The chip times its scan chains through each copy's
``scan_in`` and ``scan_out`` against ``scan_clk``, and the ``func`` models carry
no ``scan_clk`` arc because ``scan_mode`` is held at 0 in that mode.

The constraint files of the repository call ``at_mean_arrival``, a procedure of
the sign-off environment, and the standalone SDC files need no such procedure.
In them each port budget counts from the clock arrival at one register of its
clock (``-reference_pin``). That arrival is taken as the timer takes it, late
for a ``-max`` budget and early for a ``-min`` budget, at outputs as well as at
inputs, so that the views state the port requirements that sign-off judged.
Note that at an output this reading is optimistic against the mean arrival that
defines the budgets (record Hand-off views of route-3, section Shift-mode
budgets (views-4)).

``make views`` writes the views of this layout from the final database and
reads them back. It compares the LEF with the GDS (outline, signal pins and
supply shapes) and the timing of the Liberty views with the sign-off run of the
same database, in both modes at the three corners. It stops when the database
differs from the one that the sign-off run timed, so views are built only from
a database that a sign-off run has timed. ``make views`` on r5s's database
passed both read-backs, with 0 layout differences and 0 timing failures.

Status
------

Revision 5's layout is run r5's ``make signoff`` (commit 6c983ac) up to the
filled database, and run r5s's ``make final`` and ``make signoff`` (commit
15351a1) from it: stage ``12_skew``, the ECO rounds, the GDS, the whole
sign-off run in both modes at the slow, typical and fast corners, and the
project's own checks on the final database.
The figures of this section come from run r5s, and the placed utilization from
run r5. The README gives the release verdict.

The sign-off run of r5s ended in ``FAIL``, with 29 checks passed, 4 not
applicable (frozen, rebuilt, levels, faults) and one failed, ``record``: the
layout has 638 excepted endpoints, recorded as 618 for revision 4. Every
other recorded figure is within its tolerance of revision 4's. The bench,
coverage, mutant, gate-level simulation, crossing, clock, power and static drop
checks passed. Sign-off with ``--record`` on the
same database then passed every check (``SIGNOFF PASS``, 29 passed) and wrote
the figures of this layout into ``runs/signoff.csv``.

DRC ran 862 rules with 0 markers, LVS found no open, short or port fault, and
both equivalence checks passed. Against the RTL, 277 of 28,291 compare points
rest on 20,000 random cycles rather than on a proof. Every slew, load and
fanout figure of the electrical check is within its limit in both modes and at
every corner. The slice has 47,273 cells with buffers and ties aside (492 of
them spare gates and flops) and 8,452 flops, and 65,505 cells are placed
(sign-off size and placement). Utilization of the
notched core, counted over every cell placed before the clock tree with the
SRAMs, is 59.7 % (989,835 um2 of cells) on r5's placed database against the
specification's 53 %. The miss is listed as open in ``signoff/pending``, since
the outline stays as fixed at RTL freeze. Counted over every cell, utilization
is 64.7 % on the routed database (``scripts/check_floorplan.py``).

Setup and hold are met in both modes at every corner. The worst slacks are:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow / typical / fast (ns)
     - hold, slow / typical / fast (ns)
   * - ``func``
     - +0.220 / +2.135 / +2.958
     - +0.220 / +0.117 / +0.057
   * - ``shift``
     - +18.044 / +20.064 / +21.128
     - +0.220 / +0.117 / +0.057

In run r5s the floorplan checks passed on the placed database (with the
utilization miss as listed) and on the final database, as did the clock report,
the reset report, the spare report and the scan shift simulation. The four-state
reset simulation passed on the RTL, and the restart simulation on the RTL and on
the final netlist (section Clock stop and restart).

Not measured: insertion delay and skew of ``scan_clk``, and layout density,
which sign-off's DRC did not check. Not simulated: a stop of OCLK alone, and a
reset release order other
than PCLK, MCLK, OCLK, RCLK with four-state values. No assembly of four copies has
been checked.

Run r6, ``make signoff`` in a clean checkout of commit 15351a1, rebuilt r5s's
placed and final databases, GDS and netlist file for file.
