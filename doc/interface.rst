Conduit-PDU interface
=====================

conduit_pdu connects to the L2 on the south edge, to instruction fetch on the north edge, and to the APB bus and the
test access port on the west edge. Every output port is driven straight from a register, except that l2_fill_ready,
l2_evict_ready, fetch_ready and apb_pready pass through a gate with their domain's synchronized reset, so that they
fall with the reset port within the bound that the specification gives (section Clocks, resets and modes). A transfer
on a valid and ready pair happens at a rising edge of its clock at which both are high. The core clock edges are
numbered as in the specification, and "at edge t" means the value that edge t samples.

Ports
-----

L2 fill, eviction and spill. Input and output delays are 613 ps in func, capture and mbist.

================== ===== ====== ====== ======= =====================================================================
port               dir   width  clock  reset   meaning
================== ===== ====== ====== ======= =====================================================================
l2_fill_valid      in    1      clk            a fill is offered
l2_fill_ready      out   1      clk    0       the block accepts a fill at this edge
l2_fill_data       in    512    clk            line bytes, byte b = [8b+7:8b]
l2_fill_check      in    64     clk            check bytes, word w's byte = [8w+7:8w], ordinary or packed
l2_fill_index      in    8      clk            line index
l2_fill_start      in    6      clk            byte at which an instruction is known to start, 0 when unknown
l2_evict_valid     in    1      clk            an eviction is offered
l2_evict_ready     out   1      clk    0       the block accepts an eviction at this edge
l2_evict_index     in    8      clk            index of the line to evict
l2_spill_valid     out   1      clk    0       a spilled line is offered
l2_spill_ready     in    1      clk            the L2 takes the spilled line at this edge
l2_spill_data      out   512    clk    none    stored bytes of the evicted line
l2_spill_check     out   64     clk    none    packed check bytes if the marks fit and PACK_EN is 1, else Hsiao
l2_spill_index     out   8      clk    none    index of the evicted line
================== ===== ====== ====== ======= =====================================================================

Fetch. Input and output delays are 425 ps in func, capture and mbist.

================== ===== ====== ====== ======= =====================================================================
port               dir   width  clock  reset   meaning
================== ===== ====== ====== ======= =====================================================================
fetch_valid        in    1      clk            a fetch is offered
fetch_ready        out   1      clk    0       the block accepts a fetch at this edge
fetch_index        in    8      clk            index of the line to fetch
fetch_rsp_valid    out   1      clk    0       response of the fetch accepted 3 edges before the edge that loaded
                                               it, high for one cycle
fetch_rsp_retry    out   1      clk    0       the fetch was not served and must be presented again
fetch_rsp_bytes    out   512    clk    none    line bytes, held on a retry
fetch_rsp_marks    out   256    clk    none    marks, nibble b = [4b+3:4b]: bit 0 end, bit 1 opcode, bits 3:2 class
fetch_rsp_sel      out   64     clk    none    branch selectors, pair i = [2i+1:2i]
================== ===== ====== ====== ======= =====================================================================

APB. Input and output delays are 50% of the apb_pclk period.

================== ===== ====== ========= ======= ==================================================================
port               dir   width  clock     reset   meaning
================== ===== ====== ========= ======= ==================================================================
apb_pclk           in    1                        APB clock, 10 ns
apb_presetn        in    1      async             APB reset, active low, asynchronous input
apb_psel           in    1      apb_pclk          select
apb_penable        in    1      apb_pclk          access phase
apb_pwrite         in    1      apb_pclk          write
apb_paddr          in    12     apb_pclk          byte address, bits 1:0 ignored
apb_pwdata         in    32     apb_pclk          write data
apb_prdata         out   32     apb_pclk  0       read data
apb_pready         out   1      apb_pclk  0       ready, low only in the APB reset
apb_pslverr        out   1      apb_pclk  0       error, for an unmapped address
================== ===== ====== ========= ======= ==================================================================

Test access port, clock and test. TAP inputs have 50% of the TCK period and jtag_tdo 25%, in every mode. The clock and
test ports have 50% of the mode's clock period.

================== ===== ====== ========= ======= ==================================================================
port               dir   width  clock     reset   meaning
================== ===== ====== ========= ======= ==================================================================
jtag_tck           in    1                        test clock, 20 ns
jtag_trst_n        in    1      async             TAP reset, active low, acts with no TCK edge
jtag_tms           in    1      jtag_tck          mode select, sampled on the rising edge
jtag_tdi           in    1      jtag_tck          data in, sampled on the rising edge
jtag_tdo           out   1      jtag_tck  0       data out, changes on the falling edge, 0 outside Shift-IR and
                                                  Shift-DR
