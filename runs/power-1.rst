Workload power recovery (power-1)
=================================

Release 1.5 lays both levels out again from revision 3's RTL, with an SRAM clock gate in the RTL and three flow
changes, to take the block's workload power at SS from release 1.4's 157.9 mW to at most 146.5 mW. The function,
PDU_ID and IDCODE stay revision 3's, and the testbench and its cases are release 1.4's.

Breakdown of release 1.4
------------------------

``scripts/power_breakdown.py`` splits the sign-off's power of a level into rows from the run's own power report
(power/instances.tsv), its final netlist and its activity; the rows add up to the sign-off's power_mw, and the script
fails when they do not. Figures in mW, from slice-signoff-8 and top-signoff-10 (release 1.4's sign-off runs):

=========================  ======  =========  =========  ===============================================
row                        slice   top        top cells  note
=========================  ======  =========  =========  ===============================================
SRAM clock and pins        5.96    n/a        n/a        2.85 mW at each SRAM's clock pin, 0.13 leakage
SRAM fixed (limits)        5.50    n/a        n/a        3.5 + 2.0 mW, added by the sign-off
registers                  3.06    4.00       5,983      clock pins about 1.7 (slice) and 1.9 (top)
clock tree buffers         0.92    2.94       798        523 of the top's were SLVT
clock gates                0.08    0.27       87
hold buffers               0.26    0.81       5,979      slice 2,121 buffers
repeaters                  0.37    4.21       9,256      top: mostly wire load on long nets
other logic                1.71    2.78       12,258
spare cells                0.002   0.008      688
eight slices               n/a     142.91     8
total                      17.86   157.92
=========================  ======  =========  =========  ===============================================

The registers' clock-pin share is estimated from the registers whose output never toggles in the workload. Leakage
was 0.48 mW in the slice (0.26 of it in the SRAMs; LVT 0.155, SLVT 0.065) and 1.02 mW at the top (SLVT 0.72, mostly
the tree). In the slice, 1,716 of the 2,121 hold buffers fed scan inputs (shift hold) and 405 functional paths. At
the top, hold buffers fed the A0 fill registers (1,700), output ports (1,585), the spill entries (1,543), scan inputs
(775) and other registers (376).

The flow reports no power of its own. The timer's power report on the slice's ECO database with the flow's
default activity gives 12.6 mW without the 5.5 mW that the limits add, against the sign-off's 12.4 mW with the
workload's activity. It puts the registers 0.4 mW lower and the logic 1.0 mW higher, because it knows no workload.

Of the 157.9 mW, the SRAMs take 91.7 mW (44.0 mW fixed by the limits and 47.7 mW at their Liberty pins) and the
logic 66.2 mW (51.2 mW in the slices and 15.0 mW at the top). The target's 11.4 mW is a tenth of the 113.9 mW that
counts the SRAM pins with the logic, and 17% of the logic alone. The largest part is the SRAM clock pins: 16 macros at
2.85 mW, 45.6 mW in all. The workload holds their chip enables
high in 83% of its cycles and low through reset and start, and the macro view takes the clock pin's energy at every
edge. After them come the registers (28.5 mW over both levels), the slices' other logic (13.7 mW), the top's
repeaters, which drive its long nets (4.2 mW), and the clock trees (10.3 mW). SLVT cells were 7.3% of the cells
(own check slvt_share), the rest LVT, with RVT only in the clock gates.

Changes
-------

Each change was judged on a development build with the sign-off's own power run (the workload's activity at SS),
checked with the sign-off's slack and electrical checks, and the last ones with flat timing.

=====================================  ==========================================  =========================
change                                 cause                                       measured saving
=====================================  ==========================================  =========================
SRAM clock gated by its chip enable    SRAM clock pins, 5.70 mW a slice            0.96 mW a slice, 7.7 mW
slice hold margin 10 ps (was 25)       2,121 hold buffers a slice, 22.5 ps of      0.04 mW a slice (hold
                                       hold at sign-off                            buffers 2,121 to 1,841)
threshold recovery after the ECO       LVT and SLVT logic with setup to spare      0.46 mW a slice, 3.7 mW;
                                                                                   about 1.1 mW at the top
top tree pointed at the LVT library    523 SLVT tree buffers                       flavour unchanged (571 of
                                                                                   762 SLVT); see below
=====================================  ==========================================  =========================

The figures of each step, from the development runs in runs/runs.csv (power-1-dev-1 to power-1-dev-5) and the
release runs. The block's figure is eight times the slice's plus the top's own cells. The first top step also has
the new synthesis and placement of revision 3's RTL, which moved the top's cells (35,425 to 34,199 placed).

==============================================  ========  ===========  ========
step                                            slice     top's own    block
==============================================  ========  ===========  ========
release 1.4                                     17.86     15.01        157.92
SRAM gate and slice hold margin (dev-1)         16.92
threshold recovery at both levels (dev-2, -3)   16.46     13.95        145.6
tree option, modes in sessions of their own     16.46     13.41        145.1
(dev-4, -5)
release 1.5 (slice-signoff-9, top-signoff-11)   16.46     13.42        145.12
==============================================  ========  ===========  ========

