Own sign-off checks
===================

Conduit-PDU is signed off at both levels, ``pdu_slice`` and ``conduit_pdu``, by the sign-off command and by the
checks below, which measure what that command does not. ``make own-checks`` runs all of them once both levels have a
sign-off run, and ``make own-NAME`` runs one. Each check writes ``build/own/NAME.rpt``, whose last line is
``NAME: PASS`` or ``NAME: FAIL``. A check that cannot run, because a file, a tool, a report section or a figure is
missing, a line cannot be read or a step times out, fails.

The final netlists and parasitics are those of the sign-off runs (``layout/final.v`` and ``parasitics/SS.spef``,
``FF.spef`` of each level). The final layouts are the flow's last databases, DEFs and extracted wires, ``8_eco`` of
both levels.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 12 36 24 28

   * - Check
     - Reads
     - Limit
     - Fails when
   * - ``flat_timing``
     - Both final netlists linked at the top in OpenROAD's timer, the top's parasitics and the slice's at each of
       ``u_slice0`` to ``u_slice7``, the top's constraints of the four modes with the slice's derates, at the SS and
       FF corners with propagated clocks
     - Setup and hold slack not negative in every mode and corner
     - A slack is negative, a mode or corner gives no figure, drivers without parasitics number over 2%
       of the instances, or any driver without parasitics has a load. The rest are counted by kind: unread input
       ports, spare outputs of two-output cells, other drivers of no load, ties, and slice outputs
   * - ``scan_shift``
     - Both final netlists in a netlist simulation (cell functions from Liberty, own clock gate and latch models),
       with ``test_mode`` and ``scan_en`` high and the three clocks from one 100 MHz edge, and the chain trace of
       ``chains``
     - Every chain returns its input after its traced length less its runs of falling-edge flops (a falling-edge
       flop behind a rising-edge element adds no shift cycle, one behind another falling-edge flop adds one),
       inverted when that length is odd, since every scan flop drives QN
     - A chain's latency or inversion differs, or no single latency fits what comes out
   * - ``four_state``
     - The RTL, the synthesized and the final netlists in the four-state simulator, from unknown, with the test
       clock stopped during and after ``jtag_trst_n``, and an APB read of a used and an unused address after reset
     - ``l2_fill_ready``, ``l2_evict_ready``, ``l2_spill_valid``, ``fetch_ready``, ``fetch_rsp_valid``,
       ``fetch_rsp_retry``, ``apb_pready``, ``apb_pslverr`` and ``jtag_tdo`` are known from the third clock edge
       of each reset on (``jtag_tdo`` from 1 ns after ``jtag_trst_n`` falls)
     - Any sample is unknown
   * - ``bist_netlist``
     - Both final netlists in a netlist simulation, with macro models that take one injected fault, the memory
       test started and read through the TAP, once with good macros and once for each fault of
       ``tests/cases/bist_faults.txt``
     - Good macros pass. Each fault run gives the first-failure record (macro, address, element, background)
       listed for it, or passes where none is listed, and is done at the same TAP poll as the good run.
     - A record, busy or done differs, the fault sits in no macro or in more than one, or a run is not done
       within 200 us
   * - ``tap_netlist``
     - Both final netlists in a netlist simulation, driven at the TAP pins alone (TCK at 20 ns) with the core
       clock running and one faulty macro, a state coupling in macro 13 whose record has no field at 0
     - Every check under `TAP checks`_ passes, and fails alone when its expected value is made wrong
       (``+break=CHECK``)
     - A compare fails, a check makes no compare, or a check passes with its wrong expected value
   * - ``ir_scaled``
     - The ``power`` and ``ir`` checks of both levels' steady runs (`Steady runs`_)
     - 3% per rail at 1.25 times the power of the workload's steady part, the two levels' drops added. Static
       drop follows current, so each drop is scaled by 1.25. The steady power of the top with its slices and of
       one slice is printed beside it.
     - A rail is over 3%, a report, its power or a level's drop for a rail is missing, a run names no activity
       window or the levels' windows differ, the top's macro power is not eight times the slice's steady power
       (within 1%), or the top is not fed at the points of its bumps
   * - ``slvt_share``
     - Both final netlists, the top and eight slices
     - SLVT cells at most 28% of all standard cells
     - The share is over 28%
   * - ``chains``
     - The final DEFs of the slice alone and of the top with the slice, traced by ``scripts/count_chains``
     - Chain lengths within 5% of each other. Spare scan flops are on no chain and are listed as excluded.
     - The trace fails (a broken chain, a flop other than a spare on no chain, a spare on a chain, a chain that
       ends on a synchronizer) or times out
   * - ``clock_figures``
     - The final databases with their extracted wires and the functional constraints, at SS and FF
     - None. Utilization, setup and hold skew and insertion delay are tabulated for each level and clock.
     - A figure cannot be read
   * - ``cell_total``
     - The latest placed database of each level
     - None. Eight slices and the top are counted against the 188,000 placed cells of the plan.
     - A level has no placed database
   * - ``top_pins``
     - The top's abstract ``views/conduit_pdu.lef`` and the digest ``eco/conduit_pdu_pins_1.2.txt``
     - Every pin of ``conduit_pdu`` as in release 1.2: name, direction, use, layer and rectangle of each shape,
       in file order
     - A digest line differs, a pin holds a statement that is not read, or the abstract or the macro is missing
   * - ``spares``
     - The final DEF of each level, with the level's LEF files for cell sizes
     - Spares from 1% to 3% of the level's cells (``SPARE_SHARE``), and no logic cell more than 20 um (slice) or
       40 um (top) from a spare (``SPARE_MAX_DISTANCE.LEVEL``, derived in the floorplan document)
     - A level has no spare, a cluster has no tie cell, a spare is misnamed, the share or the distance is out of
       its limit, or a component is unplaced or has no LEF size

