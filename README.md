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

The slice is **not signed off**. The targets table below is the release 1.0
run's (`make signoff` in a clean checkout of commit 3639b06). Since then the
causes of its misses were worked (runs/closure.rst, section Release 1.1): the
flow repeats exactly from any clean checkout (runs/repeatability.rst), wires are
estimated with per-corner values calibrated against sign-off's extraction
(runs/rc_correlation.rst), each line pair drives its SRAMs from its own
registers and each channel has its own reset stage, the writeback and fetch
have registers where a path with its wire did not fit the period, scan leaves
the crossing flops out, the PCLK tree has a subtree per channel, and every reset
release net is a tree balanced for arrival. On the development build c2a
(commit 6d2b0a6, two clean builds equal through the filled database), the
extraction before the ECO read setup -0.199 ns at slow on 2 endpoints, hold met
at every corner, 26 slew and 2 load pins; at global route PCLK skew and
insertion were 0.426 / 2.564 ns and the PCLK datapath release spread 0.752 ns at
slow (placement estimate). That run's first ECO round made setup worse (-2.077
ns) and was rejected by the flow's own judge. A first release 1.1 run, in a
clean checkout of commit 3d1a219, repeated c2a's databases exactly through the
filled database (three builds equal), rejected its ECO round the same way, and
stopped sign-off's crossings and equivalence checks on a netlist name clash
(fixed in fa447e9). The release 1.1 run is `make signoff` in a clean checkout
of commit fa447e9.

## Targets and results

| target | required | measured | from |
| --- | --- | --- | --- |
| pixel throughput, cycles a 960-pixel line | 960 | 960 | bench run `workload`, release run |
| pixel arrival to drive word, beyond one line | at most 48 cycles | 30 | bench run `workload`, release run |
| setup, func, slow corner with 5 % OCV | WNS 0 | -1.542 ns, 66 of 13,787 endpoints (typical +1.962, fast +2.687 ns) | release run |
| hold, func and shift, slow / typical / fast | WNS 0 | +0.103 / +0.029 / -0.025 ns (one SRAM write-data pin, both modes) | release run |
| setup, shift mode, slow / typical / fast | WNS 0 | +18.32 / +20.14 / +21.15 ns | release run |
| slew, load and fanout at every corner | no pin over | 18 slew and 2 load pins over at slow, 3 and 1 at typical; fanout passes | release run |
| clock slew at typical | 150 ps | 89 ps, 0 of 6,577 pins over | release run |
| utilization of the notched core, placed | 53 % | 52.9 % (56.8 % routed, not a target) | `scripts/check_floorplan.py`, release run |
| cells, buffers and ties aside | about 40,000 (ceiling 62,000) | 39,811 | sign-off size check, release run |
| clock skew per domain, slow / fast | at most 0.6 ns | pclk 0.789 / 0.442, oclk 0.061 / 0.036, mclk 0.061 / 0.048, rclk 0.071 / 0.071 ns | `scripts/clock_report.py`, release run |
| clock insertion delay per domain, slow | at most 2.7 ns | pclk 2.697, oclk 1.260, mclk 1.325, rclk 1.383 ns | `scripts/clock_report.py`, release run |
| reset release arrivals per domain, slow | within 2.0 ns | PCLK datapath 2.690 ns; configuration 0.730, MCLK 0.838, OCLK 1.394, RCLK 1.200 ns | `scripts/reset_report.py`, release run |
| recovery at slow and removal at fast | met | +3.522 ns and +0.198 ns worst | `scripts/reset_report.py`, release run |
| static IR drop per rail | 2 % | 0.252 % (VSS), 0.173 % (VDD) at 83.0 mW | release run |
| DRC, LVS and antennas | clean | 0 markers of 862 rules, LVS passes, 0 antenna nets | release run |
| loss of PCLK or MCLK detected | within 64 OCLK cycles | 30 to 35 OCLK cycles after the last edge | `scripts/run_restart.py`, RTL and netlist, release run |
| reset release after a clock returns | at most 300 cycles | 263 cycles | `scripts/run_restart.py`, RTL and netlist, release run |
| restart simulation, 10 stops each of PCLK, MCLK, RCLK | no lost, duplicated or corrupt word | 12 stops each, 5,317 drive and 1,004 state words, 0 errors, on the RTL and on the routed netlist | `scripts/run_restart.py`, release run |
| scan shift through every chain | no error | 8 chains (646, 105, 5 x 1,141, 121 flops), 0 errors on the routed netlist | `scripts/run_scan_shift.py`, release run |
| no control output unknown after reset | none | none | `scripts/run_reset_x.py`, release run |
| coverage and mutants | sign-off's bars | 99.28 % lines, 98.62 % branches; mutants 27 of 30 and 18 of 20 | release run |

The release run is `make signoff` in a clean checkout of commit 3639b06
(build/signoff/full, 23 December 2026). Later commits change only documents,
records and `signoff/pending`.

## What is closed and what is open

Closed since the first routed pass (runs/signoff_run1.rst, runs/closure.rst):

- Clock slew: 89 ps at typical against 150 ps (was 255 ps on 7 pins).
- Shift-mode output hold and typical hold pass.
- The filter's detour round the line-buffer strips: channels are placement
  fences, and each line pair's pixel is registered at its channel mouth.
- A `LINE_GROUPS` change between frames: each row keeps its geometry (bench
  run `geometry`, runs/geometry_change.rst).
- One reset stage flop per region instead of one merged flop.
- A scripted ECO stage against parasitics extracted as sign-off extracts them,
  including its corner scaling of capacitance.
- The locked limits hold the outline, and the size and utilization follow the
  corrected plan.
- Hand-off views built from the release database and read back within 0.05 %
  of sign-off's timing (`make views`, runs/views.rst) and the restart
  simulation on the routed netlist (runs/restart.rst).

Open (each in `signoff/pending` with its figure):

- Setup at the slow corner, -1.542 ns on 66 endpoints. Two ECO rounds on the
  same placement reached -0.307 ns on 3 endpoints (route-4); in the release
  run the second round rerouted nets that had crossed a line-buffer strip and
  lengthened them. A third round of every-net slew repair made it worse.
- Hold -0.025 ns at fast, and 18 slew and 2 load pins, on the line buffers'
  write data, whose nets reach both line pairs through hold delay cells.
- Scan chain 7 ends on `u_pclk_lost_capture.capture`, the first stage of an
  event capture (sign-off's crossings check).
- PCLK skew 0.789 ns and PCLK datapath release spread 2.69 ns at slow: the
  writeback channel's capture flops are clocked 0.7 ns after the rest.
- Five mutants survive; runs/function.rst says why no port shows them.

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
