Conduit-PDU specification
=========================

Conduit-PDU is the instruction predecode and spill unit of one x86 core. It takes 64-byte lines from the L2, finds the
instruction boundaries and branches of each line in 64-bit mode, stores the bytes with four mark bits per byte and
serves them to instruction fetch with branch selectors. When the L2 evicts a line, the unit packs its marks into the
line's check bits, so that the next fill of that line skips predecode. The block is built in ASAP7 for a core clock of
1.06 GHz (943.4 ps) at the SS corner (0.63 V, 100 C) with 5% OCV.

A line is predecoded in eight identical byte slices. Slice k holds bytes 8k to 8k+7 of every line, decodes an
instruction length at each of its byte positions with 14 bytes of lookahead from the next two slices, and keeps its
bytes and marks in two single-ported SRAM macros. The top level resolves the true instruction boundaries across the
eight slices, schedules the array, forwards a line that is still being written, builds the branch selectors for each
fetch response and packs the marks of evicted lines. Throughput is one line predecoded per cycle, and a fetch of a line
can see its new marks 10 cycles after the fill was accepted. CTRL.FWD_DIS turns the forwarding off as a fallback: a
fetch then sees the new marks 12 cycles after the fill.

Levels and sizes
----------------

========== ============= ======================================= ============ =========== ========== ==========
level      module        instances                               cells        registers   plan       cell
                                                                                          estimate   ceiling
========== ============= ======================================= ============ =========== ========== ==========
top        conduit_pdu   1                                       18,385       5,883       12,000     24,000
partition  pdu_slice     8 (u_slice0 to u_slice7), identical     12,555 each  2,114 each  22,000     44,000
========== ============= ======================================= ============ =========== ========== ==========

The cell and register counts come from the first synthesis of each level with the project's synthesis script (run of
2026-12-23), and they replace the plan's estimates. The top's count leaves out its eight slice instances. Function was
neither cut nor padded to reach these figures, and the cell ceilings are unchanged. The slice is 57% of its estimate.
The top is larger than planned, and most of its logic is the 4-entry spill FIFO, the pack stage with its eight Hsiao
encoders and the fetch response registers.

The design has about 119,000 cells at synthesis (8 x 12,555 + 18,385) and 16 macros. Each slice holds one
fakeram_256x64 for its instruction bytes (u_bytes) and one fakeram7_256x32 for its marks (u_marks), each behind a
wrapper (pdu_sram_bytes, pdu_sram_marks) with the macro instance u_sram. The slice is hardened once and placed eight
times with no parameter override, and its instances differ only in the slice_index tie. The floorplan and its derivation are in the floorplan document.

The simulation models of both macros replace the addressed word on a write, return the old word on a read and hold
their output while the chip enable is low. The kit's own models OR a write into the old word, which would fail
refills and March C- on good macros, so they are never used in simulation.

Clocks, resets and modes
------------------------

============ ============ ================== ======== ================================================================
clock        port         func, capture,     shift    contents
                          mbist
============ ============ ================== ======== ================================================================
clk          clk          943.4 ps           10 ns    slices, fill, fetch, arbiter, spill, BIST controller
apb_pclk     apb_pclk     10 ns              10 ns    APB registers
jtag_tck     jtag_tck     20 ns              10 ns    TAP controller and its data registers
============ ============ ================== ======== ================================================================

The three clocks are asynchronous to each other in func, capture and mbist. In shift all three run from one 100 MHz
edge and are timed together, so that the chain crossings between domains are timed through their lockup latches.
Uncertainty is 28 ps for setup and 8 ps for hold on every clock in every mode.

Signals cross between the domains only at these points:

=============================== =========== ========== =====================================================================
signal                          from        to         crossing
=============================== =========== ========== =====================================================================
PACK_EN                         apb_pclk    clk        pdu_sync, two flops, reset value 1
FWD_DIS                         apb_pclk    clk        pdu_sync of its own, two flops, reset value 0. One bit, read once by
                                                       each fetch
STATUS bits 3:0                 clk         apb_pclk   pdu_sync per bit, two flops, reset value 0. BIST_FAIL is read ANDed
                                                       with BIST_DONE
start level                     jtag_tck    clk        pdu_sync in the BIST controller, then an edge detector
busy, done                      clk         jtag_tck   pdu_sync per bit in the TAP
fail and the failure record     clk         jtag_tck   held stable from two clk edges before done rises until two clk
                                                       edges after done falls, and changed only while done is 0.
                                                       Captured by the TAP only when its synchronized done is 1, and by
                                                       STATUS through its own synchronizer ANDed with the synchronized
                                                       done
=============================== =========== ========== =====================================================================

Every domain has its own active-low asynchronous reset input and its own pdu_reset_sync, whose two flops assert its
output as soon as the input falls and release it after two rising edges of its clock. While test_mode is 1 its output
follows the reset port directly. The select is an AND-OR of kit cells with no consensus term, so test_mode must change
only while all three reset ports are asserted, when both inputs of the select are 0 and its output cannot pulse. All other flops of a domain reset synchronously from that output, except 10 flops of
the TAP, which reset asynchronously from the TCK-domain output: the controller state (4), the instruction register
(4), the start level and jtag_tdo. Data registers that need no reset have none.

The readies (l2_fill_ready, l2_evict_ready, fetch_ready) and apb_pready, and the copies that decide acceptance inside
the block, are also gated by their domain's synchronizer output, so no ready is high at an edge at which its domain's
reset is asserted. The constraints bound the path from rst_n to l2_fill_ready, l2_evict_ready and fetch_ready, and
from apb_presetn to apb_pready, as the rest of each reset's spread, to two periods of the domain clock counted from the
mean clock arrival at the registers. The bound is timed in shift and capture, where test_mode takes the port to the
gates through the select. In func and mbist the path also passes the synchronizer flops' asynchronous clear, which
static timing does not propagate.

One edge of a domain's clock with its synchronizer output low clears every flop of the domain that has a reset, because
every valid bit and handshake register resets directly. The minimum lengths below add margin to that edge, and the
bench applies the resets at exactly these lengths. In the table, D1 and P0 are the first edges of clk and apb_pclk
after the reset port falls, and R1 and P1 the first after it rises.

=========== ========= ======================= ==========================================================================
reset       domain    minimum length          a reset of this domain alone
=========== ========= ======================= ==========================================================================
rst_n       clk       16 clk cycles           Clears the fill, fetch and eviction pipelines, the arbiter, the starvation
                                              counter and window, the spill FIFO and spill output register, the valid
                                              table, the BIST controller with busy and done, and FILL_CHECK_ERROR. The
                                              BIST fail bit and failure record are kept. The readies are low from the
                                              fall of rst_n, so no fill, eviction or fetch is accepted at D1, and
                                              l2_spill_valid and fetch_rsp_valid are low from D2. Evictions accepted
                                              before the reset and not yet transferred are dropped, and fetch
                                              responses not yet given are never given. The macros keep their contents,
                                              but no index is valid afterwards. APB registers and the TAP keep their
                                              state, and the core takes PACK_EN and FWD_DIS again through their
                                              synchronizers.
apb_presetn apb_pclk  4 apb_pclk cycles       Sets CTRL to 1 (PACK_EN 1, FWD_DIS 0) and SCRATCH to 0 at P0 and clears
                                              the STATUS synchronizers. apb_pready is low from the fall of apb_presetn,
                                              so no transfer completes until P4, where a transfer left pending by the
                                              reset completes. The core keeps running, its starvation counter and
                                              window included, and receives PACK_EN = 1 and FWD_DIS = 0 through their
                                              synchronizers, so forwarding resumes if it was off.
                                              FILL_CHECK_ERROR and the BIST status are kept and show again in STATUS
                                              from a read with its setup phase at P5. A read with its setup phase at
                                              P3 or P4 returns these bits as 0.
jtag_trst_n jtag_tck  2 jtag_tck periods      Puts the TAP controller in Test-Logic-Reset and the instruction register
                      (40 ns), no TCK edge    at IDCODE asynchronously, with no TCK edge. The start level is low from
                      needed                  the assertion. A BIST run in progress runs to its end, and the core keeps
                                              running.
=========== ========= ======================= ==========================================================================

After a synchronizer releases, the ready outputs of its domain are high after the next edge. For the core, the
synchronizer releases at R2, the readies load 1 at R3 and the first transfer on the fill, eviction or fetch port can be
accepted at R4. For APB, it releases at P2, apb_pready loads 1 at P3 and a transfer with its setup phase at P3
completes at P4.

The start level and jtag_tdo are 0 from the assertion of jtag_trst_n, with no TCK edge, so a power-up state of the
TAP can never start BIST and the TAP output is defined with TCK stopped.

=========== =========== ======== =====================================================================
mode        test_mode   scan_en  purpose
=========== =========== ======== =====================================================================
func        0           0        normal operation
shift       1           1        scan load and unload at 100 MHz on all clocks
capture     1           0        launch and capture at functional speed
mbist       0           0        March test of all 16 macros at core speed, BIST multiplexers selected
=========== =========== ======== =====================================================================

Fill pipeline
-------------

A fill is accepted at edge A0 (l2_fill_valid and l2_fill_ready both high) and moves one stage per edge with no stall.
The A0 registers load on every edge with no clock gate, because a gate enable would have to arrive about 120 ps before
the 302 ps that the fill port leaves, and the accepted bit is one flop beside them. Every stage from A1 on is
clock-gated by its own valid bit through pdu_clock_gate.

====== =============== ======================================================================================
edge   where           work
====== =============== ======================================================================================
A0     top             capture l2_fill_data, l2_fill_check, l2_fill_index and l2_fill_start, set the index's
                       valid bit
A1     slice           capture the slice's 8 bytes and the start offset. Top: classify the line from its check
                       bits (packed, ordinary or check error)
A2     slice           capture the 14 lookahead bytes from slices k+1 and k+2, classify each of the 22 bytes
A3, A4 slice           length decode at each of the 8 byte positions: length, opcode offset, branch class
A5     slice           walk table for the 8 entry offsets, with the start offset applied, and bound_exit
A6     top, slice      top: boundary resolution across the eight walk tables into bound_entry, and the unpacked
                       marks of a packed line. Slice: crossing records and own-mark rows into the A6 registers
