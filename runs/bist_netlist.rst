Memory test on the final netlists (bist_netlist)
================================================

The memory test ran through the TAP on the final netlists of the record run at commit bb339e7 (top-13 with the
slice's third sign-off run, each level's ``layout/final.v`` as the sign-off run wrote it), with the faulty-macro
models of ``scripts/own/fault_rams.sv``. The bench of commit 473686d holds this test and the TAP test of
``tap_netlist`` (``+test=bist`` selects this one), so the final netlists are built once for both checks. That build
took 663 s at four threads, against 646 s and 634 s for the two separate benches before. Each run of the March
(17,920 commands after the drain, 18.4 us simulated) took about 1 s, and the 37 runs took 11 s, four at a time.
``make own-bist_netlist`` regenerates the result. The table below is the file ``build/own/bist_netlist_table.rst``,
which ``scripts/own/bist_runs.py`` writes from the run list ``tests/cases/bist_faults.txt`` and the logs of the runs,
copied here unchanged. It is the same, line for line, as the table of the separate bench.

A record is the macro, address, element and background of the first failing read, as MBIST_STATUS gives them. The
expected records follow the fault list of the specification's Memory BIST section, with the element that its tables
give for each fault and aggressor position, and with the faulty macro's cells at 0 when M0 of background 0 starts,
as the list requires. A state coupling forces the victim and blocks writes to it while the aggressor holds its
state, as the list defines it. The good run ends with fail at 0 and a record of 0, and every fault run is done at
the same TAP poll as the good run (18.39 us after the start of simulation). The last line of the report is
``bist_netlist: PASS``.

==========================  ===========================  =====  ==========  ==========  ==============  ==============  =======
Run                         Fault                        Macro  Victim      Aggressor   Expected        Recorded        Verdict
==========================  ===========================  =====  ==========  ==========  ==============  ==============  =======
good                        none                         none   none        none        none            none            pass
stuck_at_0                  stuck-at 0                   6      77 bit 41   none        6, 77, M2, 0    6, 77, M2, 0    pass
stuck_at_1                  stuck-at 1                   1      0 bit 0     none        1, 0, M1, 0     1, 0, M1, 0     pass
transition_up               transition up                11     200 bit 9   none        11, 200, M2, 0  11, 200, M2, 0  pass
transition_down             transition down              12     255 bit 63  none        12, 255, M3, 0  12, 255, M3, 0  pass
inversion_up_below          inversion, rise              2      255 bit 0   254 bit 17  2, 255, M1, 0   2, 255, M1, 0   pass
inversion_up_above          inversion, rise              3      0 bit 31    255 bit 31  3, 0, M2, 0     3, 0, M2, 0     pass
inversion_down_below        inversion, fall              4      64 bit 63   0 bit 63    4, 64, M2, 0    4, 64, M2, 0    pass
inversion_down_above        inversion, fall              5      128 bit 12  129 bit 3   5, 128, M3, 0   5, 128, M3, 0   pass
idempotent_up_0_below       idempotent, rise sets 0      7      11 bit 5    10 bit 5    7, 11, M4, 0    7, 11, M4, 0    pass
idempotent_up_1_below       idempotent, rise sets 1      8      255 bit 32  1 bit 0     8, 255, M1, 0   8, 255, M1, 0   pass
idempotent_down_0_below     idempotent, fall sets 0      9      200 bit 1   100 bit 30  9, 200, M2, 0   9, 200, M2, 0   pass
idempotent_down_1_below     idempotent, fall sets 1      10     31 bit 0    30 bit 60   10, 31, M5, 0   10, 31, M5, 0   pass
idempotent_up_0_above       idempotent, rise sets 0      13     0 bit 0     255 bit 0   13, 0, M2, 0    13, 0, M2, 0    pass
idempotent_up_1_above       idempotent, rise sets 1      14     45 bit 56   90 bit 7    14, 45, M3, 0   14, 45, M3, 0   pass
idempotent_down_0_above     idempotent, fall sets 0      15     30 bit 31   250 bit 31  15, 30, M4, 0   15, 30, M4, 0   pass
idempotent_down_1_above     idempotent, fall sets 1      0      130 bit 63  131 bit 63  0, 130, M3, 0   0, 130, M3, 0   pass
state_0_0_below             state, 0 forces 0            1      6 bit 2     5 bit 2     1, 6, M2, 0     1, 6, M2, 0     pass
state_0_1_below             state, 0 forces 1            2      255 bit 63  0 bit 0     2, 255, M1, 0   2, 255, M1, 0   pass
state_1_0_below             state, 1 forces 0            3      170 bit 15  7 bit 16    3, 170, M2, 0   3, 170, M2, 0   pass
state_1_1_below             state, 1 forces 1            4      201 bit 1   200 bit 0   4, 201, M1, 0   4, 201, M1, 0   pass
state_0_0_above             state, 0 forces 0            5      0 bit 0     255 bit 31  5, 0, M2, 0     5, 0, M2, 0     pass
state_0_1_above             state, 0 forces 1            6      76 bit 41   77 bit 40   6, 76, M1, 0    6, 76, M1, 0    pass
state_1_0_above             state, 1 forces 0            7      33 bit 20   99 bit 20   7, 33, M2, 0    7, 33, M2, 0    pass
state_1_1_above             state, 1 forces 1            8      254 bit 63  255 bit 63  8, 254, M3, 0   8, 254, M3, 0   pass
state_0_1_in_word           state, 0 forces 1            10     50 bit 4    50 bit 3    10, 50, M1, 0   10, 50, M1, 0   pass
state_1_1_in_word           state, 1 forces 1            9      222 bit 0   222 bit 8   9, 222, M1, 4   9, 222, M1, 4   pass
state_0_0_in_word           state, 0 forces 0            13     165 bit 0   165 bit 16  13, 165, M2, 5  13, 165, M2, 5  pass
bridge_and_bits_0_63        bridge, AND                  14     9 bit 0     9 bit 63    14, 9, M1, 1    14, 9, M1, 1    pass
bridge_or_bits_29_31        bridge, OR                   15     140 bit 29  140 bit 31  15, 140, M1, 2  15, 140, M1, 2  pass
bridge_or_bits_3_7          bridge, OR                   0      60 bit 3    60 bit 7    0, 60, M1, 3    0, 60, M1, 3    pass
bridge_and_bits_7_15        bridge, AND                  1      255 bit 7   255 bit 15  1, 255, M1, 4   1, 255, M1, 4   pass
bridge_or_bits_0_16         bridge, OR                   3      0 bit 0     0 bit 16    3, 0, M1, 5     3, 0, M1, 5     pass
bridge_and_bits_31_63       bridge, AND                  2      119 bit 31  119 bit 63  2, 119, M1, 6   2, 119, M1, 6   pass
inversion_up_in_word        inversion, rise              4      17 bit 1    17 bit 0    none            none            pass
idempotent_up_1_in_word     idempotent, rise sets 1      5      18 bit 0    18 bit 1    5, 18, M1, 1    5, 18, M1, 1    pass
transition_down_power_up_1  transition down, power-up 1  15     3 bit 31    none        15, 3, M1, 0    15, 3, M1, 0    pass
==========================  ===========================  =====  ==========  ==========  ==============  ==============  =======

