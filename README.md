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

The slice is **not signed off**. The release 1.2 run, `make signoff` in a
clean checkout of commit f942b27 (23 December 2026, build/signoff/full), ended
in SIGNOFF FAIL with 27 checks passed. One setup endpoint misses at the slow
corner in `func` (-0.265 ns) and one hold endpoint at the fast corner in
`shift` (-0.010 ns). Slew, load and fanout are met at every corner in both
modes, and DRC, LVS, antennas, equivalence, gate-level simulation, clocks,
crossings, IR drop and power pass. The project's own scripts all pass.
Electrical and record failed in that run only on rows of `signoff/pending` and
a record from release 1.0. With both rewritten, `signoff run --release` on the
same database failed only on slack (section Release 1.2).

## Targets and results

Figures from the release 1.2 run (commit f942b27) unless named otherwise.
The restart seeds 2 to 10 on the RTL and 2 and 3 on its netlist were run beside
it (runs/restart.rst).

| target | required | measured | from |
| --- | --- | --- | --- |
| pixel throughput, cycles a 960-pixel line | 960 | 960 | bench run `workload` |
| pixel arrival to drive word, beyond one line | at most 48 cycles | 30 | bench run `workload` |
| setup, func, slow / typical / fast, 5 % OCV | WNS 0 | **-0.265** (1 endpoint, TNS -0.265) / +2.280 / +3.089 ns | sign-off slack |
| setup, shift, slow / typical / fast | WNS 0 | +18.33 / +20.15 / +21.20 ns | sign-off slack |
| hold, func, slow / typical / fast | WNS 0 | +0.196 / +0.107 / +0.025 ns | sign-off slack |
| hold, shift, slow / typical / fast | WNS 0 | +0.118 / +0.063 / **-0.010** ns (1 endpoint) | sign-off slack |
| setup and hold uncertainty, port budgets | as specified | pass | sign-off sdc |
| slew, load and fanout | no pin over | none over, every corner and mode | sign-off electrical |
| clock tree fanout | at most 8 | 8 at most, antenna diodes aside | `scripts/clock_report.py` |
| clock skew, slow / typical / fast | at most 0.6 ns | pclk 0.474 / 0.361 / 0.296; oclk 0.049 / 0.034 / 0.027; mclk 0.059 / 0.052 / 0.050; rclk 0.081 / 0.077 / 0.079 ns | `scripts/clock_report.py` |
| clock insertion delay, slow / typical / fast | at most 2.7 ns | pclk 2.397 / 1.606 / 1.150; oclk 1.131 / 0.716 / 0.476; mclk 1.390 / 0.887 / 0.605; rclk 1.224 / 0.803 / 0.560 ns | `scripts/clock_report.py` |
| reset release spread, slow / fast | within 2.0 ns | PCLK datapath 0.957 / 0.335; configuration 0.123 / 0.052; MCLK 0.167 / 0.064; OCLK 0.215 / 0.073; RCLK 0.049 / 0.018 ns | `scripts/reset_report.py` |
| recovery at slow, removal at fast | met | +3.748 ns, +0.197 ns worst | `scripts/reset_report.py` |
| reset release after a clock returns | at most 300 cycles | 263 cycles on every PCLK and MCLK return | `scripts/run_restart.py`, RTL and routed netlist |
| loss of PCLK or MCLK detected | within 64 OCLK cycles | 30 to 35 OCLK cycles | `scripts/run_restart.py`, RTL and routed netlist |
| restart simulation | no lost, duplicated or corrupt word | 12 stops each of PCLK, MCLK, RCLK, 5,317 drive and 1,004 state words, 0 errors (seed 1) | `scripts/run_restart.py`, RTL and routed netlist |
| static IR drop | at most 2 % per rail | 0.305 % (3.66 mV) | sign-off ir |
| power, `workload` run, typical | not a target | 87.0 mW | sign-off power |
| utilization of the notched core, placed | 53 % | 51.5 % (synthesized cells; 58.3 % routed with every cell, not a target) | `scripts/check_floorplan.py` |
| cells | about 31,000 in the requirements; sign-off's ceiling 62,000 | 40,769 logic cells, 6,971 flops, 56,450 placed | sign-off size |
| die | about 1.6:1 with the southeast notch | 2,350.08 x 1,468.8 um, 3,451,797.5 um2 bounding box | sign-off placement |
| DRC, LVS, antennas | clean | pass (drc 3 of 3, lvs 10 of 10, antenna 1 of 1) | sign-off |
| scan shift through every chain | no error | 8 chains (617, 79, 4 x 1,210, 1,211, 99), 0 errors | `scripts/run_scan_shift.py` |
| no control output unknown after reset | none | none | `scripts/run_reset_x.py` |
| placement draw | not a target | another draw of f942b27: setup -0.111 ns, hold +0.007 ns, no electrical item | runs/repeatability.rst |

