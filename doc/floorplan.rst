Floorplan
=========

Conduit-PDU is laid out in two levels. The byte slice ``pdu_slice`` is hardened once and placed eight times
in the square top ``conduit_pdu``. Every width below is derived from the first synthesis of each level and
from the pin and wire counts of the interface specification. The layout scripts in ``flow/`` take these
figures from ``flow/pdu_slice/setup.tcl`` and ``flow/conduit_pdu/setup.tcl``, and
``scripts/check_floorplan.tcl`` holds the placed design to them.

Sizes are in micrometres. The ASAP7 placement site is 0.054 wide and 0.27 high.

Slice
-----

Outline
~~~~~~~

The first synthesis of the slice gave 12,664 cells with 2,171 registers and 2,673.3 um2, of which the two
SRAMs take 1,032.0 um2. The standard cells therefore take 1,641.3 um2, an average of 0.13 um2 a cell
rather than the kit's 0.10, because a sixth of the cells are flops. Scan replaces each DFFHQNx1 (1.08 wide)
by an SDFHx1 (1.35 wide), which adds 0.073 um2 a flop, 158 um2 in all. The starting cell area is
therefore 1,800 um2.

Utilization is counted as cell area over the core that the macros and their halos leave free. At the
54% start of the specification the cells need 3,333 um2. The macros block 1,280 um2 with their halos
(section Macros), so the core takes 4,613 um2. A die of 1:2 with a margin of 0.54 (two rows) on every
side between core and die edge then gives the figures below.

=================  ===========================  =====================
Item               Value                        Reason
=================  ===========================  =====================
Core               885 sites by 358 rows        47.79 by 96.66
Core margin        0.54 on every side           room for edge pins beyond the grid's straps
Die                48.87 by 97.74               1:2
Free core area     3,339 um2                    core less macros and halos
Start              53.9%                        1,800 um2 of cells
=================  ===========================  =====================

Macros
~~~~~~

Both SRAMs stand on the west long edge, flush with the core, and are stacked from the outer (south) end.
The wider ``fakeram_256x64`` (16.72 by 42.0) is at the outer end and the ``fakeram7_256x32``
(8.36 by 42.0) above it, so that the logic beside the inner end has the wider part of the slice. Both are
mirrored (MY), which turns their pins, all on the left edge on M4, to face the logic. Their origins lie on
the 48 nm pitch of M4, so every pin is on a track.

A halo of 2.0 keeps rows and cells away from the pins on the east side and above the upper macro. The two
macros are 2.016 apart (42 M4 tracks): abutted, the lowest pins of the upper macro broke M4 spacing to the
obstruction of the lower one. The halo leaves room for the four or five hold buffers that each SRAM input
needs. The blocked area is (16.72 + 2) by (42 + 2) for the lower macro and (8.36 + 2) by (42 + 2) for the
upper one, 1,280 um2 together.

Pins
~~~~

The slice has 936 signal pins, in three groups.

==========================================  =====  ==========  =====  ==============================
Pins                                        Count  Edge        Layer  Pitch
==========================================  =====  ==========  =====  ==============================
``la_in``, ``carry_out``                    320    east        M6     0.256 (4 tracks), 81.9 in all
``la_out``, ``carry_in``                    320    west        M6     0.256 (4 tracks), 81.9 in all
all others (fill, array, bound, unpack,     296    north       M5     at least 0.096 (2 tracks),
rd, bist, scan, clock, reset)                      (inner)            28.4 of 48.87
==========================================  =====  ==========  =====  ==============================

Bit j of ``la_in`` and of ``la_out`` stand at the same height, as do bit j of ``carry_out`` and of
``carry_in``. In the top, slice k+1 lies east of slice k across a vertical channel in the south row, and the
north row is turned R180, so these wires cross each channel straight on M6. The bits that the slice relays
(``la_in[j]`` to ``la_out[j+64]``, ``carry_in[j]`` to ``carry_out[j+104]``) are neighbours on the edge, so
the relays inside the slice are short. The lookahead pins take the 112 places nearest the inner end, where
the A1 and A2 registers are, and the carry pins follow. The long edges are 97.74 long, so the 81.9 of pins
leave 2.0 free at the inner corner and 13.8 at the outer end.

