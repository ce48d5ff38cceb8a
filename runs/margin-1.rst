Timing margin (margin-1)
========================

Release 1.6 lays both levels out again from revision 3's RTL, unchanged, to bring the top's setup over flops, macros
and ports back above release 1.1's +20.4 ps, to have the flow's timer read what the sign-off reads, and to design the
clock offsets that the top's hold repair paid for out of the tree. PDU_ID, IDCODE, the testbench and its cases stay
release 1.4's.

Correlation of the flow with the sign-off
-----------------------------------------

``make timing-correlation`` (``scripts/timing_correlation.py`` and ``.tcl``) takes the 200 worst setup endpoints at SS
and the 200 worst hold endpoints at FF of each mode from the sign-off's own figures, and times each in a session of
the flow as its repair, threshold and ECO stages read them: both corners loaded, the flow's SPEF read for each. It
times them again on the sign-off's SPEF, so that the difference splits into what the parasitics explain (by launch
and capture clock arrival, cell and wire delay) and a residual. It fails when fewer than 95% of a mode's endpoints
agree within 5 ps, when a report line is not understood, and when a file, a fact or an endpoint is missing on either
side; it was seen to fail on a session table with one endpoint taken out and on a sign-off table without its slack
lines.

On release 1.5's layouts (the build of top-signoff-11 and slice-signoff-9), with release 1.5's flow session:

==============================  =============================  ===========================================
level, check                    within 5 ps, every mode        largest difference (flow less sign-off)
==============================  =============================  ===========================================
top, setup SS                   0.5% (func, capture, mbist),   +24.7 ps at spill_data_inverse[348] (flow
                                45% (shift)                    +38.4, sign-off +13.7): launch -14.6,
                                                               capture -11.9, cell -7.1, wire -12.5
top, hold FF                    100%                           +1.7 ps
slice, setup SS                 1.5% (shift 0%)                -20.5 ps at rd_marks[16] (flow +10.4, sign-off
                                                               +30.9), residual 18.3 ps
slice, hold FF                  100%                           +3.6 ps
==============================  =============================  ===========================================

Three causes were found.

- Extraction. The router's own extraction gave the long top-level nets about a tenth less coupling capacitance than
  OpenROAD's extractor, which the sign-off runs with the same rules (net7835 of the spill read path: 14.9 fF
  against 16.5 fF, 6.3 against 7.8 fF of it coupling). Its options for the coupling reach, context and threshold
  changed nothing, and neither did the cut resistances. The whole difference of the spill read path was here: the
  flow's session on the sign-off's SPEF read +6.17 ps, against the sign-off's +6.08 ps. Every flow stage now extracts
  with OpenROAD from a DEF of its database, with the cut resistances of the platform's RC figures, and on release
  1.5's top the result equals the sign-off's SPEF past its header (``flow/common/extract_wires.tcl``).
- Port budgets in a session of two corners. The constraints take each port budget from the register nearest the mean
  arrival, which the sign-off picks at one corner a session. The flow's session chose a register 9 to 11 ps before the
  mean at SS and 12 to 14 ps before it at FF, so the top's L2 inputs read 11 ps late for setup and the flow paid for
  the early reading at FF in hold buffers. The budgets are now moved by the chosen register's offset once the
  parasitics are in (``flow/common/port_budgets.tcl``): the residual of the top's input paths fell from 11.1 to
  0.4 ps.
- Output budgets. At an output the router times the reference register's early edge for setup and its late edge for
  hold, and takes credit for the clock path that the register shares with the launching one; the sign-off takes the
  check's own edge and no credit. The slice's outputs read 17 ps slow and the top's up to 42 ps slow in scan shift.
  Half the early-to-late spread left the slice 6.3 to 6.8 ps slow; the whole spread made the flow optimistic by the
  credit. Output budgets are now moved by the whole spread and then each port by the credit of its worst path.

On release 1.6's layouts (the layout of margin-1-dev-4, which the release repeats byte for byte; run
margin-1-corr-16):

==============================  =============================  ===========================================
level, check                    within 5 ps                    largest difference (flow less sign-off)
==============================  =============================  ===========================================
top, setup SS                   100% (func, capture, mbist),   -4,013 ps at u_tap.data_shift[20] in shift, where
                                83.5% (shift)                  the flow reports the crossing bound and the
                                                               sign-off the clock check; most optimistic +2.5 ps
top, hold FF                    100%                           +2.1 ps at u_arbiter.fill_ready_inverse (flow
                                                               +12.3, sign-off +10.2)
slice, setup SS                 98.5% (func, capture, mbist),  -5.6 ps at form_length_a3[5]; most optimistic
                                100% (shift)                   +1.9 ps at an SRAM data input (mbist)
slice, hold FF                  100%                           -1.1 ps; most optimistic +0.1 ps
==============================  =============================  ===========================================

