Repeatability of the flow
=========================

Two clean builds of one commit must give the same database at every stage. A clean build of the 1.0
commit did not reproduce the 1.0 run: it stopped in the first ECO round on congestion, where the 1.0
run had passed, and its global route read -0.159 ns where the 1.0 run's placement matched place-5c.

Cause
-----

Two clones of commit 5195712 were built side by side on empty build folders with ``make global_route
FLOW_THREADS=8``. Their databases were compared by SHA-256:

=====================  ================  ================
stage                  clone a           clone b
=====================  ================  ================
1_synth.v              e3692b25bf147ae0  e3692b25bf147ae0
2_floorplan.odb        5eaf1c4f301d8f5a  5eaf1c4f301d8f5a
3_scan_replace.odb     42c40be07d237034  42c40be07d237034
4_pdn.odb              c83129dedc8764fd  c83129dedc8764fd
5_global_place.odb     bbc7befad9de4d24  768408212f19c06a
10_global_route.odb    2e59056c79033ac6  db2331edfef63f15
=====================  ================  ================

The logs of 5_global_place were equal up to the legalization that follows global placement::

    < total displacement     178329.3 u
    > total displacement     178318.0 u

A copy of the stage that saved the database after global placement and after legalization was run
twice on clone a's 4_pdn.odb. Global placement gave equal databases (4e1897ff19ee823b twice), and
legalization did not: 73 cells differed by up to 45 um. Legalization alone, run on that global
placement, differed between two runs at one thread as well as at eight. With address-space
randomization off (``setarch -R``) two runs at eight threads gave the same database (a07937a25c3973cb).
The detailed placer's result therefore depends on where its objects lie in memory, most likely
through a container ordered by address.

Address randomization was not the only cause. With it off (commit ee3bb19) two clean builds still
differed at 5_global_place (total displacement 119093.7 against 119091.8 um), and with one thread up to
detailed routing (commit 361563b) by 2 cells of 4.8 um. The legalization of one global placement, run
alone with randomization off and one thread, gave:

===========================================================  ================  ==================
run                                                          database          total displacement
===========================================================  ================  ==================
four runs, one directory, same environment                   b709475a8dd51ef4  178085.3 um
same directory, 333 more bytes of environment                15666549e5553a46  178096.1 um
other directory, absolute paths                              ea318a5f3513d8f5  178083.2 um
directory /tmp/a, fixed environment                          cd8543cf268a1910  178172.6 um
directory /tmp/abcdefghijklmnop, fixed environment           e5763b4ec66b56cf  178160.0 um
both directories through flow/fixed_run.sh                   cd8543cf268a1910  178172.6 um
===========================================================  ================  ==================

The working directory's name, the size of the environment and multithreaded work earlier in the
same session all move the heap, and the legalizer's result with it.

Fix
---

Every openroad session of the flow runs through ``flow/fixed_run.sh``: the checkout is bound to
``/mnt`` in a mount namespace of the session's own, the session starts there under ``env -i`` with the
stage's variables only, and address randomization is off (``setarch -R``). Sessions run on one thread
up to the detailed router, which takes ``FLOW_THREADS`` (8). The GDS is written without timestamps.

Two clean builds after the fix
------------------------------

Two clones of commit 6d2b0a6 (c2a, c2b), built side by side on empty build folders with
``FLOW_THREADS=8``, gave equal databases at every stage that both reached:

=====================  ================
stage                  both builds
=====================  ================
1_synth.v              6e07a5b7a3ebe486
2_floorplan.odb        97468053de8d5fe3
3_scan_replace.odb     a9b35df41f462ce5
4_pdn.odb              f62cb1a90552a9e3
5_global_place.odb     7ae0ebf6e7ece5f4
6_resize.odb           f4aeb61a80d75994
7_detail_place.odb     14dd38313ddd26e8
8_cts.odb              3fdae8bd7441d726
9_shift_hold.odb       9328197194471a80
10_global_route.odb    1457e5d2d680339a
11_detail_route.odb    b405a48552b01129
12_fill.odb            a8dac31050907193
=====================  ================

c2b was stopped after 12_fill, once c2a's first ECO round had failed (runs/closure.rst); the whole
flow of the release commit is compared in the release run's section below.

Release 1.1 run
---------------

