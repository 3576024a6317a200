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

Revision 5 (`ID` 0x0D55) is signed off. It is the layout of the current RTL:
revision 4's RTL with one more defect mended (section RTL changes since the
freeze). Run r5 is `make signoff` in a clean checkout of commit 6c983ac on 25
December 2026. It built every stage from synthesis to GDS and ran the whole
sign-off and the project's own checks. Every check passed but sign-off's
`record`, and the clock report passed MCLK skew at slow with 0.5999 ns against
0.6 ns. Commit 15351a1 then made the flow stage `12_skew` move MCLK registers
off branch nets as it moves PCLK registers. Run r5s is r5's build folder with
the checkout at 15351a1: make reused every stage up to the fill, built
`12_skew`, the ECO rounds and the GDS, and ran `make signoff` again. Run r6,
`make signoff` in a clean checkout of 15351a1, rebuilt r5s's placed and final
databases, GDS and netlist file for file (section Revision 5 database).

In r5s sign-off ended in SIGNOFF FAIL with 29 checks passed and only `record`
failed, since `runs/signoff.csv` still held revision 4's figures (excepted
endpoints 638, recorded as 618). `signoff run signoff/odp_slice.toml --record`
on the same database, in the same checkout, then ended in

    SIGNOFF PASS odp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote this layout's figures into `runs/signoff.csv`. `--release` has not
been run. Setup and hold are met in both modes at every corner, and every
slew, load and fanout limit, DRC, LVS, antennas, equivalence, gate-level
simulation, crossings, clocks, IR drop and power pass. `make views` built the
hand-off views of this database, and both read-backs passed. Every target
that the project's own scripts measure is met but one: utilization is 59.7 %
of the notched core against the specification's 53 %, a miss listed in
`signoff/pending`.

## Targets and results

Figures from run r5s (commit 15351a1) unless named otherwise.

| target | required | measured | from |
| --- | --- | --- | --- |
| pixel throughput, cycles a 960-pixel line | 960 | 960 | bench run `workload` |
| pixel arrival to drive word, beyond one line | at most 48 cycles | 30 | bench run `workload` |
| setup, func, slow / typical / fast, 5 % OCV | WNS 0 | +0.220 / +2.135 / +2.958 ns | sign-off slack |
| setup, shift, slow / typical / fast | WNS 0 | +18.044 / +20.064 / +21.128 ns | sign-off slack |
| hold, func, slow / typical / fast | WNS 0 | +0.220 / +0.117 / +0.057 ns | sign-off slack |
| hold, shift, slow / typical / fast | WNS 0 | +0.220 / +0.117 / +0.057 ns | sign-off slack |
| setup and hold uncertainty, port budgets | as specified | pass (clocks 19 of 19, sdc 24 of 24) | sign-off sdc, clocks |
| slew, load and fanout | no pin over | none over, every corner and mode (19 of 19 items); worst clock slew 120.2 ps | sign-off electrical, clocks |
| clock tree fanout | at most 8 | 8 at most, antenna diodes aside; leaves with a free slot: PCLK 1,144, MCLK 99, OCLK 15, RCLK 32 | `scripts/clock_report.py`, `scripts/spare_report.py` |
| clock skew, slow / typical / fast | at most 0.6 ns | pclk 0.364 / 0.296 / 0.252; oclk 0.026 / 0.020 / 0.017; mclk 0.470 / 0.351 / 0.271; rclk 0.036 / 0.026 / 0.019 ns (run r5: mclk 0.600 at slow, before the stage moved MCLK registers off branch nets) | `scripts/clock_report.py` |
| clock insertion delay, slow / typical / fast | at most 2.7 ns | pclk 2.371 / 1.584 / 1.137; oclk 1.285 / 0.819 / 0.550; mclk 1.774 / 1.173 / 0.819; rclk 1.282 / 0.806 / 0.531 ns | `scripts/clock_report.py` |
| reset release spread, slow / fast | within 2.0 ns (the flow aims at 1.6 ns) | PCLK datapath 1.371 / 0.597 (0.874 typical); configuration 0.124 / 0.049; MCLK 0.053 / 0.016; OCLK 0.290 / 0.102; RCLK 0.043 / 0.016 ns | `scripts/reset_report.py` |
| recovery at slow, removal at fast | met | +4.068 ns, +0.176 ns worst | `scripts/reset_report.py` |
| reset release after a clock returns | at most 300 cycles | 263 cycles on every PCLK and MCLK return | `scripts/run_restart.py`, RTL and routed netlist |
| loss of PCLK or MCLK detected | within 64 OCLK cycles | PCLK 32 to 35 and MCLK 31 to 35 OCLK cycles on the RTL, PCLK 32 to 35 and MCLK 30 to 35 on the final netlist (seed 1) | `scripts/run_restart.py`, RTL and routed netlist |
| restart simulation | each of PCLK, MCLK and RCLK stopped and restarted at least ten times within 50,000 cycles; no lost, duplicated or corrupt word | PCLK 10 detected restarts and 5 short stops, MCLK 10 and 6, RCLK 10 stops, in 45,005 PCLK periods; 6,416 drive and 1,126 state words, 0 errors on the RTL (seed 1); the same stops in 46,017 periods, 6,399 drive and 1,132 state words, 0 errors on the final netlist | `scripts/run_restart.py`, RTL and routed netlist |
| static IR drop | at most 2 % per rail | 0.278 % (3.34 mV, VDD) | sign-off ir |
| power, `workload` run, typical | not a target | 105.1 mW | sign-off power |
| utilization of the notched core, placed, every placed cell before the clock tree | 53 % | **missed**: 59.7 % on r5's placed database, which r5s shares (listed in `signoff/pending`); for information, 64.7 % routed with every cell | `scripts/check_floorplan.py` |
| cells | about 31,000 in the requirements; sign-off's ceiling 62,000 | 47,273 logic cells (492 of them spare gates and flops), 8,452 flops, 65,505 placed | sign-off size |
| spare cells | about 1 to 2 % of the logic cells | 873 in 48 clusters, of which 492 gates and flops (1.0 % of the logic cells); 8 revision ties | `scripts/spare_report.py`, sign-off size |
| die | about 1.6:1 with the southeast notch | 2,350.08 x 1,468.8 um, 3,451,797.5 um2 bounding box | sign-off placement |
| DRC, LVS, antennas | clean | pass (drc 3 of 3 with 862 rules and 0 markers, lvs 10 of 10, antenna 1 of 1) | sign-off |
| scan shift through every chain | no error | 8 chains (635, 81, 1,478, 1,479, 1,479, 1,479, 1,479, 104), 0 errors | `scripts/run_scan_shift.py` |
| no control output unknown after reset | none | none in 12,600 samples | `scripts/run_reset_x.py` |

