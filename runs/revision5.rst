Revision 5 runs
===============

Revision 5 is a new layout of revision 4's RTL with one more defect mended. It
broke the State streams rule of the interface specification with legal input,
and it has a bench check that failed on revision 4's RTL (commit e26c49b) and
passes on the mended RTL. ``REVISION`` reads 5 (``ID`` 0x0D55).

Defect and check
----------------

The read port's two frame synchronizers reset to 0 with the port and pass the
fetch's frame count (``restart_frame``, Gray code) only from the second MCLK
edge after the port's release. ``rd_ready`` rose as soon as the frame-start
event reached the port, which could be the first edge after the release, so a
word transferred at the second edge was stored with frame 0. An ``rd_first``
stored so went to the wrong frame whenever the fetch's count modulo 4 was not
0. With the count at 3 the stream served the next frame, and every later
stream frame followed one frame early. With the count at 1 or 2 it was taken
as late, and every frame until the next reset used settled state with
``FETCH_LATE``. After a PCLK datapath reset the count restarts at 0, which
matched the reset value by coincidence.

The port now holds ``rd_ready`` low until ``frame_synced``, a flop loaded from
the port's ``ready`` flop, is set at the second edge after the release. The
first word is then taken at the third edge at the earliest, with the
synchronized count, whichever reset released the port and whenever the frame
start arrives. One MCLK flop is added.

The ``long_reset`` run now ends with 32 releases of ``mclk_rst_n`` after 160
ns, in frames of 2 groups and 3 rows with 16 to 23 idle cycles after each
line. Frame A starts 10 to 68 ns before the MCLK domain leaves reset, one PCLK
period later every four releases, so that the fetch's count takes every value
at each step. The memory restarts the read stream with the ``rd_first`` of the
frame whose input lines arrive as soon as ``rd_ready`` rises. Frame A+1 must be
settled and frame A+2 fetched from its own stream, with ``PSTATUS`` clear.

On revision 4's RTL, with the bench's ``ID_VALUE`` set to 0x0D54, the run
failed 172 checks in the six releases that came 31.6 to 40.7 ns after frame A
started::

  BENCH FAIL at 116895.57 ns: drive mismatch in slot 33 (vector frame 10) row 0 column 0: got 6ffffaabff, expected fetched 43fff9cfff (other variant 6ffffaabff)
  BENCH FAIL at 117763.10 ns: PSTATUS after frame A+2, with the MCLK domain released 31.6 ns after frame A started: register 0x20 reads 0x0701, expected 0x0000 under mask 0x000f
  BENCH FAIL at 134721.61 ns: drive mismatch in slot 42 (vector frame 10) row 0 column 0: got 10b7684e9d, expected fetched 43fff9cfff (other variant 6ffffaabff)
  BENCH FAIL: 172 checks failed in run long_reset

Slot 33 was solved with settled state and ``FETCH_LATE`` (the restart taken as
late), slot 42 with frame A+1's stream (taken as the next frame's). The other
26 releases passed on revision 4, either because the frame start reached the
port before or after the first edge, or because the count was 0. On the
mended RTL the run passes all 32. These runs used a Verilator build of the
bench outside sign-off; sign-off's bench then passed all twelve runs on the
mended RTL (section Function below).

The bench does not check the edge at which ``rd_ready`` first rises after a
release, only which frame each stream serves.

Function
--------

Sign-off's function checks on commit b041cff, the mended RTL with the new
bench, passed: twelve bench runs, lines 99.72 %, branches 98.95 %, mutants 29
of 30 and 18 of 20 (runs/function.rst, section Revision 5). Sign-off drew
mutant 15 on the new flop (``u_read_port.frame_synced`` stuck at 1, which
undoes the mend). It survived in run r5, whose checkout (commit 6c983ac) still
had revision 4's bench, and the ``long_reset`` run caught it in r5s. The
restart simulation gave the same figures on the mended RTL as on revision 4's
with seeds 1 to 10.

Layout runs
-----------

