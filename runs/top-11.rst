Top routed (top-5 to top-11)
============================

The hold buffers of the earlier runs (top-3.rst) came from the clock tree, not from the port budgets. Each entry
gate of the spill buffer drove about 512 registers spread across the die, on 1,550 to 1,966 um of clock wire, and
such a gated tree arrived up to 150 ps after its neighbours; the chains and the data paths between those registers
then missed hold by up to 94 ps. The scan paths alone had 1,503 of the 4,253 endpoints that missed hold after the
tree. Four changes went into top-5 together: a clock gate whose registers stand in more than one column is cloned,
one gate for each column; global placement is driven by routability too; the router's buffering of nets that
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
