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

Release 1.4 (commit 03f5644) is signed off by the sign-off command:
`signoff run signoff/odp_slice.toml --release` on the database of the release
1.4 run, `make signoff` in a clean checkout of that commit (24 December 2026,
run r14c, which rebuilt the database of the earlier run r14b file for file), ended
in **SIGNOFF PASS** with 30 checks passed. Setup and hold are met in both modes at every corner, and
every slew, load and fanout limit, DRC, LVS, antennas, equivalence, gate-level
simulation, clocks, crossings, IR drop and power pass. Every target that the
project's own scripts measure is met, the reset release spread among them (PCLK
datapath 0.981 ns at slow against 2.0 ns), and nothing stands in
`signoff/pending`. The base now carries spare cells and a metal-programmable
revision field for changes made on metal alone, and its digests are recorded
(section Release 1.4). Section What is closed and what is open lists what such
a change still cannot reach.

Release 1.5, revision 2 made on metal alone on that base (restart status
bits), is not yet signed off. Its change now passes its stage, and in run r15d
its sign-off passed every check but `record`, which had no recorded row yet
(section Revision 2: restart status); the release run itself, `make signoff` in
a clean checkout of the release commit followed by `--release`, has not been
made.

## Targets and results

Figures from the release 1.4 runs (r14c, commit 03f5644, and r14b, whose database is the same file for file) unless named otherwise.

