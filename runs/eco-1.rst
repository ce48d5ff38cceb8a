Revision 2 patched into release 1.1 (eco-1)
============================================

Revision 2 adds CTRL.FWD_DIS, its synchronizer, the L2 hold of the starvation window with the bit set, and the
revision byte of PDU_ID and IDCODE (specification, sections Forwarding off and Starvation). The slices do not change.
The top's routed layout of release 1.1 takes the change by the patch stage ``9_patch``, with no new placement, clock
tree or route of the whole top.

Base
----

The change is kept as ``eco/fwd_dis.patch`` against release 1.1's RTL (commit 74bb674). ``mk/eco.mk`` takes it back
out of ``rtl/`` into ``build/conduit_pdu/base/rtl``, synthesis builds the top's layout netlist from there, and the
top's flow runs as in release 1.1 to ``8_eco``, the base. The slice is built from ``rtl/``, whose slice modules are
unchanged.

In the release build of commit 80b4590 (top-signoff-8), the base synthesis equalled release 1.1's byte for byte, and
``make eco-base-def BASE_DEF=...`` found the base DEF equal, byte for byte, to the 8_eco.def of the release 1.1 build
(sha256 1dc30f8c...e3fd3ba for both). The slice's DEF, LEF and three Liberty views equalled the release build's, and its
GDS differs only in the dates of its library and cell records. The comparison was seen to fail on a copy of the
release DEF with one blank line added.

How the patch is made
---------------------

``scripts/eco_patch.py`` reads the base synthesis, the new RTL's synthesis (``build/conduit_pdu/synth/synth.v``, also
the sign-off's ``files.synth``) and the routed base netlist. Every net gets a signature from 4,352 random patterns
at the register outputs, macro outputs and input ports, in blocks with a chance of a 1 from 1/256 to 255/256 so that
decodes of wide buses are excited. A register, clock-gate or macro input, or an output port, is a changed sink when
its signature differs, when its cone reads a register that the base lacks, or when the signature is barely excited,
the structure differs, the cone reads a register of a changed module, and the solver (Z3) does not prove the old and
new cones equal. For each changed sink the new cone is copied into the routed netlist, and a routed net is taken
instead of new cells wherever its signature matches and the solver proves the two cones equal. Where the new function
is the old one gated by one net (or by one AND or OR of two), the routed cone is kept and one gate goes in front of the
register, and the solver proves that too. An early version without the proofs reused a routed net that differed on
patterns that the signatures never drew, and the sign-off's equiv check failed on ``u_apb_regs.fwd_disable_q``.

The stage ``flow/conduit_pdu/patch.tcl`` reads ``8_eco.odb``, removes the fill, applies the edits, removes the cells
that no longer drive anything, and places the new cells at the centre of what they connect to, a synchronizer's
first stage beside its second, with every other cell locked. Each new flop is a scan flop hung on the leaf clock net
of the nearest scan flop of its clock that no gate drives, takes that flop's scan enable, and goes into its chain
ahead of it; the synchronizer's second stage follows its first directly. Design and timing repair then run on the
global route with every base cell and net held (dont_touch), so only the patch's cells are sized and buffers go only
on the patch's nets. The nets whose pins changed lose their wires and are routed again incrementally, then fill goes
back in and the detailed route finishes them.

Figures
-------

The patch of the release build, from scripts/eco_patch.py's report and the stage's figures
(build/conduit_pdu/reports/9_patch_figures.rpt):

========================================================= ==========
figure                                                    value
========================================================= ==========
changed sinks (register, clock-gate and macro inputs)     22
barely excited sinks proved unchanged by the solver       78
changed sinks kept on their routed cone behind one gate   7
registers added                                           4
new cells from the edits, flops apart                     57
routed nets reused, each proved                           33
cells removed (15 of logic, 1 hold buffer)                16
cells added by repair on the patch's nets                 31
base cells resized or moved                               0
nets routed again by the stage                            164
gcells over the 10% reserve, base / added by the patch    8 / 0
========================================================= ==========

The sign-off's frozen check (keep ports, pins, pin_order, outline, placement and clock_tree, with the 16 removed cells
and the 4 added flops under except) passes and reports cells_added 92, cells_removed 16, cells_resized 0,
cells_moved 0 and nets_rerouted 378. It counts every net whose wires changed, the neighbours that the detailed router
moved among them, where the stage counts the nets that it took up. The equiv check proves the patched netlist equal
to the new RTL's synthesis, and rtl proves it against the RTL.

::

  PASS  frozen       7 of 7 items passed, 223 s
        note: placement: frozen.except allows 16 changes
        note: clock_tree: frozen.except allows 4 changes
  PASS  equiv        6 of 6 items passed, 456 s
  SIGNOFF PASS conduit_pdu: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Before and after, from the sign-off reports of release 1.1 (top-signoff-7) and 1.2 (top-signoff-8):

