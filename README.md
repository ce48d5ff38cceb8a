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

The routed top (247.48 um square) of release 1.3, drawn by scripts/layout_picture.tcl with the power grid
hidden: slices 0 to 3 in the south row and 4 to 7 in the north row, each with its 256x64 SRAM (yellow) and 256x32
SRAM (magenta), the south and north strips and the middle channel between the rows, and the top's spare-cell
clusters in cyan. The fill and spill pins are on the south edge, the fetch pins on the north edge, the APB, TAP and
test pins on the west edge. The slice alone, with its own clusters, is in doc/images/pdu_slice_layout.png.

## Targets and results

Release 1.3 is revision 2 of the block (CTRL.FWD_DIS, PDU_ID 0x50445502, IDCODE 32'h2C0D0001), as release 1.2 was,
laid out again from its RTL at both levels with spare cells for a later change in the metal layers alone. It is the
commit that adds this text, with the layout and flow of commit bc33f05. The top keeps release 1.2's pins, pin order
and outline (runs/top-37.rst). The figures come from one uninterrupted `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of bc33f05 (113 minutes, with the slice's release run beside the top's sign-off), which built both levels from RTL to GDS, ran the whole sign-off of both
and the own checks (slice-signoff-7, top-signoff-9 and own-1.3 in runs/runs.csv, recorded in runs/signoff.csv), and
from `signoff run --release` at both levels on the same build. Figures that involve the SRAMs rest on their
typical-only timing views and are estimates. The release 1.2 column holds that release's figures (slice-signoff-6,
top-signoff-8 and own-1.2), with release 1.1's in parentheses where release 1.2 had kept its layout.

| target | specification | release 1.3 | release 1.2 | status |
|---|---|---|---|---|
| core clock, setup and hold, four modes, SS, TT and FF, 5% OCV, slice | 943.4 ps | setup +14.1 ps at the output rd_marks[24], SS; hold +22.5 ps at FF | setup +23.6 ps, hold +23.0 ps | met; setup and hold below release 1.2 (Status) |
| core clock, top (slices by their timing views) | 943.4 ps | setup 0.0 ps at a lockup latch that borrows; over flops, macros and ports +15.0 ps, at u_fill_stage.fill_check[33], capture mode, SS; hold +6.3 ps at FF | setup 0.0 ps at a borrowing lockup latch; over flops, macros and ports +16.7 ps (+20.4); hold +1.9 ps at FF | met; setup over flops below releases 1.1 and 1.2 (Status) |
| flat timing across the hierarchy, four modes, SS and FF | 943.4 ps | setup met in every mode (0.0 ps at the borrowing lockup latch); hold -0.28 ps at FF in func, capture and mbist, from the input l2_fill_data[366] to u_fill_stage.fill_data[366] (2 endpoints, -0.35 ps in all), in the open timer; 3,189 drivers without parasitics, all of no load (2,499 open spare outputs) | setup met, hold +0.44 ps at FF, in the open timer | not met (Status) |
| port skew at the port registers, top | 47.2 ps | 30.3 ps at FF, 31.5 ps at SS | 45.0 ps at FF, 31.1 ps at SS | met; at SS 0.4 ps above release 1.2 |
| throughput | 1 line per cycle | 1.000 (bench workload run, FWD_DIS = 0) | 1.000 | met |
| fill to marks on the fetch port, FWD_DIS = 0 | 10 cycles at most | 10 (bench) | 10 | met |
| fill to marks on the fetch port, FWD_DIS = 1 | 12 cycles (specification, section Latency; outside the 10-cycle limit, a fallback) | 12 (bench) | 12 | met |
| spare cells, slice | 1 to 3% of the cells, every logic cell within 20 um (floorplan document, section Spare cells) | 13 clusters, 234 cells, 1.44%; 14.9 um at most | none | met |
| spare cells, top | 1 to 3% of the cells, every logic cell within 40 um, clusters at the arbiter | 43 clusters (2 at the arbiter), 774 cells, 2.18%; 35.2 um at most | none | met |
| top pins | release 1.2's names, layers, shapes and order | equal (own check top_pins, 2,142 pins) | | met |
| global route of the top | no gcell over the capacity less a 10% reserve | 9 gcells over the reduced capacity, 1 of them over its tracks (at the upper west corner of u_slice0); 0 detailed-route violations | 8 over the reduced capacity, none over their tracks | open (runs/top-37.rst) |
| SLVT share | at most 28% of cells | 7.29% (12,029 of 165,017 cells) | 7.61% | met |
| slice outline | 1:2, 54% at the start | 48.87 x 97.74 um, 53.9% | the same | met |
| top outline | square, channels at most 12 um | 247.48 um square, channels 10 and 12 um | the same | met |
| IR drop at 1.25 times the workload power, both levels | 3% per rail | VDD 1.42%, VSS 1.42% (top 0.86% + slice 0.28%, times 1.25), the spares included | 1.42% per rail | met |
| scan chains | 8, lengths within 5% | 8 chains of 2,846 to 2,857 flops, 0.39% apart, the synchronizer pairs adjacent, lockup latches at every crossing; the 294 spare flops on no chain | 2,845 to 2,857 flops, 0.42% apart | met |
| scan shift through every chain, final netlists | every chain returns its input | pass (own check, rerun after its fix, Status) | pass | met |
| BIST on the final netlists | good macros pass, a failing macro is reported | good run and 36 fault runs over all 16 macros, every first-failure record as the fault list gives it | good run and 36 fault runs pass | met |
| TAP on the final netlist | IEEE 1149.1, MBIST_CTRL and MBIST_STATUS, IDCODE 32'h2C0D0001 | 9 checks pass (IDCODE 32'h2C0D0001 among them), each seen to fail on a wrong expected value | 9 checks pass | met |
| DRC and LVS, both levels | no error beyond a stock block's | pass (sign-off), with the spares in place | pass | met |
| electrical (slew, capacitance), both levels | Liberty limits | 0 pins over in every mode and corner; no pin of the top over 0.236 ns (least slack at the slice input u_slice5/fill_data[52]) | 0 pins over; top worst 0.273 ns (0.260) | met |
| clock-pin slew, both levels | 60 ps | slice 26.7 ps, top 28.4 ps | slice 26.1 ps, top 44.0 ps (33.1) | met |
| placed cells | about 188,000 planned | 165,017 (8 x 16,199 + 35,425, with 2,646 spares), 0.88 of the plan | 160,814 | below plan; see runs/synth-2.rst |
| mutants caught | 85% all, 70% control | slice 93.3% / 100% (mutants 7 and 8 survive), top 100% / 100% | slice 96.7% / 100%, top 100% / 100% | met |
| power (workload), spares included | | slice 17.9 mW each, top 157.9 mW with the eight slices (estimates) | slice 17.9 mW, top 157.8 mW | recorded |
| landing checks (CI) | about 20 minutes | 25 min 11 s in a dry run of .ci/run on a clean clone of commit 0a0083d, beside the top's release run (31 min 7 s on 65aa4c7) | 14 min 49 s | above the 20 minutes, within CI's limit |

Release 1.2 is built from its own commit: `git checkout 15f79de` and `make signoff` on a clean build folder. Release
1.1 is built from 74bb674 in the same way.

## Status

The block is signed off. Both levels give SIGNOFF PASS in the one `make signoff` run above, `signoff run --release`
passes at both levels on the same build, and signoff/pending is empty. The top's [frozen] section of release 1.2 is
gone, since the placement is new. In that run every own check passed but two, which failed on the spare cells:
flat timing's script stopped on the spares' open outputs, which have no net, and the scan-shift comparison on a spare
flop's clock, which is tied low. Both scripts were fixed (commit 5d5fd14) and run again on the same build: scan_shift
passes, and flat_timing now times the design and fails on a hold miss of 0.28 ps (Open below). So one own check
fails, and the block is signed off by the sign-off command with that miss listed. The clone was brought forward to commit 391d085 before its own checks started, which
makes the top's abstract a prerequisite of top_pins (make signoff never wrote it), and to 7647063 for the reruns and
the hand-off views, which also lets the hand-off read-back note the spare flops as unclocked. None of these commits
changes what the flow or the sign-off reads. The hand-off views were rebuilt from the release layout and read back
(handoff-4: every check passes at both levels; the top reads back +17.2 ps setup at SS, at u_fill_stage.fill_check[33], and +6.3 ps hold at FF, against +18.6 and +5.7 in release 1.2; the slice +12.1 and +22.8 ps, against +22.5 and +23.9).

Open:

- Flat timing across the hierarchy misses hold by 0.28 ps at FF in func, capture and mbist: the input
  `l2_fill_data[366]` reaches `u_fill_stage.fill_data[366]` through its port buffer and two hold buffers, and the
  register's clock arrives 50.8 ps after the port budget's reference register in the open timer (263.7 against
  212.9 ps). The top's sign-off, which times the slices by their views, gives hold +6.3 ps over the whole top. One
  more hold buffer on that input by ECO would close it; it was found after the release run, and no run was left to
  make and sign off that change.
- The top's global route at a 10% reserve ends with 9 gcells over the reduced capacity, 1 of them over its tracks,
  where none is required. They are the gcells at the upper corners of u_slice0, which lie mostly over the slice, a
  column at the mouth of the second vertical channel, where the repeaters of long slice-pin nets turn into the middle
  channel, and the fetch response's output logic in the north strip. The count moves by ten and more between
  placement draws of the same settings (runs/top-37.rst); the detailed route leaves no violation.
- Top setup over flops, macros and ports is +15.0 ps, below release 1.1's +20.4 and release 1.2's +16.7: the L2 input
  l2_fill_check[33] carries four hold buffers for hold at FF, whose register is clocked 50 ps after the port budget's
  reference register there. Slice setup is +14.1 ps (+23.6) at the output rd_marks[24], an SDFHx1 that the flow's
  repair, which stops at 5 ps in its own timer, did not upsize; slice hold is +22.5 ps (+23.0); port skew at SS is
  31.5 ps (31.1), while at FF it fell from 45.0 to 30.3 ps. Top hold (+6.3 ps), clock-pin slew (28.4 ps) and data
  slew (0.236 ns) are better than in both earlier releases. All are met.
- Slice mutant 7 (`address_size_a3[17]` stuck at 0) is proved equivalent only where its proof finishes inside the
  20 s of processor time that the sign-off's mutation check gives it, so its verdict follows the machine's load and
  not the sources (runs/mutants-slice.rst). It and mutant 8 (a clock gate's test enable) survived in the release run
  (slice 93.3% against the bar of 85%). The check takes no setting from the project that changes that limit, and its
  `patience` setting did not raise it as the command's help says, so no setting pins the verdict. No pending row
  stands for it, because the check passes.
- With FWD_DIS at 0 a fill of the fetched index inside a starvation window costs the fetch the kept slot, and fills
  of the fetched index repeated before every reissue keep a fetch out with either value of the bit (doc/design_review.rst
  F10). The specification states both, and doc/integration.rst gives it as a condition on the L2 until a fix in the
  metal layers, for which the spares are placed.
- The bench reaches both values at C2 of a FWD_DIS change only in the project's own RTL runs (`make sim`, `make
  sim-c2`), through a simulation-only choice in the synchronizer wrapper; the sign-off's bench builds the RTL without
  it and sees only the new value there. The bench's test_mode run checks the reset bypass of every domain and that
  scan_en opens the fetch-response and spill-output gates, not what shift loads (the own scan-shift check covers the
  chains). No drawn mutant fell in the FWD_DIS gating; hand-made faults fail the bench.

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
| `make conduit_pdu-patch` | the patch stage, which puts a functional change from eco/ into the routed top without new placement (runs/eco-1.rst); it still holds revision 2's patch against release 1.1's RTL, which the next change replaces with its own against this release |
| `make eco-base-def BASE_DEF=PATH` | compares the top's routed DEF with a release build's, byte for byte, the base check of a patch |
| `make pdu_slice-handoff`, `make conduit_pdu-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and the SDC of each mode of a level, read back by `make BLOCK-handoff-check` (doc/integration.rst) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of both, and the project's own checks (doc/own_checks.rst) |
