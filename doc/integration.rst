Conduit-PDU integration notes
=============================

``conduit_pdu`` is delivered as one hard block, 247.48 um square, routed on M1 to M7 with its power grid on M8 and
M9. It holds the eight byte slices ``u_slice0`` to ``u_slice7``, each an instance of the hardened ``pdu_slice``, and
the 16 SRAM macros inside them. A chip places ``conduit_pdu`` alone. The views of ``pdu_slice`` are delivered beside
it for flat timing and for LVS of the top, and are not placed by the chip.

The figures below come from the release 1.7 layouts, built by ``make signoff`` on a clean clone of commit
fe195a2 (the top judged by sign-off run top-signoff-13, the slice by slice-signoff-11), and the top's hand-off views
were written and read back from those databases by ``make conduit_pdu-handoff`` on the same build (run handoff-8).
Both levels are signed off, and the remaining estimates are listed under Estimates and open items.

Release 1.7
-----------

Release 1.7 repairs the top's behaviour at resets and in the TAP's BIST path, and lays the top out again from that RTL
(runs/reset-1.rst). For the integrator, the differences against release 1.6 are:

============================ ==========================================================================================
item                         release 1.7
============================ ==========================================================================================
function                     revision 3 with the repairs below; PDU_ID 0x50445503 and IDCODE 32'h3C0D0001 unchanged
readies in reset             l2_fill_ready, l2_evict_ready, fetch_ready and apb_pready fall with their reset port, so
                             nothing is accepted at the first edge of a reset, and an APB transfer pending through
                             apb_presetn completes at P4 (interface specification, section APB reset)
TAP update                   the instruction register and the BIST start level load on the falling edge of TCK in
                             Update-IR and Update-DR
BIST status                  done rises two clk edges after the record's last change; a core reset keeps fail and the
                             record; STATUS reads BIST_FAIL only with BIST_DONE
constraints                  the reset ports' paths to the readies are bounded (Constraints below)
GDS, netlist, SPEF, Liberty  new for the top; the slice's are release 1.6's
============================ ==========================================================================================

Release 1.6
-----------

Release 1.6 lays both levels out again from revision 3's RTL to restore the top's setup margin, to correlate the
flow's timing with the sign-off and to design the top's clock offsets out of its tree (runs/margin-1.rst). No port,
register or function changes. For the integrator, the differences against release 1.5 are:

============================ ==========================================================================================
item                         release 1.6
============================ ==========================================================================================
function                     revision 3, unchanged; PDU_ID 0x50445503 and IDCODE 32'h3C0D0001
clock tree                   all LVT at the top; the slices hang on taps of their own; the top's registers have a
                             mean arrival of 395.8 ps at SS and 255.2 ps at FF (release 1.5: 375.6 and 245.0 in
                             the flow's figures), the port registers' arrivals are in the table below
port budgets                 unchanged; port skew 46.2 ps against the limit of 47.2 ps (release 1.5: 40.7 ps)
workload power               143.8 mW at SS with the eight slices (release 1.5: 145.1), each slice 16.42 mW
LEF                          the top's pins, layers and order equal release 1.2's (own check ``top_pins``); the
                             slice's pins are those of release 1.5 placed again
GDS, netlist, SPEF, Liberty  every file is new
scan                         the slice's chains are ordered again after its clock tree, and every chain of the top
                             starts on a core-clock register; lengths and lockup latch rule as before (Test below)
spare cells                  every spare is free; the hand-off has no ``conduit_pdu_spare_use.txt``
============================ ==========================================================================================

Release 1.5
-----------

Release 1.5 is revision 3 of the block, laid out again at both levels from its RTL to take the workload power down
(runs/power-1.rst). No port, register or function changes. For the integrator, the differences against release 1.4
are:

============================ ==========================================================================================
item                         release 1.5
============================ ==========================================================================================
function                     revision 3, unchanged; PDU_ID 0x50445503 and IDCODE 32'h3C0D0001
workload power               145.1 mW at SS with the eight slices (release 1.4: 157.9), each slice 16.46 mW
                             (17.9); the specification's section Power gives the rows
clock gates                  each SRAM is clocked through a clock gate of its own, enabled by its chip enable and
                             held open by ``scan_en``
cells                        most logic cells are RVT: the netlists need the LVT, SLVT and RVT libraries of the kit
LEF                          the top's pins, layers and order equal release 1.2's (own check ``top_pins``); the
                             slice's pins are placed again and its LEF differs
GDS, netlist, SPEF, Liberty  every file is new; each Liberty view carries the level's leakage at its corner
scan                         chains stitched again (Test below); the lockup latch rule is unchanged
spare cells                  every spare is free; the hand-off has no ``conduit_pdu_spare_use.txt``
============================ ==========================================================================================

Release 1.4 is built from its own commit (0254a9d, with the layout and flow of b0be838) with ``make signoff``,
release 1.3 from 2c5dbf6, release 1.2 from 15f79de and release 1.1 from 74bb674.

Revision 3
----------

Revision 3 bounds the retries of a fetch. Every retry now counts toward the starvation counter, also those that a
fill of the fetched index explains, and every window keeps the L2 out as well as the core, whatever the value of
FWD_DIS. A fetch that the core presents again by edge Q+9 after each retry and holds until it is accepted is served
after at most 8 retries, while it is the core's only fetch outstanding (specification, section Array slots and
ordering). Revision 2 put a condition on the L2, that it must not repeat fills of one index without end while a fetch
of that index waits; revision 3 drops it, and the L2 may fill any index at any time. A window costs the L2 up to 7
acceptances with either value of the bit, where revision 2 cost it 1 with FWD_DIS at 0. With several fetches
outstanding the block gives no bound, and a core that needs one must present a retried fetch alone until it is served.

