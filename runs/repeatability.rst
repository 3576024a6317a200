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
through a container ordered by address, and the fences that this flow adds make it visible.

Fix
---

Every openroad session of the flow runs under ``setarch -R`` (``FLOW_OPENROAD`` in flow/flow.mk).
The thread count stays pinned by ``FLOW_THREADS`` (8), and it is part of every stage's signature.
