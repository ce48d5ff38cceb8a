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

The routed top (247.48 um square) of the release run, drawn by scripts/layout_picture.tcl with the power grid
hidden: slices 0 to 3 in the south row and 4 to 7 in the north row, each with its 256x64 SRAM (yellow) and 256x32
SRAM (magenta), the south and north strips and the middle channel between the rows. The fill and spill pins are on
the south edge, the fetch pins on the north edge, the APB, TAP and test pins on the west edge. The slice alone is in
doc/images/pdu_slice_layout.png.

## Targets and results

Release 1.0 is the commit that adds this text, with the layout of commit 9bf92ec. Its figures come from `make signoff` on a clean clone, which rebuilt
both levels from RTL to GDS (see Status for how the run was completed): slice-signoff-4 and top-signoff-6 in runs/runs.csv (runs/signoff.csv holds the top's
recorded figures), and the own checks on those runs' netlists (own-release). Figures that involve the SRAMs rest on
their typical-only timing views and are estimates.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup and hold, four modes, SS, TT and FF, 5% OCV, slice | 943.4 ps | setup +23.6 ps, hold +23.0 ps | met |
| core clock, top (slices by their timing views) | 943.4 ps | setup met in four modes at SS, TT and FF (0.0 ps at a lockup latch that borrows), hold +5.7 ps | met |
| flat timing across the hierarchy, four modes, SS and FF | 943.4 ps | setup met in every mode (0.0 ps at the borrowing lockup latch, flip-flops +38 ps and more in func), hold +5.7 ps at FF, in the open timer | met |
| port skew at the port registers, top | 47.2 ps | 25.6 ps at SS (2,054 port registers) | met |
| throughput | 1 line per cycle | 1.000 (bench workload run) | met |
| fill to marks on the fetch port | 10 cycles at most | 10 (bench) | met |
| SLVT share | at most 28% of cells | 7.6% (12,218 of 159,931 cells) | met |
| slice outline | 1:2, 54% at the start | 48.87 x 97.74 um, 53.9% | met |
| top outline | square, channels at most 12 um | 247.48 um square, channels 10 and 12 um | met |
| IR drop at 1.25 times the workload power, both levels | 3% per rail | VDD 3.64% (top 2.63% + slice 0.28%, times 1.25), VSS 2.62%; the top alone 2.63% against its 1.9% share | open |
| scan chains | 8, lengths within 5% | 8 chains of 2,845 to 2,856 flops, 0.39% apart, lockup latches at every crossing | met |
| scan shift through every chain, final netlists | every chain returns its input | pass (own check) | met |
| BIST on the final netlists | good macros pass, a failing macro is reported | good run and 36 fault runs over all 16 macros, every first-failure record (macro, address, element, background) as the fault list gives it; one in-word coupling undetected as specified | met |
| TAP on the final netlist | IEEE 1149.1, MBIST_CTRL and MBIST_STATUS | 9 checks pass (IDCODE, IR capture, BYPASS, TDO timing, MBIST_CTRL and MBIST_STATUS, TRST in mid-shift), each seen to fail on a wrong expected value | met |
| DRC and LVS, both levels | no error beyond a stock block's | pass (sign-off) | met |
| electrical (slew, capacitance), top | Liberty limits | 2 pins over the slew limit at SS, worst 0.341 ns against 0.32 ns | open |
| placed cells | about 188,000 planned | 159,931 (8 x 15,932 + 32,475), 0.85 of the plan | below plan; see runs/synth-2.rst |
| mutants caught | 85% all, 70% control | slice 100% / 95%, top 100% / 100% | met |
| clock-pin slew, both levels | 60 ps | slice 26.1 ps, top 27.5 ps | met |
| power (workload) | | slice 17.9 mW each, top 158.1 mW with the eight slices (estimates) | recorded |
| landing checks (CI) | about 20 minutes | 19 min 48 s in a dry run on a clean clone, with other runs on the machine | met |

## Status

The block is not signed off. The slice is: slice-signoff-4 gives SIGNOFF PASS, and its release run (signoff
run --release) passes too. The top's whole run, top-signoff-6, gives SIGNOFF FAIL with 27 checks passed, among them
slack in every mode and corner, port skew, clocks, DRC, LVS, crossings, equivalence, gate-level simulation, mutants
and levels. It fails ir and leaves electrical open. All own checks pass but ir_scaled. The top's release run was not
made, because it can only fail while these stay open. The misses stand in signoff/pending with their figures.

Open:

- Top IR drop: VDD drops 2.63% at u_slice0 against the top's share of 1.9% (VSS 1.82%). Since the top's run now
  finds the slice's own run, each slice counts with its 17.9 mW, 143 mW in all, which the earlier runs left out.
  Moving each rail's bumps so that both get 25 over the block brought VSS from 2.93% to 1.82% and took VDD from 1.91%
  to 2.63%. The top's M8 and M9 grid over the slices needs more strength, which was not tried.
- Top electrical: 2 pins over the slew limit at SS (worst 0.341 ns against 0.32 ns) on one net in the middle channel,
  left by the ECO's three rounds (runs/top-14.rst).
- The middle channel routes only without a global-route reserve (790 overflowing gcells with 15%).
- The top's 4,326 hold buffers are mostly on the fill registers behind the L2 ports, whose minimum input delay of
  0 ps faces about 390 ps of clock insertion.
- The bench's test_mode run checks the reset bypass of every domain and that scan_en opens the fetch-response and
  spill-output gates, not what shift loads (the own scan-shift check covers the chains). The slice's control
  mutants stand at 19 of 20: survivor 97 (a BIST read turned into a write) is not caught by the RTL bench, while the
  memory test on the netlists gives every March read element a fault that it detects first.

How the release run was made: `make signoff` on a clean clone of commit 8f181d1 built both levels from RTL to GDS
and ran slice-signoff-4. The top's run (top-signoff-4) stopped because make had not built the slice's typical view,
which commit 0ecb98e fixed. On the same build (nothing was rebuilt) `make signoff-conduit_pdu` and `make own-checks`
then ran at that commit (top-signoff-5), and after the bump change of commit 9bf92ec the top's whole run was repeated
with --record (top-signoff-6) and ir_scaled read from it. RTL freeze is at commit 8af4bae (runs/rtl-freeze.rst).


## Building

The project needs the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst
(which gives their versions and the step each one runs), OpenROAD (its timer `sta` times the flat design), Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, rumur for the protocol models, and the installed sign-off command
`signoff`, which is the project's sign-off. build/ is not part of the checkout; link it to a folder of your own
(for example under /var/cache) before the first build.

| command | what it does |
|---|---|
| `make test` | the landing checks (the test command): model tests, bench, coverage and mutants on RTL, the slice flow to global placement with the floorplan and scan check, equivalence of that netlist with the RTL, early sign-off of both levels |
| `make sim` | every bench run in the simulator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make flow` | both levels to a routed and finished database |
| `make pdu_slice-handoff`, `make conduit_pdu-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and the SDC of each mode of a level, read back by `make BLOCK-handoff-check` (doc/integration.rst) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of both, and the project's own checks (doc/own_checks.rst) |