Steady runs
-----------

The workload's steady part, back-to-back fills with a fetch read every cycle, runs from the bench's
``FIGURE steady_start_ns`` to ``FIGURE steady_end_ns``. After each level's sign-off run, ``make signoff`` runs the
sign-off's ``power`` and ``ir`` checks again over that window alone, as ``LEVEL-steady`` in
``build/signoff/LEVEL_steady``, from a configuration that make writes beside it and that includes the level's own.
The sign-off takes a hardened block's power only from a run that read its GDS, which these runs do not, so the top's
steady configuration gives each slice the slice's steady power in ``power.macro_mw``. ``make steady-LEVEL`` repeats
one steady run.

Bench checks of the landing run
-------------------------------

``make sim-c2`` runs the bench's ``fwd_dis_change`` alone in the simulator, with the synchronizer wrapper's
simulation-only choice, and passes when the run does, which needs at least one fetch at C2 of a FWD_DIS change to
take each value. ``make sim-c2-opposite`` runs it with the scoreboard told to assume the other value at C2, and
passes only when that run fails and its log names a fetch at C2 whose row differs from the assumed one. Both are part
of ``make test``. The second was also seen to give FAIL when given the log of a passing run.

``make run-list``, first in ``make test``, runs ``scripts/run_list_same.py``: the run list of ``tb/runs.txt``, which
``make sim`` runs, must equal the ``bench.plusargs`` of both design descriptions, which the sign-off's bench,
coverage, mutants and faults checks run. It fails on any difference, naming the lines found on one side only, and on
a file or key that can't be read; it was seen to fail on the top's description as it stood before the runs of
revision 3 were added to it, and on a missing file.

Memory test faults
------------------

``bist_netlist`` and ``tap_netlist`` share one netlist bench, ``own_bist_tap_tb``, which holds both tests and runs the
one that ``+test=bist`` or ``+test=tap`` names. It is built once from both final netlists, and a bench that fails to
build leaves neither check a report. ``bist_netlist`` runs it for each line of ``tests/cases/bist_faults.txt``, four
runs at a time. A line names the faulty macro instance, the fault, and the expected first-failure record, taken for
each row of the fault list of the specification's Memory BIST section from the element that its tables give for that
fault and aggressor position. The list covers every row with the aggressor below and above the victim, bridges between
bits of one word that each background from 1 to 6 is the first to separate, and state couplings inside a word. Every
one of the 16 macros fails in at least one run, and each read element from M1 to M5 is the first to detect at least
one fault, so that a read element that no longer reads is seen.

The faulty macro powers up with every cell at 0 (``+fault_power_up`` sets it), so that the first element to detect
a fault does not rest on the power-up state. Good macros power up at random.

============ =====================================================================================================
fault        model in the faulty macro
============ =====================================================================================================
stuck        the victim bit is written and read as the fault value
transition   the victim bit cannot change to the fault value (1 up, 0 down)
inversion    a write that changes the aggressor bit to the trigger value (1 rising, 0 falling) inverts the victim bit
idempotent   the same write sets the victim bit to the fault value
state        while the aggressor bit holds the trigger value the victim bit holds the fault value, and writes to
             it are blocked (the fault list's definition, not the RTL testbench's read model)
