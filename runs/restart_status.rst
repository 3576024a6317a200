Restart status runs
===================

Revision 2 adds ``PCLK_RESTARTED`` and ``MCLK_RESTARTED`` to ``STATUS``, their
enables to ``IRQ_ENABLE`` and reads 2 in ``REVISION``, as a change to be made
on release 1.4's spare cells. Release 1.4's files stay as they are, and the
change is ``eco/restart_status.patch``. Every run below was made on copies that
``make eco-source`` built from the base files of commit bedea0d, either with
the whole patch or, with ``ECO_RTL=base``, with the patch less its RTL part.
The bench runs used ``make eco-bench``, the restart simulation
``make eco-restart``.

Bench
-----

.. list-table::
   :header-rows: 1

   * - RTL
     - ``build/signoff/``
     - result
   * - release 1.4 (patch without its RTL part)
     - ``eco_bench_base_rtl``
     - bench 0 of 12 runs pass, SIGNOFF FAIL
   * - revision 2 (whole patch)
     - ``eco_bench``
     - bench 19 of 19 items pass in 194 s, SIGNOFF PARTIAL

On release 1.4's RTL every run fails on the ID (``0x0d51`` read, ``0x0d52``
expected), and these restart checks fail besides:

.. list-table::
   :header-rows: 1

   * - run
     - failing check
   * - ``registers``
     - ``IRQ_ENABLE`` reads 0x0005 after a write of 0xffd5, expected 0x0015
   * - ``registers``
     - ``STATUS`` after PCLK returned reads 0x0301, expected 0x0109; after
       clearing ``PCLK_LOST`` 0x0300, expected 0x0108
   * - ``registers``
     - ``reg_irq`` low with ``PCLK_RESTARTED`` enabled
   * - ``registers``
     - ``STATUS`` after two losses and one release reads 0x0301, expected
       0x0109
   * - ``clock_stops``
     - ``STATUS`` at the end reads 0x0303, both restart bits expected
   * - ``clock_stops``
     - MCLK releases with RCLK stopped and a clear at edge 2 or 3:
       ``STATUS`` reads 0x0300, expected 0x0010, and ``reg_irq`` is low
   * - ``long_reset``
     - ``IRQ_ENABLE`` reads 0x0007 after a write of 0x0037

The clear at RCLK edge 4 expects the bit clear, so it passes on both.

A deliberately broken copy of revision 2, in which the loss memory is set by
the port reset and a clear wins over a set in ``STATUS``, failed ``long_reset``
(``reg_irq`` raised after the release of ``pclk_rst_n``) and ``clock_stops``
(the clear at edge 3 cleared ``MCLK_RESTARTED``), and passed the other runs.
After power-on the bench cannot see the first fault, because the RCLK domain
is still in its release count when the PCLK and MCLK releases are captured.

Restart simulation
------------------

Each seed stopped PCLK 13 times (8 long, 2 of them with OCLK stopped and 1 with
RCLK stopped across the release), MCLK 13 times (7 long, 1 with RCLK stopped)
and RCLK 12 times.

.. list-table::
   :header-rows: 1

   * - figure
     - seed 1
     - seed 2
     - seed 3
   * - drive and state words checked
     - 6,225 and 1,162
     - 5,830 and 1,068
     - 5,506 and 999
   * - releases after a loss read once, PCLK and MCLK
     - 8 of 8, 7 of 7
     - 8 of 8, 7 of 7
     - 8 of 8, 7 of 7
   * - short stops reported
     - 0 of 11
     - 0 of 11
     - 0 of 11
   * - ``STATUS`` reads, ``reg_irq`` high
     - 750, 6
     - 756, 9
     - 715, 6
   * - loss detection, PCLK and MCLK, OCLK cycles
     - 33 to 35, 31 to 35
     - 32 to 34, 27 to 35
     - 32 to 35, 31 to 34
   * - stage reset release, cycles after the return
     - 263
     - 263
     - 263
   * - first accepted PCLK access after a return (RCLK running)
     - cycle 275 to 283
     - cycle 273 to 282
     - cycle 274 to 283
   * - traffic, PCLK periods (budget 50,000)
     - 43,944
     - 42,366
     - 40,125
   * - errors
     - 0
     - 0
     - 0

