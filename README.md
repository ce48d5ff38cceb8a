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

The routed top (247.48 um square) of release 1.2, drawn by scripts/layout_picture.tcl with the power grid
hidden: slices 0 to 3 in the south row and 4 to 7 in the north row, each with its 256x64 SRAM (yellow) and 256x32
SRAM (magenta), the south and north strips and the middle channel between the rows. The fill and spill pins are on
the south edge, the fetch pins on the north edge, the APB, TAP and test pins on the west edge. The slice alone is in
doc/images/pdu_slice_layout.png.

## Targets and results

Release 1.2 is revision 2 of the block (CTRL.FWD_DIS, PDU_ID 0x50445502, IDCODE 32'h2C0D0001) and the commit that
adds this text, with the layout and flow of commit 80b4590. The change went into release 1.1's routed top by the
patch stage, with no new placement, clock tree or route of the whole top; the slices are release 1.1's
(runs/eco-1.rst). The figures come from one uninterrupted `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
80b4590 (100 minutes), which rebuilt both levels from RTL to GDS (the top's base from release 1.1's RTL, then the
patch), ran the whole sign-off of both and the own checks (slice-signoff-6, top-signoff-8 and own-1.2 in runs/runs.csv, recorded in
runs/signoff.csv), and from `signoff run --release` at both levels on the same build. Figures that involve the SRAMs
rest on their typical-only timing views and are estimates.

| target | specification | measured (release 1.1) | status |
|---|---|---|---|
| core clock, setup and hold, four modes, SS, TT and FF, 5% OCV, slice | 943.4 ps | setup +23.6 ps, hold +23.0 ps (unchanged) | met |
| core clock, top (slices by their timing views) | 943.4 ps | setup 0.0 ps at a lockup latch that borrows; over flops, macros and ports +16.7 ps (+20.4), at u_arbiter.fill_ready_copy, capture mode, SS; hold +1.9 ps at FF (+1.9) | met |
| flat timing across the hierarchy, four modes, SS and FF | 943.4 ps | setup met in every mode (0.0 ps at the borrowing lockup latch), hold +0.44 ps at FF (+0.44), in the open timer; 708 drivers without parasitics, all of no load (2 unread inputs, 706 spare adder outputs) | met |
| port skew at the port registers, top | 47.2 ps | 45.0 ps at FF (45.1), 31.1 ps at SS (30.8) | met |
| throughput | 1 line per cycle | 1.000 (bench workload run, FWD_DIS = 0) | met |
| fill to marks on the fetch port, FWD_DIS = 0 | 10 cycles at most | 10 (bench) | met |
| fill to marks on the fetch port, FWD_DIS = 1 | 12 cycles (specification, section Latency; outside the 10-cycle limit, a fallback) | 12 (bench FIGURE fill_to_marks_cycles_fwd_dis) | met |
| functional patch, top | ports, pins, pin order, outline, placement and clock tree of release 1.1 kept | frozen check passes: 92 cells added, 16 removed (listed), 0 resized, 0 moved, 378 nets rerouted, 4 flops added to the tree | met |
| SLVT share | at most 28% of cells | 7.61% (12,239 of 160,814 cells) | met |
| slice outline | 1:2, 54% at the start | 48.87 x 97.74 um, 53.9% | met |
| top outline | square, channels at most 12 um | 247.48 um square, channels 10 and 12 um | met |
| IR drop at 1.25 times the workload power, both levels | 3% per rail | VDD 1.42%, VSS 1.42% (top 0.86% + slice 0.28%, times 1.25); the top alone 0.86% against its 1.9% share (0.86%) | met |
| scan chains | 8, lengths within 5% | 8 chains of 2,845 to 2,857 flops, 0.42% apart, the four new flops on chains 0 and 1, the synchronizer pair adjacent; lockup latches at every crossing | met |
| scan shift through every chain, final netlists | every chain returns its input | pass (own check) | met |
| BIST on the final netlists | good macros pass, a failing macro is reported | good run and 36 fault runs over all 16 macros, every first-failure record as the fault list gives it; one in-word coupling undetected as specified | met |
| TAP on the final netlist | IEEE 1149.1, MBIST_CTRL and MBIST_STATUS, IDCODE 32'h2C0D0001 | 9 checks pass (IDCODE 32'h2C0D0001 among them), each seen to fail on a wrong expected value | met |
| DRC and LVS, both levels | no error beyond a stock block's | pass (sign-off) | met |
| electrical (slew, capacitance), both levels | Liberty limits | 0 pins over in every mode and corner; top worst 0.273 ns (0.260) at u_fwd_disable_sync.sync_first/D, against 0.32 ns | met |
| global route of the top | no overflow at a 10% reserve | the base's 8 gcells over the reduced capacity by one track, none over their tracks; the patch's route added none; 0 detailed-route violations | open (runs/top-22.rst) |
| placed cells | about 188,000 planned | 160,814 (8 x 15,932 + 33,358), 0.86 of the plan | below plan; see runs/synth-2.rst |
| mutants caught | 85% all, 70% control | slice 96.7% / 100% (100% / 100%), top 100% / 100% | met |
| clock-pin slew, both levels | 60 ps | slice 26.1 ps, top 44.0 ps (33.1) at u_arbiter.window_closes_l2 | met |
| power (workload) | | slice 17.9 mW each, top 157.8 mW with the eight slices (estimates) | recorded |
| landing checks (CI) | about 20 minutes | 14 min 49 s in a dry run of .ci/run on a clean clone of commit 80b4590 | met |

Release 1.1 is built from its own commit: `git checkout 74bb674` and `make signoff` on a clean build folder.

## Status

The block is signed off. Both levels give SIGNOFF PASS in the one `make signoff` run above (the top with the frozen
check against release 1.1's layout, and equiv against the new RTL's synthesis), `signoff run --release` passes at
both levels on the same build, all own checks pass, and signoff/pending is empty. The hand-off views were rebuilt from
the patched layout and read back (handoff-3: every check passes at both levels; the top reads back +18.6 ps setup
at SS, at u_arbiter.fill_ready_copy, and +5.7 ps hold at FF, against +26.6 and +6.5 in release 1.1).

Open:

- The top's global route at a 10% reserve ends with 8 gcells over the reduced capacity by one track each, all with
  free tracks, in release 1.1's layout, which release 1.2 keeps; the patch's incremental route added none.
- Setup over flops fell from +20.4 to +16.7 ps: the worst path is now the L2 ready registers, whose data passes the
  patch's AND gate for the starvation window's L2 hold. The new flop ``u_arbiter.window_closes_l2`` was legalized
  23 um from the centre of its connections, because no site was free nearer, after its clock leaf had been chosen,
  so its clock pin has the top's worst clock slew (44.0 ps against 60). The FWD_DIS crossing wire from
  ``u_apb_regs.fwd_disable_q`` on the west edge to the synchronizer runs 72 um and has the worst data slew (0.273 ns
  against 0.32). All are met. A second round of the patch stage (the clock leaf chosen after legalization, a buffer on the crossing)
  was not run.
- Hold margins are release 1.1's: +1.9 ps at the top and +0.44 ps in flat timing, on the read data from slice 2
  into a spill-buffer entry register. Port skew is 45.0 ps against 47.2 ps.
- With FWD_DIS at 0 a fill of the fetched index inside a starvation window costs the fetch the kept slot (revision 1's
  behaviour, found by the pipeline model, doc/design_review.rst F10), and fills of the fetched index repeated before
  every reissue keep a fetch out with either value of the bit. The specification states both.
- Slice mutant 7 (``address_size_a3[17]`` stuck at 0, an address-size prefix 10 to 13 bytes into an instruction) was
  proved equivalent in both slice runs of release 1.1 and ended as a survivor, not proved, in both of release 1.2,
  with the same slice RTL. An equivalent mutant has no test that catches it, so none was added.
- The bench's test_mode run checks the reset bypass of every domain and that scan_en opens the fetch-response and
  spill-output gates, not what shift loads (the own scan-shift check covers the chains). No drawn mutant fell in the
  FWD_DIS gating; hand-made faults (gating removed, live bit in the window, one-flop synchronizer and others) fail the
  bench. The bench never reaches the edge where an APB write and a clk edge coincide, so the synchronizer's
  old-value branch at C2 is not exercised.

## Building

The project needs the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst
(which gives their versions and the step each one runs), OpenROAD (its timer `sta` times the flat design), Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, rumur for the protocol models, Z3 (`z3`) for the patch stage's proofs,
GNU patch, and the installed sign-off command
`signoff`, which is the project's sign-off. build/ is not part of the checkout; link it to a folder of your own
(for example under /var/cache) before the first build.

| command | what it does |
|---|---|
| `make test` | the landing checks (the test command): model tests, bench, coverage and mutants on RTL, the slice flow to global placement with the floorplan and scan check, equivalence of that netlist with the RTL, early sign-off of both levels |
| `make sim` | every bench run in the simulator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make flow` | both levels to a routed and finished database; the top's is release 1.1's layout with revision 2 patched in (`make conduit_pdu-patch`) |
| `make eco-base-def BASE_DEF=PATH` | compares the top's base layout with a release 1.1 DEF, byte for byte |
| `make pdu_slice-handoff`, `make conduit_pdu-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and the SDC of each mode of a level, read back by `make BLOCK-handoff-check` (doc/integration.rst) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of both, and the project's own checks (doc/own_checks.rst) |
