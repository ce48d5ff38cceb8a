# Conduit-PDU

Conduit-PDU is the instruction predecode and spill unit of one x86 server core, implemented in ASAP7 for a core
clock of 1.06 GHz (943.4 ps) at the SS corner (0.63 V, 100 C) with 5% OCV. Lines of 64 bytes arrive from the
L2. Eight identical byte slices (`pdu_slice`, hardened once and placed eight times) decode an instruction length
at every byte position, the top level (`conduit_pdu`) resolves the true instruction boundaries across the line,
and the bytes are stored with four mark bits per byte in 16 SRAM macros. Instruction fetch reads a line, its marks
and its branch selectors every cycle. On eviction the marks are packed into the line's spare check bits, so that
the next fill of the line needs no predecode.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the floorplan and clocking are
derived in doc/floorplan.rst, doc/design_review.rst holds the review of the plan, doc/integration.rst the notes for
chip integration, and doc/own_checks.rst the project's own sign-off checks. Runs are recorded in runs/.

<img src="doc/images/conduit_pdu_layout.png" width="300" alt="routed conduit_pdu with its eight slices">

The routed top (247.48 um square) of release 1.5, drawn by scripts/layout_picture.tcl with the power grid
hidden: slices 0 to 3 in the south row and 4 to 7 in the north row, each with its 256x64 SRAM (yellow) and 256x32
SRAM (magenta), the south and north strips and the middle channel between the rows, and the top's spare-cell
clusters in cyan. The fill and spill pins are on the south edge, the fetch pins on the north edge, the APB, TAP and
test pins on the west edge. The slice alone, with its own clusters, is in doc/images/pdu_slice_layout.png.

## Targets and results

