Revision 3 runs
===============

Revision 3 is a new layout of release 1.4's RTL with the restart status change
(``STATUS`` bits 3 and 4 and their enables, which ``eco/restart_status.patch``
had kept for a change on metal alone) and with nine defects mended. Each
defect broke a rule of the interface or slice specification, or of the
requirements, with legal input. Each has a bench check that failed on the
RTL as delivered (commit 58f7900, release 1.4's RTL with the restart status
change) and passes on the mended RTL. ``REVISION`` reads 3 (``ID`` 0x0D53).

Defects and their checks
------------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause and mend
     - bench check, and what it gave on the delivered RTL
   * - drive words lost with ``drv_ready`` low 8 OCLK cycles in each line
       period, 16 in a row across a line start
     - the 16-entry output FIFO, whose write side sees the read pointer three
       PCLK edges late; the FIFO has 32 entries and holds at least 30 words
     - ``pauses``: ``drive words of slot 4 (vector frame 0) stopped after 184
       of 192`` and ``PSTATUS ... reads 0x0704`` (``FIFO_OVERFLOW``)
   * - a line cut short by a gap or a line start lost the rest of the row solved
       during it and left older pixels in the line buffer
     - ``odp_filter`` restarted its column count at the line start; the line
       generator now completes every cut line with its last pixel and queues
       up to 16 pixels of the line that arrives meanwhile
     - ``workload``: ``drv_line_start is 1 on slot 3 row 0 column 956``, and
       mismatches from stale pixels in 4 frames
   * - the blanking window opened inside a frame's solve when frames were short
     - ``odp_frame_ctrl`` opened it on any flush line's end; it now opens only
       at the end of the last flush line in flight, and only if no input line 1
       arrived after that flush line started
     - ``registers``: a ``GAIN_BACK`` write issued in line 1 of slot 2 was
       acknowledged before the last flush line of the stream ended, with drive
       mismatches from slot 2 row 0 on
   * - a geometry write that landed during input line 0 changed the frame in
       progress
     - the filter, fetch and writeback read the registers as they stood; the
       filter now copies the geometry at the frame start and every unit counts
       the frame in that copy
     - ``geometry``: ``drv_line_start is 1 on slot 12 row 0 column 8`` and
       ``writeback row 0 of slot 12 came as 2 words, expected 4``
   * - a fetch row was marked valid with words missing, and early words of the
       next frame were discarded
     - ``fill_done`` was set by the row's last group alone; the fetch now counts
       the words written into the fill row, and early words always wait
     - ``mclk_outage``: ``drive mismatch in slot 11 (vector frame 3) row 0
       column 0``, group 0 of row 0 from stale fetch SRAM contents
   * - late words of one frame's read stream were used as the next frame's
     - the stream position did not know its frame; each stream frame is now
       given to one video frame by the rule in the interface specification
       (section State streams)
     - ``geometry``: all 24 drive words of frame 3 and of frame 4 wrong
   * - the frame after a late writeback row still used fetched state
     - ``WB_LATE`` did not reach the frame control; each late row is now
       charged to its frame, and a late row reported after the next frame
       started turns fetched state off for that frame's remaining rows
     - ``frames``: frame 3 solved with fetched state (178 of 192 drive words
       and 48 of 48 state words wrong)
   * - the 2:1 state code did not invert
     - the encoder rounded s/16 against a decode of 17 a code; it now gives the
       nearest code, ``(s + 8) / 17``, in the model and the specification too
     - ``tables``: every state word of the still grey frames wrong; the model's
       own check gave 614 and 492 for the grey pixel's read-back state and drive
   * - a PCLK reset or loss during a PCLK register access could acknowledge it
       without ``reg_err``
     - the port sampled handshake flops that the link reset cleared
       asynchronously; the port now decides from RCLK flops that the link
       reset never clears, and the request is withdrawn when the link reset is
       seen in RCLK
     - the restart simulation's handshake phase, which skews the asynchronous
       clear of the handshake flops: on the delivered RTL a write of 0x48 that
       met the clear ended without ``reg_err`` and the entry kept its old value

