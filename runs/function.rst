Function checks: bench, coverage and mutants
============================================

``signoff run signoff/odp_slice.toml --only lock,design,bench,coverage,mutants -j 4``
was run twice. The first run is on commit 2b3e5d1, whose RTL carries commits
d2f9a94 (writeback drain length), 77f29a9 (one stage flop per region) and
3349423 (fetch of row 0). The second is on commit fbf2e05, with the bench of
that commit and the RTL of commit a2c107c, which adds a register stage in the
filter. Both runs passed all five checks and ended in SIGNOFF PARTIAL, since
the other checks were not run.

.. list-table::
   :header-rows: 1

   * - check
     - commit 2b3e5d1
     - commit fbf2e05
   * - bench
     - 12 runs pass, 1.79 s together; ``line_cycles`` 960,
       ``latency_excess_cycles`` 29
     - 12 runs pass, 1.94 s together; ``line_cycles`` 960,
       ``latency_excess_cycles`` 30
   * - coverage, lines
     - 99.27 % (820 of 826)
     - 99.28 % (831 of 837)
   * - coverage, branches
     - 98.61 % (354 of 359)
     - 98.62 % (356 of 361)
   * - mutants, all modules
     - 27 of 30 caught (90 %), one proved equivalent
     - 27 of 30 caught (90 %), one proved equivalent
   * - mutants, control logic
     - 17 of 20 caught (85 %)
     - 18 of 20 caught (90 %)
   * - survivors
     - 9, 14, 23, 92, 104, 109
     - 9, 14, 23, 92, 104

The draw was the same in both runs. The latency figure rose by one cycle with
the filter register of commit a2c107c, not with the bench: the bench of
commit fbf2e05 gives 29 on the RTL of commit 77f29a9 and 30 on that of
a2c107c. The lines and branches left uncovered are in the same places in both
runs: the filter's gap branch and the saturation of its line-period counter,
the low and high clamps of the prediction, and the handshake's refusal while
the datapath is down.

Row 0 of the next frame
-----------------------

Commit 3349423 holds the words of a frame's row 0 in the read FIFO from the
last row's swap until the frame start, so that they are counted in the
geometry of their own frame. The bench delivered each frame's read stream only
from its frame start, so the hold was never needed, and the bench of commit
2b3e5d1 passes all twelve runs on the RTL of 77f29a9, where the hold does not
exist.

The ``geometry`` run now plays its six frames a second time, with the memory
model going on to the next frame's read words as soon as the current frame's
words are taken. Row 0 of each frame is then offered during the last row of
the frame before, ahead of the window in which the geometry write lands. Every
drive and state word is still compared with the model in its frame's
geometry, and the run also requires at least eight read words, the depth of
the read FIFO, to be taken ahead of each frame start of the second pass. The
last row of that pass's frame 2 is delivered 16 cycles after the flush line,
after its swap. It must be settled and set ``FETCH_LATE``, and its late words
must not hold up the next frame's. The first pass is unchanged.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench of 2b3e5d1, run ``geometry``
     - bench of fbf2e05, run ``geometry``
   * - commit 77f29a9, no hold
     - pass
     - fail, 248 checks
   * - commit 3349423 with ``row0_held`` tied to 0, in a scratch copy
     - not run
     - fail, 248 checks
   * - commit 3349423 or a2c107c, with the hold
     - pass
     - pass

Both RTL without the hold pass the first pass and the other eleven runs, and
fail the second pass in every frame after the first ``LINE_GROUPS`` change
(slots 7 to 11), the same for seeds 1 to 8. With the hold, the ``geometry`` and
``clock_stops`` runs pass for seeds 1 to 30. On the RTL of 77f29a9::

  BENCH FAIL at 38576.29 ns: drive mismatch in slot 7 (vector frame 1) row 1 column 4: got c57e000000, expected fetched b6fe000000 (other variant c8fe000000)
  slot 7 (vector frame 1, fetched): 15 of 32 drive words and 6 of 8 writeback words wrong
  slot 9 (vector frame 3, fetched): 67 of 72 drive words and 18 of 18 writeback words wrong
  BENCH FAIL: 248 checks failed in run geometry

Read words taken ahead of each frame start in the second pass, seed 1055:

