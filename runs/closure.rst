Closure of the routed misses
============================

The first routed passes (route-1 and route-3, runs/signoff_run1.rst) missed
setup at the slow corner, hold at typical and fast, clock slew, and the
electrical limits, and had no record. This record follows each class from its
cause to the change that removed it. Placement figures are pclk at the slow
corner with ideal clocks, from each stage's own report (``reports/*.txt`` of
the run's build folder); after the tree they are propagated.

Filter placement
----------------

Cause
~~~~~

The worst route-3 path ran from ``u_filter.s3_tag[5]`` through three
``sg13g2_buf_1`` repeaters and a NAND gate to ``u_filter.y_rgb[1]``::

    11  370.7436  2.3345  1.6906  4.0288 ^ place16219/X (sg13g2_buf_1)
     1  236.4355  2.2930  2.6023  9.7914 v _75798_/Y (sg13g2_nand2_1)
                                         -1.8881   slack (VIOLATED)

``place16219`` sat at (632, 733) um inside the upper line-buffer channel and
``_75798_`` at (562, 404) um inside the lower one. The gate that chooses
between the two line pairs had been placed deep in one channel, so its other
input came out of the far channel, round the east end of two strips (which
block Metal1 to Metal4) and back: about 1.2 mm of wire. The same nets gave the
526 fF load on ``g_rgb`` and most of the 67 slew misses.

Fix
~~~

Three changes, judged at placement and after the tree:

1. Channel fences (flow/regions.tcl). Each channel is an exclusive fence
   holding only the cells on nets that reach that pair's SRAMs alone: capture
   flops, address and data drivers, and the repair and hold buffers placed
   there later. The global placer diverges on fences in a notched core
   (GPL-0304: it counts the notch into every region's blocked area), so it
   places with soft blockages over the channels and the west corridor and the
   channel cells fixed at their SRAM pins; the fences are made after it and
   hold every later legalization.
2. A register for each line pair's pixel at its channel mouth
   (``pair_held``, commit a2c107c). The mouths are 400 um apart, and the
   selection between the pairs with the luminance behind it did not fit one
   cycle with that wire in it. Latency rose from 29 to 30 cycles against 48.
3. The pixel pins moved level with the line-buffer channels (y 320 to 815 um).

A fence for the filter's own logic at the mouths was tried and dropped. It
was placed by legalization alone, since the global placer cannot take it, and
every variant was worse than the channel fences without it:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - filter fence
     - after global placement and legalization
     - after repair
     - placed
     - after the tree
   * - place-3 (route-3's placement)
     - frozen
     - none, no channel fences
     - not recorded
     - not recorded
     - +0.036
     - +0.022
   * - place-4a
     - frozen
     - filter flops and their input cones
     - -5.721 / -508.1
     - -0.618 / -46.9
     - -1.189 / -67.9
     - -3.673 / -279.8
   * - place-4b
     - frozen
     - filter flops only
     - -13.19 / -1,301
     - -4.006 / -571.1
     - -5.858 / -788.4
     - not run
   * - place-4c
     - frozen
     - none
     - -4.962 / -189.1
     - -0.753 / -11.9
     - -0.803 / -12.5
     - -0.909 / -17.8
   * - place-5a
     - 3349423
     - filter flops and their input cones
     - -12.85 / -1,595
     - -3.107 / -448.5
     - -4.940 / -518.7
     - not run
   * - place-5b
     - a2c107c
     - filter flops and their input cones
     - -2.868 / -218.5
     - +0.007 / 0
     - -1.843 / -34.4
     - not run
   * - place-5c
     - a2c107c
     - none
     - -0.859 / -17.96
     - +0.021 / 0
     - +0.010 / 0
     - +0.140 / 0

WNS / TNS in ns. Place-4c's 27 failing paths all ran from ``s3_tag`` through
the pair selection and the luminance to ``y_current``, ``y_previous`` and
``y_older``, which decided the mouth register. The placement of place-5c is
doc/images/placement.png: filter flops sit at the east mouths of the
line-buffer channels, and the channels hold only the fence cells.

The first placements with fences stopped on three tool traps, each fixed in
flow/regions.tcl: the global placer's own buffering failed on reset nets of
over 1,000 pins once the channel cells were fixed (RSZ-2008, those nets are now
left to repair), repair legalized its hold buffers and antenna diodes without
joining them to a fence (DPL-0036, repairs now run with the fences lifted),
and a repair's legalization moved fence cells across a fence edge (DPL-0008,
membership now follows the cells' places after each repair).

Clock tree
----------

Route-3's seven clock pins at 255 ps (typical, limit 150 ps) were fetch
registers hung directly on a branch net whose buffer sat in the upper
line-buffer channel, 380 um below them across two strips. The tree builder
does not see the strips. After the tree, flow/cts.tcl now moves any register
that hangs on a net more than 200 um of wire from its driver, counting the
detour round a strip, to the nearest leaf of the same root with room under the
fanout limit of 8, and any leaf buffer fed across a strip to the branch of the
same level and root that reaches it by the shortest wire. A first version
compared roots through the buffers and so moved a filter register onto the
clock gates' tree, 0.37 ns early; routed pclk skew on place-5c was 0.974 ns
(scripts/clock_report.py with its own extraction). With the root fixed and 55
leaves moved, the estimated skew on place-5c's tree fell from 0.786 to 0.592 ns.
A sign-off run of the clocks group on route-4 (the routed place-5c) passed 19 of
19 items, clock slew included.

Sign-off's view of the routed database
--------------------------------------

The ECO first timed route-4 at -0.049 ns with 9 slew and 5 load misses, where
sign-off read -0.535 ns with 20 and 16. Both extract with the kit's OpenRCX
rules and the same via resistances, and the two files differed in one line:
sign-off writes the slow corner's parasitics with a capacitance unit of
1.12 pF and the fast corner's with 0.88 pF::

    < *C_UNIT 1 PF
    ---
    > *C_UNIT 1.12 PF

The extraction step (flow/extract.tcl) now writes the same scaled copies and
the ECO reads each corner's own. Its report of route-4 then read setup
-0.535 ns, fast hold +0.020 ns, 20 slew and 16 load misses, as sign-off did.
The stages before routing still time with the placement estimate, about 12 %
light at slow, which is why the ECO margins are wide. The same cause explains
route-3's gap between the flow's +0.065 ns after global routing and
sign-off's -1.888 ns, together with the detours.

ECO stage
---------

flow/eco_shift.tcl and flow/eco.tcl form one round, run twice by make
(13_eco, 14_eco). A round extracts the filled database, removes the fill,
repairs shift-mode hold in a session of that mode, then slew, load, setup and
hold of the functional mode at the slow, typical and fast corners, destroys the
wires of every net whose pins moved or changed, routes them incrementally,
repairs antennas, fills again and writes final.odb, final.def and final.v. A
fresh extraction of the result is timed in both modes for the round's report
(``reports/13_eco.txt`` and ``reports/14_eco.txt``). No limit, uncertainty,
derate or exception is changed by it.

.. list-table::
   :header-rows: 1

   * - run
     - slow setup before / after (ns)
     - hold, worst corner, before / after (ns)
     - slew misses
     - load misses
     - nets routed again
   * - eco-1, route-3, unscaled parasitics, one round
     - -1.119 / -0.334
     - -0.071 / +0.040 (shift fast)
     - 35 / 21
     - 8 / 2
     - 325
   * - route-4 round 1, unscaled, 10 % margins
     - -1.575 / -0.025
     - -0.220 / -0.004 (shift slow)
     - 37 / 9
     - 13 / 6
     - 558
   * - route-4 round 2, unscaled, 10 % margins
     - -0.025 / -0.049
     - -0.004 / +0.044
     - 9 / 9
     - 6 / 5
     - 54

   * - route-4 round 1, scaled, 30 % margins
     - -2.431 / -0.402
     - -0.176 / +0.016 (shift slow)
     - 76 / 17
     - 35 / 1
     - 972
   * - route-4 round 2, scaled, 30 % margins
     - -0.402 / -0.307
     - +0.016 / +0.043
     - 17 / 7
     - 1 / 1
     - 263
   * - route-4 round 3, scaled, every net held to 1 ns of slew
     - -0.307 / -0.340
     - +0.043 / -0.031 (fast)
     - 7 / 16
     - 1 / 4
     - 3,714

In every round of route-4 the router ended with 0 violations and no antenna
fault. After two rounds three endpoints still missed setup, led by
``u_fetch.fill_ram_write[1]`` (-0.307 ns): its last gate drives 0.23 pF into a
channel flop at 1.5 ns of slew, and the repair, which judges a changed net by
the placement estimate, reported the path at +0.089 ns before it was routed
again. Holding every net to 1 ns of slew in a third round rerouted 3,714 nets
and made setup, slew and fast hold worse, so it was not kept. The slew misses
left after round 1 were SRAM write-data pins behind delay cells that the hold
repair had added; round 1 now repairs slew and load again after its hold
repair (commit 3639b06).

Release run
-----------

``make signoff`` in a clean checkout (route-5). The checkout was made at
commit e92d38f and updated to 3639b06 while detailed routing ran, before the
ECO stage started; the two commits differ only in flow/eco.tcl, which no
earlier stage reads, so the database is the one that a clean build of 3639b06
makes. The placement equals place-5c's. Sign-off's verdict::

    SIGNOFF FAIL odp_slice (not signed off): 25 passed; failed: crossings,
    slack, clocks; open: electrical, record

The clocks group failed only on its pending row, since nothing under it fails
any more. The ECO rounds of this run:

.. list-table::
   :header-rows: 1

   * - round
     - slow setup before / after (ns)
     - fast hold before / after (ns)
     - slew misses
     - load misses
     - nets routed again
     - router violations
   * - 13_eco
     - -2.085 / -0.277
     - +0.003 / -0.007
     - 79 / 24
     - 34 / 2
     - 1,207
     - 36 (shorts to the Metal5 straps over a line strip)
   * - 14_eco
     - -0.277 / -1.542
     - -0.113 (shift) / -0.025
     - 24 / 18
     - 2 / 2
     - 276
     - 0

The first round's router left 36 shorts on three hold-buffer nets that run
from the lower line-buffer channel to the upper one, across a strip; the
second round routed them round the strip's end, which clears the shorts and
explains the setup loss, led by ``u_writeback.drain_half`` to the write FIFO.
Sign-off and the ECO's own report agree on every figure. The remaining misses
are in signoff/pending with their figures. The project's scripts on the same
database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scripts/clock_report.py
     - FAIL: pclk skew 0.789 ns at slow (insertion 1.908 to 2.697 ns); oclk,
       mclk, rclk at most 0.071 ns
   * - scripts/reset_report.py
     - FAIL: PCLK datapath release spread 2.690 ns at slow; recovery +3.522 ns,
       removal +0.198 ns worst
   * - scripts/check_floorplan.py
     - pass: utilization 52.9 % placed, 56.8 % routed
   * - scripts/run_scan_shift.py
     - pass: 8 chains, 0 errors
   * - scripts/run_restart.py, RTL and netlist
     - pass: 12 stops of each clock, 0 errors, detection 30 to 35 OCLK cycles,
       release 263 cycles
   * - scripts/run_reset_x.py
     - pass

Before the stage flops were kept apart (route-3), the PCLK datapath release
spread was 1.82 ns with one stage flop; with six (route-5) it is 2.69 ns,
because the writeback and line-buffer channels' reset trees are reached round
the strips. Recovery slack rose from +3.354 to +3.522 ns and removal slack
stayed positive (+0.255 and +0.198 ns).

Not done: a third ECO round on the release database, a fix of the scan
stitching's chain end, and a clock or reset tree built per channel.

Release 1.1: causes of the 1.0 misses
-------------------------------------

The 1.0 misses were worked at their causes rather than by repair margins. Each class below gives
what was found, the change, and figures before and after. Development runs: cand1 (commit f34aea8,
to global route) and c2a/c2b (two clean builds of commit 6d2b0a6). The release run is recorded in
its own section at the end.

Repeatability
~~~~~~~~~~~~~

A clean build of the 1.0 commit did not reproduce the 1.0 run. The legalizer's result depends on
where the heap lies, which address randomization, the working directory, the size of the environment
and multithreaded work earlier in the session all move. Every session now runs through
``flow/fixed_run.sh`` on one thread up to the detailed router (runs/repeatability.rst).

Wire estimate
~~~~~~~~~~~~~

The stages before routing timed wires with the platform's stock values, whose vias are a tenth of
the kit's, with no corner scaling. ``flow/rc.tcl`` sets per-layer and via values for each corner
(derivation in the specification, section Wire parasitics). On route-4's routed database the
calibrated global-route estimate reads -1.762 ns where extraction reads -2.431 ns (stock: -0.272 ns),
and its mean error over the 100 worst endpoints fell from +0.965 to -0.062 ns. The target of 0.15 ns
on the worst paths was not met there: the worst tenth of the paths ran round strip ends, where the
detailed routes detour further than the global routes (runs/rc_correlation.rst).

Nets between channels
~~~~~~~~~~~~~~~~~~~~~

``scripts/channel_nets.py`` lists the signal nets that reach more than one SRAM channel. On route-4's
filled database it found 109: 107 between the two line channels (the write data, the read and write
address and the enable, 1,060 to 2,186 um routed, with the hold delay cells that carried the 1.0
hold, slew and load misses), one reset net between the fetch and writeback channels (1,342 um) and one
between the fetch and the upper line channel (1,158 um). Each line pair now has its own address,
control and write-data registers, and each channel its own reset stage flop (commit 8903505).
In the synthesized netlist no net reaches two line pairs (169 did).

Long setup paths by unit
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/setup_paths.tcl`` groups the 50 worst setup endpoints of a database by the units of their
start and end points, with the straight distance and the pin-to-pin wire along the path. On route-4's
global route with the calibrated values:

======================  ======================  =====  =========  ======  ========
from                    to                      paths  worst ns   dist um  wire um
======================  ======================  =====  =========  ======  ========
solver (last stage)     writeback assembly      19     -1.762     621     1,906
writeback drain select  write FIFO words        24     -1.729     885     2,318
filter                  filter                  5      -0.774     905     1,760
PCLK registers          fetch                   2      -0.545     1,304   2,054
======================  ======================  =====  =========  ======  ========

The first two groups cross from the writeback channel, deep between its strips, to the solver and to
the north band: a path with one to two mm of wire does not fit the period. The writeback now
registers the prediction on entry and writes each group from flops, the write port holds the
drained word in a register ahead of the FIFO, and fetch keeps registered copies of its geometry
(commit ae626ed). The filter group was the pair selection, changed with the line pair registers.
With the line pair registers alone (cand1) the worst global-route endpoints read -0.333 ns
(geometry into fetch) and -0.319 ns (solver into the writeback assembly).

Scan
~~~~

Synchronizer and event-capture flops are found by their wrapper instances in a list that synthesis
writes, stay plain flops and are left out of the chains. ``scripts/check_floorplan.py`` checks the
same list: on the 1.0 placement it fails (chain 7 ends on ``u_pclk_lost_capture.capture``, 8
failures), on the new one it passes, and sign-off's crossings check passes 12 of 12 (was 11 of 12).

Reset release trees
~~~~~~~~~~~~~~~~~~~

``flow/reset_tree.tcl`` places each stage flop at its region's centroid (a channel's in its channel)
and builds a tree balanced by depth for each release net. On route-4's placement at the tree stage
the PCLK datapath spread at slow fell from 2.648 to 0.600 ns, and with the global-route estimate from
2.686 to 1.063 ns. Recovery and removal stay met.

PCLK tree
~~~~~~~~~

``flow/cts.tcl`` now builds a trunk from the west entry and gives each channel a subtree entered at
its mouth. On route-4's placement at the tree stage PCLK skew and insertion at slow went from
0.433 / 2.594 ns to 0.391 / 2.529 ns, and rclk insertion from 1.504 to 1.627 ns.

ECO stage
~~~~~~~~~

In the 1.0 ECO, nets that a repair created or changed were timed by wire-load models (EST-0027), and
the functional half read the filled database's extraction onto the shift half's changed nets
(STA-1651). Each session now starts an incremental global route, estimates every net from it with
the calibrated values and reads the extraction over it, leaving out the nets that the shift half
changed. Each round is judged by ``flow/eco_judge.py`` on extractions before and after it, in both
modes; it fails on ``tests/cases/eco_judge/after_worse.txt``.

The 1.0 clean build stopped in the incremental global route of the first round (GRT-0232). The
incremental router keeps every detailed route as a fixed blockage. On a 1.0 database (a clean build
of 5195712) with the new round's repairs, the incremental route ended with overflow at a reduction of
0.1 and with the global route stage's reductions (GRT-0115, allowed), and failed at 0.3 (GRT-0183,
heap underflow). Allowed to end congested, the first detailed route finished with 0 violations, but
the one after antenna repair refused the guides (DRT-0352). The congestion report is not written in
incremental mode, so the overflow was not located. Where the incremental route fails, the round now
routes every signal net again from a full global route.