| target | required | measured | from |
| --- | --- | --- | --- |
| pixel throughput, cycles a 960-pixel line | 960 | 960 | bench run `workload` |
| pixel arrival to drive word, beyond one line | at most 48 cycles | 30 | bench run `workload` |
| setup, func, slow / typical / fast, 5 % OCV | WNS 0 | +0.514 / +2.230 / +2.957 ns | sign-off slack |
| setup, shift, slow / typical / fast | WNS 0 | +17.624 / +19.767 / +20.937 ns | sign-off slack |
| hold, func, slow / typical / fast | WNS 0 | +0.289 / +0.154 / +0.074 ns | sign-off slack |
| hold, shift, slow / typical / fast | WNS 0 | +0.289 / +0.144 / +0.057 ns | sign-off slack |
| setup and hold uncertainty, port budgets | as specified | pass | sign-off sdc |
| slew, load and fanout | no pin over | none over, every corner and mode | sign-off electrical |
| clock tree fanout | at most 8 | 8 at most, antenna diodes aside; 1,185 of 1,214 leaves keep a free slot | `scripts/clock_report.py` |
| clock skew, slow / typical / fast | at most 0.6 ns | pclk 0.447 / 0.294 / 0.226; oclk 0.061 / 0.040 / 0.028; mclk 0.247 / 0.182 / 0.143; rclk 0.071 / 0.046 / 0.051 ns | `scripts/clock_report.py` |
| clock insertion delay, slow / typical / fast | at most 2.7 ns | pclk 2.358 / 1.530 / 1.077; oclk 1.131 / 0.713 / 0.472; mclk 1.277 / 0.831 / 0.572; rclk 1.344 / 0.858 / 0.593 ns | `scripts/clock_report.py` |
| reset release spread, slow / fast | within 2.0 ns (the flow aims at 1.6 ns) | PCLK datapath 0.981 / 0.341 (0.556 typical); configuration 0.119 / 0.044; MCLK 0.105 / 0.043; OCLK 0.114 / 0.046; RCLK 0.066 / 0.022 ns | `scripts/reset_report.py` |
| recovery at slow, removal at fast | met | +4.067 ns, +0.179 ns worst | `scripts/reset_report.py` |
| reset release after a clock returns | at most 300 cycles | 263 cycles on every PCLK and MCLK return | `scripts/run_restart.py`, RTL and routed netlist |
| loss of PCLK or MCLK detected | within 64 OCLK cycles | 30 to 35 OCLK cycles | `scripts/run_restart.py`, RTL and routed netlist |
| restart simulation | no lost, duplicated or corrupt word | 12 stops each of PCLK, MCLK, RCLK, 5,317 drive and 1,004 state words, 0 errors (seed 1) | `scripts/run_restart.py`, RTL and routed netlist |
| static IR drop | at most 2 % per rail | 0.361 % (4.33 mV) | sign-off ir |
| power, `workload` run, typical | not a target | 86.9 mW | sign-off power |
| utilization of the notched core, placed | 53 % | 51.9 % with the spare cells and revision ties, 51.5 % without (synthesized cells); 58.9 % routed with every cell, not a target | `scripts/check_floorplan.py` |
| cells | about 31,000 in the requirements; sign-off's ceiling 62,000 | 41,150 logic cells (492 of them spare gates and flops), 7,064 flops, 57,621 placed | sign-off size |
| spare cells | about 1 to 2 % of the logic cells | 873 in 48 clusters, of which 492 gates and flops (1.2 % of the logic cells); 8 revision ties | `scripts/spare_report.py` |
| die | about 1.6:1 with the southeast notch | 2,350.08 x 1,468.8 um, 3,451,797.5 um2 bounding box | sign-off placement |
| DRC, LVS, antennas | clean | pass (drc 3 of 3, lvs 10 of 10, antenna 1 of 1) | sign-off |
| scan shift through every chain | no error | 8 chains (617, 79, 4 x 1,210, 1,211, 99), 0 errors | `scripts/run_scan_shift.py` |
| no control output unknown after reset | none | none | `scripts/run_reset_x.py` |
| placement draw | not a target | another draw of the release flow (r14e, commit dd86ffe, whose flow files are the release commit's): setup +0.398 ns, hold +0.064 ns, no electrical item; PCLK datapath release spread 1.557 ns at slow | runs/repeatability.rst |

## What is closed and what is open

Closed in release 1.4 (runs/closure.rst, section Release 1.4):

- The reset release spread. Repair was free to change the release trees after
  flow/reset_tree.tcl built them, and slew repair at global route had put
  `buf_1` cells into one of them. Every repair now holds the trees as built,
  and the last global route session sizes their buffers for the routed load.
  The PCLK datapath spread fell from 2.300 ns to 0.981 ns at slow.
- Spare cells and a metal-programmable revision. 48 spare clusters (39 on a
  180 um grid, nine beside control logic) and a tie of each rail beside each
  `REVISION` bit are placed, fixed and signed off as they are; the clock tree
  builder puts at most 7 sinks on a leaf, so nearly every leaf keeps a free slot
  (integration notes, Spare cells and revision).
- The ECO round rewires only the nets it names. The detailed router's repair
  passes ripped up any kept net named in a violation; a round now holds the
  kept wiring fixed, and stops rather than move a clock or reset net
  (runs/closure.rst, ECO routing of named nets).
- The flow's sessions read the port budgets after their parasitics, as
  sign-off does, and the ECO judge equals sign-off's port slack
  (runs/port_budgets.rst).

Open: release 1.5, revision 2 made on metal alone on the release 1.4 base.
The change passes its stage and every sign-off check but `record` (run r15d);
its release run and `--release` have not been made, and the fixed floorplan
check and scan shift simulation have not yet run inside `make signoff` (section
Revision 2: restart status).

Open and noticed, none of them a sign-off item or a target of the
specification:

- Spare pins under other nets' wiring. Of the 2,173 pins of spare cells and
  open revision ties in the release database, 367 lie under a Metal1 or Metal2
  wire of another net: 23 under a clock net, 13 under a reset net, 175 under a
  signal net and 156 under a spare cluster's own tie net
  (`scripts/spare_report.py`). A change that needs one of the 36 under a clock
  or reset wire must move that wire, which the ECO round refuses. The open tie
  of every `REVISION` bit is clear. Keeping clock and reset wiring off spare pins
  at routing was not tried. The revision 2 change found signal wires there just
  as hard to move: the detailed router did not move them to make room, so its
  stage skips 38 of the 66 spare cells that it names for covered outputs.
- No spare cluster lies in the bands north of the two upper SRAM strips, which
  hold the MCLK side of the stream FIFOs. 87 % of the standard cells lie within
  127 um of a cluster's center, and the farthest about 880 um away.
- An ECO round that adds or moves a cell under a clock or reset wire now stops
  and is rejected, since it may not move that wire. Keeping a round's new cells
  off such wiring was not tried.
- The flow's repair sessions hold every corner and choose one reference
  register per clock, within 0.011 ns of sign-off's port budgets.
- In the other draw of the release flow (r14e) the PCLK datapath spread is
  1.557 ns at slow, within the flow's aim of 1.6 ns by 0.043 ns. Its latest
  arrivals are in line pair 1's tree, whose root gate (`nand2b_1`) shows 0.58 ns
  of output slew into 22.8 fF; the cause was not analysed, and no repair may
  resize that gate.

Noticed and not changed: sign-off reads a `-reference_pin` port budget from the
reference register's arrival on the side of the data path, so an output's
minimum budget counts from the early arrival (runs/views.rst, views-4). Runs of
one commit repeat exactly on one machine, and not across machines
(runs/closure.rst, Rebuilds of release 1.2).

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
| cbe0a4a, 3220500 | spare cell clusters (`odp_spare_cluster`, library cells with tied inputs and open outputs) and the `REVISION` field of `ID` from a tie pair per bit (`odp_revision_bit`); `ID` still reads 0x0D51 | a base for changes made on metal alone (runs/closure.rst, Spare cells and revision ties) |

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
| `make eco_trial ECO_TRIAL_DB=FILE` | a metal-only change on spare cells in a copy of a routed, filled database, routed as an ECO round routes, and sign-off's frozen check of it (`ECO_TRIAL_EDITS=standin` for a database without spare cells) |
| `make views` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode) into `build/views`, read back against the sign-off run in `build/signoff/full` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `python3 scripts/run_restart.py [--netlist FILE]` | the restart simulation on the RTL or a netlist |
| `python3 scripts/run_reset_x.py` | the four-state reset simulation |
| `python3 scripts/run_scan_shift.py` | the scan shift simulation of the netlist |
| `openroad -python -no_init -no_splash -exit scripts/spare_report.py [DB]` | the spare clusters with the clock leaves and reset nets within reach that have a free slot, the revision ties, and the spare pins under other nets' wires |
| `openroad -exit scripts/path_detail.tcl` | one setup path stage by stage, with places, routed lengths and layers (settings in the script's first lines) |
| `make eco-source` | copies the base files into `build/eco/source`, applies `eco/restart_status.patch` there and writes the sign-off configuration that points at the copy; `ECO_RTL=base` keeps the base RTL |
| `make eco-bench`, `make eco-function` | the bench runs, or the bench with coverage and mutants, on the copy (`ECO_OUT` names the folder under `build/signoff`) |
| `make eco-restart SEED=N` | the restart simulation on the copy |
| `make eco-patch` | writes the patch again from the copy after edits there |
| `make eco-layout` | compares `build/flow/final.odb` and `final.gds` with `eco/base_digests.txt` (release 1.4) and stops on a difference, synthesizes the patched RTL into `build/eco/flow`, and makes the change on a copy of the base with `eco/restart_status.tcl` (`eco.odb`, `eco.def`, `eco.v`, `eco.gds`, edits and rewired nets in `build/eco/flow/reports`) |
| `make eco-signoff` | the change's sign-off run (`build/eco/odp_slice_rev2.toml`, written by `eco/eco_config.py` from the base's configuration and `eco/restart_status.toml`) and the project's own scripts on the changed database; `make signoff` runs it after the base |
| `make eco-views` | the hand-off views of the changed database into `build/views_rev2`, read back against `build/signoff/rev2` |
| `openroad -python -no_init -no_splash -exit eco/spare_use.py DB EDITS --report FILE` | the spare cells that the change took, by cluster and type, with their distance from the logic they join, and the cells left free (EDITS: `build/eco/flow/reports/eco_restart_status_edits.txt`) |
| `python3 eco/new_paths.py DB EDITS --parasitics DIR --report FILE` | setup and hold slack of the paths into and out of each flop that the change took, func mode, slow and fast, with sign-off's parasitics in DIR |

