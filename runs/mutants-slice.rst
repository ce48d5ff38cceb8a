The slice's surviving BIST mutant (mutants-slice-1, mutants-slice-2, top-mutants-1)
===================================================================================

The slice's mutation check alone (mutants-slice-1, on the release checkout) passed both bars but left one control
mutant alive:

::

   PASS  mutants      2 of 2 items passed, 312 s
           note: survivor 7 (all): rtl/pdu_slice.v:229: address_size_a3[17] stuck at 0 (Yosys's $dff, pin Q, bit 17 of 21)
           note: survivor 8 (all): rtl/pdu_clock_gate.v:8: u_gate_a1.test_enable stuck at 1 at pin SE of u_gate_a2.u_icg
           note: survivor 97 (control): rtl/pdu_sram_marks.v:38: u_marks.command_write stuck at 1

Mutant 97 holds the write bit of the mark wrapper's BIST command register at 1, so every read command of the March
also writes the read's background pattern into the mark macro. The macro returns the old word on a write, and the
pattern is the value that a good cell holds, so the read still sees what it would have seen. A word changes only
where the read has just failed, and the first failure, which is all that the record keeps, stays the same. The
seven faulty-macro runs of the bench's bist test therefore gave the same records with the mutant as without it.

What the mutant does change is the state that a run leaves. The coupling run in slice 1's mark macro sets the victim
(word 140, bit 7) to 1 whenever bit 30 of word 40 falls to 0. In background 6 that happens in M4 after M4 has passed
word 140, and M5 then reads the victim wrong. In the design the victim stays at 1 after that read. With the mutant the
read writes it back to 0. The bist test now follows that run with a transition-down fault in the same cell, which M0
cannot write to 0 when it starts at 1, so M1 finds it (macro 3, address 140, element 1, background 0). Starting from 0
it is found only in M3. The specification's Memory BIST section now states that a read command never writes the macro,
and its bench runs table counts the eighth faulty run.

With the mutant written by hand into a copy of the RTL outside the checkout, the bist run failed on the new line:

::

   BIST with a transition fault in u_slice1.u_marks: macro 3, address 140, element 3, background 0
   ERROR edge 141942: MBIST_STATUS with a transition fault in u_slice1.u_marks is 01c61e, expected 00c61e (macro 3, address 140, element 1, background 0)
   BENCH FAIL

The slice's mutation check on the new bench (mutants-slice-2) reports mutant 97 caught by test=bist. Mutant 7 was
proved equivalent this time and replaced by a caught one. Its proof reached the solver's limit in mutants-slice-1 and
finished in 14.5 s in mutants-slice-2, so its verdict follows the load on the machine, not the bench. The top's
mutation check (top-mutants-1), which runs the same bench, drew the same 53 mutants as the release run top-signoff-6
and gave the same verdict for each. The slice's netlist simulation check on the new bench passed all 24 items in 488 s,
and its bist runs found the new fault in M1 on both netlists from every start.

================= ==================== ======================== ============================================
run               all mutants          control mutants          survivors
================= ==================== ======================== ============================================
mutants-slice-1   93.3% (28 of 30)     95% (19 of 20)           7, 8, 97
mutants-slice-2   96.7% (29 of 30)     100% (20 of 20)          8 (7 proved equivalent)
top-signoff-6     100% (30 of 30)      100% (20 of 20)          none (7, 19 and 105 set aside)
top-mutants-1     100% (30 of 30)      100% (20 of 20)          none (7, 19 and 105 set aside)
================= ==================== ======================== ============================================

The bist run now simulates 180,594 edges instead of 161,293. Under make sim it took 4.1 s against 3.6 s, and all
twelve runs together 8.5 s against 7.4 s, with other jobs running on the machine.

The top's netlist simulation check and the four-state simulation of the bench were not run on the new bench.
Mutant 8 (the test enable of one clock gate held at 1) still survives and was not looked at here. The netlist memory
test takes one fault per run, with the faulty macro at 0 when it starts, so it does not repeat the new pair of runs.