In the slice the gate took the SRAM row from 5.96 to 5.00 mW, the 17% of cycles with the chip enables low. The
threshold stage swapped 12,911 of the slice's 14,715 candidate cells and 24,368 of the top's 29,665 to RVT; the
slice's other logic fell from 1.66 to 1.42 mW and its registers from 3.14 to 2.95 mW, most of it internal power,
and its leakage from 0.48 to 0.37 mW. The slice's new tree has 143 buffers where release 1.4's had 98, and its
registers' row came out 0.08 mW higher on the new draw before the threshold stage. At the top, the step from dev-3
to dev-5 took 0.54 mW: the tree's row fell from 2.96 to 2.65 mW (792 to 759 buffers) and the hold buffers' from 0.84 to
0.59 mW (6,793 to 4,784), with the library option, the test modes timed in sessions of their own (66 cells put back
instead of 695) and the slice's new views in the same step, so the parts are not separated.

Tried and dropped
-----------------

- A slice tree with leaves aimed at 48 ps instead of 36 ps gave 121 tree buffers instead of 143, with 26 ps of skew
  instead of 14 at the tree. The hold that the skew costs would take back the saving, so the tree stays as it was.
- The first threshold stage read each test mode's constraints into the same session after the functional ones, and
  the constraints added up. Its last report read -13 ps at the spill outputs, which a fresh session timed at +12.6 ps.
  Each mode is now timed in a session of its own.
- The first stage swapped the slice's output-port drivers too. The top then failed the capacitance limit at TT on 4
  slice pins (24.6 fF against 23.04), since the RVT drivers' views allow less load. Port drivers keep their cells.
- The fast RVT library times XOR2 and XNOR2 by other arcs than the slow one, which the timer passes by at FF. These
  cells keep their LVT cells.
- Synchronizer stages were swapped in the first stage; they now keep their cells, so that their resolution time stays.
- The top's hold buffers (0.8 mW) follow the clock offsets between the port reference and the registers: at FF the
  spill output registers are clocked 70 ps before the reference pin that the output budget uses, and each such
  output takes about 75 ps of hold buffers. Designing these offsets out of the top's tree was not attempted in this
  release.

Targets and margins
-------------------

From make signoff on a clean clone of 9bb5bb3 (slice-signoff-9, top-signoff-11, own-1.5), the release runs and the
hand-off (handoff-6), against release 1.4 (slice-signoff-8, top-signoff-10, own-1.4, handoff-5):

===============================================  ==========================  ==========================
target or margin                                 release 1.4                 release 1.5
===============================================  ==========================  ==========================
workload power, top with eight slices, SS        157.9 mW                    145.1 mW (target 146.5)
workload power, slice                            17.86 mW                    16.46 mW
the top's own cells                              15.01 mW                    13.42 mW
throughput, fill to marks (FWD_DIS 0 and 1)      1.000, 10 and 12 cycles     1.000, 10 and 12 cycles
slice setup, SS                                  +14.1 ps                    +24.3 ps
slice hold, FF                                   +22.5 ps                    +10.4 ps
top setup over flops, macros and ports, SS       +15.0 ps                    +6.1 ps (missed)
top setup, all endpoints                         0.0 ps (borrowing latch)    0.0 ps (borrowing latch)
top hold, FF                                     +6.3 ps                     +9.4 ps
flat timing, four modes, SS and FF               setup met, hold +0.08 ps    setup met, hold +9.44 ps
port skew (47.2 ps)                              30.3 ps FF, 31.5 ps SS      40.7 ps
clock-pin slew (60 ps)                           slice 26.7, top 28.4 ps     slice 24.6, top 34.2 ps
electrical (Liberty limits)                      0 pins over                 0 pins over
IR drop at 1.25 times the workload (3%)          1.42%                       1.31%
SLVT share (28%)                                 7.29%                       3.26%
chains (8, within 5%)                            2,846 to 2,857, 0.39%       2,846 to 2,856, 0.35%
scan shift, BIST, TAP on final netlists          pass                        pass
spares, slice (1 to 3%, 20 um)                   1.44%, 14.9 um              1.46%, 15.0 um
spares, top (1 to 3%, 40 um)                     2.19%, 35.2 um              2.26%, 35.3 um
top pins, outline, channels, utilization         release 1.2's pins          release 1.2's pins, same
                                                                             outline and channels
global route of the top (10% reserve)            9 gcells, 1 over tracks     60 gcells, 5 over tracks
detailed route, DRC and LVS                      0 violations, pass          0 violations, pass
mutants                                          slice 96.7%, top 100%       slice 100%, top 100%
hold buffers                                     slice 2,121, top 5,979      slice 1,841, top 4,784
placed cells                                     165,017                     162,591
===============================================  ==========================  ==========================

Two margins came out worse. The top's setup over flops, macros and ports is +6.1 ps, at the spill read path into
``u_spill_buffer.spill_data_inverse[260]``, against +15.0 ps. The flow's timer reads that path at +25.8 ps, so the
threshold stage at its 25 ps target swapped the path's repeaters to RVT; the sign-off reads them about 20 ps
slower on their long wires. Without any swapped cell, the A0 fill inputs ``fill_data[291]``, ``[302]`` and
``[486]`` stand at +9.6 to +10.9 ps, and a run with a 45 ps target at the top (power-1-top45) gave +9.8 ps for
0.08 mW more. The new top's tree leaves these input paths less room than release 1.4's. The top's global route ends
with 60 gcells over the capacity less the reserve (5 over their tracks) against 9, from the new placement of revision
3's netlist, and the detailed route still leaves no violation. Port skew rose from 31.5 to 40.7 ps, within its limit,
and the slice's hold margin fell from 22.5 to 10.4 ps, by the lower hold margin of its repair.

Unchecked
---------

The SRAM figures rest on the macros' abstract views (typical-only timing, a clock pin energy at every edge). A gate
stuck open would be seen only in the power figure, because the macro model ignores an edge with ce_in low
(doc/design_review.rst, P9).
