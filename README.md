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

The routed top (247.48 um square) of release 1.6, drawn by scripts/layout_picture.tcl with the power grid
hidden: slices 0 to 3 in the south row and 4 to 7 in the north row, each with its 256x64 SRAM (yellow) and 256x32
SRAM (magenta), the south and north strips and the middle channel between the rows, and the top's spare-cell
clusters in cyan. The fill and spill pins are on the south edge, the fetch pins on the north edge, the APB, TAP and
test pins on the west edge. The slice alone, with its own clusters, is in doc/images/pdu_slice_layout.png.

## Targets and results

Release 1.6 is revision 3 of the block (PDU_ID 0x50445503, IDCODE 32'h3C0D0001) laid out again at both levels from
its RTL, with the flow's timing correlated with the sign-off and the top's clock offsets designed out of its tree
(runs/margin-1.rst). It is the commit that adds this text, with the layout and flow of commit 796a4cd. The figures
come from one uninterrupted `make signoff SIGNOFF_FLAGS=--record` on a clean clone of 796a4cd (91 minutes), which built
both levels from RTL, ran the whole sign-off of both, the lock among its checks, and the own checks
(slice-signoff-10, top-signoff-12 and own-1.6 in runs/runs.csv, recorded in runs/signoff.csv), and from
`signoff run --release` at both levels on the same build (slice: 29 checks pass; top: see Status). Figures that involve the SRAMs rest on their
typical-only timing views and abstract power and are estimates. The release 1.5 column holds that release's figures
(slice-signoff-9, top-signoff-11 and own-1.5).

| target | specification | release 1.6 | release 1.5 | status |
|---|---|---|---|---|
| workload power, top with its eight slices, SS | at most release 1.5's 145.1 mW | 143.8 mW; each slice 16.42 mW; the top's own cells 12.51 mW | 145.1 mW; slice 16.46; top's own 13.42 | met |
| retries of one fetch before it is served | bounded, whatever the L2 offers, either FWD_DIS (specification, section Array slots and ordering) | at most 8, for a fetch presented again by Q+9 after each retry and held, while it is the core's only fetch outstanding | the same | met for one fetch outstanding; no bound with several (doc/design_review.rst G1) |
| core clock, setup and hold, four modes, SS, TT and FF, 5% OCV, slice | 943.4 ps; setup no worse than +24.3 ps | setup +26.2 ps at SS; hold +10.0 ps at FF | setup +24.3 ps; hold +10.4 ps | met |
| core clock, top (slices by their timing views) | 943.4 ps; setup over flops, macros and ports at least +20.4 ps | setup 0.0 ps at a lockup latch that borrows; over flops, macros and ports +22.9 ps at u_fill_stage.fill_index[3], capture, SS; hold +8.4 ps at FF | 0.0 ps; +6.1 ps over flops; hold +9.4 ps | met |
| flat timing across the hierarchy, four modes, SS and FF | 943.4 ps; hold at least 0 and no worse than +9.44 ps | setup met in every mode (0.0 ps at the borrowing lockup latch); hold -0.66 ps at FF at u_arbiter.evict_ready_inverse/D, +4.99 ps in shift at FF, every other item met | setup met; hold +9.44 ps at FF | missed: hold 0.66 ps short at one endpoint (Status) |
| flow's timer against the sign-off (make timing-correlation) | 95% of the 200 worst setup (SS) and hold (FF) endpoints of each mode within 5 ps | top 100% in every mode and kind but setup in scan shift (83.5%); slice 98.5% or more; largest optimistic difference +2.5 ps (margin-1-corr-16) | top setup 0.5% (shift 45%), largest +24.7 ps; slice setup 1.5% | met but the top's setup in scan shift (Status) |
| port skew at the port registers, top | at most release 1.4's 31.5 ps (limit 47.2 ps) | 46.2 ps | 40.7 ps | within the limit; release 1.4's 31.5 ps missed (Status) |
| hold buffers | top at most 2,392, slice's on scan inputs at most 449 | top 2,388 (575 on scan inputs); slice 983 each (166 on scan inputs) | top 4,784 (797); slice 1,841 (898) | met |
| top clock tree flavour | the plan's LVT buffers | 790 tree buffers, all LVT | 571 of 762 SLVT | met |
| throughput | 1 line per cycle | 1.000 (bench workload run, FWD_DIS = 0, no window) | 1.000 | met |
| fill to marks on the fetch port, FWD_DIS = 0 | 10 cycles at most | 10 (bench) | 10 | met |
| fill to marks on the fetch port, FWD_DIS = 1 | 12 cycles (specification, section Latency; a fallback) | 12 (bench) | 12 | met |
| testbench and cases | release 1.4's, locked | equal (sign-off's lock check at both levels) | equal | met |
| spare cells, slice | 1 to 3% of the cells, every logic cell within 20 um | 13 clusters, 234 cells, 1.55%; 14.7 um at most | 1.46%; 15.0 um | met |
| spare cells, top | 1 to 3%, every logic cell within 40 um | 43 clusters, 774 cells, 2.44%; 35.2 um at most; none in use | 2.26%; 35.3 um | met |
| top pins | release 1.2's names, layers, shapes and order | equal (own check top_pins, 2,142 pins) | equal | met |
| global route of the top | no gcell over its tracks, at most 9 over the capacity less a 10% reserve | 75 gcells over the reduced capacity, 7 of them over their tracks, in the middle channel where the vertical channels cross it; 0 detailed-route violations | 60, 5 over their tracks | missed (Status) |
| SLVT share | at most 28% of cells | 2.88% (slice 2.29%); RVT 80.3% | 3.26% | met |
| slice outline | 1:2, 54% at the start | 48.87 x 97.74 um, 53.9% | the same | met |
| top outline | square, channels at most 12 um | 247.48 um square, channels 10 and 12 um | the same | met |
| IR drop at 1.25 times the workload power, both levels | 3% per rail | VDD 1.30%, VSS 1.31% (top 0.79% + slice 0.26%, times 1.25) | VDD 1.31%, VSS 1.31% | met |
| scan chains | 8, lengths within 5%, lockup latches at every crossing | 8 chains of 2,845 to 2,861 flops, 0.56% apart; every chain starts on a core-clock register | 2,846 to 2,856 flops, 0.35% apart | met |
| scan shift through every chain, final netlists | every chain returns its input | pass (own check, 8 chains) | pass | met |
| BIST on the final netlists | good macros pass, a failing macro is reported | good run and 36 fault runs over all 16 macros pass | good run and 36 fault runs pass | met |
| TAP on the final netlist | IEEE 1149.1, MBIST_CTRL and MBIST_STATUS, IDCODE 32'h3C0D0001 | 9 checks pass (IDCODE 32'h3C0D0001 among them), each seen to fail on a wrong expected value | 9 checks pass | met |
| DRC and LVS, both levels | no error beyond a stock block's | pass (sign-off) | pass | met |
| electrical (slew, capacitance), both levels | Liberty limits | 0 pins over in every mode and corner (sign-off electrical, both levels) | the same | met |
| clock-pin slew, both levels | 60 ps | slice 24.8 ps, top 27.1 ps (sign-off) | slice 24.6 ps, top 34.2 ps | met |
| placed cells | about 188,000 planned | 152,525: slices 8 x 15,107, top 31,669 | 162,591 | below plan; see runs/synth-2.rst |
| mutants caught | 85% all, 70% control | slice 100% / 100%, top 100% / 100% | slice 100% / 100%, top 100% / 100% | met |
| landing checks (CI) | about 20 minutes | 26 min 16 s in a dry run of .ci/run on a clean clone of commit 796a4cd, beside the release run | 28 min 22 s | above the 20 minutes, within CI's limit |