Traffic took 40,125 to 43,944 PCLK periods, against 36,403 to 39,213 in the
runs of the Restart simulation runs record, which had two long stops fewer.
Without the RTL part the same seeds fail with 15
errors each, one for every release after a loss that ``STATUS`` never showed,
and the runner also reports that ``reg_irq`` was high in none of the 756, 762
and 721 reads. Every other check of those runs passed. A broken copy whose PCLK
loss memory is never cleared by the release failed seed 1 with 150 errors
(0 of 8 PCLK releases read once, 142 reads after short stops). The broken copy
of the bench section passed the restart simulation, as its two faults need a
port reset or a clear in one exact RCLK cycle.

``scripts/run_reset_x.py`` passed on the revision 2 copy (12,600 samples, none
unknown).

Coverage and mutants
--------------------

``make eco-function`` ran the bench, coverage and mutants on the revision 2
copy with four jobs (``build/signoff/eco_function``), in 718 s.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 19 of 19 items pass
   * - coverage
     - lines 99.339 % (902 of 908), branches 98.711 % (383 of 388); no
       uncovered point lies in the change
   * - mutants, all
     - 28 of 30 caught (1 proved equivalent, 2 set aside and redrawn)
   * - mutants, control
     - 19 of 20 caught

Two of the drawn mutants fall in the change, ``mclk_loss_held`` stuck at 0 in
``mclk_restart`` and ``scan_mode`` inverted in the request clear of
``u_mclk_restart_capture``, and ``clock_stops`` catches both. The three
survivors (``u_pclk_reset.stage_q`` never reset,
``u_register_handshake.u_rclk_up_sync.q`` stuck at 1,
``u_pclk_monitor.idle_count`` never reset) are outside the change.

Change on metal
---------------

``make eco-layout`` makes the change on a copy of release 1.4's final database
with ``eco/restart_status.tcl``. It first compares the base with
``eco/base_digests.txt`` and stops on any difference: on the database of the
other draw of the release flow (r14e) it stopped with both files failed, and on
the release 1.4 database (r14c) both matched. The patched RTL is synthesized by
the base's synthesis script into 40,926 logic cells and 7,080 flops, 16 flops
more than the base. ``eco/eco_nets.py`` finds the base nets that the register
port's new logic reads (the read and write strobes of ``STATUS`` and
``IRQ_ENABLE``, and write data bits 3 to 5) by their function in release 1.4's
netlist, simulated on 16,384 random vectors with the kit's Liberty functions,
since synthesis numbered them.

Sign-off's equivalence check of an unrouted change against the resynthesized
RTL passed (6 of 6 items), with the 16 new flops matched to spare flops. Its
crossings check found the four new crossings of the two restart captures, and
passed 14 of 14 once the change's configuration listed them by the nets that
the stage names (``u_pclk_restart_capture.request_n`` and so on), since the
spare flop that carries each of them depends on which pins are free.

The routed change took several runs (``runs/runs.csv``, rev2-eco-1 to
rev2-eco-9). Every violation that the detailed router left was a Metal2 short
or spacing error at the output pin of a spare cell, where a kept net's Metal2
wire ran over or beside the pin. An output pin that is open in the base holds
no access via, so the base's router used the track freely. One such wire
(rev2-eco-1) was a PCLK reset tree net over the PCLK cluster's spare inverter,
which the change may not move. Releasing only the signal wires in the
violations, with or without new guides for them, and then releasing every
signal net, left 60, 37 and 44 violations (rev2-eco-2 to rev2-eco-4).
The stage now takes no spare cell whose used output lies within 0.3 um of
another net's Metal2 wire, and takes the nearest free cell of the type instead,
within 400 um, listing the skipped one with its reason. Spare tie nets over a
taken output are routed again with the change.