## Revision 2: restart status

The next release changes release 1.4 on metal alone: `STATUS` gains
`PCLK_RESTARTED` and `MCLK_RESTARTED`, `IRQ_ENABLE` their enables, and
`REVISION` reads 2. Release 1.4's RTL, bench, model, flow and scripts stay as
they are in this tree. The change to them, specification first, is kept as
`eco/restart_status.patch`, which `make eco-source` applies to a copy in
`build/eco/source`; the runs on that copy and on release 1.4's RTL are recorded
in `runs/restart_status.rst`.

`make eco-layout` makes the change on the base. It stops unless the base's
final database and GDS match `eco/base_digests.txt`, the digests of release
1.4, then synthesizes the patched RTL and runs `eco/restart_status.tcl` on a
copy of the base. The script takes spare cells by name and by query, moves
their pins from their ties onto new and existing nets, joins the new flops to
clock leaves and reset nets with a free slot, swaps revision bits 0 and 1 to
their other ties, and routes only the changed nets, with every other clock and
reset net held. It lists every edit in `build/eco/flow/reports`. The change's
own sign-off configuration, `build/eco/odp_slice_rev2.toml`, is the base's with
the copy's sources, the changed layout, goals of no cell added, removed, moved
or resized, crossing rows for the two restart captures and a `[frozen]` table
that starts from the base and keeps its base layers, placement, pins and
outline (`eco/restart_status.toml`, read by `eco/eco_config.py`).