Revision 2
----------

Revision 2 added CTRL.FWD_DIS. Against revision 1 (release 1.1), the differences are:

============================ ==========================================================================================
item                         revision 2
============================ ==========================================================================================
CTRL (APB 0x004)             bit 1 is FWD_DIS, read and write, reset 0. At 1, no fetch is served by forwarding, the core
                             sees a fill's new marks 12 cycles after the fill instead of 10, and a starvation window
                             holds both L2 readies low for its 7 edges (in revision 3 every window does). Software
                             written for revision 1 must write bit 1 as 0.
PDU_ID (APB 0x000)           0x50445502; the low byte is the revision
IDCODE (TAP)                 32'h2C0D0001, version field 2
============================ ==========================================================================================

Outline
-------

============ ============== ======================= ================================================================
level        size (um)      routing layers          abstract
============ ============== ======================= ================================================================
conduit_pdu  247.48 square  M1 to M7, grid M8, M9   M1 to M9 obstructed over the whole outline, supply pins on M9
pdu_slice    48.87 x 97.74  M1 to M6                M1 to M6 obstructed, supply pins on M6, M7 and above free
============ ============== ======================= ================================================================

The block is delivered in R0 with its origin at the lower left corner. The chip routes nothing over it. Its edges are
fixed by the data flow: the L2 on the south edge, instruction fetch on the north edge, APB, TAP, clock, reset and test
on the west edge, and nothing on the east edge. The floorplan document derives every width and the place of the
slices (section Top).

Pins
----

The abstract has 2,140 signal pins, read from the LEF and DEF of the release run.

====== ====== ================ =========================================================================
edge   pins   layers           ports, at um from the south or west end of the edge
====== ====== ================ =========================================================================
south  1,188  M5 708, M7 480   ``l2_fill_data``, ``l2_fill_check``, ``l2_spill_data`` and ``l2_spill_check``
                               under the slice column that holds the byte (x 14.9 to 232.6), the handshakes
                               and indices at x 63.2 to 70.3, ``l2_fill_start`` at x 124.7 to 125.7
north  844    M5 498, M7 346   ``fetch_rsp_bytes``, ``fetch_rsp_marks`` and ``fetch_rsp_sel`` under the slice
                               columns (x 26.5 to 228.5), the request and response handshakes and
                               ``fetch_index`` at x 63.2 to 67.7
west   108    M4 58, M6 50     ``scan_in`` at y 2.0 to 2.4, ``scan_en`` at 90.6, APB at 101.3 to 118.7,
                               ``rst_n`` at 118.2, ``test_mode`` at 118.5, the TAP at 118.5 to 119.9,
                               ``scan_out`` at 120.2 to 127.1, ``clk`` at 123.8 (the middle of the middle
                               channel)
east   0
====== ====== ================ =========================================================================

