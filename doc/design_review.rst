Design review
=============

The slice plan was reviewed before design work by engineers who had no part in
it and who read only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second review of the
plan and the requirements added R14 to R18, and R19 comes from the release run
(route-5). Each accepted finding is fixed in the specification and covered by
the test or run named here. Bench runs are the ``+test=`` runs of
tb/odp_slice_tb.sv.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Vertical blanking starts 960 cycles after the last line start, but the
       last row is solved during the flush line, so a table write released in
       blanking changes the tables in the middle of that row.
     - serious
     - Tables and PCLK configuration change only in the window from the flush
       line's last pixel leaving the last iteration to the arrival of input
       line 1.
     - bench run ``tables``: writes issued across the whole frame, each frame
       checked against one table set
   * - R2
     - With the flush line there are 2,161 line starts against 2,160 rows, so
       swapping on line starts shifts the fetch by a row each frame or resends
       240 stale writeback words.
     - serious
     - Both ping-pong pairs swap on the solved-row marker, exactly
       ``FRAME_ROWS`` a frame, and each half carries a valid flag.
     - bench run ``frames``: four frames, every fetched and written word
       checked
   * - R3
     - The last group of a row is written about 43 cycles after the next line
       start, so with less blanking than that the writeback swap on a line
       start cuts off up to 44 pixels.
     - serious
     - Swap on the solved-row marker that travels with the data. No minimum
       horizontal blanking is needed for it.
     - bench run ``back_to_back``: lines with no blanking
   * - R4
     - The output FIFO has about 10 free words, so a ``drv_ready`` pause of 10
       cycles in a line loses words.
     - serious
     - The interface states the pause, clock offset and blanking that the FIFO
       absorbs, and counts an overflow in ``FIFO_OVERFLOW``.
     - bench run ``pauses``: pauses at the stated limit and well beyond it
   * - R5
     - At 12 stages an iteration, four iterations take 55 cycles and miss the
       latency bound by 8.
     - serious at 4
     - The depth d = 7 follows from the operations, and
       ``SOLVER_ITERATIONS`` x d is at most 36.
     - bench run ``workload``: ``latency_excess_cycles`` at the chosen setting
   * - R6
     - A crossing side that watches only the raw reset of the far domain opens
       its port 256 cycles before the far logic leaves reset.
     - serious
     - Each side waits for the far domain's release flop, through its own
       synchronizer.
     - bench runs ``resets`` and ``reset_handshake``: a transfer offered in the
       first cycle after each reset ends, and resets in each cycle of a
       register handshake
   * - R7
     - A PCLK loss clears the response tables, so every frame after a restart
       differs from the model until software reloads them.
     - serious
     - Tables and PCLK registers take the configuration reset from
       ``pclk_rst_n`` alone.
     - bench run ``clock_stops`` and the restart simulation, which never reload
       the tables
   * - R8
     - Shifted data through loss flags, synchronizer outputs and event-capture
       flops resets or sets other flops during scan shift.
     - serious
     - Every internally driven asynchronous set or reset is held inactive at
       its source while ``scan_mode`` is 1.
     - scan shift simulation through every chain with random data
   * - R9
     - If the panel goes dark while PCLK is lost, a loss flag held in OCLK
       never clears and PCLK never leaves reset.
     - serious
     - The loss flag is an event capture in the monitored domain, cleared by
       its own clock, and its acknowledge clears the OCLK request
       asynchronously.
     - restart simulation case with OCLK stopped during a PCLK loss
   * - R10
     - The activity flop held in reset stops toggling, so any port reset longer
       than 36 OCLK cycles reports a loss. Reset ports without a delay bound
       fail the constraint check.
     - serious
     - The activity flop resets through a synchronizer of the port reset alone,
       the monitor ignores a domain whose port reset it sees asserted, and
       every reset port has ``set_max_delay``.
     - bench run ``long_reset``; ``signoff run --early``
   * - R11
     - With 40 um halos a 100 um channel leaves 20 um, which the 128 capture
       flops of a pair fill halfway before hold buffers and unit logic.
     - serious
     - 120 um channels with 20 um halos on the pin side hold only capture
       flops, input drivers and hold delay. Unit logic sits at the mouths.
     - placement run with the floorplan check's keep-out and density items
   * - R12
     - At least 6,400 flops give about 0.72 mm2 of cells, 56 % of the first
       outline, with 78 % density in the solver region.
     - serious
     - First outline 2,280 x 1,425 um with a 760 x 570 um notch and a third
       solver pocket, fixed at RTL freeze from the placed area.
     - utilization from the first placement and at RTL freeze
   * - R13
     - The 2 % drop limit is not shared with the chip's grid above the slice.
     - not accepted
     - The slice is one level, and the 2 % is its own target from its
       TopMetal2 pins. The integration notes budget the chip's grid
       separately.
     - the sign-off ``ir`` check
   * - R14
     - With PCLK and OCLK 50 ppm apart, an activity flop that toggles every
       cycle can be sampled on its transitions for about 138 cycles. A rise
       and fall delay difference then makes OCLK read a constant, and a
       running PCLK is declared lost about every 145 us.
     - serious
     - The activity flop toggles once every four cycles of its clock, so each
       level spans several OCLK samples. Detection stays within 41 OCLK
       cycles.
     - not reproducible in RTL simulation; the monitor's margin is in the
       specification, and the bench run ``clock_stops`` checks detection time
   * - R15
     - PCLK stops while OCLK is already stopped, so no loss is declared, and a
       register access to PCLK waits for an answer forever and blocks the port.
     - serious
     - An RCLK timeout ends the access with ``reg_err``. The handshake stays
       busy with its payload unchanged until PCLK answers or the link reset
       withdraws the request.
     - bench run ``registers``, case with OCLK stopped before PCLK
   * - R16
     - After an odd number of table writes, a reset of one end of the table
       handshake leaves the two toggles different, and a phantom write lands
       when PCLK returns.
     - serious
     - ``pclk_rst_n``, a PCLK loss or ``rclk_rst_n`` resets the PCLK end of
       the handshake, and the RCLK end returns its toggle to the same value
       when it sees that reset. Requests wait until both ends are released.
     - bench run ``clock_stops``, loss after an odd number of writes
   * - R17
     - An MCLK outage across a frame start lets writeback resume in the middle
       of the next frame, so memory receives a frame without its start, which
       is later fetched as valid.
     - serious
     - Writeback is suppressed, and settled state used, until the first frame
       start after the MCLK release is seen in PCLK. That frame also uses
       settled state and is written back from its first row.
     - bench run ``mclk_outage``: two frame starts inside the outage, then a
       settled frame written back from row 0, then a fetched frame
   * - R18
     - With no horizontal blanking the output FIFO is written every cycle and
       cannot recover, so the allowed pauses and clock offset fill it within
       two lines.
     - serious
     - The interface requires 16 cycles between lines for the pause and offset
       contract. Lines with no gap are still solved correctly when
       ``drv_ready`` does not pause.
     - bench runs ``pauses`` (at 16 cycles of blanking) and ``back_to_back``
   * - R19
     - In the release run the line buffers' address and write data reached both
       line pairs from one driver, round a strip end from one channel to the
       other, and the delay cells for the SRAMs' data-in hold (up to 1.05 ns at
       slow) sat on those nets. They left hold -0.025 ns at fast on
       ``u_line_ram_2`` ``A_DIN[34]``, 18 slew pins (worst 1.92 ns against
       0.595 ns) and 2 load pins. The channels were reset from
       stage flops outside them, and the PCLK datapath release spread was
       2.69 ns against 2.0 ns.
     - serious
     - Each line pair's SRAM inputs come from registers of the pair's own,
       loaded one cycle ahead. The line write moves one cycle later, and the
       filter's output and latency stay the same. Each SRAM channel has a PCLK
       datapath stage flop of its own.
     - bench runs, with unchanged output and ``latency_excess_cycles`` 30. Hold,
       slew and release spread wait for the next routed run.
   * - R20
     - In route-4 (slow corner, 7.27 ns period with 0.22 ns uncertainty) the
       worst setup paths carried one to two millimetres of wire each. From the final
       prediction through the encoder to the group assembly in the writeback
       channel there were 19 paths (-1.762 ns, 1,906 um of wire). From the
       drain's half select through the read data multiplexer to the write
       FIFO's words there were 24 paths (-1.729 ns, 2,318 um), and from the
       geometry registers into the fetch control 2 paths (-0.545 ns).
     - serious
     - The writeback registers the prediction and its tags on entry and runs
       one cycle later. All four codes of a group are registered, and the SRAM
       write follows one cycle after the group's last pixel, with data, address
       and write enable from registers. The write port registers each drained
       word in front of the FIFO and loads it only while the FIFO is not full.
       The fetch uses registered copies of the last row and group index.
     - bench runs, with ``line_cycles`` 960 and ``latency_excess_cycles`` 30,
       coverage and mutants, and the restart simulation on the RTL (1,004 state
       words, 0 errors). Setup waits for the next routed run.

