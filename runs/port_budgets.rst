Port budgets in the flow's sessions
===================================

Every port budget in ``constraints/odp_slice_func.sdc`` and
``constraints/odp_slice_shift.sdc`` counts from the clock arrival at one
register, given as ``-reference_pin`` by ``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``. The register is the one whose rising-edge arrival,
midway between early and late, lies nearest the mean over all registers of the
clock at every corner that the session holds, and it is chosen once, with the
parasitics that the session holds when the SDC is read. The timer then counts a
``-max`` budget from the late arrival at that register and a ``-min`` budget
from the early one (runs/views.rst, views-4).

Sign-off's timing check runs one session for each mode and corner. Its
``sta.tcl`` reads the corner's libraries, the database and the extracted SPEF,
sources the SDC with ``clock_tree_built`` set, propagates every clock and reads
the SPEF again. Most of the flow's sessions read the SDC before any
parasitics, and most hold two or three corners. A register chosen on pin loads
alone lies away from the mean once wires are timed, so every port path of those
sessions was timed against another reference than sign-off's.

Cause
~~~~~

On the release 1.3 database (``dd11099502be``) the ECO round's report took the
PCLK budgets from ``u_write_port.u_fifo.words[0][36]`` and the ``scan_clk``
budgets from ``u_pixel_path.u_filter.assembly[12]``. Sign-off chose another
register at each corner, whose mean arrival in sign-off's own listing is
earlier:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sign-off's register
     - its arrival (ns)
     - report's register, arrival (ns)
   * - pclk
     - slow
     - ``u_pixel_path.u_filter.w1_rgb[26]``
     - 1.988
     - 2.073
   * - pclk
     - fast
     - ``u_pixel_path.u_filter.pair_held[21]``
     - 0.905
     - 0.984
   * - scan_clk
     - slow
     - ``u_output_port.u_fifo.words[12][11]``
     - 2.829
     - 2.931
   * - scan_clk
     - fast
     - ``u_pixel_path.u_regs.front_min[6]``
     - 1.161
     - 1.248

The report thus read the pixel inputs' setup 0.083 to 0.089 ns worse and their
hold 0.075 to 0.081 ns better than sign-off, and the port groups in ``shift``
0.08 to 0.11 ns apart. Its worst ``shift`` setup was 18.017 / 19.910 / 20.994
ns at slow / typical / fast against sign-off's 18.124 / 20.010 / 21.084 ns, and
its ``func`` setup at fast 2.874 ns against 2.957 ns. The same order held in
the functional global-route session, in the shift hold session after the tree
and in the three sessions of the ECO round.

Fix
~~~

``read_constraints`` in ``flow/setup.tcl`` reads the SDC after the session's
parasitics, propagates the clocks and makes the parasitics again from a script
that the session passes, as sign-off does.

.. list-table::
   :header-rows: 1

   * - session
     - before
     - now
   * - ECO report (``flow/eco_report.tcl``)
     - SDC, then extraction, three corners in a session for each mode
     - extraction, SDC, extraction, one session for each mode and corner
   * - global route (``flow/global_route.tcl``)
     - SDC on the placement database, then the route estimate
     - clocks first, then estimate, SDC, estimate
   * - shift hold (``flow/shift_hold.tcl``)
     - SDC, then the placement estimate
     - estimate, SDC, estimate
   * - ECO sessions (``flow/eco_design.tcl``, ``flow/eco_shift.tcl``, ``flow/eco.tcl``)
     - SDC, then estimate and extraction
     - clocks first, then estimate and extraction, SDC, estimate and extraction
   * - route shift hold, route hold, clock tree
     - estimate, SDC, estimate
     - unchanged

