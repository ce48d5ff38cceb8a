Release 1.1 (slice-signoff-5, top-signoff-7, own-1.1, handoff-2)
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, on a clean clone of commit de4a595 with build/
linked to an empty folder. It rebuilt both levels from RTL to GDS, ran the whole sign-off of both and the own checks,
and took 96 minutes with other runs on the machine. The slice's layout came out the same as release 1.0's, DEF for
DEF, and the top's the same as top-36's (runs/top-22.rst).

::

  SIGNOFF PASS pdu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  ir           2 of 2 items passed, 1439 s
        drop/VDD: 0.85778 % (at most 1.9), 5.4 mV at u_slice7 (36.453, 180.151)
        drop/VSS: 0.85857 % (at most 1.9), 5.41 mV at u_slice3 (213.075, 66.985)
  PASS  electrical   25 of 25 items passed, 598 s
        slew/func/SS: 0 pins over; worst u_pack.line_records[2]$_DFF_P_/SE 0.2603 ns (at most 0.32)
  PASS  clocks       44 of 44 items passed, 1657 s
        port_skew/func/FF/clk: 0.045106 ns (at most 0.04717), u_spill_buffer.g_entry[1].line_data[362]
  PASS  slack        90 of 90 items passed, 604 s
        hold/func/FF: 0.001903 ns (at least 0), u_slice2/rd_bytes[59] to u_spill_buffer.g_entry[0].line_data[187]/D
  SIGNOFF PASS conduit_pdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The own checks (own-1.1) all pass: flat timing, chains, scan shift, four-state netlist simulation, BIST and TAP on
the netlists, ir_scaled (VDD 1.420% and VSS 1.421% at 1.25 times the workload power, top 0.86% plus slice 0.28%,
against 3%), SLVT share (7.60%), clock figures and the cell total (160,738). ``signoff run --release`` passes at
both levels on the same build. runs/signoff.csv was renewed by --record from this run.

=============================== ==================== ====================
figure                          top-signoff-6 (1.0)  top-signoff-7 (1.1)
=============================== ==================== ====================
IR drop VDD / VSS               2.63% / 1.82%        0.86% / 0.86%
ir_scaled VDD / VSS (own)       3.64% / 2.62%        1.42% / 1.42%
pins over a slew limit          2 (0.341 ns)         0 (worst 0.260 ns)
setup, every mode and corner    0.0 ps (latch)       0.0 ps (latch)
hold, worst (FF)                +5.7 ps              +1.9 ps
flat hold, open timer (FF)      +5.7 ps              +0.44 ps
port skew (limit 47.2 ps)       25.6 ps (SS)         45.1 ps (FF), 30.8 ps (SS)
global route at a 10% reserve   372 gcells over      8 over the reserve, none over their tracks
top power at the workload       158.1 mW             157.8 mW
cells, whole block              159,931              160,738
=============================== ==================== ====================

Two margins fell. The worst hold is now the read data from slice 2 into a spill-buffer entry register: +1.9 ps at
the top with the slice's timing views and +0.44 ps in flat timing, where release 1.0 had +5.7 ps in both. The entry
registers were spread along their columns by the placement padding, so the path's wire and the clock arrival at the
register changed, and hold repair aims at zero slack. The port skew rose from 25.6 to 45.1 ps against 47.2 ps for
the same reason: the worst port register is a spill-buffer entry, whose gated tree now spans more of its column.
Both are met. Neither was worked further, because each fix would have needed another whole build and run.

The hand-off (handoff-2: ``make conduit_pdu-handoff``, ``conduit_pdu-handoff-check`` and ``pdu_slice-handoff-check``
on the same build) passes every check at both levels (87 each); doc/integration.rst gives its figures.
