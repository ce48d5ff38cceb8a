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

The routed top (247.48 um square) of release 1.1, drawn by scripts/layout_picture.tcl with the power grid
hidden: slices 0 to 3 in the south row and 4 to 7 in the north row, each with its 256x64 SRAM (yellow) and 256x32
SRAM (magenta), the south and north strips and the middle channel between the rows. The fill and spill pins are on
the south edge, the fetch pins on the north edge, the APB, TAP and test pins on the west edge. The slice alone is in
doc/images/pdu_slice_layout.png.

## Targets and results

Release 1.1 is the commit that adds this text, with the layout and flow of commit de4a595. Its figures come from one
uninterrupted `make signoff` on a clean clone of de4a595, which rebuilt both levels from RTL to GDS and ran the whole
sign-off of both and the own checks (slice-signoff-5, top-signoff-7 and own-1.1 in runs/runs.csv, recorded in
runs/signoff.csv; runs/top-signoff-7.rst). Figures that involve the SRAMs rest on their typical-only timing views and
are estimates.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup and hold, four modes, SS, TT and FF, 5% OCV, slice | 943.4 ps | setup +23.6 ps, hold +23.0 ps | met |
| core clock, top (slices by their timing views) | 943.4 ps | setup met in four modes at SS, TT and FF (0.0 ps at a lockup latch that borrows), hold +1.9 ps at FF | met |
| flat timing across the hierarchy, four modes, SS and FF | 943.4 ps | setup met in every mode (0.0 ps at the borrowing lockup latch), hold +0.44 ps at FF, in the open timer | met |
| port skew at the port registers, top | 47.2 ps | 45.1 ps at FF, 30.8 ps at SS (2,054 port registers) | met |
| throughput | 1 line per cycle | 1.000 (bench workload run) | met |
| fill to marks on the fetch port | 10 cycles at most | 10 (bench) | met |
| SLVT share | at most 28% of cells | 7.60% (12,213 of 160,738 cells) | met |
| slice outline | 1:2, 54% at the start | 48.87 x 97.74 um, 53.9% | met |
| top outline | square, channels at most 12 um | 247.48 um square, channels 10 and 12 um | met |
| IR drop at 1.25 times the workload power, both levels | 3% per rail | VDD 1.42%, VSS 1.42% (top 0.86% + slice 0.28%, times 1.25); the top alone 0.86% against its 1.9% share | met |
| scan chains | 8, lengths within 5% | 8 chains of 2,845 to 2,857 flops, 0.42% apart, lockup latches at every crossing | met |
| scan shift through every chain, final netlists | every chain returns its input | pass (own check) | met |
| BIST on the final netlists | good macros pass, a failing macro is reported | good run and 36 fault runs over all 16 macros, every first-failure record (macro, address, element, background) as the fault list gives it; one in-word coupling undetected as specified | met |
| TAP on the final netlist | IEEE 1149.1, MBIST_CTRL and MBIST_STATUS | 9 checks pass (IDCODE, IR capture, BYPASS, TDO timing, MBIST_CTRL and MBIST_STATUS, TRST in mid-shift), each seen to fail on a wrong expected value | met |
| DRC and LVS, both levels | no error beyond a stock block's | pass (sign-off) | met |
| electrical (slew, capacitance), both levels | Liberty limits | 0 pins over in every mode and corner; top worst 0.260 ns against 0.32 ns | met |
| global route of the top | no overflow at a 10% reserve | 8 gcells over the reduced capacity by one track, none over their tracks; 0 detailed-route violations | open (runs/top-22.rst) |
| placed cells | about 188,000 planned | 160,738 (8 x 15,932 + 33,282), 0.85 of the plan | below plan; see runs/synth-2.rst |
| mutants caught | 85% all, 70% control | slice 100% / 100%, top 100% / 100% | met |
| clock-pin slew, both levels | 60 ps | slice 26.1 ps, top 33.1 ps | met |
| power (workload) | | slice 17.9 mW each, top 157.8 mW with the eight slices (estimates) | recorded |
| landing checks (CI) | about 20 minutes | 15 min 55 s in a dry run of .ci/run on a clean clone of commit 0806884, with the top's release run on the machine | met |

## Status

The block is signed off. Both levels give SIGNOFF PASS in the one `make signoff` run above, and `signoff run
--release` passes at both levels on the same build. All own checks pass, and signoff/pending is empty.

Open:

- The top's global route at a 10% reserve ends with 8 gcells over the reduced capacity by one track each, all with
  free tracks. Fifteen placements were tried (runs/top-22.rst); the last steps move by tens of tracks from one
  placement to the next. The route stage stops only on a gcell over its tracks.
- Hold margins fell: +1.9 ps at the top and +0.44 ps in flat timing (release 1.0: +5.7 ps in both), on the read
  data from slice 2 into a spill-buffer entry register that the placement padding moved. Port skew rose to 45.1 ps
  against 47.2 ps on the same registers. Both are met.
- The top's 4,421 hold buffers (4,326 in release 1.0) are mostly on the fill registers behind the L2 ports, whose
  minimum input delay of 0 ps faces about 390 ps of clock insertion, on the spill buffer, and on output ports whose
  registers are clocked before the reference register of their budgets (runs/top-22.rst).
- The bench's test_mode run checks the reset bypass of every domain and that scan_en opens the fetch-response and
  spill-output gates, not what shift loads (the own scan-shift check covers the chains). The slice's mutant 8 (a clock
  gate's test enable stuck at 1) is set aside by the sign-off's rule in this run and survived the RTL bench when
  it was drawn before (runs/mutants-slice.rst).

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