## What is closed and what is open

Closed in revision 5 (runs/revision5.rst), with a bench check that failed on
revision 4's RTL and passes now:

- A read-stream restart taken in the first MCLK cycles after the stream ports'
  MCLK sides leave reset serves the frame whose input lines arrive.
  `rd_ready` now rises no earlier than the third MCLK edge after that release,
  when the read port's synchronized frame count is valid, whichever reset
  released the port (interface specification, section State streams).

The flow stage `12_skew` now also moves the MCLK registers that the tree
builder hangs on branch nets to leaf nets (commit 15351a1), which took MCLK
skew at slow from 0.600 ns in run r5 to 0.470 ns in run r5s.

Revision 4 closed three defects of revision 3 (runs/revision4.rst), and
revision 3 closed nine defects of the delivered RTL, judged utilization on
every placed cell again and made the restart simulation count ten detected
restarts of each of PCLK and MCLK (runs/revision3.rst).

Open:

- Utilization: 59.7 % of the notched core on the placed database
  against the specification's 53 %, listed in `signoff/pending`. The outline
  stays as fixed at RTL freeze. The mended RTL places 989,835 um2 of cells,
  161,000 um2 more than release 1.4's RTL with the restart status change
  (828,947 um2, 54.2 %): the output FIFO and the line queue alone add about
  1,210 flops.
- A cut line is completed with its last pixel, but the requirement that the
  next line is taken as it comes holds only while the missing pixels are no
  more than the gap before the next line start plus the 16 pixels of the line
  queue. A larger cut also cuts the line that follows, as the interface
  specification says, and lines that wait for the queue delay the frame's
  later lines until idle cycles make up the delay. The bench's first check of
  cut lines cuts a line 16 pixels short with no gap for this reason.
- A restart transferred at the third MCLK edge after the start of the last
  input line can go to either frame (interface specification, section State
  streams).
- Mutants 17, 91 and 102 survive; runs/function.rst (sections Line queue,
  Revision 4 and Revision 5) gives for each why no port shows it.
