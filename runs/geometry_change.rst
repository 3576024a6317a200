Geometry change between frames
==============================

``FRAME_ROWS`` and ``LINE_GROUPS`` land in the blanking window, but the last row
of a frame is written back while row 0 of the next frame is solved, after the
window. The interface specification (sections State streams and Where requests
meet) requires that row to keep the ``LINE_GROUPS`` of its own frame. The bench
run ``geometry`` checks this on the case ``geometry``: six frames of 4, 2, 3, 3,
3 and 4 groups and 4, 4, 4, 6, 3 and 3 rows, one geometry write in each window.
The first four writes are issued inside the frame before the change (at line 1,
the last line, the flush line and mid-frame) and held for the window, the fifth
in the open window. The next frame start waits for each acknowledge. Every drive
word and every state word is compared with the model in its frame's geometry,
and the state words of each row are counted as one burst, since ``wr_ready``
stays high.

Frozen RTL
----------

The bench of commit 35a865b and its case, run on the RTL of commit 5d1d133,
fail on each ``LINE_GROUPS`` change and pass both ``FRAME_ROWS`` changes::

  BENCH FAIL at 20391.30 ns: writeback row 3 of slot 0 (vector frame 0) came as 2 words, expected 4
  BENCH FAIL at 20391.30 ns: writeback of slot 0 (vector frame 0) stopped after 14 of 16 words (next wr_first)
  BENCH FAIL at 22561.30 ns: wr_ word b000cf1bd000ddf8 without wr_first (after a reset or past a frame's end)
  BENCH FAIL at 22741.30 ns: writeback row 3 of slot 1 (vector frame 1) came as 3 words, expected 2
  BENCH FAIL at 30131.30 ns: wr_ word f386f496a6d8a8d8 without wr_first (after a reset or past a frame's end)
  BENCH FAIL at 30331.30 ns: writeback row 2 of slot 4 (vector frame 4) came as 4 words, expected 3
  BENCH FAIL: 6 checks failed in run geometry

The drain compared its address with the live register, so a narrower line cut
the last row short and a wider one added a stale word from the writeback SRAM.
Seeds 1 to 8 give the same six failures. The other eleven runs pass on that
RTL with the new bench.

Fixed RTL
---------

Commit d2f9a94 latches the row length at the solved-row marker and moves it with
the row to the drain. With it, the bench of commit d74f0c4 passes all twelve
runs, and the ``geometry`` run passes for seeds 1 to 30.

.. list-table::
   :header-rows: 1

   * - check in run ``geometry``
     - RTL of 5d1d133
     - RTL of d2f9a94
   * - last row of frame 0, ``LINE_GROUPS`` 4 to 2
     - 2 of 4 words
     - 4 words
   * - last row of frame 1, ``LINE_GROUPS`` 2 to 3
     - 3 words, one stale
     - 2 words
   * - last row of frame 4, ``LINE_GROUPS`` 3 to 4
     - 4 words, one stale
     - 3 words
   * - ``FRAME_ROWS`` 4 to 6 and 6 to 3
     - pass
     - pass
   * - drive words, state words checked
     - 300, 71
     - 300, 71
   * - failed checks
     - 6
     - 0

``signoff run signoff/odp_slice.toml --only lock,design,bench`` on commit
d74f0c4 passed lock, design and bench (19 of 19 items, the twelve runs in
1.8 s together) and ended in SIGNOFF PARTIAL. The checkout also held an uncommitted
change of rtl/odp_reset_ctrl.sv during that run.

Model and checks
----------------

``model/check_model.py`` passes 51 checks. A copy of the model that drains the
earlier frame's last row with the next frame's ``LINE_GROUPS`` fails 2 of them
(``rows after a narrower geometry``, ``words after a narrower geometry``). The
wider case does not show that copy, because it cuts the row at the words the
frame has. Each new bench check was also seen to fail once: a state file one
word short, a ``LINE_GROUPS`` of 1 in the case, a geometry write placed after
the frame start in the ``tables`` run, and a burst gap so long that all rows
merge into one.

Not checked
-----------

- A geometry write that lands during input line 0 of the new frame. The
  interface requires the acknowledge before the frame start, and the bench
  refuses such a case.
- Both registers changed in the same window, because ``table_writes.hex`` holds
  one write per window.
- The row count needs ``wr_ready`` high and rows of at most four words, so it
  runs only in ``geometry``.
- The time-out of the frame-start hold (20,000 PCLK cycles) was never reached.
- Coverage, mutants, gate-level simulation and the restart simulation were not
  run again.
