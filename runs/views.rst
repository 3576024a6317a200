Hand-off views of route-3
=========================

Run views-1 built the hand-off views from the route-3 database
(``build/flow/final.odb``, sha256 ``6e99bb5c1b10``) and read them back against
the sign-off timing run of that same database, whose report names the same
digest. The command was::

    make -o build/flow/final.gds views VIEWS_SIGNOFF=build/close/signoff_pass3

Every session ran with four threads, and the run took 3 min 15 s from an empty
``build/views``. The ``-o`` option kept make from rebuilding the flow, because
the working copy then held uncommitted flow changes under which ``build/flow``
would have been routed again. Both checks passed.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file in build/views
     - content
   * - GDS
     - ``odp_slice.gds``
     - copy of the flow's final GDS
   * - LEF abstract
     - ``odp_slice.lef``
     - 283 signal pins on Metal2 and Metal3, ``VDD`` and ``VSS`` straps on
       TopMetal2, an OVERLAP polygon of the notched outline and obstructions on
       every used layer, cut back to that outline
   * - Liberty
     - ``lib/odp_slice_<corner>.lib``
     - ``func`` mode at slow, typical and fast, one corner in each session,
       supply pins as ``pg_pin`` at the corner's voltage
   * - netlist
     - ``odp_slice.v``
     - 52,820 logic cells, 1,141 antenna diodes and 8 SRAMs, without supply pins
   * - netlist with supply pins
     - ``odp_slice.pg.v``
     - the same and 93,441 fill cells, with ``VDD`` and ``VSS``
   * - SPEF
     - ``spef/odp_slice_<corner>.spef``
     - one nominal extraction of 53,203 nets, capacitance scaled by 1.12, 1 and
       0.88
   * - SDC
     - ``sdc/odp_slice_func.sdc``, ``sdc/odp_slice_shift.sdc``
     - written by the timer from the committed constraints on the final
       database, with no sourced procedure

``write_abstract_lef`` obstructs the whole bounding box, notch included. The
export replaces each obstruction with the notched outline, so that the notch
stays chip area as the Integration notes (section Outline and placement)
require. The design has no tap cells.

In each standalone SDC, a port budget keeps its number (3.3 ns for the pixel
inputs, for example) and counts from the clock arrival at one register of its
clock, given as ``-reference_pin``. A single number cannot stand for that
arrival, which is 1.92 ns at slow and 0.82 ns at fast for PCLK. The register
is chosen with all three corners loaded, where sign-off chooses one for each
corner.

Read-back
---------

The LEF and the GDS agree on the bounding box (2,350.08 x 1,468.8 um), the
outline (one polygon of 2,991,557.8 um2 in both) and all 283 signal pins by
name, layer and rectangle (199 on Metal2, 84 on Metal3). The LEF has 50
``VDD`` and 49 ``VSS`` shapes, all on TopMetal2.

The logic netlist, the SPEF and the standalone SDC of each mode were timed in a
fresh sta session for each mode and corner. Setup and hold count register and
port endpoints together. The check allows 2 %.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - func
     - slow
     - -1.888109 (sign-off -1.888109)
     - -20.2688 (-20.27)
     - +0.012915 (+0.012915)
     - 0 (0)
   * - func
     - typical
     - +2.024650 (+2.024650)
     - 0 (0)
     - -0.005494 (-0.005494)
     - -0.005494 (-0.005494)
   * - func
     - fast
     - +2.968684 (+2.968648)
     - 0 (0)
     - -0.015409 (-0.015409)
     - -0.060594 (-0.06059)
   * - shift
     - slow
     - +18.446441 (+18.446441)
     - 0 (0)
     - +0.012892 (+0.012892)
     - 0 (0)
   * - shift
     - typical
     - +20.254213 (+20.254221)
     - 0 (0)
     - -0.005524 (-0.005524)
     - -0.005524 (-0.005524)
   * - shift
     - fast
     - +21.222146 (+21.230697)
     - 0 (0)
     - -0.057282 (-0.057282)
     - -0.11775 (-0.1177)

