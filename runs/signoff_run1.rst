First routed pass and whole sign-off run
========================================

The frozen RTL at two iterations was taken from placement to GDS for the first
time, and ``signoff run signoff/odp_slice.toml -j 8`` was run on it whole, in
both modes at the slow, typical and fast corners. The routed database has
53,207 placed cells in 0.887 mm2 and 0.745 mm2 of SRAM on a die of 3.452 mm2
(``die_area_um2`` 3,451,797.5, 2,350.08 x 1,468.8 um as a bounding box of the
notched outline). Global routing had no overflow (Metal2 47 %, Metal3 44 %),
and detailed routing left 0 violations and 0 antenna violations.

Whole run (route-1)
-------------------

Verdict SIGNOFF FAIL. Passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power (82.0 mW), ir (0.20 %, 2.4 mV), drc, lvs, corners, parasitics,
sdc, constrained, exceptions and goals. Not applicable: frozen, rebuilt, levels
and faults. Failed:

.. list-table::
   :header-rows: 1

   * - class
     - items
     - worst
   * - setup, func slow
     - 84 of 13,574 endpoints
     - -1.901 ns, ``u_filter.s3_tag[1]`` to ``u_filter.y_previous[8]``
   * - hold, func
     - 11, 20 and 59 endpoints at slow, typical and fast
     - -0.141 ns into the fetch SRAM's ``A_DIN``
   * - hold, shift
     - 55 to 144 endpoints
     - -0.470 ns on shift paths between synchronizer stages
   * - output hold, shift
     - 96 to 114 of 137 outputs
     - -0.234 ns
   * - clock slew at typical
     - 7 of 6,472 clock pins
     - 297 ps against 150 ps
   * - electrical slew and load
     - 189 pins over at slow, 10 loads over
     - 3.94 ns against 2.51 ns; 424 fF against 300 fF on ``g_rgb``
   * - record
     - runs/signoff.csv has no row
     - the run was not recorded

Slack per mode and corner, setup and hold in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - func
     - -1.901
     - -0.141
     - +1.788
     - -0.118
     - +2.985
     - -0.099
   * - shift
     - +18.454
     - -0.470
     - +20.258
     - -0.372
     - +21.204
     - -0.309

Committed flow (route-3)
------------------------

Two changes followed. A shift-mode session now repairs hold on paths that
exist only in shift mode, and the scan enables (6,536 loads, hidden from repair
by case analysis) are buffered at the tree stage. Setup, slew and load are
repaired again against the global-route wires. A timing and layout run of
sign-off on the result (slack, clocks, electrical, routing, antenna and the
timing checks; drc, lvs and the function checks were not rerun) gave:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - typical hold
     - fast hold
   * - func
     - -1.888 (33 endpoints)
     - +0.013
     - -0.005 (1)
     - -0.015 (5)
   * - shift
     - +18.45
     - +0.013
     - -0.006 (1)
     - -0.057 (6)

Clock slew at typical is 255 ps on 7 pins, 67 pins break the slew limit at
slow and 9 the load limit. The project's own scripts on this database:

.. list-table::
   :header-rows: 1

   * - domain
     - skew slow / fast (ns)
     - insertion slow / fast (ns)
   * - pclk
     - 0.439 / 0.276
     - 2.265 / 1.042
   * - oclk
     - 0.266 / 0.166
     - 1.456 / 0.685
   * - mclk
     - 0.440 / 0.250
     - 1.599 / 0.740
   * - rclk
     - 0.180 / 0.118
     - 1.449 / 0.657

Reset release spread is at most 1.82 ns (PCLK datapath, slow), recovery slack
at least 3.354 ns at slow and removal slack at least 0.255 ns at fast.
Utilization of the notched core is 56.2 % on the routed database, against 53 %.

Cause and next step
-------------------

Nearly every remaining miss is in the filter. Its logic is placed in and beside
the line-buffer column, and its nets cross the 784 um SRAM strips, which block
Metal1 to Metal4, so they detour. The pixel registers ``g_rgb`` then drive up
to 526 fF and the setup paths from ``s3_tag`` lose about 1.9 ns. The
specification keeps unit logic out of the channels and at the mouths, and the
floorplan does not yet enforce that: the next run adds placement regions for
the filter at the mouths of the line-buffer channels, then one repair round
against sign-off's parasitics on the routed database as a scripted ECO.

Synthesis merged each reset controller's stage flops into one, so one flop of
the PCLK datapath drives 3,741 reset pins through a buffered tree. The release
spread still meets 2.0 ns, but the plan's one stage flop per region needs the
stage flops kept apart in synthesis.