``apb_paddr[1:0]`` stand at the north end of the west edge (y 245.4) and are connected to nothing inside, because the
APB byte address ignores its two low bits (interface specification, section Ports).

Power
-----

The chip feeds the block through bumps that land on its M9 supply pins. The bumps of each rail stand on a 50 um grid,
and the two rails are 25 um apart. Coordinates are from the block's origin.

===== ======================================== ====== ======================================================
rail  bump centres (um)                        bumps  M9 supply pins under them
===== ======================================== ====== ======================================================
VDD   (12.5 + 50i, 12.5 + 50j), i, j 0 to 4     25     41 straps 2.0 wide, x = 3 + 6n, y 1.07 to 246.25
VSS   (37.5 + 50i, 37.5 + 50j), i, j 0 to 4     25     41 straps 2.0 wide, x = 6 + 6n, y 1.07 to 246.25
===== ======================================== ====== ======================================================

Below M9 the M8 straps run east to west on the same pitch, pairs of M7 straps cross the slices' M6 supply pins at
each slice's centre line and every 10 um from it, and M5 and M6 meshes feed the top's own cells (floorplan document,
section Top, Power grid). The IR-drop limit of 3% per rail at 1.25 times the power of back-to-back fills with a fetch
read every cycle is measured from the bumps, each modelled as a 16 um pad over the M9 straps of its rail. That power is
the workload's steady part, 161.95 mW with the eight slices at SS (the whole workload averages 144.1 mW), and the
release run gives VDD 1.81% (top 1.16% plus slice 0.29%, times 1.25) and VSS 1.46%. The drop in the package, the bumps
and the chip's own grid lies outside that figure, so the chip must hold the supply at the bumps.

Clocks
------

Every clock enters on the west edge and has its own tree in the block. The three clocks are asynchronous in func,
capture and mbist, and run from one 100 MHz tester edge in shift (specification, section Clocks, resets and modes).

=========== ========================== ======== ========================================================
clock       func, capture, mbist       shift    uncertainty and derate in every mode
=========== ========================== ======== ========================================================
clk         943.4 ps                   10 ns    28 ps setup, 8 ps hold, OCV 0.95 early, 1.05 late
apb_pclk    10 ns                      10 ns    as clk
jtag_tck    20 ns                      10 ns    as clk
=========== ========================== ======== ========================================================

Port budgets are measured from the clock's arrival at the block's own port registers, not from the clock port. Each
hand-off constraint file holds one mode at one corner, and gives every delay against the clock edge with that
corner's arrival at the reference register (the port register nearest the mean) added in. A chip must therefore time its side of each interface against the insertion
delays below, which the hand-off check measured on the delivered netlist and wires at each corner, midway between the
early and late arrival of the clock's rising edge.

=================== ========== ========== ========================== ==========================
port registers      clock      registers  SS: range (mean), ps       FF: range (mean), ps
=================== ========== ========== ========================== ==========================
L2 inputs           clk        606        370.0 to 422.7 (392.1)     232.6 to 275.0 (251.8)
L2 outputs          clk        588        373.0 to 420.0 (389.7)     241.6 to 273.6 (252.6)
fetch inputs        clk        18         386.7 to 431.7 (422.3)     254.7 to 276.0 (274.3)
fetch outputs       clk        836        368.8 to 435.3 (385.9)     231.3 to 284.6 (248.0)
APB inputs          apb_pclk   67         135.8 to 137.4 (136.7)     78.6 to 80.7 (79.7)
APB outputs         apb_pclk   35         135.8 to 137.4 (136.6)     78.6 to 80.7 (79.6)
TAP inputs          jtag_tck   8          64.3 to 64.9 (64.7)        37.1 to 37.6 (37.3)
``jtag_tdo``        jtag_tck   1          64.5                       37.4
``scan_in``         clk        8          367.5 to 423.3 (395.1)     231.3 to 284.3 (257.9)
``scan_out``        clk        8          372.9 to 427.6 (391.3)     237.4 to 294.8 (256.4)
=================== ========== ========== ========================== ==========================

Every scan input starts a chain on a core-clock register. The budgets themselves are the interface specification's
(section Ports) and are restated here once, with the time that they leave inside the block.