A7     slice           final 32 mark bits, and the write register WR loads (WR_prev takes WR's old value)
A8     every macro     array write
A9     top             response register of a fetch accepted at A6 (forwarded from WR)
====== =============== ======================================================================================

Lookahead. Slice k gives la_out[63:0] = its own A1 bytes and la_out[111:64] = la_in[47:0], a combinational relay.
Its la_in[8j+7:8j] is line byte 8k+8+j for j = 0 to 13. The top ties la_in of slice 7 to 0, so bytes past line byte 63
read 00h.

Length decoding
---------------

Every slice decodes an instruction at each of its 8 byte positions. The decoder at position p (0..7) reads the 15 bytes
b0..b14, which are bytes p..p+14 of the slice's 22-byte window (its own 8 bytes followed by the 14 lookahead bytes).
Bytes past line byte 63 read 00h. The decoder gives three results:

======= ====== ====================================================================
result  range  meaning
======= ====== ====================================================================
L       1..15  instruction length in bytes
o       0..14  opcode offset, from the instruction's first byte to its opcode byte
c       0..3   branch class (0 none, 1 conditional direct, 2 unconditional direct
               jump or call, 3 indirect or return)
======= ====== ====================================================================

The decoder always works in 64-bit mode. The opcode mark of an instruction that starts at position p is placed on byte
p+o, and its end mark and class on byte p+L-1. The steps below define the three results for every window.

Prefixes
~~~~~~~~

The prefix count n is the number of leading bytes of b0..b14 that are prefix bytes, in any number and order, repeats
included. The prefix bytes are the legacy prefixes F0, F2, F3, 2E, 36, 3E, 26, 64, 65, 66, 67 and the REX bytes 40 to
4F. Three flags are taken from them:

- OSZ is set when any of the n bytes is 66.
- ASZ is set when any of the n bytes is 67.
- W is set when n is at least 1 and b(n-1) is a REX byte with bit 3 set. A REX byte that is followed by another prefix
  byte is an ordinary prefix byte and sets nothing.

F0, F2, F3 and the segment prefixes do not change the length. When all 15 bytes are prefix bytes (n = 15), the results
are L = 15, o = 14, c = 0.

Opcode forms
~~~~~~~~~~~~

The byte b(n) selects the form. In 64-bit mode C4, C5 and 62 always start a VEX or EVEX prefix, whatever comes before
them. The opcode byte is b(o), the last opcode byte after any escape bytes and after a VEX or EVEX prefix. When the form
has a ModRM byte, it is b(o+1).

======================== ============== ===== ============================================================
b(n)                     form           o     opcode map
======================== ============== ===== ============================================================
C5                       VEX, 2 bytes   n+2   VEX 0F
C4                       VEX, 3 bytes   n+3   from m-mmmmm, bits 4:0 of b(n+1): 1 VEX 0F, 2 VEX 0F38,
                                              3 VEX 0F3A, any other value invalid
62                       EVEX, 4 bytes  n+4   from mm, bits 1:0 of b(n+1): 1 EVEX 0F, 2 EVEX 0F38,
                                              3 EVEX 0F3A, 0 invalid (bits 3:2 are ignored)
0F, then b(n+1) = 38     three bytes    n+2   0F38
0F, then b(n+1) = 3A     three bytes    n+2   0F3A
0F, then b(n+1) = 0F     3DNow          n+1   3DNow (the opcode byte is the second 0F)
0F, then any other byte  two bytes      n+1   0F
any other byte           one byte       n     one-byte
======================== ============== ===== ============================================================

Operand codes
~~~~~~~~~~~~~

The grids give the ModRM presence and immediate size of every opcode of the one-byte and 0F maps. The row is the high
nibble of the opcode byte and the column its low nibble.

====== ================================================================================================
code   meaning
====== ================================================================================================
N      no ModRM, no immediate
M      ModRM, no immediate
Mb     ModRM, then imm8
Mz     ModRM, then a z-size immediate
G      ModRM, then an immediate only when ModRM reg is 0 or 1 (F6: imm8, F7: z-size)
R      ModRM with its mod field ignored and taken as 11, so no SIB byte and no displacement
b      imm8
w      imm16
wb     imm16, then imm8 (3 bytes)
z      z-size immediate: 4 bytes, or 2 bytes when OSZ is set and W is not
v      8 bytes when W is set, else the z size
a      memory offset: 8 bytes, or 4 bytes when ASZ is set
d      rel32, always 4 bytes
X      invalid in 64-bit mode: no ModRM, no immediate, L = o+1, c = 0
P      prefix byte (never reached as an opcode)
E      escape byte (0F in the one-byte map, 38 and 3A in the 0F map)
V      VEX or EVEX prefix
====== ================================================================================================

The 66 prefix never changes a near-branch displacement (code d on E8, E9 and 0F 80 to 8F), as Intel processors decode
it. W and OSZ act only on the codes z and v, and ASZ only on the code a. The z-size opcodes are 05, 0D, 15, 1D, 25, 2D,
35, 3D, 68, 69, 81, A9, C7 and F7 with reg 0 or 1. B8 to BF take a 64-bit immediate only when W is set.

One-byte map:

==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
     x0   x1   x2   x3   x4   x5   x6   x7   x8   x9   xA   xB   xC   xD   xE   xF
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
0x   M    M    M    M    b    z    X    X    M    M    M    M    b    z    X    E
1x   M    M    M    M    b    z    X    X    M    M    M    M    b    z    X    X
2x   M    M    M    M    b    z    P    X    M    M    M    M    b    z    P    X
3x   M    M    M    M    b    z    P    X    M    M    M    M    b    z    P    X
4x   P    P    P    P    P    P    P    P    P    P    P    P    P    P    P    P
5x   N    N    N    N    N    N    N    N    N    N    N    N    N    N    N    N
6x   X    X    V    M    P    P    P    P    z    Mz   b    Mb   N    N    N    N
7x   b    b    b    b    b    b    b    b    b    b    b    b    b    b    b    b
8x   Mb   Mz   X    Mb   M    M    M    M    M    M    M    M    M    M    M    M
9x   N    N    N    N    N    N    N    N    N    N    X    N    N    N    N    N
Ax   a    a    a    a    N    N    N    N    b    z    N    N    N    N    N    N
Bx   b    b    b    b    b    b    b    b    v    v    v    v    v    v    v    v
Cx   Mb   Mb   w    N    V    V    Mb   Mz   wb   N    w    N    N    b    X    N
Dx   M    M    M    M    X    X    X    N    M    M    M    M    M    M    M    M
Ex   b    b    b    b    b    b    b    b    d    d    X    b    N    N    N    N
Fx   P    N    P    P    N    N    G    G    N    N    N    N    N    N    M    M
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

0F map (0F 0F is the 3DNow form: ModRM, SIB and displacement as usual, then an imm8 that selects the operation):

==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
     x0   x1   x2   x3   x4   x5   x6   x7   x8   x9   xA   xB   xC   xD   xE   xF
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
0x   M    M    M    M    X    N    N    N    N    N    X    N    X    M    N    Mb
1x   M    M    M    M    M    M    M    M    M    M    M    M    M    M    M    M
2x   R    R    R    R    X    X    X    X    M    M    M    M    M    M    M    M
3x   N    N    N    N    N    N    X    N    E    X    E    X    X    X    X    X
4x   M    M    M    M    M    M    M    M    M    M    M    M    M    M    M    M
5x   M    M    M    M    M    M    M    M    M    M    M    M    M    M    M    M
6x   M    M    M    M    M    M    M    M    M    M    M    M    M    M    M    M
7x   Mb   Mb   Mb   Mb   M    M    M    N    M    M    X    X    M    M    M    M
8x   d    d    d    d    d    d    d    d    d    d    d    d    d    d    d    d
9x   M    M    M    M    M    M    M    M    M    M    M    M    M    M    M    M
Ax   N    N    N    M    Mb   M    X    X    N    N    N    M    Mb   M    M    M
Bx   M    M    M    M    M    M    M    M    M    M    Mb   M    M    M    M    M
Cx   M    M    Mb   M    Mb   Mb   Mb   M    N    N    N    N    N    N    N    N
Dx   M    M    M    M    M    M    M    M    M    M    M    M    M    M    M    M
Ex   M    M    M    M    M    M    M    M    M    M    M    M    M    M    M    M
Fx   M    M    M    M    M    M    M    M    M    M    M    M    M    M    M    M
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The 0F38 map has ModRM and no immediate for every opcode. The 0F3A map has ModRM and imm8 for every opcode. The VEX and
EVEX maps share one rule:

================ ===================================================================================
map              operands
================ ===================================================================================
VEX or EVEX 0F   ModRM for every opcode except 77 (VZEROUPPER, VZEROALL), which has none. imm8 after
                 ModRM for 70, 71, 72, 73, C2, C4, C5 and C6, no immediate for the others
VEX or EVEX 0F38 ModRM, no immediate
VEX or EVEX 0F3A ModRM, then imm8
invalid map      code X
================ ===================================================================================

Three encodings are not recognized and follow the tables as they stand: the AMD XOP prefix (8F is always POP with
ModRM), the AMD SSE4a immediates of 0F 78 and 0F 79 (ModRM only), and EVEX maps beyond mm. A VEX or EVEX prefix after a
66, F2, F3, F0 or REX byte is decoded as VEX or EVEX, although the processor would fault on it.

ModRM, SIB and displacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let mod be bits 7:6 and rm bits 2:0 of the ModRM byte. A SIB byte follows the ModRM byte when rm = 100 and mod is not
11. The SIB base field is its bits 2:0.

===== ============ =========================================
mod   rm           bytes after ModRM
===== ============ =========================================
00    100          SIB, then disp32 when SIB base = 101
00    101          disp32 (RIP-relative)
00    other        none
01    100          SIB, then disp8
01    other        disp8
10    100          SIB, then disp32
10    other        disp32
11    any          none
===== ============ =========================================

REX.B, REX.X and the 67 prefix do not change this table, and there is no 16-bit addressing in 64-bit mode.

Length, cap and class
~~~~~~~~~~~~~~~~~~~~~

The raw length is o + 1, plus 1 for a ModRM byte, plus the SIB and displacement bytes, plus the immediate. When the raw
length is 15 or less, L is the raw length. When it is over 15, the results are L = 15, o = min(o, 14) and c = 0. Every
byte that the steps read belongs to the instruction, so a read past b14 happens only when the raw length is over 15.
A decoder therefore never needs a byte past b14, and such a byte must not change the results.

The branch class is nonzero only for these opcodes:

===== ==========================================================================================
class opcodes
===== ==========================================================================================
1     70 to 7F (Jcc rel8), 0F 80 to 8F (Jcc rel32), E0 to E3 (LOOPNE, LOOPE, LOOP, JRCXZ)
2     E8 (CALL rel32), E9 (JMP rel32), EB (JMP rel8)
3     FF with ModRM reg 2, 3, 4 or 5 at any mod (indirect near and far CALL and JMP), C2, C3
      (near RET), CA, CB (far RET), CF (IRET)
===== ==========================================================================================

Every other instruction has class 0. That includes INT, INT3, INT1, SYSCALL, SYSRET, SYSENTER, SYSEXIT, UD2, XBEGIN,
every VEX, EVEX and 3DNow instruction, every invalid opcode and every capped instruction. Prefixes do not change the
class (66 E8 and F2 E8 are class 2, 3E 74 is class 1).

Examples
~~~~~~~~

Bytes are given from b0. Bytes not shown are 00h.

=========================================== === === === ==========================================
bytes                                       L   o   c   note
=========================================== === === === ==========================================
90                                          1   0   0
48 89 E5                                    3   1   0   REX.W MOV
8B 04 24                                    3   0   0   SIB, no displacement
8B 04 25 00 00 00 00                        7   0   0   SIB base 101 with mod 00
8B 05 00 00 00 00                           6   0   0   RIP-relative
8B 44 24 08                                 4   0   0   SIB and disp8
F0 48 0F C1 41 08                           6   3   0   LOCK XADD
48 B8 11 22 33 44 55 66 77 88               10  1   0   imm64
66 B8 34 12                                 4   1   0   imm16
66 48 B8 11 22 33 44 55 66 77 88            11  2   0   REX.W last, imm64
48 66 B8 34 12                              5   2   0   REX not last, imm16
66 48 81 C4 00 01 00 00                     8   2   0   REX.W keeps imm32
A1 11 22 33 44 55 66 77 88                  9   0   0   moffs64
67 A1 11 22 33 44                           6   1   0   moffs32
F7 05 00 00 00 00 11 22 33 44               10  0   0   TEST, RIP-relative, imm32
66 F7 C0 34 12                              5   1   0   TEST imm16
F6 D8                                       2   0   0   NEG, no immediate
C8 10 00 01                                 4   0   0   ENTER
75 FE                                       2   0   1
0F 84 10 00 00 00                           6   1   1
66 E8 00 00 00 00                           6   1   2   66 keeps rel32
EB 00                                       2   0   2
FF 15 00 00 00 00                           6   0   3   CALL through a RIP-relative pointer
FF E0                                       2   0   3   JMP RAX
C2 08 00                                    3   0   3
C5 F8 77                                    3   2   0   VZEROUPPER, no ModRM
C4 E3 79 0F C1 04                           6   3   0   VEX 0F3A, imm8
C4 E8 78 10 00                              4   3   0   invalid VEX map 8
62 F1 7C 48 58 44 24 01                     8   4   0   EVEX, SIB, disp8
66 0F 3A 0F C1 08                           6   3   0   PALIGNR
0F 0F C1 B4                                 4   1   0   3DNow
F3 0F 1E FA                                 4   2   0   ENDBR64
0F 20 04                                    3   1   0   MOV from CR0, mod ignored
06                                          1   0   0   invalid
00 00                                       2   0   0   bytes past the line
66 (13 times), 90                           14  13  0
66 (14 times), 90                           15  14  0
66 (15 times)                               15  14  0   prefixes only
66 (11 times), FF 14 25 00 00 00 00         15  11  0   raw length 18, capped
=========================================== === === === ==========================================

Walk tables
-----------

At A5 each slice turns its 8 decoded lengths into a walk table with one row per entry offset e = 0 to 7. The walk from
e visits the positions e, e+L(e), and so on, until the position is 8 or more. Each row holds three results:

- the exit x = final position - 8 (0 to 14), which is the entry offset of the next slice,
- the crossing record of the instruction that starts in the slice and ends at a position of 8 or more, if there is one,
- the 32 own mark bits of the slice's bytes from that walk: an opcode mark at start+o and an end mark with the class at
  start+L-1, wherever these fall below 8.

A crossing record has 13 bits, {valid[12], class[11:10], end_pos[9:5], opcode_pos[4:0]}. end_pos (8 to 21) and
opcode_pos (0 to 21) count from byte 0 of the slice that holds the record. The exits form bound_exit[4e+3:4e], taken
from the A5 register.

At A6 the slice copies its records and own-mark rows into A6 registers. It drives its records on carry_out[103:0]
(entry e at [13e+12:13e]) and relays the records of slice k-1 on carry_out[207:104]. So carry_in[103:0] holds the
records of slice k-1 and carry_in[207:104] those of slice k-2. The top ties carry_in of slice 0 to 0.

Start offset
------------

The fill port carries l2_fill_start[5:0], a byte of the line at which an instruction is known to start, or 0 when no
such byte is known. An example is the byte after the end of an instruction that crosses in from the previous line, known
from that line's marks. Without it, resolution assumes an instruction starts at byte 0, and when an instruction crosses
in from the previous line, the bytes it covers are decoded as instructions of their own. The boundaries found that way
are wrong after the first true boundary, often for several instructions, until the false walk happens to meet a true
start. Resolution therefore starts at the given byte, and the marks of every byte below it are zero.

The offset s is applied in each slice's A5 walk table. A6 is unchanged and always starts slice 0 at entry 0.

=============== ==============================================================================================
slice k         walk table rows
=============== ==============================================================================================
s/8 > k         every exit is s%8, every crossing record is invalid, every own-mark row is zero
s/8 = k         every row e holds the walk from s%8 (its exit, record and own marks), whatever e is
s/8 < k         the normal rows
=============== ==============================================================================================

A packed line takes its marks from its check bits, and its start offset is ignored.

Boundary resolution
-------------------

The entry offset of slice 0 is 0. The entry of slice k+1 is T_k(entry_k), where T_k(e) is row e of bound_exit for
e < 8 and e - 8 for e of 8 or more (an instruction from an earlier slice covers the whole of slice k). Entries range
over 0 to 14.

A serial chain through seven tables is about 16 multiplexer levels, which is about 140 ps too slow at the slow corner in
LVT cells. The top therefore composes the tables in log depth. While the entry of slice 2 is found as T1(T0(0)), the
composed tables T3∘T2, T5∘T4 and T6∘T5∘T4 are formed alongside, and then:

======== ===========================
slice    entry
======== ===========================
0        0
1        T0(0)
2        T1(entry 1)
3        T2(entry 2)
4        (T3∘T2)(entry 2)
5        T4(entry 4)
6        (T5∘T4)(entry 4)
7        (T6∘T5∘T4)(entry 4)
======== ===========================

Every entry is found within three selects, about 12 multiplexer levels, and SLVT cells are used on this path where it
needs them. The result is registered at A6 into bound_entry of each slice: bound_entry[3:0] is the entry of slice k,
[7:4] that of slice k-1 and [11:8] that of slice k-2, and 0 where that slice does not exist.

At A7 a slice forms its marks as the OR of three parts:

- the own-mark row selected by its own entry, or zero if the entry is 8 or more,
- the marks placed by the record of slice k-1 selected by entry k-1: record positions 8 to 15 are own bytes 0 to 7,
- the marks placed by the record of slice k-2 selected by entry k-2: record positions 16 to 21 are own bytes 0 to 5.

A record places the end mark and class at end_pos and the opcode mark at opcode_pos, wherever these fall in the slice.
A record selected by an entry of 8 or more is taken as invalid. When unpack_sel is 1, the slice takes unpack_marks
instead. The write register WR (64 data bits and 32 mark bits) loads at A7, and WR_prev takes WR's old value whenever
WR loads.

Marks and selectors
-------------------

Line byte b (0 to 63) is data[8b+7:8b], and its marks are nibble b, marks[4b+3:4b]:

====== ==============================================================================================
bit    meaning
====== ==============================================================================================
0      end: the byte is the last byte of an instruction (the next byte starts one)
1      opcode: the byte is the opcode byte of an instruction
3:2    branch class of the instruction that ends here (0 none, 1 conditional direct, 2 unconditional direct
       jump or call, 3 indirect or return), nonzero only with bit 0
====== ==============================================================================================

Slice k holds bytes 8k to 8k+7 and mark nibbles 8k to 8k+7. An instruction that runs past byte 63 has no end mark in
the line, and its marks stop at byte 63.

A branch is a byte with end = 1 and class nonzero. The selectors fetch_rsp_sel[2i+1:2i] cover the 32 pairs of bytes 2i
and 2i+1. For pair i, let c_i be the number of branches at byte positions below 2i. Then sel_i = c_i + 1 when c_i < 3
and some branch lies at position 2i or above, and sel_i = 0 otherwise. A selector of 1 to 3 names which of the line's
first three branches is the next one for a fetch that enters at byte 2i, and 0 means none, or a fourth or later branch.
The selectors are built by the top from the marks of every fetch response, in the fetch path.

A fetch that enters at the odd byte 2i+1 must not use sel_i directly, because a branch that ends at byte 2i lies behind
the entry and sel_i would name it. The core finds the next branch for an entry at byte 2i+1 as follows:

=================================== ============================================================================
case                                next branch
=================================== ============================================================================
bytes 2i and 2i+1 both end branches sel_i + 1 when sel_i is 1 or 2, and 0 when sel_i is 0 or 3
only byte 2i+1 ends a branch        sel_i
byte 2i+1 ends no branch            sel_(i+1), or none for pair 31
=================================== ============================================================================

When byte 2i ends a branch, sel_i counts it, and the branch at byte 2i+1 takes the next number. That number is past
the third branch when sel_i is 3, and when sel_i is 0 the branch at byte 2i is already the fourth or later, so the
answer is 0 in both cases.

Example. A line has branches ending at bytes 4, 5, 20 and 40. Then sel_0 to sel_2 = 1, sel_3 to sel_10 = 3 and
sel_11 to sel_31 = 0. An entry at byte 5 finds that bytes 4 and 5 both end branches and takes sel_2 + 1 = 2, the branch
at byte 5. Using sel_2 = 1 directly would name the branch at byte 4, which is behind the entry. An entry at byte 7 ends
no branch there and takes sel_4 = 3.

Line codes
----------

Every 64-bit word w of a line (data[64w+63:64w]) has its own check byte check[8w+7:8w]. A line arrives in one of two
formats, ordinary or packed, and the two formats never share a codeword.

Ordinary words carry a Hsiao (72,64) SECDED code. The data column h_i of bit i (an 8-bit value) is, for i = 0 to 55,
the weight-3 byte values in increasing numeric order (07h, 0Bh, 0Dh, 0Eh, 13h, and so on), and for i = 56 to 63 the
first eight weight-5 values in increasing order (1Fh, 2Fh, 37h, 3Bh, 3Dh, 3Eh, 4Fh, 57h). Check bit j is the XOR of
data bit i over every i whose h_i has bit j set. The L2 must use exactly this matrix. As row masks over the 64 data
bits (check bit j = parity of data AND mask j):

====== ======================== ========
check  mask                     weight
====== ======================== ========
0      0xDF04225844B12CB7       28
1      0xEF0844A88952555B       28
2      0xF710893112649A6D       28
3      0x7B2111C22388E38E       27
4      0xBD421E043C0F03F0       27
5      0x3E83E007C00FFC00       26
6      0xC0FC0007FFF00000       23
7      0x00FFFFF800000000       21
====== ======================== ========

An exhaustive check over these masks gives 72 distinct nonzero syndromes of odd weight for the 72 single-bit errors and
a nonzero syndrome of even weight, equal to no single-bit syndrome, for each of the 2,556 double-bit errors. As
examples, data 0x0123456789ABCDEF has check byte 42h and all-ones data has D8h. Because every data column has odd
weight, every ordinary codeword has even parity over its 72 bits.

A packed word has odd parity over its 72 bits. Its check byte is {P[7w+6:7w], p_w}, where P[55:0] is the payload
spread over the seven upper bits of the eight check bytes and p_w (bit 0) makes the word's parity odd. The payload
holds a tag and four records:

============= ===================================================================================
payload bits  field
============= ===================================================================================
P[3:0]        tag, 4'b1010
P[16:4]       record R0
P[29:17]      record R1
P[42:30]      record R2
P[55:43]      record R3
============= ===================================================================================

Record R_i is P[4+13i+12:4+13i] = {end[12:7], dist[6:3], class[2:1], valid[0]}, with end the byte of an end mark (0 to
63), dist the distance back to its opcode byte (0 to 15) and class its branch class. Unpacking starts from zero marks,
and each valid record sets the end mark and class at byte end and the opcode mark at byte end - dist when end >= dist.
Records that name the same byte combine by OR, class bits included.

Packing takes the records from the first four end marks of the stored line in ascending byte order. Each record holds
the end byte, the class at that byte, and dist = end - (the highest opcode mark position at or below end), or 0 if there
is no such mark or the distance is over 15. Unused records are 0. The line fits when unpacking its records gives exactly
the stored marks. A line that fits, with CTRL.PACK_EN = 1, spills with packed check bytes. Any other line spills with
Hsiao check bytes over its data. PACK_EN is sampled at pack stage 2 of each eviction. An eviction of an index that no
fill has written since reset or since a BIST run spills zero data with zero check bits.

Why the formats are disjoint. An ordinary codeword always has even parity, so no correct ordinary word looks packed. One
bit error in an ordinary word makes that word odd, but a line is taken as packed only when all eight words are odd and
the tag matches, which needs errors in all eight words. One bit error in a packed word makes that word even, so the line
is no longer taken as packed, and per-word parity keeps single-bit error detection for packed words.

The L2 must classify a line by the parity of its eight words before it applies SECDED:

=============================================== ===============================================================
line                                            what the L2 does
=============================================== ===============================================================
all eight words odd, tag 1010                   intact packed line: sent to the fill port unchanged, never
                                                corrected
exactly seven words odd                         damaged packed line (one bit error): refetched from the next
                                                level, never corrected
all eight words odd, tag wrong                  uncorrectable: refetched from the next level
zero to six words odd                           ordinary line: SECDED correction and detection on each word
=============================================== ===============================================================

A SECDED corrector given a packed word would see its odd parity as a single-bit error and alter the data, which is why
the classification comes first and only ordinary lines are corrected.

The block classifies every fill at A1 from its check bits. It does not correct data and does not check syndromes.

=============================================== ===============================================================
fill                                            what the block does
=============================================== ===============================================================
all eight words odd, tag 1010                   packed: unpacked at A6, unpack_sel = 1
all eight words even                            ordinary: predecoded
mixed parity, or all odd with a wrong tag       predecoded as ordinary, and the sticky status bit
                                                FILL_CHECK_ERROR is set
=============================================== ===============================================================

FILL_CHECK_ERROR is in the core domain, shows as STATUS bit 3 and is cleared only by a core reset. The check bits of a
fill are not stored. A spill carries check bits computed again from the stored bytes and marks.

Array slots and ordering
------------------------

The 16 macros are single-ported and accessed in lockstep, one line-wide access per edge. The top's arbiter owns the
schedule and drives array_ce, array_we, array_addr and array_fwd to every slice. The array registers for the access at
edge S (slot S) are loaded at edge S-1, and the macros act at edge S.

Slot ownership. Every edge E owns slot E+8. A fill accepted at E writes in slot E+8 (its A8). An eviction accepted at
E reads in slot E+8. A slot whose edge accepted neither is free. Because l2_fill_ready and l2_evict_ready are never
high on one edge, at most one L2 acceptance owns a slot, and an eviction reads after every older fill to its index and
before every younger one.

Fetches. A fetch is accepted at edge Q when fetch_valid and fetch_ready are both high. Its fetch_index is compared with
the indices of the fills accepted at Q-1 to Q-7. A fill accepted at Q itself is not seen, because the read comes first.
The youngest match decides, at age k = Q minus its acceptance edge:

============================================ ================================================================
case                                         outcome
============================================ ================================================================
youngest match at age 1 to 5                 retry, because the line is not yet final, whatever owns slot Q+1
youngest match at age 6, eviction at Q-7     retry (a loss), because the eviction owns slot Q+1 and its read
                                             loads RR at Q+2, the edge that the forward needs
youngest match at age 6, no eviction at Q-7  served from WR
youngest match at age 7                      served from WR_prev if another fill was accepted at Q-6,
                                             otherwise from WR
no match, slot Q+1 owned (acceptance at Q-7) retry (a loss), because the slot is taken
no match, slot Q+1 free                      served by an array read in slot Q+1
============================================ ================================================================

A retry in a row where another request takes the slot is called a loss. The starvation counter (see Starvation)
counts every retry, losses and the others alike.

Forwarding off. CTRL bit 1, FWD_DIS, turns forwarding off. It reaches the core through its own two-flop pdu_sync, as
PACK_EN does, and the arbiter reads the synchronizer's second flop. A fetch that takes the value 1 (see Which value
applies) is never served from WR or WR_prev, and the array_fwd that it loads is 0. Its outcome follows this table:

