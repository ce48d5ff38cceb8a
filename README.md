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

The routed top (247.48 um square) of release 1.7, drawn by scripts/layout_picture.tcl with the power grid
hidden: slices 0 to 3 in the south row and 4 to 7 in the north row, each with its 256x64 SRAM (yellow) and 256x32
SRAM (magenta), the south and north strips and the middle channel between the rows, and the top's spare-cell
clusters in cyan. The fill and spill pins are on the south edge, the fetch pins on the north edge, the APB, TAP and
test pins on the west edge. The slice alone, with its own clusters, is in doc/images/pdu_slice_layout.png.

## Targets and results

Release 1.7 is revision 3 of the block (PDU_ID 0x50445503, IDCODE 32'h3C0D0001) with three repairs at resets and in
the TAP's BIST path (runs/reset-1.rst): no ready is high at the first edge of its domain's reset, the TAP's update
stages load on the falling edge of TCK, and BIST_DONE never reads with another run's fail bit or record. The top is
laid out again from that RTL; the slice's RTL and layout are release 1.6's (its DEF equal byte for byte). It is the
commit that adds this text, with the RTL, constraints, layout and flow of commit fe195a2 and the bench, run list and
planted faults of commit 60d7f63 (runs/reset-2.rst): the run reset_count shows that a core reset itself restarts the
starvation count, the sign-off's function checks run the whole run list of `make sim`, and the top's faults check
plants a count kept through a core reset. The figures come from one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of 60d7f63 (115 minutes), which built both levels from RTL, ran the whole
sign-off of both, the lock among its checks, the steady-part power and IR runs of both, and the own checks
(slice-signoff-12, top-signoff-14 and own-1.7b in runs/runs.csv, recorded in runs/signoff.csv). Every figure that it
recorded equals that of the same run on fe195a2 (slice-signoff-11, top-signoff-13), and the own checks' figures
equal own-1.7's. Figures that
involve the SRAMs rest on their typical-only timing views and abstract power and are estimates. The release 1.6
column holds that release's figures (slice-signoff-10, top-signoff-12 and own-1.6).

| target | specification | release 1.7 | release 1.6 | status |
|---|---|---|---|---|
| no transfer accepted while the logic behind its port is in reset | requirements; specification, section Clocks, resets and modes | readies and apb_pready gated by their domain's synchronized reset; bench run reset_ready | a fill and a fetch accepted at D1 and dropped, an APB write completing at P0 lost | met |
| TAP update edges | IEEE 1149.1: Update-IR and Update-DR on the falling edge of TCK | instruction register and start level on the falling edge; bench run tap_update | the rising edge that leaves the state | met |
| BIST status across clocks | done never read with another run's fail bit or record (specification, crossing table) | record changes only while done is 0, two clk edges from done; STATUS BIST_FAIL ANDed with BIST_DONE; bench run bist_reset | a core reset or a failing last read showed a failed run as passed | met |
| workload power, top with its eight slices, SS | at most release 1.5's 145.1 mW | 144.1 mW; each slice 16.42 mW; the top's own cells 12.72 mW | 143.8 mW; slice 16.42; top's own 12.51 | met |
| retries of one fetch before it is served | bounded, whatever the L2 offers, either FWD_DIS (specification, section Array slots and ordering) | at most 8, for a fetch presented again by Q+9 after each retry and held, while it is the core's only fetch outstanding | the same | met for one fetch outstanding; no bound with several (doc/design_review.rst G1) |
| core clock, setup and hold, four modes, SS, TT and FF, 5% OCV, slice | 943.4 ps; setup no worse than +24.3 ps | setup +26.2 ps at SS; hold +10.0 ps at FF (release 1.6's layout) | the same | met |
| core clock, top (slices by their timing views) | 943.4 ps; setup over flops, macros and ports at least +20.4 ps | setup 0.0 ps at a lockup latch that borrows; over flops, macros and ports +17.3 ps at scan_out[7], capture, SS; hold +10.1 ps at FF | 0.0 ps; +22.9 ps over flops; hold +8.4 ps | setup over flops, macros and ports missed by 3.1 ps (Status) |
| flat timing across the hierarchy, four modes, SS and FF | 943.4 ps; hold at least 0 | setup met in every mode (0.0 ps at the borrowing lockup latch); hold +0.73 ps at FF, +8.01 ps in shift at FF | setup met; hold -0.66 ps at FF at u_arbiter.evict_ready_inverse/D | met (release 1.6 missed it) |
| flow's timer against the sign-off (make timing-correlation) | 95% of the 200 worst setup (SS) and hold (FF) endpoints of each mode within 5 ps | top 97.5% setup and 98.5% hold in func, capture and mbist, scan shift setup 50.5%; slice 98.5% or more; largest optimistic difference +10.3 ps at l2_spill_check[41] (corr-17) | top 100% in every mode and kind but setup in scan shift (83.5%); slice 98.5% or more | met but the top's setup in scan shift (Status) |
| port skew at the port registers, top | at most release 1.4's 31.5 ps (limit 47.2 ps) | 36.2 ps at SS (scan ends now counted with the L2 and fetch port registers) | 46.2 ps | within the limit; release 1.4's 31.5 ps missed (Status) |
| hold buffers | top at most 2,392, slice's on scan inputs at most 449 | top 3,039 (611 on scan inputs; 1,044 at the L2 fill registers' data inputs); slice 983 each (166 on scan inputs) | top 2,388 (575); slice 983 (166) | top missed (Status); slice met |
| top clock tree flavour | the plan's LVT buffers | 775 tree buffers, all LVT | 790 tree buffers, all LVT | met |
| throughput | 1 line per cycle | 1.000 (bench workload run, FWD_DIS = 0, no window) | 1.000 | met |
| fill to marks on the fetch port, FWD_DIS = 0 | 10 cycles at most | 10 (bench) | 10 | met |
| fill to marks on the fetch port, FWD_DIS = 1 | 12 cycles (specification, section Latency; a fallback) | 12 (bench) | 12 | met |
| testbench, cases and macro models | cases and macro models release 1.4's, locked; the bench's sources free | cases and models equal (sign-off's lock check at both levels); bench sources with four new tests (reset_ready, tap_update, bist_reset, reset_count) and the repaired reset rules; 12 runs, the sign-off's the same as `make sim`'s | all release 1.4's | met |
| spare cells, slice | 1 to 3% of the cells, every logic cell within 20 um | 13 clusters, 234 cells, 1.55%; 14.7 um at most (release 1.6's layout) | the same | met |
| spare cells, top | 1 to 3%, every logic cell within 40 um | 43 clusters, 774 cells, 2.39%; 35.3 um at most; none in use | 43 clusters, 774 cells, 2.44%; 35.2 um at most | met |
| top pins | release 1.2's names, layers, shapes and order | equal (own check top_pins, 2,142 pins) | equal | met |
| global route of the top | no gcell over its tracks, at most 9 over the capacity less a 10% reserve | 41 gcells over the reduced capacity, 4 of them over their tracks; 0 detailed-route violations | 75, 7 over their tracks | missed (Status) |
| SLVT share | at most 28% of cells | 2.62% (slice 2.29%) | 2.88% (slice 2.29%) | met |
| slice outline | 1:2, 54% at the start | 48.87 x 97.74 um, 53.9% | the same | met |
| top outline | square, channels at most 12 um | 247.48 um square, channels 10 and 12 um | the same | met |
| IR drop at 1.25 times the power of back-to-back fills with a fetch read every cycle, both levels | 3% per rail | VDD 1.81%, VSS 1.46% (top 1.16% + slice 0.29% at VDD, times 1.25) at the steady part's 161.95 mW (slice 18.49 mW) | VDD 1.30%, VSS 1.31%, judged at 1.25 times the whole workload's power (143.8 mW), which includes reset and the start | met |
| scan chains | 8, lengths within 5%, lockup latches at every crossing | 8 chains of 2,846 to 2,861 flops, 0.53% apart; every chain starts on a core-clock register | 2,845 to 2,861 flops, 0.56% apart | met |
| scan shift through every chain, final netlists | every chain returns its input | pass (own check, 8 chains) | pass | met |
| four-state simulation | no control output unknown after reset | pass (RTL, synthesized and final netlists) | pass | met |
| BIST on the final netlists | good macros pass, a failing macro is reported | good run and 36 fault runs over all 16 macros pass | good run and 36 fault runs pass | met |
| TAP on the final netlist | IEEE 1149.1, MBIST_CTRL and MBIST_STATUS, IDCODE 32'h3C0D0001 | 9 checks pass (IDCODE 32'h3C0D0001 among them), each seen to fail on a wrong expected value | 9 checks pass | met |
| DRC and LVS, both levels | no error beyond a stock block's | pass (sign-off) | pass | met |
| electrical (slew, capacitance), both levels | Liberty limits | 0 pins over in every mode and corner (sign-off electrical, both levels) | the same | met |
| clock-pin slew, both levels | 60 ps | slice 24.8 ps, top 45.8 ps at the core reset synchronizer's release flop (sign-off) | slice 24.8 ps, top 27.1 ps | met |
| placed cells | about 188,000 planned | 153,300: slices 8 x 15,107, top 32,444 | 152,525 | below plan; see runs/synth-2.rst |
| mutants caught | 85% all, 70% control | slice 100% / 100%, top 100% / 100%, with the whole run list | slice 100% / 100%, top 100% / 100% | met |
| landing checks (CI) | about 20 minutes | 27 min 45 s in a dry run of .ci/run on a clean clone of commit 60d7f63 with an empty HOME, the whole run list in the bench, coverage and mutants checks | 26 min 16 s | above the 20 minutes, within CI's limit |

Release 1.6 is built from its own commit: `git checkout 092a8ba` (its layout and flow are those of 796a4cd) and
`make signoff` on a clean build folder. Release 1.5 is built from 56da836 (layout and flow of 9bb5bb3), release 1.4 from 0254a9d (layout and flow of b0be838), release 1.3
from 2c5dbf6, release 1.2 from 15f79de and release 1.1 from 74bb674 in the same way.

## Status

Both levels give SIGNOFF PASS in the one `make signoff` run above (slice 28 checks, top 30), the lock of the bench's
cases and models and the top's three planted faults among the checks. The steady-part power and IR runs pass at both
levels, and every own check passes. The sign-off's bench, coverage, mutants and faults checks run all twelve runs of
`make sim` with every test chained in them; in the runs recorded for release 1.7 on fe195a2 and in earlier releases,
seven of those runs stopped at their first test, so eight tests, reset_ready, tap_update and bist_reset among them, ran
only in `make sim` (runs/reset-2.rst). signoff/pending lists the targets that the run missed. The release runs (`signoff run --release`) were not made
for release 1.7; release 1.6's top release run did not pass either (its faults check errored on a full disk). The
top's hand-off views were rebuilt from the release layout and read back (handoff-8: 87 checks pass; +17.0 ps setup at
SS and +10.1 ps hold at FF).

Open:

- The top's setup over flops, macros and ports is +17.3 ps, at scan_out[7] in capture, against the +20.4 ps target
  (release 1.6: +22.9 ps). The flow's ECO repairs setup under its 25 ps margin in the functional mode only, so the
  scan-out ports, timed in shift and capture, were not worked on.
- The top has 3,039 hold buffers against the target of 2,392 (release 1.6: 2,388), 1,044 of them at the L2 fill
  registers' data inputs and 854 at the spill entries. The fill registers sit at the end of long leaf chains below their
  taps and stand late, so every input hold path to them needs delay; the late ones were lifted one level in the tree,
  which brought them within the port skew limit but not to the mean.
- The top's global route ends with 41 gcells over the capacity less the 10% reserve, 4 of them over their tracks,
  against 9 and none; the detailed route leaves no violation. Of the placement draws tried (runs/reset-1.rst), the
  one that met the target (draw 5) missed flat hold by 10.4 ps, and draw 7 was taken.
- Port skew is 36.2 ps, within the 47.2 ps limit and above release 1.4's 31.5 ps.
- The path from each reset port to its readies is bounded in the constraints and timed in shift and capture only: in
  func and mbist it passes the synchronizers' asynchronous clear, which static timing does not propagate.
- The bench cannot show the skew between STATUS's done and fail synchronizers (its synchronizer hook holds a whole
  word), the fail bit and record kept through a core reset (done masks them), the instruction register's update
  edge, or done's two-edge shift, which the synchronizers hide.