Release 1.5 is revision 3 of the block (PDU_ID 0x50445503, IDCODE 32'h3C0D0001) laid out again at both levels from
its RTL, with a clock gate for each SRAM and threshold recovery after the ECO, to take the workload power down by a
tenth of the logic's share (runs/power-1.rst). It is the commit that adds this text, with the layout and flow of
commit 9bb5bb3. The figures come from one uninterrupted `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
9bb5bb3 (89 minutes), which built both levels from RTL, ran the whole sign-off of both, the lock among its checks,
and the own checks (slice-signoff-9, top-signoff-11 and own-1.5 in runs/runs.csv, recorded in runs/signoff.csv), and
from `signoff run --release` at both levels on the same build. Figures that involve the SRAMs rest on their
typical-only timing views and abstract power and are estimates. The release 1.4 column holds that release's figures
(slice-signoff-8, top-signoff-10 and own-1.4).

| target | specification | release 1.5 | release 1.4 | status |
|---|---|---|---|---|
| workload power, top with its eight slices, SS | at most 146.5 mW (a tenth of the logic's share off release 1.4) | 145.1 mW; each slice 16.46 mW; the top's own cells 13.42 mW | 157.9 mW; slice 17.86; top's own 15.01 | met |
| retries of one fetch before it is served | bounded, whatever the L2 offers, either FWD_DIS (specification, section Array slots and ordering) | at most 8, for a fetch presented again by Q+9 after each retry and held, while it is the core's only fetch outstanding | the same | met for one fetch outstanding; no bound with several (doc/design_review.rst G1) |
| core clock, setup and hold, four modes, SS, TT and FF, 5% OCV, slice | 943.4 ps | setup +24.3 ps at window_a2[129], capture mode, SS; hold +10.4 ps at FF | setup +14.1 ps; hold +22.5 ps | met |
| core clock, top (slices by their timing views) | 943.4 ps | setup 0.0 ps at a lockup latch that borrows; over flops, macros and ports +6.1 ps at u_spill_buffer.spill_data_inverse[260], SS; hold +9.4 ps at FF | setup 0.0 ps at a borrowing lockup latch; +15.0 ps over flops; hold +6.3 ps | met; over flops below release 1.4's +15.0 and release 1.1's +20.4 (Status) |
| flat timing across the hierarchy, four modes, SS and FF | 943.4 ps | setup met in every mode (0.0 ps at the borrowing lockup latch); hold +9.44 ps at FF, in the open timer | setup met; hold +0.08 ps at FF | setup met in every mode (0.0 ps at the borrowing lockup latch); hold +9.44 ps at FF, in the open timerSTATUS |
| port skew at the port registers, top | 47.2 ps | 40.7 ps | 30.3 ps at FF, 31.5 ps at SS | met |
| throughput | 1 line per cycle | 1.000 (bench workload run, FWD_DIS = 0, no window) | 1.000 | met |
| fill to marks on the fetch port, FWD_DIS = 0 | 10 cycles at most | 10 (bench) | 10 | met |
| fill to marks on the fetch port, FWD_DIS = 1 | 12 cycles (specification, section Latency; a fallback) | 12 (bench) | 12 | met |
| testbench and cases | release 1.4's, locked | equal (sign-off's lock check at both levels) | | met |
| spare cells, slice | 1 to 3% of the cells, every logic cell within 20 um | 13 clusters, 234 cells, 1.46%; 15.0 um at most | 1.44%; 14.9 um | met |
| spare cells, top | 1 to 3%, every logic cell within 40 um | 43 clusters, 774 cells, 2.26%; 35.3 um at most; none in use | 775 left, 2.19%, 35.2 um (5 in use) | met |
| top pins | release 1.2's names, layers, shapes and order | equal (own check top_pins, 2,142 pins) | equal | met |
| global route of the top | no gcell over the capacity less a 10% reserve | 60 gcells over the reduced capacity, 5 of them over their tracks; 0 detailed-route violations | 9, 1 over its tracks | open (Status) |
| SLVT share | at most 28% of cells | 3.26% (top 7.60%, slice 2.11%); RVT 77.8% | 7.29% | met |
| slice outline | 1:2, 54% at the start | 48.87 x 97.74 um, 53.9% | the same | met |
| top outline | square, channels at most 12 um | 247.48 um square, channels 10 and 12 um | the same | met |
| IR drop at 1.25 times the workload power, both levels | 3% per rail | VDD 1.31%, VSS 1.31% (top 0.79% + slice 0.26%, times 1.25) | VDD 1.42%, VSS 1.42% | met |
| scan chains | 8, lengths within 5% | 8 chains of 2,846 to 2,856 flops, 0.35% apart; stitched again, chains 0 and 1 now return their input inverted | 2,846 to 2,857 flops, 0.39% apart | met |
| scan shift through every chain, final netlists | every chain returns its input | pass (own check, 8 chains) | pass | met |
| BIST on the final netlists | good macros pass, a failing macro is reported | good run and 36 fault runs over all 16 macros pass | good run and 36 fault runs pass | met |
| TAP on the final netlist | IEEE 1149.1, MBIST_CTRL and MBIST_STATUS, IDCODE 32'h3C0D0001 | 9 checks pass (IDCODE 32'h3C0D0001 among them), each seen to fail on a wrong expected value | 9 checks pass | met |
| DRC and LVS, both levels | no error beyond a stock block's | pass (sign-off) | pass | met |
| electrical (slew, capacitance), both levels | Liberty limits | 0 pins over in every mode and corner (sign-off electrical, both levels) | the same | met |
| clock-pin slew, both levels | 60 ps | slice 24.6 ps, top 34.2 ps (sign-off) | slice 26.7 ps, top 28.4 ps | met |
| placed cells | about 188,000 planned | 162,591: slices 8 x 16,049 (12,694 synthesized, 234 spares, 3,121 added by the layout), top 34,199 (18,756, 774, 14,669) | 165,017: slices 8 x 16,199 (12,553, 234, 3,412), top 35,425 (18,731, 774, 15,920) | below plan; see runs/synth-2.rst |
| hold buffers | | slice 1,841 each (898 on scan inputs), top 4,784 | slice 2,121 (1,716), top 5,979 | recorded |
| mutants caught | 85% all, 70% control | slice 100% / 100%, top 100% / 100%; the top's sign-off also plants revision 2's counter and window in copies, and the bench fails on each | slice 96.7% / 100%, top 100% / 100% | met |
| landing checks (CI) | about 20 minutes | 28 min 22 s in a dry run of .ci/run on a clean clone of commit 9bb5bb3, beside the release run, and 22 min 19 s on a clean clone of 56d2822 (the records) | 34 min 27 s | above the 20 minutes, within CI's limit |

Release 1.4 is built from its own commit: `git checkout 0254a9d` (its layout and flow are those of b0be838) and
`make signoff` on a clean build folder; its top is release 1.3's layout with revision 3 in the metal layers. Release
1.3 is built from 2c5dbf6, release 1.2 from 15f79de and release 1.1 from 74bb674 in the same way.

## Status

Release 1.6 is under way on this branch: its flow (commit 796a4cd) correlates the flow's timing with the sign-off
and designs the top's clock offsets out of its tree (runs/margin-1.rst, doc/floorplan.rst sections Clock and
Routing, doc/design_review.rst section Review of the margin plan). Its development runs and the first release
candidate are in runs/runs.csv (margin-1-*); the release run of 796a4cd had not finished when this text was written,
so the table above and the list below still give release 1.5's figures and status. The first candidate (80f41f6)
failed the top's port skew (51.0 ps against 47.2), which 796a4cd mends (46.2 ps in margin-1-dev-4), and its flat
timing missed hold by 3.98 ps at one L2 input register; margin-1-dev-4 misses it by 0.66 ps at the same register
(runs/runs.csv).

The block is signed off. Both levels give SIGNOFF PASS in the one `make signoff` run above, the lock of the
testbench and its cases among the checks, `signoff run --release` passes at both levels on the same build, every own
check passes, and signoff/pending is empty. The hand-off views were rebuilt from the release layouts and read back
(handoff-6: 87 checks pass at each level; the top reads back +11.1 ps setup at SS and +9.5 ps hold at FF, the slice
+20.2 and +10.9 ps), and each Liberty view now carries its level's leakage at its corner (the top 3.49 mW at SS with
its slices, the slice 0.37 mW).

The workload power is 145.1 mW against the target of 146.5 mW and release 1.4's 157.9 mW. The SRAM clock gates took
7.7 mW (0.96 mW a slice, the 17% of the workload's cycles with the chip enables low), threshold recovery after the
ECO about 4.8 mW over both levels, and the lower slice hold margin and the top's new tree and hold repair the rest
(runs/power-1.rst, which gives the breakdown of both releases row by row, and the specification's section Power).
The target rests on the SRAMs' abstract power views, as the sign-off notes. The independent review of the plan (P1
to P11 in doc/design_review.rst) is answered there; P5 and P9 stay open as listed.

Open:

- Top setup over flops, macros and ports is +6.1 ps, at the spill read path into
  u_spill_buffer.spill_data_inverse[260], below release 1.4's +15.0 and release 1.1's +20.4. The threshold stage
  swapped that path's repeaters to RVT on the flow's reading of +25.8 ps, which the sign-off reads about 20 ps
  slower. Without any swapped cell the A0 fill inputs stand at +9.6 to +10.9 ps, and a 45 ps target at the top gave
  +9.8 ps (power-1-top45), so the new tree also leaves the L2 inputs less room than release 1.4's.
- The top's global route at a 10% reserve ends with 60 gcells over the reduced capacity, 5 of them over their tracks,
  against release 1.4's 9 and 1, where none is required. The detailed route leaves no violation. The count follows
  the placement draw (runs/top-37.rst), and revision 3's netlist gave this one.
- Port skew is 40.7 ps, within its 47.2 ps limit, against release 1.4's 31.5 ps, and the slice's hold margin is
  +10.4 ps against +22.5 ps, by the lower hold margin of its repair.
- The SRAM clock gate's enable stuck open would be seen only in the power figure, because the macro model ignores an
  edge with ce_in low (doc/design_review.rst P9), and the figures at the SRAM inputs rest on typical-only views (P5).
- With several fetches outstanding the block gives no bound on the retries of one of them (doc/design_review.rst G1):
  the kept slot serves whichever fetch the core presents at Q+9. The specification states the core rule that gives
  the bound. No bench run or model case has two fetches outstanding while one retries, and the limit of 8 is checked
  in directed runs, the Murphi model at a limit of 4 (G5). BIST started inside a window is not run (G3).
- The bench reaches both values at C2 of a FWD_DIS change only in the project's own RTL runs (`make sim`, `make
  sim-c2`), through a simulation-only choice in the synchronizer wrapper; the sign-off's bench builds the RTL without
  it and sees only the new value there. The bench's test_mode run checks the reset bypass of every domain and that
  scan_en opens the fetch-response and spill-output gates, not what shift loads (the own scan-shift check covers the
  chains).

## Building

The project needs the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst
(which gives their versions and the step each one runs), OpenROAD (its timer `sta` times the flat design), Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, rumur for the protocol models, Z3 (`z3`) for the patch stage's proofs,
GNU patch, and the installed sign-off command
`signoff`, which is the project's sign-off. build/ is not part of the checkout; link it to a folder of your own
(for example under /var/cache) before the first build.

| command | what it does |
|---|---|
| `make test` | the landing checks (the test command): model tests, the two C2 runs below, bench, coverage and mutants on RTL, the slice flow to global placement with the floorplan and scan check, equivalence of that netlist with the RTL, early sign-off of both levels |
| `make sim` | every bench run in the simulator |
| `make sim-c2`, `make sim-c2-opposite` | fwd_dis_change with both values taken at C2 of a FWD_DIS change, and the same run failing as it must when the scoreboard assumes the other value |
| `make model` | the two Murphi protocol models (outside CI) |
| `make flow` | both levels from RTL to a routed database with their spare cells (`reports/spare_cells.rpt` of each level) |
| `make conduit_pdu-patch ECO_PATCH=FILE` | the patch stage of a metal-only change: the top laid out from the RTL with the patch taken back out, and the change put into its routed metal layers on spare cells (release 1.4 did so with eco/retry_bound.patch, runs/eco-2.rst); release 1.5 has no patch |
| `make eco-base-def BASE_DEF=PATH` | compares the top's routed DEF with a release build's, byte for byte, the base check of a patch |
| `make slice-same BASE_BUILD=PATH` | compares the slice's DEF (byte for byte) and GDS (record for record, dates apart) with a release build's |
| `make pdu_slice-handoff`, `make conduit_pdu-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and the SDC of each mode of a level, read back by `make BLOCK-handoff-check` (doc/integration.rst) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of both, and the project's own checks (doc/own_checks.rst) |
| `make power-breakdown` | the workload power of each level by row, from its sign-off run (scripts/power_breakdown.py; the rows must add up to the sign-off's figure) |