On c2a's filled database (extraction: setup -0.199 ns at slow on 2 endpoints, hold met, 26 slew and
2 load pins) the first round, rerun by hand with the shift half's guides saved (commit 44d2ced),
repaired to +0.389 ns in its own view, routed 570 nets again with 0 router violations, and
extraction then read::

    func  slow setup before    -0.199 after    -2.077  WORSE
    func  all  slew  before        26 after         5  ok
    func  all  load  before         2 after         0  ok
    ECO round FAIL: worse in func slow setup

The path is ``u_filter.y_tag[5]`` to ``u_fetch_ram_0`` A_MEN, through an ``sg13g2_xnor2_1`` that
drives 0.26 pF at 3.3 ns of slew after the round. The cause in the round (which repair or reroute
lengthened that net) was not found. The flow now rejects such a round: its database is kept as
``13_eco_rejected.odb``, its input goes on as its output and as the final database, and the
second round, which would repeat it exactly, is passed over (commit 3d1a219).

Utilization
~~~~~~~~~~~

The floorplan check counted every placed cell, repair and reset tree buffers included, where the
specification counts the frozen RTL's cells before repair. With the registers added after the freeze
it read 54.1 % against 53 % and failed CI. It now counts the synthesized netlist's cells by name:
50.5 % on the 1.0 placement (52.9 % with every cell) and 51.5 % on c2a's (54.1 %). It fails when the
netlist is missing.