M6 is used on both long edges because the macros obstruct M1 to M4 over 84.6 of the west edge. The M6
straps stop at the core, 0.54 inside the die, so the pins in the margin touch no strap.

The inner edge holds 296 pins on M5, placed for wire length within that edge and at least 5 from its corners (2 on
the long edges), because at the top the gcell at a slice's upper corner lies mostly over the slice and keeps few
tracks. They need 592 of the 1,018 M5 tracks across the slice.

Power grid
~~~~~~~~~~

The slice routes on M1 to M6 and its grid ends on M6, where its supply pins are.

=====  ===========================  ===================================================
Layer  Shape                        Note
=====  ===========================  ===================================================
M1/M2  0.018 rails on every row
M5     0.12 pairs every 2.7         offset 1.5 from the core, so that no strap ends half over the SRAM
                                    supply pins (M4), which the M5 straps join where they cross them
M6     0.288 pairs every 5.4        supply pins of the slice
=====  ===========================  ===================================================

The slice's share of the static drop is 0.5%. With M5 pairs every 5.4 the drop was 0.53% at the rows
that end at the halo of the lower SRAM, whose rails are fed from one side only; at 2.7 it is 0.29%.

Top
---

Outline
~~~~~~~

The top is square. Its height is two slice rows, the middle channel and the two strips; its width is the
west end, four slices, three vertical channels and the east margin.

==================  ======  ============================================================================
Region              Width   Contents
==================  ======  ============================================================================
South strip         20.0    L2 pins, A0 fill registers, unpacker, pack stages, Hsiao encoders, spill
                            buffer and spill output registers
Middle channel      12.0    clock trunk, arbiter and fill-race compare, boundary resolution, fetch
                            request registers
North strip         20.0    fetch pins, selector builder, fetch response registers
West end            12.0    APB registers, TAP, BIST controller, reset synchronizers, scan, clock and
                            test pins
Vertical channels   10.0    neighbour buses between the slices of a row
East margin         10.0    the bus between slice 3 and slice 4
==================  ======  ============================================================================

With the slice at 48.87 by 97.74, the height is 20 + 2 x 97.74 + 12 + 20 = 247.48 and the width is
12 + 4 x 48.87 + 3 x 10 + 10 = 247.48.

The first synthesis of the top gave 21,644 cells and 6,323 registers in 3,316 um2, or about 3,780 um2 with
scan flops. The strips are sized from where those registers must stand:

- The south strip holds the registers of the spill buffer (2,932), pack stages (703), fill stage (645) and
  unpacker (469), three quarters of the top's flops, so with its share of the logic about 2,830 um2. At 60%
  this takes 4,720 um2, 19.2 across the 245.3 of the core, so the strip is 20.
- The north strip holds the 834 fetch response registers and the selector builder, about 490 um2, which
  would fit in 4. It is 20, which makes the top square, and the room also takes the repeaters of the read
  data that climbs over the north row.
- The middle channel holds the arbiter and resolution (465 flops, about 280 um2) in 2,700 um2, and the
  clock trunk. Its 12 is the limit of the specification.
- The west end holds 275 flops of APB, TAP, BIST and synchronizers, about 165 um2, and the 109 west pins.
  By area 8 would do, but the logic that broadcasts the BIST command and gathers the fail flags, the
  scan segments and their lockup latches and the trunk's root stand there too. At 8 the global route
  had 1,894 overflowing gcells along the west end, at 12 it had 38.

Slices
~~~~~~

The slices form two rows of four in a snake: ``u_slice0`` to ``u_slice3`` west to east in the south row
(R0), ``u_slice4`` to ``u_slice7`` east to west in the north row (R180). Every inner edge then faces the
middle channel and every east edge faces the next slice. Column c (0 to 3) holds slices c and 7 - c.
The rows are cut around the slices with a halo of 1.08.

Channels and east margin
~~~~~~~~~~~~~~~~~~~~~~~~

A vertical channel carries the 320 straight M6 wires between the paired pins of two slices, 0.256 apart,
and the repeaters and top cells that stand there. It is 10, the width of the plan.