============================================ ================================================================
case, with the synchronized FWD_DIS at 1     outcome
============================================ ================================================================
youngest match at age 1 to 5                 retry (unchanged)
youngest match at age 6, eviction at Q-7     retry, a loss (unchanged, the eviction owns slot Q+1)
youngest match at age 6, no eviction at Q-7  retry, because the line is written in slot Q+2 and can be read from
                                             the array only by a fetch at age 8 or later, so for an array read
                                             it is not yet final, as at ages 1 to 5
youngest match at age 7                      retry, because the line's own write owns slot Q+1, and the line can
                                             be read from age 8, as for age 6
no match, slot Q+1 owned (acceptance at Q-7) retry, a loss (unchanged)
no match, slot Q+1 free                      served by an array read in slot Q+1 (unchanged)
============================================ ================================================================

A fetch with a match at age 6 and no eviction makes no array read in slot Q+1, with the bit at 0 or at 1, and a fetch
with a match at age 7 finds slot Q+1 owned, so turning forwarding off adds no read and no load of RR.

Which value applies. A fetch accepted at edge Q is decided at edge Q+1 from the value that the synchronizer's second
flop loaded at edge Q, and every part of its outcome (array_fwd and whether it is a retry) uses that one value. So each
fetch gets a row of one table or of the other, never a mix. Let W be the apb_pclk edge at which a write to CTRL
completes (or the edge P0 of an APB reset), and C1, C2 and C3 the first three clk edges after W, an edge at the same
instant as W counting as after it. A fetch accepted at C1 or earlier uses the old value, one accepted at C2 may use
either, and one accepted at C3 or later uses the new value. After a core reset the synchronizer holds 0 until R3 and
loads CTRL's FWD_DIS at R3 and R4, so a fetch accepted at R4, the first possible, uses the value in CTRL, unless a write
to CTRL completed within the three clk edges before R4, in which case the rule above for C1 to C3 applies.

