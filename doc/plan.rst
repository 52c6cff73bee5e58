=====================================
Mariner-RXFEC receive FEC decoder
=====================================

Mariner-RXFEC is the receive side of our 7% enhanced FEC for OTU2. It takes the
deserialized line as 128-bit words on the rx word clock, finds the OTU2 frame,
descrambles it, corrects it with a staircase code and sends the corrected
frames to the OTN deframer on the core clock. It is one flat block, ``rxfec``,
in IHP SG13G2 at 100 MHz, with twelve 1024x64 single-port SRAMs and four
512x32 two-port SRAMs.

This document is the specification. The ports and registers are specified in
the interface specification, and the review findings with their tests are kept
in the design review.

Code
====

Galois field and component code
-------------------------------

All arithmetic is in GF(2^10) with the primitive polynomial
x^10 + x^3 + 1. We write alpha for its root, so alpha^1023 = 1. A field element
is a 10-bit vector whose bit i is the coefficient of alpha^i.

The component code is the narrow-sense binary BCH code of length 1023 with
designed distance 7, shortened to 1019 bits and extended by an overall parity
bit to 1020 bits. Its generator polynomial is the product of the minimal
polynomials of alpha, alpha^3 and alpha^5 (degree 30). A codeword carries 989
information bits and 31 check bits. It corrects three errors and detects four.

The 1020 bits of a codeword are numbered by their index j (0 to 1019). Bit j
with j up to 1018 is the coefficient of x^(1018 - j), so bit 0 is sent first
and has the highest degree. Bit 1019 is the overall parity bit, which makes the
sum of all 1020 bits even.

Syndromes
---------

The syndrome of a received word c is 31 bits wide.

===========  ======  ============================================
Field        Bits    Value
===========  ======  ============================================
S1           9:0     sum of c_j alpha^(1018 - j), j = 0 to 1018
S3           19:10   sum of c_j alpha^(3(1018 - j))
S5           29:20   sum of c_j alpha^(5(1018 - j))
P            30      sum of all c_j, j = 0 to 1019
===========  ======  ============================================

A codeword has an all-zero syndrome. Because the syndrome is linear, the
contribution of every bit can be added (exclusive OR) into the syndrome in any
order. The syndrome memories rely on this: every update is an exclusive OR.

Decoding one codeword
---------------------

A decoder turns a nonzero syndrome into at most three bit indices to flip, or
declares the word uncorrectable. With D = S1^3 + S3:

* S1 = S3 = S5 = 0: no error among bits 0 to 1018.
* S1 = S3 = 0 and S5 nonzero: a failure.
* D = 0 and S1 nonzero: one error at X = S1, which must also satisfy
  S5 = S1^5.
* D nonzero: the error locator is
  sigma(x) = 1 + S1 x + sigma2 x^2 + sigma3 x^3 with
  sigma2 = (S1^2 S3 + S5) / D and sigma3 = D + S1 sigma2. Its roots give two
  or three error locations X = alpha^(1018 - j).

The located errors are accepted only if they are distinct, their number equals
the degree of the locator, and every index j lies in 0 to 1018 (a location at a
degree of 1019 to 1022 lies in the shortened part and is a failure). Let n be
the number of located errors. If n and P have the same parity, the n flips are
the result. Otherwise bit 1019 is also in error: the result is n + 1 flips when
n is at most 2, and a failure when n is 3 (four errors detected). A failure
flips nothing.

The reference model finds the roots by trying all 1019 locations. The hardware
solves the locator algebraically.

Decoder pipeline
----------------

Each decoder (``rxfec_decoder``) takes one syndrome a cycle and gives its
result four cycles later (``DECODER_LATENCY`` in ``rxfec_pkg``). It never
stalls. Only the valid bits are reset, and the data registers run free.

We solve the locator algebraically. With D = S1^3 + S3 and E = S1^5 + S5, the
reciprocal locator z^3 + S1 z^2 + sigma2 z + sigma3 has the error locations as
its roots. Substituting z = y + S1 gives y^3 + (E/D) y + D = 0, and scaling
y = s w with s^2 = E/D gives w^3 + w + c = 0 with c^2 = D^5 / E^3. A root
table indexed by log c holds the roots w, and the locations are
z = S1 + s w. When E is zero the cubic is y^3 = D, so s is a cube root of D
and w runs over the cube roots of unity.