The flow's SPEF now equals the sign-off's, so every remaining difference is a residual of the session. In scan shift
at the top 33 of the 200 endpoints differ by more than 5 ps, all on the flow's pessimistic side: 30 scan hops into
the slices, which the flow reads 5 to 10 ps slower on paths of more than 4.5 ns of slack (the cause was not found;
the timer's reconvergence mode is the sign-off's), and 3 endpoints where the flow's worst path is another check than
the sign-off's. That mode misses the 95% target, and the check reports it. The largest optimistic differences, +2.5 ps
for setup and +2.1 ps for hold, are the guard band that the floorplan document derives for the stages that repair and
recover (section Routing, Timing correlation).

Clock offsets
-------------

On release 1.5's top the tree builder had the slice clock pins among its sinks. It clocked them 150 ps before the
top's registers, 19 ps apart across the columns, and the slices' registers, 139 ps behind their pins at SS, ran early
against the top's: every path from a slice into the top asked for hold delay. The top's registers spread over 66 ps
at SS and 65 ps at FF, and 571 of the 762 tree buffers were SLVT. The changes, each judged on a development build with
the sign-off's slack, electrical and power checks:

=========================================  =================================  ================================
change                                     run                                effect
=========================================  =================================  ================================
extraction and port budgets as above;      margin-1-dev-1                     top hold buffers 5,402 before
SLVT barred while the top's tree is                                           the ECO; all tree cells LVT, mean
built; the ECO gives back hold delay that                                     arrival +36 ps at SS; the west
no mode needs                                                                 slices 85 ps after the others;
                                                                              setup fails by 17.1 ps
                                                                              (scan_in[0] to an APB
                                                                              synchronizer) and 12.7 ps
                                                                              (scan hop slice 0 to slice 1)
slices on taps of their own, aimed at the  margin-1-dev-2                     slice pins 248 to 252 ps at SS;
top's mean less their insertion; slice                                        top mean 404 ps; slice hold
chains ordered again after the tree;                                          buffers 1,841 to 1,300 (898 to
slice setup margin and threshold target                                       227 on scan inputs); top 4,420:
26 ps                                                                         the ECO gave back 1,878 and its
                                                                              repair put 1,915 back
chains of the top start on core-clock      margin-1-dev-3 and margin-1-       top setup over flops +1.9 to
registers; the ECO's repair pads no end    cand-1                             +24.6 ps; top hold buffers 2,620
that meets its margin, which is 10 ps at                                      (2,034 given back, 124 put back);
the top                                                                       slice 983 (166 on scan inputs);
                                                                              port skew 51.0 ps, over its
                                                                              47.2 ps limit
early L2 and fetch port registers get a    margin-1-dev-4 and the release     port skew 46.2 ps; top hold
clock buffer on their leaf                                                    buffers 2,388 (1,645 given back,
                                                                              120 put back); setup over flops
                                                                              +22.9 ps
=========================================  =================================  ================================

The slice's chains are ordered again after its tree: each chain takes whole clock leaves from one stretch of the
slice, the leaves in order of their earliest arrival at FF, latest first, and the flops of a leaf by a short path.
Scan inputs then follow a register on their own leaf or on a later one, and the 8 chains keep their 264 to 265 flops,
ports and lockup latches; the scan wires grew from 3,616 to 4,545 um and the slice's routed wire by 1.8%.

On the release layout the top's registers have a mean arrival of 395.8 ps at SS and 255.2 ps at FF, the slice pins
247.9 ps and 157.7 ps (floorplan document, section Clock). The slices' registers stand 9 ps (SS) and 12 ps (FF) before
the top's mean, against about 10 to 35 ps in release 1.5: their taps are tuned on placement estimates, and routing
took more off the slice taps than off the registers' trees. The register groups still spread over about 100 ps,
most of it in the spill entries' gated trees. Hold buffers by the endpoints that they feed, each buffer counted once
for each group (``scripts/hold_buffers.tcl`` on the final databases):

=====================================  ===========  ===========
endpoint                               release 1.5  release 1.6
=====================================  ===========  ===========
spill entries, data inputs             878          441
A0 fill registers, data inputs         1,753        948
spill entries, scan inputs             328          190
A0 check registers, data inputs        209          127
spill output registers, data inputs    178          62
all, top                               4,784        2,388
on scan inputs, top                    797          575
all, slice                             1,841        983
on scan inputs, slice                  898          166
=====================================  ===========  ===========

Tried and dropped
-----------------

- Half the reference register's spread at the outputs (margin-1-dev-1 and -2) left the slice's outputs 6.3 to 6.8 ps
  slow, and 7% of the slice's setup endpoints within 5 ps; the credit of each port's worst path closes it.
- The credit read port by port with a budget set between the reads timed the top again at every port, and the stage
  did not end in 15 minutes; the credits are now read first and the budgets set after.
- The tree builder's LVT library option was dropped, since the tree builder keeps its flavour only when SLVT is
  barred.
- With the slices among the tree builder's sinks and the LVT tree (margin-1-dev-1), the top's registers came 46 ps
  later than in release 1.5, which took the crossing bound from scan_in[0] into an APB register below zero.