Release 1.1 run
~~~~~~~~~~~~~~~

``make signoff`` in a clean checkout of commit fa447e9 (r11a), with a second clean build (r11b) equal
at every stage through the GDS. The filled database's extraction read setup +0.311 ns at slow, hold
met, 20 slew and 2 load pins. The ECO round repaired slew and load to 2 and 0 pins but made fast hold
worse, and was rejected::

    func  fast hold  before       0.0 after    -0.005  WORSE
    shift fast hold  before       0.0 after     -0.05  WORSE
    ECO round FAIL: worse in func fast hold, shift fast hold

so the filled database is the release database. Sign-off's verdict::

    SIGNOFF FAIL odp_slice (not signed off): 26 passed; failed: crossings, slack, electrical, record

Crossings and slack failed only on pending rows that no longer had a miss (removed since). Setup WNS
is +0.341 / +2.303 / +2.905 ns in func and +18.28 / +20.14 / +21.20 ns in shift at slow / typical /
fast, hold +0.187 / +0.087 / +0.019 ns in func and +0.187 / +0.087 / +0.012 ns in shift. Electrical
failed on 20 slew pins (worst 2.75 ns against 2.507 ns), 2 load pins (313.1 fF against 300 fF) and two
PCLK tree roots with fanout 16 against 8. Every project script passed: PCLK skew / insertion at slow
0.518 / 2.414 ns, PCLK datapath release spread 0.899 ns at slow and 0.316 ns at fast, recovery +3.973
ns and removal +0.199 ns, scan shift 8 chains with 0 errors, restart on RTL and routed netlist with 0
errors, utilization 51.5 % (58.2 % routed). Not run: ``--record``, ``--release`` and ``make views`` on
this database.

