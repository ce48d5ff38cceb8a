# Conduit-PDU

Conduit-PDU is the instruction predecode and spill unit of one x86 server core, implemented in ASAP7 for a core
clock of 1.06 GHz (943.4 ps) at the SS corner (0.63 V, 100 C) with 5% OCV. Lines of 64 bytes arrive from the
L2. Eight identical byte slices (`pdu_slice`, hardened once and placed eight times) decode an instruction length
at every byte position, the top level (`conduit_pdu`) resolves the true instruction boundaries across the line,
and the bytes are stored with four mark bits per byte in 16 SRAM macros. Instruction fetch reads a line, its marks
and its branch selectors every cycle. On eviction the marks are packed into the line's spare check bits, so that
the next fill of the line needs no predecode.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the floorplan is derived in
doc/floorplan.rst, and doc/design_review.rst holds the review of the plan. Runs are recorded in runs/.

<img src="doc/images/pdu_slice_layout.png" width="160" alt="routed pdu_slice, SRAMs on the west edge">

The routed slice (48.87 x 97.74 um): the bytes SRAM and the marks SRAM on the west long edge, the inner short
edge with the middle-channel pins at the top.

## Targets and results

Figures are from commit 50d1a9c and the runs named in runs/runs.csv (slice-signoff-2 for the slice, top-2 and top-3
for the top), made on 2026-12-24. Figures that involve the SRAMs rest on their typical-only timing views and are estimates.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup and hold, every mode, SS and FF, 5% OCV, slice | 943.4 ps | setup +23.6 ps, hold +23.0 ps (sign-off) | met at the slice |
| core clock, top | 943.4 ps | WNS -64 to -34 ps at global route (top-3) | open |
| throughput | 1 line per cycle | 1.000 (bench workload run) | met |
| fill to marks on the fetch port | 10 cycles at most | 10 (bench) | met |
| SLVT share | at most 28% of cells | about 2% (slice), 4% (top synthesis) | met so far |
| slice outline | 1:2, 54% at the start | 48.87 x 97.74 um, 53.9% | met |
| top outline | square, channels at most 12 um | 247.48 um square, channels 10 and 12 um | met |
| slice IR drop share | 0.5% | 0.279% (sign-off) | met |
| top IR drop share | 1.9% | not run (no routed top) | open |
| scan chains | 8, lengths within 5% | 8, 0.3% apart at the top (placed) | met at placement |
| DRC and LVS, slice | no error beyond a stock block's | 0 DRC, LVS pass (sign-off) | met |
| placed cells | about 188,000 planned | about 119,000 by synthesis (8 x 12,555 + 18,393) | below plan; see runs/README.rst |
| mutants caught | 85% all, 70% control | slice 87% / 85%, top 100% / 95% (landing check) | met |
| clock-pin slew at TT, slice | 60 ps | 26.1 ps (sign-off) | met |
| slice power (workload) | | 17.9 mW, of which 11.5 mW in the SRAMs (estimate) | recorded |

## Status

Not signed off. The slice has a routed GDS and a whole sign-off run on record (SIGNOFF OPEN, with every check but
mutants passing); its mutants pass with the bench as it now stands (landing check). The top is placed with its clock
tree but overflows global routing in the 12 um middle channel, so it has no detailed route, GDS, hand-off views or
sign-off run yet; flat timing, the scan shift and BIST simulations on final netlists and the 1.25x IR figure wait
for it. RTL freeze is not declared. The open items are listed in signoff/pending.

## Building

The project needs the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst
(which gives their versions and the step each one runs), OpenROAD, Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, rumur for the protocol models, and the installed sign-off command
`signoff`, which is the project's sign-off. build/ is not part of the checkout; link it to a folder of your own
(for example under /var/cache) before the first build.

| command | what it does |
|---|---|
| `make test` | the landing checks (the test command): model tests, bench and mutants on RTL, the slice flow to global placement with the floorplan and scan check, equivalence of that netlist with the RTL, early sign-off of both levels |
| `make sim` | every bench run in the simulator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make flow` | both levels to a routed and finished database |
| `make pdu_slice-handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the slice |
| `make signoff` | the whole sign-off of both levels and the project's own checks (doc/own_checks.rst) |
