Reset, TAP and BIST status repairs (reset-1)
=============================================

Release 1.7 repairs three defects of the top's RTL and lays the top out again from it. The slice's RTL, layout and
views are release 1.6's (its DEF equals release 1.6's build byte for byte). PDU_ID and IDCODE stay
revision 3's, since what the ports show changes only at resets and at the TAP's update edge.

Defects and repairs
-------------------

================================== ============================================== ==============================================
defect (release 1.6)               cause                                          repair
================================== ============================================== ==============================================
a fill and a fetch offered at D1,  the ready registers and their copies clear     every ready and every copy that accepts is
the first clk edge after rst_n     synchronously, at the first edge of the        gated by the domain's synchronized reset,
falls, are accepted and dropped;   reset, while the synchronizer's output         which asserts as soon as the port falls
an APB write completing at P0 is   asserts at the fall
lost
the start level (and the           both update stages load at the rising edge     both load on the falling edge in the update
instruction register) load at the  that leaves the update state                   state, as IEEE 1149.1 requires
edge that leaves Update-DR, so a
TCK stopped at 0 there starts
nothing
a core reset, or a failing last    done, fail and the record change at one clk    the record changes only while done is 0 and
read, can show done with fail 0    edge, and the TAP takes the record with a      two edges from any change of done: done rises
and a zero record in               done two TCK edges late; STATUS crosses done   two edges after the last update (c17934), a
MBIST_STATUS or STATUS             and fail as separate bits                      start clears the record two edges after done,
                                                                                  a core reset keeps it; STATUS reads BIST_FAIL
                                                                                  ANDed with BIST_DONE
================================== ============================================== ==============================================

The bench gained a test for each, each failing on release 1.6's RTL with its own message and passing on the repair
(12 runs, Verilator and the four-state simulator):

- ``reset_ready``: ``readies fill 1 evict 0 fetch 1 at D1 (edge 681), so the fill of index 12 and the fetch of index
  76 offered there were accepted by the block in reset``, and ``apb: write of 004 left pending by the APB reset
  completed in the reset, expected P4``.
- ``tap_update``: ``readies still high 300 clk edges after TCK fell in Update-DR and stopped at 0``.
- ``bist_reset``: ``Capture-DR of MBIST_STATUS at TCK edge 1 after the reset edge D1 gave 000002 (done 1, fail 0,
  record 00000), expected the failed run's 00d2ee``, and ``STATUS read 00000005, BIST_FAIL 1 with BIST_DONE 0``.

The bench's reset checks follow the repaired rules: a ready may fall between edges only as its reset port falls, none
is high at an edge with its reset asserted, and a transfer pending through the APB reset completes at P4. The bench
cannot show the STATUS skew itself (its synchronizer hook holds a whole word, so done and fail cross together), the
record kept through a core reset (done masks it), the instruction register's edge, or done's two-edge shift, which the
synchronizers hide. On the final netlists the own checks ``bist_netlist`` and ``tap_netlist`` pass unchanged.

Reset to the readies
--------------------

The path from rst_n to the readies runs through the synchronizer's select in shift and capture. A first bound of
250 ps failed the sign-off's output setup there by 595 ps, because the input budget counts from the reference
register's clock arrival (426 ps at SS) and the path itself, through the port buffers, takes 418 ps. One core period
from the mean clock arrival failed on the next layout by 24 ps: the readies' gates hang at the leaves of the reset
tree, six inverters below the select, and the path took 541 ps. The bound is now two periods of the domain clock, as
for the rest of the reset's spread. In func and mbist the path passes the synchronizer flops' asynchronous clear,
which static timing does not propagate; the bound is not timed there.

Layout
------

Synthesis gives 19,247 cells (release 1.6: 18,764). Its layout estimate ignores exceptions and case analysis, so it
takes the reset-to-ready path as a miss of 65 ps and works the netlist harder; a synthesis-only false path on that
path left the netlist unchanged. The top was then judged at global route, by the gcells over the capacity less the
10% reserve and those over their tracks, and on the routed ECO layout by port skew at SS, read in a flow session from
the flow's SPEF over the same port registers as the sign-off (within 0.3 ps of the sign-off's figure on draw 7, lift
margin 30), and by the own check flat_timing on the sign-off's parasitics:

====== ====================================== ============ =========== ======================= ===================
draw   clock tree                             over reserve over tracks port skew at SS         flat hold at FF
====== ====================================== ============ =========== ======================= ===================
2      release 1.6's                          332          57          detailed route stopped
1      release 1.6's                          143          20          not routed
3      release 1.6's                          127          12          not routed
4      release 1.6's                          23           2           72.0 ps, sign-off       -1.27 ps
                                                                       (280 registers over)