Release 1.5 is built from its own commit: `git checkout 56da836` (its layout and flow are those of 9bb5bb3) and
`make signoff` on a clean build folder. Release 1.4 is built from 0254a9d (layout and flow of b0be838), release 1.3
from 2c5dbf6, release 1.2 from 15f79de and release 1.1 from 74bb674 in the same way.

## Status

Both levels give SIGNOFF PASS in the one `make signoff` run above, the lock of the testbench and its cases among
the checks. `signoff run --release` passes on the slice (29 checks). On the top it passed 30 of its 31 checks and
ended SIGNOFF FAIL because its faults check could not copy the project when the build machine's disk was full (No
space left on device); the same check passed in the `make signoff` run of the same build and again, alone
(`--only faults`, 2 of 2 items), once space was freed. A whole release run of the top that passes has not been made,
so it is listed as open below. signoff/pending is empty. One own check fails: flat timing misses hold at FF by 0.66 ps at one register (below). The hand-off views were
rebuilt from the release layouts and read back (handoff-7: 87 checks pass at each level; the top reads back +23.8 ps
setup at SS and +7.2 ps hold at FF, the slice +26.0 and +10.0 ps).

The flow now reads the sign-off's wires (OpenROAD's extraction) and port budgets as the sign-off takes them, and on
the release layouts its timing agrees with the sign-off within 5 ps for 100% of the top's and at least 98.5% of the
slice's 200 worst endpoints in every mode but the top's setup in scan shift (margin-1-corr-16). The top's setup over
flops, macros and ports is back to +22.9 ps (release 1.5: +6.1 ps), the top's hold buffers fell from 4,784 to 2,388
and the slice's on scan inputs from 898 to 166, and the workload power from 145.1 to 143.8 mW.