Two clones of the release commit fa447e9 (r11a with ``make signoff``, r11b with ``make final``), built side
by side on empty build folders with ``FLOW_THREADS=8``, gave equal files at every stage through the GDS:

======================  ================
file                    both builds
======================  ================
1_synth.v               6e07a5b7a3ebe486
2_floorplan.odb         97468053de8d5fe3
3_scan_replace.odb      a9b35df41f462ce5
4_pdn.odb               f62cb1a90552a9e3
5_global_place.odb      f3843de6aaf5c419
6_resize.odb            d53be6c13eec52b0
7_detail_place.odb      4868e7d6a5129fbc
8_cts.odb               43e1425d99d01dfa
9_shift_hold.odb        c6fe4afb60b7ad92
10_global_route.odb     ae9b6f37367bba8c
11_detail_route.odb     c706e2c804add267
12_fill.odb             6cc0c2a4f14654a4
13_eco_shift.odb        b3b177ad9fce587b
13_eco_rejected.odb     3d3b9678c67b2879
13_eco.odb              a0802387f6750222
14_eco.odb              a0802387f6750222
final.odb               a0802387f6750222
final.gds               356ec829eba64935
======================  ================

The databases are not those of c2a from 5_global_place on, although no stage's commands changed
between 6d2b0a6 and fa447e9: flow/setup.tcl, which every session sources, grew by a procedure, and
the size of what a session reads moves the heap as the environment does. A result is therefore
fixed by the commit, not by the stage's commands alone.

A clean build of commit 8924a26, whose flow files equal fa447e9's, on a newly started machine of the
same kind (run base) gave the same files as r11a and r11b at every stage listed above, from
1_synth.v (6e07a5b7a3ebe486) through 13_eco_rejected.odb (3d3b9678c67b2879), final.odb
(a0802387f6750222) and final.gds (356ec829eba64935).

Another draw of the release 1.2 commit
--------------------------------------

A second clean checkout of commit f942b27 (r12d) was built with the flow's files unchanged and one
more variable, ``FLOW_DRAW=other``, in the environment of every openroad session
(``make final FLOW_OPENROAD="flow/fixed_run.sh PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow
FLOW_DRAW=other"``). Its legalization differed from 5_global_place on (total displacement 119096.6
against 119091.2 um). Its make was stopped once while the detailed router ran; the router's session
ran to its end and wrote its stage, and make, started again with the same settings, went on from
there. Sign-off's timing group (``signoff run --only timing``) on its final database,
beside the release run's figures:

==============================  ===================  ==================
figure                          release run (r12a)   other draw (r12d)
==============================  ===================  ==================
global route, slow setup (ns)   +0.203               +0.203
extraction before the ECO       -0.290 / -0.007      -0.140 / 0
(slow setup / fast hold, ns)
ECO round                       rejected             rejected
sign-off setup, func slow (ns)  -0.265 (1 endpoint)  -0.111 (1 endpoint)
sign-off hold, worst (ns)       -0.010 (shift fast)  +0.007
slew, load, fanout pins         0, 0, 0              0, 0, 0
==============================  ===================  ==================

Both draws miss setup on the same endpoint, ``u_writeback.in_valid`` to
``u_writeback.assembly[41]``, by a figure that moves with the draw. That endpoint is a listed weakness
of the flow: global route reads it about 0.4 ns optimistic, and the ECO round that would repair it
against extraction does not keep its figures (runs/closure.rst). The electrical closure held in both
draws. Both runs' electrical check also failed on the rows of ``signoff/pending`` that the release 1.1
run had left, since removed.

The release 1.3 commit and its other draw
-----------------------------------------

The release 1.3 run (r13a) and a second clean checkout of the same commit built with
``FLOW_DRAW=other`` in every session's environment (r13d, ``make final`` with 8 threads as r12d was)
ran at the same time on one machine. Build e3, from the files of commit a9417eb with the fill of
512f4d0, shares every stage up to ``9_shift_hold`` with r13a, since the flow changed only after it.
Digests (sha256, first 16 digits):

