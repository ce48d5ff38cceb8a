Revision 3 in the metal layers of release 1.3 (eco-2)
=====================================================

Revision 3 bounds the retries of a fetch: every retry counts toward the starvation counter, the losses to other
requests and the retries that a fill of the fetched index explains alike, and every starvation window keeps the L2
out at Q+2 to Q+8 with either value of FWD_DIS (specification, section Array slots and ordering). A fetch that the
core presents again by Q+9 after each retry and holds until accepted gets at most 8 retries before it is served,
while it is the core's only fetch outstanding. PDU_ID becomes 0x50445503 and IDCODE 32'h3C0D0001. The slices do not
change. The top's routed layout of release 1.3 takes the change in its metal layers alone, by the patch stage
``9_patch``, on spare cells and on cells that the change frees.

Base
----

The change is kept as ``eco/retry_bound.patch`` against release 1.3's RTL (commit 2c5dbf6). ``mk/eco.mk`` takes it
back out of ``rtl/`` into ``build/conduit_pdu/base/rtl``, synthesis builds the top's layout netlist from there, and
the top's flow runs as in release 1.3 to ``8_eco``, the base. The base synthesis equals release 1.3's top netlist byte
for byte, and ``make eco-base-def BASE_DEF=...`` finds the base DEF equal to the 8_eco.def of the release 1.3 build
(sha256 1f7bd99c...7e938235 for both). ``make slice-same BASE_BUILD=...`` finds the slice's DEF equal, byte for byte,
and its GDS equal record for record, the dates of its library and structures apart, to the release 1.3 build's; it
was seen to fail on a GDS with one byte changed.

How the change is made
----------------------

``scripts/eco_patch.py`` finds the changed sinks between the base synthesis and the new RTL's synthesis from
random-pattern signatures, as for revision 2 (runs/eco-1.rst): 12 register inputs change. It then corrects them in
the routed netlist in place, without copying the new cones. The register that the change removes,
``u_arbiter.window_closes_l2``, stays in the layout, clocked and in its chain, with its data input tied low, and its
three readers other than the next scan input take the constant that makes the L2 readies follow the new rule (its
output low, so the window always keeps the L2 out). Then one group of input pins at a time, either one pin or every
reader of one net, is forced to the function that puts the most wrong sinks right, and that function is looked for
among the routed nets and the two-input gates (AND2, OR2, NAND2, NOR2, with or without an inverter on one input) of
two routed nets. Each candidate is simulated again on two fresh pattern sets and then proved by the solver for every
sink that it corrects; a candidate that fails is undone. The search found:

=============================================== ====================================== =================================
edit                                            sinks corrected                        implemented by
=============================================== ====================================== =================================
readers of window_closes_l2's output tied low   the four L2 ready registers            ties of the nearest clusters
the 5 readers of the old loss net ``_20843_``   loss_count[2:0], window[2:0] and the   AND2 of request_valid and not
take request_valid AND not served (``_16822_``  four L2 ready registers (the window    served: spare_c29_and2_0, 14.2 um
and ``_20845_``)                                opens on every retry)                  from its connections
u_apb_regs.prdata_q[0] D takes NAND2 of         PDU_ID bit 0 (0x...03)                 spare_c32_nand2_0, 15.5 um
``_09551_`` and ``_09563_``
u_tap.data_shift[28] D takes OR2 of ``_20773_`` IDCODE bit 28 (version 3)              spare_c31_or2_0, 13.5 um
and ``_20741_``
=============================================== ====================================== =================================

The stage ``flow/conduit_pdu/patch.tcl`` reads ``8_eco.odb`` and applies the edits with every cell in place. Each new
gate takes the nearest free spare of its function, by Manhattan distance from the centre of what it connects to, and
the stage fails if none lies within 60 um; a new register fails it, since no flop was needed. A pin tied low takes
the tie net of the nearest cluster. Cells that drive nothing after the edits are freed back through their cones:
their inputs are tied low, their outputs left open, and they count as spares from then on. Six were freed: the old
loss gate ``_33635_`` (AO33x2) and its inverter ``_33633_``, the old PDU_ID bit-0 gate ``_22918_`` (INVx1), and
window_closes_l2's data cone ``_34461_`` (AO21x1), ``_34462_`` (AO221x1) and ``_34463_`` (INVx1).

Timing edits
------------

``eco/timing_edits.tcl`` holds the edits that the record of release 1.3 asked for:

- Flat timing missed hold by 0.28 ps at FF at ``u_fill_stage.fill_data[366]``, and by 0.06 ps at
  ``u_fill_stage.fill_data[323]`` (the two endpoints of its -0.35 ps). Both A0 registers sit on a clock leaf about
  50 ps later than the L2 port's reference (263.7 against 212.9 ps in the open timer), which the port's budget does not
  follow. Each data input takes a spare buffer, spare_c28_buf_0 at 1.1 um and spare_c28_bufx4_0 at 5.0 um.
- The worst setup path over flops, macros and ports, +15.0 ps from ``l2_fill_check[33]``, passes four hold buffers and
  has 36 ps of hold at FF in the top's timing. Taking the last one (``hold19505``) out of the path gave +73.6 ps of
  setup there in the flow's timer, but left 12.5 ps of hold, and flat timing reads these A0 input paths about 27 ps
  closer to their hold limit than the top's timing does (fill_data[366]: +26.5 against -0.28 ps), so that path
  would miss flat hold by about 15 ps. The same holds for the 46 other A0 inputs below +20.4 ps, each with 31 to
  35 ps of hold, so no hold buffer is surplus and the edit was dropped. A third spare buffer, at fill_data[171]
  (+0.08 ps of flat hold), was dropped too: the nearest free buffer stood 27.5 um away and cost that input 2.8 ps of
  setup beyond its margin.

