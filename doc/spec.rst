Conduit-PDU specification
=========================

Conduit-PDU is the instruction predecode and spill unit of one x86 core. It takes 64-byte lines from the L2, finds the
instruction boundaries and branches of each line in 64-bit mode, stores the bytes with four mark bits per byte and serves
them to instruction fetch with branch selectors. When the L2 evicts a line, the unit packs its marks into the line's
check bits, so that the next fill of that line skips predecode. The block is built in ASAP7 for a core clock of
1.06 GHz (943.4 ps) at the SS corner (0.63 V, 100 C) with 5% OCV.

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
included. The prefix bytes are the legacy prefixes F0, F2, F3, 2E, 36, 3E, 26, 64, 65, 66, 67 and the REX bytes 40 to 4F.
Three flags are taken from them:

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
