Conduit-PDU design review
=========================

The plan was checked by working concrete cases through it, and every fault below was shown with its failing case. The
first table holds the faults found in the plan before design work started, the second the cases found while the
specification was written and, in case 7, by the protocol models. Every fix is in the specification or the interface
specification. Bench runs are named by their +test argument.

The status column gives the result of the covering runs on the RTL at the time of writing. Every bench run passes
(sign-off bench check at both levels), both Murphi models run with no error at the cut-down sizes of the
specification's section Protocol models (pdu_messages 1,538,700 states, pdu_pipeline 6,118,422 states), and the 93
model tests pass. No layout run and no run on the final netlist has been recorded yet, so the rows that need one are
not yet run.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - serious
     - Back-to-back fills take every array slot, so a fetch of any line not being filled retries on every edge.
     - Every acceptance edge owns the slot 8 edges later and fetches use the free slots. The power workload fetches the line being filled, served by forwarding. Clocking the macros twice per cycle was rejected, since there is no clock faster than the core's and a pulse generator on a macro clock cannot be timed.
     - workload (FIGURE lines_per_cycle 1.000), starve, pdu_pipeline model
     - pass
   * - R2
     - serious
     - Evict X at E and fill X at E+1 in a fill stream: the eviction waits 8 slots, the fill writes first and the spill carries the new line under the victim's index.
     - An eviction takes its own acceptance edge's slot and reads at E+8, after every older fill to its index and before every younger one.
     - ordering, pdu_messages model (counterexample fill_overtakes_eviction)
     - pass
   * - R3
     - serious
     - Fills every cycle with an eviction always pending: a fetch of index 200 retries forever.
     - Losses to fills and to evictions count alike. After 8, both L2 readies are low for one edge and that slot is kept for a fetch. The check at 4 decoders is not needed, since only 8 are built.
     - starve, pdu_pipeline model retry bound (counterexample eviction_losses_uncounted)
     - pass
   * - R4
     - serious
     - A SECDED check byte's bit 0 equals the word parity for half of all data, so about one line in 2^(8+T) would be unpacked into wrong marks.
     - Hsiao (72,64) for ordinary words gives even parity over 72 bits, and packed words have odd parity, so the two formats never share a codeword.
     - model tests of random SECDED lines, lines
     - pass
   * - R5
     - serious
     - The kit's macro models OR a write into the old word: a refill returns old OR new, and March C- fails on good macros.
     - The project's own macro models replace the word and are used in every simulation.
     - refill, bist, BIST simulation of the final netlist
     - refill and bist pass, netlist not yet run
   * - R6
     - serious
     - Spill ready low and evictions on three edges: the second line meets a full spill register and is lost.
     - Evictions are accepted against 4 credits for a 4-entry spill FIFO. At most 4 evictions in 13 edges.
     - backpressure, both models (counterexamples credit_counted_late, fifo_shorter_than_credits)
     - pass
   * - R7
     - serious
     - Power-up with jtag_trst_n low and no TCK: synchronous TAP flops keep a random state and can start BIST.
     - The TAP controller and instruction register reset asynchronously. So do the start level and jtag_tdo registers, and the core's edge detector starts from 1.
     - reset_apb_tap (TAP reset with TCK stopped), four-state reset simulation of the final netlist
     - reset_apb_tap passes, netlist not yet run
   * - R8
     - serious
     - jtag_tdo leaves on the falling edge, so 50% of 10 ns in shift leaves about -150 ps.
     - The TAP output budget is 25% of the period in every mode.
     - sign-off timing in shift
     - not yet run
   * - R9
     - serious
     - A clock gate on the A0 registers needs l2_fill_valid about 120 ps before the clock: -66 ps in LVT.
     - The A0 registers load every edge with no gate, the accepted bit is one flop, and the spill registers take a registered ready.
     - placed timing of the fill and spill ports at the slow corner
     - not yet run
   * - R10
     - serious
     - Serial resolution through four selects is about 16 multiplexer levels, about 1,084 ps in LVT (-141 ps).
     - Log-depth composition (T3∘T2, T5∘T4, T6∘T5∘T4), about 12 levels, SLVT where needed.
     - placed timing of A6 at the slow corner
     - not yet run
   * - R11
     - serious
     - Choosing the decoder count nearest 22,000 cells picks 5 to 7 decoders, halving throughput for more area than 4.
     - Only 8 decoders are built (second table, case 5).
     - first synthesis: 12,555 cells per slice with 8 decoders (run of 2026-12-23)
     - done
   * - M1
     - minor
     - A fetch at A7 of a quiet fill got a retry although the line was final, and the 9-cycle claim counted edges.
     - Forwarding covers fetches at A6 and A7. Latency is 10 cycles port to port, at the limit.
     - ordering, workload (FIGURE fill_to_marks_cycles 10)
     - pass
   * - M2
     - minor
     - A fetch entering at an odd byte got the prediction of a branch ending just before it.
     - Selectors are defined from the pair's first byte, with the odd-entry rule (second table, case 6).
     - random, lines (cases 5 and 6), model selector tests
     - pass
   * - M3
     - minor
     - An instruction crossing in from the previous line is decoded from byte 0.
     - The start offset l2_fill_start (second table, case 1).
     - lines (cases 1 to 4), random
     - pass
   * - M4
     - minor
     - The slice pin list read 64 bytes for fill and read data.
     - Corrected to 64 bits.
     - none needed
     - none needed
   * - M5
     - minor
     - A top segment's last flop fed a slice's first flop with no lockup latch.
     - A lockup latch ends every top segment that feeds a slice.
     - scan shift simulation of every chain, sign-off hold in shift
     - not yet run
   * - M6
     - minor
     - A BIST start with fills in flight let their writes land in the March.
     - A start drains the fill pipeline, evictions and spill buffer first, and no index is valid after a run.
     - bist
     - pass
   * - M7
     - minor
     - 60 x 120 um slices start near 37% utilization with the kit's average cell, not 54%.
     - The outline comes from the first synthesis, about 51 x 102 um, and the top about 250 um.
     - floorplan check script on the placed design
     - not yet run
   * - M8
     - minor
     - A 280 um top left 10 um for the west end and the east margin together.
     - The widths are derived in the floorplan document, with an east margin of about 6 um.
     - floorplan check script on the placed design
     - not yet run
   * - M9
     - minor
     - The 1.9% IR share of the top had no power figure, and one feed point per bump gives about 2.5%.
     - The power estimate is stated (about 115 mW), and each bump is modelled as its pad over the straps.
     - sign-off IR at both levels, own 1.25x IR figure
     - not yet run

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20 8

   * - case
     - severity
     - failing case
     - outcome
     - covered by
     - status
   * - 1
     - serious
     - Resolution from byte 0 gives wrong marks after the first true boundary when an instruction crosses in from the previous line.
     - Fixed: the l2_fill_start sideband is applied in the A5 walk tables, and the marks below the start are zero.
     - lines (cases 1 to 4), random
     - pass
   * - 2
     - serious
     - No unit owned the error checking of filled lines, and packed words look like correctable errors to a SECDED corrector.
     - Fixed in the specification: the L2 classifies a line by word parity before SECDED, sends intact packed lines unchanged, refetches a line with seven odd words and corrects only ordinary lines. The block flags any other line in FILL_CHECK_ERROR.
     - lines, apb (STATUS bit 3)
     - pass
   * - 3
     - serious
     - A fetch accepted at A7 of a fill that is followed by another fill would be forwarded the next fill's line.
     - Handled: WR_prev holds the previous write register, and a fetch at age 7 with a fill at age 6 is served from it.
     - ordering, pdu_pipeline model (counterexample no_wr_prev)
     - pass
   * - 4
     - serious
     - The single slot kept for a starved fetch is missed by a core that reissues 5 edges after the retry.
     - Fixed: fetch_ready is held low until the edge whose fetch uses the kept slot (low at Q+2 to Q+8, high at Q+9 for slot Q+10).
     - starve, pdu_pipeline model (counterexamples reissue_after_6_edges, window_ends_at_q8)
     - pass
   * - 5
     - serious
     - Four length decoders would move the walk table to A6, giving 11 cycles of latency, and would halve the fill rate and break the slot schedule.
     - Fixed: only 8 decoders are built.
     - workload (FIGURE lines_per_cycle 1.000, FIGURE fill_to_marks_cycles 10)
     - pass
   * - 6
     - minor
     - The selector rule for an entry at a pair's second byte could name a branch already passed.
     - Fixed in the specification: the odd-entry rule uses sel_i + 1 (0 when sel_i is 0 or 3), sel_i or sel_(i+1) by the end marks of the pair.
     - random, lines (cases 5 and 6), model selector tests
     - pass
   * - 7
     - serious
     - A fetch whose youngest matching fill is at age 6 while an eviction accepted at Q-7 owns slot Q+1: the forward from WR and the eviction's read both load RR at Q+2, so one of them returns the wrong line.
     - Fixed: that fetch gets a retry counted as a loss, ahead of the age-6 forward.
     - ordering, pdu_pipeline model (counterexample read_register_shared)
     - pass