Starvation with the bit set. The bit changes only rows whose youngest match is the fetched index's own fill at age 6
or 7, and turns them into retries. These count toward starvation as every retry does, and the starvation window does
not read the bit, so the bound on retries holds with either value and with the bit changed at any edge.

The slice read register RR loads at Q+2, from the macro output after a read in slot Q+1, or from WR or WR_prev as
array_fwd selects (array_fwd = 1 WR, 2 WR_prev, 0 none). The response register loads at Q+3 and fetch_rsp_valid is high
for exactly the one cycle after Q+3, with fetch_rsp_retry. A served response loads bytes, marks and selectors. A retry
leaves them at their previous values. An index that no fill has written since reset or since a BIST run is served with
zero bytes, marks and selectors and retry = 0. The slot rule comes first, so a fetch of such an index still gets a
retry when slot Q+1 is taken. Responses come in the order of acceptance.

A fetch or an eviction returns the line of the last fill to its index accepted before it. An eviction reads the line
and leaves it, and its valid bit, in place.

Starvation. A counter holds the number of consecutive retries and is cleared by every served fetch. Every retry counts,
whichever row of the two tables gives it: a loss of the slot to another request, a line that is not yet final (youngest
match at age 1 to 5) and, with FWD_DIS at 1, a match at age 6 or 7. When the 8th consecutive retry occurs at edge Q
(the fetch accepted at Q is the 8th consecutive fetch that is not served), the counter loads 0 at Q+1 and a starvation
window keeps both the L2 and the core out, with either value of FWD_DIS. l2_fill_ready and l2_evict_ready are low at
edges Q+2 to Q+8, and fetch_ready is low at Q+2 to Q+8 and high at Q+9 unless a core reset or a BIST run has begun in
the meantime (see Core reset and BIST below). A fetch accepted at Q+9 therefore has no match younger than age 8, and
slot Q+10 is free because edge Q+2 accepted nothing, so the fetch is read from the array in slot Q+10 and served,
whatever value of the bit it takes. The 8th retry is on the port in the cycle after Q+3 and the core sees it at Q+4. A
core that presents its fetch again by edge Q+9, within 5 edges of seeing the retry, and holds fetch_valid until the
fetch is accepted is served in this kept slot.