- Not checked by the bench: whether `FETCH_LATE` is set in a frame made
  settled by a reset; a restart sent just before a frame start that ends a cut
  frame; a last input line delayed by the line queue when a restart comes; the
  open-row count of frames of 16 rows or more, whose held value is reached only
  by reasoning; the literal second input of the late writeback defect (four
  iterations, `wr_ready` low for 306 MCLK cycles), which the bench plays at two
  iterations with `wr_ready` low until the late report, because the bench
  gives each `wr_first` to a frame by time; a frame start that meets a full
  line queue while another line start waits, which the input rules exclude;
  the MCLK edge at which `rd_ready` first rises after a release, since the
  bench checks only which frame each restarted stream serves; a restart right
  after the read port is released by a PCLK datapath reset, where the fetch's
  frame count is 0 and revision 4's synchronizers gave the right frame by
  their reset value, so that no input tells the two revisions apart there.
- The figures of 7 and 2 PCLK cycles in the interface specification's rule for
  fetched rows come from the pipeline's stages and are not measured at the
  ports; the bound of 8 open rows is reasoned and has no assertion.
- Sign-off's `excepted_endpoints` rose from 618 (revision 4) to 638 with the
  same constraints; the cause was not traced.
- Sign-off's check against the RTL passed with 277 of 28,291 compare points
  resting on random cycles rather than a proof, in the solver iterations'
  correction registers.

## RTL changes since the freeze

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
| 58f7900 | `STATUS` [3] `PCLK_RESTARTED` and [4] `MCLK_RESTARTED` with their enables in `IRQ_ENABLE` [5:4], captured by event capture as the loss flags are; `REVISION` 3 | software learns of a restart without polling `PCLK_READY` and `MCLK_READY`; the change had been kept as `eco/restart_status.patch` for a change on metal alone (section Revision 2) |
| 03e0a74 | output FIFO of 32 entries, holding at least 30 words | the 16-entry FIFO lost drive words under the stated `drv_ready` stall contract (runs/revision3.rst) |
| 310427d | a cut line completed with its last pixel in the line buffer and in the row solved during it, with a 16-pixel queue for the line that follows; the frame's geometry copied at its frame start for the filter, the fetch and the writeback | a cut line ended its row early and left older pixels in the line buffer; a geometry write that landed in line 0 changed the frame in progress |
| 9ea1b6f | a fetch row valid only when every word was written; early words always wait; each read stream frame given to one video frame | a row with missing words was used as valid, early words of the next frame were dropped, and a late frame's words were used as the next frame's |
| 4732c45 | the blanking window opens only at the end of the last flush line in flight | with short frames the window opened inside a frame's solve |
| d2194b6 | each late writeback row charged to its frame | the frame after a late writeback row still used fetched state |
| a6b72a1 | the state encoder gives the nearest code, `(s + 8) / 17` | the code did not invert, and a still grey pixel's back drive settled at 492 instead of 543 |
| 3fdaed7 | the register port decides only from RCLK flops that the link reset does not clear | a PCLK reset or loss during a PCLK access could acknowledge it without `reg_err` |
| ae8240c | the RCLK sample of the handshake's error flag loads only while an access is busy | sign-off's crossing check found it sampling a PCLK flop with no qualifier (run r3-dev2) |
| ca77c66 | `REVISION` 4 | the ID of revision 4's layout |
| f62b219 | a line start that meets the full line queue waits beside it with its pixel, later starts counted behind it | the start was dropped with its line, and the frame left two rows short |
| c2ef895 | the frame control counts the rows between their fetch swap and the end of their writeback, and a row whose previous-frame row is among them takes settled state | with two-row frames or short lines a row read a late writeback row before the late report |
| a6879b6 | the frame that a restarting `rd_first` goes to is sent to MCLK in Gray code and stored with every word of the read FIFO | a restart judged at the FIFO head was given to the next frame when early words held it back |
| 34a2c8c | `REVISION` 5 | the ID of revision 5's layout |
| 6c983ac | the read port holds `rd_ready` low until its frame synchronizers have passed the fetch's frame count, from the third MCLK edge after its release | a restart taken at the second edge after an MCLK release was stored with the synchronizers' reset value and served the wrong frame until the next reset |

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
| `make final` | clock trees, routing, fill, the move of PCLK and MCLK registers off branch nets, up to two ECO rounds and the GDS into `build/flow` |
| `make signoff` | every stage from a clean checkout, the whole sign-off run and the project's own checks |
| `make eco_trial ECO_TRIAL_DB=FILE` | a metal-only change on spare cells in a copy of a routed, filled database, routed as an ECO round routes, and sign-off's frozen check of it (`ECO_TRIAL_EDITS=standin` for a database without spare cells) |
| `make views` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode) into `build/views`, read back against the sign-off run in `build/signoff/full` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `python3 scripts/run_restart.py [--netlist FILE]` | the restart simulation on the RTL or a netlist |
| `python3 scripts/run_reset_x.py` | the four-state reset simulation |
| `python3 scripts/run_scan_shift.py` | the scan shift simulation of the netlist |
| `openroad -python -no_init -no_splash -exit scripts/spare_report.py [DB]` | the spare clusters with the clock leaves and reset nets within reach that have a free slot, the revision ties, and the spare pins under other nets' wires |
| `openroad -exit scripts/path_detail.tcl` | one setup path stage by stage, with places, routed lengths and layers (settings in the script's first lines) |

## Revision 5 database

The database of run r5s is the one handed over. Run r6, `make signoff` in a
clean checkout of commit 15351a1, rebuilt it file for file. Its digests
(sha256, first 16 digits) are:

| file | digest |
| --- | --- |
| `build/flow/final.odb` | 90d94db4b729bbdd |
| `build/flow/final.gds` | 8b6b267085d66ffe |
| `build/flow/final.v` | 585278cbeb40e9d2 |

`make views` in r5s's checkout wrote the hand-off views into `build/views`:
the layout read-back found 0 differences and the timing read-back 0 failures
against the run's sign-off. The runs that led to it, with what failed in each, are in
runs/revision5.rst. The pictures of the layout, the PCLK tree and the reset
trees in `doc/images` are drawn from it, and the placement picture from the
placed database that r5, r5s and r6 share.

Documents: the slice specification (`doc/specification.rst`), the interface
specification (`doc/interface.rst`), the design review
(`doc/design_review.rst`), verification (`doc/verification.rst`) and the
integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## Revision 4

Revision 4 (`ID` 0x0D54) is the layout of revision 3's RTL with three more
defects mended, at commit db60ca5 with the flow stage of commit 0d4cf77. Its
database is that of run r4s, r4's build folder (`make signoff` in a clean
checkout of db60ca5) with `make final` and `make signoff` at commit 0d4cf77,
and `--record` in that checkout ended in SIGNOFF PASS (29 passed;
runs/revision4.rst). Its digests were `final.odb` 03e347ae56d5f241,
`final.gds` 0f6f9046f22bf504 and `final.v` 382b359fd9f8ad2e. The defect that
revision 5 mends was found in it.