bridge_and   two bits of one word both take the AND of the values written to them
bridge_or    the same with OR
============ =====================================================================================================

Within one word, an inversion or idempotent coupling acts only when the same write leaves the victim bit unchanged,
because a bit that the write changes follows the write.

The table of runs, with the expected and recorded records, is written to ``build/own/bist_netlist_table.rst`` and
recorded in the runs folder.

TAP checks
----------

``tap_netlist`` drives the TAP pins alone and keeps its own image of the controller, which follows TMS from the third
rising edge after ``jtag_trst_n`` rises. Every instruction load also checks the captured instruction.

================== ================================================================================================
check              compares
================== ================================================================================================
idcode_reset       40 bits shifted from the data register after ``jtag_trst_n`` with no instruction load, which are
                   32'h3C0D0001 (revision 3) and then the first 8 bits of TDI
idcode_tms_reset   IDCODE read after five rising edges with TMS high, from each of the 16 controller states entered
                   with BYPASS loaded
ir_capture         4'b0001 at every instruction load, and 8 bits through Shift-IR giving the capture and then the
                   first 4 bits of TDI
bypass             33 bits through BYPASS and each of the 12 unlisted codes, a 0 and then TDI delayed by one bit
tdo_edge           every change of ``jtag_tdo`` falls at a falling edge of TCK or as ``jtag_trst_n`` falls
tdo_idle           ``jtag_tdo`` at each rising edge is 0 unless the controller was in Shift-IR or Shift-DR at the
                   falling edge before it
mbist_ctrl         the captured start level after reset, before and after each start, busy seen after a rising
                   start level, and no new run after 1 is written over 1
mbist_status       all 21 bits before the first run, while each of two runs is busy (busy alone), and at done (done,
                   fail and the record in the interface specification's layout), and done no sooner than 17,931
                   core edges after the start
trst_mid_shift     ``jtag_trst_n`` in Shift-DR and in Shift-IR while ``jtag_tdo`` is 1: ``jtag_tdo`` at 0 with no
                   TCK edge, the start level at 0, and IDCODE selected after release with TMS sequences that reach
                   Shift-DR only if the controller stays in Test-Logic-Reset for exactly two rising edges
================== ================================================================================================

The table of checks is written to ``build/own/tap_netlist_table.rst`` and recorded in the runs folder.

Scan chains
-----------

Spare flops (instances named ``spare_*`` on a scan flop) hold no state of the design, so ``count_chains`` expects
them on no chain. Each level's report gives their count and names on its ``excluded`` lines. Release 1.2's layouts
have none, and both levels pass with 0 excluded.

The check was seen to fail on a copy of release 1.2's slice DEF in which ``spare_c00_sdf_0`` was stitched between
``u_former.write_marks[4]`` and ``u_former.write_marks[5]`` (``spare spare_c00_sdf_0 (SDFHx1_ASAP7_75t_R) is on the
chain to scan_out[1]``), and on one with an added flop ``extra_flop`` on no chain. A copy with two spare flops off
the chains passes and lists both as excluded.

Top pins
--------

The top's pins stay those of release 1.2, so that an abstract of a later release can replace that one at chip
level. ``scripts/lef_pins.py digest`` writes one line for each pin of a macro (name, direction and use) and one for
each rectangle (port number, layer and the four coordinates as written), in the order of the LEF.
``eco/conduit_pdu_pins_1.2.txt`` was generated by it from release 1.2's abstract (commit 15f79de) and holds 2,142
pins with 2,222 rectangles::

  scripts/lef_pins.py digest build/conduit_pdu/views/conduit_pdu.lef conduit_pdu \
    --source "release 1.2's abstract (commit 15f79de)" > eco/conduit_pdu_pins_1.2.txt

``scripts/lef_pins.py compare`` makes the same digest of the current abstract and prints the first lines that
differ. Comment lines of the digest are not compared. The macro's size and obstructions are not part of the digest.

The check passes on release 1.2's abstract. It was seen to fail on copies of it in which the rectangle of
``apb_paddr[10]`` was moved up by 0.096 um, in which ``apb_paddr[0]`` and ``apb_paddr[10]`` changed places in the
file, and in which ``apb_paddr[0]`` was given an ``ANTENNAGATEAREA`` line, and with the abstract missing.

Spare cells
-----------

Spare-cell clusters are placed at both levels from the release after 1.2. Every spare is named
``spare_c<NN>_<kind>_<n>`` (for example ``spare_c07_nand2_0``), the tie cell of a cluster is ``spare_c<NN>_tie``,
and cluster ``NN`` holds every instance with that prefix. ``scripts/spare_figures.py`` reads a level's final DEF and
writes, for each cluster, its cells and its centre (the mean of the cell centres), and for the level the spares by
master, the number of clusters, the spare share and the largest distance from a logic cell to the nearest spare.

============== =================================================================================================
figure         definition
============== =================================================================================================
spare share    spares left, tie cells and freed cells included, over all placed standard cells other than fill
               (``FILLER*``), decap (``DECAP*``) and tap (``TAPCELL*``) cells, spares included
spare in use   a spare, tie cell apart, whose output drives a net of the DEF; it counts as a logic cell
freed cell     a cell other than a spare whose outputs drive no net, left by a metal change with its inputs tied;
               it counts as a spare left
logic cell     a placed standard cell that is not a spare left, fill, decap or tap cell. SRAMs and slices are
               blocks and are not counted.
distance       Manhattan, from cell centre to cell centre, with the centres taken from the LEF size and the
               placement orientation
============== =================================================================================================

The top's figures count the top's own cells. The cells inside the slices are counted in the slice's figures.

Release 1.2's layouts have no spares, so ``spares`` fails at both levels (0 of 15,932 counted cells in the slice
and 0 of 33,358 at the top). The check was also run on test DEFs made from release 1.2's ``8_eco`` slice DEF and
``9_patch`` top DEF, with spare components added by text. Their spares overlap placed cells, which the check does
not look at.