Release 1.2: causes of the 1.1 misses
-------------------------------------

The release 1.1 commit was built again from a clean checkout on this machine (run base). Every
database through the GDS equalled r11's (12_fill.odb 6cc0c2a4f14654a4, final.odb a0802387f6750222),
so r11's figures below come from that build. Pins and nets were listed with
``scripts/electrical_nets.tcl`` at the resize stage (placement estimate), at global route (calibrated
estimate on the global routes) and on the filled database with the flow's extraction, which is
sign-off's (func mode, slow corner).

Electrical misses
~~~~~~~~~~~~~~~~~

The extraction's own report named the same 22 pins as sign-off::

    _72051_/A1                                              2.507    2.750   -0.242 (VIOLATED)
    u_pixel_path.u_writeback.u_wb_ram_0.u_macro/A_ADDR[6]   0.595    0.726   -0.130 (VIOLATED)
    input17144/X                                            0.300    0.313   -0.013 (VIOLATED)
    u_pixel_path.u_writeback.capture[96]/Q                  0.300    0.304   -0.004 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - pins
     - net and driver
     - routed
     - resize
     - global route
     - extraction
   * - 4 slew (``_72051_/A1``, ``_72020_/A1``, ``_82168_/C``, ``_72016_/Y``)
     - ``_29164_``, ``sg13g2_nand2_1`` at (486, 1368), 3 loads, fetch address select
     - 1,250 um, 869 um on Metal3, round the end of the fetch strip
     - 0.597 ns, 55 fF
     - 1.881 ns, 203 fF
     - 2.750 ns, 297 fF
   * - 16 slew, sram ``A_ADDR`` of ``u_fetch_ram_0/1`` and ``u_wb_ram_0/1`` (limit 0.595 ns)
     - ``sg13g2_a21oi_1`` address multiplexers beside the srams, 1 load and a diode
     - 36 to 92 um
     - 0.27 to 0.45 ns
     - 0.56 to 0.77 ns
     - 0.596 to 0.726 ns
   * - 1 load
     - ``net17144``, port buffer ``input17144`` (``sg13g2_buf_1``) at the west edge, 1 load
     - 1,237 um, 1,079 um on Metal3
     - 225 fF
     - 211 fF
     - 313 fF
   * - 1 load
     - ``u_writeback.capture[96]``, ``sg13g2_sdfrbpq_1`` at (1970, 1130), 2 loads
     - 1,279 um, 950 um on Metal5, round a writeback strip end
     - 47 fF
     - 237 fF
     - 304 fF