Rev2-eco-2 also showed the antenna ratios of a change without diodes: the two
acknowledge nets from the register port to the reset controllers reached 387.9
and 404.2 on Metal4 against 200, the inverted ``scan_mode`` net that the loss
term used 205.6, and ``mclk_released``, routed again for its new loads, 209.8 on
Metal3. The loss term now takes ``scan_mode`` from the cluster's own tap and the
capture's complement from beside the capture, and each of the four long nets
has a grid cluster's buffer near its middle and ends on a multiplexer's select,
its largest input.

The last runs stopped in the edits, for want of a free flop of the right type
within 400 um once each wire was widened (rev2-eco-7 and rev2-eco-8). The stage
now checks only the outputs that a flop's role uses, and takes a ``dfrbpq_1``
and a spare inverter where no ``dfrbp_1`` is free for an acknowledge
synchronizer. Rev2-eco-9 then took 66 spare cells, 37 of them in place of named
ones, and its first detailed route left two shorts, between the MCLK cluster's
tie-high and a signal net whose Metal2 wire crosses it. The base gives every
spare tie-high a net of its own without loads, which the stage had counted as
a used net, so it never tested the pin.

With that fixed, rev2-eco-10 took 66 spare cells (38 in place of named ones,
and grid cluster 33's tie-high for the MCLK cluster's), made 70 nets and 223
pin edits, and its first detailed route ended with no violation. The stage
then stopped on six antenna violations, which a change on metal alone cannot
repair with diodes:

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - layer
     - cumulative ratio (limit 200)
   * - ``u_register_port.irq_enable_4_d``
     - ``g_spare_grid[4].u_cluster.u_flop_0/D``
     - Metal3
     - 701.9
   * - ``_19473_`` (``IRQ_ENABLE`` selected)
     - ``g_spare_grid[10].u_cluster.u_nand2/A``
     - Metal4
     - 402.5
   * - ``u_pclk_restart_capture.ack_sync_n_near``
     - ``g_spare_grid[22].u_cluster.u_buf_large/A``
     - Metal4
     - 388.6
   * - ``u_register_port.irq_enable_5_d``
     - ``u_spare_config.g_control.u_flop_2/D``
     - Metal3
     - 336.2
   * - ``u_mclk_restart_capture.request_n_near``
     - ``g_spare_grid[12].u_cluster.u_buf_large/A``
     - Metal4
     - 250.6
   * - ``mclk_released``
     - ``u_mclk_reset.count[3]/SCD``
     - Metal3
     - 229.2

Each of the first five ends on a cell that the stage took in place of a
covered one near the register port or the reset controllers, up to 400 um
away, and the halfway buffers moved with them. ``mclk_released`` is a base net
routed again for its two new loads. In each case the gate's Metal3 or Metal4
wire reached the driver only through a higher layer, so that the gate saw the
whole lower wire without the driver's diffusion when that layer was etched.

The global router's own antenna repair with jumpers alone (rev2-eco-11) found
four violations on the global routes, but it left wires made from those routes
on the changed nets, and the detailed router then stopped on a pin without an
access point. A route-only trial that reloaded an unrouted change to try
routings faster (rev2-eco-12) stopped because the incremental global router
took up none of the reloaded nets.

The stage now gives each changed net whose load lies more than five gcells
(36 um) from its driver guides of its own: a stack from Metal1 to Metal3 at the
driver, a Metal4 trunk in the driver's column, and for each load a Metal5
branch in the load's row and a stack from Metal1 to Metal5 in the load's gcell.
Up to Metal4 a load's gate then sees only its own stack, the trunk is joined to
the driver, and on Metal5 the whole net is joined. In rev2-eco-13, 77 of the 165
nets routed again had such guides; the detailed router's first iteration left
690 violations and the fourth none, and the antenna check found none. The
stage changed the wiring of 163 nets: the 159 that it names and four spare tie
nets that it routed again for room at a taken cell's output.