================================================== ============ ========= =================================
test DEF                                           share        distance  result
================================================== ============ ========= =================================
slice, 12 clusters of 16 cells on a 3 by 4 grid    1.19%        18.3 um   pass
top, 100 clusters of 8 cells on a 10 by 10 grid    2.34%        23.5 um   pass
slice, two of the 12 clusters kept                 0.20%        102.1 um  fail (share, distance)
slice, upper row of three clusters moved down      1.19%        41.8 um   fail (distance)
slice, cluster c05 without its tie cell            1.18%        18.3 um   fail (no tie cell)
slice, 36 clusters on a 6 by 6 grid                3.49%        10.4 um   fail (share)
================================================== ============ ========= =================================

Clock slew
----------

The constraints of neither level set ``set_max_transition -clock_path``, so the project makes no clock slew check of
its own. Clock-pin slew is judged only by the sign-off command's ``clocks`` and ``electrical`` checks.

Known limits
------------

The flat run is made in OpenROAD's timer, not in the router's, which gave different delays to the same arc in
different copies of the slice (runs/flat-timing.rst). It sources the slice's derates after the top's constraints, so
that the SRAMs inside the slices take the 10% that the slice is closed with.

The flat run sources the top's constraints, whose port budgets count from the mean clock arrival over all
registers, those inside the slices included. Port paths are therefore timed against a reference that differs
slightly from the top-level sign-off run's.

The netlist simulations have no delays, so they show function alone: a chain that shifts and a memory test that
reports, not the timing of either, which ``flat_timing`` and the sign-off run cover.

The skew in ``clock_figures`` is the timer's, which takes the clock pins of clock gates as capture points too, so
it can be larger than the skew between registers.

The expected records assume the power-up condition of the specification's fault list, cells at 0 when M0 of
background 0 starts. The run ``transition_down_power_up_1`` shows a victim that powers up at 1 found in M1 instead.
No coupling run powers up at 1, which would move three couplings with the aggressor above to M1 (inversion on a
falling aggressor, idempotent with a falling aggressor setting 1, and state forcing 1 while the aggressor holds 1).

Transition-triggered coupling inside a word is found only where the fault list says, after an M0 write that changes
the aggressor but not the victim (run ``idempotent_up_1_in_word``). Every other such coupling escapes, and the run
``inversion_up_in_word`` passes with the fault in place.

Each fault sits at one cell of one macro for a run. The faults are models of cell behaviour, not of the macro's
periphery (address decoder, sense amplifier or write driver), which the list does not cover.

``spares`` measures from cell centres to cell centres, not from the sites between cells, and it checks neither the
placement of the spares nor how their inputs are tied.

``ir_scaled`` takes the top's drop from its steady run. It checks that the top is fed at the points of
``power.sources``, but whether those points model each bump as its pad over the straps beneath it rests on the
top's configuration.