The sram address pins carry only 10 to 20 fF. Their slew comes from the inputs of the ``a21oi``
gates, which are select nets like ``_29164_`` and read 1.7 to 2.0 ns at global route (``_19350_``,
``_19336_``, ``_19344_`` on the writeback side, ``_29159_``, ``_29153_`` on the fetch side), each
round a strip end. Two causes therefore cover every pin. The placement estimate cannot see the
detours round the strips (the select net read 55 fF there), and global route, which sees them, read
the nets that came near a limit 1.3 to 1.5 times light. Repair at global route had a margin of 20 %,
so these nets were left just inside it: 27 nets read between 1.63 and 2.0 ns of slew there, and none
above 2.0.

Over the 213 nets that came within 1.5 ns or 200 fF of a limit in extraction, extraction against
global route read:

==========  ======  ===========  ===========  ====
ratio       median  75th pct.    95th pct.    max
==========  ======  ===========  ===========  ====
load        1.10    1.19         1.35         1.48
slew        1.12    1.21         1.36         1.50
==========  ======  ===========  ===========  ====

Global route now repairs slew and load with margins of 35 % (a net at 1 / 1.5 of its limit is
repaired), at the slow, typical and fast corners, and the ECO round uses the same margins. The
port buffer and the capture flop are in the same class: both nets are long, and both are repaired
at global route with the wider margin. A stronger port buffer at the resize stage was not tried,
because any change before the clock tree moves the placement's draw (runs/repeatability.rst).

