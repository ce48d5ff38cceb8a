Flat timing inside slice 4 (flat-1, flat-2)
===========================================

The record run's flat timing (flat-1, netlists and parasitics of top-signoff-3 and slice-signoff-3, commit bb339e7)
failed setup by 29.8 ps at SS in func, capture and mbist, from a length decoder of u_slice4 to its walk table:

::

  Startpoint: u_slice4/decoders.position[0].u_decoder.length[3]$_DFF_P_
  Endpoint: u_slice4/u_walk.entry[2].exit_inverse_a5[2]$_DFF_P_
        -29.8   slack (VIOLATED)

The slice alone meets the same path by 96.8 ps. The path was timed again three ways at SS in func: the slice alone
with its own constraints and parasitics, flat in the router's timer as flat-1 did, and flat in the open timer (sta),
each with the same Liberty files and the same parasitics files of the sign-off runs.

================================== ============ ================ ===============
term (ps)                          slice alone  flat, router     flat, sta
================================== ============ ================ ===============
clock slew at the slice's clock    41.2         34.8             34.8
pin (clkbuf_0_clk/A)
launch clock at the register       169.5        382.6            382.7
capture clock at the register      143.3        330.5            330.6
launch less capture                26.2         52.1             52.1
common-path pessimism credit       6.3          32.2             32.1
derates (cell and net)             0.95 / 1.05  0.95 / 1.05      0.95 / 1.05
data path, clock pin to D          770.2        896.9            770.1
AO221 _14009_, C to Y              34.8         49.6             34.8
AO221 _14010_, C to Y              40.2         59.9             40.2
slack                              +96.8        -29.8            +96.9
================================== ============ ================ ===============

The clock terms cancel: the top's tree adds 26 ps of skew between the two registers, all of it on the common path,
and the pessimism credit returns it. The whole gap is in the data path, in the cell arcs. In the router's timer the
AO221 at _14009_ gets 33.2 ps from C to Y (before derate) in u_slice0, u_slice2 and u_slice6, and 47.2 to 50.4 ps in
the other five copies, with the same input slew (14.1 ps) and load (0.55 fF) in all eight. Its own delay calculation
for that arc (report_dcalc) gives 33.3 ps in u_slice4, and its stored arc does not. The open timer gives 33.2 ps in
all eight copies, and the path there equals the slice alone to 0.1 ps. The slice's timing view is therefore not
optimistic for the top on this path, and the gap came from the flat tool, not from the constraints or the clock
delivery.

Fixes
-----

- The own flat-timing check runs in the open timer (mk/own.mk), four sessions at a time.
- The flat run sources the slice's derates after the top's constraints, so that the SRAMs inside the slices take the
  10% that the slice is closed with. The top's constraints can't name them, because the top sees the slice as a
  block.

flat-2 (the same netlists and parasitics, open timer, all four modes at SS and FF):

======= ====== ================== =============
mode    corner setup WNS (ps)     hold WNS (ps)
======= ====== ================== =============
func    SS     0.00               15.05
func    FF     0.00               5.54
shift   SS     0.00               23.11
shift   FF     0.00               5.23
capture SS     0.00               15.05
capture FF     0.00               5.54
mbist   SS     0.00               15.05
mbist   FF     0.00               5.54
======= ====== ================== =============

The setup figure of 0.00 is the lockup latch scan_lockup_9, which borrows from the TAP's negative edge as the
sign-off run also reports it. Among flip-flops the worst setup slack in func at SS is 38.3 ps, at
u_fill_stage.fill_check[8] behind the L2 fill port. The eight sessions took 17 minutes with three at a time.

Drivers without parasitics (own-1.2)
------------------------------------

Every flat session reported 708 unannotated drivers and no record said what they were. The check now lists them
(``report_parasitic_annotation -report_unannotated``), sorts them by kind and fails on any that has a load, since a
loaded driver with no parasitics would time too well. On the release 1.2 netlists, in every mode and corner:

================================================ =======
kind                                             drivers
================================================ =======
unread input ports (``apb_paddr[0]``, ``[1]``)   2
spare outputs of two-output cells (FA and HA)    706
other drivers of no load, ties, slice outputs    0
drivers with loads                               0
================================================ =======

None has a load, so none needed parasitics. The same split was read from release 1.1's netlists (func, SS). The check
was seen to fail on release 1.1's top parasitics with one net's section removed: ``flat_timing: unannotated driver
with 1 loads: hold21456/Y`` and ``FAIL: func SS: 1 unannotated drivers have loads``.
