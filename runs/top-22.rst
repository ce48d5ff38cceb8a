IR drop, the middle channel and slew at the top (ir-grid-1, top-22 to top-36)
=============================================================================

Release 1.0 (top-signoff-6) failed the top's IR drop, VDD 2.63% against 1.9%, left two pins over the slew limit,
and routed its middle channel only with no global-route reserve. The runs below start from the release floorplan
and netlists; the slice is unchanged.

IR drop
-------

The sign-off's current report of top-signoff-6 shows where the drop accrued. The power analysis feeds each slice's
current (28.4 mA at 17.9 mW) into each of its 18 M6 supply pins at the slice's centre, and the nearest M7 strap of
the regular grid stood 2.9 um away on 0.288 um of M6 (1.32 ohm a micrometre): 4.1 mV at u_slice0, with 1.4 mV in
the V6 array. The M8 and M9 straps began 24 um in from the core's west and south edges, so the column of VDD bumps
at x = 12.5 um fell on no M9 strap and VDD had 20 bumps, not 25, and the slice in the south-west corner drew its
current from bumps 26 to 75 um away. doc/floorplan.rst sizes the new grid: M8 and M9 straps of 2.0 um every 6 um
per rail over the whole die (1.2 ohm a square in each direction, against 2.5), and a VDD and a VSS M7 strap 0.2 um
apart on either side of each slice's centre line, with the others every 10 um from them.

The grid was judged with the sign-off's IR check alone (ir-grid-1: ``signoff run --only ir`` on the release
routing with the new grid's special nets and pins spliced into its DEF, and the bumps written by
scripts/bump_sources.py from it):

