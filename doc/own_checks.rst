Own sign-off checks
===================

Conduit-PDU is signed off at both levels, ``pdu_slice`` and ``conduit_pdu``, by the sign-off command and by the
checks below, which measure what that command does not. ``make own-checks`` runs all of them once both levels have a
sign-off run, and ``make own-NAME`` runs one. Each check writes ``build/own/NAME.rpt``, whose last line is
``NAME: PASS`` or ``NAME: FAIL``. A check that cannot run, because a file, a tool, a report section or a figure is
missing, a line cannot be read or a step times out, fails.

The final netlists and parasitics are those of the sign-off runs (``layout/final.v`` and ``parasitics/SS.spef``,
``FF.spef`` of each level). The final layouts are the flow's ``8_eco`` databases, DEFs and extracted wires.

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
     - Both final netlists linked at the top, the top's parasitics and the slice's at each of ``u_slice0`` to
       ``u_slice7``, the top's constraints of the four modes, at the SS and FF corners with propagated clocks
     - Setup and hold slack not negative in every mode and corner
     - A slack is negative, a mode or corner gives no figure, or drivers without parasitics number over 2%
       of the instances
   * - ``scan_shift``
     - Both final netlists in a netlist simulation (cell functions from Liberty, own clock gate and latch models),
       with ``test_mode`` and ``scan_en`` high and the three clocks from one 100 MHz edge, and the chain trace of
       ``chains``
     - Every chain returns its input after its traced length less its falling-edge flops, inverted when that
       length is odd, since every scan flop drives QN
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
       test started and read through the TAP
     - Good macros pass. A stuck-at fault (macro 6, address 77), a transition fault (macro 11, address 200) and
       an idempotent coupling fault (macro 0, aggressor 18, victim 130) are each reported with that macro and
       address
     - A run's status differs, or the test is not done within 200 us
   * - ``ir_scaled``
     - The ``ir`` items of both levels' sign-off reports
     - 3% per rail at 1.25 times the workload power, the two levels' drops added. Static drop follows current,
       so each drop at the workload power is scaled by 1.25.
     - A rail is over 3%, a level has no drop for a rail, or the top is not fed at the points of its bumps
   * - ``slvt_share``
     - Both final netlists, the top and eight slices
     - SLVT cells at most 28% of all standard cells
     - The share is over 28%
   * - ``chains``
     - The final DEFs of the slice alone and of the top with the slice, traced by ``scripts/count_chains``
     - Chain lengths within 5% of each other
     - The trace fails (a broken chain, a flop on no chain, a chain that ends on a synchronizer) or times out
   * - ``clock_figures``
     - The final databases with their extracted wires and the functional constraints, at SS and FF
     - None. Utilization, setup and hold skew and insertion delay are tabulated for each level and clock.
     - A figure cannot be read
   * - ``cell_total``
     - The latest placed database of each level
     - None. Eight slices and the top are counted against the 188,000 placed cells of the plan.
     - A level has no placed database

Clock slew
----------

The constraints of neither level set ``set_max_transition -clock_path``, so the project makes no clock slew check of
its own. Clock-pin slew is judged only by the sign-off command's ``clocks`` and ``electrical`` checks.

Known limits
------------

The flat run sources the top's constraints, whose port budgets count from the mean clock arrival over all
registers, those inside the slices included. Port paths are therefore timed against a reference that differs
slightly from the top-level sign-off run's.

The netlist simulations have no delays, so they show function alone: a chain that shifts and a memory test that
reports, not the timing of either, which ``flat_timing`` and the sign-off run cover.

The skew in ``clock_figures`` is the timer's, which takes the clock pins of clock gates as capture points too, so
it can be larger than the skew between registers.

The coupling fault is of one kind only: a rising aggressor sets its victim, with the aggressor at a lower address.
The three faults sit at fixed cells, one macro each.

``ir_scaled`` takes the top's drop from the sign-off run. It checks that the top is fed at the points of
``power.sources``, but whether those points model each bump as its pad over the straps beneath it rests on the
top's configuration.