r5 is ``make signoff`` in a clean clone of commit 6c983ac with
``FLOW_THREADS`` 8. It ran to the end in 105 minutes. Synthesis gave 8,214
scan flops (8,213 in revision 4), and the placed database holds 989,835 um2 of
cells, 59.7 % of the notched core. Global routing had no overflow, the
detailed router ended with no violation, and both ECO rounds found nothing to
repair. Sign-off ended in SIGNOFF FAIL with 29 checks passed and ``record``
alone failed, against revision 4's recorded figures
(``excepted_endpoints``: 638, recorded as 618). The constraints did not change,
and the cause of the 20 further endpoints was not traced. Every project script
passed, but the clock report passed MCLK with no margin::

  mclk   slow        669     1.174     1.774   0.600  pass  u_read_port.u_fifo.words[1][61]/CLK  u_mclk_reset.count[5]/CLK

The three earliest MCLK sinks (1.174 to 1.187 ns) hung on branch nets of the
MCLK tree beside leaf buffers, as seven PCLK registers had in revision 4's run
r4, while the earliest sink on a leaf net came at 1.311 ns. Stage ``12_skew``
moved only PCLK registers. Commit 15351a1 takes the MCLK tree as one subtree
of that stage, so that its branch-net registers move to the nearest leaf net
with room.

r5s is r5's build folder copied, with the checkout at commit 15351a1 and
``FLOW_THREADS`` 8. ``make final`` reused every stage up to the fill, whose
inputs were unchanged, and built ``12_skew`` (16 registers moved, 13 PCLK and
3 MCLK, 10.0 to 107.5 um from their new leaf buffers; 28 nets routed again,
no router violation and no other net's wiring changed), the two ECO rounds
(both clean) and the GDS in 9 minutes. ``make signoff`` then ran the whole
sign-off and the project's scripts on that database in 43 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - r5
     - r5s
   * - MCLK skew, slow / typical / fast (ns), clock report
     - 0.600 / 0.430 / 0.320
     - 0.470 / 0.351 / 0.271
   * - earliest and latest MCLK sink, slow (ns)
     - 1.174, 1.774
     - 1.304, 1.774
   * - PCLK skew, slow / typical / fast (ns)
     - 0.364 / 0.296 / 0.252
     - 0.364 / 0.296 / 0.252
   * - setup, func, slow / typical / fast (ns)
     - +0.220 / +2.135 / +2.958
     - +0.220 / +2.135 / +2.958
   * - hold, func, slow / typical / fast (ns)
     - +0.220 / +0.117 / +0.057
     - +0.220 / +0.117 / +0.057
   * - sign-off
     - 29 passed, record failed
     - 29 passed, record failed

The MCLK skew's late end is the release counter of the MCLK reset at the south
edge (``u_mclk_reset.count``, 1.774 ns), far from the read and write FIFOs at
the north edge. Against revision 4 (r4s) MCLK skew at slow rose from 0.400 to
0.470 ns and PCLK skew fell from 0.575 to 0.364 ns. Func setup at slow is
+0.220 ns (+0.330 in r4s), on ``u_pixel_path.u_fetch.f2_phase[1]`` to
``u_pixel_path.u_fetch.state[8]``.

``make views`` then built the views of r5s's database, and both read-backs
passed (0 layout differences, 0 timing failures). ``signoff run
signoff/odp_slice.toml --record`` on the same database, in r5s's checkout,
ended in SIGNOFF PASS with 29 checks passed and wrote the figures of revision
5 into ``runs/signoff.csv`` (41 minutes). ``--release`` was not run.

r6 is ``make signoff`` in a clean clone of commit 15351a1 with
``FLOW_THREADS`` 8, started while r5s ran. Its placed, routed, filled and
final databases, GDS and netlist have the same digests as r5s's (final
``odb`` 90d94db4b729bbdd, GDS 8b6b267085d66ffe, netlist 585278cbeb40e9d2),
so the layout of revision 5 is rebuilt from a clean checkout of the commit
that the record names. Its sign-off ended as r5s's did, with 29 checks passed
and ``record`` failed against the revision 4 figures that its checkout still
held, and every project script passed (114 minutes).