=================== ====================================== ============================================================
ports               input and output delay                 left inside the block
=================== ====================================== ============================================================
``l2_*``            613 ps (func, capture, mbist)          943.4 - 613 - 28 = 302 ps to the first register
``fetch_*``         425 ps                                 943.4 - 425 - 28 = 490 ps
``apb_*``           5 ns (50% of 10 ns)
``jtag_tms``,       50% of the TCK period in, 25% out      ``jtag_tdo`` leaves on the falling edge of ``jtag_tck``
``jtag_tdi``,
``jtag_tdo``
clock and test      50% of the mode's clock period         ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
                                                           ``rst_n``
every port in shift 50% of 10 ns, the TAP's as above
=================== ====================================== ============================================================

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. Sign-off run top-signoff-12 measured a port
skew of 46.2 ps against its limit of 47.2 ps over the ``clk`` port registers (release 1.5: 40.7 ps, release 1.4:
31.5 ps at SS).

Constraints
-----------

The hand-off holds one constraint file per mode and corner, ``conduit_pdu_<mode>_<corner>.sdc``, for ``func``,
``shift``, ``capture`` and ``mbist`` at ``slow``, ``fast`` and ``typical``, each valid at its corner only. Each is the project's constraint file of that mode read on the final netlist with its extracted wires and
written out again, so it is plain SDC that names only objects of the delivered netlist and needs no other file. The
project's own files source their neighbours (clocks, derates, interfaces) and take the reference register of the port
budgets from a helper of the sign-off command, which a chip's timer does not have, so they are kept in the repository
with their written reasons and are not part of the hand-off. The driving cell is written without a library name, so
that each corner finds it in its own library.

========= =========== ======== ==============================================================================
mode      test_mode   scan_en  difference from func
========= =========== ======== ==============================================================================
func      0           0
shift     1           1        all three clocks at 10 ns and timed together, every port but the TAP's at 50%
                               of 10 ns, functional crossings bounded at 943.4 ps into their synchronizers
capture   1           0        reset ports drive the domain resets directly, clocks at speed
mbist     0           0        the same constraints as func at this level, while the slice's own mbist
                               constraints hold ``bist_mode`` at 1
========= =========== ======== ==============================================================================

Every mode keeps these exceptions, each with its reason in the source files.

- The three clocks are in asynchronous groups with ``-allow_paths`` (not in shift), and every crossing between them is
  bounded by ``set_max_delay -ignore_clock_latency 943.4`` with no hold check.
- Each reset port is bounded by two periods of its domain clock (in func 1,886.8 ps, 20 ns and 40 ns) with no hold
  check.
- ``rst_n`` to ``l2_fill_ready``, ``l2_evict_ready`` and ``fetch_ready``, and ``apb_presetn`` to ``apb_pready``, are
  bounded to two periods of the domain clock from the mean clock arrival at the registers, on top of the ports' own
  delays, because each ready falls with its reset port.
- The relayed halves of the slice buses that tie to zero (``u_slice0/carry_out[207:104]``,
  ``u_slice7/la_out[111:64]``) are held at 0 by case analysis.

To merge a mode into a chip's constraints for flat timing with this netlist, keep the exceptions and the case analysis
above, set ``test_mode`` and ``scan_en`` at their source in the chip, and replace the block's ``create_clock``,
``set_input_delay``, ``set_output_delay``, ``set_driving_cell`` and ``set_load`` lines with the chip's clocks and
paths. The chip's clocks must keep the three domains asynchronous, or keep the crossing bounds where they share a
source. For timing with the abstract, the Liberty views carry the block and the chip needs only its own side of each
interface, against the budgets above.

Resets
------

Each domain has its own active-low asynchronous reset. Assertion acts at once, and the release is synchronized by two
rising edges of the domain clock, so ``clk`` and ``apb_pclk`` must run while their resets are asserted. Outside reset,
``apb_pclk`` may stop between APB transfers, and ``clk`` while the core is idle. The minimum lengths are the
specification's (section Clocks, resets and modes).

=============== ===================== =========================================================================
reset           minimum length        after the release
=============== ===================== =========================================================================
``rst_n``       16 ``clk`` cycles     the readies load 1 at the third ``clk`` edge, the first fill, eviction or
                                      fetch is accepted at the fourth
``apb_presetn`` 4 ``apb_pclk`` cycles ``apb_pready`` loads 1 at the third ``apb_pclk`` edge, and a transfer with
                                      its setup phase there completes at the next
