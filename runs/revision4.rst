Revision 4 runs
===============

Revision 4 is a new layout of revision 3's RTL with three more defects
mended. Each broke a rule of the interface or slice specification with legal
input, and each has a bench check that failed on revision 3's RTL (commit
02a1b2a) and passes on the mended RTL. ``REVISION`` reads 4 (``ID`` 0x0D54).

Defects and their checks
------------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause and mend
     - bench check, and what it gave on revision 3
   * - a read-stream restart transferred during input line 1 of a four-row
       frame was given to the next frame, and every later stream frame then
       served the frame after its own
     - ``odp_fetch`` judged a cutting ``rd_first`` when it reached the head of
       the fetch FIFO, behind early words of the last row. The fetch now counts
       its frames modulo 4 and sends the frame that a restart goes to, in Gray
       code through a two-flop synchronizer, to the read port, which stores it
       with every word. The restart keeps the frame of its transfer.
     - ``mclk_outage``: 377 checks failed, first ``drive mismatch in slot 15
       (vector frame 2) row 3 column 0`` and ``PSTATUS after frame 2, whose
       stream restarted in input line 1: register 0x20 reads 0x0701``; a restart
       at the second MCLK edge of the last line failed 237 checks, and a restart
       that waited until its frame had passed 58
   * - with two-row frames, or lines shorter than the late report's delay, a
       row read the previous frame's row that had been cut with ``WB_LATE``
     - the late report reaches the frame control 29 PCLK cycles (7 more for each
       iteration beyond two) after the line that carries the next marker starts,
       after the reading row's swap. The frame control now counts the rows
       between their fetch swap and the end of their writeback, and a row whose
       previous-frame row is still among them takes settled state.
     - ``frames``: ``drive mismatch in slot 12 (vector frame 7) row 1 column 0:
       got 62bff003d7, expected settled 643ff34fff``; ``back_to_back``:
       ``drive mismatch in slot 6 (vector frame 6) row 1 column 0: got
       6f7ff10bff, expected settled 643ff34fff``
   * - a line start that met the full line queue was dropped with its line, and
       the frame left the slice two rows short
     - ``odp_filter`` pushed a line start only while the queue had room. Such a
       start now waits beside the queue with its pixel, later starts are
       counted behind it, and each enters as a cut line as soon as an entry is
       free.
     - ``workload``: 501 checks failed, first ``drive mismatch in slot 12
       (vector frame 7) row 3 column 16`` and ``drive words of slot 12 (vector
       frame 7) stopped after 128 of 192 (next frame start)``; the row counts
       gave ``left 4 rows of drive words (128 words), expected 6 rows of 32``

Layout runs
-----------

r4 is ``make signoff`` in a clean clone of commit db60ca5 with ``FLOW_THREADS``
8. It ran to the end in 105 minutes. Synthesis gave 8,213 scan flops (8,135 in
revision 3), the placed database 990,174 um2 of cells, 59.7 % of the notched
core (59.5 % in r3c). Global routing had no overflow, the detailed router
ended with no violation, and both ECO rounds found nothing to repair.
Sign-off ended in SIGNOFF FAIL with 29 checks passed and ``record`` alone
failed, against revision 3's recorded figures (``excepted_endpoints``: 618,
recorded as 614, from the wider read FIFO). Setup and hold were met in both
modes at every corner (func slow setup +0.330 ns, fast hold +0.072 ns), and
``crossings`` passed 13 of 13 with the new synchronizer of the read port.

The project's floorplan check failed on the understated row of
``signoff/pending`` (59.5 %), which now gives 59.7 %, and its clock report
failed::

  pclk   slow       7453     1.938     2.577   0.639  FAIL  u_pixel_path.u_solver.g_iteration[1].u_iteration.state_d[26]/CLK  u_write_port.u_fifo.words[7][44]/CLK

The seven earliest PCLK sinks, from 1.938 to 1.994 ns, were each alone on a
level-7 branch net of the registers tap, beside leaf buffers, while the
earliest register on a leaf net was at 2.002 ns. The latest, 21 write FIFO
flops at the north edge from 2.538 to 2.577 ns, hang on three leaves of the
registers_north tap. Their branch climbs from the tap at y = 1.18 mm to a
buffer at 1.45 mm, returns to 1.19 mm and climbs again to the leaves at about
1.4 mm. The tree step's estimate had put the whole PCLK
tree within 0.33 ns, so neither end was visible before extraction. Every
other project script passed: restart simulation on the RTL and on the final
netlist, four-state reset, reset report, spare report and scan shift.

Commit 0d4cf77 adds the flow stage ``12_skew`` after fill (``flow/skew.tcl``).
It moves every PCLK register that hangs on a branch net to the nearest leaf net
of its subtree with room, and routes the nets that lost or gained a register
again as an ECO round routes. On r4's filled database it moved the seven
registers (6.7 to 192.2 um from their new leaf buffers) and routed 14 nets,
with no router violation and no other net's wiring changed.

r4s is r4's build folder copied, with the checkout at commit 0d4cf77 and
``FLOW_THREADS`` 8. ``make final`` reused every stage up to the fill, whose
inputs were unchanged, and built ``12_skew``, the two ECO rounds (both clean)
and the GDS. ``make signoff`` then ran the whole sign-off and the project's
scripts on that database. A clean clone of 0d4cf77 was not built.

r4s changed only the seven registers' clock pins and the 14 nets. Its
figures against r4's:

.. list-table::
   :header-rows: 1

   * - figure
     - r4
     - r4s
   * - PCLK skew, slow / typical / fast (ns), clock report
     - 0.639 / 0.503 / 0.414
     - 0.575 / 0.462 / 0.395
   * - earliest and latest PCLK sink, slow (ns)
     - 1.938, 2.577
     - 2.002, 2.577
   * - setup, func, slow / typical / fast (ns)
     - +0.330 / +2.113 / +2.879
     - +0.330 / +2.117 / +2.879
   * - hold, func, slow / typical / fast (ns)
     - +0.232 / +0.131 / +0.072
     - +0.232 / +0.131 / +0.072
   * - sign-off
     - 29 passed, record failed
     - 29 passed, record failed

Sign-off's ``record`` failed in both on ``excepted_endpoints: 618, recorded as
614``, revision 3's figure. Every project script passed on r4s, utilization as
the listed miss (59.7 % placed, 64.7 % routed). ``make signoff`` took 41
minutes. ``make views`` then built the views of r4s's database, and both
read-backs passed (0 layout differences, 0 timing failures).
``signoff run signoff/odp_slice.toml --record`` on the same database, in
r4s's checkout, ended in SIGNOFF PASS with 29 checks passed and wrote the
figures of revision 4 into ``runs/signoff.csv``. ``--release`` was not run.
