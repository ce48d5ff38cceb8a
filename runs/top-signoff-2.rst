Second whole sign-off of the top (top-signoff-2) and the scan-enable leaves (top-12, top-13)
============================================================================================

With the fixes of top-signoff-1.rst the top was routed again (top-12). The detailed route now needed several passes
in the middle channel and moved some paths by up to 45 ps from their global-route estimate, so the flow keeps 15 ps
of setup slack in hand through the tree and the global route; top-12 then ended at -17.5 ps in the flow's
functional report, on a scan path from scan_in[0] into an APB register, with the sign-off's slack check met. The
whole run on it (top-signoff-2, commit a3135a7, 52 minutes) passed 27 checks. Slack passes in all four modes at SS,
TT and FF (setup 0.0 ps, held by the lockup latch of the TAP's segment, which borrows; hold +5.5 ps), and so do
crossings, equivalence, rtl, DRC (0 violations beyond the stock rules), LVS, IR (1.13% on VSS at the workload
power), clocks (clock-pin slew 34.6 ps, skew 85 ps), power (14.5 mW for the top's own logic), gatesim and mutants
(100% and 100%). Two failed:

::

   FAIL  electrical   slew/func/SS: 55 pins over; worst u_pack.u_stage1_gate.u_icg_column1/SE 0.8615 ns (at most 0.32)
   FAIL  levels       pdu_slice: no run of its own has judged this GDS

The cloned clock gates had kept the original gate's test-enable net, a scan_en leaf that then ran 749 um across
the die. Each clone now takes the scan_en leaf nearest to it (top-13), and the flow's own slew check finds four
pins over the limit instead of 55, none on the scan_en tree, with setup and hold met after the ECO. The levels
miss came from the slice's GDS being streamed again after its own run had judged it; a GDS carries the time it
was written, so the slice's run must follow the last stream.

An ECO round that ran repair_design before repair_timing on the extracted wires was tried on top-13. The new
buffers' nets were routed with detours, the scan outputs then missed by 103 ps and slews up to 0.74 ns appeared,
so it is not kept.
