# Anorthite-ODP slice (`odp_slice`)

`odp_slice` is one 960-column slice of a dual-cell overdrive predictor for the
timing controller of a stacked LCD pair, hardened once in IHP SG13G2 and placed
four times on the chip. It takes RGB targets at one pixel per PCLK cycle
(137.5 MHz), derives the back-layer target from a 3 x 3 luminance maximum,
fetches the previous frame's layer states from memory, solves for the back and
front drives in two unrolled iterations, writes the predicted states back and
sends 40-bit drive words to the panel transmitter. Four asynchronous clocks
(PCLK, OCLK, MCLK, RCLK) may stop and return independently; OCLK monitors PCLK
and MCLK and restarts their domains. Eight 256 x 64 SRAMs hold two video lines
and the fetch and writeback rows.

![routed slice](doc/images/routed.png)

The slice is **not signed off**. The release 1.1 run, `make signoff` in a
clean checkout of commit fa447e9 (23 December 2026, build/signoff/full), ended
in SIGNOFF FAIL with 26 checks passed: setup and hold are met in both modes at
every corner, DRC, LVS, antennas, equivalence, gate-level simulation, clocks,
IR drop and power pass, and the project's own scripts all pass. What fails is
electrical (20 slew pins, 2 load pins, 2 clock-tree fanout pins), the record
(not written in this session), and two groups whose only failure is a pending
row that no longer has a miss (crossings, slack; rows removed since). A second
clean build of the same commit gave equal files at every stage through the GDS
(runs/repeatability.rst). The causes of the 1.0 misses and the attempts are in
runs/closure.rst, section Release 1.1.

## Targets and results

Figures from the release 1.1 run (commit fa447e9) unless named otherwise.

| target | required | measured | from |
| --- | --- | --- | --- |
| pixel throughput, cycles a 960-pixel line | 960 | 960 | bench run `workload` |
| pixel arrival to drive word, beyond one line | at most 48 cycles | 30 | bench run `workload` |
| setup, func, slow / typical / fast, 5 % OCV | WNS 0 | +0.341 / +2.303 / +2.905 ns | sign-off slack |
| setup, shift, slow / typical / fast | WNS 0 | +18.28 / +20.14 / +21.20 ns | sign-off slack |
| hold, func, slow / typical / fast | WNS 0 | +0.187 / +0.087 / +0.019 ns | sign-off slack |
| hold, shift, slow / typical / fast | WNS 0 | +0.187 / +0.087 / +0.012 ns | sign-off slack |
| slew, load and fanout | no pin over | 20 slew pins (worst 2.75 against 2.507 ns), 2 load pins (313.1 fF against 300), 2 fanout pins (16 against 8) | sign-off electrical |
| utilization of the notched core, placed | 53 % | 51.5 % (synthesized cells; 54.1 % every placed cell; 58.2 % routed, not a target) | `scripts/check_floorplan.py` |
| clock skew, slow / typical / fast | at most 0.6 ns | pclk 0.518 / 0.396 / 0.321; oclk 0.048 / 0.033 / 0.025; mclk 0.059 / 0.050 / 0.048; rclk 0.077 / 0.074 / 0.077 ns | `scripts/clock_report.py` |
| clock insertion delay, slow / typical / fast | at most 2.7 ns | pclk 2.414 / 1.622 / 1.164; oclk 1.146 / 0.724 / 0.482; mclk 1.341 / 0.859 / 0.588; rclk 1.405 / 0.923 / 0.644 ns | `scripts/clock_report.py` |
| reset release spread, slow / fast | within 2.0 ns | PCLK datapath 0.899 / 0.316; configuration 0.122 / 0.056; MCLK 0.166 / 0.063; OCLK 0.220 / 0.074; RCLK 0.052 / 0.019 ns | `scripts/reset_report.py` |
| recovery at slow, removal at fast | met | +3.973 ns, +0.199 ns worst | `scripts/reset_report.py` |
| DRC, LVS, antennas | clean | pass (drc 3 of 3, lvs 10 of 10, antenna 1 of 1) | sign-off |
| loss of PCLK or MCLK detected | within 64 OCLK cycles | 30 to 35 OCLK cycles | `scripts/run_restart.py`, RTL and routed netlist |
| restart simulation | no lost, duplicated or corrupt word | 12 stops each of PCLK, MCLK, RCLK, 5,317 drive and 1,004 state words, 0 errors | `scripts/run_restart.py`, RTL and routed netlist |
| scan shift through every chain | no error | 8 chains (617, 79, 4 x 1,210, 1,211, 99), 0 errors | `scripts/run_scan_shift.py` |
| no control output unknown after reset | none | none | `scripts/run_reset_x.py` |
| repeatable build | equal files | two clean builds equal at every stage through the GDS | runs/repeatability.rst |