## What is closed and what is open

Closed in release 1.2 (runs/closure.rst, section Release 1.2): every slew, load
and fanout item. Global route now repairs slew and load with a margin of 35 %,
taken from the correlation of the nets that came near a limit, and repairs every
limit once more after the routes of the repaired cells. Every clock net drives
at most 8 pins. The PCLK tree is 11 to 19 stages deep from the port, the other
trees 4 or 5.

Open (in `signoff/pending`): setup at slow on one writeback assembly endpoint
(-0.265 ns), which global route read at +0.2 ns, and shift hold at fast on one
read FIFO endpoint (-0.010 ns). Both were left to the ECO round, which ended its
incremental route congested, fell back to routing every net again and came out
worse, so the flow rejected it and the filled database stands. Two attempts at
the round's routing are recorded (eco-5, eco-6); a third, different attempt was
not made, so these items stand as open, not as exhausted.

## RTL freeze

The outline was fixed at RTL freeze (commit 65c16a0) in `flow/floorplan.tcl`:
2,350.08 x 1,468.8 um with a notch of 783.36 x 587.52 um at the southeast
corner. The RTL has changed since the freeze as follows, each commit with its
own record.

| commit | change | reason |
| --- | --- | --- |
| d2f9a94 | the writeback drains each row with the row length it was solved with | a `LINE_GROUPS` write in the blanking window sent the previous frame's last row with the new length |
| 3349423 | the fetch takes row 0 of a frame only from its frame start | the read stream could deliver row 0 before blanking, and a `LINE_GROUPS` change then misaligned the whole frame |
| 77f29a9 | one stage flop per reset region, kept apart in synthesis | synthesis had merged the stage flops, so one flop drove 3,741 reset pins |
| a2c107c | each line-buffer pair's pixel is registered at its channel mouth | setup missed by 0.80 ns on the pair selection between two mouths 400 um apart (one cycle of latency, 30 of the 48 allowed) |
| 8903505 | each line pair has its own address, control and write-data registers, and each channel its own reset stage flop | 169 nets ran from one line channel round a strip end to the other, with the hold, slew and load misses of release 1.0 on them |
| ae626ed | registers at the writeback mouth, at the write FIFO's input and on the fetch's geometry | setup paths of -1.76, -1.73 and -0.55 ns at global route carried 1.9 to 2.3 mm of wire |
| a9417eb | the writeback's entry register holds the 2:1 codes, and each assembly word loads on an enable registered a cycle ahead | release 1.2's setup miss (-0.290 ns in extraction) ran from the entry register through a load multiplexer placed across a strip from its flop, whose nets went round the strip end; the assembly path reads +4.2 ns after it (runs/closure.rst, Writeback assembly path) |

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
| `make final` | clock trees, routing, fill, up to two ECO rounds and the GDS into `build/flow` |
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

## Release 1.2

Release 1.2 is commit f942b27; the repository has no tag for it. Its database is
that of the release 1.2 run, `make signoff` in a clean checkout of f942b27, and
the commits after it change only documents, records, pictures, `signoff/pending`,
`runs/signoff.csv` and the fanout count of `scripts/clock_report.py`. In the same
checkout `signoff run signoff/odp_slice.toml --record` wrote `runs/signoff.csv`,
and `signoff run signoff/odp_slice.toml --release` then ended in:

    SIGNOFF FAIL odp_slice (not signed off): 29 passed; failed: slack

The slack items are the setup endpoint in `func` at slow (-0.265 ns) and the
hold endpoint in `shift` at fast (-0.010 ns) above. `make views` built the
hand-off views there; the layout read-back passed and the timing read-back
failed on `shift` hold, where the views read up to 0.2 ns worse than sign-off
(runs/views.rst, views-3). What the release carries is the routed GDS with DRC,
LVS, antennas, equivalence, gate-level simulation, IR drop and every electrical
limit passing, the netlist, the constraints, the views and the restart results
(runs/restart.rst). The PCLK tree and the PCLK datapath reset trees of its
database are drawn in `doc/images/pclk_tree.png` and
`doc/images/reset_tree.png`.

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
