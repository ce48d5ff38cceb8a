Run records
===========

runs.csv holds one row for each run that decided something, at both levels, with the stage reached, worst
setup slack (WNS), total negative slack (TNS), worst hold slack, global-route overflow, detailed-route DRC count
and cell area. Slacks are at the slow corner (hold at the fast one) in the functional mode, as the flow's own
reports give them, except the sign-off row, whose figures are the sign-off command's. The records below give
the cause and fix behind each.

First synthesis (synth-1, synth-2)
----------------------------------

The slice synthesized to 12,664 cells with 2,171 registers at eight length decoders, and 12,555 cells with
2,114 registers once the project's synthesis script kept the register names. The plan expected 22,000. At four
decoders the slice would be smaller still and further from the estimate, and the walk table would move to A6,
which breaks the 10-cycle latency, so eight decoders stay. The top's own logic came to 18,393 cells with 5,883
registers against an estimate of 12,000: the spill FIFO, the pack stage with eight Hsiao encoders and the fetch
response registers are most of it. Both stay below their ceilings (44,000 and 24,000). The slice outline was
derived from the first count at 54% starting utilization (doc/floorplan.rst): 48.87 by 97.74 um.

====================== ========= ========= ===========
level                  cells     registers area (um2)
====================== ========= ========= ===========
pdu_slice (synth-2)    12,555    2,114     2,655
conduit_pdu (synth-2)  18,393    5,883     3,068
====================== ========= ========= ===========

Slice to GDS and its first sign-off (slice-1, slice-signoff-1, slice-2)
-----------------------------------------------------------------------

The slice reached GDS with no overflow and no router violation. The whole sign-off run on it (2026-12-24, 22
minutes with eight cores) passed 21 checks, slack among them (setup +25.1 ps, hold +22.6 ps over four modes and
three corners). These failed:

::

   FAIL  ir           drop/VSS: 0.51032 % (at most 0.5), 3.21 mV at output1204 (21.384, 96.66)
   FAIL  clocks       slew/func/TT: 68.454 ps (at most 60), u_bytes.command_background[2]$_DFF_P_/CLK; 4 of 2122 pins over
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  bench        run/test=lines: watchdog (a bench edit in progress at the time of the run)

The drop peaked at the inner edge, above the SRAMs, where the M5 straps were 5.4 um apart. Halving their pitch to
2.7 um took it to 0.29% with routing still clean. The four slow clock pins were on the leaf that also carried an
SRAM clock pin (25 fF); each SRAM clock pin now has a leaf buffer of its own, and the clocks check passes. Both
fixes are in slice-2, and the second whole run on it (slice-signoff-2, 21 minutes with eight cores, recorded in
runs/signoff.csv) gave SIGNOFF OPEN: every check passes but mutants, which the pending list holds.

::

   PASS  slack        72 of 72 items passed        setup +23.6 ps, hold +23.0 ps
   PASS  ir           2 of 2 items passed          0.279% of the 0.5% share
   PASS  clocks       20 of 20 items passed        clock-pin slew 26.1 ps, skew 10.1 ps
   PASS  drc, lvs, routing, gatesim, coverage, power (17.9 mW), equiv, rtl, crossings
   FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN pdu_slice (not signed off): 26 passed; open: mutants

The mutant survivors are in the opcode-form and byte-class decoders at window bytes behind
long prefix runs; they are listed in signoff/pending and get directed lines in the bench.

Other slice decisions, each from a failing run: abutted SRAMs gave four DRC markers at the upper macro's lowest
pins, cured by a 2.016 um gap; repair swapped 78% of the cells to RVT until it was held to LVT and SLVT as
synthesis is; freeing the HB delay cells cut the hold buffers from 4,167 to 2,600; 232 ports met logic without a
buffer (electrical) until every switching port got one.

Top global route (top-1, top-2, top-3)
--------------------------------------

The top placed and built its clock trunk along the middle channel, but global routing overflowed. The overflow
is almost all horizontal and in the 12 um middle channel (3,169 of 3,348 reported gcells lie between y = 110 and
130 um):

=========================================================== ==================== ===========
run                                                         overflowing gcells   WNS (ps)
=========================================================== ==================== ===========
west end 8 um, no blockages                                 10,113
soft blockages in the vertical channels and east margin     6,104
west end 12 um, north strip 20 um (top-1)                   3,325                -23.2
same, after the clock tree's hold repair (top-2)            4,040                -47.7
routing reserve 5% instead of 25% (top-3)                   507                  -64.1
routing reserve 0%                                          61                   -34.3
=========================================================== ==================== ===========

The channel carries the logic that gathers from all eight slices (resolution, the fill-race compare, the array
broadcast) and, after the tree, about 4,700 hold buffers. The hold buffers follow from the top's registers being
clocked about 150 ps after the slice pins to match the slices' own insertion delay, against port minimum delays
of zero. At a 5% reserve the router reports that every remaining gcell edge still has free tracks (GRT-9010); at
no reserve, 87 edges have more wires than tracks. The channel cannot be widened, since the specification caps
channels at 12 um. Lines of attack that remain: fewer hold buffers (a smaller top-to-slice clock offset where
the hold paths are, or hold fixing at the slice inputs), and moving the gathering logic's registers into the
strips. The top has no detailed route, GDS or sign-off run yet.

A detailed route was tried on the global route without reserve (top-4), to learn whether the 61 gcells over
their tracks could be absorbed. The router went from 22,941 violations to 7,778 in eight iterations and was
stopped as not converging; its database was not kept. An early sign-off run on the placed top with the slice's
timing views (top-early-1) passed lock, placement, exceptions, constrained and sdc in every mode and corner.
