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

The slice is **not signed off**. The RTL is frozen and the outline is fixed.
The design is routed to a GDS that passes DRC, LVS, equivalence, gate-level
simulation and the IR-drop check, and the whole sign-off run ends in SIGNOFF
FAIL on setup and hold slack, clock slew, electrical limits and the missing
record (runs/signoff_run1.rst). Every miss stands in `signoff/pending`.

## Targets and results

| target | required | measured | from |
| --- | --- | --- | --- |
| pixel throughput, cycles a 960-pixel line | 960 | 960 | bench run `workload`, commit 1435080 |
| pixel arrival to drive word, beyond one line | at most 48 cycles | 29 | bench run `workload`, commit 1435080 |
| setup at slow corner with 5 % OCV, func mode, placed | WNS 0 | ideal clocks: pclk +0.036, oclk +1.331, mclk +1.163, rclk +17.64 ns | `make place`, commit 65c16a0 |
| setup, routed, func slow / typical / fast | WNS 0 | -1.888 (33 endpoints) / +2.025 / +2.969 ns | route-3, commit fcbfdfb |
| hold, routed, func slow / typical / fast | WNS 0 | +0.013 / -0.005 / -0.015 ns | route-3, commit fcbfdfb |
| setup and hold, routed, shift mode | WNS 0 | setup +18.45 ns; hold +0.013 / -0.006 / -0.057 ns | route-3, commit fcbfdfb |
| utilization of the notched core | 53 % | 52.8 % placed, 56.2 % routed | `make check_floorplan`, commits 65c16a0 and fcbfdfb |
| cells, buffers and ties aside | about 31,000 | 40,177 at `SOLVER_ITERATIONS` = 2 | sign-off size figure, route-1 |
| clock skew per domain, slow | at most 0.6 ns | pclk 0.439, oclk 0.266, mclk 0.440, rclk 0.180 ns | `scripts/clock_report.py`, route-3 |
| clock insertion delay per domain, slow | at most 2.7 ns | pclk 2.265, oclk 1.456, mclk 1.599, rclk 1.449 ns | `scripts/clock_report.py`, route-3 |
| reset release arrivals per domain | within 2.0 ns | at most 1.82 ns (PCLK datapath); recovery +3.354 ns slow, removal +0.255 ns fast | `scripts/reset_report.py`, route-3 |
| static IR drop per rail | 2 % | 0.20 % (2.4 mV) at 82.0 mW | whole sign-off run route-1, commit fcbfdfb |
| DRC and LVS | clean | 0 markers; LVS passes | whole sign-off run route-1 |
| loss of PCLK or MCLK detected | within 64 OCLK cycles | at most 35 OCLK cycles after the last edge | unit simulation of the domain control, commit 6358b39 |
| reset release after a clock returns | at most 300 cycles | 263 (unit simulation); first PCLK register access accepted 274 to 282 PCLK cycles after the return, which includes the register port's RCLK synchronizer | restart simulation, commit 9e25035 |
| restart simulation: 10 stops each of PCLK, MCLK, RCLK | no lost, duplicated or corrupt word | 12 stops each, 4,973 drive and 921 state words, 0 errors | `scripts/run_restart.py`, commit 9e25035 |
| scan shift through every chain | no error | 8 chains (646, 104, 4 x 1,120, 1,121, 121 flops), 0 errors | `scripts/run_scan_shift.py` on the placed database, commit 65c16a0 |
| no control output unknown after reset | none | none of 12,600 samples | `scripts/run_reset_x.py`, commit 9e25035 |

Bench, coverage and mutant results of `signoff run --only lock,design,bench,coverage,mutants`
on commit 1435080: every bench run passes, coverage and both mutant bars pass,
with four survivors listed in runs/function.rst (commit 3816c8e).

## What is open

- Setup at the slow corner (-1.888 ns on 33 filter endpoints), a few hold
  endpoints, 7 clock pins over the 150 ps slew limit, and slew and load on the
  filter's nets. Filter logic is placed across the line-buffer SRAM column, so
  its nets detour around the strips; the next run fences it at the channel
  mouths and adds a repair round against sign-off's parasitics.
- Utilization is 56.2 % on the routed database against 53 %.
- runs/signoff.csv is not written yet, so the record check errors.
- Synthesis merges each reset controller's stage flops into one.
- The locked limits state `cells = 62000`, twice the planned size of about
  31,000; this is listed in `signoff/pending` as a misstatement of the limits.
- The synthesized size is 29 % above the plan at two iterations (runs/size.rst).
- A `LINE_GROUPS` change between frames sends the previous frame's last
  writeback row with the new length, because the drain reads the live register
  (found by reading the RTL, runs/function.rst). No test covers it yet.
- Four mutants survive the bench; runs/function.rst says why no port shows them.

## RTL freeze

The RTL is frozen from commit 65c16a0 on, and the outline is fixed in
`flow/floorplan.tcl`: 2,350.08 x 1,468.8 um with a notch of 783.36 x 587.52 um
at the southeast corner, sized from the placed area so that cells and SRAMs fill
53 % of the notched core. A later RTL change needs a reason from a report, a
review or a failing test.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog 13, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and can be deleted.

| command | what it does |
| --- | --- |
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | function checks with coverage and mutants, the flow through placement, `signoff run --early` and the floorplan check |
| `make bench` | the bench runs alone |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow` |
| `make check_floorplan` | the floorplan and scan targets on the placed database |
| `make final` | clock trees, routing, fill and GDS into `build/flow` |
| `make signoff` | every stage from a clean checkout, the whole sign-off run and the project's own checks |
| `python3 scripts/run_scan_shift.py` | the scan shift simulation of the netlist |
| `make cases` | regenerates `tests/cases` from the reference model |
| `python3 scripts/run_restart.py` | the restart simulation |
| `python3 scripts/run_reset_x.py` | the four-state reset simulation |

Documents: the slice specification (`doc/specification.rst`), the interface
specification (`doc/interface.rst`), the design review (`doc/design_review.rst`),
verification (`doc/verification.rst`) and the integration notes
(`doc/integration.rst`). Runs are recorded in `runs/`.