.. list-table::
   :header-rows: 1

   * - slot (frame, groups)
     - RTL of 77f29a9
     - RTL of a2c107c
   * - 6 (0, 4 after 4)
     - 13
     - 9
   * - 7 (1, 2 after 4)
     - 8
     - 8, the whole frame
   * - 8 (2, 3 after 2)
     - 12
     - 9
   * - 9 (3, 3 after 3, after the late row)
     - 18
     - 9
   * - 10 (4, 3 after 3)
     - 9
     - 9
   * - 11 (5, 4 after 3)
     - 12
     - 9

Without the hold the fetch fills row 0 at once in the old ``LINE_GROUPS`` and
lets the next rows in behind it. With the hold the FIFO fills and stops.

Survivors
---------

The first run left six survivors. Two got better tests:

- 109, ``word_row == 12'd0`` stuck at 1 in ``row0_held``, holds every word
  from the last row's swap to the frame start, not only row 0. The late words
  of the last row then occupy the read FIFO until the frame start instead of
  being dropped at once. Caught by the ``geometry`` run, which sees 7 words
  taken ahead of the frame after the late row, against at least 8.
- 14, a PCLK stage flop without its asynchronous reset. The ``clock_stops``
  run now sets ``LINE_ERR`` before a PCLK loss and requires ``PCLK_ERROR`` to
  read 0 during the loss, because ``PSTATUS`` is cleared by the datapath
  reset. Applied by hand to all six stage flops, or to the filter's alone, the
  mutant fails that check (``STATUS`` reads 0x0601). The drawn mutant is the
  stage flop of iteration 1, which the check does not reach, and it survives.

Five survive. Each of the four older ones was applied by hand to a scratch
copy of the RTL on commit 3816c8e and passed the eleven runs of that time,
and the reasoning below says why no port shows any of them. They are listed
here as weaknesses of the tests, not as proofs.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - 9, read enable of ``u_fetch_ram_0`` stuck at 1
     - the SRAM then copies write data to its output during a fill write, but
       the decoder reads the other half then, and the first read after each
       swap reloads the output before it is used
   * - 14, stage flop of iteration 1 in ``u_pclk_reset`` never reset
     - the flop still follows the release flop one PCLK edge later, while the
       iteration after it and the output are already in reset, and it leaves
       reset with the other regions. During a PCLK loss nothing in the region
       is clocked, and the first edge after the return clears it, 262 cycles
       before the release
   * - 23, PCLK copy of the handshake's RCLK-end ready stuck at 1
     - both ends reset together, and the RCLK end raises its first request only
       after seeing the PCLK end up, which is after this flag would have risen
   * - 92, PCLK monitor's timeout counter never reset
     - while OCLK is in reset the monitor's copy of the port reset is low, which
       clears the counter on every OCLK edge of the 258-cycle release
   * - 104, writeback RAM written in every cycle of its write half
     - the extra writes hit the group being assembled, which is rewritten at its
       fourth pixel, or the address past the row, which is never drained

The drain of the writeback used the live ``LINE_GROUPS``, so a geometry
change between frames sent the previous frame's last row with the new length.
Commit d2f9a94 fixed it, and the ``geometry`` run covers it (record Geometry
change between frames).

Checks seen to fail
-------------------

Each new check was run once on a bad input, in a scratch copy of the bench or
the RTL, and failed:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - first read word before the window after a ``LINE_GROUPS`` change
     - late row moved to frame 0 of the second pass, so that frame 1's words
       queue behind it
     - ``bench: the read stream of slot 7 did not go ahead of the window``
   * - at least eight words taken ahead of a frame start
     - mutant 109 by hand
     - ``slot 9: the slice took 7 read words ahead of the frame start, fewer
       than the 8 that its read FIFO holds``
   * - late row settled, ``FETCH_LATE`` set
     - late row delivered on time
     - drive and writeback mismatch in row 3 of slot 8, ``PSTATUS`` reads
       0x0700
   * - ``PCLK_ERROR`` set by a line beyond ``FRAME_ROWS``
     - no extra line
     - ``STATUS`` reads 0x0300
   * - ``PCLK_ERROR`` clear during a PCLK loss
     - stage flops of ``u_pclk_reset`` without reset, all six or the filter's
     - ``STATUS`` reads 0x0601
   * - ``PSTATUS`` clear after a PCLK loss
     - ``PSTATUS`` on the configuration reset
     - ``PSTATUS`` reads 0x0108

Not run
-------

