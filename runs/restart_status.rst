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

Not run
-------

No routed change has passed the stage (rev2-eco-10 stopped on its antenna
check), so the change's sign-off run, gate-level
simulation, the restart and scan shift simulations of its netlist, the clock
and reset reports of its database and the views have not been run, and the
spares used, the nets rewired and the frozen check's figures are not known.
Release 1.5 has not been made.