The global router takes its clock nets from the timer. With no SDC it found no
clock nets, and with the clocks ideal the first global route of release 1.3
took 13 congestion iterations instead of 12 and came out 2,996 um longer.
``read_clocks`` therefore reads the SDC before the routes for the propagated
clocks alone, with the budgets counted from the clock edge, in the manner of
the tree session. With it the first global route repeats release 1.3's log line
for line. The budgets are then read again by ``read_constraints``.

A session that holds several corners chooses one register for all of them,
where sign-off chooses one for each. The ECO report therefore runs in a session
of its own for each mode and corner (six for each extraction), and
``flow/eco_judge.py`` reads a slew and load count for each corner and fails on
a missing or repeated figure. The repair sessions must hold every corner, so
they keep one register per clock.

Results
~~~~~~~

``make -f flow/flow.mk flow_eco_round FLOW_ECO_IN=12_fill FLOW_ECO_OUT=13_eco
FLOW_THREADS=4`` was run on a copy of release 1.3's ``12_fill.odb`` with its
own extraction, which equals sign-off's SPEF at every corner apart from the
date line. Its report now reads sign-off's worst setup and hold in both modes
at every corner (0.440 / 2.229 / 2.957 ns and 18.124 / 20.010 / 21.084 ns
setup), and the round was clean, as before. Each port group's worst slack, with
each endpoint taken at its worst path as sign-off lists them (``sta.tsv``):

.. list-table::
   :header-rows: 1

   * - mode, ports
     - corner
     - setup, sign-off (ns)
     - setup, report before (ns)
     - hold, sign-off (ns)
     - hold, report before (ns)
   * - func, ``pix_*``
     - slow / typ / fast
     - 1.5650 / 2.4576 / 2.9571
     - 1.4758 / 2.3712 / 2.8740
     - 0.5050 / 0.2452 / 0.1204
     - 0.5857 / 0.3234 / 0.1956
   * - func, ``drv_*``
     - slow / typ / fast
     - 1.0701 / 2.4274 / 3.2089
     - 1.0719 / 2.4260 / 3.2066
     - 0.5139 / 0.2898 / 0.1629
     - 0.5122 / 0.2911 / 0.1651
   * - func, ``rd_*`` and ``wr_*``
     - slow / typ / fast
     - 0.6173 / 2.2295 / 3.1514
     - 0.6223 / 2.2310 / 3.1516
     - 0.5227 / 0.2918 / 0.1732
     - 0.5182 / 0.2904 / 0.1731
   * - func, ``reg_*``
     - slow / typ / fast
     - 17.2884 / 18.6945 / 19.5116
     - 17.2697 / 18.6822 / 19.5010
     - 0.4440 / 0.2487 / 0.1338
     - 0.4610 / 0.2598 / 0.1434
   * - shift, every port
     - slow / typ / fast
     - 18.1241 / 20.0102 / 21.0839
     - 18.0171 / 19.9102 / 20.9935
     - 0.3285 / 0.1327 / 0.0473
     - 0.2723 / 0.1377 / 0.0618

After the change the report equals sign-off in every group, mode and corner to
the 0.1 ps shown, with the same reference register at each corner. Read after
the extraction in one session of the three corners, as the repair sessions now
read it, the groups came within 0.0114 ns of sign-off (``shift`` at fast,
against 0.107 ns before).

On release 1.3's global routes (``10_global_route.odb``) the functional session
had read the pixel inputs' hold 0.068 to 0.069 ns better than the same session
with the SDC read after the estimate, at every corner. At fast that was 0.159
ns against 0.091 ns, so the old session saw the pixel inputs above its 0.15 ns
hold margin where they lie below it. After the change the three-corner session
lies within 0.0032 ns of sessions of one corner on the same estimate. The shift
hold session on release 1.3's tree database inserted 602 hold buffers instead
of 638, with the same worst hold (+0.050 ns at fast).

Build budget-1
~~~~~~~~~~~~~~