``jtag_trst_n`` 40 ns (2 TCK          the TAP leaves Test-Logic-Reset with TMS from the third TCK edge, and no
                periods), no TCK      TCK edge is needed during the reset
                edge needed
=============== ===================== =========================================================================

At power-up all three resets are asserted together, ``jtag_trst_n`` among them, because its reset holds the BIST start
level at 0 and so no power-up state of the TAP can start a run. They may be released in any order. What a reset of one
domain alone does to traffic in flight is given in the interface specification (section Requests on one index or
slot, and resets). No port tells the L2 that its lines are gone, so an L2 that runs on through a core reset or a BIST
run must fill a line again before it evicts it.

Test
----

=============== ===================================================================================================
signal          rule
=============== ===================================================================================================
``test_mode``   static: 1 in shift and capture, 0 in func and mbist. It changes only while ``rst_n``,
                ``apb_presetn`` and ``jtag_trst_n`` are all asserted, because the reset select is an AND-OR of
                kit cells that could pulse otherwise. While it is 1 each reset port drives its domain's resets
                directly.
``scan_en``     1 in shift only. It is also the test enable of every clock gate, so every gated clock runs while it
                is high. It reaches the flops through a buffer tree in the block and has 50% of the mode's period.
reset ports     held high while shifting, as in the scan-shift simulation. The 10 TAP flops with an asynchronous
                reset are on the chains and take their reset from ``jtag_trst_n`` directly while ``test_mode``
                is 1.
clocks          in shift, ``clk``, ``apb_pclk`` and ``jtag_tck`` come from one tester edge at 100 MHz, so the
                crossings of the chains between domains are timed through their lockup latches.
=============== ===================================================================================================

There are eight chains. Chain k runs from ``scan_in[k]`` through a share of the top's flops in the south half (chain 0
also takes the APB flops and chain 7 the TAP flops), a lockup latch, segment k of every slice from ``u_slice0`` to
``u_slice7``, and a share of the top's flops in the north half to ``scan_out[k]``. Every slice segment ends in a
lockup latch at the slice's ``scan_out[k]`` (64 in the slices), and the top adds one before slice 0 on every chain and
one where chains 0 and 7 change clock domain (10 at the top). The latches are ``DLLx1_ASAP7_75t_R``, transparent while
the clock of the element before them is low. The six reset synchronizer flops are the only flops off the chains.

====== ============ ============ ============ ======== ========== ========== ===============
chain  top, south   each slice   top, north   flops    latches    inverted   shift cycles
====== ============ ============ ============ ======== ========== ========== ===============
0      459          264          280          2,851    2 + 8      yes        2,851
1      455          264          280          2,847    1 + 8      yes        2,847
2      454          264          280          2,846    1 + 8      no         2,846
3      454          265          280          2,854    1 + 8      no         2,854
4      454          264          280          2,846    1 + 8      no         2,846
5      454          264          280          2,846    1 + 8      no         2,846
6      454          264          280          2,846    1 + 8      no         2,846
7      456          265          280          2,856    2 + 8      no         2,855
====== ============ ============ ============ ======== ========== ========== ===============

The segment lengths are those of the scan stitch of the release run, and the totals, inversion and shift cycles are
those of the project's own chain count and scan-shift simulation on the release 1.5 netlists (own-1.5). Release 1.5
stitches the chains again: against release 1.4 chains 0, 1 and 7 moved by one flop, chains 0 and 1 now return their
input inverted and chain 7 does not. The latch column counts the top's latches and then the slices' eight. A chain
returns its input inverted when it holds an odd number of flops, because the scan flops shift from QN. Chain 7 takes one cycle fewer than its length, because
``u_tap.tdo_q`` on it captures on the falling edge. The FWD_DIS synchronizer's first stage stands directly ahead of
its second, as every synchronizer pair's does. The spare flops (26 in each slice, 86 at the top) are on no chain; their scan input and scan
enable are tied low.

Memory BIST is started and read through the TAP. The instruction register has 4 bits and is set to IDCODE in
Test-Logic-Reset. The data registers and the status layout are in the interface specification (section TAP
instructions and data registers).