Review of revision 2
--------------------

Revision 2 adds CTRL.FWD_DIS, which turns forwarding from WR and WR_prev off, and the revision byte of PDU_ID and
IDCODE. It was reviewed as the plan was, against the requirements and the specification only, with the change to the
RTL beside them, by working cases at the limits, errors and mode changes (the bit changing in mid-traffic, an APB
reset alone during a forwarded fetch, core reset with the bit set, BIST and scan with the new flops). Suspected faults
were confirmed by simulating the arbiter alone. The status column gives the result of the covering runs at the time
of writing; the records of the release name the final runs.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - F1
     - serious
     - With FWD_DIS at 1 a fetch can starve. The L2 fills other lines on every edge and the core presents a fetch of X on every edge. After the 8th loss at Q the L2 fills X at Q+3, so the fetch at Q+9 finds it at age 6 and at Q+10 at age 7, both retries that are not counted, and the kept slot passes unused. The counter restarted at Q, so eight more losses follow, and one fill of X in each round keeps the fetch out for ever (over 2,000 edges it was served once with the bit at 1 and 223 times at 0). The specification claimed that the fetch waits only for its own line.
     - Fixed in the RTL and the specification: when the 8th loss took FWD_DIS = 1, both L2 readies are low at Q+2 to Q+8, so the fetch at Q+9 has no match younger than age 8 and is read in the free slot Q+10. The bit is taken once, with that loss, for the whole window. With the bit at 0 nothing changes.
     - fwd_dis (L2 held out of the window over several rounds), random, pdu_pipeline model (kept-slot check, counterexample)
     - pass
   * - F2
     - minor
     - The interface specification's rows for one index carried no FWD_DIS condition, so its forwarding rows contradicted the new ones with the bit at 1, and the case of fills to X at E and E+3 had no row for it.
     - Fixed in the interface specification: rows that name no value are those of FWD_DIS = 0, and the E and E+3 case and the 8th loss have rows of their own for FWD_DIS = 1.
     - fwd_dis (fills one and three edges apart)
     - pass
   * - F3
     - minor
     - "The first fetch served" at E+8 with the bit set left out the slot rule: with a fill of Y at E+1, which owns slot E+9, the fetch of X at E+8 is a counted loss.
     - Fixed: "at the earliest", with the slot condition, in both specifications.
     - fwd_dis
     - pass
   * - F4
     - minor
     - With the bit set the latency from fill to marks is 12 cycles, over the 10-cycle limit of the requirements.
     - Accepted: FWD_DIS = 1 is a fallback that gives up that limit, and the specification says so. The limit holds in the reset configuration. Under back-to-back fills of other lines the fill waits for a kept slot, as any fetch does.
     - workload (FIGURE fill_to_marks_cycles 10), fwd_dis (FIGURE fill_to_marks_cycles_fwd_dis 12)
     - pass
   * - F5
     - minor
     - The crossing table called FWD_DIS a static configuration level, while the interface specification allows writing it in mid-traffic.
     - Fixed: the crossing is safe because it is one bit, read once by each fetch and once by the loss that opens a window, so every fetch gets one value. The same reason stands in the crossing list of the sign-off configuration.
     - fwd_dis_change, sign-off crossings check
     - pass
   * - F6
     - minor
     - "While that flop is 1, array_fwd stays 0" is one edge off, since array_fwd loads at Q+1 from the value of Q. "A fetch at R4 takes CTRL's value" did not cover a write that completes near R3.
     - Fixed: the rule is stated per fetch, and the R4 sentence defers to the C1 to C3 rule for a write in the three edges before R4.
     - fwd_dis_change, reset_all
     - pass
   * - F7
     - note
     - A comment in the arbiter said that age-6 and age-7 retries are never counted, which is wrong with an eviction at Q-7, and the pipeline table's A9 row described an event at A11.
     - Fixed: the comment and the row.
     - none needed
     - done
   * - F8
     - note
     - The change needs more than the RTL: shift-mode constraints for the new synchronizer, a crossing entry, the two synchronizer flops next to each other on their chain, the chain table, the IDCODE in the documents and the TAP check, bench runs for the bit, and a core reset in each cycle of the new transfer.
     - Done: each item is in the constraints, the sign-off configuration, the patch stage's stitching, the documents and the bench.
     - crossings, chains, tap_netlist, reset_all
     - pass
   * - F9
     - note
     - Software written for revision 1 that sets CTRL bit 1 (which read 0 there) now turns forwarding off.
     - The register table tells software to write bit 1 as 0 unless it means to turn forwarding off.
     - apb
     - pass
   * - F10
     - minor
     - Found by the pipeline model's kept-slot check, in revision 1's rule: with FWD_DIS at 0 the L2 readies are low only at Q+2, so a fill of the fetched index at Q+4 to Q+8 makes the fetch at Q+9 a retry that is not counted and the kept slot passes unused. The specification said that the reissued fetch is served in the kept slot. Fills of the fetched index repeated before every reissue keep a fetch out with either value of the bit.
     - Not changed in revision 2's RTL, because the behaviour with the bit at 0 was revision 1's and the fetch is then served by forwarding at age 6 or 7. Revision 3 changes the rule: every retry counts toward starvation, and every starvation window keeps both L2 readies low at Q+2 to Q+8 with either value of the bit, so the fetch at Q+9 is read from the array in slot Q+10 (specification, section Array slots and ordering).
     - pdu_pipeline model on revision 3's rule (3,216,758 states, no error), its revision_2_retry_rule variant (fails with "fetch retried past the starvation limit"), retry_fills and window_fills, each of the two runs seen to fail on revision 2's RTL
     - closed by revision 3