- The ECO's hold repair with the router's padding (margin-1-dev-2) undid most of the surplus given back.

Targets and margins
-------------------

From make signoff on a clean clone of 796a4cd (slice-signoff-10, top-signoff-12, own-1.6; 91 minutes), the release
runs, the hand-off (handoff-7) and the correlation (margin-1-corr-16), against release 1.5 (slice-signoff-9,
top-signoff-11, own-1.5, handoff-6):

===============================================  ==========================  ==========================
target or margin                                 release 1.5                 release 1.6
===============================================  ==========================  ==========================
workload power, top with eight slices, SS        145.1 mW                    143.8 mW
workload power, slice                            16.46 mW                    16.42 mW
the top's own cells                              13.42 mW                    12.51 mW
throughput, fill to marks (FWD_DIS 0 and 1)      1.000, 10 and 12 cycles     1.000, 10 and 12 cycles
slice setup, SS                                  +24.3 ps                    +26.2 ps
slice hold, FF                                   +10.4 ps                    +10.0 ps
top setup over flops, macros and ports, SS       +6.1 ps                     +22.9 ps (target +20.4)
top setup, all endpoints                         0.0 ps (borrowing latch)    0.0 ps (borrowing latch)
top hold, FF                                     +9.4 ps                     +8.4 ps
flat timing, four modes, SS and FF               setup met, hold +9.44 ps    setup met, hold -0.66 ps at
                                                                             FF at one endpoint (missed)
flow against sign-off, within 5 ps               top setup 0.5% (shift       top 100% (shift setup 83.5%),
                                                 45%), slice setup 1.5%      slice 98.5% or more
port skew (47.2 ps; target 31.5 ps)              40.7 ps                     46.2 ps (target missed)
hold buffers, top                                4,784 (797 on scan          2,388 (575)
                                                 inputs)
hold buffers, slice                              1,841 (898 on scan          983 (166)
                                                 inputs)
top tree buffers                                 762, 571 SLVT               790, all LVT
clock-pin slew (60 ps)                           slice 24.6, top 34.2 ps     slice 24.8, top 27.1 ps
electrical (Liberty limits)                      0 pins over                 0 pins over
IR drop at 1.25 times the workload (3%)          1.31%                       1.30% (VDD), 1.31% (VSS)
SLVT share (28%)                                 3.26%                       2.88%
chains (8, within 5%)                            2,846 to 2,856, 0.35%       2,845 to 2,861, 0.56%
scan shift, BIST, TAP on final netlists          pass                        pass
spares, slice (1 to 3%, 20 um)                   1.46%, 15.0 um              1.55%, 14.7 um
spares, top (1 to 3%, 40 um)                     2.26%, 35.3 um              2.44%, 35.2 um
top pins, outline, channels, utilization         release 1.2's pins          release 1.2's pins, same
                                                                             outline and channels
global route of the top (10% reserve)            60 gcells, 5 over tracks    75 gcells, 7 over tracks
                                                                             (target 9 and none; missed)
detailed route, DRC and LVS                      0 violations, pass          0 violations, pass
mutants                                          slice 100%, top 100%        slice 100%, top 100%
placed cells                                     162,591                     152,525
===============================================  ==========================  ==========================

Three figures of the targets were missed after the changes above.

- Flat hold: -0.66 ps at FF at u_arbiter.evict_ready_inverse/D from l2_evict_valid (the first candidate: -3.98 ps at
  the same register). Flat timing counts the port budgets from the mean of every register of the flat design, which
  the slices' registers dominate, and that mean stands 27 ps before the top's at FF. The register is clocked 43 ps
  after the top's mean, and the ECO's repair left its hold at +8.4 ps in the top's own timing because its setup
  (+29.8 ps) would have fallen under the repair's 25 ps margin. Tuning the slice taps on the routed layout would
  move the flat reference onto the top's; it was not tried.
- Port skew: 46.2 ps, within its limit but above release 1.4's 31.5 ps. The LVT tree spreads the port registers over
  344 to 421 ps at SS. Three changes bore on it: the slice taps, the LVT tree, and the clock buffers in front of early
  port registers, which took the first candidate's 51.0 ps under the limit. Bounding the late port registers and the
  gated trees behind the clock gates was not tried.
- Global route: 75 gcells over the reduced capacity, 7 over their tracks. 73 are horizontal, all in the middle channel
  (y = 117 to 130 um), 65 of them where the vertical channels cross it (x = 60 and x = 110 to 120 um); their nets are
  about half synthesized logic and half repair buffers, with 46 clock and 18 scan nets among 1,838 crossings. The detailed route
  leaves no violation. This was not worked on in this release.

Unchecked
---------

The slice taps and the port-register buffers are tuned on placement estimates, and no own check bounds the slices'
offset from the top's mean on the routed layout (doc/design_review.rst R3). No metal-only patch has been run on
release 1.6's base (R11). The landing checks run the slice flow to global placement, before the slice's chains are
ordered again. The SRAM figures rest on the macros' abstract views.