4      late port registers lifted, margin 30  4            0           55.3 ps
4      late port registers lifted, margin 10  73           0           75.2 ps
5      lifted, margin 30                      7            0           49.5 ps
6      lifted, margin 30                      285          36          not routed
7      lifted, margin 30                      13           0           49.1 ps, sign-off       -1.96 ps
                                                                       (one scan-end register)
5      lifted, margin 20, scan ends counted   5            0           40.8 ps                 -10.43 ps
7      lifted, margin 20, scan ends counted   41           4           36.3 ps                 +0.73 ps
====== ====================================== ============ =========== ======================= ===================

The late port registers were the L2 fill registers at the south edge, at the end of leaf-buffer chains of up to nine
levels below their tap, and the spill output registers behind deep trees of their clock gates. The flow now moves a
late port register's clock gate, or the register where no gate is on its path, one level up the tree. Lifting
registers that the estimate puts only 10 ps late overloaded the upper nets and made the fill registers later. The
sign-off counts the registers at the scan ports among the port registers, and on draw 7 the one register over the
limit was the spill entry register that ends chain 1, which the flow's list lacked; the flow's list now holds them.

On draw 5 the fill registers' input holds at the top kept only +4.3 ps, and flat timing, whose reference stands
before the top's because the slices' registers dominate it, missed by 10.4 ps (TNS -723 ps). Keeping 15 ps more on
the input hold paths in the ECO's session was tried there: the repair added 141 hold buffers and stopped at the
setup margin of the same paths, so it could not reach the margin. Draw 7 is taken: its port registers stand within
the limit and flat hold is met, and its global route has 4 gcells over their tracks, which the detailed route
leaves without violation.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean clone of fe195a2 beside the lock (95 minutes;
slice-signoff-11, top-signoff-13, own-1.7 in runs.csv):

============================================= ============================== ==============================
figure                                        release 1.7                    release 1.6
============================================= ============================== ==============================
sign-off, slice / top                         PASS (28) / PASS (30)          PASS (28) / PASS (30)
workload power, top with its slices           144.06 mW                      143.85 mW
steady-part power, top with slices / slice    161.95 / 18.49 mW              not measured
IR at 1.25 times the steady power, VDD / VSS   1.81% / 1.46%                  1.30% / 1.31% (whole workload)
top setup over flops, macros and ports        +17.3 ps at scan_out[7]        +22.9 ps
top hold at FF                                +10.1 ps                       +8.4 ps
flat hold at FF                               +0.73 ps                       -0.66 ps
port skew at SS                               36.2 ps                        46.2 ps
top hold buffers (on scan inputs)             3,039 (611)                    2,388 (575)
global route over reserve / over tracks       41 / 4                         75 / 7
clock-pin slew, top                           45.8 ps                        27.1 ps
cells from synthesis / placed, top            19,239 / 32,444                18,756 / 31,669
============================================= ============================== ==============================

Lines from the reports:

.. code-block:: text

   SIGNOFF PASS pdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS conduit_pdu: 30 passed; not applicable: frozen, antenna, rebuilt, record
   port_skew/func/SS/clk 0.036233 ns (at most 0.04717), u_fetch_response.g_lane[7].marks_inverse[21]$_DFF_P_/CLK
   steady power (75.237 to 443.397 ns of the workload): top with 8 slices 161.95 mW, slice 18.49 mW
   VDD      1.159   0.286   1.445    1.806    3.00
   flat_timing: PASS
   scan_shift: the chains shift in 22795 cycles together, not 22790
   scan_shift: FAIL

The own check scan_shift failed in the release run on its own model: it counted every falling-edge flop as saving a
shift cycle, while a run of them saves one, and chain 7 now holds six in one run (2,861 flops in 2,860 cycles). The
check follows each falling-edge flop's scan input now; on the same build it passes, and with chain 7's latency
changed in a copy of the simulation log it fails.

Not checked or not met
----------------------

- The top's setup over flops, macros and ports is 3.1 ps under its +20.4 ps target, at scan_out[7] in capture. The
  ECO repairs setup under its margin in the functional mode only.
- The top has 3,039 hold buffers against 2,392: the late L2 fill registers need delay on every input hold path.
- The global route has 4 gcells over their tracks (target none); draw 5 had none but missed flat hold.
- The reset-to-ready bound is timed in shift and capture only; in func and mbist the path passes the synchronizers'
  asynchronous clear.
- The flow's setup in scan shift agrees with the sign-off within 5 ps for 50.5% of the top's worst endpoints, and its
  largest optimistic difference is +10.3 ps at l2_spill_check[41] in func (corr-17).
- The top's release run (``signoff run --release``) was not made.