The east margin carries the bus between slice 3 and slice 4: ``la_in`` of slice 3 from ``la_out`` of
slice 4 (112 wires) and ``carry_in`` of slice 4 from ``carry_out`` of slice 3 (208 wires), 320 in all.
A wire runs from its pin on the east edge of slice 3 up the margin, across the end of the middle channel,
to its pin on the facing edge of slice 4, so all 320 pass the height of the middle channel. The margin's
vertical layers M3, M5 and M7 have 27.8, 20.8 and 15.6 tracks a micrometre. With the router's 25%
reserve and the M5 and M7 straps this leaves about 44 tracks a micrometre, and 320 wires at 70% of them
need 10.4. The margin is 10.

Soft placement blockages cover the vertical channels and the east margin. Global placement then puts
the logic in the strips and the middle channel, while repeaters and hold buffers may still stand in the
channels. Without them the placer filled the central channel with the logic and repair buffers of the
paths that gather from all eight slices (pack records, selectors, resolution), and global routing
overflowed there.

Pins
~~~~

============================================================  =====  ========  ================================
Pins                                                          Count  Edge      Place
============================================================  =====  ========  ================================
``l2_fill_data``, ``l2_fill_check``, ``l2_spill_data``,       1,152  south     under the column of the slice
``l2_spill_check``                                                             that holds the byte, 288 a
                                                                               column
other ``l2_*``                                                36     south     anywhere on the edge
``fetch_rsp_bytes``, ``fetch_rsp_marks``, ``fetch_rsp_sel``   832    north     under the column of the slice,
                                                                               208 a column
other ``fetch_*``                                             12     north     anywhere on the edge
``clk``                                                       1      west      at the height of the middle
                                                                               channel
``apb_*``, ``jtag_*``, ``rst_n``, ``test_mode``,              108    west      anywhere on the edge
``scan_en``, ``scan_in``, ``scan_out``
============================================================  =====  ========  ================================

Byte 8k to 8k + 7 of a line belongs to slice k, and check byte k to the word of slice k, so the A0 and
spill registers of a slice's bytes stand below its column. A column spans its slice and half of each
channel beside it, 58.9, for 288 south pins on M5 and M7 at 2 tracks or more (613 places on M5 alone).

The pin placer placed the pins of release 1.1 and 1.2 by these rules. From release 1.3 every signal pin is made
from the record of release 1.2's abstract (``eco/conduit_pdu_pins_1.2.txt``), on the same layer and with the same
rectangle, so that a chip floorplan built for release 1.2 takes the block unchanged.

Power grid
~~~~~~~~~~

The top routes signals on M1 to M7 and carries its grid on M8 and M9. The bumps of each rail lie on a 50
grid and the two rails are 25 apart: VDD at (12.5 + 50i, 12.5 + 50j) and VSS at (37.5 + 50i, 37.5 + 50j), 25
of each over the die. Each bump is modelled as a 16 pad over the M9 straps of its rail beneath it
(scripts/bump_sources.py, which writes the sign-off's feed points from the routed DEF).

The grid is sized from the current it carries. The workload power of release 1.4 was 158 mW with the eight slices
(17.9 mW each), so each rail carried 251 mA, 10.0 mA a bump. Release 1.5's 145.1 mW (16.46 mW a slice) gives 230 mA,
9.2 mA a bump, and the grid is kept as sized. The sign-off's sheet resistance is 0.40 ohm a square on
M7 to M9 and 0.38 on M6, a V6 cut is 8.2 ohm. The top's share of the static drop is 1.9% (12.0 mV).

=====  ===========================  ================================================================
Layer  Shape                        Note
=====  ===========================  ================================================================
M1/M2  0.018 rails                  the top's own rows
M5     0.12 pairs every 5.4         top cells; cut around the slices
M6     0.288 pairs every 5.4        top cells; cut around the slices
M7     0.544 straps every 10        over the strips and channels
M7     0.544 pairs every 10         over each slice, 0.2 apart, VDD just west and VSS just east of the
                                    slice's centre line; they cross every M6 supply pin of the slice
M8     2.0 straps every 6           VDD at 3 + 6n, VSS at 6 + 6n, over the whole die
M9     2.0 straps every 6           as M8, vertical; supply pins of the top
=====  ===========================  ================================================================

M8 and M9 take the widest strap that the rules allow (2.0) at the wide-metal spacing (1.0). The effective
sheet resistance of one layer in its own direction is then 0.40 x 6 / 2.0 = 1.2 ohm a square, against 2.5
for the earlier 1.6 straps every 10, and each bump pad covers two or three straps of its rail. The power
analysis feeds each slice's current into every one of its 18 M6 supply pins at the slice's centre, 1.4 to
1.8 mA a pin. The M6 pin has 1.32 ohm a micrometre, so the M7 pair stands at the centre line: 0.37 of M6
costs 0.9 mV, where the nearest strap of the regular M7 grid, 2.9 away, cost 4.1 mV. The 3 by 2 via array
at the crossing (1.4 ohm) then takes 2.3 mV, the largest single term.

Split of the worst VDD drop, at the centre of u_slice0, from the sign-off's current report (top-signoff-6
with the earlier grid, ir-grid-1 with this one). The first two terms are the report's branch currents times
their resistances, the third is the rest of the drop:

===========================================  ===================  ===================
Term                                         earlier grid (VDD)   this grid (VDD)
===========================================  ===================  ===================
M6 pin, slice centre to the nearest M7       4.1 mV               0.9 mV
V6 array onto the M7 strap                   1.4 mV               2.3 mV
M7, M8, M9 and their vias up to the bumps    11.1 mV              2.2 mV
worst drop                                   16.6 mV (2.63%)      5.4 mV (0.86%)
===========================================  ===================  ===================

Worst drop by region, VDD and VSS, in the same two runs:

======================  ===============  ===============
Region                  earlier grid     this grid
======================  ===============  ===============
u_slice0 (south-west)   2.63%, 0.91%     0.85%, 0.56%
u_slice3 (south-east)   0.91%, 1.82%     0.58%, 0.86%
u_slice4 (north-east)   0.80%, 1.72%     0.58%, 0.84%
u_slice7 (north-west)   2.38%, 1.14%     0.86%, 0.57%
south strip             2.52%, 1.47%     0.51%, 0.56%
middle channel          2.02%, 0.81%     0.47%, 0.53%
north strip             1.44%, 0.61%     0.64%, 0.41%
======================  ===============  ===============

In the earlier grid the M8 and M9 straps began 24 in from the core's west and south edges, so the column of
VDD bumps at x = 12.5 fell on no strap and VDD had 20 bumps; the slice in the south-west corner (u_slice0)
drew its current from bumps 26 to 75 away. VSS, with all 25, dropped 1.82%.

The pairs over the slices take as many M7 tracks as the single straps every 5 did before: about 21 of the
156 tracks in each 10, 13%. M8 and M9 carry no signals, so their width costs no routing; the M7 to M8 vias
come every 6 along each M7 strap.

The vias from M6 to M7 take a cut pitch of 0.34 by 0.08 and those from M8 to M9 one of 0.114, because the
default arrays break the cut spacing of the kit's rules.

Clock
-----

The slice tree is built on the slice's clock pin with BUFx12f-class buffers, clock wires estimated on M5
and a skew bound of 30 ps. Each SRAM is clocked through a clock gate of its own (the macro's chip enable, see
Power in the specification), which is a sink of the register tree as the stage gates are. Without the gate, the
tree builder clocked the SRAMs apart from the registers that write and read them, and releases up to 1.4 took
their clock pins off the clock while the tree was built and gave each a leaf buffer beside the nearest register
leaf. The flow still does so for an SRAM whose clock pin has no gate.

Hold repair in the slice aims at 10 ps, both behind the tree and in the ECO. Release 1.4 aimed at 25 ps behind the
tree and signed off with 22.5 ps of hold, where flat timing reads hold inside a slice only 4 to 6 ps worse than the
slice alone. The surplus was about 280 hold buffers, most of them on scan inputs.