- Synthesis's layout estimate ignores exceptions and case analysis, takes the reset-to-ready path for a 65 ps miss and
  gives the top 19,239 cells (release 1.6: 18,756).
- The flow's timing misses the 95% target in scan shift, where 50.5% of the top's 200 worst setup endpoints agree
  within 5 ps with the sign-off (corr-17), the largest difference at a TAP register with 4.6 ns of slack, and its
  largest optimistic difference is +10.3 ps at l2_spill_check[41] in func.
- From the plan's review (doc/design_review.rst): the slice taps are tuned on placement estimates at SS only (R3),
  the output budget correction takes the credit of each port's worst path only (R7), no patch has been run on the current
  base (R11), and the ECO's trigger ignores lockup latches (R14). The landing checks run the slice flow to
  global placement, before its chains are ordered again.
- Carried over: the SRAM clock gate's enable stuck open would be seen only in the power figure (P9), and the figures
  at the SRAM inputs rest on typical-only views (P5). With several fetches outstanding the block gives no bound on the
  retries of one of them (G1); no bench run or model case has two fetches outstanding while one retries, and the limit
  of 8 is checked in directed runs, the Murphi model at a limit of 4 (G5). BIST started inside a window is not run
  (G3). The bench reaches both values at C2 of a FWD_DIS change only in the project's own RTL runs (`make sim`,
  `make sim-c2`); the sign-off's bench sees only the new value there.

