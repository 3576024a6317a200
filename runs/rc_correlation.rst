Wire parasitics against extraction
==================================

The estimate that the flow uses before routing was compared with sign-off's extraction on one routed
database of the earlier complete run (run4). Placement and global route estimates were made on
``10_global_route.odb``, once with the platform's ``setRC.tcl`` (stock) and once with ``flow/rc.tcl``
(calibrated). Extraction is ``12_fill.odb`` with ``12_fill_slow.spef`` at slow and ``12_fill_fast.spef`` at
fast. The two netlists differ only in fill cells. Every source is timed in func mode with propagated
clocks and without derating, so the extraction figures are not sign-off's, which adds 5 % OCV.

The global routes were read back from the database's guides. The stock global route estimate gave a
worst slack of -0.272 ns at slow, against -0.270 ns in the run's own ``10_global_route`` report, so
no global route was run again.

Commands
--------

From the repository, with the flow's usual environment (``FLOW_SCRIPTS=flow``, ``FLOW_SDC``, ``PDK_ROOT``,
``FLOW_HOME``):

.. code-block:: sh

   RC_SOURCE=extraction RC_DB=run4/12_fill.odb RC_SPEF=run4/12_fill RC_PINS=pins.txt \
     RC_OUT=extraction.txt openroad -no_init -exit scripts/rc_correlation.tcl
   RC_STOCK=1 RC_SOURCE=estimate RC_DB=run4/10_global_route.odb RC_PINS=pins.txt \
     RC_OUT=stock.txt openroad -no_init -exit scripts/rc_correlation.tcl
   RC_SOURCE=estimate RC_DB=run4/10_global_route.odb RC_PINS=pins.txt \
     RC_OUT=calibrated.txt openroad -no_init -exit scripts/rc_correlation.tcl
   scripts/rc_correlation.py extraction.txt stock.txt calibrated.txt

The extraction session lists the 100 worst setup endpoints of each path group at slow and every slew
and capacitance violator of the Liberty limits at slow and fast. scripts/rc_correlation.py keeps the 100 worst
endpoints overall. The tables below are its output.

Setup
-----

A difference is estimate minus extraction for one endpoint, so a positive difference is an estimate
that is too optimistic. The margin needed is the largest positive difference over the 100 endpoints.

=======================  ============  =========================  ===============  ==================  =============
source                   design worst  extraction worst endpoint  mean difference  largest difference  margin needed
=======================  ============  =========================  ===============  ==================  =============
extraction               -2.431        -2.431
global_route calibrated  -1.762        -1.762                     -0.062           +0.923              0.923
global_route stock       -0.272        0.926                      +0.965           +3.357              3.357
placement calibrated     -0.219        1.499                      +1.614           +3.929              3.929
placement stock          -0.076        1.669                      +1.768           +4.100              4.100
=======================  ============  =========================  ===============  ==================  =============

The calibration brings the global route estimate from +0.965 ns to -0.062 ns on average over the 100
endpoints, and its largest optimism from 3.357 ns to 0.923 ns. The worst path reads -1.762 ns at
global route against -2.431 ns in extraction, so the target of 0.15 ns on the worst paths is not met.
The spread that remains was not analysed. The per-micron values set the average, and the step from
the global routes to the detailed routes is the likely cause of the spread.

The placement estimate stays 1.6 ns optimistic on average with either set of values. It has no
routes, so it cannot see the detours round the SRAM strips. A repair margin drawn from this table
would be 0.92 ns at global route and 3.93 ns at placement. The placement figure is too large to use
as a setup margin, so placement repair should be judged again after global route.

Slew and load
-------------

A ratio is estimate over extraction at the same pin.

=======================  ======  ====  =====  ========================  ============
source                   corner  pins  mean   mean ratio to extraction  lowest ratio
=======================  ======  ====  =====  ========================  ============
extraction               slow    76    2.147
global_route calibrated  slow    76    1.897  0.912                     0.708
global_route stock       slow    76    1.390  0.701                     0.396
placement calibrated     slow    76    0.739  0.423                     0.162
placement stock          slow    76    0.720  0.413                     0.165
=======================  ======  ====  =====  ========================  ============