The top's clock enters on the west edge at the height of the middle channel. Its trunk is a balanced tree
of BUFx16f buffers along the middle channel: a root beside the pin, one buffer at the centre of the four
columns, one at the centre of each half, and at each column a register tap and a slice tap side by side. The
register tap drives the top's registers nearest to it; the west end joins column 0. The tree builder grows the
trees below the clock gates first and then those below the register taps, so that it counts the time behind each
gate. SLVT cells are barred while it runs: pointed at the LVT library alone, it still took SLVT twins for 571 of its
762 buffers in release 1.5, at about a sixth more internal power.

The slice tap drives the clock pins of the column's two slices through a chain of BUFx12f delay buffers, outside the
tree builder's nets. With the slices among its sinks, the tree builder clocked the west column's slices 85 ps after
the others and the top's registers later, to wait for the slices' insertion delay. The slices' registers are
clocked at the mean arrival of the top's registers, which is also the reference of every port budget: each slice
pin is aimed at that mean less the slice's insertion delay, midway between the early and late clock-tree figure
of its timing view at a 20 ps edge (139.3 ps at SS, 85.1 ps at FF). After the tree, delay buffers go in at the slice
tap until its pins are within half a buffer of that target at SS, on placement estimates.

The L2 and fetch port registers count their budgets from the same mean, and the port skew limit of 47.2 ps bounds
how far each may stand from it. After the slice taps, every leaf that clocks port registers more than 30 ps before the
mean at SS on placement estimates gets a clock buffer in front of those registers (a BUFx8 at their centre); routing
moved such registers by up to 17 ps, which the 30 ps leaves room for. In release 1.6 that took 489 of the 2,043 port
registers on 28 leaves.

The arrival targets and what the release reaches, midway between early and late arrival, on the final layout with
its extracted wires (``scripts/clock_arrivals.tcl``, on the layout of development run margin-1-dev-4, which the
release repeats byte for byte):

===============================  ==========================  ==========================  ==============================
group                            target                      SS: mean (min, max)         FF: mean (min, max)
===============================  ==========================  ==========================  ==============================
top registers, all               the budgets' reference      395.8                       255.2
L2 fill registers (A0)           the reference, port         389.6 (344.4, 417.8)        249.4 (218.8, 277.6)
                                 registers within 47.2 ps
spill output registers           as the A0 registers         393.4 (372.6, 421.4)        250.3 (236.4, 275.9)
fetch response registers         as the A0 registers         396.2 (368.2, 419.4)        254.6 (234.7, 271.2)
arbiter                          as the A0 registers         410.2 (397.9, 444.4)        265.6 (254.6, 292.1)
spill entries                    the reference, within the   395.6 (338.9, 447.8)        256.9 (215.0, 302.1)
                                 tree's 30 ps bound
slice clock pins                 reference less insertion:   247.9 (246.0, 250.3)        157.7 (156.4, 159.4)
                                 256.5 at SS, 170.1 at FF
===============================  ==========================  ==========================  ==============================

The slice pins came out within 4 ps of each other and 9 ps (SS) and 12 ps (FF) before their target: the target is
met on placement estimates, and routing took more off the slice taps than off the registers' trees. The sign-off
reads a port skew of 46.2 ps (release 1.5: 40.7 ps, release 1.4: 31.5 ps). Inside the tree builder's trees the
register groups still spread over about 100 ps, because the gated trees behind the clock gates and their clones are
balanced against the tap trees only coarsely; the spill entries, which no port budget binds, spread the most. The
hold that each group then needs is repaired to 10 ps at the top in the ECO (section Routing), where the surplus of
the earlier repairs is given back first.

A clock gate whose registers stand in more than one column is cloned before the trunk is built, one gate for
each column, on the same clock, enable and test-enable nets. The spill buffer's entry gates each drove about 512
registers spread across the die, and the pack, resolution and fetch-response gates spread as far. Their trees
came out up to 150 ps later than their neighbours' (1,550 to 1,966 um of clock wire for one gate), and hold
repair paid for that skew with about 5,000 buffers behind the tree, most of them on scan paths in the middle
channel. With one gate for each column every gated tree stays below its column's tap. Each clone takes its test
enable from the leaf of the scan_en tree nearest to it, since the original gate's leaf lies in another column.

