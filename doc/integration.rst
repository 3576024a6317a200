Integration notes
=================

The chip places four copies of ``odp_slice``, one for each 960-column quarter of
the panel. Each copy is the same GDS and netlist, with its own clocks, resets,
streams and register port. Nothing connects the copies to each other inside the
slice, so the seam between quarters is handled by the video receiver, which
must send each slice its own 960 columns. The 3 x 3 window replicates the edge
column, so a visible seam at the quarter boundaries is possible where the back
target changes sharply across it.

Clocks and resets
-----------------

PCLK, OCLK, MCLK and RCLK enter on the west edge as in the slice
specification. They may stop and return at any phase, except that OCLK must run
whenever a loss of PCLK or MCLK is to be detected. The reset ports are
asynchronous and asserted low, each for at least 160 ns. After power-up the
chip must assert all four, and release them in any order.

Streams
-------

The DRAM controller serves the ``rd_`` stream in row order from ``rd_first``,
one frame ahead of the video, and accepts the ``wr_`` stream into the next
frame's buffer. After its own retraining or self-refresh it may restart the read
stream from any frame start: the slice realigns on ``rd_first``.

Test
----

In ``shift`` mode the tester holds ``scan_mode`` and ``scan_en`` at 1 and all
four reset ports high, and clocks ``scan_clk`` at 25 MHz. The eight chains run
from ``scan_in[n]`` to ``scan_out[n]``. The SRAMs' BIST ports are tied inactive
inside the slice and are not reachable from the chip.

Power
-----

The slice's supply pins are on TopMetal2. Its static drop target of 2 % is
measured from those pins. The chip's own grid, from the pads to the slice's
pins, is budgeted separately and adds to it.