Development build c3 (commit 9c270f9 with the new margins) read slew 0 and load 0 in extraction of
its filled database, but setup -1.682 ns at slow::

    fanout20946/X (sg13g2_buf_1)    0.167 pF  1.055   0.848   3.014
    place15355/X (sg13g2_buf_1)     0.180 pF  0.925   0.917   4.766
    _76503_/Y (sg13g2_xnor2_1)      0.180 pF  2.333   2.269   7.035
    _76504_/Y (sg13g2_inv_1)        0.216 pF  1.555   2.161   9.197
    u_fetch_ram_0.u_macro/A_MEN                                9.815
    -1.682   slack (VIOLATED)

This is the path that c2a's ECO round broke (``u_filter.y_tag[5]`` to ``u_fetch_ram_0`` A_MEN). Its
``xnor2_1`` output ran 502 um in the 1.1 build and 992 um in c3, and its inverter was ``inv_2`` in 1.1
and ``inv_1`` in c3. Repair at global route had met it (+0.203 ns in its own view); the incremental
route of the cells that the repairs moved then took the net round the fetch strip end, and nothing
timed it again. The same reroute is the likely cause of c2a's regression: its round routed the
changed nets again after the repairs that judged them. Global route now repairs every limit once more
after those incremental routes, hold last, and routes again. In build c4 (commit f942b27) global
route then read setup +0.203 ns, slew 0 and load 0.

Clock fanout
~~~~~~~~~~~~

The tree builder roots each subtree below a tap with one buffer. Below the clock-gate tap (16 gates)
and the south tap it drove 16 loads, against Liberty's fanout limit of 8. After the tree is built,
every clock net with more than 8 loads is now split by place into groups of at most 8, each behind a
buffer of the driver's cell (``reports/clock_fanout.txt``)::

    clknet_0_pclk_clock_gates_tap loads 16 -> 2 buffers
    clknet_0_pclk_south_tap loads 16 -> 2 buffers

The extra level cost nothing: the tap balancing then needed one delay buffer fewer on each of the
two taps (clock-gate tap 2.382-2.486 ns before, 2.319-2.386 ns after, slow, placement estimate).
``scripts/clock_report.py`` now reports the stages from each clock port to its sinks and the widest
net on the way.

ECO round
~~~~~~~~~

In r11's rejected round the two worse endpoints were, at fast with extraction:

* func hold -0.005 ns, ``u_writeback.write_addr[0]`` to ``u_wb_ram_1`` ``A_ADDR[0]`` (hold time
  0.314 ns). The round's last slew repair, which ran after its hold repair, had put ``wire23729``
  (``sg13g2_buf_8``) behind ``_61927_`` (``nor2_1``, 108 fF before). The path became 0.06 ns faster.
* shift hold -0.050 ns, ``u_oclk_reset.count[4]`` to ``scan_out[1]``. The data path did not change
  (arrival 1.285 ns before and 1.286 ns after). The port budget's reference, the clock arrival at a
  write port register, rose from 1.173 to 1.286 ns: the round moved cells on that register's clock
  leaf, whose net was then routed again.

A round now repairs slew, load and setup in the functional mode first, then hold in the shift mode,
then hold in the functional mode, with slew and load repaired and hold again behind any delay cell
that leaves a miss. It judges each class in its estimate before routing (``reports/13_eco.txt``),
and it passes its input on unchanged when the extraction before it has no miss. Run eco-5, the new
round on r11's filled database, kept functional hold (fast +0.046 ns in its estimate, met after) but
its incremental route ended congested (GRT-0116), the fallback routed every signal net again, and
extraction then read setup -0.199 ns and shift fast hold -0.021 ns; the judge rejected it. The
fallback full route is the weakness that remains: it changes every net, so a round that needs it
cannot be expected to keep every class.