The stage routes each changed net that runs more than five gcells on guides of
its own, so that no gate sees a long wire before its driver's diffusion joins
it: a metal-only change may not add antenna diodes. It names each new
register's output net as the RTL names the register, so that sign-off's check
against the RTL pairs the spare flops, and buffers a base net that the change's
loads would take over the fanout limit through a spare buffer.

| revision 2, development runs rev2-eco-15 and rev2-dev-2 | required | measured |
| --- | --- | --- |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 |
| nets routed again | as few as the change needs | 166 (162 that the change names and 4 spare tie nets over taken outputs) |
| spare cells taken | | 68: 31 named cells, 35 nearest free cells in place of named ones whose outputs were covered or taken, and 2 buffers found by query (runs/restart_status.rst) |
| setup, func, slow / typical / fast | WNS 0 | +0.514 / +2.230 / +2.957 ns |
| hold, func, slow / typical / fast | WNS 0 | +0.198 / +0.106 / +0.053 ns |
| setup, shift, slow / typical / fast | WNS 0 | +16.059 / +18.971 / +20.547 ns |
| hold, shift, slow / typical / fast | WNS 0 | +0.198 / +0.106 / +0.053 ns |
| slew, load and fanout | no pin over | none over |
| DRC, LVS, antennas | clean | pass |
| equivalence with the resynthesized RTL, check against the RTL | proved | 7,161 registers proved; rtl 7 of 7 items |
| frozen check | pass | 20 of 20 items in r15d (its exception corrected after rev2-dev-2, which listed four nets without wiring) |

Run r15d (25 December 2026), `make signoff` in a clean checkout made at
c0cf866 and moved to 682c9fd before the change's stage (only
`eco/eco_config.py` between), rebuilt release 1.4's database with its digests,
passed the base's sign-off (SIGNOFF PASS odp_slice, 30 passed), made the same
changed database as rev2-eco-15 file for file, and ended the change's sign-off
in SIGNOFF FAIL odp_slice_rev2 with 30 passed and only `record` failed, for want
of a recorded row. The restart simulation of the change's netlist read every
restart once (PCLK 8 of 8, MCLK 7 of 7, 11 short stops unreported), and the
clock report (RCLK skew 0.071 ns, insertion 1.345 ns at slow), the reset report
(RCLK spread 0.269 ns at slow) and the four-state reset simulation passed. The
floorplan check and the scan shift simulation failed on the changed database
for want of the spare flops' names and of the chain table; both are fixed since
and have not yet run inside `make signoff` (runs/restart_status.rst, Run
r15d). In r15d's checkout `signoff run build/eco/odp_slice_rev2.toml --record`
then ended in SIGNOFF PASS odp_slice_rev2, 30 passed, and wrote the change's
rows of `runs/signoff.csv`, and `make eco-views` built the views of the changed
database with both read-backs passing; `--release` was not run.