The window also leaves slots Q+10 to Q+16 with no L2 acceptance, because these belong to edges Q+2 to Q+8. A fetch that
the core presents later than Q+9 and that is accepted by Q+15, 11 edges after the core saw the retry, reads one of
slots Q+11 to Q+16 and is served, unless a fill of its index accepted at Q+9 or later makes it a retry. From Q+16 on its
slot can belong to an L2 acceptance at Q+9 or later, and the tables decide its outcome as for any other fetch.

Bound on retries. A fetch gets at most 8 retries before it is served, whatever the L2 offers and with either value of
FWD_DIS, when three conditions hold while it waits:

- the core presents it again by edge Q+9 after each retry at Q and holds fetch_valid until it is accepted,
- it is the only fetch that the core has outstanding,
- no core reset and no BIST run begins.

Its last acceptance is then at most 72 edges after its first, because each of the 8 retries is presented again at most
9 edges after the acceptance before it. A fetch that is presented later, or withdrawn before it is accepted, is decided
by the tables with the counter as it stands, and the bound does not apply to it.

Several fetches outstanding. The block gives no bound to a fetch while the core has another fetch outstanding. The
counter counts the retries of every fetch together, a served fetch of any index clears it, and the kept slot serves
whichever fetch the core presents at Q+9. If fetches A and B get the 7th and 8th retries at Q-1 and Q and the core
presents B at Q+9, then B is served and clears the counter, and A, accepted at Q+10, finds the counter at 0. A core that
gives edge Q+9 to another fetch in every window keeps A out without limit. The usual traffic, with a fetch on every
edge, always has several fetches outstanding. For the bound to hold, a core that has a retried fetch must present that
fetch alone, and no other, until it is served. The 8 retries are then counted from the first acceptance of the fetch
after which the core accepts no other fetch.

Core reset and BIST. A core reset clears the counter and the window. The readies load 1 at R3, so the first fetch is
accepted at R4 with the counter at 0, and a window that was open when the reset began does not resume. A BIST run clears
neither. With bist_active rising at edge B, every ready is low from B+2, so a window whose kept edge Q+9 is at B+2 or
later loses its kept slot. Fetches accepted at B+1 or earlier are still decided and their retries counted, and the
counter keeps the value that they leave through the whole run. The window counts down during the run, which takes at
least 17,931 edges (see Memory BIST), so it has ended when the readies return. The first window after a run can
therefore open after fewer than 8 retries of the next fetch, and a fetch that was waiting when the run began has no
bound.

Cost of the bound. Each window holds l2_fill_ready and l2_evict_ready low at 7 edges (Q+2 to Q+8), so the L2 loses up
to 7 acceptances in it with either value of the bit. Revision 2 held them low at 1 edge (Q+2) when the 8th loss took
FWD_DIS = 0 and at the same 7 edges when it took 1, so a window now costs the L2 6 more acceptances with the bit at 0
and none more with the bit at 1. Retries that revision 2 left uncounted now open windows where revision 2 opened none.
A window also frees slots Q+10 to Q+16 for fetches, so where every retry is a loss to another request, windows open
less often than in revision 2. The retries whose counting changed are these:

=================================================== ===================================================================
retry                                               revision 3 against revision 2
=================================================== ===================================================================
youngest match at age 1 to 5, either value of the   counted, where revision 2 left the counter unchanged. A fetch kept
bit                                                 out by fills of its own index opens a window at its 8th retry, is
                                                    accepted at Q+9 and is read from the array in slot Q+10. Revision 2
                                                    kept it out for as long as the L2 repeated those fills
youngest match at age 6 without an eviction at Q-7, counted, where revision 2 left the counter unchanged
or at age 7, with FWD_DIS at 1
loss of the slot to another request                 counted (unchanged)
first fetch after a window opened with FWD_DIS = 0  read from the array in slot Q+10, where a fill of its index at Q+4
                                                    to Q+8 (or at Q+3, if it took FWD_DIS = 1) gave it a retry and the
                                                    kept slot passed unused
=================================================== ===================================================================

A fetch retried at ages 1 to 5 and then forwarded at age 6 or 7 clears the counter, as before.

The figures below come from an edge model of the slot, counter, window and ready rules as this section states them,
made for an independent review of the change from the specification and the change alone. They were not measured on
the bench. The model has fills and fetches only, with a fill offered on every edge and a fetch presented on every edge.

=============================================== ========================================= =============================
traffic                                         revision 3, either value of FWD_DIS       revision 2, FWD_DIS = 0
=============================================== ========================================= =============================
every fetch matches no fill in flight, so each  16 fills in 23 edges (0.70 lines per      16 fills in 17 edges (0.94),
is a loss outside the slots that a window frees cycle), 869 windows in 20,000 edges       1,176 windows in 20,000 edges
every fetch asks for the line filled one edge   10 fills in 17 edges (0.59 lines per      1.00 lines per cycle, and no
before (age 1)                                  cycle)                                    fetch is served
=============================================== ========================================= =============================

Ten acceptances in 17 edges are the floor of the fill rate in that model, because at most one window opens in 17 edges:
the fetch at Q+9 is served, and the next 8 retries take at least Q+10 to Q+17. One line per cycle holds only while no
window opens. The bench's workload run on revision 3, with FWD_DIS at 0 and every fetch served so that no window opens,
measures 1.000 lines per cycle (FIGURE lines_per_cycle, target 1) and 10 cycles from fill to marks (FIGURE
fill_to_marks_cycles, limit 10). The bench measures no fill rate with FWD_DIS at 1.

Readies. All three readies are registers, gated by the core's synchronized reset (see Clocks, resets and modes). At edge
t+1, l2_evict_ready is high if l2_evict_valid was high and not accepted at edge t and a credit is free, and otherwise
l2_fill_ready is high. An eviction is therefore never accepted on two consecutive edges. All three readies are low in
core reset until they load 1 at R3, from B+2 until they load 1 at the edge after bist_active falls, and in the
starvation window (edges Q+2 to Q+8 after the 8th consecutive retry at Q), with either value of FWD_DIS. fetch_ready is
high at every other edge. The readies never depend on the same cycle's valid inputs, because 613 ps in and 613 ps out
leave no time for a path from port to port.

Evictions and spill. The block has 4 eviction credits and a 4-entry spill FIFO. A credit is taken when an eviction is
accepted and returned when its line leaves the FIFO for the spill output register. The ready that loads at the return
edge already counts that credit as free.

========== =================================================================================
edge       eviction accepted at E
========== =================================================================================
E+8        array read
E+9        RR
E+10       pack stage 1 (records and fit)
E+11       pack stage 2 (check bytes, PACK_EN sampled) and FIFO write
E+12       earliest load of the spill output register, credit returned
E+13       earliest transfer (l2_spill_valid and l2_spill_ready at this edge)
========== =================================================================================

The spill output register loads from the FIFO head when it is empty. After a transfer l2_spill_valid is low for at least
one cycle, because l2_spill_ready reaches only the valid flop and not the data registers. So at most one spill leaves
per two cycles. With l2_spill_ready held high, a credit returns 12 edges after its acceptance, so at most 4 evictions
are accepted in any 13 consecutive edges (at E, E+2, E+4 and E+6, then E+13 at the earliest). That is about 0.31 lines
per cycle, or about 326 million lines per second at 1.06 GHz. Back-pressure on l2_spill_ready only delays the credits
and never drops a line.

Valid table. 256 bits, one per index, set when a fill is accepted, and cleared by core reset and while BIST is active.

Latency
-------

Latency is counted port to port. A fill accepted at edge A0 and a fetch of its index accepted at A6 give a response
register load at A9, and the core samples the response with the new marks at edge A0 + 10. That is the 10-cycle limit,
so no stage can be added to the fill or fetch path. Without contention a fetch at A8 or later is served from the array,
and a fetch at A1 to A5 gets a retry, which counts toward starvation.

The 10-cycle figure is that of the reset configuration, FWD_DIS = 0, and the latency limit of the requirements holds
only there. FWD_DIS = 1 is a fallback that gives up that limit. With it a fetch at A6 or A7 gets a retry, counted as at
A1 to A5, the first fetch served is at the earliest one accepted at A8 and read from the array in slot A9 (when no L2
acceptance at A1 owns that slot), its response register loads at A11 and the core samples the new marks at A0 + 12,
so the latency from fill to marks is 12 cycles. The fwd_dis run on revision 3 measures the 12 cycles (FIGURE
fill_to_marks_cycles_fwd_dis).

The 10 and 12 cycles hold only when no starvation window opens between the fill and its fetch. A window delays a fill by
up to 7 edges at the fill port, and the latency is counted from the fill's acceptance. A window also keeps fetches out
at Q+2 to Q+8. The worst case with FWD_DIS = 0 is a fill accepted at Q-4, whose A6 and A7 fall inside the window. Its
first fetch is accepted at Q+9 (A13) and read from the array, and the core sees the marks at A0 + 17. With FWD_DIS = 1
the worst case is a fill accepted at Q-6, whose marks the core sees at A0 + 19. These two figures come from the edge
model of the stated rules under Cost of the bound and were not measured on the bench.

Timing budgets
--------------

================================= ==========================================================================
path                              budget
================================= ==========================================================================
fill port to the A0 registers     943.4 - 613 - 28 = 302 ps before OCV, so the A0 registers stand at the
                                  south pins and have no clock gate
fetch port                        943.4 - 425 - 28 = 490 ps
A6 resolution                     about 12 multiplexer levels after up to 140 um of wire
power                             measured on the workload, see Power
================================= ==========================================================================

Power
-----

Power is that of the bench's workload run (back-to-back fills with a forwarded fetch every cycle, reset and start
included), taken by the sign-off on the final netlists with extracted wires at SS. Each SRAM adds the fixed power
that the limits give (3.5 mW for the bytes macro and 2.0 mW for the marks macro) to the power of its Liberty view,
and the top counts each slice with the slice's own figure. scripts/power_breakdown.py splits a level's figure into
the rows below from the sign-off's power report, netlist and activity, and the rows add up to the sign-off's figure.
The flow itself reports no power.