=========================================== ============================== ======================================
figure                                      release 1.1                    release 1.2
=========================================== ============================== ======================================
setup, all endpoints                        0.0 ps (borrowing latch)       0.0 ps (borrowing latch)
setup over flops, macros and ports          +20.4 ps, prdata_q[29],        +16.7 ps, u_arbiter.fill_ready_copy,
(scripts/setup_margin.py)                   capture, SS                    capture, SS
hold                                        +1.903 ps at FF                +1.902 ps at FF, the same path
flat hold (own check)                       +0.44 ps at FF                 +0.44 ps at FF
port skew, FF / SS                          45.1 / 30.8 ps                 45.0 / 31.1 ps
worst data slew                             0.260 ns                       0.273 ns, u_fwd_disable_sync.sync_first/D
worst clock-pin slew                        33.1 ps                        44.0 ps, u_arbiter.window_closes_l2/CLK
IR drop, VDD / VSS                          0.858% / 0.859%                0.858% / 0.859%
power (workload)                            157.76 mW                      157.78 mW
=========================================== ============================== ======================================

Three margins are smaller, and all are met. The ready registers' data now passes the patch's AND gate (and OR gate
for the inverted copies) of the L2 hold, which replaced the hold buffer in front of them, so their setup fell to
+16.7 ps. ``u_arbiter.window_closes_l2`` was legalized 23 um from the centre of its connections, since no site was
free nearer, after its clock leaf had been chosen from its place before legalization, so its clock pin is 44.0 ps
slow. The FWD_DIS crossing runs 72 um from ``u_apb_regs.fwd_disable_q`` on the west edge to the synchronizer beside
the arbiter, on one unbuffered wire, 0.273 ns at SS against 0.32. A second round of the stage, choosing the leaf after
legalization and buffering the crossing, was not run.

What failed on the way
----------------------

- A sink list from structural hashes marked 1,364 sinks changed, because synthesis restructured logic far from the
  change; random-pattern signatures alone gave 14 and missed the forwarding registers, whose conditions the patterns
  never met. Leaves that the base lacks, biased pattern blocks and the solver for barely excited sinks gave the 22
  that the RTL change names.
- Without the proofs a reused net that differed on undrawn patterns failed equiv (above). Every reuse and gate is now
  proved.
- Repair with every base net free added 602 cells, on paths timed on global-route estimates rather than extracted
  wires; with the base held it adds 31. Cones placed at the centre of their connections moved up to 27 um in legalization and
  missed setup by 722 ps; keeping the routed cones behind one gate and taking the hold buffers out of their path met
  it.
- The synchronizer's two flops were first placed 80 um apart and not next to each other on the chain; the first stage
  now stands beside the second and precedes it.

Release 1.2 (slice-signoff-6, top-signoff-8, own-1.2, handoff-3)
----------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, on a clean clone of commit 80b4590 with build/ linked
to an empty folder, and took 100 minutes with other runs on the machine. It built the slice, the top's base from
release 1.1's RTL, the patch, both GDS, both sign-offs and the own checks.

::

  SIGNOFF PASS pdu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS conduit_pdu: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  PASS  slack        90 of 90 items passed, 529 s
        hold/func/FF: 0.001902 ns (at least 0), u_slice2/rd_bytes[59] to u_spill_buffer.g_entry[0].line_data[187]$_DFF_P_/D
  PASS  clocks       44 of 44 items passed, 1798 s
        port_skew/func/FF/clk: 0.044954 ns (at most 0.04717), u_spill_buffer.g_entry[1].line_data[362]$_DFF_P_/CLK
        slew/func/TT 44.04 ps (at most 60), u_arbiter.window_closes_l2$_SDFFE_PP0P_/CLK; 0 of 5897 pins over
  PASS  electrical   25 of 25 items passed, 518 s
        slew/func/SS 0 pins over; worst u_fwd_disable_sync.sync_first$_SDFF_PP0_/D 0.2729 ns (at most 0.32)

The bench runs of the top include the three FWD_DIS runs (17 of 17 items), coverage is 100% of lines and 99.77% of
branches, and both mutant bars hold at both levels: the top 100% and 100%, the slice 96.7% and 100%. The slice's
survivor, mutant 7 (``rtl/pdu_slice.v:229: address_size_a3[17] stuck at 0``), was proved equivalent in both slice
runs of release 1.1 on the same slice RTL and was not proved this time; no test was added for it. Every own check passes (own-1.2): flat timing (hold
+0.44 ps at FF, 708 drivers without parasitics, none with a load), chains (2,845 to 2,857 flops, the synchronizer
pair adjacent on chain 1), scan shift, four-state simulation, BIST and TAP on the final netlists with IDCODE
32'h2C0D0001, ir_scaled (1.42%), SLVT share (7.61%), clock figures and the cell total (160,814). ``signoff run
--release`` passed at both levels on the same build (slice 28 passed, top 30 passed, record among them).
``make conduit_pdu-handoff`` rebuilt the hand-off views from the patched layout and read them back (handoff-3): every
check passes at both levels, the top at +18.6 ps setup (SS, u_arbiter.fill_ready_copy) and +5.7 ps hold (FF),
against +26.6 and +6.5 in handoff-2. runs/signoff.csv was renewed by --record from this run; it gains the figure
bench_fill_to_marks_cycles_fwd_dis. A dry run of .ci/run on a clean clone of 80b4590 passed in 14 min 49 s.

