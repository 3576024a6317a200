Placement runs
==============

All runs are ``make place`` (flow/flow.mk, eight threads) at 137.5 MHz with
scan flops and clock gates in, 5 % derates and the stated uncertainty, timed at
the slow corner with ideal clocks. WNS and TNS are for pclk, the worst clock.

place-1: three iterations, first outline
----------------------------------------

The first full RTL placed on the plan's outline of 2,280 x 1,425 um gave 60,161
instances and a design area of 1.71 mm2, 62.6 % of the notched core against the
planned 53 %. pclk missed by 0.192 ns (TNS -0.231 ns); the worst paths ran from
the ``GAIN_FRONT`` register fanout into the stage-F multipliers. Together with
the size trial (runs/size.rst) this decided two iterations.

place-2: two iterations, first outline
--------------------------------------

``SOLVER_ITERATIONS`` = 2 (48,799 instances, 6,472 flops on eight chains)
placed at 56.0 % with pclk WNS -0.064 ns and TNS -0.610 ns, within the 5 %
bound of -0.36 ns. The flow had still overridden the parameter to 3 until this
run, which is why place-1 used three.

place-3: fixed outline
----------------------

The outline was recomputed from place-2's placed area of 1.532 mm2 (0.787 mm2
of cells and 0.745 mm2 of SRAM) for 53 % of the notched core, at 1.6:1 with the
notch at a third of the width and 40 % of the height: 2,350.08 x 1,468.8 um,
notch 783.36 x 587.52 um. The writeback pair moved 70 um east with the edge and
the ``rd_`` and ``wr_`` pins spread over the wider north band.

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ns)
     - TNS (ns)
   * - pclk
     - +0.036
     - 0
   * - oclk
     - +1.331
     - 0
   * - mclk
     - +1.163
     - 0
   * - rclk
     - +17.640
     - 0

``make check_floorplan`` passes every item, utilization 52.8 %. ``signoff run
--early`` on the placed database passes sdc (24 of 24), constrained (19 of 19)
and exceptions (3 of 3), with 18 exceptions covering 594 endpoints. The
crossings check on the placed netlist passes 12 of 12 entries.

The placed layout of place-3 is doc/images/placement.png, made by ``make
doc/images/placement.png``.