The largest difference is 0.04 % (``shift`` setup at fast), on a port path
timed from a different reference register. All three SPEF files equal
sign-off's apart from the date line (compared with ``cmp`` outside make).

Each Liberty model loads in sta under a top level with the slice's ports and
carries 137 clock-to-output, 143 setup, 127 hold and 8 clock insertion arcs.

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - typical
     - fast
   * - ``oclk`` to ``drv_valid`` (ns)
     - 1.8488
     - 1.2377
     - 0.8723
   * - ``pix_valid`` setup to ``pclk`` (ns)
     - 0.0561
     - -0.0498
     - -0.0915

Antenna diodes in the netlist
-----------------------------

A first netlist without the antenna diodes could not be timed with the SPEF.
The extracted RC trees of the nets to the SRAM pins run through the diode pins,
so the timer dropped the segments beyond them and reported 106 drivers as
partially annotated. Hold then came out at -0.150 ns at slow (sign-off +0.013)
and -0.097 ns at fast (sign-off -0.015). The diodes were kept in
``odp_slice.v``, which then matches sign-off at every corner as above. Only fill
cells are left out of it. The diode has a model in the kit's Verilog library,
so the netlist also serves for simulation.

Failures on bad inputs
----------------------

Each check was run once on a bad input, kept in ``build/h3_bad`` and not
committed.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``pix_valid`` moved by 0.42 um in the LEF of ``build/views``, then ``make views``
     - make fails: ``FAIL pin pix_valid``, 1 difference
   * - LEF with the rectangle instead of the notched outline
     - 13 differences (outline, 12 obstructions in the notch)
   * - LEF with ``pix_valid`` on Metal4
     - 2 differences
   * - sign-off report with the ``func`` slow setup WNS 5 % off, then ``make views``
     - make fails: 4.76 % against 2 %
   * - sign-off report naming another database, then ``make views``
     - make fails on the digest
   * - default ``VIEWS_SIGNOFF`` (``build/signoff/full``, a run of database ``af9dab1c9518``)
     - make fails on the digest
   * - database digest changed after the views were started
     - the check stops
   * - netlist without the antenna diodes
     - 6 failures (annotation and hold at slow and fast)
   * - truncated fast Liberty model
     - sta stops with a syntax error
   * - models passed in the order fast, typical, slow
     - fails on the order of the clock-to-output delays

Not done
--------

The Liberty models are written for ``func`` only, and they were not used to
time a chip or compared with the flat netlist at the ports. The LEF was read by
OpenROAD ``read_lef`` once outside make (one macro, 285 pins, 12 polygon
obstructions) and was not used for a chip placement or DRC. The supply pins are
compared with the GDS by layer only. The views are of route-3, which is not
signed off, and none is released. ``make views`` with the default sign-off
folder fails until the whole sign-off run is repeated on the final database.

Views of the release database (views-2)
---------------------------------------

``make views`` in the clean checkout of the release run (commit 3639b06, route-5,
database sha256 ``070c61053e7f``) built every view in 3 min 21 s and read them
back against that run's sign-off report in ``build/signoff/full``. Both checks
passed.

.. list-table::
   :header-rows: 1

   * - read-back
     - result
   * - LEF against GDS
     - 2,350.08 x 1,468.8 um in both, notched outline 2,991,557.8 um2 in both,
       283 signal pins (199 on Metal2, 84 on Metal3) equal, supply shapes on
       TopMetal2 (50 VDD, 49 VSS)
   * - func slow setup WNS / TNS, views against sign-off
     - -1.541859 / -62.029 ns against -1.541859 / -62.030 ns
   * - func fast hold WNS
     - -0.024898 ns against -0.024898 ns
   * - all 24 figures, both modes, three corners
     - largest difference 0.05 % (func typical setup)
   * - Liberty models
     - 137 clock-to-output, 143 setup and 127 hold arcs at each corner; oclk to
       ``drv_valid`` 1.761 ns typical and 1.194 ns fast

Views of the release 1.2 database (views-3)
-------------------------------------------

