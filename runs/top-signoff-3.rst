Third whole sign-off of the top (top-signoff-3) and the own checks
==================================================================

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
second run (42 ps, top-signoff-2.rst) and now misses at two of 2,052 port registers. The slice's run was made on
the same GDS after its last stream, and its report lists no GDS among its inputs; both runs took a build folder
outside the checkout, which is the likely cause, and a run with build/ in the checkout has not been made.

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