## Revision 3

Revision 3 (`ID` 0x0D53) is the layout of release 1.4's RTL with the restart
status bits and nine mended defects, at commit 02a1b2a. Its database is that of
run r3c, `make signoff` in a clean checkout of commit 1c3c0bd, with
`--record` in that checkout moved to commit e32ccc7 ending in SIGNOFF PASS
(29 passed; runs/revision3.rst). Its digests were `final.odb`
2689b5ccf2cccd8d, `final.gds` 45bcec7704e15f64 and `final.v` b72b46148e58bdd2.
Three defects that revision 4 mends were found in it.

## Revision 2: restart status

Revision 2 is release 1.4 changed on metal alone to add the restart status
bits, from release 1.4's spare cells. It was prepared and signed off in
development runs (runs/restart_status.rst) but never released, and revisions 3
to 5 carry the same register map in new layouts. Its files stay in `eco/`
and are outside this commit's build and CI: `eco/eco.mk`, the stage
`eco/restart_status.tcl`, its configuration `eco/restart_status.toml` with
`eco/eco_config.py`, the reports `eco/spare_use.py`, `eco/new_paths.py` and
`eco/change_picture.py`, and `eco/restart_status.patch`, whose RTL, bench,
model and document changes are now in the tree. They run at commit d014718,
where `make signoff` rebuilds release 1.4's database, checks it against
`eco/base_digests.txt` and makes and signs off the change (`make eco-layout`,
`make eco-signoff`, `make eco-views`; the README of that commit describes
them). Its last figures, from run r15d at that commit's parent code, are in
runs/restart_status.rst: SIGNOFF PASS for the change's configuration after
`--record`, with `--release` not run. `doc/images/revision2.png`, drawn by
`eco/change_picture.py` from r15d's changed database, shows the spare cells
that the change took.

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

The commits after 03f5644 and before revision 3 change only records, documents
and `eco/`.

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
(runs/restart.rst).

## Release 1.1

Release 1.1 is commit fa447e9; the repository has no tag for it. Its database is
the release 1.1 run's (`make signoff` in a clean checkout of fa447e9), and the
commits after it change only documents, records, pictures and
`signoff/pending`. It is not signed off: sign-off failed on electrical items
(20 slew, 2 load and 2 fanout pins) and on pending rows since removed, and
`--record`, `--release` and `make views` were not run on it.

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
