TAP on the final netlists (tap_netlist)
=======================================

The TAP was driven through its pins alone (TCK at 20 ns, TMS and TDI changed on the falling edge, TDO taken on the
rising one) on the final netlists of the record run at commit bb339e7 (top-13 with the slice's third sign-off run,
each level's ``layout/final.v`` as the sign-off run wrote it), with the core clock running and the macro models of
``scripts/own/fault_rams.sv``. Macro 13 carries a state coupling (address 165, bit 0 forced to 0 while bit 16 holds
0) whose first-failure record has no field at 0, so that MBIST_STATUS shows every field in its place. The bench is
the one that ``bist_netlist`` builds (commit 473686d, ``+test=tap`` selects this test), whose build took 663 s at
four threads, against 634 s for the separate TAP bench before. A run of 80 us simulated took 4.4 s alone, and the ten
runs took 15 s, four at a time. ``make own-tap_netlist`` regenerates the result, and its table is the same, line for
line, as the separate bench's. The table below is the file ``build/own/tap_netlist_table.rst``, which
``scripts/own/tap_runs.py`` writes from the logs, copied here unchanged.

The bench runs once as it stands and then once for each check with that check's expected value made wrong
(``+break=CHECK``). A check passes when it makes at least one compare, has no error in the first run, and fails in
its own wrong-value run while every other check of that run passes. The last line of the report is
``tap_netlist: PASS``.

================  ========  ======  ===========================  =======
Check             Compares  Errors  With a wrong expected value  Verdict
================  ========  ======  ===========================  =======
idcode_reset      1         0       fails, 1 of 1                pass
idcode_tms_reset  32        0       fails, 16 of 32              pass
ir_capture        41        0       fails, 41 of 41              pass
bypass            13        0       fails, 13 of 13              pass
tdo_edge          746       0       fails, 746 of 746            pass
tdo_idle          1157      0       fails, 1157 of 1157          pass
mbist_ctrl        9         0       fails, 6 of 9                pass
mbist_status      71        0       fails, 2 of 71               pass
trst_mid_shift    7         0       fails, 2 of 7                pass
================  ========  ======  ===========================  =======

IDCODE read 32'h1C0D0001 after ``jtag_trst_n`` and after five TMS-high edges from each of the 16 controller states,
each entered with BYPASS loaded, and the 8 TDI bits that followed came out after exactly 32. The instruction register
captured 4'b0001 at every load, and 8 bits through Shift-IR gave the capture and then the first 4 TDI bits. BYPASS
and the 12 unlisted codes each gave a 0 and then the pattern one bit late. Over the whole run ``jtag_tdo`` changed 746
times, each at a falling edge of TCK or as ``jtag_trst_n`` fell, and it was 0 at all 1,157 rising edges that followed
a falling edge outside Shift-IR and Shift-DR.

Both Marches were started by writing 1 to MBIST_CTRL after a 0, and read busy alone until done:

::

   TAP MARCH the first run: status 1552ee after 34 polls, 17880 ns from the start
   TAP MARCH the second run: status 1552ee after 34 polls, 17880 ns from the start

Status 21'h1552EE is background 5, element 2, address 165, macro 13, fail, done and not busy, the record that the
fault gives in the run ``state_0_0_in_word`` of ``bist_netlist``. Writing 1 over a start level of 1 after the first
run started nothing (the status 4 us later was unchanged).

``jtag_trst_n`` asserted in Shift-DR of MBIST_CTRL and in Shift-IR, each while ``jtag_tdo`` was 1, took ``jtag_tdo``
to 0 with no TCK edge and the start level to 0. After each release IDCODE was shifted out along a TMS sequence that
reaches Shift-DR only if the controller stays in Test-Logic-Reset for exactly the first two rising edges
(0010100 rejects a hold of one edge or none, 000100 a hold of three).

The check was seen to fail: the column "With a wrong expected value" gives the errors of each check in its own
wrong-value run. With the shared bench, a wrong expected element for the faulty macro (``TAP_FAULT`` with
``+expect_element=3``) failed ``mbist_status`` and ``mbist_ctrl`` in every run and ended in ``tap_netlist: FAIL``. A wrong expected IDCODE by plusarg (``+idcode=1C0D0003``) failed ``idcode_reset``,
``idcode_tms_reset`` and ``trst_mid_shift``, the three checks that read IDCODE, and passed the rest:

::

   TAP ERROR idcode_reset: IDCODE after jtag_trst_n is 000000b41c0d0001, expected 000000b41c0d0003 at 1050000
   TAP CHECK idcode_reset: FAIL, 1 errors in 1 compares
   TAP CHECK idcode_tms_reset: FAIL, 16 errors in 32 compares
   TAP CHECK trst_mid_shift: FAIL, 2 errors in 7 compares

Not checked: the netlist simulation has no delays, so the TAP's timing at 50 MHz and the falling-edge launch of
``jtag_tdo`` against its 25% output budget rest on the sign-off run. The BIST status read through APB, a start with
traffic in flight and ``jtag_trst_n`` with TCK stopped are not part of this check.
