Restart simulation runs
=======================

The restart simulation was run on the RTL and on the routed gate netlist with
``scripts/run_restart.py``, on the ``small`` case and with three build jobs
(verification document, section Restart simulation). In every run the schedule
stopped PCLK 12 times (7 long, 2 of them with OCLK stopped), MCLK 12 times (6
long) and RCLK 12 times, within 36,403 to 39,213 PCLK periods of traffic. The
registers and tables were written once after reset, 14 writes that were all
acknowledged before the first stop, and were never written again. Every frame after a
restart was therefore solved with the values that survived the losses, and the
register read-back confirmed them through every loss.

Measurements
------------

Loss detection and reset release are read inside the slice through five nets.
The runner finds them by name in the RTL, or in the flattened netlist, and
fails when a name is missing or reaches no pin. Every probe must read 1 before
the first stop.

.. list-table::
   :header-rows: 1

   * - net in ``odp_slice``
     - measures
   * - ``pclk_raw_rst_n``, ``mclk_raw_rst_n``
     - the loss flag, since the port resets stay high during traffic
   * - ``pclk_stage_rst_n[0]``
     - release of the PCLK datapath after a PCLK return
   * - ``mclk_port_rst_n``
     - release of the stream ports after an MCLK return, because synthesis
       keeps no net named ``mclk_stage_rst_n``
   * - ``rclk_stage_rst_n``
     - must not fall during traffic, as an RCLK stop resets nothing

Loss detection is the number of OCLK rising edges after the last rising edge of
the stopped clock, up to and including the edge that raises the flag, and must
be at most 64. Release is counted in cycles of the returning clock from its
first edge to the edge on which the stage reset rises, and must be at most 300.
A loss flag without a long stop is an error.

The runner reads the summary lines again and fails when a line is missing, a
clock has fewer than 10 stops, no PCLK loss had OCLK stopped, a long stop has no
detection or no release, a figure misses its limit, the RCLK domain was reset,
a configuration write came after the first stop, the traffic ran beyond 50,000
PCLK periods, or the bench counted an error. ``--release-limit`` and
``--detection-limit`` can only lower a limit, to show that its check fails.

Netlist mode
~~~~~~~~~~~~

``--netlist`` simulates ``build/flow/final.v`` (or the file given) zero-delay
in Verilator with the same testbench. The cell models are written by Yosys from
the kit's typical Liberty file, the clock gate ``sg13g2_slgcp_1`` uses the
latch model of the scan bench, and the SRAMs use the kit's behavioural model.
``scan_mode`` and ``scan_en`` are held at 0, and every flop starts at 0 as in
the RTL run. The run writes into ``build/restart_netlist``.

Sources
-------

.. list-table::
   :header-rows: 1

   * - run
     - design
     - seeds
     - build, run
   * - RTL
     - ``rtl`` of the release 1.3 commit 3f7493d (the writeback changed by a9417eb)
     - 1 (in the release 1.3 run), 2 to 10 (beside it)
     - 11 to 16 s once, 1 s each
   * - netlist
     - ``final.v`` of the release 1.3 run (``make signoff`` in a clean checkout of
       3f7493d), sha256 1e7432d790cb2381
     - 1 (in the release 1.3 run), 2 and 3 (beside it)
     - 116 s once, 2 to 6 s each
   * - RTL
     - ``rtl`` of the release 1.4 commit 4c4a77a (spare clusters and the
       revision field added)
     - 1 (in the release 1.4 run r14b)
     - 14 s, 1 s
   * - netlist
     - ``final.v`` of the release 1.4 run, sha256 f6a5bef96428b17b
     - 1 (in the release 1.4 run r14b)
     - 110 s, 2 s

Every RTL change after the freeze is in both: the netlist was synthesized from
the same RTL. The release 1.4 runs gave seed 1's figures of release 1.3 on the
RTL and on the netlist, since the spare cells and the revision field change no
function. Every seed gave the same figures as on release 1.2's RTL and
netlist, since commit a9417eb moves the writeback's encoder and enables within
the same cycle count.

Results
-------

RTL, stops 12 of each clock in every seed:

