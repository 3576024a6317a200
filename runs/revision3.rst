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