Build c4 (commit f942b27) read setup +0.203 ns, slew 0 and load 0 at global route, and in the filled
database's extraction slew 0 and load 0, with setup -0.290 ns at slow and shift hold -0.007 ns at fast.
The setup path runs from ``u_writeback.in_valid`` into the writeback assembly (``assembly[41]``),
through a ``buf_1`` driving 165 fF and a ``nor2_2`` and ``a21oi_2`` each driving about 185 fF, the
group that global route reads up to 0.9 ns optimistic (runs/rc_correlation.rst). The ECO round then
hit the congested incremental route again (GRT-0116). Letting that route end congested (run eco-6) gave
a detailed route with 0 violations, but 10 nets then broke antenna rules, and the detailed route after
their repair refused the congested guides (DRT-0352), as on the 1.0 database. That change was not kept:
the round keeps the full route as its fallback.

Release 1.2 run
~~~~~~~~~~~~~~~

``make signoff`` in a clean checkout of commit f942b27 (r12a). Its global route read setup +0.203 ns
at slow, slew 0 and load 0, and the extraction of its filled database setup -0.290 ns, shift hold
-0.007 ns at fast, slew 0 and load 0, as build c4 had. The ECO round's incremental route ended
congested, the round routed every net again and came out worse, and the flow rejected it::

    func  slow setup before    -0.29 after    -0.909  WORSE
    shift fast hold  before    -0.007 after    -0.067  WORSE
    ECO round FAIL: worse in func all load, func all slew, func slow setup, shift all load, shift all slew, shift fast hold

so the filled database is the release database (final.odb abcb832fc00bf47b, final.gds
ed214170fa30552f). Sign-off's verdict in the run::

    SIGNOFF FAIL odp_slice (not signed off): 27 passed; failed: slack, electrical, record

Electrical failed there only on the three rows that the release 1.1 run had left in
``signoff/pending``, and record only against release 1.0's ``runs/signoff.csv``. With the rows
rewritten and the record written by ``signoff run --record`` on the same database, the release run
(``signoff run --release``) read::

    SIGNOFF FAIL odp_slice (not signed off): 29 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - func
     - -0.265 / +2.280 / +3.089
     - +0.196 / +0.107 / +0.025
   * - shift
     - +18.33 / +20.15 / +21.20
     - +0.118 / +0.063 / -0.010

TNS is -0.265 ns in ``func`` at slow and -0.010 ns in ``shift`` at fast, one endpoint each. No slew,
load or fanout pin is over at any corner in either mode. Every project script passed: skew / insertion
at slow pclk 0.474 / 2.397, oclk 0.049 / 1.131, mclk 0.059 / 1.390, rclk 0.081 / 1.224 ns (0.296 /
1.150, 0.027 / 0.476, 0.050 / 0.605, 0.079 / 0.560 at fast), release spread at slow / fast PCLK
datapath 0.957 / 0.335, configuration 0.123 / 0.052, MCLK 0.167 / 0.064, OCLK 0.215 / 0.073, RCLK
0.049 / 0.018 ns, recovery +3.748 ns, removal +0.197 ns, utilization 51.5 % placed and 58.3 % routed,
scan shift 8 chains with 0 errors, restart on RTL and routed netlist with 0 errors, four-state reset
with no unknown output. ``make views`` in the same checkout passed its layout read-back and failed its
timing read-back on ``shift`` hold (runs/views.rst, views-3).

The setup endpoint and the shift hold endpoint remain open. The attempts at the setup miss addressed
two causes: global route's optimism on the writeback assembly's nets (the last repair pass after the
incremental routes, which cleared the -1.682 ns fetch enable path of c3 but not this one) and the ECO
round's routing, which must keep the nets it did not touch (eco-5, and eco-6 with the incremental
route allowed to end congested). A larger setup margin at global route and a repair of the ECO round's
antenna step after a congested incremental route were not tried.