.. list-table::
   :header-rows: 1

   * - seed
     - drive words
     - state words
     - errors
     - PCLK detection (OCLK cycles)
     - MCLK detection (OCLK cycles)
     - PCLK release (cycles)
     - MCLK release (cycles)
     - first PCLK register access (cycle)

   * - 1
     - 5,317
     - 1,004
     - 0
     - 32 to 35
     - 30 to 33
     - 263
     - 263
     - 276 to 283
   * - 2
     - 5,184
     - 1,000
     - 0
     - 33 to 35
     - 31 to 34
     - 263
     - 263
     - 275 to 283
   * - 3
     - 5,113
     - 938
     - 0
     - 32 to 35
     - 32 to 35
     - 263
     - 263
     - 274 to 283
   * - 4
     - 5,092
     - 956
     - 0
     - 32 to 35
     - 31 to 35
     - 263
     - 263
     - 273 to 282
   * - 5
     - 5,178
     - 935
     - 0
     - 32 to 35
     - 31 to 34
     - 263
     - 263
     - 275 to 283
   * - 6
     - 5,408
     - 1,040
     - 0
     - 32 to 34
     - 31 to 35
     - 263
     - 263
     - 273 to 283
   * - 7
     - 5,094
     - 893
     - 0
     - 32 to 35
     - 31 to 35
     - 263
     - 263
     - 273 to 282
   * - 8
     - 5,498
     - 1,068
     - 0
     - 33 to 35
     - 30 to 35
     - 263
     - 263
     - 273 to 282
   * - 9
     - 5,409
     - 1,038
     - 0
     - 32 to 35
     - 31 to 32
     - 263
     - 263
     - 275 to 283
   * - 10
     - 4,949
     - 919
     - 0
     - 32 to 35
     - 32 to 35
     - 263
     - 263
     - 274 to 283

Netlist, stops 12 of each clock in every seed:

.. list-table::
   :header-rows: 1

   * - seed
     - drive words
     - state words
     - errors
     - PCLK detection (OCLK cycles)
     - MCLK detection (OCLK cycles)
     - PCLK release (cycles)
     - MCLK release (cycles)
     - first PCLK register access (cycle)

   * - 1
     - 5,317
     - 1,004
     - 0
     - 32 to 35
     - 30 to 33
     - 263
     - 263
     - 276 to 283
   * - 2
     - 5,184
     - 1,000
     - 0
     - 33 to 35
     - 31 to 34
     - 263
     - 263
     - 275 to 283
   * - 3
     - 5,113
     - 938
     - 0
     - 32 to 35
     - 32 to 35
     - 263
     - 263
     - 274 to 283

Every release took 263 cycles, the sum in the slice specification (section
Restart), and no RCLK stop reset the RCLK domain. The netlist runs match the
RTL runs of the same seeds in every summary figure. The port-level figures of
the verification document held in all 13 runs: the first accepted PCLK register
access came in cycle 273 to 283 after a PCLK return (limit 328), and
``rd_ready`` after an MCLK return was at least 6 cycles inside its limit in
every RTL seed.

Seed 1 on the netlist::

    PCLK loss detection: 7 losses, 32 to 35 OCLK cycles after the last edge (limit 64)
    MCLK loss detection: 6 losses, 30 to 33 OCLK cycles after the last edge (limit 64)
    PCLK reset release: 7 returns, cycle 263 to 263 after the return (limit 300)
    MCLK reset release: 6 returns, cycle 263 to 263 after the return (limit 300)
    RCLK: 12 returns, RCLK domain reset 0 times
    configuration writes 14, the last acknowledged at 14107 ns, first stop at 17352 ns
    RESTART PASS

Failing runs
------------

Each check was run once on a bad input, with seed 1, and each run exited with 1.

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - result
   * - RTL, ``--corrupt``
     - one expected drive word of image 1 changed
     - 7 errors, one for each frame of image 1 solved with fetched state
       (frames 1, 25, 33, 49, 65, 81 and 89)
   * - netlist, ``--corrupt``
     - the same
     - the same 7 errors
   * - RTL, ``--release-limit 262``
     - limit below the measured 263
     - 13 errors, one for each long stop
   * - RTL, ``--detection-limit 34``
     - limit below the measured 35
     - 2 errors, PCLK stops 10 and 19
   * - netlist copy with ``pclk_raw_rst_n`` renamed
     - probe net missing
     - stops before the build: net pclk_raw_rst_n is not in the netlist or
       reaches no pin
   * - netlist copy with the output buffer of ``drv_data[0]`` replaced by an
       inverter
     - faulty netlist
     - 78 errors, no drive frame received whole

Lines from the lowered release limit::

    ERROR at 269753.0 ns: stop 6: PCLK reset released in cycle 263 after the return, limit 262
    run_restart: PCLK reset release up to cycle 263, limit 262
    run_restart: MCLK reset release up to cycle 263, limit 262

Not covered
-----------

- Timing. The netlist runs are zero-delay, so the setup and hold misses and the
  clock slew of the routed database are not simulated.
- Initial state. Both simulations are two-state and start every flop at 0, so
  a flop that depends on its power-up value is not exercised.
- A rebuilt netlist that renames a probe net fails the run.
- Stops come one at a time. Overlapping stops of two clocks, an OCLK stop on
  its own, an MCLK loss with OCLK stopped and a port reset during traffic are
  not run.
- Only the ``small`` case (16 pixels a line, 4 rows) and the default schedule
  were run. ``ACCESS_TIMEOUT`` never set, so the timeout path is not exercised,
  and no geometry change between frames falls near a restart.