============= ======== ======== =========================================================================
instruction   code     DR bits  use
============= ======== ======== =========================================================================
IDCODE        4'b0001  32       captures 32'h3C0D0001
MBIST_CTRL    4'b0100  1        start level, and a run starts when it rises, so write 0 and then 1
MBIST_STATUS  4'b0101  21       busy, done, fail and the first failing macro, address, element, background
BYPASS        4'b1111  1        also every other code
============= ======== ======== =========================================================================

A run takes 17,920 March commands after the drain, about 16.9 us at 943.4 ps (specification, section Memory BIST).
While it runs, ``l2_fill_ready``, ``l2_evict_ready`` and ``fetch_ready`` are low, and no line is valid after it.

Spare cells
-----------

Both levels hold spare cells for a later fix in the metal layers alone. Every cluster has the same 18 cells: two
``SDFHx1_ASAP7_75t_L`` flops and ``INVx1`` (2), ``INVx2``, ``BUFx2`` (2), ``BUFx4f``, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``AO22x1`` and ``XOR2x1`` of the L flavour, with a
``TIELOx1`` that holds every input of the cluster low through the net ``spare_c<NN>_low``. Outputs are open, and the
spare flops have clock, data, scan input and scan enable tied low and are on no scan chain. The floorplan document
(section Spare cells) derives the mix and the reach.

Release 1.5 lays both levels out again, so every spare is free, and the spares keep their LVT cells. The figures
are those of the release run (own check ``spares``):

=========== ========= ======= ====== =========================== ===========================================
level       clusters  spares  in use share of the level's cells  every logic cell within
=========== ========= ======= ====== =========================== ===========================================
pdu_slice   13        234     0      1.46%                       20 um of a spare (15.0 um at most)
conduit_pdu 43        774     0      2.26%                       40 um of a spare (35.3 um at most); two
                                                                 clusters stand at the arbiter
=========== ========= ======= ====== =========================== ===========================================

``<level>_spare_cells.txt`` in the hand-off lists every spare as placed, with its instance name, cell, cluster, origin
in um and orientation. Instances are named ``spare_c<NN>_<cell>_<n>`` and the tie cells ``spare_c<NN>_tie``. A fix takes a spare
by disconnecting its inputs from the tie net and wiring it in the metal layers; the cells are placed FIXED and are
in the netlist, the GDS and the power figures. The spares of a slice are inside the slice and serve only a change of
the slice, which the top then takes as a new slice abstract.

Hand-off views
--------------

``make pdu_slice-handoff`` and ``make conduit_pdu-handoff`` write the views into ``handoff/`` of each level's build
folder, with ``SHA256SUMS`` and the report of the read-back. The top's target builds the slice's first.

====================================== ===============================================================================
file (``<level>`` is the block name)   content
====================================== ===============================================================================
``<level>.gds``                        layout streamed by KLayout, with ``pdu_slice`` inside the top and empty SRAM
                                       cells
``<level>.lef``                        abstract with outline, signal and supply pins and obstructions
``<level>.v``                          final netlist with fill, decap and tap cells, in which the top instantiates
                                       ``pdu_slice`` and the slice the two SRAM cells
``<level>_<corner>.lib``               timing model of the block, written with the func constraints, with the
                                       level's leakage at the corner (``cell_leakage_power``)
``<level>_<corner>.spef``              extracted wires of the level's own nets, from the final database
``<level>_<mode>_<corner>.sdc``        constraints of each mode at each corner, as above
``<level>_check.rpt``                  the read-back below, line by line
``<level>_spare_cells.txt``            every spare cell with its cluster, place and orientation
``conduit_pdu_spare_use.txt``          only after a metal-only change (release 1.4): the top's spares in use, the
                                       freed cells and the spares left
====================================== ===============================================================================

=========== ================================== ===============================================================
corner      library                            use
=========== ================================== ===============================================================
slow        SS, 0.63 V, 100 C                  setup, the specification's corner
fast        FF, 0.77 V, 0 C                    hold
typical     TT, 0.70 V, 25 C                   typical figures
=========== ================================== ===============================================================

Each corner's Liberty and SPEF are written in one session from the final database. The kit has one extraction rule
set, with no corner variants, so the three SPEF files come from the same rules. Every net has the same total
capacitance in all three, and up to a few hundred lines differ only in how a few nets' capacitance is spread over
their nodes, which is the extractor's variation between sessions and not a corner effect.