::

  FAIL  ir           2 of 3 items passed, 717 s
        fail pending/*: nothing fails under the pending row conduit_pdu:ir: remove the row

================================ ================== ==================
figure                           top-signoff-6      ir-grid-1
================================ ================== ==================
worst drop VDD                   2.63% (u_slice0)   0.86% (u_slice7)
worst drop VSS                   1.82% (u_slice3)   0.86% (u_slice3)
VDD bumps fed                    20                 25
================================ ================== ==================

The split of the worst drop by term and by region is in doc/floorplan.rst.

Middle channel
--------------

Every slice pin but the neighbour buses lies on the slice's inner edge, and each bus keeps to a narrow band of it
(the 64 read-data pins within 7.2 um, the fill data within 10.6 um). The horizontal demand along the channel was
measured from global-route guides at a 10% reserve with scripts/channel_demand.py, which counts at each vertical
cut the nets whose M2, M4 or M6 guide crosses it, against each layer's tracks in the channel less its supply straps.
On the release placement (top-22) the worst cut, x = 72 um, was over capacity:

::

  x (um)   M2           M4           M6           all
  62        212/239      197/224      131/151     540/614
  72        258/239      230/224      149/151     637/614
  82        227/239      209/224      137/151     573/614
  nets at x = 72 um by what they join
     252  top logic
     103  slice rd_bytes
      46  slice unpack_marks
      46  slice fill_data
      30  u_unpack

Over the gcells that overflowed, the nets were the mark decoder and its outputs (26%), the read data and the
spill buffer's entries (33%) and the fill data (8%). The 256 unpacked-marks registers had gathered west of the
centre with their decoder (76 and 80 of them in the 30 um bins at x = 60 and 90, 5 at x = 150), so the marks of
slices 2 to 5 ran along the channel. The spill buffer's entry registers stood in their own columns but in a cluster
at 61% density beside each slice's read-data band.

======= ============================================================== =================================
run     change (each from top-23 unless told)                          global route at a 10% reserve
======= ============================================================== =================================
top-22  release placement                                              1,297 tracks over on 1,034 edges
top-23  new grid, test nets repaired (below)                           2,607 on 2,104
top-24  spill and marks registers fenced by column (strip, channel)    120,507 on 101,227
top-25  the same, each fence over the strip and the channel            204,723 on 149,693
top-26  marks registers at their slice pins, held while placing        382 on 326
top-27  top-26, spill entries stacked above their spill ports          25,597 on 22,860
top-28  top-26, channel held to 45% density by a partial blockage      stopped: taps under the blockage
top-29  top-26, two free sites beside each entry register              124 on 124
top-30  top-26, vertical channels blocked for placement                stopped: taps under the blockage
top-31  top-26, no rows in the vertical channels                       1,497 on 998
top-32  top-26, three free sites beside each entry register            81 on 76, all with free tracks
top-33  top-26, four free sites                                        81 on 81, all with free tracks
top-34  top-32, and beside each read multiplexer                       11 on 11, all with free tracks
top-35  top-34 with four sites                                         81 on 81, all with free tracks
top-36  top-34, placement density 0.45 instead of 0.55                 1 on 1, all with free tracks
======= ============================================================== =================================

The fences (top-24, top-25) were kept by the placer as exclusive boxes: the fill stage was pushed out of the south
strip into the west end and the north strip. Stacking the spill registers over their ports (top-27) pulled each
read-data net from its narrow band across the whole column. Rows cut out of the vertical channels (top-31) sent the
repair buffers of the long read-data nets, which had stood there, to the die's ends, and the west end overflowed.
The figures at the reserve move by tens of tracks from one placement to the next, so the last steps are near the
noise; the trend from top-26 to top-36 is the measure.

top-36 is what the flow now does (16540e2). Its route stage, whose repair at global route adds buffers, ends
with 8 gcells over the reduced capacity and none over their tracks; the detailed route ends with 0 violations.

::

  route: 8 gcells over the capacity less the reserve, 0 over their tracks
  [INFO DRT-0199]   Number of violations = 0.
  eco: round 1 finds no setup, hold or slew miss

The route stage's count was seen to fail on a made-up report: of two gcells with a capacity of 31 after the
reserve, the one with 36 wires (over the 34.4 tracks) is counted as short and the one with 33 is not.

doc/images/top_congestion_top-22.png and doc/images/top_congestion_top-36.png show the overflowing gcells of
top-22 (at the reserve) and of top-36's route stage, drawn by scripts/congestion_map.py from the congestion
reports. On top-36's placement the channel's worst cut is x = 142 um with 532 of 614 tracks.

Slew and the ECO
----------------

Design repair at placement, after the tree and at global route now runs with the case analysis of scan_en and
test_mode lifted (2271051), so their nets are repaired like the others. On top-26's routed layout the sign-off's
quick run (slack, electrical, clocks) found no pin over a limit, and on top-36's likewise:

::

  PASS  electrical   25 of 25 items passed, 586 s
  PASS  slack        90 of 90 items passed, 588 s

The ECO's first round had padded 213 hold ends that met narrowly on top-26, and its incremental route took up
435 nets, of which 274 it had not changed (7_finish.def against 8_eco.def). The round now opens only for a setup,
hold or slew miss (a02653a); top-36 has none on extracted wires, so its ECO changes and routes no net.

Hold buffers
------------

By what each buffer's chain feeds (the flow's database, top-20 is the release layout):

=================================== ======== ========
hold buffers                        top-20   top-36
=================================== ======== ========
fill registers (data and scan)      1,819    1,323
spill buffer (data and scan)        1,236    1,440
unpacked marks                      401      153
output ports (L2 spill and fetch)   352      1,095
other                               518      410
all                                 4,326    4,421
=================================== ======== ========

The fill registers and the marks lost 744 buffers, and the output ports gained 743. Each output's minimum budget
of zero counts from one reference register, and the output registers' clock arrivals now spread further from it:
at FF a fetch-response register of column 2 is clocked at 211 ps against the reference register's 267 ps in
column 0 (``u_fetch_response.g_lane[7].bytes_inverse[13]``), so its path to fetch_rsp_bytes[140] carries two delay
cells (slack +42.8 ps after them). At SS the port registers reach from 375 to 428 ps (mean 405), where top-20's
reached from 374 to 419 (mean 399). Hold at FF is +6.7 ps in the flow's timer (top-20 +5.9).
