First whole sign-off of the top (top-signoff-1)
===============================================

The whole run on the top-11 layout (2026-12-24, 60 minutes with eight jobs, 48 of them in the DRC deck) passed 24
checks, among them slack in all four modes at the slow, typical and fast corners (setup met, hold +6.8 ps), DRC,
LVS, routing, IR drop, power (13.5 mW for the top's own logic), clocks, bench, coverage, gate-level simulation and
mutants. It failed six:

::

   FAIL  crossings    reset/rst_n: jtag_trst_n to u_tap.instruction[0]: stage 1 of 2 ... and 401 more
   FAIL  crossings    synchroniser: u_apb_regs.u_status_sync.sync_first[3] feeds scan_lockup_0
   FAIL  electrical   slew/func/SS: 51 pins over; worst u_pack.u_stage1_gate.u_icg_column2/SE 0.6733 ns
   FAIL  equiv, rtl   64 of 3824 macro inputs differ: u_slice7/scan_in[0] ...
   FAIL  rtl          119 of 5884 registers' next states are undecided: u_fill_stage.*, u_pack.*
   FAIL  levels, record   the slice's run was not PASS; no row for the top in runs/signoff.csv

Each raw reset port reached the domain's flops in the functional modes because synthesis had mapped the
test-mode select of pdu_reset_sync to an OA222 with a consensus term, which keeps a path from the port past the
synchronizer; the select is now an AND-OR of kit cells. The chain through the APB status synchronizer ended a
segment on its first stage; the stitch now keeps each second stage right after its first. The slew misses were
on the test enables of the cloned clock gates and on scan_en, which repairs leave alone while case analysis holds
them; they are now repaired with -case_ports. The slices' scan inputs are driven by the chains in the final
netlist and tied in the RTL, so equivalence holds them at 0 together with scan_en. The failure record's crossing
into the TCK domain was taken by the status synchronizer's entry, which came first; the qualified entry now comes
first. The slice's run had failed gatesim, because the gate-level bench renames the slice netlist's macros
(u_u_bytes.u_sram) and no fault was injected; the macro models now match the fault's path by its parts.