Sign-off of that database (rev2-dev-1) passed its frozen check (20 of 20 items,
with the 163 nets as the exception), structure, placement, crossings (14 of
14), antennas, LVS, parasitics, corners and slack (42 of 42), and failed the
fanout limit at every corner and mode on two base nets that the new logic
reads: ``write_enable_n`` (8 loads in the base) drove 10 and ``select_status``
(7) drove 9. The stage now takes a spare buffer near such a net's driver,
after every other cell, moves the change's loads behind it, and where the
buffer would be the ninth load moves the nearest base loads behind it too.

The same run failed sign-off's check against the RTL (``rtl``, 3 of 6 items):
the acknowledge synchronizers of both restart captures differed in next state
and reset, the sticky bits had no partner, and 276 other RTL registers were left
unpaired. The check pairs registers by the names of their instances or output
nets, and the spare flops carry the spare cells' instance names. A copy of that
database with the two acknowledge nets renamed failed as well (rev2-rtl-1, with
the captures' resets and 22 SRAM inputs now differing), and a copy whose new
output nets carried the RTL's register names passed 7 of 7 items, with 276 of
24,175 compare points resting on random cycles as in the base (rev2-rtl-2). The
stage now names the sticky bits' outputs ``u_register_port.sticky[3]`` and
``[4]``, the enables' ``u_register_port.irq_enable[4]`` and ``[5]``, and puts
each request flop's unused Q on a net of its own named as the RTL register.

Its goals failed on ``cells_removed`` 2: the revision tie that a bit leaves was
left with no connection, and the netlist comparison counts such a cell as
removed, though placement and base layers were unchanged. The tie left unused
now keeps a net of its own without loads, as the base gives each bit's unused
tie.

The spare report (``scripts/spare_report.py``) judges a base's readiness for a
change. On rev2-dev-1's database it failed two items: ``u_spare_rclk_0`` and
``u_spare_rclk_1`` no longer reach an RCLK reset tree net with a free slot
within 100 um, since the change took those slots. ``make eco-signoff`` lists
such items as capacity that the change used; any other failure of the report,
or a report that did not finish, fails the target.

Rev2-eco-15 ran the stage with these fixes on release 1.4's database. It took
68 spare cells (two of them the fanout buffers), gave 81 of the 172 nets that it
routed again antenna guides, and its detailed route and antenna check ended
with no violation. Sign-off of that database with the configuration then in use
(rev2-dev-2) passed 29 checks, among them equiv (7,161 registers proved),
rtl (7 of 7 items), structure, crossings (14 of 14), placement, antenna, DRC
(862 rules, 0 markers), LVS, slack (42 of 42), electrical (19 of 19, no pin
over its slew, load or fanout limit at any corner or mode), clocks, gatesim,
bench, coverage, mutants and goals (cells added, removed, moved and resized 0;
nets rerouted 166). It failed two: ``record``, since ``runs/signoff.csv`` held
no row for the change's configuration yet, and ``frozen`` (19 of 20), whose
exception named four nets that the change made without wiring (each request
flop's Q net and the two revision ties left unused) and so matched no change.
``eco/eco_config.py`` now leaves such nets out, reading them from the stage's
list of named nets. With that exception the frozen check of the same database
passed 20 of 20 items, base layers, placement, pins, pin order, outline, ports
and every metal and via layer outside the exception unchanged.

The worst slacks of rev2-dev-2, against release 1.4's:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow / typical / fast (ns)
     - hold, slow / typical / fast (ns)
   * - ``func``, revision 2
     - +0.514 / +2.230 / +2.957
     - +0.198 / +0.106 / +0.053
   * - ``func``, release 1.4
     - +0.514 / +2.230 / +2.957
     - +0.289 / +0.154 / +0.074
   * - ``shift``, revision 2
     - +16.059 / +18.971 / +20.547
     - +0.198 / +0.106 / +0.053
   * - ``shift``, release 1.4
     - +17.624 / +19.767 / +20.937
     - +0.289 / +0.144 / +0.057

The worst hold at the slow and fast corners is now a path of the change, from
the MCLK capture's first acknowledge flop to the second (sign-off's slack item
at slow, ``eco/new_paths.py`` at fast); the worst setup paths are the base's.

Spare cells used
~~~~~~~~~~~~~~~~

By cluster and type (``eco/spare_use.py`` on rev2-eco-15's database; the
farthest pin is the distance, along x plus y, from the taken cell to the
farthest other pin on its signal nets):

.. list-table::
   :header-rows: 1

   * - cluster
     - taken
     - by type
     - farthest pin (um)
     - left free (gates / flops)
   * - ``u_spare_config``
     - 2
     - dfrbpq_1 1, nand2_1 1
     - 607
     - 15 / 5
   * - ``u_spare_fetch``
     - 1
     - a21oi_1 1
     - 162
     - 15 / 6
   * - ``u_spare_mclk_reset``
     - 7
     - dfrbp_1 1, dfrbpq_1 1, inv_1 2, mux2_1 1, nand2_1 1, nor2_1 1
     - 1090
     - 11 / 4
   * - ``u_spare_oclk``
     - 3
     - buf_1 1, inv_1 2
     - 888
     - 13 / 6
   * - ``u_spare_pclk_reset``
     - 7
     - a21oi_1 1, dfrbp_1 1, dfrbpq_1 1, mux2_1 1, nand2_1 2, nor2_1 1
     - 814
     - 11 / 4
   * - ``u_spare_rclk_0``
     - 12
     - a21oi_1 1, buf_1 1, dfrbp_1 1, dfrbpq_1 3, inv_1 1, mux2_1 1, nand2_1 1, nor2_1 1, o21ai_1 1, or2_1 1
     - 395
     - 8 / 2
   * - ``u_spare_rclk_1``
     - 13
     - buf_1 1, dfrbp_1 1, dfrbpq_1 3, inv_1 1, mux2_1 2, nand2_1 2, nor2_1 1, o21ai_1 1, or2_1 1
     - 451
     - 7 / 2
   * - ``u_spare_rclk_2``
     - 6
     - and2_1 1, buf_4 1, dfrbpq_1 1, nand2_1 2, or2_1 1
     - 906
     - 11 / 5
   * - ``g_spare_grid[4].u_cluster``
     - 2
     - dfrbpq_1 1, mux2_1 1
     - 710
     - 8 / 0
   * - ``g_spare_grid[5].u_cluster``
     - 2
     - buf_4 1, nand2_1 1
     - 1090
     - 7 / 1
   * - ``g_spare_grid[6].u_cluster``
     - 3
     - buf_1 1, nor2_1 1, or2_1 1
     - 540
     - 6 / 1
   * - ``g_spare_grid[8].u_cluster``
     - 1
     - buf_4 1
     - 843
     - 8 / 1
   * - ``g_spare_grid[9].u_cluster``
     - 1
     - dfrbpq_1 1
     - 364
     - 9 / 0
   * - ``g_spare_grid[10].u_cluster``
     - 1
     - nand2_1 1
     - 710
     - 8 / 1
   * - ``g_spare_grid[12].u_cluster``
     - 1
     - buf_4 1
     - 928
     - 8 / 1
   * - ``g_spare_grid[13].u_cluster``
     - 1
     - or2_1 1
     - 600
     - 8 / 1
   * - ``g_spare_grid[22].u_cluster``
     - 1
     - buf_4 1
     - 906
     - 8 / 1
   * - ``g_spare_grid[30].u_cluster``
     - 1
     - mux2_1 1
     - 170
     - 8 / 1
   * - ``g_spare_grid[33].u_cluster``
     - 3
     - buf_1 1, mux2_1 1, nand2_1 1
     - 928
     - 6 / 1

The cells farther than 400 um from a pin that they drive or read are the four
halfway buffers of the capture nets (843 to 1,090 um end to end), the
inverters and gates that read ``pclk_released`` and ``mclk_released`` (558 to
888 um), and the register port's enables and read-data terms, for which the
named cells beside the register port had covered outputs. 443 gates and 77 flops
are left with every input on a tie and every output open.

New paths
~~~~~~~~~

Worst slack (ns) of the paths to each new flop's D and from its clock pin, in
the func mode with sign-off's parasitics of rev2-dev-2 (``eco/new_paths.py``;
"none": no timed path, as the captures' inputs cross from PCLK or MCLK):

.. list-table::
   :header-rows: 1

   * - flop (role)
     - to D, setup slow / fast
     - to D, hold slow / fast
     - from clock, setup slow / fast
     - from clock, hold slow / fast
   * - pclk_held
     - 4.842 / 6.307
     - 0.743 / 0.238
     - 5.988 / 6.673
     - 0.421 / 0.136
   * - pclk_request
     - 5.465 / 6.497
     - 0.421 / 0.136
     - 4.923 / 6.422
     - 0.518 / 0.169
   * - mclk_held
     - 7.226 / 8.774
     - 1.033 / 0.331
     - 8.348 / 9.226
     - 0.676 / 0.210
   * - mclk_request
     - 8.248 / 9.186
     - 0.428 / 0.137
     - 4.984 / 6.449
     - 0.428 / 0.137
   * - pclk_capture
     - none / none
     - none / none
     - 38.484 / 38.792
     - 0.226 / 0.058
   * - pclk_ack_meta
     - 38.484 / 38.792
     - 0.226 / 0.058
     - 38.536 / 38.811
     - 0.241 / 0.073
   * - pclk_ack_sync
     - 38.536 / 38.811
     - 0.241 / 0.073
     - 5.244 / 6.492
     - 0.332 / 0.088
   * - pclk_ack_last
     - 38.334 / 38.745
     - 0.332 / 0.088
     - 38.063 / 38.645
     - 0.593 / 0.186
   * - pclk_restarted
     - 16.913 / 19.578
     - 0.593 / 0.186
     - 37.248 / 38.379
     - 0.673 / 0.220
   * - mclk_capture
     - none / none
     - none / none
     - 38.537 / 38.818
     - 0.256 / 0.075
   * - mclk_ack_meta
     - 38.537 / 38.818
     - 0.256 / 0.075
     - 38.496 / 38.789
     - 0.198 / 0.053
   * - mclk_ack_sync
     - 38.496 / 38.789
     - 0.198 / 0.053
     - 5.093 / 6.455
     - 0.349 / 0.109
   * - mclk_ack_last
     - 38.346 / 38.740
     - 0.349 / 0.109
     - 37.658 / 38.543
     - 0.933 / 0.297
   * - mclk_restarted
     - 16.496 / 19.449
     - 0.933 / 0.297
     - 36.141 / 38.025
     - 1.481 / 0.470
   * - enable_4
     - 15.427 / 19.133
     - 1.490 / 0.501
     - 34.941 / 37.655
     - 1.863 / 0.591
   * - enable_5
     - 15.201 / 19.051
     - 1.746 / 0.585
     - 34.124 / 37.419
     - 1.952 / 0.631

Run r15d
~~~~~~~~

Run r15d is ``make signoff`` in a clean checkout made at commit c0cf866 and
moved to 682c9fd during the base's sign-off, before the change's stage; the
commits between change only ``eco/eco_config.py``, which no stage of the base
reads. It is therefore not a release run. It rebuilt release 1.4's database
file for file (final database 4f9b0d9251ff02dd, GDS 322a35b83dbab111, netlist
f6a5bef96428b17b), ``make eco-base`` found both digests equal, and the base's
configuration passed on it: SIGNOFF PASS odp_slice, 30 passed. The change's
stage then built the same database as rev2-eco-15 file for file (``eco.odb``
210604d088009cbe, ``eco.v`` ff2d9d21bb077fcd; ``eco.gds`` 51e38b99924c9ec8).
The change's sign-off ended in SIGNOFF FAIL odp_slice_rev2, 30 passed, failed
only ``record``, since ``runs/signoff.csv`` had no row for the configuration;
frozen passed 20 of 20 items with cells added, removed, moved and resized 0 and
nets rerouted 166. Its figures are those of rev2-dev-2 above.

The project's scripts on the changed database in that run:

- the restart simulation on the patched RTL and on the change's netlist
  passed (seed 1): PCLK 8 releases after a loss (1 with RCLK stopped), 8 read
  once; MCLK 7 (1 with RCLK stopped), 7 read once; 11 short stops, none
  reported; ``reg_irq`` checked in 750 ``STATUS`` reads; 0 errors;
- the four-state reset simulation of the patched RTL passed;
- the clock report passed. The domains that gained sinks, skew and insertion
  at slow / typical / fast: PCLK 6,109 sinks, 0.446 / 0.294 / 0.226 and
  2.358 / 1.530 / 1.077 ns; MCLK 648 sinks, 0.247 / 0.182 / 0.143 and
  1.277 / 0.831 / 0.572 ns; RCLK 133 sinks, 0.071 / 0.045 / 0.050 and
  1.345 / 0.858 / 0.592 ns (limits 0.6 and 2.7 ns);
- the reset report passed. Release spread at slow / fast: PCLK datapath
  0.981 / 0.341, configuration 0.127 / 0.044, MCLK 0.105 / 0.043, OCLK
  0.115 / 0.046, RCLK 0.269 / 0.098 ns (limit 2.0 ns); RCLK's spread grew from
  0.066 ns, since its release tree gained the new sticky and enable flops;
  worst recovery 4.049 ns at slow, worst removal 0.178 ns at fast;
- the spare report failed only the two capacity items that ``make
  eco-signoff`` lists (``u_spare_rclk_0`` and ``u_spare_rclk_1`` reach no RCLK
  reset tree net with a free slot), and its revision checks read bits 0 to 3
  as 0, 1, 0, 0 (``REVISION`` 2), each bit on one tie with the other open;
- two scripts failed, and ``make signoff`` ended with an error. The floorplan
  check of the routed database looked for the crossing wrappers' flops by
  instance name and missed the ten flops of the two restart captures, which
  are spare cells named by their output nets; it now also pairs a flop by its
  output nets, as sign-off does, and passes on the changed database and on the
  base. The scan shift simulation looked for the chain table beside the
  changed database; ``make eco-signoff`` now gives it the base's table, since
  the change leaves the chains as they are, and with it the simulation passed
  on the changed database (SCAN PASS). Both fixes came after r15d and have not
  yet run inside a ``make signoff``.

In r15d's checkout, after the run, ``signoff run build/eco/odp_slice_rev2.toml
--record`` ended in SIGNOFF PASS odp_slice_rev2 with 30 checks passed and wrote
the configuration's 15 figures to ``runs/signoff.csv`` (rev2-record-1), and
``make eco-views`` built the hand-off views of the changed database with both
read-backs passing: layout 0 differences, timing 0 failures (rev2-views-1).
``--release`` was not run. Since the checkout was moved during its run, none of
this is the release; the rows in ``runs/signoff.csv`` are those of r15d's
database, which the change's stage rebuilt file for file in two runs.

Not run
-------

Release 1.5 has not been made. Its release run, ``make signoff`` in a clean
checkout of the release commit followed in that checkout by ``signoff run
build/eco/odp_slice_rev2.toml --record`` and ``--release`` and ``make
eco-views``, has not been run: each stage of the change was fixed while r15d and
the runs before it were going, and r15d's checkout was moved during its run.