Layout runs
-----------

Every run below is ``make signoff`` in a clean clone of the commit named, with
``FLOW_THREADS`` 8, on one machine; runs/runs.csv has a row for each.

r3-dev1 (commit 58f7900, release 1.4's RTL with the restart status change)
stopped in the clock tree step::

    Error: cts.tcl, 525 no clock mux on rclk

The tree builder had moved the RCLK mux to the centre of its sinks, and clock
net repair then buffered the 2 mm port net to it, so the script no longer found
the mux on the port's net. The script now follows such a buffer (commit
eba5b37). Its placed utilization, every placed cell, was 54.2 %.

r3-dev2 (commit 4bdd06e, the mended RTL) ran to the end. The placed design had
987,455 um2 of cells, 59.6 % of the notched core, and global routing had no
overflow. Sign-off failed two layout items besides the bench, which did not
build while it still reached inside the design:

- ``crossings``: ``u_register_handshake.answer_err takes
  u_register_handshake.err with no select, enable or clock gate that follows
  from a listed synchroniser out of pclk``. ``answer_err`` now loads only while
  an access is busy (commit ae8240c); the crossing check of the synthesized
  netlist then passed 12 of 12.
- ``clocks``: ``235.75 ps (at most 150), u_oclk_reset.u_reset_sync.sync/CLK``
  at the typical corner. The global placer had put the OCLK reset
  synchronizer at the west edge beside its port, 1.6 mm from every OCLK leaf.
  A reset synchronizer more than 200 um from its release flop is now placed
  beside it before legalization (commit ae8240c).

The project's clock report of r3-dev2 also read 0.702 ns of PCLK skew at slow
against 0.6 ns.

r3a (commit d8e245b) was stopped at global route when r3-dev2's sign-off found
those misses. r3b (commit ae8240c) placed 984,234 um2 of cells (59.5 %). Its
PCLK skew, estimated after the tree, was 0.631 ns at slow, and most of it lay
inside the register subtree east of the junction: 5,129 sinks from 2.167 to
2.818 ns. In its last global route session the release tree buffers, sized for
the routed load, left slow setup at -0.288 ns, and its ECO round stopped in its
shift session (``579 changed nets named, 578 dropped``). It was stopped for
r3c.

r3c (commit 1c3c0bd) gives the registers east of the junction two taps, north
and south of the trunk. On r3b's placed database, which r3c rebuilt file for
file, the estimate fell to 0.375 ns. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - r3-dev2
     - r3c
   * - setup, func, slow / typical / fast (ns)
     - +0.385 / +2.102 / +2.936
     - +0.264 / +2.152 / +2.886
   * - hold, func, slow / typical / fast (ns)
     - +0.223 / +0.124 / +0.066
     - +0.331 / +0.191 / +0.101
   * - PCLK skew, slow (ns), clock report
     - 0.702
     - 0.565
   * - OCLK skew, slow (ns), clock report
     - 0.180
     - 0.044
   * - worst clock slew (ps), sign-off clocks
     - 235.75
     - 126.94
   * - sign-off
     - crossings, clocks and record failed
     - 29 passed, record failed

The ECO rounds of r3c found nothing to repair. ``make signoff`` took 98
minutes and exited with 2: sign-off failed ``record`` alone, since the recorded
figures were release 1.4's (cell area 1.1297e+06 um2 against 9.6481e+05, power
105.4 mW against 86.9 mW, setup slack 0.264 ns against 0.515 ns), and the
restart simulation of the final netlist stopped before simulating::

    run_restart: net pclk_raw_rst_n is not in the netlist or reaches no pin

Repair had merged that net, and the other probed nets, into unnamed ones. The
runner now takes a probe from a pin of a flop that the net reaches (commit
2ba1b8c), and on r3c's final netlist it passed: 10 detected restarts each of
PCLK and MCLK, 6,399 drive and 1,132 state words, 0 errors. Every other
project script passed on r3c, utilization as a listed miss (59.5 % placed,
64.5 % routed). ``make views`` built the views with both read-backs passing
(layout 0 differences, timing 0 failures).