Release 1.6 missed flat hold by 0.66 ps at FF at u_arbiter.evict_ready_inverse/D (own-1.6); release 1.7 meets it.

## Changes kept from earlier releases

The patch stage of a metal-only change stays in the tree and runs only with `ECO_PATCH` set, outside `make signoff`
and the landing checks. Its inputs ran at these commits:

| file | what it is | runs at |
|---|---|---|
| eco/fwd_dis.patch | revision 2 (CTRL.FWD_DIS) against release 1.1's RTL | 15f79de, release 1.2 (`ECO_PATCH` set in mk/eco.mk there; runs/eco-1.rst) |
| eco/retry_bound.patch | revision 3 against release 1.3's RTL | 0254a9d, release 1.4 (layout and flow of b0be838; runs/eco-2.rst) |
| eco/timing_edits.tcl | the timing edits of release 1.4's patch (spare buffers at two flat-hold misses) | 0254a9d |
| scripts/eco_patch.py, flow/conduit_pdu/patch.tcl, mk/eco.mk | the patch stage itself | 15f79de and 0254a9d |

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
| `make test` | the landing checks (the test command): the bench's run list against the sign-off's (`make run-list`), model tests, the two C2 runs below, bench, coverage and mutants on RTL, the slice flow to global placement with the floorplan and scan check, equivalence of that netlist with the RTL, early sign-off of both levels |
| `make sim` | every bench run in the simulator |
| `make sim-c2`, `make sim-c2-opposite` | fwd_dis_change with both values taken at C2 of a FWD_DIS change, and the same run failing as it must when the scoreboard assumes the other value |
| `make model` | the two Murphi protocol models (outside CI) |
| `make flow` | both levels from RTL to a routed database with their spare cells (`reports/spare_cells.rpt` of each level) |
| `make conduit_pdu-patch ECO_PATCH=FILE` | the patch stage of a metal-only change: the top laid out from the RTL with the patch taken back out, and the change put into its routed metal layers on spare cells (release 1.4 did so with eco/retry_bound.patch, runs/eco-2.rst); release 1.7 has no patch |
| `make eco-base-def BASE_DEF=PATH` | compares the top's routed DEF with a release build's, byte for byte, the base check of a patch |
| `make slice-same BASE_BUILD=PATH` | compares the slice's DEF (byte for byte) and GDS (record for record, dates apart) with a release build's |
| `make pdu_slice-handoff`, `make conduit_pdu-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and the SDC of each mode of a level, read back by `make BLOCK-handoff-check` (doc/integration.rst) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of both, the power and IR drop of each level over the workload's steady part, and the project's own checks (doc/own_checks.rst) |
| `make steady-pdu_slice`, `make steady-conduit_pdu` | one level's steady-part power and IR run again (doc/own_checks.rst, section Steady runs) |
| `make timing-correlation` | the flow's timer against the sign-off on the final layouts: the 200 worst setup and hold endpoints of each mode, timed in a flow session on the flow's and on the sign-off's wires (scripts/timing_correlation.py; fails under 95% within 5 ps) |
| `make power-breakdown` | the workload power of each level by row, from its sign-off run (scripts/power_breakdown.py; the rows must add up to the sign-off's figure) |
