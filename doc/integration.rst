Integration notes
=================

The chip places four copies of ``odp_slice``, one for each 960-column quarter of
the panel. Every copy is the same GDS and netlist, with its own clocks, resets,
streams, register port and scan chains, and every copy has its own transmitter
serializer in its notch. Nothing connects the copies to each other inside the
slice. The video receiver must therefore send each copy its own 960 columns.
The 3 x 3 window replicates the edge column, and a visible seam at a quarter
boundary is possible where the back target changes sharply across it.

The slice is not signed off. Its outline is fixed, but the pin positions,
timing, power and clock figures below come from runs before the final sign-off
run and will be replaced by that run's figures (section Status).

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

The bounding box is 3,451,797.5 um2 (``die_area_um2`` of route-1) and the
notched outline covers 2,991,557.8 um2. Standard-cell rows end 10.08 um inside
the west edge, the east edge and the inner edge of the notch, 11.34 um above
the south edge, 9.72 um above the top edge of the notch and 13.5 um below the
north edge.

Every copy is placed in R0 (LEF orientation N), the orientation in which the
slice was hardened and checked, so that its notch lies at its southeast corner.
The notch is chip area and holds that copy's serializer, next to the ``drv_``
pins at the inner corner. The slice uses Metal1 to Metal5 for signals and
TopMetal1 and TopMetal2 for its power grid over the whole outline. The chip
therefore places no cell and routes no wire inside the outline.

Around each copy the chip must leave routing room for the port groups on the
west, north and south edges and in the notch, and room on the west and east
edges to join the supply straps. The east edge above the notch carries no
signal pin. The slice's DRC was run on the block alone (route-1), and the spacing
between copies and to other blocks is set by the chip's own DRC.

Signal pins lie on the slice's tracks, at multiples of 0.48 um in x on Metal2 and
of 0.42 um in y on Metal3, counted from the origin. An origin placed on a
multiple of 0.48 um in x and 0.42 um in y keeps them on a chip track grid of the
same pitch.

Pins
----

Horizontal edges carry their pins on Metal2 and vertical edges on Metal3. Each
pin is 0.2 um wide and reaches 1.0 um into the outline from the edge. The ports
of a group are spread in the order listed, at a whole-micron step from the first
pin, and each pin is then snapped to its track, which moves it by up to half a
pitch. The positions are pin centres, drawn by ``flow/floorplan.tcl`` of commit
65c16a0 and read from the route-3 database. They will be checked against the
final sign-off run.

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
     - 199.92 to 936.18
     - 23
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
     - 860.16 to 1,189.92
     - 5
   * - state write stream
     - ``wr_valid``, ``wr_ready``, ``wr_first``, ``wr_data[0]`` to
       ``wr_data[63]``
     - 67
     - 1,210.08 to 1,474.08
     - 4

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
     - 889.92 to 1,462.08
     - 13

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
     - y 577.08 to 462.0
     - 5
   * - top edge (y = 587.52, facing south), from west to east
     - Metal2
     - ``drv_data[20]`` to ``drv_data[39]``
     - 20
     - x 1,576.8 to 1,671.84
     - 5

That makes 283 signal pins. No signal of the slice uses a layer above Metal5.

Supply pins
-----------

The slice has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply is
joined to ``VDD`` inside the slice. Both nets are pinned on horizontal TopMetal2
straps, 2.2 um wide, and each strap is a pin over its whole length. The figures
below are set by ``flow/pdn.tcl`` and read from the route-3 database.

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
adds to the slice's. Sign-off's power and drop checks of route-1 gave 82.0 mW
and 0.20 % (2.4 mV) for one copy, which puts 328 mW on the chip's grid for four
copies.

Clocks
------

The clock pins are on the west edge. Periods and uncertainties are given in the
slice specification (section Clocks and modes). Inside the slice each clock has
its own tree, balanced to at most 0.6 ns of skew and 2.7 ns of insertion delay,
and the SRAM clock pins hang on the register tree. The chip balances its own
trees to each copy's clock pins with the figures below, which are the same for
every copy.

The insertion delay is the late arrival of the rising edge at the latest
register or SRAM clock pin, from the clock pin of the slice. The skew is that
arrival minus the earliest one. The figures come from ``scripts/clock_report.py``
on the route-3 database, which measured the slow and fast corners only.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow (ns)
     - insertion, typical (ns)
     - insertion, fast (ns)
     - skew, slow (ns)
     - skew, typical (ns)
     - skew, fast (ns)
   * - ``pclk``
     - 2.265
     - not measured
     - 1.042
     - 0.439
     - not measured
     - 0.276
   * - ``oclk``
     - 1.456
     - not measured
     - 0.685
     - 0.266
     - not measured
     - 0.166
   * - ``mclk``
     - 1.599
     - not measured
     - 0.740
     - 0.440
     - not measured
     - 0.250
   * - ``rclk``
     - 1.449
     - not measured
     - 0.657
     - 0.180
     - not measured
     - 0.118
   * - ``scan_clk``
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured

The next run fences the filter logic at the line-buffer channel mouths. That
moves PCLK sinks, and the table will be refreshed from the final sign-off run.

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
from any frame start, because the slice realigns on ``rd_first``. The transfer
rules of every port are in the interface specification.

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

The slice takes pixels from the first ``pix_frame_start`` after the PCLK
datapath leaves reset. That frame uses settled state and is written back from
row 0, and the first drive word is the first word of its row 0, with
``drv_frame_start``. ``rd_ready`` rises at the first frame start after both PCLK
and MCLK are released.

