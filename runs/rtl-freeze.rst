RTL freeze
==========

The RTL is frozen at commit 8af4bae, whose last change (the reset selects of pdu_reset_sync) the top's crossings
check called for. Coverage stands at 100% of lines and branches in the slice and 100% and 99.5% in the top
(sign-off coverage check, also run in CI). A later RTL change needs a reason from a report, a review or a failing
test.

================== ============================ ====================================================================
level              outline (um)                 from
================== ============================ ====================================================================
pdu_slice          48.87 x 97.74, 1:2           the first synthesis (synth-2) at 54% starting utilization: 1,800 um2
                                                of cells over 3,339 um2 of free core, 53.9% (doc/floorplan.rst)
conduit_pdu        247.48 x 247.48              the square that holds the two slice rows, the 20 um strips, the
                                                12 um middle channel, the 12 um west end, three 10 um channels and
                                                the 10 um east margin (top-11 and the sign-off runs)
================== ============================ ====================================================================