Figures of the stage
--------------------

From build/conduit_pdu/reports/9_patch_figures.rpt and 9_spare_cells.rpt of the release build:

=============================================== ==========
figure                                          value
=============================================== ==========
cells added, removed, resized, moved (fill too) 0, 0, 0, 0
spares used                                     5
cells freed and tied                            6
nets routed again by the stage                  26
gcells over the 10% reserve added by the patch  0
detailed-route violations                       0
spares left (tie cells and freed cells in)      775 of the top's 35,425 cells, 2.19%
largest distance from a logic cell to a spare   35.2 um (limit 40)
=============================================== ==========

The sign-off's frozen check (keep base_layers, pins, pin_order and outline, with no ``except`` entry) passes with
cells_added 0, cells_removed 0, cells_resized 0 and cells_moved 0, and counts 32 nets rerouted, the stage's 26 and
the neighbours whose wires the detailed router moved. The equiv check proves the patched netlist equal to the
synthesis of revision 3's RTL, and rtl proves it against the RTL. The two planted faults, each half of the rule put
back to revision 2's in a copy (``tests/faults/losses_only_counted.patch``, ``tests/faults/window_leaves_l2_open.patch``),
fail the bench::

  PASS  frozen       4 of 4 items passed, 251 s
  PASS  equiv        6 of 6 items passed, 324 s
  PASS  faults       2 of 2 items passed
        window_leaves_l2_open: caught by bench:run/test=random,seed=1: ERROR edge 353: readies fill 1 evict 0
        fetch 0, expected 0 0 0 (L2 block 353..359, fetch block 353..359)
        losses_only_counted: caught by bench:run/test=random,seed=1: ERROR edge 352: readies fill 1 evict 0
        fetch 1, expected 0 0 0 (L2 block 353..359, fetch block 353..359)
  SIGNOFF PASS conduit_pdu: 30 passed; not applicable: lock, antenna, rebuilt, record

Release 1.4 (slice-signoff-8, top-signoff-10, own-1.4, handoff-5)
------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, on a clean clone of commit b0be838 with build/
linked to an empty folder, and took 109 minutes beside a dry run of the landing checks. It built the slice,
the top's base from release 1.3's RTL, the patch, both GDS, both sign-offs and the own checks. ``signoff run
--release`` then passed at both levels on the same build (slice 28 passed, top 31 passed, record among them), and ``make conduit_pdu-handoff`` rebuilt the
hand-off views from the patched layout and read them back (handoff-5: 87 checks pass at each level, the top at +17.2 ps setup at SS and +6.3 ps hold at FF, as in release
1.3).

Before and after, from the sign-off reports of release 1.3 (slice-signoff-7, top-signoff-9, own-1.3) and 1.4:

=============================================== ======================================= =======================================
figure                                          release 1.3                             release 1.4
=============================================== ======================================= =======================================
top setup, all endpoints                        0.0 ps (borrowing latch)                0.0 ps, the same
top setup over flops, macros and ports          +15.0 ps, fill_check[33], capture, SS   +15.0 ps, the same path (release 1.1:
(scripts/setup_margin.py)                                                               +20.4 ps)
top hold                                        +6.3 ps at FF                           +6.3 ps at FF, the same path
flat hold (own check)                           -0.28 ps at FF, fill_data[366]          +0.08 ps at FF, fill_data[171]
flat setup                                      met                                     met
slice setup, hold                               +14.1 ps, +22.5 ps                      the same layout and figures
port skew, FF / SS                              30.3 / 31.5 ps                          30.3 / 31.5 ps
worst clock-pin slew                            28.4 ps                                 28.4 ps
worst data slew                                 0.236 ns                                0.236 ns
IR drop, top / slice                            0.86% / 0.28%                           0.86% / 0.28%
power (workload)                                157.9 mW                                157.9 mW
spares left at the top                          774, 2.18%                              775, 2.19% (5 used, 6 freed)
gcells over the 10% reserve, top                9 (1 over its tracks)                   9, none added by the patch
=============================================== ======================================= =======================================

No margin is worse. Flat hold goes from -0.28 to +0.08 ps: the two endpoints of the miss take their buffers, and the
least slack is now at fill_data[171], which the patch does not touch. Top setup over flops stays at release 1.3's
figure, because its path keeps all four hold buffers (above).

What failed on the way
----------------------

- The copy of the new cones, as for revision 2, gave 41 new cells, among them AO332, OA211, AO33 and AND3 gates that
  no spare cluster holds, for the 12 changed sinks. Rectification in place needs five spares and six ties.
- Forcing one pin at a time found no single pin for the counter and window, whose logic reads the old loss term
  through several gates. Forcing every reader of one net at once found the old loss net ``_20843_``.
- Until the removed register's own input was left out of the sinks that a forced net must keep right, every
  correction of the loss net looked wrong at ``window_closes_l2``'s data input, and signatures alone took candidates
  that the solver then refuted (the readies looked right on the patterns after the tie while the starvation term
  still differed); a sink now counts as right only once proved.
- A candidate net that follows the forced pins closed a combinational loop, and the signature of the loop never
  settled; such nets are left out of the search.
- A spare buffer at fill_data[171] was placed 27.5 um away and cost that input -2.8 ps of setup, and was dropped.