``make views`` in the clean checkout of the release 1.2 run (commit f942b27,
database sha256 ``abcb832fc00b``) built every view and read them back against
that run's sign-off report in ``build/signoff/full``. The layout read-back
passed with 0 differences (283 signal pins, 199 on Metal2 and 84 on Metal3).
The timing read-back failed on 6 of its figures, all hold in ``shift``:

=======================  ====================  =======================
corner                   views, hold WNS (ns)  sign-off, hold WNS (ns)
=======================  ====================  =======================
slow                     -0.079                +0.118
typical                  -0.105                +0.063
fast                     -0.106                -0.010
=======================  ====================  =======================

Every ``func`` figure and every ``shift`` setup figure agreed within 0.01 %.
The worst path of the views at fast runs from ``u_oclk_reset.count[4]`` to
``scan_out[1]``, whose minimum output delay in the standalone SDC is -1.278 ns,
the late clock arrival of its reference register as ``flow/views_sdc.tcl``
resolves it at that corner. Sign-off does not report this endpoint among its
hold misses, so the two read the budget's reference arrival differently for
this output in ``shift``. The cause was not found. The ``shift`` SDC and the
``shift`` Liberty views of this release are therefore not consistent with
sign-off on output hold, and the ``func`` views are.

Shift-mode budgets (views-4)
----------------------------

Run views-4 built the hand-off views of a rebuild of release 1.2 (commit
f942b27, database sha256 ``56bc66ce3f09``) and read them back against a
sign-off timing run of that database. The rebuild is not the database of
views-3 (``abcb832fc00b``), but it repeats the failure: with the scripts of
views-3 the timing read-back failed on ``shift`` hold at all three corners, at
``scan_out[1]`` each time.

Cause
~~~~~

Each port budget counts from the clock arrival at one register, named by
``-reference_pin``. The timer reads that arrival on the side of the data path,
late for a ``-max`` budget and early for a ``-min`` budget, at outputs as well
as at inputs. It removes no clock reconvergence pessimism between the reference
and the register of the path. ``flow/views_sdc.tcl`` read an output from the
capture side instead, early for ``-max`` and late for ``-min``. A minimum output
delay thus became more negative than the timer makes it, by the spread between
the late and the early arrival at the reference register:

.. list-table::
   :header-rows: 1

   * - corner
     - reference register (shift)
     - early (ns)
     - late (ns)
   * - slow
     - ``u_pixel_path.u_solver.g_iteration[1].u_iteration.u_predict.state_out[17]``
     - 2.8644
     - 3.1825
   * - typical
     - ``u_pixel_path.u_solver.g_iteration[0].u_iteration.state_f[37]``
     - 1.7699
     - 1.9698
   * - fast
     - ``u_pixel_path.u_writeback.drain_last_group[3]``
     - 1.1534
     - 1.2807

The views and sign-off chose the same register at each corner. The hold check
of ``scan_out[1]`` at fast, timed on the committed constraints in a session set
up as sign-off's (``report_checks -path_delay min -format
full_clock_expanded``), ends::

   0.0019    0.0019 ^ scan_clk (in)
   0.2469    0.2487 ^ input17259/X (sg13g2_buf_1)
   0.1671    0.4158 ^ u_pclk_mux.u_cell/X (sg13g2_mux2_2)
   ...
   0.0014    1.1534 ^ u_pixel_path.u_writeback.drain_last_group[3]/CLK (sg13g2_sdfrbpq_1)
   0.0500    1.2034   clock uncertainty
   0.0000    1.2034   clock reconvergence pessimism
   0.0000    1.2034   output external delay
             1.2034   data required time
            -1.2285   data arrival time
             0.0251   slack (MET)

The launching register ``u_oclk_reset.count[4]`` is clocked through the same
``input17259`` at its early delay of 0.2469 ns, and the pessimism row is zero.
The standalone SDC of views-3 gave the same port ``-min -1.280651``, a required
time of 1.3307 ns and a slack of -0.1021 ns. Input budgets were read as the timer reads them, and
their figures agreed. The same reading also made the ``func`` output hold
slack 0.05 to 0.12 ns worse than sign-off's, which the read-back did not show,
because a register path sets the combined ``func`` hold figure.