The two-error case needs no path of its own. When sigma3 is zero the cubic
has the root z = 0, which is not a location, so the locator has degree 2
exactly when one of the three roots is zero. The decoder therefore asks for
three distinct roots and keeps the nonzero ones. D = 0 leaves a single error
at S1 (or none when S1 = 0), which is accepted only with E = 0.

Logarithms are never looked up in a 1024-entry table. An exponent L is carried
as L mod 31 and L mod 33, and ``rxfec_gf_log`` finds both residues over the
subfield GF(2^5). For x = a + b beta with a and b in the subfield, the norm
x^33 = a^2 + ab + lambda b^2 lies in the subfield and gives L mod 31, and the
ratio a / b gives L mod 33. Halving an exponent is a multiplication by 16 mod
31 and by 17 mod 33. For example a single error at index j = 0 has
X = alpha^1018, with residues 26 and 28, and the index is 1018 - L = 0.

=====  ================================================  ============
Stage  Computes                                          Worst delay
=====  ================================================  ============
1      S1^3, S1^5, D, E and the residues of log D and    3.3 ns
       log E
2      log s and log c in residues, s from two power     4.9 ns
       tables, two roots w0 and w1 from the root table
       (1 and alpha^341 when E = 0)
3      z = S1 + s w for w0, w1 and w0 + w1, and the      6.4 ns
       residues of the three logs
4      indices j = 1018 - log z, range check, sorting,   5.1 ns
       parity bit rule and the result registers
=====  ================================================  ============

