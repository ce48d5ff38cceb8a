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

Top routed (top-5 to top-11)
----------------------------

The hold buffers of the earlier runs came from the clock tree, not from the port budgets. Each entry gate of the
spill buffer drove about 512 registers spread across the die, on 1,550 to 1,966 um of clock wire, and such a
gated tree arrived up to 150 ps after its neighbours; the chains and the data paths between those registers then
missed hold by up to 94 ps. The scan paths alone had 1,503 of the 4,253 endpoints that missed hold after the tree.
Four changes went into top-5 together: a clock gate whose registers stand in more than one column is cloned, one
gate for each column; global placement is driven by routability too; the router's buffering of nets that
neighbours might disturb is off (RSZ-9976 had named 284 pins among the slices, and its buffers were most of the
3,194 repair buffers in the middle channel); and hold repair aims at zero slack instead of 10 ps. The margin had
the repair pad thousands of endpoints that met.

=========================================================== ==================== =========== ==========
run                                                         overflowing gcells   WNS (ps)    hold (ps)
=========================================================== ==================== =========== ==========
top-2: before, 25% reserve                                  4,040                -47.7       +1.7
top-5: the four changes, 25% reserve                        2,636                -11.3       +2.2
top-6: south strip 24 um, north strip 16 um                 4,031                0.0         +0.4
top-7: south strip 28 um, north strip 12 um                 6,209
top-10: top-5 with a 10% reserve                            286                  0.0         +2.8
top-11: top-5 with no reserve                               0                    0.0         +1.6
=========================================================== ==================== =========== ==========

Moving width from the north strip to the south strip did not help: the north strip then overflowed as well, where
the fetch response logic and the 832 fetch pins share 12 um. Fences were tried for the spill buffer, fill stage and
unpacker in the south strip (top-8, top-9). Held through the timed placement, they left the unfenced logic and the
placer's buffers only the channels, and the pack path missed by 150 ps. Held for the second placement only and then
removed, they sent the read data's load-splitting buffers into the vertical channels, which overflowed in both
directions. Neither is kept.

At a reserve of 10% or 5% the router reported 348 and 59 gcell edges over the reduced capacity, all with free
tracks (GRT-9010). With no reserve (top-11) the global route has no overflow, the detailed route ends without
violations, and the ECO stage on extracted wires routes its 258 hold buffers without violations too. The flow's
functional reports then give WNS 0.0 ps and hold +7.5 ps. The layout still carries 7,733 hold buffers: 3,477 on
scan inputs in the spill buffer, 1,817 on the fill registers behind the L2 ports (minimum input delay 0 against
a clock latency near 400 ps at 5% OCV), 632 on spill data inputs, and the rest spread. A tighter skew bound
(15 ps) saved only 430 of them.

First whole sign-off of the top (top-signoff-1)
-----------------------------------------------