Build budget-1 ran the stages of commit 68a0543 from ``10_global_route`` on, on
a copy of release 1.3's ``9_shift_hold.odb`` (``make FLOW_THREADS=4 -o
build/flow/9_shift_hold.odb final``). The commit also holds 0b19ff0, which
resized 22 release tree buffers in the last global route session, as in build
c5. The first global route repeated release 1.3's log line for line. The first
hold repair of the functional session then found 521 endpoints under its margin
instead of 506, the worst a pixel input (``u_pixel_path.u_filter.in_rgb[2]``,
-0.018 ns in the estimate), and it added 3 hold buffers as before. Detailed
routing ended with 0 violations, and the ECO round was clean. ``signoff run
signoff/odp_slice.toml --only timing`` passed all eight checks on its final
database:

.. list-table::
   :header-rows: 1

   * - figure
     - r13a (release)
     - budget-1
   * - setup, ``func`` at slow (ns)
     - +0.440
     - +0.439
   * - hold, worst of both modes (ns)
     - +0.038
     - +0.039
   * - ``shift`` port hold at fast, ``pix_rgb[13]`` (ns)
     - +0.047
     - +0.043
   * - slew, load and fanout pins
     - 0, 0, 0
     - 0, 0, 0
   * - ECO report against sign-off, port groups
     - up to 0.107 ns apart
     - equal

The ECO report of budget-1 equals sign-off's timing run in every port group,
mode and corner, as on the release database.

A clean round runs none of the three ECO sessions, so they were run once on a
copy of budget-1's filled database
(``make -f flow/flow.mk flow_eco_sessions FLOW_ECO_IN=12_fill
FLOW_ECO_OUT=13_eco FLOW_THREADS=4``), then extracted and reported by hand. The
sessions added 44 buffers on slew and load margins, routed 325 nets again with
0 violations, and no figure came out worse (``func`` setup at slow 0.440 ns,
hold at fast 0.039 ns), so the judge passed the round.

The report stops when ``FLOW_REPORT_CORNER`` is not set or names no corner, and
the judge fails on ``tests/cases/eco_judge/after_missing.txt`` (no ``shift
fast`` figures) and ``tests/cases/eco_judge/after_twice.txt`` (one session's
figures twice). The judge's verdict on a report before a round now stops make
when it fails, where ``tee`` had passed its status over.

Not done
~~~~~~~~

Build budget-1 is not a release. Its detailed routing ran with 4 threads where
release 1.3 ran with 8, and DRC, LVS, the reset report and the other sign-off
checks were not run on it. The shift hold session was run alone on release
1.3's tree database, and no build began at it.

The repair sessions keep one reference register per clock for all corners,
0.011 ns from sign-off's on this database. The path, correlation and electrical
scripts in ``scripts/`` still read the SDC before parasitics and were not
changed. The output budgets stay read from the reference's early or late
arrival on the data side, as the README notes. Each ECO extraction now takes
six report sessions, and the round above took 3 min 31 s with its extraction
and the rejection session.

On the release 1.4 database
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.4 run (r14b) judged its filled database with the changed report before its ECO round
(``reports/13_eco_before_ports.txt``). Each group's worst slack there, compared with the worst slack
of the same ports in sign-off's ``sta.tsv`` of that run (``build/signoff/full/timing``), endpoints and
startpoints taken by port name, differs by less than 0.1 ps in every one of the 78 figures:

=========================  =====================  =====================  =====================
mode, corner               worst port setup (ns)  worst port hold (ns)   groups compared
=========================  =====================  =====================  =====================
func, slow / typ / fast    0.6739 / 2.2300 /      0.4648 / 0.2613 /      drv, pix, reg,
                           2.9568                 0.1309                 reset, scan, stream
shift, slow / typ / fast   17.6240 / 19.7675 /    0.3225 / 0.1439 /      drv, pix, reg,
                           20.9367                0.0567                 reset, scan, stream
=========================  =====================  =====================  =====================

The comparison was made with a short scratch script outside the repository, on the run's own files.