clk                in    1                        core clock, 943.4 ps
rst_n              in    1      async             core reset, active low, asynchronous input
test_mode          in    1      static            1 in shift and capture, reset ports drive the domain resets directly;
                                                  changes only while rst_n, apb_presetn and jtag_trst_n are asserted
scan_en            in    1      static            1 in shift, also the clock gates' test enable
scan_in            in    8      clk               scan chain inputs, chain k at bit k
scan_out           out   8      clk               scan chain outputs, chain k at bit k
================== ===== ====== ========= ======= ==================================================================

A port with reset "none" has no reset value. It holds an undefined value until its register first loads, and its valid
bit is low until then. jtag_tdo is 0 from the assertion of jtag_trst_n, with no TCK edge.

Handshakes
----------

Requests. The L2 and the core may change or withdraw a request that has not been accepted, and the block acts only on
accepted transfers. l2_evict_ready rises only on the edge after one at which l2_evict_valid was high and not accepted,
so the L2 must hold an eviction until it is accepted to be sure that it is taken. l2_fill_ready and l2_evict_ready are
never high at one edge.

Fetch responses. Every accepted fetch gets exactly one response, with no back-pressure, in the cycle after the edge
that is 3 edges after its acceptance. A fetch accepted at Q is sampled by the core with fetch_rsp_valid at Q+4.
Responses come in acceptance order. A retry response carries no data and leaves fetch_rsp_bytes, fetch_rsp_marks and
fetch_rsp_sel at their previous values. The core presents the fetch again. It is covered by the starvation rule when
it does so within 5 edges of sampling each retry, and such a fetch, when it is the only one that the core has
outstanding, gets at most 8 retries before it is served, whatever the L2 offers and with either value of FWD_DIS.

Starvation and the L2. Every retry counts toward starvation, and the 8th consecutive one, at edge Q, opens a window in
which l2_fill_ready, l2_evict_ready and fetch_ready are low at edges Q+2 to Q+8, with either value of FWD_DIS, so the L2
sees no ready for 7 edges. The interface puts no condition on how often the L2 fills the index of a waiting fetch.
Revision 2 required that the L2 not repeat fills of one index without end while a fetch of that index waits, because
fills of the fetched index kept the fetch out with no bound, and revision 3 drops that condition.

Spills. l2_spill_valid stays high with the same data, check bits and index until a transfer. After a transfer it is
low for at least one cycle. The block never drops an accepted eviction except in a core reset.

APB. There are no wait states. At the setup phase (psel high, penable low) the block loads apb_prdata and apb_pslverr
for the addressed register. On a write to a mapped register apb_prdata is 0. At the access phase (psel and penable
high) with apb_pready high the transfer completes, and a write takes effect at that edge.

APB reset. apb_pready is low from the fall of apb_presetn, so no transfer completes in the reset. With P0 the first
apb_pclk edge after the fall and P1 the first after the release, a transfer left pending by the reset, an access phase
that reaches P0 among them, completes at P4. A write takes effect there, and a read returns the register as loaded at
P3.

TAP. Standard IEEE 1149.1 state machine, TMS and TDI sampled on the rising edge of TCK, TDO driven from a register on
the falling edge. Data and instruction registers shift LSB first.

APB registers
-------------

========= ======== ======= ============= ============================================================================
address   name     access  reset         bits
========= ======== ======= ============= ============================================================================
0x000     PDU_ID   RO      0x50445503    [31:8] 0x504455, identification; [7:0] revision, 0x03
0x004     CTRL     RW      0x00000001    [0] PACK_EN, 1 packs the marks of evicted lines that fit; [1] FWD_DIS, 1 turns
                                         off forwarding from WR and WR_prev (reset 0); other bits read 0.
                                         Software written for revision 1 must write bit 1 as 0
0x008     STATUS   RO      0x00000000    [0] BIST_BUSY, [1] BIST_DONE, [2] BIST_FAIL, [3] FILL_CHECK_ERROR, other
                                         bits read 0
0x00C     SCRATCH  RW      0x00000000    [31:0] read and write, no effect
========= ======== ======= ============= ============================================================================