Fix
~~~

``flow/views_sdc.tcl`` takes the late arrival for every ``-max`` budget and the
early arrival for every ``-min`` budget, so that the standalone SDC reproduces
the timer's reading. At an output this reading is not the capture side, which
would be the cautious one. It is kept so that the views state the same port
requirements that sign-off judged. The fast ``shift`` SDC now gives
``scan_out[1]`` ``-min -1.153443`` and ``-max 14.719349``.

The timer's reading of an output reference is optimistic. The budgets are
defined against the mean clock arrival, midway between early and late. Read
from the mean, ``scan_out[1]`` holds by +0.0911 ns at slow and misses by
0.0044 ns at typical and 0.0386 ns at fast. Read from the capture side, with
the shared buffer credited at the derates, it would miss by about 0.08 ns at
fast. The views follow
the timer, and the output hold margin in ``shift`` stays open until the timer
reads the reference differently or the margin is built in.

``flow/views_check_timing.py`` also compares the worst ``output_setup`` and
``output_hold`` slack of each mode and corner with the sign-off items of the
same name. With the scripts of views-3 it now reports 14 failures on this
database, among them ``func`` output hold at every corner (1.0610 ns against
1.1816 ns at slow).

Results
~~~~~~~

The command was::

    make -o build/flow/final.gds views VIEWS_SIGNOFF=<sign-off timing run>

with ``FLOW_DIR`` and ``VIEWS_ODB`` on the rebuilt database. It took 7 min 14 s
from an empty ``build/views`` with three threads. The layout read-back passed
with 0 differences, and the timing read-back passed all 36 figures, each
within 0.01 % of sign-off.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - output hold WNS (ns)
     - hold WNS, views-3 scripts (ns)
   * - func
     - slow
     - -0.1038 (sign-off -0.1038)
     - +0.1979 (+0.1979)
     - +1.1816 (+1.1816)
     - +0.1979
   * - func
     - typical
     - +2.2728 (+2.2728)
     - +0.1091 (+0.1091)
     - +0.7146 (+0.7146)
     - +0.1091
   * - func
     - fast
     - +3.0956 (+3.0956)
     - +0.0250 (+0.0250)
     - +0.4589 (+0.4589)
     - +0.0250
   * - shift
     - slow
     - +18.2945 (+18.2945)
     - +0.1194 (+0.1194)
     - +0.2502 (+0.2502)
     - -0.0679
   * - shift
     - typical
     - +20.1298 (+20.1298)
     - +0.0642 (+0.0642)
     - +0.0956 (+0.0956)
     - -0.1043
   * - shift
     - fast
     - +21.1917 (+21.1917)
     - -0.0020 (-0.0020)
     - +0.0251 (+0.0251)
     - -0.1021

The worst ``shift`` hold path is ``pix_rgb[2]`` to
``u_pixel_path.u_filter.in_rgb[2]`` at slow and typical and
``u_read_port.u_fifo.words[1][25]`` to ``u_read_port.u_fifo.rd_data[25]`` at
fast, in the views as in sign-off. Every setup and hold TNS is 0 apart from
``func`` slow setup (-0.1038 ns) and ``shift`` fast hold (-0.0020 ns), both
equal to sign-off's.

Liberty models
~~~~~~~~~~~~~~

``flow/views_liberty.tcl`` reads the libraries of one corner in a session of
its own, and make starts one session for each model, so no model carries
another corner's delays. The ``shift`` models give ``scan_clk`` to
``scan_out[0]`` as 3.7329 ns at slow, 2.2805 ns at typical and 1.4631 ns at
fast. The flat netlist at the same corner gives 3.9429 ns at slow and 1.5433 ns
at fast, about 5 % more, which is the size of the late derate. The models were
identical before and after the fix, since port delays do not enter them.

Failure on a bad input
~~~~~~~~~~~~~~~~~~~~~~