![revision 2 on metal](doc/images/revision2.png)

The picture (drawn by `eco/change_picture.py` from r15d's changed database)
shows the 68 spare cells taken and the wires of the nets routed again, coloured
by layer.

Revision 2 is not signed off, and release 1.5 has not been made: the release
run, `make signoff` in a clean checkout of the release commit, then `signoff
run build/eco/odp_slice_rev2.toml --record` and `--release` and `make
eco-views` in that checkout, is still to be run.

Documents: the slice specification (`doc/specification.rst`), the interface
specification (`doc/interface.rst`), the design review
(`doc/design_review.rst`), verification (`doc/verification.rst`) and the
integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## Release 1.4

Release 1.4 is commit 03f5644; the repository has no tag for it. Its database
is that of the release 1.4 run r14c, `make signoff` in a clean checkout of
03f5644, which ran without a stop and passed every sign-off check and every
project script. It rebuilt the database of the earlier run r14b file for file
(the digests below are both runs'). r14b was a clean checkout made at commit
dd86ffe and moved to 4c4a77a while its detailed router ran, which changed only
the bench, the project's report scripts, `eco/` and documents; its `make
signoff` also ended in SIGNOFF PASS. In r14b's checkout `signoff run
signoff/odp_slice.toml --record` wrote `runs/signoff.csv` and `make views`
built the hand-off views, with both read-backs passing (runs/views.rst,
views-6). In r14c's checkout, moved after its run to the commit that holds that
record, `signoff run signoff/odp_slice.toml --release`, with nothing in
`signoff/pending`, ended in:

    SIGNOFF PASS odp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The commits after 03f5644 change only records and documents. The pictures in
`doc/images` are drawn from the release database.

A change made on metal alone must be made on exactly this database. Its
digests (sha256, first 16 digits) are:

| file | digest |
| --- | --- |
| `build/flow/final.odb` | 4f9b0d9251ff02dd |
| `build/flow/final.gds` | 322a35b83dbab111 |
| `build/flow/final.v` | f6a5bef96428b17b |

A rebuild that gives other digests is another base. The files that a rebuild of
the base reads, and why a change to one of them, even one that only makes a
sourced script larger, can move legalization, are listed in
runs/repeatability.rst (section The release 1.4 base). Revision 2, the first
such change, is prepared in `eco/` (section Revision 2: restart status).

The first release 1.4 run (r14a, commit a9fbf74) built the same placement,
clock trees and global routes, and ended in SIGNOFF FAIL on gate-level
simulation: the bench's `resets` run checked the drive words of the slice's
random start state before the first reset. The project's routed floorplan check
and scan shift simulation failed on it as well: antenna repair had left one
fixed spare cell marked placed, and the scan check watched the spare flops'
tied resets (runs/closure.rst, Release 1.4). Each was fixed before r14b.

## Release 1.3

Release 1.3 is commit 3f7493d; the repository has no tag for it. Its database is
that of the release 1.3 run, `make signoff` in a clean checkout of 3f7493d, and
the commits after it change documents, records, `signoff/pending`,
`runs/signoff.csv`, and the flow in commit 0b19ff0 (release tree buffers) and
in comments. In the same checkout `signoff run signoff/odp_slice.toml --record`
wrote `runs/signoff.csv`, and `signoff run signoff/odp_slice.toml --release`,
with the `signoff/pending` row of the release spread (a project row, which
sign-off does not judge), then ended in:

    SIGNOFF PASS odp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

`make views` built the hand-off views there, and both read-backs passed
(runs/views.rst, views-5). What the release carries is the routed GDS with
timing met in both modes at every corner, every electrical limit, DRC, LVS,
antennas, equivalence, gate-level simulation and IR drop passing, the netlist,
the constraints, the views and the restart results (runs/restart.rst), with the
PCLK datapath's reset release spread at slow (2.300 ns against 2.0 ns) open.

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
