The slice's hand-off budgets against sign-off (handoff-view)
=============================================================

The hand-off of the release slice (the layout of slice-signoff-4, read from its build unchanged) was written and read
back by ``make pdu_slice-handoff`` with the scripts of commit 4984fae. The read-back gave +0.5 ps of setup at SS in
func, capture and mbist at ``la_out[38]``, against its 84% output budget, where the sign-off reports of
slice-signoff-4 give +23.6 ps at the same endpoint. The path from ``bytes_inverse_a1[38]`` was put side by side,
term by term, from the sign-off reports, from the read-back and, with the same hand-off files, from the open timer.

Capture side of the path in the read-back before the fix, in the sign-off reports (ns) and in the read-back after
it:

::

      1.0414 1085.7668 ^ u_former.write_bytes[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -28.0000 1057.7668   clock uncertainty
      6.3494 1064.1162   clock reconvergence pessimism
   -792.4560  271.6602   output external delay
                0.5105   slack (MET)

      0.0008    1.1134 ^ bytes_inverse_read[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     -0.0280    1.0854   clock uncertainty
      0.0000    1.0854   clock reconvergence pessimism
     -0.7925    0.2930   output external delay
                0.0236   slack (MET)

      0.0000  943.4000   clock network delay (propagated)
    -28.0000  915.4000   clock uncertainty
      0.0000  915.4000   clock reconvergence pessimism
   -621.7555  293.6445   output external delay
               22.4949   slack (MET)

============================== ============================ ============================ ============================
term (ps), SS                  sign-off                     read-back, before            read-back, after
============================== ============================ ============================ ============================
output budget                  792.5 from the reference     792.5 from the reference     621.8 from the clock edge
                               register                     register                     (792.5 less 170.7)
reference register             ``bytes_inverse_read[51]``   ``u_former.write_bytes[13]`` ``form_length_a3[26]``,
                                                                                         folded in
its arrival as timed           170.0, late                  142.4, early                 170.7, late
reconvergence credit           0                            6.3                          0
uncertainty                    28                           28                           28
derates, cells and nets        0.95 / 1.05                  0.95 / 1.05                  0.95 / 1.05
launch clock at the register   168.0                        168.9                        168.9
clock to output pin            101.4                        102.3                        102.3
wire on ``la_out[38]`` (fF)    1.49                         1.55                         1.55
wire on the register's QN (fF) 1.29                         1.47                         1.47
required time                  293.0                        271.7                        293.6
slack                          +23.6                        +0.5                         +22.5
============================== ============================ ============================ ============================

The term that differs is the clock arrival at the reference register of the output budget. The hand-off constraints
named a reference register (``-reference_pin``), as the project's constraints do, and the two timers read that
differently. Sign-off's timer counts an output's setup from the late arrival at that register and its hold from the
early one, without reconvergence credit. The router's timer times the register as a capture clock: early with 6.3 ps
of credit for setup, late for hold. That cost 21.3 ps at ``la_out[38]`` and pulled every output budget the same
way. Inputs are counted alike by both (late for setup, early for hold). The open timer on the same hand-off files
gives +23.7 ps, so the views carried sign-off's budget and only its reading moved. The writer also read slow and fast
in one session, so its reference register was the one nearest the mean at both corners, while sign-off picks one at
each corner alone. At SS that is under 1 ps here.

The derates, the uncertainty and the budget are the same in both. The wires are not: the hand-off's extraction has
18.86 pF on the slice's nets against 17.27 pF in sign-off's own (9% more), and that leaves the read-back 1.1 ps
below sign-off at ``la_out[38]``. The Liberty views were written with the same wires, so the extraction was left as
it is.

Fix
---

The writer now runs one session a corner, as sign-off does, and picks the reference register there. Each delay that
names one is written against the clock edge with that corner's arrival at the register added in (late for a
maximum, early for a minimum), so every timer reads sign-off's budgets. The hand-off therefore holds one constraint
file for each mode at each corner (``pdu_slice_func_slow.sdc`` and so on). The writer stops on a reference pin that
is no register clock pin (seen on a constraint naming ``output1116/A``), and the read-back fails a constraint file
with any port delay against a reference register. That check was seen to fail on the release constraints::

  FAIL slow:func budgets: pdu_slice_func_slow.sdc: 1870 port delays against a reference register

Results
-------

Worst slack of the read-back in ps, func (capture and mbist give the same), against the sign-off reports of
slice-signoff-4:

======= ================ ================ ================ ================ ================ ================
corner  setup, sign-off  setup, before    setup, after     hold, sign-off   hold, before     hold, after
======= ================ ================ ================ ================ ================ ================
SS      +23.6            +0.5             +22.5            +47.0            +42.6            +47.1
FF      +68.4            +56.0            +68.9            +23.0            +17.1            +23.9
TT      +53.7            +37.3            +53.1            +31.4            +26.6            +31.3
======= ================ ================ ================ ================ ================ ================

In shift the setup figures are +1,471.6, +1,518.0 and +1,502.1 ps (sign-off +1,472.6, +1,517.4, +1,502.7). Every
check of the read-back passes (87 items, 12 of them the new budget check). The reference registers at SS, FF and TT
are ``form_length_a3[26]`` (143.8 to 170.7 ps), ``u_former.previous_marks[11]`` (84.0 to 99.9) and
``bytes_a3[41]`` (105.4 to 124.4).

The top's hand-off was read back as well, on the release top's layout with its views built beside it, since the
release build holds none. Every check passes. With the old scripts its func setup was +12.8, +143.1 and +100.9 ps
at SS, FF and TT, and it is now +15.5, +143.2 and +99.5. Hold stays +26.2, +5.9 and +12.9. The top's worst setup
paths end at flops, not at outputs, and there the two timers read a reference register alike, so only the choice of
register moved them. The old scripts were run on the top in func only.

Not checked or left open:

- The wires of the views differ from sign-off's extraction. They leave setup at SS 1.1 ps low and hold at FF up to
  1.2 ps high on the paths compared (``u_former.record_inverse_a6[38]``: +24.2 here, +23.0 in sign-off).
- The top's read-back was not compared with a sign-off run of the top.
- A copy of the build in another folder reran every layout stage of the slice at its first make call, because each
  stamp names its inputs by path. The databases, netlist, DEF and views came out equal to the release's by SHA-256
  (the GDS differs and was not compared further). Later calls named the final database and the views stamp old (``make -o``).