Every other address, 0x010 to 0xFFC, completes with apb_pslverr = 1 and apb_prdata = 0, and a write to it is ignored. A
write to PDU_ID or STATUS is ignored and completes with apb_pslverr = 0. The core's busy, done, fail and
FILL_CHECK_ERROR bits are synchronized from clk, each through its own two-flop synchronizer, so STATUS follows the core
by up to three apb_pclk edges. BIST_FAIL reads the synchronized fail ANDed with the synchronized done, so it reads 1
only with BIST_DONE. Busy and done cross separately, so one read at the end of a run can show both at 0, and software
waits for BIST_DONE. PACK_EN reaches the core through a two-flop synchronizer and is sampled at pack stage 2 of each
eviction. FWD_DIS reaches the core through a two-flop synchronizer of its own, and a fetch accepted at clk edge Q takes
the value that its second flop loaded at Q. A fetch accepted at the second clk edge after the write (or after the APB
reset edge P0) may take either value, one accepted at the third or later the new value. With FWD_DIS at 1 the first
fetch served after a fill of its index is at the earliest one accepted 8 edges after the fill, and the core sees the new
marks 12 cycles after the fill instead of 10. The 10-cycle latency of the requirements is that of FWD_DIS = 0; the bit
is a fallback that gives it up.

Revision. PDU_ID[7:0] and the version field of IDCODE ([31:28]) give the block's revision, 3 for this one.

========= =========== ============ ===============================================================================
revision  PDU_ID      IDCODE       change
========= =========== ============ ===============================================================================
1         0x50445501  32'h1C0D0001 first release
2         0x50445502  32'h2C0D0001 CTRL.FWD_DIS
3         0x50445503  32'h3C0D0001 every retry counts toward starvation, and every starvation window keeps the L2 out
========= =========== ============ ===============================================================================

TAP instructions and data registers
-----------------------------------

The instruction register has 4 bits and captures 4'b0001. It loads on the falling edge of TCK in Update-IR, and it is
set to IDCODE on the falling edge in Test-Logic-Reset and at once by jtag_trst_n.

