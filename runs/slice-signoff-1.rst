Slice to GDS and its first two sign-off runs (slice-1, slice-signoff-1, slice-2, slice-signoff-2)
=================================================================================================

The slice reached GDS with no overflow and no router violation. The whole sign-off run on it (2026-12-24, 22
minutes with eight cores) passed 21 checks, slack among them (setup +25.1 ps, hold +22.6 ps over four modes and
three corners). These failed:

::

   FAIL  ir           drop/VSS: 0.51032 % (at most 0.5), 3.21 mV at output1204 (21.384, 96.66)
   FAIL  clocks       slew/func/TT: 68.454 ps (at most 60), u_bytes.command_background[2]$_DFF_P_/CLK; 4 of 2122 pins over
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  bench        run/test=lines: watchdog (a bench edit in progress at the time of the run)

The drop peaked at the inner edge, above the SRAMs, where the M5 straps were 5.4 um apart. Halving their pitch to
2.7 um took it to 0.29% with routing still clean. The four slow clock pins were on the leaf that also carried an
SRAM clock pin (25 fF); each SRAM clock pin now has a leaf buffer of its own, and the clocks check passes. Both
fixes are in slice-2, and the second whole run on it (slice-signoff-2, 21 minutes with eight cores, recorded in
runs/signoff.csv) gave SIGNOFF OPEN: every check passes but mutants, which the pending list holds.

::

   PASS  slack        72 of 72 items passed        setup +23.6 ps, hold +23.0 ps
   PASS  ir           2 of 2 items passed          0.279% of the 0.5% share
   PASS  clocks       20 of 20 items passed        clock-pin slew 26.1 ps, skew 10.1 ps
   PASS  drc, lvs, routing, gatesim, coverage, power (17.9 mW), equiv, rtl, crossings
   FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN pdu_slice (not signed off): 26 passed; open: mutants

The mutant survivors are in the opcode-form and byte-class decoders at window bytes behind
long prefix runs; they are listed in signoff/pending and get directed lines in the bench.

Other slice decisions, each from a failing run: abutted SRAMs gave four DRC markers at the upper macro's lowest
pins, cured by a 2.016 um gap; repair swapped 78% of the cells to RVT until it was held to LVT and SLVT as
synthesis is; freeing the HB delay cells cut the hold buffers from 4,167 to 2,600; 232 ports met logic without a
buffer (electrical) until every switching port got one.