=========================  ==================  ==================  ==================
stage                      r13a                r13d                e3
=========================  ==================  ==================  ==================
1_synth.v                  b9a99e708be50188    b9a99e708be50188    b9a99e708be50188
2_floorplan.odb            a0abc09cc3a0c61c    a0abc09cc3a0c61c    a0abc09cc3a0c61c
5_global_place.odb         d5248a49c7d77a4a    c4d046651602adcc    d5248a49c7d77a4a
7_detail_place.odb         80092689aa1b7925    0f62e32947661162    80092689aa1b7925
8_cts.odb                  e114dd693a86db06    a9519206a835bd5a    e114dd693a86db06
9_shift_hold.odb           484e7d3362e58d55    ef5c14452cfe3d57    484e7d3362e58d55
10_global_route.odb        18f63b5c4932e1bd    ea50a77eca04a084    (older flow)
10_route_shift_hold.odb    811bd55c2ede284c    df64b9c7295cac25
10_route_hold.odb          1fec74211cc76fc0    6172be47d75379ff
11_detail_route.odb        a4482a33f8ad06aa    09f974d8fca9b5ae
12_fill.odb, final.odb     dd11099502be55a9    410e09e121a1cb49
final.gds                  23355125b2048f30    e0c24495e2d56dfe
final.v                    1e7432d790cb2381    28b56f27faa0cc6b
=========================  ==================  ==================  ==================

Both filled databases had no miss in the ECO round's extraction (``ECO round CLEAN``), so neither ran
a round. Sign-off's timing and electrical groups on r13d (``signoff run signoff/odp_slice.toml --only
timing,electrical --out build/signoff/draw``) passed all eight checks, and ``scripts/reset_report.py``
on its final database with that run's extraction was run beside it:

==========================================  ======================  ======================
figure                                      release run (r13a)      other draw (r13d)
==========================================  ======================  ======================
setup func, slow / typical / fast (ns)      +0.440 / +2.229 /       +0.472 / +2.248 /
                                            +2.957                  +2.938
hold func and shift, slow / typical / fast  +0.178 / +0.097 /       +0.178 / +0.098 /
(ns)                                        +0.038                  +0.039
``assembly[41]`` in the round's extraction  +4.273                  +4.434
slew, load, fanout pins                     0, 0, 0                 0, 0, 0
PCLK datapath release spread, slow / fast   **2.300** / 0.871       **2.165** / 0.833
(ns)
==========================================  ======================  ======================

The release spread misses the specification's 2.0 ns at slow in both draws. This is a weakness of
the flow, not of one draw (runs/closure.rst, Release 1.3 run).

The release 1.4 base
--------------------

A change made on metal alone is made on exactly the release 1.4 database. A rebuild of the base
reads these files, and a change to any of them, even one that only makes a sourced script larger,
can move legalization from global placement on and give another database:

* ``rtl/*.sv`` (synthesis reads every file of the folder);
* ``flow/flow.mk`` (its settings and the stage rules), ``flow/fixed_run.sh``, ``flow/synth.tcl``,
  ``flow/abc.script``, ``flow/setup.tcl``, ``flow/rc.tcl``, ``flow/regions.tcl``,
  ``flow/spares.tcl``, ``flow/floorplan.tcl``, ``flow/scan_replace.tcl``, ``flow/pdn.tcl``,
  ``flow/global_place.tcl``, ``flow/scan_stitch.tcl``, ``flow/resize.tcl``, ``flow/reset_tree.tcl``,
  ``flow/detail_place.tcl``, ``flow/cts.tcl``, ``flow/shift_hold.tcl``, ``flow/global_route.tcl``,
  ``flow/route_shift_hold.tcl``, ``flow/route_hold.tcl``, ``flow/detail_route.tcl``,
  ``flow/fill.tcl``;
* the ECO round's files, ``flow/extract.tcl``, ``flow/eco_report.tcl``, ``flow/eco_judge.py``,
  ``flow/eco_common.tcl``, ``flow/eco_design.tcl``, ``flow/eco_shift.tcl``, ``flow/eco.tcl`` and
  ``flow/eco_reject.tcl``, which judged the release database clean, so no round ran;
* ``flow/stream.py`` and ``flow/final_image.tcl`` for the GDS and the picture;
* ``constraints/odp_slice_func.sdc``, ``constraints/odp_slice_shift.sdc`` and the sign-off
  command's ``/opt/signoff/sdc.tcl``, which they source;
* the installed tools and kit, on a machine of this kind, with ``FLOW_THREADS=8`` (the default).

Every session runs through ``flow/fixed_run.sh``, with the checkout bound to ``/mnt``, an empty
environment and address randomization off, so the folder's name and the caller's environment do not
enter. The ECO round's files are read only after the filled database exists. A rebuild in which they
differ judges that database again and passes it on if the judge finds it clean.

The release 1.4 runs
--------------------

The first release 1.4 run (r14a, commit a9fbf74) and the release run (r14b, a clean checkout made at
commit dd86ffe and moved to 4c4a77a during detailed routing) differ in ``flow/regions.tcl``, which
grew by a loop that keeps fixed cells fixed through every repair, and in the ECO round's files. Their
stages were equal up to global route, and the final databases differ only in the placement status of
one spare cell (``g_spare_grid[35].u_cluster.u_scan_mode``, PLACED in r14a and FIXED in r14b, at the
same place). The GDS and the netlist are equal. The growth of ``flow/regions.tcl`` did not move
legalization here, which is no promise for another change. A third clean checkout, of commit 03f5644
(r14c, whose flow files are 4c4a77a's), started after r14b had ended, gave r14b's files again at every
stage compared: 1_synth.v, 5_global_place.odb, 7_detail_place.odb, 8_cts.odb, 9_shift_hold.odb, and
final.odb ``4f9b0d9251ff02dd``, final.gds ``322a35b83dbab111`` and final.v ``f6a5bef96428b17b``. Digests (sha256, first 16 digits):

=========================  ==================  ==================
stage                      r14a                r14b (release)
=========================  ==================  ==================
1_synth.v                  cc629ffd530e4b30    cc629ffd530e4b30
5_global_place.odb         ab45e4d735a633d2    ab45e4d735a633d2
7_detail_place.odb         ac0542190076b5a9    ac0542190076b5a9
8_cts.odb                  334d3512aaa12260    334d3512aaa12260
10_route_hold.odb          685fccb3fe28d75d    685fccb3fe28d75d
11_detail_route.odb        437648d3866f3a2a    757d819a44127554
12_fill.odb, final.odb     ff8f865f4e7b9bb6    4f9b0d9251ff02dd
final.gds                  322a35b83dbab111    322a35b83dbab111
final.v                    f6a5bef96428b17b    f6a5bef96428b17b
=========================  ==================  ==================

The other draw of the release flow (r14e) is a clean checkout of commit dd86ffe, whose flow files are
the release commit's, built with ``FLOW_DRAW=other`` in every session's environment as r13d was
(``make final`` with 8 threads), and run at the same time as the release run. An earlier draw of
commit a9fbf74 (r14d) gave the same placement, routes, GDS and netlist; its database differs from
r14e's only in the one spare cell's placement status, as r14a's does from r14b's. Both filled
databases had no miss in the ECO round's extraction, so neither ran a round. Sign-off's timing and
electrical groups (``signoff run signoff/odp_slice.toml --only timing,electrical --out
build/signoff/draw``) passed all eight checks on r14e, and ``scripts/reset_report.py`` on its final
database with that run's extraction passed:

==========================================  ======================  ======================
figure                                      release run (r14b)      other draw (r14e)
==========================================  ======================  ======================
5_global_place.odb                          ab45e4d735a633d2        defe6e11f8ba6caf
final.gds                                   322a35b83dbab111        8cc0ed44ecb6d3b9
setup func, slow / typical / fast (ns)      +0.514 / +2.230 /       +0.398 / +2.236 /
                                            +2.957                  +2.952
hold func and shift, slow / typical / fast  +0.289 / +0.144 /       +0.313 / +0.156 /
(ns)                                        +0.057                  +0.064
slew, load, fanout pins                     0, 0, 0                 0, 0, 0
PCLK datapath release spread, slow /        0.981 / 0.556 / 0.341   1.557 / 0.932 / 0.574
typical / fast (ns)
worst recovery at slow, removal at fast     +4.067, +0.179          +3.944, +0.178
(ns)
==========================================  ======================  ======================

The release spread meets the specification's 2.0 ns and the flow's aim of 1.6 ns in both draws, in
r14e by 0.043 ns. Its latest arrivals are in line pair 1's tree (4.719 to 4.956 ns at slow), whose root
gate (``nand2b_1``) reads 0.58 ns of output slew into 22.8 fF, and the cause was not analysed.
