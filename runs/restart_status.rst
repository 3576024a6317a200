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

Not run
-------

Synthesis, the flow, gate-level simulation and the restart simulation of a
netlist were not run on revision 2, and neither was the change on metal. The
sign-off configuration lists each event capture by instance under
``[[crossing]]``, and ``u_pclk_restart_capture`` and
``u_mclk_restart_capture`` are not in it, so the crossings check of a revision
2 netlist needs those rows first.
