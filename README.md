# Conduit-PDU

Conduit-PDU is the instruction predecode and spill unit of one x86 server core, implemented in ASAP7 for a core
clock of 1.06 GHz (943.4 ps) at the SS corner (0.63 V, 100 C) with 5% OCV. Lines of 64 bytes arrive from the
L2. Eight identical byte slices (`pdu_slice`, hardened once and placed eight times) decode an instruction length
at every byte position, the top level (`conduit_pdu`) resolves the true instruction boundaries across the line,
and the bytes are stored with four mark bits per byte in 16 SRAM macros. Instruction fetch reads a line, its marks
and its branch selectors every cycle. On eviction the marks are packed into the line's spare check bits, so that
the next fill of the line needs no predecode.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the floorplan and clocking are
derived in doc/floorplan.rst, doc/design_review.rst holds the review of the plan, and doc/own_checks.rst the
project's own sign-off checks. Runs are recorded in runs/.

<img src="doc/images/conduit_pdu_layout.png" width="240" alt="routed conduit_pdu with its eight slices">

The routed top (247.48 um square): slices 0 to 3 in the south row and 4 to 7 in the north row, the fill and spill
pins on the south edge, the fetch pins on the north edge, the APB, TAP and test pins on the west edge.

## Targets and results

Figures are from commit bb339e7 and its whole sign-off runs of 2026-12-24 (slice-signoff-3 and top-signoff-3 in
runs/runs.csv; runs/signoff.csv holds their recorded figures), and from the own checks on those runs' netlists. Figures
that involve the SRAMs rest on their typical-only timing views and are estimates.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup and hold, four modes, SS, TT and FF, 5% OCV, slice | 943.4 ps | setup +23.6 ps, hold +23.0 ps | met |
| core clock, top (slices by their timing views) | 943.4 ps | setup met in four modes at SS, TT and FF, hold +5.5 ps (setup 0.0 ps at a lockup latch that borrows) | met |
| flat timing across the hierarchy, four modes, SS and FF | 943.4 ps | setup -29.8 ps at SS (func, capture, mbist), inside u_slice4; hold +5.5 ps | open |
| throughput | 1 line per cycle | 1.000 (bench workload run) | met |
| fill to marks on the fetch port | 10 cycles at most | 10 (bench) | met |
| SLVT share | at most 28% of cells | 6.1% (top 11.7%, slice 4.6%) | met |
| slice outline | 1:2, 54% at the start | 48.87 x 97.74 um, 53.9% | met |
| top outline | square, channels at most 12 um | 247.48 um square, channels 10 and 12 um | met |
| IR drop at 1.25 times the workload power, both levels | 3% per rail | 1.73% (VSS: top 1.10% + slice 0.28%, times 1.25) | met |
| scan chains | 8, lengths within 5% | 8 chains of 2,845 to 2,856 flops, 0.4% apart, 10 lockup latches at the top | met |
| scan shift through every chain, final netlists | every chain returns its input | pass (own check) | met |
| BIST on the final netlists | good macros pass, a failing macro is reported | good macros pass; stuck-at, transition and coupling faults reported with macro and address (6/77, 11/200, 0/130) | met |
| DRC and LVS, both levels | no error beyond a stock block's | pass (sign-off) | met |
| electrical (slew, capacitance), top | Liberty limits | 4 pins over the slew limit at SS, worst 0.439 ns against 0.32 ns | open |
| placed cells | about 188,000 planned | 162,452 (8 x 15,932 + 34,996), 0.86 of the plan | below plan; see runs/README.rst |
| mutants caught | 85% all, 70% control | slice 100% / 95%, top 100% / 100% | met |
| clock-pin slew, both levels | 60 ps | slice 26.1 ps, top 25.1 ps | met |
| power (workload) | | slice 17.9 mW, top's own logic 14.3 mW (estimates) | recorded |

## Status

The slice is signed off: its whole sign-off run gives SIGNOFF PASS. The top has a routed GDS and a whole sign-off
run on record, top-signoff-3, which gives SIGNOFF FAIL: 26 checks pass, among them slack in every mode and corner,
DRC, LVS, crossings, equivalence, IR drop, gate-level simulation and mutants, while clocks, electrical and levels
fail. The project's own checks all pass but flat timing. The open items are in signoff/pending with their figures.
RTL freeze is declared at commit 8af4bae (runs/README.rst gives the outlines and the run behind each).

Open:

- Top electrical: 4 pins over the slew limit at SS (worst 0.439 ns against 0.32 ns, a 262 um net from
  u_pack.line_plain[3]); a slew ECO on the routed top is still to be written.
- Top clocks: port skew 50.1 ps against 47.2 ps at 2 of 2,052 port registers (u_unpack.marks_inverse[161]).
- Top levels: the top's run finds no slice run that judged the slice GDS, although slice-signoff-3 passed on it;
  both runs used a build folder outside the checkout, which is the likely cause (not yet repeated with build/).
- Flat timing: setup -29.8 ps at SS inside u_slice4 with both netlists flat, while the slice alone meets with
  +23.6 ps and the top with the slice's views meets too; hold +5.5 ps.
- The top carries about 7,000 hold buffers, mostly on scan inputs of the spill buffer and on the fill registers
  behind the L2 ports; the middle channel routes only without a global-route reserve.
- The RTL bench does not exercise scan or test_mode (the own scan-shift check covers the chains on the netlists);
  mutant survivor 97 (a BIST read turned into a write) is not caught.

## Building

The project needs the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst
(which gives their versions and the step each one runs), OpenROAD, Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, rumur for the protocol models, and the installed sign-off command
`signoff`, which is the project's sign-off. build/ is not part of the checkout; link it to a folder of your own
(for example under /var/cache) before the first build.

| command | what it does |
|---|---|
| `make test` | the landing checks (the test command): model tests, bench, coverage and mutants on RTL, the slice flow to global placement with the floorplan and scan check, equivalence of that netlist with the RTL, early sign-off of both levels |
| `make sim` | every bench run in the simulator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make flow` | both levels to a routed and finished database |
| `make pdu_slice-handoff`, `make conduit_pdu-handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of a level |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of both, and the project's own checks (doc/own_checks.rst) |