The whole run on the top-11 layout (2026-12-24, 60 minutes with eight jobs, 48 of them in the DRC deck) passed 24
checks, among them slack in all four modes at the slow, typical and fast corners (setup met, hold +6.8 ps), DRC,
LVS, routing, IR drop, power (13.5 mW for the top's own logic), clocks, bench, coverage, gate-level simulation and
mutants. It failed six:

::

   FAIL  crossings    reset/rst_n: jtag_trst_n to u_tap.instruction[0]: stage 1 of 2 ... and 401 more
   FAIL  crossings    synchroniser: u_apb_regs.u_status_sync.sync_first[3] feeds scan_lockup_0
   FAIL  electrical   slew/func/SS: 51 pins over; worst u_pack.u_stage1_gate.u_icg_column2/SE 0.6733 ns
   FAIL  equiv, rtl   64 of 3824 macro inputs differ: u_slice7/scan_in[0] ...
   FAIL  rtl          119 of 5884 registers' next states are undecided: u_fill_stage.*, u_pack.*
   FAIL  levels, record   the slice's run was not PASS; no row for the top in runs/signoff.csv

Each raw reset port reached the domain's flops in the functional modes because synthesis had mapped the
test-mode select of pdu_reset_sync to an OA222 with a consensus term, which keeps a path from the port past the
synchronizer; the select is now an AND-OR of kit cells. The chain through the APB status synchronizer ended a
segment on its first stage; the stitch now keeps each second stage right after its first. The slew misses were
on the test enables of the cloned clock gates and on scan_en, which repairs leave alone while case analysis holds
them; they are now repaired with -case_ports. The slices' scan inputs are driven by the chains in the final
netlist and tied in the RTL, so equivalence holds them at 0 together with scan_en. The failure record's crossing
into the TCK domain was taken by the status synchronizer's entry, which came first; the qualified entry now comes
first. The slice's run had failed gatesim, because the gate-level bench renames the slice netlist's macros
(u_u_bytes.u_sram) and no fault was injected; the macro models now match the fault's path by its parts.

Second whole sign-off of the top (top-signoff-2) and the scan-enable leaves (top-12, top-13)
-------------------------------------------------------------------------------------------

With those fixes the top was routed again (top-12). The detailed route now needed several passes in the middle
channel and moved some paths by up to 45 ps from their global-route estimate, so the flow keeps 15 ps of setup
slack in hand through the tree and the global route; top-12 then ended at -17.5 ps in the flow's functional
report, on a scan path from scan_in[0] into an APB register, with the sign-off's slack check met. The whole run on
it (top-signoff-2, commit a3135a7, 52 minutes) passed 27 checks. Slack passes in all four modes at SS, TT and FF
(setup 0.0 ps, held by the lockup latch of the TAP's segment, which borrows; hold +5.5 ps), and so do crossings,
equivalence, rtl, DRC (0 violations beyond the stock rules), LVS, IR (1.13% on VSS at the workload power),
clocks (clock-pin slew 34.6 ps, skew 85 ps), power (14.5 mW for the top's own logic), gatesim and mutants (100%
and 100%). Two failed:

::

   FAIL  electrical   slew/func/SS: 55 pins over; worst u_pack.u_stage1_gate.u_icg_column1/SE 0.8615 ns (at most 0.32)
   FAIL  levels       pdu_slice: no run of its own has judged this GDS

The cloned clock gates had kept the original gate's test-enable net, a scan_en leaf that then ran 749 um across
the die. Each clone now takes the scan_en leaf nearest to it (top-13), and the flow's own slew check finds four
pins over the limit instead of 55, none on the scan_en tree, with setup and hold met after the ECO. The levels
miss came from the slice's GDS being streamed again after its own run had judged it; a GDS carries the time it
was written, so the slice's run must follow the last stream.

An ECO round that ran repair_design before repair_timing on the extracted wires was tried on top-13. The new
buffers' nets were routed with detours, the scan outputs then missed by 103 ps and slews up to 0.74 ns appeared,
so it is not kept.

Third whole sign-off of the top (top-signoff-3) and the own checks
------------------------------------------------------------------

The whole run on top-13 (commit bb339e7, 60 minutes with six jobs, beside the slice's third run, which gave
SIGNOFF PASS) passed 26 checks: slack in all four modes at SS, TT and FF (setup 0.0 ps at the borrowing lockup
latch, hold +5.5 ps), crossings, equivalence, rtl, DRC, LVS, routing, IR (1.10% on VSS at the workload power),
power (14.3 mW for the top's own logic), bench, coverage (100% of lines, 99.8% of branches), gatesim and mutants
(100% and 100%). Three failed:

::

   FAIL  electrical   slew/func/SS: 4 pins over; worst rebuffer6256/A 0.4393 ns (at most 0.32), _33168_/B 0.3498 ns
   FAIL  clocks       port_skew/func/SS/clk: 0.050129 ns (at most 0.04717), u_unpack.marks_inverse[161]$_DFF_P_/CLK at 0.4274
   FAIL  levels       pdu_slice: no run of its own has judged this GDS

The scan-enable slews are gone; the four pins left are two long nets from slice outputs, one from a pack register
and the slice's scan_en pin, which a slew ECO on the routed top has still to mend. The port skew passed in the
second run (42 ps) and now misses at two of 2,052 port registers. The slice's run was made on the same GDS after
its last stream, and its report lists no GDS among its inputs; both runs took a build folder outside the checkout,
which is the likely cause, and a run with build/ in the checkout has not been made.

The own checks on these runs' netlists (doc/own_checks.rst) give:

============= ======= ==========================================================================================
check         result  figure
============= ======= ==========================================================================================
chains        pass    8 chains of 2,845 to 2,856 flops, 0.39% apart; 5,877 top flops on chains
scan_shift    pass    every chain returns its input after its traced length
four_state    pass    RTL, synthesized and final netlists: no control output unknown after reset, TCK stopped
bist_netlist  pass    good macros pass; stuck-at 6/77, transition 11/200 and coupling 0/130 reported as injected
ir_scaled     pass    1.73% on VSS (top 1.10% + slice 0.28%, times 1.25) against 3%
slvt_share    pass    6.1% of 162,452 cells
cell_total    pass    162,452 placed cells, 0.86 of the plan's 188,000
clock_figures pass    top insertion 195 to 446 ps at SS, slice 107 to 183 ps
flat_timing   FAIL    setup -29.8 ps at SS in func, capture and mbist, inside u_slice4; hold +5.5 ps at FF
============= ======= ==========================================================================================

Flat, the worst path runs inside slice 4, from a length decoder to the walk table, where the slice alone meets with
+23.6 ps. One difference is the clock edge that the top delivers to the slice pin: flat, the slice's first clock
buffer takes 34 ps, against 28 ps behind the slice's own driving cell. What makes up the rest of the gap is not yet
pinned down.

RTL freeze
----------

The RTL is frozen at commit 8af4bae, whose last change (the reset selects of pdu_reset_sync) the top's crossings
check called for. Coverage stands at 100% of lines and branches in the slice and 100% and 99.5% in the top
(sign-off coverage check, also run in CI). A later RTL change needs a reason from a report, a review or a failing
test.

================== ============================ ====================================================================
level              outline (um)                 from
================== ============================ ====================================================================
pdu_slice          48.87 x 97.74, 1:2           the first synthesis (synth-2) at 54% starting utilization: 1,800 um2
                                                of cells over 3,339 um2 of free core, 53.9% (doc/floorplan.rst)
conduit_pdu        247.48 x 247.48              the square that holds the two slice rows, the 20 um strips, the
                                                12 um middle channel, the 12 um west end, three 10 um channels and
                                                the 10 um east margin (top-11 and the sign-off runs)
================== ============================ ====================================================================