The four-state reset simulation (odp_slice verification, section Four-state
reset simulation) asserted every port for 160 ns and released them in the order
PCLK, MCLK, OCLK, RCLK. None of the 12,600 samples of the control outputs after
the release was unknown. No other release order was simulated with four-state
values.

A reset asserted alone acts as follows:

.. list-table::
   :header-rows: 1

   * - port
     - clears
     - seen at the ports
     - kept
   * - ``pclk_rst_n``
     - tables, registers 0x10 to 0x7F, the PCLK datapath, ``PSTATUS``, the
       register handshake at both ends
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
against the required 64. The unit simulation of the domain control (commit
6358b39) detected every stop at most 35 OCLK cycles after the last edge. A loss
resets the domain's datapath, sets ``PCLK_LOST`` or ``MCLK_LOST`` in ``STATUS``
and raises ``reg_irq`` if it is enabled. The loss status is captured even while
RCLK is stopped.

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
     - Nothing moves on ``drv_``. Once the 16-word output FIFO is full, further
       words are dropped and ``FIFO_OVERFLOW`` is set. No loss is detected.
     - The held words are sent first, followed by the words after the drop.
   * - RCLK
     - Nothing is reset.
     - Handshakes complete.

The release at 263 cycles is a figure of the design, and the unit simulation of
the domain control measured 263. It meets the requirement of at most 300 cycles.
The tables and PCLK registers survive a loss, and software only clears the loss
bits. To
have the panel restart at a frame start after an OCLK stop, the chip asserts
``oclk_rst_n`` while OCLK is stopped and releases it once OCLK runs again.

The restart simulation (commit 9e25035, seed 1) stopped PCLK, MCLK and RCLK 12
times each under traffic, two of the PCLK stops with OCLK stopped too, and
checked 4,973 drive words and 921 state words with 0 errors. The first PCLK
register access was accepted 274 to 282 PCLK cycles after PCLK returned, which
includes the register port's RCLK synchronizer. ``rd_ready`` rose 324 to 509
MCLK cycles after MCLK returned, the spread being the wait for a frame start.
A stop of OCLK alone was not simulated.

Test
----

The slice has two modes. ``func`` is normal operation. In ``shift`` every
functional clock is replaced by ``scan_clk`` in its clock mux, every flop loads
its scan input, and every internally driven asynchronous set or reset is held
inactive. No capture mode is constrained or verified.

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

All 6,472 flops are scan flops on eight chains from ``scan_in[n]`` to
``scan_out[n]``. Each chain stays within one clock domain. The scan shift
simulation on the place-3 database (commit 65c16a0) shifted 3,169 cycles at
40 ns through every chain with 0 errors, and every measured length equalled
the chain table:

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops
   * - 0
     - ``mclk``
     - 646
   * - 1
     - ``oclk``
     - 104
   * - 2 to 5
     - ``pclk``
     - 1,120 each
   * - 6
     - ``pclk``
     - 1,121
   * - 7
     - ``rclk``
     - 121

The SRAMs' BIST ports are tied inactive inside the slice and cannot be reached
from the chip.

Hand-off views
--------------

The views are built by ``make views`` from the routed database of the flow.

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

The constraint files of the repository call ``at_mean_arrival``, a procedure of
the sign-off environment, and the standalone SDC files need no such procedure.
Views are released only from the signed-off database, and none has been
released yet.

Status
------

The slice is not signed off. The runs behind the figures in this document are:

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - route-1 (commit fcbfdfb)
     - the whole sign-off run, both modes, slow, typical and fast
     - SIGNOFF FAIL on setup and hold slack, clock slew, electrical limits and
       the record. DRC (0 markers), LVS, equivalence, gate-level simulation,
       power and IR drop pass.
   * - route-3 (commit fcbfdfb)
     - sign-off's timing and layout checks on the committed flow, and
       ``scripts/clock_report.py`` and ``scripts/reset_report.py``
     - setup -1.888 ns at slow (33 endpoints), hold -0.015 ns in ``func`` and
       -0.057 ns in ``shift`` at fast, reset release spread at most 1.82 ns
   * - place-3 (commit 65c16a0)
     - the scan shift simulation of the placed netlist
     - 8 chains, 0 errors
   * - RTL simulations (commits 6358b39 and 9e25035)
     - the domain control unit simulation, the restart simulation and the
       four-state reset simulation
     - pass

Not run on route-3: DRC, LVS, equivalence, the function checks and the IR drop
check. Not run on any routed database: the scan shift simulation. Not measured:
insertion delay and skew at the typical corner and for ``scan_clk``. Not built:
the hand-off views. No assembly of four copies has been checked.

These items are open, as listed in ``signoff/pending`` and in the project
overview (section What is open):

- Setup misses at the slow corner (-1.888 ns on 33 filter endpoints), and hold
  on a few endpoints at the typical and fast corners. Output hold in ``shift``
  was not judged again after the shift-mode hold stage was added.
- 7 clock pins reach 255 ps against the 150 ps slew limit at typical. At slow,
  67 pins break the slew limit and 9 the load limit, on the filter's nets.
- Utilization is 56.2 % on the routed database against 53 %.
- The sign-off record has no row, and the record check fails.
- Synthesis merges each reset controller's stage flops into one.
- The locked limits state ``cells = 62000``, twice the planned size of about
  31,000. Synthesis gives 40,177 cells, 29 % above the plan.
- A ``LINE_GROUPS`` change between frames sends the previous frame's last
  writeback row with the new length. No test covers it yet.
- Four mutants survive the bench.

The figures that will be refreshed from the final sign-off run are the pin
positions, the clock insertion delays and skews, the reset release spread, the
power and IR drop, and the scan chain result on the routed netlist.
