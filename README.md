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

The routed top (247.48 um square) of release 1.4, drawn by scripts/layout_picture.tcl with the power grid
hidden: slices 0 to 3 in the south row and 4 to 7 in the north row, each with its 256x64 SRAM (yellow) and 256x32
SRAM (magenta), the south and north strips and the middle channel between the rows, and the top's spare-cell
clusters in cyan, with the five spares that revision 3 uses in red and named. The fill and spill pins are on the
south edge, the fetch pins on the north edge, the APB, TAP and test pins on the west edge. The slice alone, with its
own clusters, is in doc/images/pdu_slice_layout.png.

## Targets and results

Release 1.4 is revision 3 of the block (every retry counts toward starvation and every window keeps the L2 out,
PDU_ID 0x50445503, IDCODE 32'h3C0D0001), made in the metal layers of release 1.3's top by the patch stage, on spare
cells: no cell of either level is added, removed, moved or resized (runs/eco-2.rst). It is the commit that adds this
text, with the layout and flow of commit b0be838. The figures come from one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of b0be838 (109 minutes), which built release 1.3's layouts again
from its RTL, byte for byte, patched the top, and ran the whole sign-off of both levels and the own checks
(slice-signoff-8, top-signoff-10 and own-1.4 in runs/runs.csv, recorded in runs/signoff.csv), and from `signoff run
--release` at both levels on the same build. Figures that involve the SRAMs rest on their typical-only timing views
and are estimates. The release 1.3 column holds that release's figures (slice-signoff-7, top-signoff-9 and own-1.3).

| target | specification | release 1.4 | release 1.3 | status |
|---|---|---|---|---|
| retries of one fetch before it is served | bounded, whatever the L2 offers, either FWD_DIS (specification, section Array slots and ordering) | at most 8, for a fetch presented again by Q+9 after each retry and held, while it is the core's only fetch outstanding | unbounded where the L2 fills the fetched index before every reissue | met for one fetch outstanding; no bound with several (doc/design_review.rst G1) |
| core clock, setup and hold, four modes, SS, TT and FF, 5% OCV, slice | 943.4 ps | setup +14.1 ps at the output rd_marks[24], SS; hold +22.5 ps at FF (the same layout) | the same | met |
| core clock, top (slices by their timing views) | 943.4 ps | setup 0.0 ps at a lockup latch that borrows; over flops, macros and ports +15.0 ps at u_fill_stage.fill_check[33], capture mode, SS; hold +6.3 ps at FF | the same | met; setup over flops below release 1.1's +20.4 (Status) |
| flat timing across the hierarchy, four modes, SS and FF | 943.4 ps | setup met in every mode (0.0 ps at the borrowing lockup latch); hold +0.08 ps at FF, at u_fill_stage.fill_data[171], in the open timer | hold -0.28 ps at FF (2 endpoints) | met |
| port skew at the port registers, top | 47.2 ps | 30.3 ps at FF, 31.5 ps at SS | the same | met |
| throughput | 1 line per cycle | 1.000 (bench workload run, FWD_DIS = 0, no window) | 1.000 | met |
| fill to marks on the fetch port, FWD_DIS = 0 | 10 cycles at most | 10 (bench) | 10 | met |
| fill to marks on the fetch port, FWD_DIS = 1 | 12 cycles (specification, section Latency; a fallback) | 12 (bench) | 12 | met |
| metal-only change | base layers, pins, pin order and outline of release 1.3 (sign-off's frozen check) | cells added, removed, resized, moved 0, 0, 0, 0; 32 nets rerouted (the sign-off's count; the stage routed 26 again); the slice's DEF and GDS equal release 1.3's | | met |
| spares used and left, top | a spare of each new gate's function within reach; 1 to 3% left, every logic cell within 40 um | 5 used (AND2, NAND2, OR2 at 13.5 to 15.5 um, two buffers at 1.1 and 5.0 um), 6 cells freed; 775 left, 2.19%, 35.2 um at most | 774, 2.18%, 35.2 um | met |
| spare cells, slice | 1 to 3% of the cells, every logic cell within 20 um | 13 clusters, 234 cells, 1.44%; 14.9 um at most; none used | the same | met |
| top pins | release 1.2's names, layers, shapes and order | equal (own check top_pins, 2,142 pins) | equal | met |
| global route of the top | no gcell over the capacity less a 10% reserve | the base's 9 gcells over the reduced capacity, 1 of them over its tracks; the patch's route adds none; 0 detailed-route violations | 9, 1 over its tracks | open (runs/top-37.rst) |
| SLVT share | at most 28% of cells | 7.29% | 7.29% | met |
| slice outline | 1:2, 54% at the start | 48.87 x 97.74 um, 53.9% | the same | met |
| top outline | square, channels at most 12 um | 247.48 um square, channels 10 and 12 um | the same | met |
| IR drop at 1.25 times the workload power, both levels | 3% per rail | VDD 1.42%, VSS 1.42% (top 0.86% + slice 0.28%, times 1.25) | VDD 1.42%, VSS 1.42% | met |
| scan chains | 8, lengths within 5% | 8 chains of 2,846 to 2,857 flops, 0.39% apart, unchanged; window_closes_l2 stays on its chain with its data input tied low | the same | met |
| scan shift through every chain, final netlists | every chain returns its input | pass (own check, 8 chains, window_closes_l2 in its place on its chain) | pass | met |
| BIST on the final netlists | good macros pass, a failing macro is reported | good run and 36 fault runs over all 16 macros pass | good run and 36 fault runs pass | met |
| TAP on the final netlist | IEEE 1149.1, MBIST_CTRL and MBIST_STATUS, IDCODE 32'h3C0D0001 | 9 checks pass (IDCODE 32'h3C0D0001 among them), each seen to fail on a wrong expected value | 9 checks pass (IDCODE 32'h2C0D0001) | met |
| DRC and LVS, both levels | no error beyond a stock block's | pass (sign-off) | pass | met |
| electrical (slew, capacitance), both levels | Liberty limits | 0 pins over in every mode and corner; no pin of the top over 0.236 ns | the same | met |
| clock-pin slew, both levels | 60 ps | slice 26.7 ps, top 28.4 ps | the same | met |
| placed cells | about 188,000 planned | 165,017, as release 1.3 | 165,017 | below plan; see runs/synth-2.rst |
| mutants caught | 85% all, 70% control | slice 96.7% / 100% (mutant 8 survives, mutant 7 proved equivalent in this run), top 100% / 100%; the top's sign-off also plants revision 2's counter and window in copies, and the bench fails on each | slice 93.3% / 100%, top 100% / 100% | met |
| power (workload), spares included | | slice 17.9 mW each, top 157.9 mW with the eight slices (estimates) | slice 17.9 mW each, top 157.9 mW | recorded |
| landing checks (CI) | about 20 minutes | 34 min 27 s in a dry run of .ci/run on a clean clone of commit b0be838, beside the release run | 25 min 11 s | above the 20 minutes, within CI's limit |

Release 1.3 is built from its own commit: `git checkout 2c5dbf6` and `make signoff` on a clean build folder. Release
1.2 is built from 15f79de and release 1.1 from 74bb674 in the same way.

## Status

The block is signed off. Both levels give SIGNOFF PASS in the one `make signoff` run above, with the top's frozen
check of base layers, pins, pin order and outline and its equivalence with the synthesis of revision 3's RTL,
`signoff run --release` passes at both levels on the same build, every own check passes, and signoff/pending is
empty. The own cell count of that run read the top's base database, because its list of stages ended at the ECO;
the patched database has the same cells (the frozen check), and after the fix (commit 16dc49b) the count on the same
build reads 9_patch and gives the same 165,017. The hand-off views were rebuilt from the patched layout and read back
(handoff-5: 87 checks pass at each level; the top reads back +17.2 ps setup at SS, at u_fill_stage.fill_check[33],
and +6.3 ps hold at FF, as in release 1.3; the slice +12.1 and +22.8 ps, unchanged), and the hand-off carries
conduit_pdu_spare_use.txt with the spares in use.

Revision 3 closes the open items of release 1.3 on the fetch rule and on flat timing. F10 of doc/design_review.rst is
closed: with every retry counted and every window keeping the L2 out, the fetch after a window is read from the array
with either value of FWD_DIS (pipeline model, the bench runs retry_fills and window_fills, each seen to fail on
revision 2's RTL), and doc/integration.rst drops the condition on the L2. The flat hold miss is closed by spare
buffers at the two A0 registers of its endpoints, whose clock leaf lies 50 ps after the port budget's reference.

Open:

- Top setup over flops, macros and ports stays +15.0 ps, below release 1.1's +20.4. The path from l2_fill_check[33]
  passes four hold buffers, and taking one out gave +73.6 ps in the flow's timer, but flat timing reads these A0
  input paths about 27 ps closer to hold than the top's timing does, so none of the about 47 inputs under +20.4 ps has a
  surplus hold buffer; that edit was dropped (runs/eco-2.rst). Flat hold is met by +0.08 ps at FF at
  u_fill_stage.fill_data[171], which no spare buffer within reach could take without missing its setup.
- With several fetches outstanding the block gives no bound on the retries of one of them (doc/design_review.rst G1):
  the kept slot serves whichever fetch the core presents at Q+9. The specification states the core rule that gives
  the bound. No bench run or model case has two fetches outstanding while one retries, and the limit of 8 is checked
  in directed runs, the Murphi model at a limit of 4 (G5). BIST started inside a window is not run (G3).
- The top's global route at a 10% reserve ends with release 1.3's 9 gcells over the reduced capacity, 1 of them over
  its tracks, where none is required. The patch adds none, and the detailed route leaves no violation. Their causes
  and the placement draws are in runs/top-37.rst.
- Slice mutant 7 (`address_size_a3[17]` stuck at 0) is proved equivalent only where its proof finishes inside the
  20 s of processor time that the sign-off's mutation check gives it, so its verdict follows the machine's load and
  not the sources (runs/mutants-slice.rst). The check takes no setting from the project that changes that limit. No
  pending row stands for it, because the check passes.
- The bench reaches both values at C2 of a FWD_DIS change only in the project's own RTL runs (`make sim`, `make
  sim-c2`), through a simulation-only choice in the synchronizer wrapper; the sign-off's bench builds the RTL without
  it and sees only the new value there. The bench's test_mode run checks the reset bypass of every domain and that
  scan_en opens the fetch-response and spill-output gates, not what shift loads (the own scan-shift check covers the
  chains). The sign-off's drawn mutants fell in the changed logic once (l2_evict_valid in the L2 ready term, caught);
  the two planted faults cover the counter and the window.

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
| `make conduit_pdu-patch` | the patch stage, which puts revision 3 (eco/retry_bound.patch) into release 1.3's routed top in the metal layers, on spare cells (runs/eco-2.rst) |
| `make eco-base-def BASE_DEF=PATH` | compares the top's routed DEF with a release build's, byte for byte, the base check of a patch |
| `make slice-same BASE_BUILD=PATH` | compares the slice's DEF (byte for byte) and GDS (record for record, dates apart) with a release build's |
| `make pdu_slice-handoff`, `make conduit_pdu-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and the SDC of each mode of a level, read back by `make BLOCK-handoff-check` (doc/integration.rst) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of both, and the project's own checks (doc/own_checks.rst) |