## What is closed and what is open

Closed in release 1.1 (runs/closure.rst): setup and hold at every corner in both
modes, the scan chain end on an event capture (crossings 12 of 12), PCLK skew
(0.789 to 0.518 ns) and the PCLK datapath release spread (2.690 to 0.899 ns),
the nets that reached two line channels, and a flow that repeats exactly.

Open (in `signoff/pending`): 20 slew and 2 load pins at slow, left because the
ECO round that repaired them to 2 and 0 made fast hold worse (-0.005 ns in func,
-0.050 ns in shift) and the flow rejected it; 2 PCLK tree roots at fanout 16
against 8. Not done: `signoff run --record` and `--release`, and `make views`, on
the release 1.1 database; the integration notes still give the 1.0 figures.

## RTL freeze

The outline was fixed at RTL freeze (commit 65c16a0) in `flow/floorplan.tcl`:
2,350.08 x 1,468.8 um with a notch of 783.36 x 587.52 um at the southeast
corner. Later RTL changes each carry their reason in the commit message:
the writeback and fetch keep each row's geometry (d2f9a94, 3349423, bench run
`geometry`), one reset stage flop per region (77f29a9) and a register for each
line pair's pixel at its channel mouth (a2c107c, runs/closure.rst).

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog 13, KLayout, ImageMagick and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT` and the OpenROAD flow's platform files in `$FLOW_HOME`. `build/`
holds every result and can be deleted.

| command | what it does |
| --- | --- |
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | function checks with coverage and mutants, the flow through placement, `signoff run --early` and the floorplan check |
| `make bench` | the bench runs alone |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow` |
| `make check_floorplan` | the floorplan and scan targets on the placed database |
| `make final` | clock trees, routing, fill, two ECO rounds and the GDS into `build/flow` |
| `make signoff` | every stage from a clean checkout, the whole sign-off run and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode) into `build/views`, read back against the sign-off run in `build/signoff/full` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `python3 scripts/run_restart.py [--netlist FILE]` | the restart simulation on the RTL or a netlist |
| `python3 scripts/run_reset_x.py` | the four-state reset simulation |
| `python3 scripts/run_scan_shift.py` | the scan shift simulation of the netlist |

Documents: the slice specification (`doc/specification.rst`), the interface
specification (`doc/interface.rst`), the design review
(`doc/design_review.rst`), verification (`doc/verification.rst`) and the
integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## Release 1.1

Release 1.1 is commit fa447e9; the repository has no tag for it. Its database is
the release 1.1 run's (`make signoff` in a clean checkout of fa447e9), and the
commits after it change only documents, records, pictures and
`signoff/pending`. It is not signed off: sign-off failed on electrical items
(20 slew, 2 load and 2 fanout pins) and on pending rows since removed, and
`--record`, `--release` and `make views` were not run on it. The PCLK tree and
the PCLK datapath reset trees of its database are drawn in
`doc/images/pclk_tree.png` and `doc/images/reset_tree.png`.

## Release 1.0

Release 1.0 is commit 5195712. The repository has no tag for it. Its
database is the release run's, built by
`make signoff` in a clean checkout of commit 3639b06 (route-5); commits after
3639b06 change only documents, records, `signoff/pending` and
`runs/signoff.csv`. In the same checkout `make views` built the hand-off views
and passed both read-backs (runs/views.rst, views-2), and
`signoff run signoff/odp_slice.toml --record` wrote `runs/signoff.csv`.
`signoff run signoff/odp_slice.toml --release` on that database ended in
SIGNOFF FAIL: 25 checks passed; crossings, slack, clocks, electrical and record
failed. The record's 17 figures lay within 2 % of `runs/signoff.csv`, and it
and clocks failed only on pending rows that no longer had a miss, since
removed.

What is signed off: nothing. What the release carries is the routed GDS with
DRC 0, LVS, antennas, equivalence, gate-level simulation, IR drop and clock
slew passing, the netlist, the constraints and views of `make views`, and the
restart results (runs/restart.rst). What stays open, with its best figure:
setup at slow -1.542 ns on 66 endpoints (-0.307 ns on 3 endpoints on route-4,
same placement), hold -0.025 ns on one endpoint at fast, 18 slew and 2 load
pins, the scan chain that ends on an event-capture flop, PCLK skew 0.789 ns
and PCLK datapath release spread 2.690 ns at slow.
