Run records
===========

runs.csv holds one row for each run that decided something, at both levels, with the stage reached, worst
setup slack (WNS), total negative slack (TNS), worst hold slack, global-route overflow, detailed-route DRC count
and cell area. Slacks are at the slow corner (hold at the fast one) in the functional mode, as the flow's own
reports give them, except the sign-off rows, whose figures are the sign-off command's. signoff.csv holds the
figures that the last whole sign-off run of each level recorded. Each record gives the cause and fix behind one
run or a group of runs, and is named after the run that decided it. The slice's passing run, slice-signoff-3, has
no record of its own; the record of top-signoff-3, which ran beside it, gives its result.

============================================ ============================= ========================================
record                                       runs                          subject
============================================ ============================= ========================================
`synth-2.rst <synth-2.rst>`_                 synth-1, synth-2              first cell counts and the slice outline
`slice-signoff-1.rst <slice-signoff-1.rst>`_ slice-1 to slice-signoff-2    IR drop and clock slew in the slice
`top-3.rst <top-3.rst>`_                     top-1 to top-4, top-early-1   overflow in the top's middle channel
`top-11.rst <top-11.rst>`_                   top-5 to top-11               cloned clock gates, the first routed top
`top-signoff-1.rst <top-signoff-1.rst>`_     top-signoff-1                 the top's first sign-off failures
`top-signoff-2.rst <top-signoff-2.rst>`_     top-signoff-2, top-12, top-13 slew on the scan-enable leaves
`top-signoff-3.rst <top-signoff-3.rst>`_     top-signoff-3                 the top's third sign-off and own checks
`rtl-freeze.rst <rtl-freeze.rst>`_                                         the RTL freeze and both outlines
`flat-timing.rst <flat-timing.rst>`_         flat-1, flat-2                the flat-timing gap inside slice 4
`top-14.rst <top-14.rst>`_                   top-14 to top-19              port skew, slew and hold buffers
`bist_netlist.rst <bist_netlist.rst>`_       bist_netlist                  March C- with the fault list, netlists
`tap_netlist.rst <tap_netlist.rst>`_         tap_netlist                   the TAP through its pins, netlists
`top-signoff-6.rst <top-signoff-6.rst>`_     top-signoff-4 to 6            the release runs and the IR drop
`handoff-view.rst <handoff-view.rst>`_       handoff-view                  the slice's hand-off budgets
`mutants-slice.rst <mutants-slice.rst>`_     mutants-slice-1, -2           the slice's surviving BIST mutant
`top-22.rst <top-22.rst>`_                   ir-grid-1, top-22 to top-36   IR grid, middle channel, slew, ECO
`top-signoff-7.rst <top-signoff-7.rst>`_     slice-signoff-5 to handoff-2  release 1.1
`eco-1.rst <eco-1.rst>`_                     eco-1 to handoff-3            revision 2 patched in, release 1.2
`top-37.rst <top-37.rst>`_                   top-37 to handoff-4           spare cells, release 1.3
`mutants-slice.rst <mutants-slice.rst>`_     mutants-slice-3 to -6         slice mutant 7 between releases
`eco-2.rst <eco-2.rst>`_                     eco-2 to handoff-5            revision 3 in the metal, release 1.4
`margin-1.rst <margin-1.rst>`_               margin-1-corr-15 to ci-1.6    timing margin and correlation, 1.6
`reset-1.rst <reset-1.rst>`_                 reset-trial-4 to ci-1.7       reset and BIST status repairs, 1.7
`reset-2.rst <reset-2.rst>`_                 reset-count-1 to ci-1.7c      count through a core reset, run list
============================================ ============================= ========================================
