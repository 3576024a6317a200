Closure of the routed misses
============================

The first routed passes (route-1 and route-3, runs/signoff_run1.rst) missed
setup at the slow corner, hold at typical and fast, clock slew, and the
electrical limits, and had no record. This record follows each class from its
cause to the change that removed it. Placement figures are pclk at the slow
corner with ideal clocks, from each stage's own report (``reports/*.txt`` of
the run's build folder); after the tree they are propagated.

Filter placement
----------------

Cause
~~~~~

The worst route-3 path ran from ``u_filter.s3_tag[5]`` through three
``sg13g2_buf_1`` repeaters and a NAND gate to ``u_filter.y_rgb[1]``::

    11  370.7436  2.3345  1.6906  4.0288 ^ place16219/X (sg13g2_buf_1)
     1  236.4355  2.2930  2.6023  9.7914 v _75798_/Y (sg13g2_nand2_1)
                                         -1.8881   slack (VIOLATED)

``place16219`` sat at (632, 733) um inside the upper line-buffer channel and
``_75798_`` at (562, 404) um inside the lower one. The gate that chooses
between the two line pairs had been placed deep in one channel, so its other
input came out of the far channel, round the east end of two strips (which
block Metal1 to Metal4) and back: about 1.2 mm of wire. The same nets gave the
526 fF load on ``g_rgb`` and most of the 67 slew misses.

Fix
~~~

Three changes, judged at placement and after the tree:

1. Channel fences (flow/regions.tcl). Each channel is an exclusive fence
   holding only the cells on nets that reach that pair's SRAMs alone: capture
   flops, address and data drivers, and the repair and hold buffers placed
   there later. The global placer diverges on fences in a notched core
   (GPL-0304: it counts the notch into every region's blocked area), so it
   places with soft blockages over the channels and the west corridor and the
   channel cells fixed at their SRAM pins; the fences are made after it and
   hold every later legalization.
2. A register for each line pair's pixel at its channel mouth
   (``pair_held``, commit a2c107c). The mouths are 400 um apart, and the
   selection between the pairs with the luminance behind it did not fit one
   cycle with that wire in it. Latency rose from 29 to 30 cycles against 48.
3. The pixel pins moved level with the line-buffer channels (y 320 to 815 um).

A fence for the filter's own logic at the mouths was tried and dropped. It
was placed by legalization alone, since the global placer cannot take it, and
every variant was worse than the channel fences without it:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - filter fence
     - after global placement and legalization
     - after repair
     - placed
     - after the tree
   * - place-3 (route-3's placement)
     - frozen
     - none, no channel fences
     - not recorded
     - not recorded
     - +0.036
     - +0.022
   * - place-4a
     - frozen
     - filter flops and their input cones
     - -5.721 / -508.1
     - -0.618 / -46.9
     - -1.189 / -67.9
     - -3.673 / -279.8
   * - place-4b
     - frozen
     - filter flops only
     - -13.19 / -1,301
     - -4.006 / -571.1
     - -5.858 / -788.4
     - not run
   * - place-4c
     - frozen
     - none
     - -4.962 / -189.1
     - -0.753 / -11.9
     - -0.803 / -12.5
     - -0.909 / -17.8
   * - place-5a
     - 3349423
     - filter flops and their input cones
     - -12.85 / -1,595
     - -3.107 / -448.5
     - -4.940 / -518.7
     - not run
   * - place-5b
     - a2c107c
     - filter flops and their input cones
     - -2.868 / -218.5
     - +0.007 / 0
     - -1.843 / -34.4
     - not run
   * - place-5c
     - a2c107c
     - none
     - -0.859 / -17.96
     - +0.021 / 0
     - +0.010 / 0
     - +0.140 / 0

WNS / TNS in ns. Place-4c's 27 failing paths all ran from ``s3_tag`` through
the pair selection and the luminance to ``y_current``, ``y_previous`` and
``y_older``, which decided the mouth register. The placement of place-5c is
doc/images/placement.png: filter flops sit at the east mouths of the
line-buffer channels, and the channels hold only the fence cells.