The hand-off target reads every view back in the router as an integrator would: the GDS in KLayout against the
abstract, and then at each corner in each mode the LEF and Liberty of the level and of what it holds, the netlist
linked, the corner's SPEF and the mode's constraints. It fails on a missing view, a LEF that does not parse, a cell
without a master or timing model, a driver with loads and no wire, a constraint that stops or names nothing, and an
unclocked register, unconstrained endpoint or port without a delay. A truncated LEF, a missing SPEF, a net taken out of
a SPEF, a constraint naming a missing port and clock, an unknown cell in the netlist and a port delay given against a
reference register were each seen to fail it.
On the release run every check passes (87 at each level, handoff-6). Drivers without loads have no wire and are listed
apart: 1,807 at the top and 224 in the slice, among them the open outputs of the spare cells (731 at the top and 221
in the slice), full-adder carry outputs and slice outputs that nothing reads (``la_out`` of slice 0, ``carry_out`` of
slice 7 and bits of ``bound_exit`` of slices 0 and 7). ``apb_paddr[1:0]`` end no timing path.

Worst slack of the read-back, in ps. The top is timed with the slices' views, so it does not see paths inside a slice.
Func, capture and mbist give the same figures at both levels. Setup is the worst over flop, macro and port endpoints.
At the top, the lockup latches that borrow (1 in func, 4 in shift) have zero slack at D and are timed on from Q.

============ ======== ======================= ============== =============
level        corner   setup, func to mbist    setup, shift   hold, every mode
============ ======== ======================= ============== =============
conduit_pdu  SS       +11.1                   +640.0         +24.5
conduit_pdu  FF       +140.3                  +799.3         +9.5
conduit_pdu  TT       +91.4                   +741.2         +15.0
pdu_slice    SS       +20.2                   +1,478.2       +27.2
pdu_slice    FF       +67.3                   +1,516.3       +10.9
pdu_slice    TT       +53.8                   +1,502.8       +16.6
============ ======== ======================= ============== =============

These are the views' own figures and not sign-off figures. Sign-off times the levels with its own extraction and gave
the slice +24.3 ps setup and +10.4 ps hold (slice-signoff-9), and the top 0.0 ps setup at a borrowing lockup latch,
+6.1 ps over flops, macros and ports at ``u_spill_buffer.spill_data_inverse[260]``, and +9.4 ps hold at FF
(top-signoff-11). The top's worst setup in the read-back is at the L2 input registers of ``l2_fill_data``, which carry
hold buffers, and in shift at a TAP data register. The slice's worst setup is at a length decoder register at SS and
at its bound outputs at FF and TT. The spare
flops are noted as unclocked, since their clock is tied low, and do not fail the read-back.

Estimates and open items
------------------------

- The SRAMs have typical-only timing views, which serve every corner with a derate of 10%. Every figure that involves
  their arcs, the slice at SS and FF among them, is an estimate.
- The kit gives the SRAMs as abstracts. Their cells in the GDS hold no shapes, and the chip's layout checks must
  take the real macros.
- The Liberty views are written with the func constraints alone. The writer leaves out path exceptions with
  ``-through`` or ``-to``, so the views may be tighter than the block.
- The LEF carries no antenna data for the pins, so the chip's antenna check does not see the block's gates and
  diodes behind them.
- Both levels give SIGNOFF PASS (slice-signoff-9, top-signoff-11) and pass ``signoff run --release``. Flat timing
  across the hierarchy, in the open timer, meets setup in every mode and hold by +9.44 ps at FF, where the top's
  sign-off with the slice views gives +9.4 ps. The top's setup over flops, macros and ports is +6.1 ps at SS
  (release 1.4: +15.0 ps).
- The top's global route keeps 60 gcells over the capacity less a 10% reserve (5 of them over their tracks), which
  the detailed route routed clean. A change in the metal layers near the middle channel has the least room.
- Power figures (each slice 16.46 mW, the block 145.1 mW with its slices at the workload, the spares' leakage
  included) are estimates, because the SRAMs' power comes from abstract views. The Liberty views carry leakage only.
  The SRAM clock gates save power only where the chip enables are low, 17% of the workload's cycles, so a chip's
  workload with the arrays busier will see less of that saving.
- Merging into a chip's constraints, the bumps' current and the package were not checked, since there is no chip.