=======================  ======  ====  =====  ========================  ============
source                   corner  pins  mean   mean ratio to extraction  lowest ratio
=======================  ======  ====  =====  ========================  ============
extraction               fast    3     0.326
global_route calibrated  fast    3     0.264  0.807                     0.754
global_route stock       fast    3     0.215  0.659                     0.501
placement calibrated     fast    3     0.135  0.413                     0.208
placement stock          fast    3     0.157  0.481                     0.245
extraction               slow    35    0.334
global_route calibrated  slow    35    0.293  0.879                     0.713
global_route stock       slow    35    0.182  0.548                     0.337
placement calibrated     slow    35    0.141  0.422                     0.107
placement stock          slow    35    0.132  0.395                     0.109
=======================  ======  ====  =====  ========================  ============


Global route now reaches 0.91 of extraction's slew and 0.81 to 0.88 of its load at the violators.
It was 0.70 and 0.55 to 0.66 with the stock values. The existing 20 % slew and capacitance margins of
the global route stage cover the mean but not the lowest ratios.

Not checked
-----------

The typical corner of ``flow/rc.tcl`` was not exercised, because these sessions define slow and fast
only. No flow stage was run again with the new values, so their effect on repair is not measured.
Hold was not compared.

Hold
----

Hold at global route was compared with extraction on r12a2, a rebuild of release 1.2 (runs/closure.rst, Rebuilds of release 1.2). The estimate is
``10_global_route.odb`` with ``estimate_parasitics -global_routing`` on the routes read back from the
database. Extraction is the filled database with its nets renamed as in the final database, extracted
by ``flow/extract.tcl``. In each session the SDC is read after the parasitics, as sign-off reads it.
The 100 worst endpoints of extraction in each mode and corner are listed. A difference is estimate
minus extraction, so a positive difference is an estimate that is too optimistic::

    RC_CHECK=hold RC_MODE=shift RC_SOURCE=extraction RC_DB=12_fill_renamed.odb RC_SPEF=12_fill_renamed \
      RC_PINS=shift_pins.txt RC_OUT=shift_extraction.txt openroad -no_init -exit scripts/rc_correlation.tcl
    RC_CHECK=hold RC_MODE=shift RC_SOURCE=estimate RC_DB=10_global_route.odb \
      RC_PINS=shift_pins.txt RC_OUT=shift_estimate.txt openroad -no_init -exit scripts/rc_correlation.tcl
    scripts/rc_correlation.py shift_extraction.txt shift_estimate.txt

.. list-table::
   :header-rows: 1

   * - mode and corner
     - extraction worst (ns)
     - mean difference (ns)
     - 90th percentile (ns)
     - largest difference (ns)
   * - ``shift`` slow
     - +0.117
     - +0.027
     - +0.062
     - +0.423
   * - ``shift`` typical
     - +0.068
     - +0.021
     - +0.059
     - +0.249
   * - ``shift`` fast
     - -0.002
     - +0.015
     - +0.061
     - +0.141
   * - ``func`` slow
     - +0.198
     - +0.022
     - +0.054
     - +0.109
   * - ``func`` typical
     - +0.109
     - +0.012
     - +0.034
     - +0.111
   * - ``func`` fast
     - +0.025
     - +0.009
     - +0.026
     - +0.069

The setup use of the script gave, on the same pair, -0.104 ns in extraction (as sign-off) and a
largest setup optimism of 0.450 ns at global route, on the writeback assembly. The extraction figures
of hold equal sign-off's for r12a2 in every mode and corner, apart from the
pixel input captures in ``shift``. There the session with three corners chooses another reference
register than sign-off's sessions of one corner, and ``in_rgb[2]`` reads +0.117 / +0.068 ns at slow /
typical against sign-off's +0.119 / +0.064 ns.

The largest differences lie on the shift mode's pixel input captures (``u_filter.in_rgb[20]`` to
``[26]``, captured below the pclk north tap) and on ``rd_data[25]``. They grow from fast to slow, as a
clock-path error does. The margin is the largest difference at fast over both modes, 0.141 ns,
rounded up to 0.15 ns. A percentile is not enough here, since no later step repairs hold against
extraction and the worst tenth holds the endpoint that failed. At typical and slow the largest
differences (0.249 and 0.423 ns) lie on endpoints whose estimate has more slack than that (0.374 and
0.736 ns), and no endpoint of the 100 fails there.