In a copy of the views, the ``-min`` output delay of ``scan_out[1]`` in the
fast ``shift`` SDC was set back to the capture-side figure (-1.280651 ns), and
``make views`` was run on that copy. make rebuilt the fast ``shift`` model and
read-back and stopped with 3 failures: ``shift`` fast hold WNS -0.1021 ns and
TNS -0.1041 ns against -0.0020 ns, and output hold -0.1021 ns against
+0.0251 ns.

Not done
~~~~~~~~

Inputs get no credit for the clock path that they share with the capturing
register (0.19 ns of spread on ``pix_rgb[2]`` at slow), which is pessimistic
and was left alone.
The views of the original release 1.2 database were not rebuilt. The Liberty
models were not used to time a chip, and the 5 % difference from the flat
netlist was not examined further.

Views of the release 1.3 database (views-5)
-------------------------------------------

``make views`` in the clean checkout of the release 1.3 run (commit 3f7493d, database sha256
``dd11099502be``) built every view and read them back against that run's sign-off report in
``build/signoff/full``. Both read-backs passed: the layout with 0 differences (283 signal pins, 199
on Metal2 and 84 on Metal3, supply shapes on TopMetal2 50 VDD and 49 VSS), and the timing with 0
failures over 36 figures, each within 0.01 % of sign-off.

==========  =======  =============  ============  ===================  ====================
mode        corner   setup WNS      hold WNS      output hold WNS      output setup WNS
==========  =======  =============  ============  ===================  ====================
``func``    slow     +0.4402        +0.1783       +1.5172              +1.6885
``func``    typical  +2.2295        +0.0967       +0.9357              +2.8507
``func``    fast     +2.9571        +0.0381       +0.5940              +3.4819
``shift``   slow     +18.1241       +0.1783       +0.3692              +20.6802
``shift``   typical  +20.0102       +0.0967       +0.2282              +21.6116
``shift``   fast     +21.0839       +0.0381       +0.1436              +22.1229
==========  =======  =============  ============  ===================  ====================

Figures in ns, the views' own (sign-off's equal them to the digits shown). The Liberty models carry
137 clock-to-output, 143 setup and 127 hold arcs in ``func`` and 137, 139 and 139 in ``shift`` at
each corner; ``oclk`` to ``drv_valid`` reads 2.6005 / 1.6459 / 1.1119 ns and ``scan_clk`` to
``scan_out[0]`` 3.7113 / 2.2682 / 1.4606 ns at slow / typical / fast. The ``shift`` output hold
margin of 0.144 ns at fast is larger than the half spread of the reference register's early and late
arrival that the timer's reading leaves out (views-4), but that difference was not computed for this
database.

Views of the release 1.4 database (views-6)
-------------------------------------------

``make views`` in the checkout of the release 1.4 run r14b (database sha256 ``4f9b0d9251ff``) built
every view and read them back against that run's sign-off report in ``build/signoff/full``. Both
read-backs passed: the layout with 0 differences (283 signal pins, 199 on Metal2 and 84 on Metal3),
and the timing with 0 failures over 36 figures, each within 0.01 % of sign-off.

==========  =======  =============  ============  ===================  ====================
mode        corner   setup WNS      hold WNS      output hold WNS      output setup WNS
==========  =======  =============  ============  ===================  ====================
``func``    slow     +0.5145        +0.2894       +1.3328              +2.1720
``func``    typical  +2.2300        +0.1541       +0.7904              +3.0622
``func``    fast     +2.9568        +0.0744       +0.4917              +3.5424
``shift``   slow     +17.6240       +0.2894       +0.5808              +21.4213
``shift``   typical  +19.7675       +0.1439       +0.2916              +22.0284
``shift``   fast     +20.9367       +0.0567       +0.1444              +22.3422
==========  =======  =============  ============  ===================  ====================

Figures in ns, the views' own. The Liberty models carry 137 clock-to-output, 143 setup and 127 hold
arcs in ``func`` and 137, 139 and 139 in ``shift`` at each corner; ``oclk`` to ``drv_valid`` reads
2.2942 / 1.4456 / 0.9643 ns and ``scan_clk`` to ``scan_out[0]`` 3.6608 / 2.2219 / 1.4193 ns at slow /
typical / fast. The spare cells add no port and no arc.