Routing
-------

Every slice pin but the neighbour buses lies on the slice's inner edge, so the middle channel is where the top
meets all eight slices. Within that edge each bus keeps to a narrow band that the slice's own placement chose:
the 64 read-data pins span 7.2, the 64 fill-data pins 10.6 and the 32 exit bounds 4.4 of the 48.87. The top's
logic for a bus gathers at its band, and the horizontal tracks of the channel (M2, M4 and M6, 614 in its 12 at
a tenth in reserve) are the limit.

Three placement measures follow from the data flow.

- Each of the 256 unpacked-marks registers drives one slice pin. Before the timed placement each is placed in
  the row beside its slice's edge at the pin that it drives, and held there through both global placements.
  Left free, they gathered west of the centre with the mark decoder, and their nets ran up to 150 along the
  channel.
- The spill buffer's 2,304 entry registers and their 1,152 read multiplexers get three free sites either side
  in placement, which spreads them along their columns. They stand next to the read-data bands, where their
  local density reached 61% and used up the channel's tracks.
- The target density of global placement is 0.45. The top's cells fill about a third of the free area, so the
  lower target only spreads the clusters.

Global placement is driven by routability as well as timing, with the router's congestion estimate keeping 40% of
the tracks in reserve, and the global route keeps a tenth. The spare clusters stand fixed in the strips and the
channel, and at a quarter the channel's gcells went over the route's reserve (runs/top-37.rst). The count at the
reserve moves by ten and more between placement draws of the same settings, and the flow takes draw 2. The route stage goes on to the detailed
route only where every gcell has its tracks: a gcell over the reduced capacity still has the tracks of the
reserve, and the stage reports how many there are. runs/top-22.rst gives the demand along the channel and the
runs that led here. The router's own repair of nets that switching neighbours might disturb is turned off
(tools/), because no limit of the specification asks for it and its buffers stood in the middle channel.

Hold repair behind the tree and on the global route aims at zero slack at the top and 10 ps in the slice. The ECO
then times every mode on extracted wires, one session a mode, and gives back the delay of each chain of hold
buffers that the worst hold slack through it, over all four modes at both corners, does not need beyond a margin of
10 ps at the top and 15 ps in the slice (the slice's 10 ps and the 5 ps by which flat timing reads hold inside a
slice worse). A chain that no mode times keeps its buffers. The ECO's repair round then mends every end under 10 ps
and pads no end that meets it. In release 1.6 the top's ECO gave back 1,645 of 3,913 hold buffers and put 120 back.

The ECO on extracted wires opens a round for a hold or slew miss, or for a flop, macro or port under the 25 ps setup
margin; a lockup latch that borrows always reads 0 ps and does not count. A round routes its nets again, and the
router then moves some of their neighbours as well.

Timing correlation
~~~~~~~~~~~~~~~~~~

Every stage that repairs or recovers on extracted wires reads the same extraction as the sign-off: OpenROAD's
extractor with the platform's rules and the cut resistances of its RC figures, from a DEF of the stage's database.
On release 1.5's top the result equals the sign-off's SPEF past its header. The router's own extraction had given the
long top-level nets about a tenth less coupling capacitance.

A flow session holds the slow and the fast corner together, and the constraints' port budgets count from one
register chosen nearest the mean arrival, which sits at the mean of neither corner. Once the parasitics are in,
each budget is moved by that register's offset from the mean (the slow corner's for late budgets, the fast
corner's for early ones). At an output the router also times the register's other edge and takes credit for the
clock path that it shares with the launching register, where the sign-off does neither, so output budgets are moved
by the register's early-to-late spread and each port by the credit of its worst path.

