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

Mutant 7 between the releases (mutants-slice-3 to mutants-slice-6)
-------------------------------------------------------------------

Slice mutant 7 (``rtl/pdu_slice.v:229``, ``address_size_a3[17]`` stuck at 0, an address-size prefix 10 to 13 bytes
into an instruction) was proved equivalent in both slice sign-off runs of release 1.1 (slice-signoff-5 and its
release run) and ended as a survivor in both of release 1.2 (slice-signoff-6 and its release run). Nothing that the
proof reads differs between them. The slice RTL is the same, every run drew the same mutants with the same changes
under the same numbers, the proof model (``mutants/proofs/proof.blif``) is the same file in every run, and each run
gave mutant 7 the same solver command:

::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof7.blif; strash; miter proof.aig; scleanup; &get;
     &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The release 1.1 log ends with the proof. The release 1.2 log stops inside it, because the solver was stopped at its
limit of 20 s of processor time:

::

   release 1.1   Reached local conflict limit (500).
                 Networks are equivalent.  Time =    11.00 sec
   release 1.2   Reached local conflict limit (500).

The proof of mutant 7 needs 14 to more than 20 s of processor time on this machine, so the verdict depends on how
fast the machine runs the solver at that moment and not on the sources. In both releases the slice's runs shared
the machine with the top's flow or sign-off at ``-j 8``, and release 1.2's release run of the slice took 2243 s
against 1449 s in release 1.1. Mutant 8 is in the same position. The analysis that sets it aside (pdr, limited to
14 s) proves it in 9 to 12 s.

The mutation check takes no seed, thread count or time limit from the project's files. The draw follows the text of
each expression, the thread count is the command's ``-j``, and ``patience = 6`` in ``signoff/pdu_slice.toml``
(mutants-slice-4) left both limits at 20 s and 14 s, as at ``patience = 3``. The sign-off command's overview says
that patience multiplies every tool's time-out, and these two limits did not follow it. patience went back to 3, and
the configuration is unchanged. Two runs at ``-j 4`` on the release 1.2 checkout and build (mutants-slice-5 and
mutants-slice-6) then disagreed. In mutants-slice-5 the proof used 14.4 s of processor time and ended equivalent. In
mutants-slice-6 it had used 19.9 s at the last sample before it was stopped, and the set-aside analysis of mutant 8
was stopped in its fourth frame, so both survived. Processor time was sampled every 0.2 s from ``/proc``.

=============== ======= ==== ============ ============================ ========== ================ ======
run             release -j   mutant 7     proof of 7                   mutant 8   all mutants      time
=============== ======= ==== ============ ============================ ========== ================ ======
slice-signoff-5 1.1     8    equivalent   solver 11.00 s               set aside  100% (30 of 30)  1253 s
release run     1.1     8    equivalent   solver 11.58 s               set aside  100% (30 of 30)  1449 s
slice-signoff-6 1.2     8    survivor     stopped at the limit         set aside  96.7% (29 of 30) 1245 s
release run     1.2     8    survivor     stopped at the limit         set aside  96.7% (29 of 30) 2243 s
mutants-slice-3 1.2     4    equivalent   solver 12.96 s               set aside  100% (30 of 30)  328 s
mutants-slice-4 1.2     4    equivalent   solver 10.52 s (patience 6)  set aside  100% (30 of 30)  268 s
mutants-slice-5 1.2     4    equivalent   solver 11.11 s, 14.4 s CPU   set aside  100% (30 of 30)  308 s
mutants-slice-6 1.2     4    survivor     stopped at 19.9 s CPU        survivor   93.3% (28 of 30) 301 s
=============== ======= ==== ============ ============================ ========== ================ ======

Control mutants were 100% of 20 in every run. Every other mutant from 0 to 29 and 90 to 109 was caught in every run,
although the run that caught it first varies. Mutants 30 to 32 are drawn only to replace the mutants that are proved
equivalent or set aside, so mutants-slice-6 stopped at 29. Whenever they were drawn, 31 was proved equivalent and 30
and 32 were caught.

The verdicts of mutants 7 and 8 could not be made to repeat. Both bars hold either way (93.3% of 30 against 85%), but
the check's figure for the same sources lies between 93.3% and 100%, so a mutation figure in the documents names its
run. Mutant 7 is equivalent only in the runs whose proof finished, and otherwise it counts as a survivor. No test was
written for it, because a finished proof shows that it changes no output. The runs were not repeated at other thread
counts or on an idle machine.
