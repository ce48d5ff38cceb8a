The release runs (slice-signoff-4, top-signoff-4 to top-signoff-6)
==================================================================

``make signoff`` ran on a clean clone of commit 8f181d1 with build/ linked to an empty folder. It rebuilt both levels
from RTL to GDS; the top's layout was the same as top-20's, DEF for DEF. The slice's run, slice-signoff-4, gives
SIGNOFF PASS (29 checks), and ``signoff run --release`` on the same build passes too.

The top's run, top-signoff-4, stopped at once: it times the top at TT with the slice's typical view, which make
signoff had not built (the flow reads only the slow and fast views). Commit 0ecb98e makes the top's run depend on
all three views, and ``make signoff-conduit_pdu`` then ran on the same build with nothing rebuilt (top-signoff-5).

::

  PASS  slack        90 of 90 items passed
  PASS  clocks       44 of 44 items passed
  PASS  levels       1 of 1 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.9149 % (at most 1.9), 12.1 mV at u_slice1 (95.331, 67.369)
        fail drop/VSS: 2.9297 % (at most 1.9), 18.5 mV at u_fill_stage.fill_data[52]$_DFF_P_ (20.547, 4.86)
  OPEN  electrical   13 of 25 items passed

Levels now finds the slice's run, and with it the top's power analysis counts each slice with the 17.9 mW of its own
run (143 mW in all), where top-signoff-3 counted none and read 1.10%. The IR drop of the earlier top runs therefore
left out most of the block's current. VSS had only 16 bumps over the block, because its grid started 50 um from the
origin, against 25 for VDD. Commit 9bf92ec starts VDD at 12.5 um and VSS at 37.5 um, so that each rail has 25.
The repeated whole run, top-signoff-6 (with --record), gives:

::

  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 2.6298 % (at most 1.9), 16.6 mV at u_slice0 (36.435, 67.369)
  SIGNOFF FAIL conduit_pdu (not signed off): 27 passed; failed: ir; open: electrical

======================= ================ ================ ================
figure                  top-signoff-3    top-signoff-5    top-signoff-6
======================= ================ ================ ================
IR drop VDD / VSS (%)   0.82 / 1.10      1.91 / 2.93      2.63 / 1.82
slices' power counted   no               yes              yes
port skew, SS (ps)      50.1             25.6             25.6
pins over slew limit    4                2                2
hold WNS (ps)           +5.5             +5.7             +5.7
levels                  fail             pass             pass
======================= ================ ================ ================

The VDD drop peaks inside the slices of the south row, where the slices' own grid joins the top's. Moving the bumps
cured VSS and moved the worst VDD point, so the top's M8 and M9 grid over the slices, not the bump count, limits
VDD now. That change was not tried: it means a new top layout and a whole sign-off run, which did not fit before the
release. The own checks ran on the netlists of top-signoff-5, which are those of top-signoff-6 (the bump change
touches no layout), and ir_scaled was read again from top-signoff-6: VDD 3.64% at 1.25 times the workload power
against 3%, VSS 2.62%. Every other own check passes.