The delays are data arrival times from yosys and abc with buffering, timed by
OpenSTA at the slow corner (1.08 V, 125 C) with a 5% derate and no wires,
against 9.5 ns available after the 0.3 ns uncertainty and the setup time.
Stage 1 includes 0.45 ns for the syndrome capture flip-flop ahead of it.
Without buffering (the synthesis flow's mapping) stage 2 shows 8.3 ns, most of
it one unbuffered net that fans out into the root table, which placement
repairs. One decoder is about 6,600 cells, 250 of them flip-flops, and each
log unit is about 400.

The result fails when the cubic has no three distinct roots (an empty root
table entry, or log D not a multiple of 3 when E = 0), when a location lies at
a degree of 1019 to 1022, or when three located errors disagree with P.

All tables are built at elaboration by constant functions in ``rxfec_pkg``:

===========================  =======  =====  =====================================
Table                        Entries  Bits   Index
===========================  =======  =====  =====================================
cubic roots {w1, w0}         2048     20     {log c mod 33, log c mod 31}
subfield log                 32       5      norm, in subfield coordinates
subfield inverse             32       5      b, in subfield coordinates
ratio log                    32       6      a / b, in subfield coordinates
powers of alpha              31, 33   10     exponent mod 31, mod 33
index addends                31, 33   10     log z mod 31, mod 33
residue factors, cube root   31, 33   5, 6   residue, ten tables
===========================  =======  =====  =====================================

Only 170 of the 2048 root table entries are nonzero. The three subfield tables
are repeated in each of the five log units.

Staircase
---------

A block is a 510 x 510 array of bits. Row r of a block holds information bits in
columns 0 to 478 and the 31 check bits of one codeword in columns 479 to 509
(column 479 is the coefficient of x^29, column 508 that of x^0, and column 509
the overall parity).

Codeword r of block i (r = 0 to 509) is column r of block i-1 (rows 0 to 509,
indices j = 0 to 509) followed by row r of block i (columns 0 to 509, indices
j = 510 to 1019). Every bit therefore lies in exactly two codewords: its row's
codeword in its own block's set, and its column's codeword in the next block's
set. We call the 510 codewords of block i "set i".

A bit of block i at row a and column b contributes

* to codeword a of set i at index j = 510 + b, and
* to codeword b of set i+1 at index j = a.

The transmit block encodes block i row by row after block i-1 is complete. The
block before the first one that it sends is all zero.

Fill
----

The four information bits at row 509, columns 475 to 478 are fixed at zero and
are not carried (see Bit order). The receiver inserts them as zero and never
flips them.

Frame, block and bit order
==========================

OTU2 frame
----------

An OTU2 frame is 4 rows of 4080 bytes. On the 128-bit word interface a row is
255 words: word 0 holds the overhead columns 1 to 16, words 1 to 238 the OPU
payload (columns 17 to 3824) and words 239 to 254 the FEC area (columns 3825 to
4080). A frame is 1020 words: 4 overhead words, 952 payload words and 64 FEC
area words. The first byte of a word (lowest column) is in bits 127:120 and the
first bit on the line is bit 127.

Two frames make one block period: 2040 words, of which 8 are overhead, 1904
payload (243,712 bits) and 128 FEC area (16,384 bits). At the line rate of
10.709 Gb/s a block period is 24.38 us, which is 2,438 cycles of the core clock.

Block alignment
---------------

The frame whose MFAS byte (row 1, column 7) has its least significant bit at
zero is the first frame of a block (frame A), and the next frame is frame B.
This is agreed with the transmit block. After frame lock the window starts only
at a frame A, so the receiver never pairs the second frame of one block with
the first frame of the next.

Scrambling
----------

The transmit block inserts the FEC area and then scrambles the frame as every
OTU2 transmitter does: the frame-synchronous scrambler with polynomial
1 + x + x^3 + x^12 + x^16, reset to all ones at the most significant bit of the
byte after the last FAS byte (row 1, column 7), runs over the whole frame
except the six FAS bytes. The receiver descrambles after bit alignment and
before the gearbox. The stream on the east edge is descrambled.

Tile grid
---------

A block is stored as a 512 x 512 grid of 16 x 16-bit tiles (32 row strips t and
32 column strips s). Block row a is grid row a (0 to 509), and block column b is
grid column b + 1 (1 to 510). Grid column 0, grid column 511 and grid rows 510
and 511 are padding. The 31 check columns are grid columns 480 to 510, which
fill column strips 30 and 31 exactly, so strips 0 to 29 hold only information
bits.

A tile is split into two halves of 8 rows (half 0 is rows 0 to 7 of the tile).
Within a half, the grid bits are ordered row by row and, within a row, by
increasing column. A half tile carries 128 grid bits less its padding:

=============================  ==================  ==============
Half tile                      Carried columns     Carried rows
=============================  ==================  ==============
column strip 0 or 31           15                  8 (6 in t=31 half 1)
column strips 1 to 30          16                  8 (6 in t=31 half 1)
=============================  ==================  ==============

Two sequences
-------------

The carried bits of a block form two sequences, each in tile order (row strip
t = 0 to 31 outer, column strip inner, half 0 before half 1, then the order
within the half).

* The information sequence covers column strips 0 to 29: 244,290 bits.
* The check sequence covers column strips 30 and 31: 15,810 bits.

The OPU payload of a block period carries the first 243,712 bits of the
information sequence, in word order, bit 127 of each word first. The FEC area
carries the check sequence (15,810 bits) followed by the next 574 bits of the
information sequence. The last 4 bits of the information sequence are the fill
bits, which are not carried. The check sequence ends in the fifth-last FEC word
of frame B, after the last payload word of the period, so the receiver simply
continues the information sequence with the tail of the FEC area.

Every check bit therefore lies in the FEC area, and the input writes whole
tiles: a tile of strips 0 to 29 is complete when the information sequence has
passed it, and a check tile when the check sequence has.

Memories
========

Data banks
----------

Three banks of four RM_IHPSG13_1P_1024x64 macros hold the window's blocks. A
bank word is one tile (256 bits) at address 32 t + s. Macro k of a bank holds
tile rows 4k to 4k+3 (bit 16 m + c of macro k is tile row 4k + m, tile column
c). The input writes a tile in two beats of 128 bits (macros 0 and 1, then
macros 2 and 3). Reads are 256 bits wide.

The eight overhead words of a block period are stored in the padding rows of
row strip 31. Grid rows 510 and 511 of tile (31, s) are bits 32 to 63 of macro 3
at address 992 + s. Overhead word w (0 to 7, in arrival order) is split into
four 32-bit pieces, piece k in the tile at s = 4 w + k, bits 127 - 32 k down to
96 - 32 k of the word going to bits 63 down to 32 of the macro word.

In each block period the banks have three roles, which rotate at the period
boundary. While block i+1 is received:

=========  =====================================  ================================
Role       Holds                                  Accesses
=========  =====================================  ================================
in/out     block i-2 read out, block i+1 written   tile reads, tile writes,
           over it, tile by tile                   overhead reads and writes
newest     block i                                column pass, corrections
older      block i-1                               corrections
=========  =====================================  ================================

A block is written in one period, iterated in the next two and read out in the
third. The read-out of a tile always comes before the write that replaces it.

Syndrome memories
-----------------

Four RM_IHPSG13_2P_512x32 macros hold one set each. Word r (0 to 509) is the
syndrome of codeword r in bits 30:0, and bit 31 is the codeword's decided state
(set by a decoder's own write-back, cleared by any later update of the word).
While block i+1 is received:

=======  ==================================  =====================================
Role     Set                                 Written by
=======  ==================================  =====================================
out      i-1 (columns of block i-2, rows     own results, crossings from set i
         of block i-1)
in       i (columns of block i-1, rows of    own results, crossings from set i-1
         block i)
build    i+1 (columns of block i, rows of    row syndromes of block i+1 from the
         block i+1)                          stream, column syndromes of block i
                                             from the column pass, crossings
                                             from flips in block i
clear    i+2                                 zeroed for the next period
=======  ==================================  =====================================

After a reset and at every new lock, all four memories are zeroed in parallel
(512 cycles) before the first block is written.

Window schedule
===============

Decoding
--------

Each iteration decodes the 510 codewords of the out set and the 510 codewords
of the in set. Decoder 0 walks the out set and decoder 1 the in set, each
reading one word a cycle on port A of its memory. A zero syndrome is read but
not decoded. The scheduler starts four iterations in each block period and
stops at the period end, so a shortage of cycles costs iterations, never data.
The number of iterations completed in the last period is kept in a register.

Results
-------

A decoder result is a list of up to three flips in its codeword. For each flip
the retire stage finds the bit's block, row and column, the crossing codeword
that holds the same bit, and that codeword's syndrome contribution. A result
commits as a whole: the flips go to the banks, the crossing syndromes are
updated by exclusive OR, and the codeword's own word is written with the
syndrome of the flips that did not commit (zero when all committed) and its
decided bit set.

A result is dropped (nothing commits) when

* its codeword's syndrome was changed by a crossing update that committed
  between the result's issue read and its own commit,
* a flip lands on a padding position or a fill bit,
* a flip lands in block i-2 (the block being read out, or the first block
  after lock) and that block's own set ended its last decoding period with
  every syndrome zero, or
* decoder 1 retires a flip of the same bit as decoder 0 in the same cycle
  (codeword k of the out set and codeword k of the in set share bit (k, k) of
  block i-1). The out-set result commits and the in-set result is dropped.

A flip into block i-2 otherwise does not commit, but the rest of its result
does, and the codeword keeps the syndrome of that flip. Without this, a block
whose predecessor holds errors could not be repaired, because nearly every
column codeword of the first block after lock also touches a block that was
never received.

A flip that lands in a codeword whose decided bit is set and whose syndrome is
zero (after forwarding of own write-backs still in flight) is counted in the
decided-flip counter. The retire stage reads all crossing words before it
writes any, so the count and the commit see the same state.

Column pass
-----------

The column pass reads the newest bank column strip by column strip, row strip
0 to 31 within a strip, and adds the 16 column syndromes of the strip into the
build set. A correction to the newest block updates its crossing syndrome in
the build set only when its tile has already been read by the pass.

Before the pass starts a strip, new flips into that strip are held and the
flips into it that are already retired or waiting in a write buffer are
written to the bank. The held flips are released, with their crossing
updates into the build set, after the strip has been read. This way the pass
never reads a tile whose pending correction it would then miss.

Start-up and loss of signal
---------------------------

After lock, the window starts at the next frame A after the memories are
zeroed. The window fills over three periods. The first block after lock is
never flipped, and its frames are read out like any other.

``rx_valid`` low for 256 consecutive rx word clock cycles, or loss of frame
lock, is a loss of signal. A core clock timer of 2,438 cycles then takes over
the period boundaries. The incomplete block is discarded, the complete blocks
in the window are decoded and read out with the flush bit set in their frame
status, and the decoders then stop. The next lock starts with an empty window.

Design input BER
================

We find the design input BER with the reference model. Random errors are put
on the scrambled line bits of a stream of encoded blocks, the receiver locks in
mid-stream, so the second block of the stream is the first block after lock,
and we count the blocks that are read out with any wrong bit. The measured
blocks are the 20 blocks after the window has filled (blocks 3 to 22 after
lock), for each of the seeds 1, 2 and 3. The run goes through the whole path:
framing, scrambler, gearbox, and the window with four iterations a period and
12 steps from a decoder's read to its commit. We ran every 2.5e-4 from 1e-3 to
5e-3, and the table shows a selection.

==========  ==============  ========  ===========  ===========  ===========
Input BER   Blocks with     Wrong     Fresh set    Newest bank  Older bank
            errors (of 60)  bits      corrected    flips a      flips a
                                      in           period,      period,
                                      iteration 1  mean / max   mean / max
==========  ==============  ========  ===========  ===========  ===========
1.00e-3     0               0         99%          258 / 310    5 / 24
1.25e-3     1               3         99%          321 / 377    9 / 37
1.50e-3     2               4         98%          377 / 423    19 / 54
2.00e-3     6               9         95%          478 / 539    51 / 82
2.50e-3     25              47        91%          565 / 638    108 / 196
3.00e-3     48              193       86%          626 / 684    200 / 406
3.50e-3     58              1,019     78%          650 / 723    356 / 754
4.00e-3     60              7,822     64%          570 / 707    621 / 796
4.50e-3     60              38,181    45%          339 / 431    661 / 860
5.00e-3     60              59,679    34%          241 / 295    538 / 652
==========  ==============  ========  ===========  ===========  ===========

"Fresh set corrected in iteration 1" is the share of the in set's nonzero
codewords, in the set's first period, whose result commits in the first
iteration. The newest bank holds block i and the older bank block i-1.

The design input BER is 1.0e-3, the highest BER at which every measured block
is clean. This is well below the 3e-3 to 4.5e-3 that the architecture expected.
At 1.0e-3, 99% of a fresh set corrects in iteration 1, the newest bank takes
258 flips a period on average (310 at most), the older bank 5 (24 at most), and
iteration 1 commits at most 311 flips. Because the correction path must keep up
at any BER, note that the load peaks near 4e-3 at about 1,190 flips a period
over both banks on average and up to 866 flips in iteration 1 alone.

Two things limit the window. First, the columns of block i-1 are decoded only
while their set is the in set, in one period of four iterations, before the
block is frozen for read-out. Above about 2e-3 a block often keeps errors whose
row and column codewords both still hold four or more errors at that point.
Second, below that an error floor is left by miscorrections. A column codeword
with five or more errors miscorrects into a clean row, the row decoder repairs
the bit, and the column decoder repeats the miscorrection in the next
iteration. Because both decoders walk their sets in lockstep, the one with the
higher index acts last, and when that is the column codeword the wrong bit is
read out. A longer run of 200 blocks (seeds 4 to 13) found 2 blocks with one
wrong bit at 7.5e-4 and 4 blocks at 1.0e-3, all of them such miscorrections.
The 1.0e-3 figure is therefore the edge of the workload we ran, and blocks
with isolated wrong bits remain possible below it.

With the reject rule of the first ECO (a result is dropped when one of its
flips lands in a codeword decided with a zero syndrome) the floor gets worse,
not better: 3 of 60 blocks keep errors at 1.0e-3. When the miscorrecting column
codeword commits first, it is itself decided with a zero syndrome, and the row
decoder's repair is the result that is rejected.

Clocks and resets
=================

=============  ========  =============================================
Clock          Period    Use
=============  ========  =============================================
``clk_core``   10 ns     core logic
``clk_rx``     11.95 ns  FIFO write side only, asynchronous to the core
``clk_axi``    20 ns     register interface, divided from ``clk_core``
                         outside the block with rising edges aligned
=============  ========  =============================================

The three resets are active low, asserted asynchronously and released through
a two-stage synchronizer in their own domain. Each reset's minimum length is 8
cycles of its own clock. Either of ``rst_rx_n`` and ``rst_core_n`` clears both
FIFO pointers, and the FIFO takes no word until both are released. The
interface specification gives what each reset alone does at the ports.

Modes
=====

The functional mode is ``func``. In the scan shift mode ``shift`` all three
clock ports run at 25 MHz with ``scan_en`` and ``test_mode`` high, on 16 scan
chains that never mix clock domains. Every clock gate is an instance of
``rxfec_clock_gate`` with its test enable driven by ``scan_en | test_mode``.