Open:

- The top's `signoff run --release` is not passed: its faults check errored on a full disk (above). It has to be run
  again on a build with room for the check's copy of the project.
- Flat timing (own check flat_timing) misses hold at FF by 0.66 ps at one endpoint, u_arbiter.evict_ready_inverse/D
  from l2_evict_valid, in func, capture and mbist; every other flat item is met. Flat timing counts the port budgets
  from the mean arrival of every register of the flat design, which the slices' registers dominate, and that mean
  stands 27 ps before the top's at FF; the register is clocked 43 ps after the top's mean, and the ECO's hold repair
  left it at +8.4 ps in the top's own timing because its setup (+29.8 ps) was within the repair's 25 ps margin. The
  first candidate missed by 3.98 ps at the same register. Clocking the slices' registers at the top's mean on the
  routed layout (their taps are tuned on placement estimates and ended 9 ps early at SS and 12 ps at FF) would move
  the flat reference onto the top's; it was not tried in this release.
- Port skew is 46.2 ps against its 47.2 ps limit, above release 1.4's 31.5 ps that the release aimed at. The LVT tree
  spreads the port registers over 344 to 421 ps at SS; early port registers get a clock buffer on their leaf, which
  took the first candidate's 51.0 ps below the limit. Three changes (slice taps, port-register buffers, the LVT tree
  itself) were made; bounding the late side and the tree builder's gated trees was not tried.
- The top's global route ends with 75 gcells over the capacity less the 10% reserve, 7 of them over their tracks,
  against the target of 9 and none; 73 are horizontal, all in the middle channel (y = 117 to 130 um), most where the
  vertical channels cross it (x = 60 and x = 110 to 120 um), and their nets are about half logic and half repair
  buffers, with few clock and scan nets. The detailed route leaves no violation. The count follows the placement draw
  (runs/top-37.rst) and was not worked on in this release.
- The flow's timing misses the 95% target in one mode: in scan shift 33 of the top's 200 worst setup endpoints differ
  from the sign-off by more than 5 ps, all on the pessimistic side (30 scan hops into the slices, with over 4.5 ns of
  slack); `make timing-correlation` reports FAIL for the top there.
- From the plan's review (doc/design_review.rst): the slice taps are tuned on placement estimates at SS only (R3),
  the output budget correction takes the credit of each port's worst path only (R7), no patch has been run on release
  1.6's base (R11), and the ECO's trigger ignores lockup latches (R14). The landing checks run the slice flow to
  global placement, before its chains are ordered again.
- Carried over: the SRAM clock gate's enable stuck open would be seen only in the power figure (P9), and the figures
  at the SRAM inputs rest on typical-only views (P5). With several fetches outstanding the block gives no bound on the
  retries of one of them (G1); no bench run or model case has two fetches outstanding while one retries, and the limit
  of 8 is checked in directed runs, the Murphi model at a limit of 4 (G5). BIST started inside a window is not run
  (G3). The bench reaches both values at C2 of a FWD_DIS change only in the project's own RTL runs (`make sim`,
  `make sim-c2`); the sign-off's bench sees only the new value there.

## Building

The project needs the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst
(which gives their versions and the step each one runs), OpenROAD (its extractor gives every layout stage its
wires, and its timer `sta` times the flat design), Yosys, Verilator, KLayout, the ASAP7 platform of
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
| `make timing-correlation` | the flow's timer against the sign-off on the final layouts: the 200 worst setup and hold endpoints of each mode, timed in a flow session on the flow's and on the sign-off's wires (scripts/timing_correlation.py; fails under 95% within 5 ps) |
| `make power-breakdown` | the workload power of each level by row, from its sign-off run (scripts/power_breakdown.py; the rows must add up to the sign-off's figure) |