- Gate-level simulation and the restart simulation with this bench. The
  restart simulation has its own bench, and it never offers a read stream
  ahead of a frame start.
- A read stream ahead of the frame start together with a reset or a clock
  stop, and a late row other than the last.
- Mutant 14 in the other stage flops of ``u_pclk_reset`` was not applied by
  hand.

Writeback entry register and assembly enables
---------------------------------------------

Commit a9417eb moves the writeback's 2:1 encoder ahead of its entry register and registers a load
enable for each assembly word, decoded a cycle ahead (runs/closure.rst, Writeback assembly path).
``signoff run signoff/odp_slice.toml --only lock,design,bench,coverage,mutants -j 4`` on that RTL,
with the bench unchanged, passed all five checks:

.. list-table::
   :header-rows: 1

   * - check
     - commit a9417eb
   * - bench
     - 19 items pass; ``line_cycles`` 960, ``latency_excess_cycles`` 30
   * - coverage, lines / branches
     - 99.33 % / 98.69 %
   * - mutants, all modules / control logic
     - 93 % / 95 %; mutants 11 and 29 set aside by sign-off's rule and redrawn
   * - survivors
     - 14, 23, 92, each listed above

The draw of mutants depends on the RTL, so mutant 9 of this run is a different change from
mutant 9 above (here the writeback's address select, caught). No mutant was drawn in the new
enable logic, whose function the ``workload``, ``geometry`` and reset runs exercise with every
assembly word.

Line queue
----------

``signoff run signoff/odp_slice.toml --only lock,design,bench,coverage,mutants``
on the RTL and bench of commit d8e245b, in which the filter holds a line start
that meets a busy line generator, and the pixels behind it, in the 16-pixel
line queue, passed all five checks. It caught 28 of 30 mutants (93.3 %) and 17
of 20 in the control logic (85 %), with lines and branches covered at 99.71 %
and 99.11 %. Five mutants survived, three of them in the queue. The bench then
queued lines only in the ``workload`` run's cut lines, with no frame start in
the queue and no gap or full queue inside a queued line.

The ``workload`` run now ends with three uniform frames in which the second
frame's start waits in the queue behind the first frame's flush line (Sign-off
bench). Line 0 of that frame fills the queue and line 1 is cut by a one-cycle
gap with two pixels queued, and the pixels that the slice must ignore have
another colour. Each mutant was applied by hand to a scratch copy of the RTL,
and the new bench was run on it:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 30
     - bit 1 of the queue's read pointer inverted where the head's frame start
       is read
     - caught by ``workload``, 43 checks
   * - 93
     - condition of the cut mark inverted, so the newest entry is marked one
       cycle after the gap or the full queue
     - caught by ``workload``, 51 checks
   * - 101
     - ``taking`` stuck at 1 where a line starts
     - survives in all twelve runs
   * - 16
     - stage flop of region ``LINE_RAMS`` in ``u_pclk_reset`` never reset
     - survives in all twelve runs
   * - 91
     - PCLK monitor's timeout counter never reset
     - survives in all twelve runs

With mutant 30 the queued frame start is read from an entry that holds none,
so the frame is taken as lines beyond ``FRAME_ROWS`` and ignored. With mutant
93 the mark comes after the generator has read the entry, so line 1 takes the
pixels that resume after the gap::

  BENCH FAIL at 324111.30 ns: slice took only 9 of 24 state words of slot 9 (vector frame 4) before the next frame start
  BENCH FAIL at 324673.62 ns: slot 9 (vector frame 4) never appeared at drv_

  BENCH FAIL at 323365.02 ns: drive mismatch in slot 9 (vector frame 4) row 0 column 19: got b73ff90076, expected fetched 867ff98097 (other variant 543ff864ca)
  slot 9 (vector frame 4, fetched): 39 of 96 drive words and 12 of 24 writeback words wrong

Three survive. Mutant 91 is the same change as mutant 92 of the earlier
draws. They are listed here as weaknesses of the tests, not as proofs.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - 101, ``taking`` stuck at 1 where a line starts
     - ``accepting`` is cleared by the same reset as ``taking`` and is set
       only when a line or a frame starts. After a reset the first start can
       therefore only be a frame start, which sets ``taking``, so
       ``accepting`` is low wherever ``taking`` is low and the mutated term
       never changes. The mutant is equivalent to the design, which
       sign-off's proof did not show within its conflict limit
   * - 16, stage flop of region ``LINE_RAMS`` in ``u_pclk_reset`` never reset
     - the region is channel 0 of the line buffer, its SRAM input registers
       and read captures. The flop still follows the release flop one PCLK
       edge later and leaves reset with the other regions, so a port reset
       lets the channel make at most one more SRAM access of the abandoned
       frame. During a PCLK loss nothing in the region is clocked, and the
       first edge after the return clears it, 262 cycles before the release.
       A line is read from the buffer only in the frame that wrote it
   * - 91, PCLK monitor's timeout counter never reset
     - while the OCLK domain is in reset the monitor's copy of the port reset
       is low, which clears the counter on every OCLK edge of the 258-cycle
       release, so the counter is 0 whenever the monitor leaves reset

Each part of the new check was also run once on a bad input, in a scratch
copy of the bench on the unchanged RTL, and failed:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - line 0 cut after its 16th pixel by the full queue
     - the other colour from pixel 15 on
     - drive mismatch in row 0 from column 14
   * - line 1 cut by the gap with two pixels queued
     - the other colour from pixel 19 on
     - drive mismatch in row 0 from column 18
   * - second frame start 446 cycles after the last line start
     - frame start one cycle later
     - ``bench: the frame start of slot 9 came 447.0 cycles after the last
       line start before it, not 446``

The ``LINE_ERR`` check after the three frames was not seen to fail on its own,
and a line start that meets a full queue, which must be ignored with its line,
is not tested. The new frames add 16 us to the ``workload`` run, 329 us
against 313 us simulated.

Revision 4
----------

``signoff run signoff/odp_slice.toml --only lock,design,bench,coverage,mutants -j 5``
on commit db60ca5, the RTL and bench of revision 4, passed all five checks.

.. list-table::
   :header-rows: 1

   * - check
     - commit db60ca5
   * - bench
     - 12 runs pass (19 of 19 items, 424 s); ``line_cycles`` 960,
       ``latency_excess_cycles`` 30
   * - coverage, lines
     - 99.72 % (1,050 of 1,053)
   * - coverage, branches
     - 98.95 % (471 of 476)
   * - mutants, all modules
     - 29 of 30 caught (96.7 %), one proved equivalent; 12 and 31 set aside by
       sign-off's rule and redrawn
   * - mutants, control logic
     - 18 of 20 caught (90 %)
   * - survivors
     - 16, 91, 102

Mutant 102 is the change that was mutant 101 above (``taking`` stuck at 1
where a line starts), renumbered by the larger filter, and 16 and 91 are the
same changes as before, so the reasons given above stand for all three. No
survivor lies in the logic that revision 4 adds.

A line start that meets a full queue now waits beside it, and the
``workload`` run checks it (Sign-off bench). The branches left uncovered
include a new one: the frame control's count of open rows holds the last
row number at 15 for frames of 16 rows or more, and no bench run has a frame
that tall, so that branch is reached only by reasoning. The three checks of
revision 4 were each seen to fail on revision 3's RTL (runs/revision4.rst).

Revision 5
----------

``signoff run signoff/odp_slice.toml --only lock,design,bench,coverage,mutants -j 6``
on commit b041cff, the RTL and bench of revision 5, passed all five checks.

.. list-table::
   :header-rows: 1

   * - check
     - commit b041cff
   * - bench
     - 12 runs pass (19 of 19 items, 443 s); ``line_cycles`` 960,
       ``latency_excess_cycles`` 30
   * - coverage, lines
     - 99.72 % (1,052 of 1,055)
   * - coverage, branches
     - 98.95 % (471 of 476)
   * - mutants, all modules
     - 29 of 30 caught (96.7 %), one proved equivalent; 12 and 31 set aside by
       sign-off's rule and redrawn
   * - mutants, control logic
     - 18 of 20 caught (90 %)
   * - survivors
     - 17, 91, 102

Mutant 15 is ``u_read_port.frame_synced`` stuck at 1, which undoes the read
port's mend, and the ``long_reset`` run caught it. Mutant 17 is the change
that was mutant 16 above (a stage flop of ``u_pclk_reset`` never reset),
renumbered, and 91 and 102 are the same changes as before, so the reasons
given above stand for all three. The uncovered branches are those of
revision 4. The ``long_reset`` run now simulates 248 us instead of 55 us.