``make timing-correlation`` compares the flow's figures with the sign-off's on the 200 worst setup endpoints at SS
and hold endpoints at FF of each mode. On release 1.6's layouts (runs/margin-1.rst) the flow is within 5 ps of the
sign-off for at least 98.5% of the endpoints of every mode and kind but one: the top's setup in scan shift (83.5%),
where the flow reads the scan hops into the slices 5 to 10 ps slower than the sign-off, on paths with more than
4.5 ns of slack. Every larger difference is on the flow's pessimistic side. The largest optimistic ones are +2.5 ps
for setup and +2.1 ps for hold at the top, and +1.9 ps in the slice. That is the guard band of the stages that repair
or recover on the flow's timing: the threshold stage keeps 25 ps (top) and 26 ps (slice) of setup on every path
through a cell that it swaps, and the hold margins are 10 ps (top) and 15 ps (slice), so no stage acts on a figure
within the band of its target.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in the metal layers alone. A typical fix of that
kind inverts or gates a term, selects between two sources, or adds a register to hold or delay a signal: a few
gates and one or two flops. Every cluster therefore holds the same 18 cells, in the drive strengths and the
threshold flavour that the design uses most.

=========================  =====  ==============================================================
Cell                       Count  Use
=========================  =====  ==============================================================
SDFHx1_ASAP7_75t_L         2      a register added by a fix; its scan input stays tied
INVx1, INVx2               2, 1   inversions
BUFx2, BUFx4f              2, 1   delay and drive
NAND2x1, NOR2x1            1, 1
AND2x2, OR2x2              1, 1   gating an enable or a valid
AOI21x1, OAI21x1, AOI22x1  3      one of each
AO22x1                     1      a two-way select with an inverter (the kit has no mux cell)
XOR2x1                     1      a parity or compare term
TIELOx1                    1      holds every input of the cluster low
=========================  =====  ==============================================================

A cluster is 8.2 wide in all and stands in two abutting rows, 4.3 wide and 0.54 high. Outputs are left open.
Clock, data, scan input and scan enable of each spare flop are tied low, and the flops are on no scan chain,
since they hold no state of the design. Spares are named ``spare_c<NN>_<cell>_<n>``, the tie cell
``spare_c<NN>_tie``, and the tie net ``spare_c<NN>_low``. They are placed and fixed at the start of the
placement stage, before global placement, and marked so that no repair step resizes, buffers or removes them.

A metal change takes the nearest free spare of each new gate's function within 60 um of the gate's connections, and
frees the cells that it leaves unused by tying their inputs low; those count as spares from then on. In release 1.4,
revision 3 took three gates (AND2, NAND2, OR2) at 13.5 to 15.5 um and two buffers at 1.1 and 5.0 um, and freed six
cells (runs/eco-2.rst). Release 1.5 lays both levels out again from revision 3's RTL, so every spare is free again.
The spares keep their LVT cells through the threshold recovery, as the drive that a later fix expects.

Reach
~~~~~

A spare put into a path adds a detour of twice its distance from the logic. On M3 (36 ohm and 0.154 fF a
micrometre in the platform's wire model), 80 of wire adds 12.3 fF and an Elmore delay of 18 ps, and with the
load on an x2 driver the detour costs about 30 ps at SS, 3% of the 943.4 ps period. The top's clusters are
therefore within 40 of every logic cell.

The slice's logic is about three times as dense as the top's (4.7 cells a square micrometre against 1.6), so a
radius of 40 would leave it four clusters for about 16,000 cells, 0.4%. The slice's clusters are within 20 of
every logic cell instead, which gives it about one cluster for each 1,200 cells, as the top has.

Placement
~~~~~~~~~

The script (``flow/common/spare_cells.tcl``, called from ``flow/pdu_slice/spares.tcl`` and
``flow/conduit_pdu/spares.tcl``) finds the free places by query of the rows and of what already stands in them
(taps, the held marks registers and earlier clusters). Centres go first on a lattice that tiles the core with
diamonds of the radius, where a free place lies within half a radius. Sample points every 2 (slice) or 4 (top)
over all rows then show what no cluster reaches, and further clusters go greedily where they reach the most of
it, until every sample is within the radius. The radius is the reach less the sampling pitch and the half
width of a cluster, 16 in the slice and 34 in the top.

The next change to the block is in the arbiter. A trial global placement, which the real one starts afresh
from, shows where the placer puts the arbiter (the south-west corner, next to the APB and L2 control pins), and
two clusters stand at the centre of its cells ahead of the lattice.