=========================  ====================  ====================  ====================  ====================
row                        slice, release 1.4    slice, release 1.5    top, release 1.4      top, release 1.5
=========================  ====================  ====================  ====================  ====================
SRAM clock and pins        5.96                  5.00                  n/a                   n/a
SRAM fixed (limits)        5.50                  5.50                  n/a                   n/a
registers                  3.06                  2.95                  4.00                  3.52
clock tree buffers         0.92                  0.95                  2.94                  2.65
clock gates                0.08                  0.07                  0.27                  0.29
hold buffers               0.26                  0.20                  0.81                  0.59
repeaters                  0.37                  0.37                  4.21                  4.01
other logic                1.71                  1.42                  2.78                  2.35
spare cells                0.002                 0.002                 0.008                 0.007
eight slices               n/a                   n/a                   142.91                131.71
total                      17.86                 16.46                 157.92                145.12
=========================  ====================  ====================  ====================  ====================

Figures are in mW, from the sign-off runs of release 1.4 (slice-signoff-8, top-signoff-10) and of release 1.5
(slice-signoff-9, top-signoff-11). Leakage is 0.48 mW in the slice (0.26 of it in the SRAMs) and 1.02 mW at the
top's own cells in release 1.4, and 0.37 mW and 0.57 mW in release 1.5. The target of the workload power is 146.5 mW
at the top with its eight slices, a tenth of the logic's share off release 1.4's 157.9 mW.