Review of revision 3
--------------------

Revision 3 counts every retry toward starvation and has every starvation window keep the L2 out at Q+2 to Q+8 with
either value of FWD_DIS. It was checked by an independent review of the change, made from the specification and the
change alone. The review worked cases through the stated rules and ran an edge model of the slot, counter, window and
ready rules with fills and fetches only (no evictions, BIST or resets), which is not part of the project. With one
fetch outstanding, reissued 5 to 9 edges after each acceptance under a random L2 (300 seeds of 3,000 edges), that model
gave at most 8 retries in revision 3 with either value of the bit, against 161 (FWD_DIS = 0) and 435 (FWD_DIS = 1) in
revision 2. It found the rule correct for the case that the specification states. It ran no bench, Murphi model or
synthesis, and did not read the arbiter outside the change or the eviction and credit interaction beyond the slot
argument. The arbiter was read in full for G3. The ids of this table are its own.

The status column gives the result on revision 3's RTL, on which every bench run passes. Each of the five new runs
(retry_fills, window_fills, window_change, reset_core_window, reset_apb_window) was also seen to fail on revision 2's
RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - G1
     - serious
     - The bound does not cover a core with several fetches outstanding, which is the usual traffic (a fetch on every edge, each answered 4 edges later). Fetches A and B of the core get the 7th and 8th retries at Q-1 and Q. Only one can be accepted at Q+9, and the kept slot serves whichever the core presents there. If it is B, B is served and clears the counter, A is accepted at Q+10 with the counter at 0, and a fill of A's index at Q+9 gives it a retry at age 1. A core that gives edge Q+9 to the other fetch in every window leaves A with no bound.
     - The specification now says plainly that the block gives no bound to a fetch while another is outstanding, and that the bound holds only when a core with a retried fetch presents that fetch alone until it is served (section Array slots and ordering, Several fetches outstanding). The block has no mechanism that orders the core's fetches, and no bound is derived for several fetches.
     - none: no bench run and no model case has two fetches outstanding while one retries (pdu_pipeline has 1 fetch in flight)
     - open
   * - G2
     - minor
     - The worst-case fill rate and latency under windows were not stated. In the review's edge model, with a fill offered and a fetch presented on every edge, fetches that match no fill in flight give 16 fills in 23 edges (0.70 lines per cycle) in revision 3 against 16 in 17 (0.94) in revision 2 with FWD_DIS = 0, and fetches of the line filled one edge earlier give 10 fills in 17 edges (0.59), which is the floor. "Windows also open more often" is not true in general: in the first pattern revision 3 opens 869 windows in 20,000 edges against 1,176. A fill accepted at Q-4 is seen by the core at A0 + 17 with FWD_DIS = 0, and one at Q-6 at A0 + 19 with FWD_DIS = 1.
     - The specification gives these figures as those of an edge model of the stated rules, not of the bench, states that the 1 line per cycle and the 10 cycles hold only while no window opens, and replaces the sentence on windows opening more often with the cases in which they do and do not (sections Array slots and ordering, Cost of the bound, and Latency).
     - workload (FIGURE lines_per_cycle 1.000, FIGURE fill_to_marks_cycles 10, FWD_DIS = 0, no window), fwd_dis (FIGURE fill_to_marks_cycles_fwd_dis 12). No run measures the fill rate under windows or the latency of a fill at Q-4 or Q-6
     - fixed in the specification, window figures not measured on the bench
   * - G3
     - minor
     - The bound and the kept slot at Q+9 were stated with no exception for BIST or a core reset. With bist_active rising at B = Q+5 every ready is low from Q+7, so the kept slot is lost, and the specification did not say what the counter and window hold after a run. In the RTL they are cleared by core reset only, and the readies include ~bist_active, so the counter keeps its value through a run and the window runs out during it.
     - The bound and the Q+9 sentence are qualified for BIST and core reset, and a paragraph states the counter and window after each (section Array slots and ordering, Starvation, Bound on retries, and Core reset and BIST). The rst_n row names the window, and the apb_presetn row states that the counter and window carry on (section Clocks, resets and modes).
     - reset_core_window (core reset alone in mid-count and at Q+5 of a window: fill and fetch accepted at R4, the fetch served, next window at R4+8), reset_count (core reset with the counter at 7 and at 3 and no fetch served after it: the 8th retry after the reset opens the window, so the reset itself restarts the counter), reset_apb_window (APB reset alone with FWD_DIS at 1, C1 at Q+12 and Q+4: counter and window carry on). No run starts BIST inside a window or with the counter nonzero
     - fixed in the specification; core reset run at two points of a window's count, not at each of Q+1 to Q+9; BIST open
   * - G4
     - minor
     - "Presents again within 5 edges" did not require the fetch to be held. A core that presents at Q+5, while fetch_ready is low, and withdraws at Q+6 has presented within 5 edges but is not accepted at Q+9. The argument also needs fetch_ready high at every edge outside reset, BIST and windows, which was not stated.
     - Reworded as presented again by Q+9 after each retry and held until accepted, with a late or withdrawn fetch outside the bound, and fetch_ready is stated to be high at every other edge (section Array slots and ordering, Starvation, Bound on retries and Readies).
     - window_fills (all three readies low at Q+2 to Q+8 of every window). No run withdraws a retried fetch
     - fixed in the specification, withdrawal case not run
   * - G5
     - minor
     - The bound at the full limit of 8 rests on directed runs. pdu_pipeline runs at a retry limit of 4 with 1 fetch in flight, its revision_2_retry_rule variant at a limit of 2, and starve and retry_fills are directed sequences that cannot show "whatever the L2 offers" at a limit of 8.
     - None yet. The proposed property check on the arbiter with free L2 and fetch inputs (at most 8 consecutive retries for a fetch presented again within 5 edges and held, both L2 readies low at Q+2 to Q+8, revision 2's rule as its mutant) has not been written. The specification states that the limit of 8 is checked in directed sequences only (section Protocol models).
     - starve, retry_fills (exactly 8 retries, the window at the 8th, the fetch at Q+9 read from the array), pdu_pipeline model at a limit of 4
     - open
   * - G6
     - minor
     - The fwd_dis run changes the bit only with C1 at Q+3 to Q+5. A change with C2 at Q-1 to Q+1 decides whether the fetch at Q is a retry at all, which is the edge at which revision 2's fault lay.
     - window_change sweeps C1 over the window. In its revision-3 run the bit was set with C1 at Q+2, Q+3, Q+6, Q+7 and Q+9 and cleared with C1 at Q+1, Q+4, Q+5, Q+8 and Q+9, so every edge from Q+1 to Q+9 is taken in one direction and Q+9 in both. The opening edges, C1 at Q-2 to Q, are not swept by any run.
     - window_change (readies and kept slot as with the bit held), fwd_dis_change (the C1 to C3 rule for fetches at age 6 or 7, not at an opening retry)
     - Q+1 to Q+9 run, each edge in one direction; opening edge open
   * - G7
     - minor
     - The workload figures in Cost of the bound were placeholders, and the model table named no revision or run.
     - Filled from the workload run on revision 3, and the model table is stated to be from one make model of revision 3's rule (sections Array slots and ordering, Cost of the bound, and Protocol models).
     - workload (FIGURE lines_per_cycle 1.000, FIGURE fill_to_marks_cycles 10), pdu_pipeline model on revision 3 (3,216,758 states, no error)
     - pass
   * - G8
     - note
     - Loose wording: "served from the array at Q+9" for a fetch accepted at Q+9 and read in slot Q+10, "loss limit 4" for the pipeline model, a redundant "counted" in "8th consecutive counted retry", the counter's restart not placed at Q+1, and RTL comments written as full sentences.
     - Reworded in the specification (sections Array slots and ordering, Bench runs and Protocol models) and in the interface specification's row of the 8th retry, and the arbiter's comments are short labels.
     - none needed
     - done

Review of the power plan
------------------------

Release 1.5 recovers workload power on a new layout of both levels from revision 3's RTL: a clock gate for each SRAM,
threshold recovery after the ECO, a slice hold margin of 10 ps and a top clock tree of LVT cells (specification,
section Power, and floorplan document, section Clock). The plan was checked by an independent review made from the
specification, the records of release 1.4 and the plan alone, without the RTL, the flow or the constraints. The review
worked cases by hand and read cell figures from the kit's Liberty tables. It ran no flow, bench or sign-off. The ids of
this table are its own. The status column gives the result on release 1.5's layouts (runs/power-1.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - P1
     - serious
     - An SRAM clock pin of 25 fF driven straight by the wrapper's ICGx1 would see about 190 ps of delay and a 371 ps edge at SS, over the 320 ps limit and outside the macro view's slew range.
     - The tree builder sizes the gate and buffers the pin, as it does behind every gate: each SRAM's gate became an ICGx2 driving a BUFx12f beside the pin, with an edge of 22 ps at the pin at SS. The specification names the gate's function, not its cell.
     - sign-off electrical and clocks, own check clock_figures
     - closed
   * - P2
     - serious
     - The gate's delay lands either on the SRAM's clock (late macro clock, read outputs and macro input hold) or, if the tree pulls the gate earlier, on array_ce, which must reach the gate's enable sooner.
     - The gate is a sink of the register tree and the tree is balanced with it: the SRAM clock pins arrive at 163 ps at SS, within the registers' 156 to 169 ps. array_ce enters the slice at its pin and meets the gate's enable check inside the slice's budget, which the slice's view carries to the top.
     - sign-off slack at both levels, flat_timing
     - closed
   * - P3
     - serious
     - If the slack test of a swap were made on the timing before the other swaps, several swaps on one path would add up past the target; swapped registers add clock-to-output and setup time; functional mode is not timed again.
     - Each swap is timed again at once (the timer's incremental update), and a swap stands only if every pin of the cell, a register's clock, data and output pins included, keeps the target. The other modes are then timed in sessions of their own. The stage's own report and the ECO's final timing are read in the functional mode.
     - sign-off slack and setup over flops, macros and ports (scripts/setup_margin.py)
     - closed for the order of the swaps; the flow's timer read the top's spill read path at +25.8 ps where the sign-off reads +6.1 ps, so the top's setup over flops fell below release 1.4's +15.0 (open, runs/power-1.rst)
   * - P4
     - serious
     - Release 1.4 met flat hold at the A0 inputs only with two spare buffers placed by hand; a new layout repaired to 0 ps in the top's own timing can miss flat hold again, since flat timing reads those paths about 27 ps closer to their limit.
     - Flat timing is run on the new layouts before release, and any miss is repaired in the top's ECO.
     - own check flat_timing
     - closed: flat hold +9.44 ps at FF, setup met (own-1.5)
   * - P5
     - moderate
     - The 10 ps margin also applies at the SRAM inputs, whose hold requirement comes from a typical-only view, so the flat figure inside a slice has little room for the estimate.
     - Kept at 10 ps. The figures at the SRAM inputs stay estimates (integration notes, Estimates and open items); the slice signs off with 10.4 ps of hold and flat timing gives its own figure.
     - sign-off hold at FF, own check flat_timing
     - open as an estimate
   * - P6
     - moderate
     - Swapping synchronizer flops to RVT slows their resolution and lowers the mean time between failures.
     - Synchronizer and reset-synchronizer stages are left out of the swap and keep their cells.
     - none: crossings is structural; the stage's list of kept cells
     - fixed
   * - P7
     - moderate
     - The gate changes the RTL, so the revision, the bench, mutants and the base of the proofs must be decided.
     - The gate is in both SRAM wrappers as pdu_clock_gate. The revision stays 3 (PDU_ID 0x50445503, IDCODE 32'h3C0D0001), because no port or register behaves otherwise. Bench, coverage and mutants run on the new RTL, and the sign-off's equivalence compares the layouts with its synthesis. The patch stage and its frozen check are not part of this release.
     - sign-off bench, coverage, mutants, equiv and rtl
     - closed
   * - P8
     - moderate
     - An LVT-only top tree is slower per buffer than the SLVT copies, so the port registers' clock arrivals that the chip times against can grow, and port skew starts afresh.
     - The new arrivals are given in the integration notes from release 1.5's runs, and port skew is judged by the sign-off.
     - sign-off clocks (port skew), hand-off read-back, own check clock_figures
     - met: port skew 40.7 ps against 47.2 (release 1.4: 31.5); the L2 and fetch means moved by -9.6 to +6.1 ps
   * - P9
     - minor
     - A gate whose enable is stuck at 1 is invisible to the bench and to equivalence, since the macro model ignores edges with ce_in low.
     - None in the bench: the macro models are part of the locked testbench. The sign-off's mutation check sets such a mutant aside as one that changes only a RAM's pins while idle. Only the power figure shows the gate working.
     - power (sign-off)
     - open, listed
   * - P10
     - minor
     - The gate saves at most about 0.97 mW a slice (the 17% of workload cycles with the chip enables low), not the 5.70 mW at the clock pins, and the figure rests on the abstract macro view.
     - The specification gives the measured saving and the 17%, and calls the macro figures estimates. The IR check stays at 1.25 times the workload power, as the requirements ask.
     - sign-off power and ir, own check ir_scaled
     - fixed in the specification
   * - P11
     - minor
     - The integration notes still carried release 1.3 and 1.4 figures in places (IDCODE, run names, flat hold), and release 1.5 changes chains, spare report and cell libraries.
     - The notes are written again from release 1.5's runs, with the RVT libraries that the netlists need and the differences against release 1.4.
     - own checks chains, scan_shift, top_pins; hand-off read-back
     - fixed

Review of the margin plan
-------------------------

Release 1.6 lays both levels out again from revision 3's RTL to correlate the flow's timer with the sign-off and to
design the top's clock offsets out of its tree (floorplan document, sections Clock and Routing). The plan was
checked by an independent review made from the specification, the records of release 1.5 and the plan alone, without
the flow, the constraints or the RTL. The review worked its cases by hand from those records and ran nothing. The ids
of this table are its own. The status column gives the result on release 1.6's layouts (runs/margin-1.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - high
     - scan_in[0] is budgeted against the core clock and fed an APB synchronizer first, under the crossing bound that ignores clock latency; the reference's arrival stays in the input delay, so a later tree takes the margin (17.1 ps short on the first development layout).
     - Every chain of the top starts on a core-clock register, and the APB and TAP registers follow behind a lockup latch; the stitch stops with an error if a chain would start elsewhere. The bound and the budget stay.
     - sign-off slack (setup, every mode, SS)
     - closed: the scan inputs are no longer among the worst paths; setup over flops +22.9 ps
   * - R2
     - high
     - Aligning the slices' registers to the top's mean takes away the time that the slice-to-top paths had from slices clocked early.
     - The slices are aimed at the mean, which is the reference of every port budget and balances both directions; the repair margin of 25 ps at the top mends the paths that lose, and the result is measured on both sides.
     - sign-off setup over flops, macros and ports (scripts/setup_margin.py), own check flat_timing
     - closed: top setup over flops +22.9 ps, slice +26.2 ps
   * - R3
     - medium
     - The slice taps are tuned at SS only, on placement estimates and in whole buffers, so columns and corners can end apart, and later steps could resize the tap buffers.
     - The tap buffers are dont_touch, which the threshold stage and the hold-surplus step respect, and take the tree's LVT BUFx12f. The per-corner offsets are reported by scripts/clock_arrivals.tcl on the final layout (3 ps between columns, 8 ps early at SS and 13 ps at FF); tuning after extraction is not done.
     - sign-off hold at FF, own check flat_timing, scripts/clock_arrivals.tcl
     - open: offsets within 13 ps, reported, not bounded by a check
   * - R4
     - medium
     - After the slice's chains are ordered again, a lockup latch may stand on a later leaf than its new last flop, the entry wire to the first flop lengthens the scan hop between slices, and the landing checks never see the new order.
     - The lockup latches stay at the segment ends; hold in every mode at FF and the scan hops are judged by the sign-off on the final layouts. The landing checks run the flow to global placement only, before the order is made.
     - sign-off slack at both levels, own checks chains and scan_shift
     - closed for hold and shift (slice hold +10.0 ps, chains and shift pass); the landing checks do not cover the order (listed)
   * - R5
     - high
     - The hold-surplus step could give back delay on paths that a session leaves untimed (gated registers in shift, BIST paths into the slices, gating and removal checks, TT).
     - A chain that no session times keeps its buffers, and its room is the worst slack through it over all four modes at both corners, where the functional session times the gated registers. TT, gating and removal are judged by the sign-off.
     - sign-off hold at SS, TT and FF in every mode, own check flat_timing
     - closed: hold met at every corner and mode at both levels
   * - R6
     - medium
     - Two chains on one path each give back the same surplus, so the path can end short; the step could take buffers that are not hold buffers.
     - Only cells that hold repair named take part. A path that ends short is mended by the ECO's repair round, which pads only the ends under the margin.
     - sign-off hold and electrical, the ECO's own report
     - closed: 1,645 buffers given back at the top, 120 put back
   * - R7
     - medium
     - Correcting each output by the credit of its worst path leaves other paths to the same port with more credit, where the flow reads optimistic.
     - Measured by the correlation on every mode: the largest optimistic difference at the top is +2.5 ps for setup and +2.1 ps for hold. Paths with more credit than the worst one are not corrected.
     - make timing-correlation, sign-off output checks
     - open as a residual, measured
   * - R8
     - low
     - The budget correction is applied only after parasitics, splits the corners, and could be applied twice.
     - The correction is applied wherever parasitics are loaded behind the tree, the tree stage included, and always from the constraints' own value; late budgets take the slow corner's offset, early ones the fast corner's. TT is not loaded in the flow.
     - make timing-correlation
     - closed
   * - R9
     - medium
     - A target of 95% within 5 ps lets a single damaging path through.
     - The record gives the largest optimistic difference of each level beside the share (+2.5 ps top, +1.9 ps slice), and that figure is the guard band of the repair and recovery stages. The check's bar stays as specified.
     - make timing-correlation
     - closed in the record; the bar is unchanged
   * - R10
     - medium
     - The extractor in the flow adds runtime and risk to byte-for-byte rebuilds, and a missing OpenROAD could fall back silently.
     - A missing OpenROAD stops the stage. The release build equals the development build byte for byte at both levels (DEF and SPEF), and make signoff is timed.
     - make slice-same, make eco-base-def, the release record
     - closed
   * - R11
     - medium
     - A metal-only patch on release 1.6's top must keep its cells and read the same extraction.
     - The patch stage extracts with OpenROAD and reads the budgets as the other stages do; it gives back no hold delay and swaps no threshold. A patch run on release 1.6's base was not made.
     - the patch stage's own sign-off ([frozen]), make eco-base-def
     - open: no patch run on this base
   * - R12
     - medium
     - The later insertion changes what the chip integrates against, and port skew is close to its limit.
     - The integration notes are written again from release 1.6's hand-off check. The views and constraint files are written in sessions of one corner, where the budget correction does nothing. The first release candidate failed port skew (51.0 ps, a fetch-response register early); early L2 and fetch port registers now get a clock buffer on their leaf.
     - sign-off clocks (port skew), hand-off read-back
     - closed: port skew 46.2 ps against 47.2 ps, above release 1.4's 31.5 ps
   * - R13
     - medium
     - The higher setup margins may cost what the hold-surplus step saves.
     - Measured with the sign-off's power on the development builds and the release: the hold buffers given back and the LVT tree outweigh the margins.
     - sign-off power at both levels, make power-breakdown
     - closed: 143.8 mW against release 1.5's 145.1 mW
   * - R14
     - low
     - The ECO's trigger ignores every lockup latch, so a latch that borrows past its window would not start a repair round.
     - Not changed in this release: the sign-off fails such a latch, and none is near its window (the borrowing latch reads 0.0 ps).
     - sign-off slack (setup, capture and shift, SS)
     - open, listed
