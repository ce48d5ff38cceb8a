Port skew, slew and hold buffers at the top (top-14 to top-21)
===============================================================

top-signoff-3 (the top-13 layout, commit bb339e7) failed port skew at two registers and the slew limit at four
pins, and the layout carried 7,050 hold buffers. The runs below start from the top-13 floorplan and power grid with
the slice views of the same commit, at four threads, and were judged by the flow's own timer on the placed, routed
and extracted database.

Causes
------

Port skew. The 2,058 port registers of the core clock spanned -18.5 to +51.7 ps around their mean of 394 ps at SS
after the ECO. The two late ones, u_unpack.marks_inverse[161] and [184], hang on the copy of u_unpack's mark gate
in column 1, and the branch to that copy ran through a BUFx8 and a BUFx4f on long wires (55 and 44 ps at FF). At
the tree stage the span had been -20 to +25 ps, so the late branch grew with the route.

Slew. The four pins over the limit sat on nets of 260 to 290 um between the strips and the slices, and on the
scan_en and carry nets into two slices. At placement their estimates were under the limit, and design repair kept
no margin.

Hold buffers. By what they feed, the 7,050 were 2,962 on scan inputs of the spill buffer, 1,367 on the fill
registers behind the L2 port, 669 on spill-buffer data inputs and the rest spread over the top's modules. The scan
chains were ordered by place alone, so that neighbours on a chain alternated between the gated trees of the four
spill-buffer entries, whose skew the shift path paid for. Of the rest, 2,609 came from the hold repair at global
route, which found 84 ends that missed hold and padded every end that met narrowly.

The fill registers take their data from ports whose minimum input delay is 0 ps (the specification's L2 budget),
while the clock reaches them about 390 ps after the port at SS, 5% OCV on top. Each of those paths needs that delay
added, which the repair does with the delay cells HB1xp67 to HB4xp67; no other cell than these and 13 BUFx2 carries
it.

Fixes
-----

- Chain segments keep the flops of each clock net together inside each 10 um column (scan_stitch.tcl), so that
  neighbours on a chain hang on one gated tree.
- The top's tree uses BUFx12f and BUFx8 only.
- Design repair keeps 20% of each slew limit and 10% of each capacitance limit in hand, at placement, after the
  gate copies and at global route.
- Hold repair at global route aimed at -0.1 ps in top-16, which leaves out the padding and left it to the ECO.
  That ECO routed 1,513 nets again and its routes broke the slew limit elsewhere, so top-19 pads at global route
  again.
- The reset ports get their input buffers too. buffer_ports refused them (RSZ-0085) because the reset selects are
  kept as instantiated, and the sign-off command's port_buffers item failed on rst_n, apb_presetn and jtag_trst_n
  (also in top-signoff-3). The selects are freed while the buffers go in.
- The ECO fixes slew on extracted wires in up to three rounds (top-17 to top-21, below).

The global route still overflows with a reserve: with a 15% adjustment on every signal layer (top-15), 790 gcells
overflowed in the middle channel, horizontally, between y = 118 and 127 um. The top routes with no reserve, as
before.

ECO slew rounds
---------------

The flow's own slew report saw no pin over the limit on top-14, while the sign-off command's quick run on top-17
(top-quick-1: slack, electrical and clocks only) found 90: scan_en is held at 0 by case analysis, under which the
router's timer gives its nets no slew. 85 of the 90 were SE pins, and the rest scan_en buffers and two repair
buffers on the scan_en port's net. Each round now lifts that case analysis for its report.

======== ==================================================================== ===============================
run      change                                                               sign-off quick run
======== ==================================================================== ===============================
top-17   route hold at -0.1 ps (top-16), a second ECO round of repeaters      top-quick-1: 90 pins over, port_buffers
                                                                              fails, slack met
top-18   reset ports buffered; case analysis of scan_en and test_mode lifted  top-quick-2: 11 pins over (0.857 ns),
         for the report, repeaters in both rounds                             setup -91.8 ps
top-19   hold padded at global route again, only scan_en lifted               top-quick-3: 1 pin over (0.385 ns),
                                                                              setup -98.9 ps
top-20   second round sizes buffer and inverter drivers to x8                 top-quick-4: 2 pins over (0.341 ns),
                                                                              slack and clocks met
top-21   repeaters a quarter of the way from the driver                       top-quick-5: 3 pins over (0.687 ns)
======== ==================================================================== ===============================

Lifting test_mode's case analysis too (top-18) reported nets that are constant in every mode, and the repeaters that
it put on them, with the incremental route around them, made real misses. In top-19 the one miss at setup is the
scan path from u_slice7/scan_out[7], launched by the slice's lockup latch on the falling edge, to a fetch-lane flop in
column 3, through a second-round repeater that was legalized in the middle channel. Sizing in place (top-20) changed
no net's route but the driver's, and met slack; its two pins over the limit are a net whose driver is a logic gate and
the repeater that the second round put on it. The quarter-way repeaters (top-21) came out worse, so the flow keeps
halfway repeaters, and adds a third round that sizes drivers alone. On top-20's database that round found no buffer
or inverter to size.

Results
-------

======================================== =========== =========== =========== ===========
figure (flow's timer, SS; hold at FF)    top-13      top-14      top-16      top-20
======================================== =========== =========== =========== ===========
port registers around the mean, tree     -20 / +25   -13 / +14   -13 / +14   -19 / +25
port registers around the mean, ECO      -19 / +52   -17 / +16   -17 / +16   -25 / +21
hold buffers after the tree              3,529       1,479       1,479       1,728
hold buffers, final                      7,050       4,203       2,630       4,326
of them on spill-buffer scan inputs      2,962       270         169         323
of them on fill-register data inputs     1,367       1,724       1,254       1,767
setup WNS (ps)                           0.0         0.0         0.0         0.0
hold WNS (ps)                            +6.0        +7.2        +7.2        +5.9
detailed-route violations after the ECO  0           0           0           0
design area (um2)                        43,240      43,065      42,972      43,089
======================================== =========== =========== =========== ===========

top-20 starts from the placement of top-18, with the reset-port buffers, whose tree spreads the port registers more
than top-14's did. The sign-off command measured them within its 47.2 ps bound at every corner (top-quick-4). The
flow keeps top-20's settings: top-16's 2,630 hold buffers came with an ECO that routed 1,513 nets again, and those
routes broke the slew limit elsewhere. The setup figure of 0.0 ps is the lockup latch that borrows from the TAP
clock. The whole sign-off run on the layout that make signoff builds with these settings is recorded in top-
signoff-4.