The largest part is the SRAMs' clock pins: each takes 2.85 mW at 1.06 GHz, because its Liberty view gives the clock
pin's energy at every edge, whatever the chip enable. The workload keeps the chip enables high in 83% of its cycles
and low through reset and start. Each SRAM therefore has a clock gate of its own, enabled by the macro's chip enable
(the BIST command's in mbist mode) and by scan_en like the other gates. The macro model does nothing on an edge
with ce_in low, so no port or register behaves otherwise.

The logic's cells are LVT and SLVT as synthesis and repair pick them. A stage after the ECO swaps a cell for its RVT
twin wherever every path through it keeps the setup slack that the stage asks for (20 ps in the slice and 25 ps at
the top in the flow's timer), its hold slack stays above the stage's hold margin, and the slew at its loads stays
under 200 ps. The sign-off reads the slice's worst path 16 ps better than the flow's timer, and the top's spill read
path 20 ps worse (+6.1 against +25.8 ps), where swapped RVT repeaters drive long wires. Each test mode is then timed in a session of its own,
and the swapped cells on its paths under the same targets go back. An RVT cell's internal energy is 5 to 20% below
the LVT cell's and its leakage about a sixth. The twins share footprint and pins, so no wire changes. Clock tree
cells, clock gates, spares, the drivers of the level's output ports and the XOR and XNOR cells (whose fast RVT
library times other arcs than the slow one) keep their cells.

=============================================  ==============================================================
change                                         cause and saving (workload power at SS)
=============================================  ==============================================================
SRAM clock gated by its chip enable            5.70 mW a slice at the SRAM clock pins, of which the 17% of
                                               cycles with the chip enables low: 0.96 mW a slice, 7.7 mW
threshold recovery after the ECO               LVT and SLVT logic: 0.46 mW a slice, 3.7 mW, and about 1.1 mW
                                               at the top
slice hold margin 10 ps at the tree (was 25)   2,121 hold buffers a slice, 1,716 of them on scan inputs: 1,841
                                               remain, 0.04 mW a slice
top tree pointed at the LVT library            523 of the top's 798 tree buffers were SLVT; the option did not
                                               hold the flavour (571 of 762 SLVT), and the tree's row fell from
                                               2.94 to 2.65 mW with the new draw
=============================================  ==============================================================

Other lines were measured and not taken. A tree with fewer and larger buffers in the slice (leaves aimed at 48 ps
instead of 36 ps) had 121 buffers instead of 143 but 26 ps of skew instead of 14, which hold repair pays back. The
slice's hold buffers feed scan inputs (898) and pipeline registers (940), not its input ports, so minimum input
delays above zero would not remove them. Clock gating of registers that keep their value in the workload finds the
BIST command registers (about 40 a slice, 0.05 mW) and the top's BIST registers (72, 0.08 mW). At the top, hold
buffers took 0.8 mW in release 1.4 and 0.6 mW in release 1.5, and the clock offsets behind them (the spill output
registers are clocked 70 ps before the output budget's reference register at FF) were not designed out.

Memory BIST
-----------

The BIST controller runs March C- on all 16 macros together at core speed, one operation per cycle. Macro m is 2k for
the bytes macro of slice k and 2k+1 for its marks macro. In the elements, 0 is the background and 1 its inverse.

======== =========== ============ ==========
element  order       operations   commands
======== =========== ============ ==========
M0       up          w0           256
M1       up          r0, w1       512
M2       up          r1, w0       512
M3       down        r0, w1       512
M4       down        r1, w0       512
M5       up          r0           256
======== =========== ============ ==========

Up runs addresses 0 to 255 and down 255 to 0. Backgrounds 0 to 6 run in order, and the whole March is repeated for each.
Bit i of background 0 is 0, and bit i of background n (1 to 6) is bit n-1 of i. The 32-bit marks macro uses bits 0 to
31 of the same pattern.

=========== ======================== ==============================================
background  64-bit pattern           purpose
=========== ======================== ==============================================
0           0x0000000000000000       solid, faults between words
1           0xAAAAAAAAAAAAAAAA       neighbouring bits opposite
2           0xCCCCCCCCCCCCCCCC       bits 2 apart
3           0xF0F0F0F0F0F0F0F0       bits 4 apart
4           0xFF00FF00FF00FF00       bits 8 apart
5           0xFFFF0000FFFF0000       bits 16 apart
6           0xFFFFFFFF00000000       bits 32 apart (the marks macro sees zero)
=========== ======================== ==============================================

A run is 2,560 commands per background, 17,920 in all, about 16.9 us at 943.4 ps after the drain.

Timing. The controller's command register loads at edge t, the wrapper command register at t+1, the macro acts at t+2,
the wrapper's compare register (read data against the background pattern, inverted when bist_inv, only when bist_cmp)
loads at t+3 and drives bist_fail, and the top captures bist_fail at t+4.

Start and drain. A start is a rising edge of the TAP's start level, synchronized into clk. The synchronizer's two flops
and the edge detector's previous-value flop reset to 1, so a level that is already high when the core leaves reset
starts nothing. A rising edge during a run is ignored, and it starts nothing after the run either. At the start
bist_active rises and the readies go low. The controller then waits for drain_idle (no fill in A0 to A8, no eviction in
flight, the spill FIFO and spill output register empty, no fetch response pending). drain_idle is a register that loads
1 no earlier than Q+4 for a fetch accepted at Q, when the core samples its response, and no earlier than the edge after
the last spill's transfer. The controller ignores drain_idle for the first three edges, to cover a transfer accepted as
the readies fall, and then samples it on every edge. The valid table is cleared once the drain is complete, so the
transfers accepted as the readies fall still see their lines, and no index is valid after a run. The wait lasts as long
as the L2 holds l2_spill_ready low with a spill pending.

Edge c1 is the first clk edge at which the start synchronizer samples the start level high, the first or second clk
edge after the falling edge of TCK in Update-DR that sets the level (see Test access port). With nothing left to
drain, a run takes these edges:

======== ==================================================================================================
edge     event
======== ==================================================================================================
c3       busy and bist_active rise, done falls (the start edge)
c4       the readies load 0, so they are low from c5
c5       fail and the failure record clear
c7       drain_idle is first sampled and, when it is high, bist_mode rises
c8       first March command in the controller's command register
c17927   last of the 17,920 commands, one per edge
c17931   the top captures the compare result of the last read
c17932   busy, bist_active and bist_mode fall, the last edge at which fail and the failure record can change
c17933   the readies load 1
c17934   done rises
======== ==================================================================================================

bist_active therefore falls at least 17,931 edges after c1. Every edge at which drain_idle is sampled low delays the
later events by one edge.

Result. A run completes whatever fails, and only a core reset abandons it. The first failing compare is recorded: macro
(4 bits, the lowest failing macro if several fail on one compare), address (8), element (3) and background (3), all of
the failing read command. Busy and done hold until the next start or a core reset. Fail and the record have no reset.
Only a start (at c5) and the run itself change them, so they hold from done until the next start, through a core reset.
A start edge at c17933 or c17934 begins the next run, and done does not rise for the run that ended. A read command
never writes the macro, so a cell that reads wrong at the end of a run still holds that value when the next run starts.

Fault list. The reference documents classify the faults that the March must cover. Fault diagnosis and reliability
design of digital systems, section 1.2, defines the stuck-at faults and the bridging faults, including the feedback
bridge that turns logic into a storage element. Research on the test and design for testability of mixed-signal chips,
chapter 2, in its section on the classification of faults and fault models, adds stuck-open faults, which give a node
a memory of its previous value, and delay faults. In a RAM these become the cell faults below. The elements that
detect each follow from stepping March C- through two cells with the fault injected, with the aggressor below and
above the victim.

================================= ===================================================== =========================
fault                             model                                                 detected in
================================= ===================================================== =========================
stuck-at 0                        a cell always reads 0                                 M2 (r1)
stuck-at 1                        a cell always reads 1                                 M1 (r0)
transition up                     a cell cannot go from 0 to 1 (stuck-open write        M2 (r1 after M1's w1)
                                  path, slow pull-up)
transition down                   a cell cannot go from 1 to 0 (stuck-open or slow      M3 (r0 after M2's w0)
                                  pull-down)
inversion coupling, two kinds     a write that takes the aggressor to 1 (rising) or     table below
                                  to 0 (falling) inverts the victim
idempotent coupling, four kinds   the same write sets the victim to 0 or to 1           table below
state coupling, four kinds        while the aggressor holds its state (0 or 1), the     table below
                                  victim takes the forced value and writes to the
                                  victim are blocked
================================= ===================================================== =========================

The element that first detects each coupling in background 0 is:

====================================== =============== ===============
coupling                               aggressor below aggressor above
====================================== =============== ===============
inversion, rising                      M1              M2
inversion, falling                     M2              M3
idempotent, rising sets 0              M4              M2
idempotent, rising sets 1              M1              M3
idempotent, falling sets 0             M2              M4
idempotent, falling sets 1             M5              M3
state, aggressor at 0 forces 0         M2              M2
state, aggressor at 0 forces 1         M1              M1
state, aggressor at 1 forces 0         M2              M2
state, aggressor at 1 forces 1         M1              M3
====================================== =============== ===============

The elements of both tables hold only if the aggressor and the victim hold 0 when M0 of background 0 starts. A cell
that powers up at 1 can move the first detection to M1, because M0 cannot write a victim with a transition-down fault
to 0, and an aggressor above its victim falls in M0 after the victim has been written. The netlist memory test shows
this in its run transition_down_power_up_1.

The macro model of the RTL testbench reads the victim of a state coupling as the forced value while the aggressor
holds its state, and keeps the value last written to the victim. Inside a word the two readings agree, because the
aggressor can leave its state only in a write that also writes the victim. Between words they can differ, and the
table above follows the blocked writes, which the netlist memory test models.

Coupling between cells of different words is covered with background 0, since the up elements M1 and M2 sensitize the
aggressors below a victim and the down elements M3 and M4 those above it. Cells of one word are written together, so
with background 0 two bits of a word always hold equal values. Backgrounds 1 to 6 give every pair of bits in a word
opposite values in at least one run (bit n-1 of their indices differs). They add the bridging faults between bits of a
word (a wired AND or OR shows only when the two bits differ) and the state coupling faults inside a word in which the
victim is forced to the aggressor's own value.

Transition-triggered coupling inside a word is detected only where the M0 write of a background changes the
aggressor to its trigger value but not the victim, and the coupling changes the victim. M1 of that background then
reads the victim wrong. Every other write of the March complements the whole word, so the victim changes in the same
write as the aggressor and takes the written value. The other transition-triggered couplings inside a word escape the
March.

Test access port
----------------

The TAP follows IEEE 1149.1. The instruction register has 4 bits and captures 4'b0001. Unused codes select BYPASS.
Shifting is LSB first. jtag_tdo changes on the falling edge of jtag_tck and is 0 outside Shift-IR and Shift-DR. The
instruction register loads on the falling edge in Update-IR, and it is set to IDCODE on the falling edge in
Test-Logic-Reset and at once by jtag_trst_n.

============= ======== ======== ==================================================================================
instruction   code     DR bits  DR
============= ======== ======== ==================================================================================
IDCODE        4'b0001  32       captures 32'h3C0D0001 (version 3), selected in Test-Logic-Reset
BYPASS        4'b1111  1        captures 0, also every code not listed
MBIST_CTRL    4'b0100  1        captures the start level, which Update-DR sets to the shifted bit
MBIST_STATUS  4'b0101  21       captures the BIST status, layout in the interface specification
============= ======== ======== ==================================================================================

A run starts when the start level rises. The level loads on the falling edge in Update-DR. It is set to 0 at once by
jtag_trst_n and on the falling edge in Test-Logic-Reset, so a run is started by writing 1 to MBIST_CTRL after a 0 or
after a TAP reset.

APB registers
-------------

The APB interface has no wait states and four registers (PDU_ID, CTRL, STATUS, SCRATCH). Their bits, reset values and
access are in the interface specification. CTRL has two control bits, PACK_EN (bit 0, reset 1) and FWD_DIS (bit 1,
reset 0), each taken into the core clock by its own two-flop pdu_sync. PDU_ID reads 0x50445503: its upper three bytes
are 0x504455 and its low byte is the revision of the block, 0x03 for this revision. The revision is also the version
field of IDCODE, bits [31:28], which reads 3. Revision 3 changed only the starvation rule (section Array slots and
ordering) against revision 2.

Scan and test
-------------

The design has full scan with clock gating behind pdu_clock_gate (ICGx1_ASAP7_75t_R), whose test enable is scan_en.
There are eight chains. Chain k starts at scan_in[k], passes a top segment, then segment k of every slice in slice
order, then a second top segment, and ends at scan_out[k]. Each slice has eight segments balanced by placement, and each
segment ends in a lockup latch at its scan output. Once the slice's clock tree is built, its segments are ordered again
by clock leaf: each segment takes whole leaves of one stretch of the slice, from the latest clock arrival to the
earliest, so that a scan input follows a register clocked no earlier than its own. The top adds a lockup latch at the
end of every segment that feeds a slice and at every change of clock domain. The eight chain lengths agree within 5%.
In the RTL the slice's scan_out is tied to 0 and scan_in is unused. The flow inserts and stitches the chains.

The 6 reset synchronizer flops (two per domain) are the only flops off the chains. The library has no scan flop with an
asynchronous reset, so each of the 10 asynchronously reset TAP flops keeps its cell and takes its scan input through a
multiplexer in front of D, selected by scan_en. In shift and capture their reset comes from jtag_trst_n directly,
because test_mode bypasses the synchronizer.

Length decoder count
--------------------

The slice is built with 8 length decoders, one per byte position, and LENGTH_DECODERS = 8 is the only value built.
With 4 decoders each would serve two positions in two cycles. The length results would then be complete one edge later,
the walk table would move from A5 to A6 and every later stage one edge with it, so the fetch at A6 would see the new
marks 11 cycles after the fill, over the 10-cycle limit. The fill port would also accept a line only every other cycle,
which halves the throughput of one line per cycle and breaks the slot schedule in which every acceptance edge owns the
slot 8 edges later.

Bench runs
----------

The self-checking testbench pdu_tb checks the ports against the case files of the reference model (1024 cases in
tests/cases) and against the rules of this specification. A run is chosen with +test=NAME and ends with BENCH PASS or
BENCH FAIL. Further tests can follow in the same run with +then=NAME,NAME, because the sign-off takes at most twelve
runs. The run list uses this to run test_mode before apb, and each FWD_DIS run, each run of the starvation window and
each reset-edge run after the run named with it below.

================= ======================================================================================================
run               checks
================= ======================================================================================================
workload          back-to-back fills with a forwarded fetch every cycle and FWD_DIS at 0, prints FIGURE lines_per_cycle
                  (target 1) and FIGURE fill_to_marks_cycles (limit 10)
random            8,000 edges of fills, fetches and evictions in changing mixes, with PACK_EN changed between them and
                  FWD_DIS changed in mid-traffic, against the model's marks, selectors and spill check bits
ordering          fill, fetch and eviction to one index at every relative edge, forwarding from WR and WR_prev, an
                  eviction at Q-7 under an age-6 forward, fills three edges apart and repeated evictions
starve            fetches of other lines under fills and evictions, the starvation window and the kept slot, and a late
                  reissue: with the L2 kept out at Q+2 to Q+8, a reissue 11 edges after the core saw its retry is
                  served, and one 12 edges after it is starved by back-to-back fills
lines             ordinary, packed and check-error lines, FILL_CHECK_ERROR, pack fit and PACK_EN
refill            a second fill to an index replaces the first (bytes and marks)
backpressure      l2_spill_ready low for many cycles during evictions, credits and one spill per two cycles
reset_core        rst_n alone at its minimum length in mid-traffic, and a transfer in the first cycle after it
reset_apb_tap     apb_presetn and jtag_trst_n alone in mid-traffic, with TCK stopped for one TAP reset, a write pending
                  through the APB reset completing at P4, and IDCODE read as 32'h3C0D0001 after the TAP reset
reset_all         all three resets together from a random start state, a core reset in each cycle of the PACK_EN,
                  FWD_DIS and BIST start transfers, and an APB reset in each cycle of the STATUS transfer. For FWD_DIS,
                  D1 falls at C0 to C6 for each value, and the fetches at R4 and at age 6 of a fill at R4 show CTRL's
                  value. IDCODE reads 32'h3C0D0001 after the resets
bist              a run through the TAP on good macros started with traffic in flight, the March length counted from the
                  last spill of the drain, an ignored second start, APB and TAP resets during the run, Pause-DR and
                  Pause-IR, status by TAP and APB, IDCODE read as 32'h3C0D0001; then eight runs with one faulty macro
                  each (stuck-at, transition, idempotent and state coupling, on byte and mark macros), each checking the
                  first-failure record (macro, address, element, background); a transition-down fault follows a coupling
                  that left its cell at 1, so M1 finds it
apb               every register, reset values (PDU_ID 0x50445503), both CTRL bits, read-only and unmapped addresses,
                  pslverr
test_mode         test_mode set and cleared under all three resets; with it set, each reset port drives its domain with
                  no synchronizer delay (readies after the first clk edge and a fill accepted at the second, apb_pready
                  after the first apb_pclk edge, the TAP out of Test-Logic-Reset at the first TCK edge), also in
                  mid-traffic and during a shift; with scan_en high and no transfer, the eight fetch response lanes and
                  the spill output register load; after the return to func, fills, fetches and evictions; IDCODE read as
                  32'h3C0D0001
fwd_dis           after ordering, with FWD_DIS at 1: a fetch at ages 0 to 9 of a lone fill and one at age 8 after those
                  at ages 6 and 7; ages 6 and 7 with and without an eviction at Q-7 or a fill at Q-6, each after seven
                  counted retries and before one more, so that the starvation window shows that it counted; fills to one
                  index one and three edges apart with a fetch on every edge; prints FIGURE fill_to_marks_cycles_fwd_dis
                  (12). Then fills on every edge and a fetch of one index on every edge, with a fill of that index
                  presented from Q+2 of each starvation window: with the bit at 1 and at 0 both L2 readies are low at
                  Q+2 to Q+8, the fill waits to Q+9 and the fetch at Q+9 is read from the array in slot Q+10, over six
                  windows each; and the bit cleared and set with C1 at Q+3 to Q+5, which leaves the window unchanged
fwd_dis_change    after refill, from a served fetch that clears the counter, FWD_DIS set and cleared eight times under
                  fetches at age 6 or 7 on every edge: a fetch at C1 or earlier takes the old value's row, at C3 or
                  later the new one's, at C2 either row in full; in the RTL runs of the project's bench the
                  synchronizer's first stage keeps its old value at C2 in four of the changes, and the run fails unless
                  each row occurs at C2
fwd_dis_reset     after reset_apb_tap, apb_presetn alone with FWD_DIS at 1 under age-6 fetches on every edge, which
                  start with a served fetch that clears the counter: retries to C1 after P0, forwarding from C3, and
                  CTRL read as 0x1 in the first cycle after the reset
retry_fills       after starve, one fetch reissued at once, 3 or 5 edges after each retry while the L2 fills its index
                  before every reissue (on every edge, or timed so that the reissue finds the index at ages 1 to 5, 1 to
                  7 with FWD_DIS at 1), with FWD_DIS at 0 and at 1: exactly 8 retries, the window opened by the 8th at
                  Q, and the fetch accepted at Q+9 and read from the array
window_fills      after lines, with FWD_DIS at 1 and then at 0, fills on every edge and a fetch of one index on every
                  edge, with a fill of that index offered from Q+3 to Q+8 in turn over 12 windows each: all three
                  readies low at Q+2 to Q+8, the fill accepted at Q+9, and the fetch at Q+9 read from the array in slot
                  Q+10
window_change     after backpressure, the traffic of window_fills with CTRL written to set and to clear FWD_DIS, C1
                  falling in turn at Q+1 or Q+2, Q+3 or Q+4, Q+5 or Q+6, Q+7 or Q+8, and Q+9 of a window: the readies
                  and the kept slot as with the bit held
reset_core_window after reset_core, rst_n alone in mid-count (three retries after a kept slot) and from Q+5 of a window,
                  under fills and fetches of one index on every edge: a fill and a fetch accepted at R4, the fetch
                  served, which clears the counter by itself, and the next window opened by the 8th retry at R4+8
reset_apb_window  after reset_all, apb_presetn alone with FWD_DIS at 1 under the traffic of reset_core_window, with C1
                  at Q+12 and at Q+4 of a window: the counter and the window carry on, so the windows stay 17 edges
                  apart, and CTRL and PDU_ID (0x50445503) read in the first cycle after the reset
reset_ready       after reset_core_window, a fill and a fetch offered at every edge with rst_n falling at 0.25, 0.5 and
                  0.85 of a period after an edge: no ready high at D1, and the fill and fetch offered at D1 accepted at
                  R4, the fetch served; then a read of SCRATCH and a write of 3 to CTRL, each with its access phase at
                  P0, complete at P4 with the read as loaded at P3 and CTRL reading 3 afterwards
reset_count       after reset_ready, rst_n alone with the counter at 7 and then at 3 and no fetch served since: fills of
                  one index on every edge from R4 and fetches of it on every edge from R4+1, each finding the index at
                  age 1, so that no fetch is served before the window: the fetches at R4+1 to R4+8 retried, every
                  ready high to R4+9 and the window opened by the 8th retry at R4+8, which shows that the reset itself
                  restarts the counter
tap_update        after fwd_dis_reset, a DR scan of MBIST_CTRL writing 1 with TCK stopped at 0 after its falling edge in
                  Update-DR: the readies are low from c1+4, and MBIST_CTRL captures 1 once TCK runs again
bist_reset        after bist, a run with a failing macro (13, address 165) and then rst_n, with a Capture-DR of
                  MBIST_STATUS at the first TCK edge after D1: done with that run's fail bit and record, and 0 once the
                  synchronizers follow the reset. Then a run whose first failing compare is its last read (macro 15,
                  address 255), captured at the second TCK edge after D1. STATUS is read back to back throughout, and
                  no read shows BIST_FAIL without BIST_DONE
================= ======================================================================================================

With scan_en high the RTL loads each gated register from its functional input, while a netlist with stitched chains
loads every flop from its chain. The test_mode run therefore checks only that the held outputs change, and judges no
other core output from the first edge with scan_en high until a core reset. The values that shift loads are checked
by the scan shift simulation of the netlists.

Protocol models
---------------

The slot protocol of the section Array slots and ordering is model-checked in Murphi, in two models. ``make model``
runs both, and ``make model-counterexamples`` checks that every counterexample below still fails on its changed model.

pdu_messages follows one index between the L2, the block and the core, with no clock. Each acceptance is one step, the
order of the steps defines which request was accepted before another, and fills carry versions. Every receiver reports
an error on a message that its state does not expect. The model checks that a fetch or spill carries the last fill
accepted before it, that spills leave in eviction order, that the spill FIFO is never written while full and that the
credits match the evictions held. It also checks for deadlock and that every state can still finish its run.

pdu_pipeline steps one clk edge per rule with the slot, write register, forwarding, read register, starvation, ready and
credit rules of this specification, and with a core that presents a retried fetch again within 5 edges. It takes the
synchronized FWD_DIS as an input that may change at any edge, and a fetch uses the value loaded at its acceptance edge
for its whole outcome. So one run covers the bit held at 0, held at 1 and every change between. Besides the line checks,
it checks that a fetch reads only a free slot, that RR is never loaded by a read and a forward at one edge, that a fetch
that took FWD_DIS = 1 is never forwarded (array_fwd stays 0 for it) and that the two L2 readies are never high together.
It also checks two liveness properties. The first fetch after a starvation window is read from the array in the kept
slot, whatever the L2 offers and with either value of the bit, at the opening retry and at that fetch. A fetch also
gets no more retries than the starvation limit before it is served. The model counts these retries from the responses
that the core sees, every retry included, and not from the arbiter's counter, so a retry that the arbiter fails to
count breaks the bound. The bound never restarts while the fetch waits.

The figures are from one ``make model`` of revision 3's rule with MODEL_THREADS=4 on the 15-core development machine at
a load of about 7.

============ ============================================ ============ ========== =========== ======= ========
model        size                                         FWD_DIS      states     rules fired time    result
============ ============================================ ============ ========== =========== ======= ========
pdu_messages 4 fills (versions) and 5 evictions a run, 2  not modelled 1,538,700  6,772,741   31 s    no error
             fills in flight, 4 credits, 2 fetches
             outstanding
pdu_pipeline retry limit 4, 2 credits, 2 fills of the     0 or 1, free 3,216,758  26,124,820  82 s    no error
             fetched index in flight, 1 fetch in flight,  at any edge
             no spill output register
============ ============================================ ============ ========== =========== ======= ========

At full size the pipeline model did not finish within five minutes, so it runs cut down. It leaves out the eighth retry
itself, a third and fourth eviction in flight, three or more fills of the fetched index within 8 edges, back-to-back
fetches sharing RR and the response register, and l2_spill_ready with the spill output register. The starve,
retry_fills, backpressure, ordering and workload runs check these in directed sequences only, so the bound at the full
limit of 8 is not checked against every sequence that the L2 can offer. With one fetch in flight the model cannot show
another fetch of the core taking the kept slot, which is why the bound on retries is stated for a fetch that is the only
one outstanding. Nothing more was cut for FWD_DIS or for the L2 readies in its window, because the pipeline model with
the bit free finishes within the five minutes. Neither model covers resets, BIST, the valid table, the fill kinds,
PACK_EN or the FWD_DIS synchronizer, and only the pipeline model has the forwarding ages, the read register and FWD_DIS.

These points were decided for the models, and the rules above agree with each:

- A fetch with its youngest matching fill at age 6 gets a retry when an eviction owns slot Q+1. The alternative, a
  separate read register for the spill path, was not taken.
- The core samples a retry at Q+4, so within 5 edges means a fetch presented at Q+5 to Q+9.
- A retry for a line that is not final counts toward starvation, as every retry does, and only a served fetch clears
  the counter.
- The counter loads 0 at Q+1, the edge after the eighth consecutive retry at Q, and the readies load low at that edge.
- A fill accepted at the fetch's own edge is younger than the fetch.
- An eviction never needs forwarding, because every older fill has written by E+8. The models check this through the
  data instead of assuming it.
- A younger fill may become final before an older eviction has read, as the edge timing allows.
- The bound counts every retry that the core sees, and the arbiter's counter every retry that it decides, so the
  bound reaches the limit exactly when the window opens and the kept slot must serve the fetch.
- The window keeps the L2 out with either value of FWD_DIS, so no value of the bit is held for it, and a fetch at Q+9
  is read in the kept slot whatever value it takes, because the window leaves no L2 acceptance at Q+2 to Q+8.

read_register_shared was found against the specification as first written, and it gave the age-6 rule.
kept_slot_lost_with_fwd_dis_0 was found against revision 2's first text and was listed as a known case of revision 2. It
now puts revision 2's window back into the model of revision 3, and revision_2_retry_rule puts back revision 2's whole
rule (only losses counted, and the L2 kept out only of a window whose opening loss took FWD_DIS = 1). The first fails
the kept-slot check (fetch after a starvation window missed the kept slot) and the second the bound (fetch retried past
the starvation limit), and ``make model`` shows that revision 3's rule passes the same checks. Each of the others comes
from changing one rule of a model, to show that the check fails. Each counterexample is a case in the bench run named
beside it.

============================= ============================================================================ ============
counterexample                failing sequence                                                             bench run
============================= ============================================================================ ============
read_register_shared          eviction at E, fill of X at E+1, fetch of X at E+7 forwarded from WR, while  ordering
                              the eviction's read in slot E+8 also loads RR at E+9
no_wr_prev                    fills of X at E and of Y at E+1, fetch of X at E+7 from WR, which holds Y's  ordering
                              line by then
reissue_after_6_edges         after the last counted retry at Q the core presents at Q+10, and a fill of X starve
                              accepted at Q+9, after the window, makes it a retry
window_ends_at_q8             fetch_ready high at Q+8, so the fetch reads slot Q+9, which belongs to the   starve
                              fill accepted at Q+1
eviction_losses_uncounted     losses to eviction slots not counted, so a fetch gets more retries than the  starve
                              limit before a window opens
credit_counted_late           a third eviction accepted with both credits taken                            backpressure
eviction_reads_at_acceptance  the eviction reads at acceptance, so an eviction of X accepted before the    ordering
                              slot of an older fill of X spills the line before that fill
fill_overtakes_eviction       eviction of X at E and fill of X at E+1, the fill writes first and the spill ordering
                              carries the new line
oldest_match_decides          two fills of X in flight, the fetch answered from the older one              ordering
fifo_shorter_than_credits     a 3-entry FIFO behind 4 credits with the spill register held                 backpressure
spill_waits_for_full_fifo     the spill register loads only from a full FIFO, so a lone eviction never     backpressure
                              leaves
age_7_forwarded_with_fwd_dis  the age-7 row keeps its forward with FWD_DIS at 1, so a fill of X at E and a fwd_dis
                              fetch of X at E+7 with the bit set load RR from WR at E+9
fwd_dis_window_opens_l2       the L2 readies high from Q+3 after the last counted retry with FWD_DIS at 1, fwd_dis
                              a fill of X at Q+8 is accepted, and the fetch of X at Q+9 with the bit at 1
                              gets a retry (age 1), so slot Q+10 passes unused
kept_slot_lost_with_fwd_dis_0 revision 2's window: last counted retry at Q with FWD_DIS at 0, the L2       fwd_dis
                              readies low only at Q+2, a fill of X at Q+8 is accepted, and the fetch of X
                              at Q+9 gets a retry (age 1), so slot Q+10 passes unused
revision_2_retry_rule         revision 2's rule with a limit of 2: fill of X at E, fetch of X at E+4 (age  retry_fills
                              4), fills of X at E+6 and E+8, fetches at E+9 (age 1) and at E+14 with
                              FWD_DIS at 1 (age 6), so three retries with the counter still at 0
============================= ============================================================================ ============