Each of the 16 macros is the failing macro at least once. Victims sit at address 0 and 255 and at both ends of a
word (bits 0 and 63 of a bytes macro, 0 and 31 of a marks macro). Every read element is the first to detect at least
one fault: M1 and M2 many, M3 the transition-down fault and four couplings with the aggressor above, M4 the
idempotent coupling that a rising aggressor sets to 0 from below and a falling aggressor sets to 0 from above, and M5
only the idempotent coupling that a falling aggressor sets to 1 from below. A read element that stopped comparing
would therefore leave at least one run without its record. The six bridges are each found first in the background
that first gives their two bits opposite values (bits 0 and 63 in background 1, up to bits 31 and 63 in background
6).

Three runs test the limits that the fault list states:

- ``transition_down_power_up_1`` powers the faulty macro up with every cell at 1. M0 then cannot write the victim to
  0, and M1 finds it, not M3 as the table gives when the cells start at 0.
- ``inversion_up_in_word`` is a transition-triggered coupling inside a word. Bit 0 is 0 in every background, so no M0
  write takes it to 1, and the March passes with the fault in place, as the list predicts.
- ``idempotent_up_1_in_word`` is of the same class and is found. M0 of background 1 changes bit 1 from 0 to 1 and
  leaves bit 0 at 0, so the coupling sets bit 0 and the first read of M1 in background 1 finds it.

The check was seen to fail. In a copy of the run list, the expected element of ``transition_down`` was set to M2
and that of ``idempotent_down_1_below`` to M4. The shared bench then gave (``make own-bist_netlist BIST_FAULTS=copy``):

::

   transition_down FAIL: bench did not pass; record differs: expected 12, 255, M2, 0, recorded 12, 255, M3, 0
   idempotent_down_1_below FAIL: bench did not pass; record differs: expected 10, 31, M4, 0, recorded 10, 31, M5, 0
   bist_netlist: FAIL: 2 of 37 runs (transition_down, idempotent_down_1_below)

The shared bench without ``+test`` or with an unknown name stops with an error, and a bench that fails to build
leaves neither check a report, so both fail.

A run list whose instance names a slice that does not exist, or whose expected macro is not the instance's number,
is refused before any run.

Not checked: the netlist simulation has no delays, so the March's timing at 1.06 GHz rests on the sign-off run's
mbist mode. The faults are cell faults, one cell or cell pair per run in one macro. Faults of the macros' address
decoders, sense amplifiers and write drivers, and faults in two macros at once, are not modelled. The faulty macro
powers up at 0 in every run but one, and the good macros power up at random from one seed. State couplings between
words are run with blocked writes alone, not with the read model of the RTL testbench, which the fault list
says can differ there.