Spare-cell base and metal-only changes
--------------------------------------

A review of the base for changes made on metal alone (spare cells, revision
ties and an ECO round that rewires only its own nets) and of the first such
change read the requirements, the plan, the interface specification and the
integration notes. Its findings on the base are R21 to R23, and those on the
first change R24 and R25. In the review's own numbering (Design review of the
slice plan, section Review of the spare-cell base and the metal-only change)
they are R14, R16, R18, R15 and R17.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - A flow file that grows by one procedure, or a larger environment,
       moves legalization from global placement on. A change made on such a
       rebuild of the base passes its frozen check against that rebuild and
       still describes other masks than the released ones.
     - critical
     - The base release records the digests of its final database, GDS and
       netlist, and names the files that a rebuild of the base reads. A change
       must stop unless its rebuilt base matches those digests, and its code
       goes only in files that no session of the base reads.
     - the release 1.4 record of digests and of the files that a rebuild of
       the base reads (README, section Release 1.4, and runs/repeatability.rst,
       The release 1.4 base); ``make eco-layout`` compares the base with
       ``eco/base_digests.txt`` before any edit, and stopped on the other
       draw's database (r14e) and passed on r14c's (runs/restart_status.rst,
       Change on metal); in run r15d, ``make signoff`` in a clean checkout made
       at commit c0cf866 (moved to 682c9fd before the change's stage), the
       rebuilt base matched both digests before the change was made
       (runs/runs.csv, r15d); the release run of the change
       has not been made
   * - R22
     - A trial round that joins two spare cells with new nets in free tracks
       shows nothing about rip-up. A real change reroutes RCLK leaf nets, the
       RCLK reset tree, register-port nets, tie nets and revision bits in the
       dense south band.
     - serious
     - The trial joins a spare flop to an RCLK clock leaf and to the RCLK
       reset tree, moves a spare gate's input from its tie onto a register-port
       net, and moves a revision bit to its other tie. No clock or reset net
       outside the round may change.
     - the trial round on the release 1.4 database with sign-off's frozen
       check and its count of rewired nets: 7 nets rewired, none outside the
       round, frozen check passed (runs/closure.rst, section ECO trial on the
       release database)
   * - R23
     - With one tie cell for each revision bit, revision 3 needs a second
       tie-high, which no Metal1 or Metal2 change can reach from revision 1.
     - moderate
     - Each bit of ``REVISION`` has a tie-high and a tie-low beside it, and
       the unused one's output stays open.
     - ``scripts/spare_report.py`` (both ties of every bit side by side, one
       of them read, and the open one clear of clock and reset wires) and the
       trial's revision swap of bit 0
   * - R24
     - A restart capture made of RCLK spares alone cannot work. A restart
       while RCLK is stopped is a one-cycle PCLK or MCLK event that no RCLK
       flop sees, an RCLK edge detector on ``PCLK_READY`` reads 1 before and
       after, and a set made of gates alone holds the bit against a write of
       1 or glitches at the loss.
     - serious
     - The request side of an event capture, and a flop that remembers a loss
       so that the power-on release sets nothing, go on spares beside the PCLK
       and MCLK reset controllers, clocked by their leaves and reset by their
       port resets. The capture, acknowledge, sticky and enable flops go on
       spares beside the register port. Every asynchronous set that the change
       drives is held inactive by ``scan_mode``.
     - the restart simulation of the revision 2 RTL with RCLK stopped across a
       PCLK and an MCLK release, seeds 1 to 3, and the bench's
       ``clock_stops`` run (runs/restart_status.rst); sign-off's equivalence
       check of the routed change against the resynthesized RTL and sign-off's
       check against the RTL (run rev2-dev-2); the restart simulation of the
       routed change's netlist (rev2-eco-13), with 8 of 8 PCLK and 7 of 7 MCLK
       releases read once, one of each with RCLK stopped
   * - R25
     - "The bit sets once after every return" fails a correct design. A stop
       too short to be detected releases nothing, a second stop within the
       release count gives two losses and one release, and restarts during an
       RCLK stop merge into one set.
     - moderate
     - The restart simulation checks, for each detected loss, that the bit is
       set exactly once between the loss and the domain's next release, as
       read once RCLK runs, that a short stop leaves it clear, and that
       ``reg_irq`` follows its enable, and it clears the bit after each check.
     - the restart simulation of the revision 2 RTL, seeds 1 to 3: 8 of 8
       PCLK and 7 of 7 MCLK releases read once, 0 of 11 short stops reported
       (runs/restart_status.rst); on the routed change's netlist (rev2-eco-13,
       seed 1): 8 of 8 PCLK and 7 of 7 MCLK releases read once, 0 of 11 short
       stops reported, ``reg_irq`` checked in 750 ``STATUS`` reads