============= ======== ===========================================================================================
instruction   code     data register
============= ======== ===========================================================================================
IDCODE        4'b0001  32 bits, captures 32'h3C0D0001 (version 3, part 16'hC0D0, manufacturer field 0, bit 0 = 1)
MBIST_CTRL    4'b0100  1 bit, captures the start level, set to the shifted bit on the falling edge of TCK in Update-DR
MBIST_STATUS  4'b0101  21 bits, captured as below, Update-DR has no effect
BYPASS        4'b1111  1 bit, captures 0, also selected by every other code
============= ======== ===========================================================================================

MBIST_STATUS layout:

======== ============ ============================================================================================
bits     field        value
======== ============ ============================================================================================
[0]      busy         a run is active (drain or March), synchronized into TCK
[1]      done         the last run has completed, synchronized into TCK
[2]      fail         a compare failed in the last run
[6:3]    macro        first failing macro, 2k for slice k's bytes macro, 2k+1 for its marks macro
[14:7]   address      address of the first failing read
[17:15]  element      March element of the first failing read (1 to 5)
[20:18]  background   background of the first failing read (0 to 6)
======== ============ ============================================================================================

Bits [20:2] are captured from the core's status registers only when the synchronized done is 1, and as 0 otherwise.
They are stable from done until the next start. A start clears fail and the record, so after a run with no failing
compare bits [20:2] read 0. As in STATUS, busy and done cross separately, so one capture at the end of a run can show
both at 0, and bits [20:2] with them. Software waits for done. A run is started by a rising edge of the start level, so
MBIST_CTRL is written 0 and then 1. jtag_trst_n and Test-Logic-Reset set the start level to 0.

Requests on one index or slot, and resets
-----------------------------------------

The fill F is to index X and accepted at edge E. "Old line" is the line of the last fill to X accepted before E, or
zero bytes, marks and selectors if there is none since the last core reset or BIST run. A served fetch or eviction
whose slot rule is not stated below needs its own slot free, as in the specification. Rows that name no FWD_DIS value
are those of the reset configuration, FWD_DIS = 0, and a fetch that takes FWD_DIS = 1 follows the rows that name it.
A loss below is a retry because another request owns the fetch's slot.

================================================ ===================================================================
case                                             outcome
================================================ ===================================================================
fetch of X accepted at E (same edge as F)        read first: the old line from an array read in slot E+1, or a
                                                 loss if slot E+1 is owned by an L2 acceptance at E-7
fetch of X at E+1 to E+5 (F at age 1 to 5)       retry, because F is not yet final
fetch of X at E+6 (age 6), eviction at E-1       loss, because the eviction (of any index) owns slot E+7 and its
                                                 read loads RR at E+8, the edge that the forward needs
fetch of X at E+6 (age 6), no eviction at E-1    F's line, forwarded from WR
fetch of X at E+7 (age 7)                        F's line, from WR_prev if another fill was accepted at E+1,
                                                 otherwise from WR
fetch of X at E+8 (age 8)                        F's line from an array read in slot E+9, written at E+8
fetch of X at E+9 (age 9)                        F's line from an array read in slot E+10
fetch of another index at E+7                    loss, because F owns slot E+8
FWD_DIS = 1: fetch of X at E+6, no eviction      retry (F is written in slot E+8 and read from the array from
at E-1                                           E+8)
FWD_DIS = 1: fetch of X at E+6, eviction at E-1  loss, as with FWD_DIS = 0
FWD_DIS = 1: fetch of X at E+7                   retry, with or without another fill at E+1
FWD_DIS = 1: fetch of X at E+8                   F's line from an array read in slot E+9, the first fetch that can
                                                 be served; a loss if an L2 acceptance at E+1 owns slot E+9
FWD_DIS = 1: fills to X at E and E+1             a fetch at E+1 to E+8 gets a retry, at E+9 or later G from the
                                                 array
FWD_DIS = 1: fills to X at E and E+3             a fetch at E+1 to E+10 gets a retry (a loss for the one at E+9
                                                 if an eviction at E+2 owns its slot), at E+11 or later the younger
                                                 line from the array
FWD_DIS written in mid-traffic                   a fetch accepted at the first clk edge after the write or earlier
                                                 takes the old value, at the second either value, at the third or
                                                 later the new value; each fetch gets one table's row in full
fills F at E and G at E+1, both to X             G writes last and the array holds G. A fetch at E+1 to E+6 gets a
                                                 retry, at E+7 G from WR, at E+8 G from WR (or WR_prev if a fill
                                                 was accepted at E+2), at E+9 or later G from the array
fills to X at E and E+3                          the youngest match decides: a fetch at E+1 to E+8 gets a retry,
                                                 at E+9 the younger line from WR, or a loss if an eviction was
                                                 accepted at E+2
fill and eviction on one edge                    cannot occur, the two readies are never high at one edge
eviction of X at E, fill of X at E+1             the eviction reads in slot E+8 before the fill writes in slot
                                                 E+9, so the spill carries the old line
fill of X at E, eviction of X at E+1             the fill writes in slot E+8 and the eviction reads in slot E+9,
                                                 so the spill carries F's line and marks
eviction of X with older fills to X in flight    the eviction reads after all of them (their writes are at or
                                                 before E+7 for an eviction at E)
fill of X after an eviction of X is read         the spill is unchanged, it was read in the eviction's slot
two evictions of X with no fill between          both spill the same line, an eviction leaves the line valid
fetch and eviction of X on one edge              both return the same line, each in its own slot or by forwarding
eviction at E, fetch of any index at E+7         loss, because the eviction owns slot E+8, even when the fetch's
                                                 youngest matching fill is at age 6. A match at age 1 to 5 gives a
                                                 retry because the line is not yet final
fetch of an index never written                  zero bytes, marks and selectors with retry = 0 when its slot is
                                                 free, a loss when it is not
eviction of an index never written               zero data and zero check bits
8th consecutive retry at Q, either value of      both L2 readies and fetch_ready low at Q+2 to Q+8, a fetch
FWD_DIS                                          accepted at Q+9 is read from the array in slot Q+10 and served
BIST started in traffic                          bist_active rises at edge B, two edges after the start
                                                 synchronizer first samples the start level high. Every ready is
                                                 low at B+2 and after. Transfers accepted at B+1 or before
                                                 complete: fills are written, fetches get their responses,
                                                 evictions spill. The March starts after the drain. Afterwards no
                                                 index is valid, and fetches get zero lines until refilled
BIST start while l2_spill_ready is held low      the drain waits until the spills are taken, the readies stay low
second rising start level during a run           ignored, and it starts nothing after the run ends
rst_n alone in mid-traffic                       with D1 the first clk edge after rst_n falls, every ready is low
                                                 from the fall, so a fill, eviction or fetch offered at D1 is not
                                                 accepted. Every flop with a reset clears at D1, and l2_spill_valid
                                                 and fetch_rsp_valid are low from D2. The fills, evictions and fetch
                                                 responses in flight are dropped, and no index is valid afterwards.
                                                 APB registers and the TAP are unaffected
rst_n during a BIST run                          the run is abandoned, busy and done are cleared, fail and the
                                                 record are kept, and a start level that is still high starts
                                                 nothing
apb_presetn alone in mid-traffic                 with P0 the first apb_pclk edge after apb_presetn falls, apb_pready
                                                 is low from the fall, so an access phase that reaches P0 waits and
                                                 completes at P4 (see APB reset). CTRL returns to 1 and SCRATCH to 0
                                                 at P0. The core runs on. An eviction whose pack stage 2 falls
                                                 within three clk edges of the PACK_EN change may take either value
                                                 (the order is free), and either code is a correct spill. If FWD_DIS
                                                 was 1, forwarding resumes: a fetch accepted at the third clk edge
                                                 after P0 or later is forwarded as in the reset configuration
jtag_trst_n alone in mid-traffic                 the TAP goes to Test-Logic-Reset with no TCK edge and the start
                                                 level falls. A running BIST continues to its end, and the core and
                                                 APB run on
all three resets together                        each domain behaves as for its own reset, and the block is idle
                                                 with no index valid
first cycle after rst_n                          with R1 and R2 the first two clk edges after rst_n rises, the
                                                 readies load 1 at R3 and the first fill, eviction or fetch can be
                                                 accepted at R4. A fetch accepted at R4 is served with zeros
first cycle after apb_presetn                    with P1 and P2 the first two apb_pclk edges after the release,
                                                 apb_pready loads 1 at P3. A transfer with its setup phase at P3
                                                 completes at P4 with no wait
first cycle after jtag_trst_n                    with T1 and T2 the first two TCK edges after the release, the TAP
                                                 stays in Test-Logic-Reset through T2 and follows TMS from T3
APB write to CTRL during evictions               the same as the APB reset case: an eviction near the change may
                                                 take either PACK_EN value
STATUS read during a run                         BIST_BUSY and BIST_DONE lag the core by up to three apb_pclk edges
================================================ ===================================================================

Slice ports
-----------

pdu_slice has the same ports on all eight instances and no parameter to override. The top ties slice_index to k,
slice 7's la_in to 0 and slice 0's carry_in to 0.

============== ===== ====== ==============================================================================================
port           dir   width  meaning
============== ===== ====== ==============================================================================================
clk            in    1      core clock
rst_n          in    1      the top's synchronized core reset, slice flops reset synchronously from it
scan_en        in    1      clock gate test enable
scan_in        in    8      scan segment inputs, unused in the RTL (the flow stitches the segments)
scan_out       out   8      scan segment outputs, tied to 0 in the RTL
slice_index    in    3      the slice number k
fill_valid     in    1      accepted bit of the top's A0 register
fill_data      in    64     bytes 8k to 8k+7 of the A0 register
fill_start     in    6      start offset from the A0 register
la_in          in    112    la_out of slice k+1: byte j at [8j+7:8j] is line byte 8k+8+j
la_out         out   112    [63:0] own A1 bytes, [111:64] = la_in[47:0] combinationally
carry_in       in    208    carry_out of slice k-1: [103:0] records of slice k-1, [207:104] records of slice k-2
carry_out      out   208    [103:0] own records from the A6 register (entry e at [13e+12:13e]), [207:104] = carry_in[103:0]
bound_exit     out   32     walk table exits from the A5 register, entry e at [4e+3:4e]
bound_entry    in    12     top A6 register: [3:0] entry of slice k, [7:4] of k-1, [11:8] of k-2
unpack_marks   in    32     top A6 register: unpacked marks of the slice's bytes
unpack_sel     in    1      top A6 register: take unpack_marks at A7
array_ce       in    1      top register, used combinationally at the macro pins for the slot at the next edge
array_we       in    1      top register, write in that slot
array_addr     in    8      top register, address for that slot
array_fwd      in    2      for the read register load at the next edge: 0 none or array, 1 WR, 2 WR_prev
rd_bytes       out   64     read register RR, bytes
rd_marks       out   32     read register RR, marks
bist_mode      in    1      the wrapper multiplexers select the BIST command
bist_ce        in    1      BIST command, registered in each wrapper
bist_we        in    1      BIST command write
bist_addr      in    8      BIST command address
bist_bg        in    3      background 0 to 6
bist_inv       in    1      data is the inverse of the background
bist_cmp       in    1      this operation is a read to compare
bist_fail      out   2      [0] bytes macro, [1] marks macro, registered compare results
============== ===== ====== ==============================================================================================

Read register. rd_pending loads array_ce and not array_we at edge S. At edge S+1, RR loads the macro output if
rd_pending is set, else WR if array_fwd is 1, else WR_prev if array_fwd is 2, and otherwise holds.

BIST command timing. The controller's command register loads at edge t, the wrapper's command register at t+1, the
macro acts at t+2, and the compare register loads at t+3 and drives bist_fail. The top captures bist_fail at t+4.
