The starvation count through a core reset, and the sign-off's run list (reset-2)
=================================================================================

A copy of the RTL with the reset term of the arbiter's starvation count removed (``rtl/pdu_arbiter.v``, the line
``loss_count <= 3'd0;`` of the reset branch left empty) passed every bench run. The count then keeps its value through
a core reset, and a fetch retried after the reset opens the starvation window early. The RTL is unchanged; the bench
and the sign-off's run list changed.

Why no run saw it
-----------------

``reset_core_window`` resets the core in mid-count (three retries after a kept slot) and at Q+5 of a window, and
checks that the next window opens at R4+8. Its first fetch after the reset, at R4, is served, and a served fetch
clears the count by itself, so the run shows the same windows whether or not the reset cleared the count. No other
run resets the core with the count above zero and then retries a fetch before one is served.

The run that shows it
---------------------

``reset_count`` (after ``reset_ready``, in the run of ``reset_core``) resets the core with the count at 7 and then at
3, with no fetch served since the retries that set it. After the release the L2 fills one index on every edge from R4
and the fetches of that index start at R4+1, each finding the index at age 1, so no fetch is served before the window.
The fetches at R4+1 to R4+8 must be retried, every ready must stay high to R4+9 (the scoreboard compares the readies at
every edge), and the 8th retry must open the window at R4+8. A count kept at k opens it k edges early.

Runs on the development checkout (simulator builds of ``make sim`` and ``make sim-four-state``, the run
``+test=reset_core +then=reset_core_window,reset_ready,reset_count``):

=========================== ==================== =======================================================================
RTL                         simulator            result
=========================== ==================== =======================================================================
as committed                Verilator            BENCH PASS; ``core reset with the count at 7: fetches retried at R4+1
                                                 to R4+8, window at R4+8 (edge 1334)``, and at 3 (edge 1399)
as committed                four-state           BENCH PASS, the same edges
reset term removed          Verilator            BENCH FAIL, 26 errors; the first ``ERROR edge 1328: readies fill 0
                                                 evict 0 fetch 0, expected 1 0 1`` (R4+2, the count at 7), then no
                                                 window where the scoreboard expects one, in both rounds
reset term removed          four-state           BENCH FAIL, the same 26 errors (bench 12, scoreboard 14)
=========================== ==================== =======================================================================

The removal is now the top's third planted fault (``tests/faults/loss_count_kept_by_reset.patch``, ``fails =
"bench"``): the sign-off's faults check plants it in a copy and must see the bench fail.

The sign-off's run list
-----------------------

The first run of the faults check with the new fault failed: the bench of the copy passed. The design descriptions
(``designs/conduit_pdu.json``, ``designs/pdu_slice.json``), whose run list the sign-off's bench, coverage, mutants and
faults checks run, still held the list of before revision 3, in which seven of the twelve runs stopped at their first
test. retry_fills, window_fills, window_change, reset_core_window, reset_apb_window, reset_ready, tap_update and
bist_reset had therefore run only in ``make sim``, and the landing checks, which run the sign-off's function checks,
had never run them. Both descriptions now list ``tb/runs.txt`` as it stands, and ``make test`` first runs
``scripts/run_list_same.py``, which fails when either description differs from it (seen to fail on the previous
description, naming the seven lines, and on a missing file).

With the whole list, on the development build (``signoff run --only``, each with its own folder):

- top: bench 17 of 17, coverage, mutants (2 of 2 bars) and faults (3 of 3) pass; the new fault fails only the run of
  ``reset_core``, at ``ERROR edge 1328: readies fill 0 evict 0 fetch 0, expected 1 0 1``; the two faults of revision 3
  fail ten of the twelve runs each.
- slice: bench 15 of 15, coverage and mutants pass.

The whole sign-off
------------------

One uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 60d7f63 beside the lock, 115
minutes (slice-signoff-12, top-signoff-14, own-1.7b): both levels built from RTL, SIGNOFF PASS at the slice (28
checks) and at the top (30 checks, the faults check passing 3 of 3 items), the steady-part power and IR runs pass at
both levels, and every own check passes. The RTL, constraints, layout and flow are fe195a2's, and every figure that
the run wrote to ``runs/signoff.csv`` equals that of release 1.7's run on fe195a2 (the file is unchanged); the own
checks give the same figures as own-1.7 (flat hold +0.73 ps at FF, 153,300 placed cells, IR at 1.25 times the steady
power 1.81% VDD and 1.46% VSS). Mutants caught stay at 100% of all and of control mutants at both levels with the
whole run list.

The landing checks, ``.ci/run`` on a clean clone of 60d7f63 with an empty HOME, pass in 27 min 45 s (ci-1.7c),
against 25 min 13 s with the shorter list (ci-1.7b).

Left as they are
----------------

- ``reset_count`` resets at two values of the count (7 and 3) with one reset length (16 edges), and judges the count
  only through the readies and the window that follow; no run reads the count directly, since no port shows it.
- Resets at the other values of the count (1, 2, 4 to 6) are not run. 7 sets every bit of the count, so a reset that
  misses any one bit is seen in the first round.
