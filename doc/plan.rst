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
as L mod 31 and L mod 33, and ``rxfec_gf_log`` reduces an element to two
subfield values. For x = a + b beta with a and b in the subfield GF(2^5), the
norm x^33 = a^2 + ab + lambda b^2 lies in the subfield, and its subfield log is
L mod 31. The ratio a / b gives L mod 33, and a subfield element (b = 0) has
L mod 33 = 0. The 32-entry tables that turn the norm and the ratio into
residues are in the decoder, merged with the next use of the residue where
there is one: the constant factors of log E in stage 1 and the position tables
of stage 4. Halving an
exponent is a multiplication by 16 mod 31 and by 17 mod 33. For example a
single error at index j = 0 has X = alpha^1018, with residues 26 and 28, and
the index is 1018 - L = 0.

The root table is indexed by log c / 18 mod 31 and log c / 19 mod 33, and the
power tables by log s / 15 mod 31 and log s / 16 mod 33. These are the factors
of log D in log c and log s, so log D is a plain operand of both adders, and
stage 1 needs no table for it beyond the log. Stage 1 registers log D twice.
One register feeds only the adders of the root table index, and the other
feeds the scale adders and the tables of the E = 0 case, so each drives about
half the loads.

From stage 2 on, field elements are held in the subfield coordinates {b, a}.
A product is then three GF(2^5) products (Karatsuba) and beta^2 = beta + lambda,
and the log units of stage 3 need no change of basis.

=====  ================================================  ============
Stage  Computes                                          Worst delay
=====  ================================================  ============
1      S1^3 + S3 and S1^5 + S5 in coordinates, their     6.3 ns
       norms and ratios, the residues of log D and
       those of log E scaled for each adder of stage 2
2      log s and log c by residue addition, s from two   9.7 ns
       power tables, two roots w0 and w1 from the root
       table (1 and alpha^341 when E = 0)
3      z = S1 + s w for w0, w1 and w0 + w1, and the      5.9 ns
       norms and ratios of the three locations
4      indices j = 1018 - log z, range check, sorting,   5.9 ns
       parity bit rule and the result registers
=====  ================================================  ============

The delays are data arrival times of ``rxfec_decoder`` synthesized alone by the
synthesis flow, timed by OpenSTA at the slow corner (1.08 V, 125 C) with a 5%
derate and no wires, against 9.5 ns available after the 0.3 ns uncertainty and
the setup time. Stage 1 includes 0.45 ns for the syndrome capture flip-flop
ahead of it. The flow's mapping does not buffer, and the root table's index
bits drive about 100 loads each, so most of stage 2's 9.7 ns is those nets,
which placement buffers. The scale register of stage 2 sees 5.8 ns. One
decoder is about 5,800 cells, 240 of them flip-flops, and each log unit is
about 220.

The result fails when the cubic has no three distinct roots (an empty root
table entry, or log D not a multiple of 3 when E = 0), when a location lies at
a degree of 1019 to 1022, or when three located errors disagree with P.

All tables are built at elaboration by constant functions in ``rxfec_pkg``.
The decoder merges the tables that scale log E and the index addends with the
subfield log or ratio log table that gives their residue, so the tables it
uses are these:

===========================  =======  =====  ========================================
Table                        Entries  Bits   Index
===========================  =======  =====  ========================================
cubic roots {w1, w0}         2048     20     {log c / 19 mod 33, log c / 18 mod 31}
subfield inverse             32       5      b, in subfield coordinates
powers of alpha              31, 33   10     log s / 15 mod 31, log s / 16 mod 33
log D, scaled log E          32, 33   5, 6   norm or ratio, six tables
cube root of D               31, 33   5, 6   log D mod 31, mod 33
index addends                32, 33   10     norm or ratio of z
===========================  =======  =====  ========================================

Only 170 of the 2048 root table entries are nonzero. The roots and the powers
are held in subfield coordinates, and the subfield inverse is repeated in each
of the five log units.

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

The MFAS counts up by one every frame, so once the frame is locked the receiver
knows the alternation and no longer reads it from each frame. It is found at
lock from two consecutive frames, the candidate and the frame that confirms its
FAS. Their MFAS bits 0 must differ, and the second frame's bit then tells
whether it is a frame A or a frame B. From there on frame A and frame B
alternate, whatever the MFAS bytes carry. An MFAS with a line error is passed
to the east edge as received and moves no block boundary.

When the two bits at lock are equal, one of the two MFAS bytes is wrong, and
we cannot tell which. The framer then drops the candidate and searches again
from the next FAS, which delays the lock by two frames and the window start by
one block. For example, with an error in the MFAS of frame 1 and the candidate
at frame 0, the search takes frame 2 as the candidate and locks at frame 3. A
wrong alternation would need both bits wrong, which happens at about one lock
in a million at the design input BER.

In frame, a frame whose MFAS bit 0 contradicts the alternation counts as an
errored frame of the frame lock (section Framer). Single errors are thus
absorbed, while a lasting disagreement, such as a wrong alternation taken at
lock, loses the lock after five frames, and the next lock finds the
alternation again.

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
bank word is one tile (256 bits) at address 32 t + s. Each macro holds four
tile rows of the tile, one in each 16-bit slot (bit 16 m + c of a macro is
slot m, tile column c):

=====  =======================
Macro  Tile rows, slots 0 to 3
=====  =======================
0      0, 2, 4, 6
1      1, 3, 5, 7
2      8, 10, 12, 13
3      9, 11, 14, 15
=====  =======================

Rows 0 to 11 alternate between the two macros of their pair, so the flips of
consecutive codewords, which walk the rows, mostly reach two macros rather
than one (see Flip write-back). Rows 14 and 15 hold the overhead and keep
slots 2 and 3 of macro 3, and rows 12 and 13 fill those of macro 2. The input
writes a tile in two beats of 128 bits (macros 0 and 1, then macros 2 and 3).
Reads are 256 bits wide.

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

After a reset, and at every lock but the first after a reset, all four
memories are zeroed in parallel (512 cycles) before the first block is
written.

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
build set. It starts once the first decoding pass of the period has committed,
so it reads the newest block with the corrections of that pass. A later
correction to the newest block updates its crossing syndrome in the build set
only when its tile has already been read by the pass.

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
A lock that comes during a flush waits for the flush to end. The memories are
then zeroed and the window starts at the next frame A.

A block counts as complete from the period start after its last word, 12 to
13 line words after word 0 of the next frame A on the west edge with the clock
phases; a loss that reaches the core before then discards it as well.

The same timer also starts a period when the next frame A comes too late (a
flywheel start), for example after a short gap in ``rx_valid``. The block
still arriving then counts as lost in the same way: it is discarded, the
complete blocks are read out with the flush bit, and the window zeroes its
memories and starts again at the next frame A. The framer keeps its lock if
it has it.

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

A block also depends on the block after it, because its columns are decoded
in that block's set. When the next block holds far more errors than the code
corrects, as in a burst or after the line BER rises, the column codewords
miscorrect into the earlier block in the same way, and decoder 1 commits those
flips as older-block flips. The earlier block can then be read out with wrong
bits and marked uncorrectable although its own errors were few. A burst in
block i can therefore leave wrong bits in block i-1 as well as in block i and
the blocks after it, and the same holds for the last block before a rise of
the BER.

With the reject rule of the first ECO (a result is dropped when one of its
flips lands in a codeword decided with a zero syndrome) the floor gets worse,
not better: 3 of 60 blocks keep errors at 1.0e-3. When the miscorrecting column
codeword commits first, it is itself decided with a zero syndrome, and the row
decoder's repair is the result that is rejected.

Stream units
============

The stream side takes the line words from the west edge, finds the frame,
cuts each block period into half tiles for the in/out bank and the row
syndromes for the build set, and reads the block that leaves the window back
out as corrected frames on the east edge. It is made of the input FIFO
(``rxfec_fifo``), the framer (``rxfec_framer``), the block input
(``rxfec_syndrome`` with ``rxfec_gearbox`` and ``rxfec_row_syndrome``), the
output (``rxfec_output`` with ``rxfec_readout_gearbox``) and the register file
(``rxfec_regs``). Everything except the FIFO write side and the AXI protocol
engine runs on ``clk_core``.

Input FIFO and resets
---------------------

The FIFO holds eight words in flip-flops, one clock gate per entry. Every
``clk_rx`` cycle writes an entry until a loss of signal, and a flag in the
entry tells the core side whether it holds a word (``word_valid``) or marks a
word that the line lost (``word_missing``, see Output). The write
pointer crosses to the core in Gray code through a two-stage synchronizer, and
the core reads every word as soon as it is visible, so at most the
synchronizer delay of words (three) is ever waiting. Either reset clears both
pointers. The write side is reset by the AND of both reset pins, released
through a synchronizer on ``clk_rx``. The read side is reset by the core reset
and by ``rx_running``. ``rst_rx_n`` clears a reset synchronizer on
``clk_core`` (``u_rx_alive``) at once, and ``rx_running`` is its output seen
through a two-stage synchronizer (``u_rx_sync``), so the read side enters and
leaves reset on a core edge like the logic it feeds. After a release of
``rst_rx_n`` it needs four core edges (at most 50 ns). The write side then waits three more
``clk_rx`` edges, which gives the first word at the sixth edge after the later
release and lets the read side leave reset first. From a core release the
read side needs four core edges, or five if the core reset's synchronizer
resolves late (at most 50 ns), against at least 59.75 ns for the first word.
Note that ``rst_core_n`` clears the write side at once but the read side only
with the core, at its 11th edge. In between, the read side sees the write
pointer jump back to zero and can read a few stale entries, which reach the
framer only and are discarded by the core's reset.

``signal_lost`` is high while ``rx_running`` is low and after 256 consecutive
``clk_rx`` cycles with ``rx_valid`` low. It falls with the first valid word.
The loss reaches the core one or two core edges after the pin falls, never
between edges, because the core sees ``rst_rx_n`` only through ``u_rx_sync``.
Until then the read side keeps reading, and an entry that was being written
when the write side was cleared can be read with a wrong flag. Such a word
reaches the framer and the block being received, which the loss discards, and
the framer's flag pipeline drops a missing-word flag once ``signal_lost`` is
high.

Framer
------

Out of frame, every window of two words is searched at all 128 bit offsets
for the first 16 FAS bits (``F6F6``). The lowest offset that matches is taken,
and a cycle later the 32 FAS bits after it are compared at that offset. For
this the search stage keeps bits 239 to 73 of the window, which hold the rest
of the FAS and the MFAS at any offset, and the confirm stage shifts them by the
registered offset, the 64-bit step first so that each step is narrower. The
same shift gives bit 0 of the candidate's MFAS, which the lock needs because
the candidate's word 0 never reaches the aligned word. The confirm stage
therefore holds from the cycle that takes a candidate until the search starts
again. A confirmed candidate fixes the bit offset and the word position, and
the FAS must be found again, exactly, at the same offset one frame (1020 words)
later, with the other value of MFAS bit 0 (section Block alignment), to lock.
Otherwise the search starts again with the next FAS.

In frame, the FAS of every frame is compared with the aligned word. A frame
with more than 3 of its 48 FAS bits wrong, or whose MFAS bit 0 contradicts the
alternation, is errored, and the fifth errored frame in a row loses the lock
at that frame's word 0. A loss of signal also ends the lock at once.

The aligned word is taken from the two-word window with a 128-bit shifter and
descrambled with the frame-synchronous sequence. The scrambler state is reset
to all ones at bit 48 of word 0 and advanced by 128 bits a word as a linear
network. At lock, bit 0 of the descrambled MFAS byte (bit 72 of word 0) tells
frame A from frame B, and the flag then changes with every frame.

============  =========================================
Stage         Core cycles from the FIFO's word register
============  =========================================
window        1
aligned word  2
stream word   3
============  =========================================

Lock time
~~~~~~~~~

A FAS is searched in the one window whose older word holds its first bit, at
the offset where it starts. The first FAS searched is the first one that
starts in a word taken after a reset or a loss of signal, or the one after the
frame that lost the lock. On an error-free line, ``locked`` rises and
``IRQ_STATUS.lock_gained`` is set within 50 ``clk_rx`` cycles after word 0 of
the second FAS searched arrives on the west edge, one frame (12.19 us) after
the first.

Every FAS searched whose window also holds ``F6F6`` at a lower offset adds one
frame, because the search takes the lowest match and its 32-bit compare then
fails. The FAS starts with three F6 bytes, so a byte F6 just before the FAS
gives such a match 8 bits lower (1 in 256 at offsets 8 and above). A random
``F6F6`` higher up in the older word adds 2^-16 for each offset at least 16
below the FAS. Averaged over the offsets, about one FAS in 230 is missed, and
none at offsets 0 to 7. For example, with the FAS at offset 68 and F6 in
the byte before it, ``F6F6`` also matches at offset 60, and the lock comes
one frame later, with the third FAS after a reset. An MFAS error in the
candidate or in the frame after it adds two frames.

Block input and gearboxes
-------------------------

A block starts with word 0 of a frame A while ``window_enable`` is high, and a
fall of ``window_enable`` before its last word ends it as a loss of signal
would. The payload words feed the information gearbox, and the FEC-area words feed the
check gearbox. FEC word 123 of the period carries the last 66 check bits and
the first 62 bits of the information tail, and the four FEC words after it
carry the rest of the tail. The last four bits of the information sequence
are the fill and are inserted as zero in the last half tile.

Each gearbox writes its words into a ring of two 128-bit slots and takes a
half tile at the oldest valid bit when enough bits have arrived. The half tile
follows the sequence in tile order, and its shape sets the carried bits and
the padding. Words are never shifted on the way in. The split word is written
whole into the check ring, of which only its first 66 bits count, and the
information tail that follows it is written turned by 66 bits, so that it
continues right after the 62 information bits of the split word. Because only
one half tile leaves a cycle, the two gearboxes share a single read: the ring
of the gearbox that is served is rotated to its read position and spread into
the half tile by its shape. The read position is always a multiple of 8 bits,
except in row strip 31, half 1, of the information sequence, where the short
first half (90 bits) puts it 2 bits past one, so the rotator only has the steps
of 128 to 8 bits and one of 2 bits.

============  ============  ===========================================
Shape         Carried bits  Where
============  ============  ===========================================
full          128           8 rows of 16
first, last   120           column strip 0 (column 0 padding), strip 31
                            (column 15 padding)
short         96            row strip 31, half 1 (rows 510 and 511)
short first,  90            both at once
short last
fill          92            half tile (31, 29, 1), four fill bits
============  ============  ===========================================

One half tile leaves a cycle, the information gearbox first. A word that
cannot enter its gearbox at once waits in a one-word register, and a model
of the period timing (and the benches) show that one is enough. The first
word of a block waits until the last half tile of the previous block has
left. A half tile of row strip 31, half 1, is written with bits 63 to 32 of
macro 3 masked, because those rows hold the overhead.

The information gearbox's pop flag picks the ring, position and shape of the
shared read, which is about 270 loads. The gearbox therefore holds the flag in
nine more copies (``pop_select``): eight each pick 32 bits of the ring, and
the ninth picks the position and shape. The flag itself now drives only
the grants. The check gearbox's flag selects no read, so its ``pop_select`` is
wired from the flag and left unused.

Period timing
-------------

The roles rotate in the ``period_start`` cycle, so an in/out access in that
cycle already goes to the new bank. The last half tiles of a block leave the
gearbox up to about five cycles after word 0 of the next block, so we place
the rotation ``ROTATION`` = 7 core cycles after word 0 arrives at the block
input. ``block_start`` is sent so that ``period_start`` lands there. With the
window's period start delay K, ``block_start`` goes out 7 - K cycles after
word 0 when K is at most 6, and otherwise a few words before word 0 with the
delay that covers the word spacing (one or two cycles a word). With K = 8 it
goes out one cycle after word 2039, so the rotation lands 7 or 8 cycles after
word 0. The benches measure at least one cycle between the last write of a
block and the rotation.

A block whose ``block_start`` has gone out before its word 0 still counts as
started when word 0 does not come (the signal or the lock is lost first,
``window_enable`` falls, or the word is not word 0 of a frame A). The block input then turns its block
parity as word 0 would have and sends ``block_abort``, as for a block lost
part way. This matters because the output turns its own parity with
``block_start``, and the half tiles of the next lock would otherwise carry
the other parity and not be written.

Row syndromes
-------------

Each half tile adds its eight row segments into eight accumulators with
Horner's rule over the column strips (accumulator times alpha^16, alpha^48
and alpha^80, plus the segment's own syndrome with column c at degree
15 - c). There are 16 accumulators for the information strips and 16 for the
two check strips. Because halves 0 and 1 alternate within a sequence, each
sequence keeps its 16 accumulators as a two-stage shift that moves on every
half tile of that sequence, and the stage that is leaving always holds the
same half of the previous strip. In strip 31 the parity column (tile column
14) counts only in the parity bit. The last strip of a row strip writes the eight results as
a group into a queue, which drains one row a cycle through a final constant
multiply that aligns the degrees (alpha^30 for the information rows, whose
last column has degree 30, and alpha^-2 for the check rows), as an update of
word 16 t + row of the block's set. A block sends 1020 updates, one
information and one check update for each row, all of them before any update
of the next block.

The check sequence arrives in bursts of 16 FEC words, which finish four row
strips, that is 64 check updates, in about 19 cycles. The queue therefore
holds 10 groups of 8 rows (80 updates, 2480 bits). With the window taking an
update every cycle the queue peaks at 8 groups, and with a ready on half the
cycles at random it peaks at 10. The last four row strips of a block finish
their check bits in the last 16 words of the period, so the last of the
block's updates leaves 48 cycles after the next ``block_start`` with a ready
on every cycle, and about 130 cycles after it with a ready on half the
cycles. The window takes these late updates ahead of its other work, so the
first figure applies.

The queue is a chain of 10 entries in which a group moves one entry a cycle
towards entry 0 whenever the entry ahead is free or being freed, and the
drain reads only the first three entries (the window). A new group enters
entry 2 when no group waits behind the window, and otherwise entry 9. In the
second case the window is full, so at least three groups of six or more rows
leave before the new group is the oldest, which takes at least 13 cycles,
while it needs only 7 cycles to reach entry 2. Groups of an aborted block
leave one a cycle, so they can empty the window faster than the chain
refills it, but no other group follows them closely, because the next block
starts only after the framer has locked again. The timing of every update is
therefore the same as with a queue that is read at every entry.

The last update of a block is marked with ``row_update_last``, which is high
with that update's valid and ready. The window keeps writing the block's rows
into the block's own set until it has taken the marked update. A block ends
with its two groups of row strip 31, half 1 (information and check), which
the two gearboxes can finish in either order, so the second of the two
carries the mark.

Each group is tagged with the block of its own half tile (``tile_block``),
not with the block at the stream input, because the last half tiles of a
block leave the gearbox a few cycles after word 0 of the next block. A
``block_abort`` drops the queued groups and the pending update of the aborted
block only, and that block sends no mark. The previous block's last groups
still go out with their mark, so the window never waits for a mark that does
not come. An abort that arrives before the next period start can also cut
the previous block's tail in the gearbox, but the window then drops that
block as well.

Output
------

The in/out bank holds block i-2 for read-out and takes block i+1 over it.
Every in/out access is one half tile on one pair of macros (half 0 on macros
0 and 1, half 1 on macros 2 and 3), so the two pairs work independently, and
an overhead piece takes macro 3 alone. The port is driven from registers.

Per period each pair reads 1024 half tiles and writes 1024, and the pair of
macros 2 and 3 also reads and writes the 32 overhead pieces.

=====================  ======  =======  =======  ======  ==========
Pair                   Reads   Writes   Pieces   Total   Of 2438
=====================  ======  =======  =======  ======  ==========
macros 0 and 1         1024    1024     0        2048    84.0 %
macros 2 and 3         1024    1024     64       2112    86.6 %
=====================  ======  =======  =======  ======  ==========

The read-out of the next block starts before the period ends. One cycle after
word 2,024 of the incoming block (16 words before its end) the output raises
``readout_early``, and from then on its reads go on the read-ahead port to the
bank that becomes the in/out bank at the next ``period_start``. That bank holds
the older block, which the window has stopped decoding and whose flips have
drained by then. The in/out port keeps writing the last half tiles of the
incoming block into the current in/out bank until ``period_start``, so reads
and writes never share a slot in this window, and those writes need no read
before them because the block in that bank has been read in full. At
``period_start`` the roles rotate as before and the reads continue on the
in/out port in the same bank.

The window's ``readout_timer`` marks cycle 2,409 of every period, the earliest
at which the older bank is final, and the output holds the mark until
``period_start``. In flush no incoming word marks the read-out point, so the
output raises ``readout_early`` from the timer's mark, one cycle ahead of the
stream's earliest. Outside flush it does so only when waiting for the stream's
mark would break the cadence, that is when the line has stopped (no word for
two cycles, where the line leaves at most one cycle between words), when the
emitter is still ahead of the line after a pause (see below), or when
the incoming block had not reached word 2,005 at the timer's mark. A block
that far behind needs 35 more words, about 42 cycles, to reach its end, so
the flywheel may drop it. The read-out then starts one block period after
the previous one, where the stream's mark would have started it, whether the
flush has begun or not, and a stream mark that comes later starts nothing.

Such a read-out leaves with the flush bit when the block's own mark can no
longer come before the flywheel point, or when the line had stopped and the
mark has not come by the time word 0 of the block leaves. The first holds
when the incoming block had not reached word 1,987 at the timer's mark, since
the 38 words to word 2,024 take at least 45 cycles. A block whose mark can
still come in time leaves without the flush bit, as it would have after its
mark. For example, a line pause of 25 cycles in the middle of a block leaves
the incoming block about 25 words behind at the timer's mark. Its read-out
starts there, its mark still comes before the flywheel point, and it leaves
with status 0 while the flywheel drops the block being received.

The timer's read-out also waits until the emitter will be at word 2,033 of the
block it is sending in the read start cycle, which is where a mark on the
cadence finds it, because reads that start earlier take the queue slots of
the words still to be sent. The emitter is behind the cadence only after a
read-out that a late stream mark started, and the next timer read-out then
follows that one by a block period. A mark still waiting at ``period_start``
gives way to the read start there.

The stream's mark counts only outside flush and outside a ``period_start``
cycle. The last words of a block that a flywheel start drops can carry the
mark in the ``period_start`` cycle or in the cycle after it, and the read-out
then starts at ``period_start`` alone. A mark in the cycle before raises
``readout_early`` in the ``period_start`` cycle. The banks then take the new
in/out bank, not the one after it, for the read-ahead port, only the reads of
that cycle go ahead, and the read-out goes on as one that started at
``period_start``.

From its start the read engine reads the information and check sequences and
the outgoing overhead pieces in order into queues of 6 half tiles each and a
128-bit overhead register. Even half tiles are read on macros 0 and 1 and odd
ones on macros 2 and 3, and both sequences are a multiple of the queue length
long, so an even slot always takes the low half of the read data and an odd
slot the high half. The incoming half tiles wait in a write queue of 8
entries, and the incoming overhead word in a register of its own. After
``period_start`` a half tile, or an overhead piece, is written only after the
read of the same place. The slots of each pair go, in this order, to the first
overhead piece (read in the start cycle itself), the first two information
half tiles and the rest of overhead word 0, a read that the emitter needs soon
or that the oldest waiting write needs, the waiting write, reads ahead into
free queue slots, the later overhead pieces, and the incoming overhead pieces.

The reverse gearbox turns the half tiles of both sequences back into words.
Each sequence has a 128-bit residue register for its partial word and a queue
of two words, from which the emitter takes whole words. One half tile a cycle
goes through the shared contraction and shifter, which place its carried bits
behind the residue of its sequence, and a completed word moves to the queue.
The sequence that the emitter took a word from last goes first, so the check
sequence has the shifter during the FEC words and the information sequence
during the payload. A sequence whose queue is full gives its turn away unless
the word counters show that the emitter may take a word from it in that
cycle. The turn selects the shifter's inputs, so it does not wait for the
pop itself, which comes late in the cycle. A residue keeps zeros behind its bits, so the new bits
are ORed in, and for the same reason the residues are reset. Every half tile
before the last of its sequence carries a multiple of 8 bits, except the 90
bits of tile (31, 0) in the information sequence, so the shifter needs no
4-bit stage. The last half tile of a sequence leaves a partial word (66 check
bits or 62 information bits), which moves to the queue in a later turn of the
shifter, and the next sequence of that kind waits for it. The information
words after the split FEC word are offset by its 62 bits. The split word
therefore leaves its last 66 bits in the queue, and each of the four
information words after it is taken from two queued words.

The queues are sized as follows.

==================  =======  ===========  ===========================================
Queue               Entries  Stream       Bound
                             bench peak
==================  =======  ===========  ===========================================
read, information   6        6            4 below which reads are urgent, 2 ahead
read, check         6        6            2 below which reads are urgent, 4 ahead
write               8        5            arrivals while both pairs are taken
gearbox, each       2 words  2            runs of 8 words in consecutive cycles
==================  =======  ===========  ===========================================

A read queue below its urgent level takes the pair ahead of the waiting
write, so the depth above that level is what the reads can run ahead. The 16
FEC words of a row take about 17 check half tiles in 19 cycles. Before the
burst the check queue and gearbox hold about 8 words of them, and both pairs
can read a check half tile every cycle once the queue is below 2. With 4
information slots the information reads are always urgent, the writes starve
and the write queue overflows in the stream bench. With 6 slots the reads of
a block end 5 cycles before the next read start (7 cycles with 8 slots), and
the stream benches check that they always end before it.

The write queue has no flow control back to the block input, so it must hold
every half tile that arrives while its pair is taken by reads of higher
priority. A half tile arrives at most once a cycle. The stream benches peak
at 5 entries at both period delays and with the slow line clock, and 8
entries leave three cycles of arrivals spare. This bound is measured, not
derived, and a change of the read priorities must be checked against it. An
assertion fires when a half tile finds the queue full, and the queue then
takes nothing. The half tiles of a block whose writing has ended (``writing``
low, and the block of the last period start) are not taken either. These are
the tail of a block that the window drops at a flywheel start, which the
stream goes on sending until the block input aborts it.

A write is cancelled when it reaches the port in a ``period_start`` cycle or
in the cycle after it, because it would already go to the new in/out bank. A
write chosen in the ``period_start`` cycle reaches the port one cycle later,
so the cancel covers both cycles. The rotation margin keeps the writes of a
complete block out of them, so only a flywheel start meets such a write, and
it belongs to the block that is dropped.

The gearbox refuses a half tile only when the word it completes finds both
queue words of its sequence taken, and the sequence then holds at least 256
bits. That covers 8 words
in consecutive cycles while half tiles of 128 and 96 bits alternate. At 2040
words in 2438 cycles the words come in runs of at most 6 in consecutive
cycles, and the other two cover the jitter of the clock crossing.

The emitter sends one word for every word of the incoming stream,
``EMIT_DELAY`` = 8 cycles after the block input saw it. Word 0 of the outgoing
block goes with the trigger of word 2,024, which is the cycle of
``readout_early`` plus ``READ_LEAD`` = 7 cycles (the four overhead pieces of
word 0 share macro 3, and the last goes straight from the bank to the output
register). The emission therefore runs 16 words ahead of the input, and word w
of block i-2 leaves while word w - 16 of block i+1 arrives. The read engine
must have read the whole block before the next ``readout_early``, while the
emitter still has about seven words of it to send.

Every ``clk_rx`` cycle up to a loss of signal takes an entry of the line
FIFO, and an entry without a word leaves it as ``word_missing``. The framer
delays these by its own three stages, and the block input passes those that
fall in a block in progress to the output as ``missing_event``. The emitter
takes them as it takes incoming words. Through a gap in ``rx_valid`` it
therefore sends one word for every word that the line lost, in the cycle in
which that word would have reached the end of the delay line, and the count
is exact whatever the phase of the two clocks.

Without any line cycles a pacer sends 2040 words in 2438 cycles. It takes
over where the end of the delay line has held neither a word nor a missing
word for two cycles, with half a word of credit, so that its words leave on
average with the delay of the input's, and it runs on from one block to the
next as long as the next read-out has started. This covers the rest of the
block being read out at a loss of signal and the timer periods that follow.
When the line comes back, the pacer sends on until the first incoming word
reaches the end of the delay line. The pacer's half word of credit has then
already sent that word whenever its credit is below its start value, and the
word is no trigger. A
read-out that finds the emitter idle sends word 0 with the first trigger from
``READ_LEAD`` cycles after the read start on. At a flywheel start that trigger
can still be a word of the dropped block in the delay line, so the emitter
does not wait for the delay line to run empty and the block keeps its place on
the cadence.

After a pause that the block goes on through, the emitter is ahead of the
line by the words it sent for the missing ones (``gap_words``), and every
later word arrives late by the pause. The words received before the pause
must leave on the old cadence, and those after it may leave early by up to
the total length of the lock's pauses before them. The emitter therefore stays ahead
until it has sent the first word that the pause held back, 6,104 words after
the pause began (three blocks less 16 words, counted down in
``payback_count``), and then skips as many line cycles as it filled.
That word's first bit came before the pause, because the framer builds every
word from two line words. Until the skip the stream's mark comes late against
the emitter, so the output starts each read-out from the timer's mark when the
emitter reaches word 2,033, unless the skip falls in the rest of the block
being sent. A missing word holds the stream's mark back from the cycle it
enters the delay line, so it counts from there, eight cycles before it is
sent. A gap that ends just before the read-out word, or holds it, then still
starts the read-out by the time the emitter reaches word 2,034, and word 0
goes with the trigger after word 2,039, as it would on the stream's mark.
For example, after a pause of 18 cycles at word 1,444 of block k, blocks
k-2, k-1 and k start on the old cadence, the emitter waits 18 words inside
block k where the line paused, and block k+1 starts at its stream's
mark on the new cadence. Words sent in flush are not counted, and an idle
emitter clears the count, so a pause that ends in a flywheel start leaves
nothing behind.

After a loss of signal, and after a line pause that lets the flywheel drop the
block being received, every read-out keeps the cadence of the lock. Measured
on the top-level testbench's line, which runs at 11.95 ns a word, with
``rx_valid`` low for good from one of 189 words between 38 and 2,039 of a
block, error-free and with up to 100 errors a block, the flushed blocks leave
73,088 to 73,123 ns after their ``clk_rx`` edge, while the other words of the
same locks leave after 73,095 to 73,105 ns. The latest are the falls at words
2,024 and 2,025, where the line stops a word or two before the block's
read-out word, and the two quiet cycles that show it delay the read start by
up to two cycles. This includes the pacer falling behind that line by about 1
ns a frame. After pauses of 1 to 60, 100, 150 and 255 cycles at words 500,
1,000, 1,500, 2,000 and 2,030 of a block, the blocks read out in windows that
the flywheel ends leave after at most 73,124 ns. In a window that goes on
through a gap of 1 to 18 cycles at words 1 to 1,980 of a block, or
one that ends at words 2,016 to 2,026 or holds the read-out word, the words
received before the gap leave after 73,088 to 73,109 ns, against 73,095 to
73,105 ns for the rest of the lock.

``out_status`` is taken from ``readout_status`` at the read start, with the
flush bit of a timer read-out outside flush added when word 0 leaves, and
holds for both frames of that block, so a block whose read-out the stream's
mark started before a loss of signal is not marked flush. The ``BLOCKS`` and
``UNCORRECTABLE_BLOCKS`` events pulse with word 0 of a block that is read out.

Latency
-------

The delay of a word from its ``clk_rx`` edge to the ``clk_core`` edge that
presents it is three block periods of words, less 16 words, plus the pipeline
below.

=================================  ===========
Step                               Core cycles
=================================  ===========
FIFO write and pointer crossing    2 to 3
FIFO read register                 1
framer (window, aligned, stream)   3
emission delay                     8
output register                    1
total                              15 to 16
=================================  ===========

At 11.95 ns a word, three block periods of words are 73,134 ns and 16 words
are 191 ns, so the latency is about 73,083 to 73,100 ns, 50 ns under the
limit of the interface specification. The stream benches measure 73,082.8 to
73,092.8 ns at both period delays, and the top-level testbench 73,082.8 to
73,099.4 ns. It varies by up to two core cycles, from the crossing of the FIFO
pointer and from the 16 words taking 19 or 20 cycles.

Registers
---------

The AXI engine runs on ``clk_axi`` and takes one request at a time. Its ready
outputs are registered, so a write and a read valid in the same cycle are
taken one after the other, the write first. A complete request goes to the core as a
one-cycle signal on ``clk_axi``. Since ``clk_core`` has exactly one rising
edge between two ``clk_axi`` edges, the core acts on the first core edge that
sees the request, captures the read data, and the engine answers on the next
``clk_axi`` edge. Both crossings are register-to-register paths of one core
period.

The register state and the counters are in the core domain and return to
their reset values with ``rst_core_n``. The engine itself is reset only by
``rst_axi_n``, so a request already taken completes over a core reset. ``irq``
is a ``clk_axi`` flip-flop of ``IRQ_STATUS`` and ``IRQ_ENABLE``, cleared at
once by either reset, by ``rst_core_n`` through a reset synchronizer of its own
(``u_irq_reset``).

The core samples the engine's request registers, so the engine must never
change between edges. It is reset by ``engine_reset_n``. ``rst_axi_n``
clears a reset synchronizer on ``clk_axi`` (``u_engine_alive``) at once, and
its output is sampled again by a two-stage synchronizer (``u_engine_sync``),
so ``engine_reset_n`` asserts one or two edges after the pin and is released
at the fourth edge after the pin. No reset port drives a data pin, because
the timer could then give that pin no clocked start. Only the response
valids, the responses and ``irq`` are cleared at once by ``rst_axi_n``, and
the engine never reads them. It keeps its own record of an open response in
``response_pending``, which covers the request cycle and the response until
it is taken. A request that the engine passes on in the one or two cycles
before it is reset is still done by the core, without a response.

The master and the engine both sample the readies, so they too change only
on ``clk_axi`` edges. ``rst_core_n`` clears a reset synchronizer on
``clk_axi`` (``u_core_alive``) at once, the readies take its output as data
through a plain two-stage synchronizer (``u_core_running``), and only the
engine reset clears them. They therefore fall at the third ``clk_axi`` edge
after the assertion, or the fourth if the synchronizer resolves late, and
rise at the fifth edge after the release, which gives the sixth-edge rule. A request
taken at the last edge goes to the core at the next ``clk_axi`` edge, and the
core does it at the core edge after that. The core must not be in reset by
then, because the port would otherwise have taken a request into a core in
reset, so the core enters reset from its own synchronized copy of
``rst_core_n`` at a fixed edge. The table counts the edges from the assertion,
as a simulation sees them, for a fall in the first half of a ``clk_axi``
period (the first core edge lies between two ``clk_axi`` edges) and in the
second half (the first core edge is a ``clk_axi`` edge):

====================================================  ==========  ===========
Step                                                  First half  Second half
====================================================  ==========  ===========
readies fall, last request taken (``clk_axi`` edge)   3           3
request to the core (``clk_axi`` edge)                4           4
request done (core edge)                              9           8
core enters reset (core edge)                         11          11
====================================================  ==========  ===========

The ``clk_axi`` synchronizer can resolve late only when the pin falls just
before a ``clk_axi`` edge, which is the second half, and it then moves the
request by one ``clk_axi`` edge, to the 10th core edge. The 0.5 ns arrival
difference between the two clocks at the pins moves no request past that
edge either. The core thus enters reset one edge after the latest request, at its 11th edge, or the
12th if its own synchronizer resolves late. ``u_core_reset`` does this with a
chain of 11 flip-flops that fills with ones while ``rst_core_n`` is low and is
cleared at once when it rises. Its last stage clears the two-stage reset
synchronizer of the core, so the release still reaches that synchronizer
straight from the pin and keeps its timing.

The chain needs ``rst_core_n`` low until its last stage has set, which is at
most 12 core edges or 120 ns after the assertion. A shorter pulse leaves the
core running while the FIFO write side, which ``rst_core_n`` clears at once,
restarts, and a pulse that ends as the chain sets can cut the core's reset
short. The minimum length of ``rst_core_n`` is therefore 16 core cycles, 40 ns
more than the chain needs. At power-on, too, the core is in reset only from
its 11th edge with ``rst_core_n`` low and the clock running.

Counters add the event counts of the cycle and stop at all ones, which sets
``counter_saturated``. ``counter_clear`` takes precedence over an event in
the same cycle, and a write of 1 to an ``IRQ_STATUS`` bit loses to an event on
that bit in the same cycle. With ``decode_enable`` low only ``BLOCKS``
counts. ``ITERATIONS`` bits 11:8 return to 15 on a counter clear and on each
new lock.

Size
----

The units were mapped with Yosys and ABC to the slow Liberty of the standard
cells (flattened per unit, before placement and scan).

==================  ======  ==========  ===============
Unit                Cells   Of which    Area (um2)
                            flip-flops
==================  ======  ==========  ===============
rxfec_fifo          2,419   1,193       73,151
rxfec_framer        5,672   755         106,342
rxfec_syndrome      14,169  4,808       328,685
rxfec_output        13,866  4,461       302,066
rxfec_regs          1,444   288         25,896
total               37,570  11,505      836,140
==================  ======  ==========  ===============

The block input is mostly the row syndrome unit (7,524 cells in the full
synthesis, of which the group queue is 2,570 flip-flops and the accumulators
992) and the shared half tile read (2,928 cells). The two gearboxes are 1,087
and 747 cells, of which 256 flip-flops each are their rings.
The output is mostly its queues (1,536 bits of read queues, 8 write entries
of 152 bits) and the reverse gearbox (5,233 cells, of which 791 flip-flops).
This is far above the share of the stream side in the planned 32,000 cells.
The two
largest terms follow from the timing above: the output must hold about the
emission delay of data in both sequences, and the row syndrome queue must
hold the check bursts, because the build set takes one update a cycle.

Benches
-------

``make -C tests/stream`` generates model frames under ``build/`` and runs the
ten benches. Each bench was also run once on a bad input or a broken
design to see it fail (a FIFO that writes one edge early, a register file
that acts twice on a request, frames checked against another block's words,
row groups tagged with the block at the stream input, a mark on both final
groups, an odd number of read slots, a row queue whose drain reads only its
first entry, a framer that takes the frame A flag from every MFAS, a confirm
stage that takes in a search still in flight at a candidate).

============  =============================================  ==========
Bench         What it checks                                 Result
============  =============================================  ==========
fifo          order, sixth-edge release of either reset,     48 passed
              each reset alone at 8 cycles, 255 and 256
              idle cycles
regs          reset values, strobes, SLVERR, W1C, requests   67 passed
              that meet, saturation, both resets alone,
              the edges of the readies and of the core's
              entry after ``rst_core_n`` in both halves of
              a ``clk_axi`` period, the last transfers
              before the readies fall
framer        lock on the second frame at bit offset 37,     5 passed
              3 and 4 wrong FAS bits, loss after 5 errored
              frames, relock, descrambled words, frame A
              on every even frame
framer_head   the same with F6 before the first FAS          5 passed
              searched after the loss, relock one frame
              later
framer_mfas   MFAS bit 0 errors on 12 blocks: at the lock    5 passed
              frame (lock two frames later), in two single
              frames (flag and lock held), in five frames
              in a row (loss of lock) and at the relock
              candidate (relock two frames later), with a
              search in flight when each candidate is taken
input         half tiles, overhead words and the 1020 row    11 passed
              updates of three blocks, ready on half the
              cycles, the mark on each block's 1020th
              update and on no other, every queued group
              within the drain's reach
input_abort   the same with a loss of signal 20 cycles       12 passed
              after the third block's start, while the
              second block's last groups wait, so the
              second block's rows complete with their
              mark and none of the third block's go out
stream        corrected words, frame starts, latency, no     12 passed
              underflow or overflow, read slots of the
              half's parity, rotation margin, two
              blocks read out with words and three in timer
              periods after a loss of signal, the mark on
              every block's last row update (K = 8)
stream_long   the same with other frames, bit offset 101,    12 passed
              K = 2
stream_slow   other frames, K = 8, ``clk_rx`` at 12.0 ns     12 passed
============  =============================================  ==========

Window unit
===========

``rxfec_window`` holds the three banks (``u_banks``), the four syndrome
memories (``u_syndrome_ram0`` to ``u_syndrome_ram3``, each with its macro at
``u_sram.u_macro``), the two decoders (``u_decoder0`` on the out set,
``u_decoder1`` on the in set) and the scheduler (``u_scheduler``). The retire
stage (``u_retire``) commits decoder results, and the update unit
(``u_update``) adds column and late crossing syndromes into the build set and
row syndromes into the set of the block that the stream is sending, which we
call the row set.

Memory roles
------------

Memory m has the role (m - rotation) mod 4, and the rotation advances by one
at every period start, so the build set becomes the in set, the in set the out
set, the out set the clear set and the clear set the build set. The in/out bank
advances in the same way, (inout_bank + 1) mod 3, and the banks see the new
value and ``pass_enable`` already in the ``period_start`` cycle.

=======  ===============================  ===============================
Role     Port A                           Port B
=======  ===============================  ===============================
out      issue reads (decoder 0), steals  crossing reads and writes from
         of the retire stage              decoder 1, decoder 0's
                                          write-backs
in       issue reads (decoder 1), steals  crossing reads and writes from
         of the retire stage              decoder 0, decoder 1's
                                          write-backs
build    update reads                     update writes
clear    unused                           zero writes, words 0 to 511 in
                                          the 512 cycles after the period
                                          start
=======  ===============================  ===============================

The update unit also reads and writes the in set while the previous block's
last row updates come in (see Late row updates). The retire stage does not
touch that set then, because no pass has started.

Bit 31 of a word is the decided bit. A decoder's own write-back sets it and
every crossing or build update writes it as zero. Every DOUT bit goes straight
into a capture register in ``rxfec_sram_512x32``, clocked through its own gate
only in the cycle after a read. The address of an idle port and the data of a
port that does not write are left undefined, so the port selects in
``rxfec_syndrome_ram`` do not clear them.

The window picks the read words of the out and in sets with one-hot selects
that rotate at every period start, next to the role registers. Each read port
(A and B) has its own copy of the out and in selects, so that a select bit
drives only the 32 bits of one port of one memory. The syndromes of decoder
stage 1 pass through these selects.

Each memory keeps the count of its words with a nonzero syndrome (bits 30:0).
The retire stage and the update unit know the old and the new word of every
write they make, so the count follows each write, and it is held at zero while
the memory has the clear role or all four are zeroed.

Issue and retire pipeline
-------------------------

Both decoders read codeword r of their sets on port A in the same cycle. The
retire stage takes one result pair (the two results of one index r) at a time
and serializes it as decoder 0 first, then decoder 1. A result pair waits at the
retire head until its port slots are free. While it waits, the decoders' clock
stops, no new read is issued, and a one-word skid beside the capture registers
holds a syndrome that was read but not yet taken by a decoder.

The table shows the three-flip case with no waiting: decoder 1 flips three bits
of block i-1 in its codeword r, so its three crossing words lie in the out set.
Cycle 0 is the issue read.

=====  ==========================================================
Cycle  Step
=====  ==========================================================
0      issue read of word r on port A of the out and in memories
1      macro access, DOUT into the capture registers
2      zero check, decoder stage 1
3      decoder stage 2
4      decoder stage 3
5      decoder stage 4, results registered
6      flips classified: block, row, column, crossing address, fill
       and frozen rules, into the retire head
7      start: crossing reads on port B and port A (the steal)
8      third crossing read on port B, kept syndrome computed
9      first read words saved beside the capture registers
10     commit decision, new words, first writes on port B and port A
11     last write on port B, flips and counter events to the banks
       and the register file
=====  ==========================================================

The loop from the issue read to the last write is 12 cycles (0 to 11), and the
testbench measures exactly that for this case. A result with one crossing word
reads in cycle 7 and writes in cycle 10.

Port slots of one pair
~~~~~~~~~~~~~~~~~~~~~~

Per memory, a pair needs the crossing reads of one decoder (0 to 3) and as many
crossing writes, plus the other decoder's write-back (0 or 1). The k-th read
takes the k-th free slot of B now, B next, A now, and the k-th write the k-th
free slot of B in three cycles, B in four, A in three, A in four. A slot is
busy when an earlier pair reserved it. An A slot is a steal: no issue read is
made in that cycle. A pair starts only when all its slots are free and none of
its crossing words has a write of an earlier pair still to land in the next
four cycles, so a crossing read never needs forwarding from another pair.
Within one pair, decoder 0's write-back of word r in the out set is forwarded
into decoder 1's crossing of the same word (the diagonal bit's row), which then
writes the merged word, and the write-back is not written by itself.

Two rules keep one skid word enough. No issue read is made while the skid holds
a syndrome, and a steal waits while a full skid would have to take another.

In-flight codewords
~~~~~~~~~~~~~~~~~~~

A codeword is in flight from the cycle of its issue read to the end of its
commit cycle. Every crossing write that lands on an in-flight codeword of the
same set marks it, in a table of 16 entries indexed by r mod 16, after a range
check against the issued indices. A write that lands in the cycle of the issue
read marks it too, because the read data are then undefined. A marked result is
dropped at its commit, and the second-cycle writes of the pair just ahead are
checked in the commit cycle itself. At most 12 codewords are in flight.

A port never takes a first-cycle and a second-cycle write in the same cycle,
because the first-cycle slot of a port is busy whenever the pair ahead holds
its second-cycle slot. The range check therefore runs on the write of each of
the four ports (two per set) rather than on each slot.

Crossing contributions
~~~~~~~~~~~~~~~~~~~~~~

Every crossing of a result depends only on its own index r. Decoder 0's
crossings into the in set add bit_syndrome(r), decoder 1's crossings into the
out set add bit_syndrome(510 + r), and decoder 1's newest-block flips carry
bit_syndrome(r) to the banks as ``flip_crossing``. One register in the commit
stage steps bit_syndrome(r) by alpha^-1, alpha^-3 and alpha^-5 per index and
reloads at index 0 and at every period start. bit_syndrome(510 + r) is that
value times the constants alpha^-510, alpha^-1530 and alpha^-2550, and
bit_syndrome(1019) is the parity bit alone.

The syndrome kept for flips that do not commit is computed from the flip's row
(below 510). A 32-entry table per field gives the contribution of the upper
five bits of the row, and four constant multiplications, one for each set bit
of the lower four, step it to the row. A written word holds at most two kept
flips, so the first is added in the cycle after the start and the second in
the cycle after that, each with its own table and steps.

Results
-------

Each flip of a result gets a kind from its block position, as in the table. A
flip on a fill position drops the result in every kind.

===============  =====================  ==========================================
Decoder, index   Block                  Kind
===============  =====================  ==========================================
0, j < 510       i-2, read out          kept, or drop when block i-2 is clean
0, j >= 510      i-1, older             commit with crossing into in word j - 510
1, j < 510       i-1, older             commit with crossing into out word j
1, j >= 510      i, newest              commit, crossing to the banks
===============  =====================  ==========================================

Block i-2 is clean when it was never received or when its own set ended its
out-set period with every syndrome zero. A block i-1 or i that is the first
block after lock is kept instead of committed, and one that was never received
is clean. A result then

* is dropped when a flip is a drop kind, when its codeword is marked in flight,
  or, for decoder 1, when decoder 0's result of the same r commits a crossing
  into word r of the in set (both flip bit (r, r) of block i-1),
* commits otherwise: its committed flips go to the banks, their crossing words
  are updated, and its own word is written with the decided bit and the XOR of
  the kept flips' contributions (zero when all commit),
* changes nothing when every flip is kept. This result is neither committed
  nor dropped, and its word is not written.

``decided_count`` counts committed crossings whose word, after the forwarded
write-back, was decided with a zero syndrome. The term is one signal per
crossing in the commit stage (``op_decided``), so a reject can be added on it.

Schedule
--------

In normal operation ``period_start`` is ``block_start`` delayed by 8 cycles. A
pass walks r from 0 to 509 in both sets. The scheduler starts up to four passes
a period, back to back, the first one once the in set has its last row update,
and starts a pass only up to cycle 1,680 after the period start. Issue stops at
cycle 2,190 whatever the pass, so a pass still running then is cut and not
counted. ``iterations_last`` is the number of passes
whose index 509 committed, and ``iterations_valid`` pulses with the period
start when the period ran with a full window. With ``decode_enable`` low
nothing is issued, and a pass resumes where it stopped.

The issue stop is set by the read-out, not by the period end. The stream
starts reading the older bank (the next in/out bank) 16 words before the end
of the incoming block, one cycle after word 2,024 (``readout_early``). Word
2,024 comes at least 2,418 cycles after word 0, and the period starts at most 8
cycles after word 0, so the read-out starts at period cycle 2,411 at the
earliest. By then the last codeword must have retired (11 cycles after its
issue) and the banks must have drained its flips (210 cycles in the worst case
of the data banks), which gives 2,411 - 221 = 2,190. ``readout_enable`` and
``readout_status`` are valid from that point, because decoding of the out set
has ended and the bits change only at the next period start.

The period count (``period_cycle``) follows the read-out cadence rather than
the period's own start. A period counts from two block periods after the start
of its older block, the one it reads out. In a lock each period starts 2,438
or 2,439 cycles after the one before, so the count starts at 0. A gap in
``rx_valid`` that the block goes on through delays every later
``block_start`` by the gap, while the blocks received before it must still be
read out on the old cadence (see Output). We keep how late each start came
after cycle 2,437 of the period before (``start_lag``), and a new period
starts its count at the sum of its own and the previous start's delay
(``grid_lag``). A start's own delay comes from the block input
(``line_lag``), which counts core cycles from the line cycle at which the
block would have been announced had the line lost no word of it, so the
clock phase between the two domains never counts as delay. The block input
counts the missing words from the last word of the block before, not from
word 0. A gap from line word 1 holds back word 0 itself, because the framer
builds every word from two line words, so its missing words come ahead of
word 0 and still belong to the block. For example, a gap of 18 words in block k delays the start of block k+1
by 22 cycles. The periods of blocks k+1 and k+2, which read out blocks k-1 and
k, then start their count at 22, so their issue stop and the timer's read-out
mark come 22 cycles earlier against their own start, and the period of block
k+3 counts from 0 again. The flywheel point is counted from the period's own
start, so a gap does not bring it closer for the blocks after it.

The update unit takes one update a cycle, from a four-entry queue of row
updates or from the banks, and the two alternate when both wait, except that
late rows go first (below). It reads on port A, and writes on port B two cycles
later, taking the value written by
either of the two updates just ahead when they hit the same word of the same
memory.

Late row updates
----------------

The stream finishes the last row strip and the last check burst of a block in
the last words of its period, so the last row updates of a block arrive after
the next ``block_start``. The stream sends every update of a block before any
of the next block's and marks the block's last update with ``row_update_last``.
The rows of a block therefore go to the block's own set. That set is the build
set while the block is received, and after the period start it stays the row
set in its new role as the in set (``row_spill`` high) until the marked update
has been taken. The column pass and the late crossings always update the build
set of the moment. Every update carries the memory it reads through to its
write, so an update that crosses a rotation still writes the word it read.

While ``row_spill`` is high the update unit takes row updates ahead of the
banks. The decoders are waiting for them then, and the column pass has not
started yet. The scheduler starts the first pass only
after the marked update has been written, so decoder 1 never reads an in set
that is still being built. The write comes two cycles after the update is
taken, the pass starts in the next cycle and its first issue read one cycle
later, so the first issue read is 4 cycles after the last row update is taken.
Without late rows it is 1 cycle after the period start.

With a ready on every cycle the stream's last update leaves at most 48 cycles
after ``block_start``, that is 40 cycles after the period start, and the first
pass then waits 44 cycles. Four passes without stalls need 2,040 cycles, so the
issue stop at cycle 2,190 leaves the cycles in the table for stalls.

================================  ==============  ==========  ===============
Last row update taken, cycles     First issue     Four        Left for stalls
after the period start            read            passes end  before 2,190
================================  ==============  ==========  ===============
before the period start           1               2,041       149
40 (stream, ready every cycle)    44              2,084       106
75 (bench, 76 updates at once)    79              2,119       71
130 (bench, late run)             134             2,174       16
================================  ==============  ==========  ===============

The pass-start limit is cycle 1,680. It is the issue stop less one pass,
the latest start from which a pass can still finish, so a later limit would
only start passes that the issue stop cuts. The column pass waits until the
first pass of a period that runs four passes has committed (section Column
pass), so only the few newest flips of the later passes cross late into the
build set. At the design input BER, with the 76 late updates offered at the
period start, no pass loses a cycle through ``flip_space``, and neither does
one when the last row update comes 130 cycles after the period start.

Errors packed into a few rows are the heavier case. Each of their codewords
commits up to three newest flips in one row, and the tile rows of a row all lie
in one macro of a pair (rows 0 to 7 of a tile in macros 0 and 1, rows 8 to 15
in macros 2 and 3). A macro writes a tile row in two cycles, so consecutive
packed rows drain at about one tile row a cycle while the decoders offer up to
three. The worst case that a 48-row and a 31-row band allow puts the three
errors of every row of the first band into three different strips and the
second band, in the check strips, right after it with two tile rows a row.
That is 206 tile rows for 79 codewords, and the newest flip buffer and the
result queue hold only part of the difference. The first pass of the top-level
testbench starts at cycle 48, which leaves 1,680 - 48 - 3 x 510 = 102 cycles
for stalls. On that testbench's line, with the bands at random row offsets
within a tile over 12 seeds of 12 blocks, this worst case gives:

==========================  ========================  ===================
Newest flip buffer entries  ``flip_space`` low,       Fourth pass start,
                            worst period (cycles)     latest (cycle)
==========================  ========================  ===================
10                          101                       1,680
11                          89                        1,667
12                          82                        1,660
==========================  ========================  ===================

We use 11 entries, which leave 13 of the 102 cycles. A twelfth entry would cost
about 740 more cells. The same bands at random places (a 48 x 48 region and 32
rows of the check columns, at most three errors in any codeword) cost at most
59 cycles of ``flip_space``, and the packed load of the top-level testbench at
most 60.

A loss of signal, a loss of lock or ``block_abort`` during a period ends what
the block being received owes, because the stream drops that block's remaining
row updates and never marks its last one. A flywheel start does the same for
the block that it drops. Rows still owed by the previous block keep coming
into the in set, since that block was complete at the period start, and the
passes of the flush period wait for them. This holds for a loss in the period
start cycle itself, which cuts the block that starts there: ``row_spill``
takes the rows owed at that period start without the loss. A row update of a
block that the window has dropped is written into that block's set, or into
the build set once its rows no longer spill. Neither is decoded, and both are
zeroed before they are used again.

Load at the design input BER
----------------------------

At 1.0e-3 the reference model reports on average 258 newest-bank and 5
older-bank flips a period (310 and 24 at most). Only the older-bank flips need
crossing reads and writes here, so nearly every pair needs one write-back slot
on port B of each memory and nothing more. The unit testbench's run at 1.0e-3
(seven blocks with errors) finishes the fourth pass at most 2,132 cycles after
the period start, with 1 cycle of waiting and 13 steals in all. At 4.0e-3 the
same bench counts 342 waiting cycles and 636 steals over five periods, and three
passes complete a period.

Start-up and loss of signal
---------------------------

After reset the four memories are zeroed in parallel on port B (512 cycles,
``zeroing`` high), and then ``window_enable`` is high and the window waits for
the first ``block_start``. The block that starts first is the first block after
lock. Its own set 0 holds its rows and zero columns, and it is decoded like any
set, with every flip into block 0 kept and every flip into the block before it
dropped. ``window_full`` is high from the period in which the first block after
lock is read out.

When the signal is lost or lock is lost during a period (``signal_lost``,
``!locked`` or ``block_abort``), the block being received is incomplete and its
set is never decoded. The set is not zeroed then, but it is zeroed when it next
has the clear role. A loss in the cycle of a period start cuts the block that
starts there, and the block that completes there is kept.

When no ``block_start`` has arrived by cycle 2,454 after the last period start
(the flywheel point), the timer starts the next period, and the block still
arriving is dropped as at a loss. Its column pass does not run, and its late
rows no longer spill into the in set. The block input sees ``window_enable``
fall and aborts the block, so its half tiles and row updates stop within a few
cycles. A ``block_start`` in the flywheel cycle itself starts its period as
usual instead.

In every case the window then enters flush, ``window_enable`` falls and
``flush`` rises. The flush timer starts a period once ``period_cycle`` has
reached 2,437, that is 2,438 cycles after the last one, or at once when the
flush begins later than that. A period that the flywheel starts, or that the
flush timer starts late, counts its cycles from the cycle at which the lock's
next period was due (16 cycles plus ``grid_lag`` back at a flywheel start),
so the issue stop, the pass limit and the timer's read-out mark of the flush
keep the lock's grid. This needs a read-out of the period that started by cycle 2,438, because
the bank it reads stays the in/out bank only up to the next period start, a
block period later. After a later read-out the count starts at 0. Every
complete block is read out with the flush bit, and sets are decoded only while
their block is complete, so the period after the last complete block decodes
only the out set. The first period start at which no block is left has
``readout_enable`` low, after which ``flush`` falls and the window is idle. An
idle window with the framer locked zeroes all four memories again and starts
with an empty window at the next frame A.

``readout_status`` from ``readout_early`` on (or at a period start without one)
describes the block entering read-out:
frozen for the first block after lock, flush when the period timer starts the
read-out (in flush or at the flywheel point), uncorrectable when its own set
ended its out-set period with a nonzero count (never for the first block after
lock, whose set holds a block never received), and corrected when a flip
committed into it. ``readout_timer`` is high in cycle 2,409 of every period
of the run and flush modes, after the issue stop and the drain. The output
starts the next read-out from it in flush, where the stream would have, and
outside flush when the stream's mark would come late, and then adds the
flush bit itself when the block's own mark can no longer come in time (see
Output).

Timing and the reference model
------------------------------

Without waiting, a result commits 10 cycles after its issue read. Its first
writes land at the end of that cycle, so a read 11 cycles after the issue read
sees them, and second writes land one cycle later. The reference model's
``--latency 10`` gives the same order as long as no pair waits, steals or needs
a second write cycle in one memory. Each of these moves the retire stage
against the issue, so the in-flight window of some results is shorter than in
the model, and a dropped result can then be counted differently. At the
design input BER that happens a few times a period at most.

Size
----

The counts come from the flow's synthesis (``make synth``, hierarchy kept,
slow Liberty).

==========================  ======  ==========
Unit                        Cells   Of which
                                    flip-flops
==========================  ======  ==========
rxfec_retire                10,503  1,477
rxfec_update                1,533   346
rxfec_syndrome_ram, each    409     10
==========================  ======  ==========

Four parts make up most of the retire stage, as measured by synthesizing it
with one part tied off at a time: the kept syndrome (two evaluations of 30
bits, about 2,100 cells), the commit data path with its slot and port selects
(about 2,500), the start check (48 comparisons of a 9-bit crossing address
with a pending write, about 1,400) and the in-flight marks (about 1,100). Each
of them carries one of the rules above at one pair a cycle. For example, a
second kept flip needs its own table and steps, because the next pair can
start in the cycle after.

The longest register path inside the retire stage is 7.6 ns at the slow
corner with ideal wires, from the stage 3 pair register through the landing
address and the in-flight range check into the hit table. The decoder input select has its own
copy of ``skid_valid`` to keep that path short, and it is held once for each
decoder, so each copy drives the 31 syndrome bits of one decoder.

Testbench
---------

``tests/window/run.sh`` lints every window module with Verilator and runs
``tests/window/window_bench.sv`` on the window with its real banks and the
PDK's model of the 1024x64 macro. The bench uses its own model of the 512x32
macro, which returns garbage when a read meets a write to the same word and
flags two writes to one word. It writes each block's error pattern straight
into the bank macros at the block's period start, and plays the stream side
through the row update port as the stream times it: 1020 updates a block, the
information rows of a row strip every 76 cycles and the check rows in a burst
of 64 every 305 cycles. The last row strip and the last burst (76 updates) come
after the next period start unless the run says otherwise, and the last update
is marked.

At every period end the bench checks each set in use against the true
syndromes of the banks' contents and the nonzero counts (the build set less the
updates still to come), and that the clear set is zero. At every period start
it checks the read-out block's wrong bits and status. Monitors check that no
update writes the in set after the first issue read of a period, that no period
with a set to decode waits 200 cycles for rows, that the update unit and the
retire stage never drive one port together, and that only the zeroing writes
the clear set.

===================  ==========================================================
Run                  What is checked
===================  ==========================================================
directed             no late rows, block 0 frozen with its two errors, block 1
                     uncorrectable from them, the three-flip case (12 cycles,
                     12 flips), the diagonal case (4 flips, 1 result dropped),
                     no block after block 5, so the flywheel drops it and
                     blocks 3 and 4 leave in flush, idle, first issue read 1
                     cycle after the period start
random at 1.0e-3     the 76 late updates offered from the period start, every
                     error of blocks 1 to 6 corrected, four passes a period,
                     statuses, the late rows taken one a cycle and the first
                     issue read 4 cycles after the last
late at 1.0e-3       the last row update 130 cycles after the period start
                     while the column pass sends, four passes in every
                     period, block 7 aborted 50 cycles into its period while
                     block 6's late rows come in, blocks 5 and 6 decoded and
                     read out in flush, block 7 never
stress at 4.0e-3     late rows as in the late run, offered on half the cycles,
                     true syndromes in every set under waiting and steals
===================  ==========================================================

The runs other than the directed one end with one more ``block_start`` and a
loss of signal 300 cycles later, so their last block is complete. The last run
prints ``338 passed, 0 failed``, with these figures:

=========  ===============  ===========  ==================  ====================
Run        Last row update  First issue  ``flip_space``      Passes a period
           taken (cycle)    read         low, worst period
=========  ===============  ===========  ==================  ====================
directed   before the       1            0                   4
           period start
random     75               79           0                   4, fourth pass done
                                                             by cycle 2,132
late       130              134          0                   4
stress     158              162          57                  3
=========  ===============  ===========  ==================  ====================

The random run completes four passes in every period with the seeds 2 to 5 as
well. With seed 3 it leaves 12 wrong bits in its last block and 6 flips more
than errors. That seed gives the same result without late rows and with a
behavioural model of the banks, so it is a miscorrection of the code at this
BER and not of the schedule.

Copies of the RTL with one fault each failed the bench: no wait for the late
rows, a wait that ends when the last row update is taken rather than written,
rows always into the build set, a loss that leaves the rows owed, late rows
without priority, a nonzero count that ignores updates into the in set, and a
column pass whose own updates go ahead of the late crossings (three periods of
the late run with fewer than four passes). A
merge that ignores the memory passes, because no traffic brings a late row and
a column update of the same word within two cycles (the late rows are words
446 to 509 while the column pass is still below word 64).

Data banks
==========

The three banks sit in ``rxfec_banks`` inside the window unit. Each bank
(``rxfec_bank``) has four ``rxfec_sram_1024x64`` wrappers, which hold the
tile at address 32 t + s with its rows placed as in the table of section
Memories. ``rxfec_banks`` places the rows by wiring (``macro_slot`` in
``rxfec_bank_pkg``), so the stream's port and the column pass see the tile in
grid order, and the result queues carry a flip's tile row as its macro and
slot. Every macro has its own
enable, address and bit mask, so the four macros of a bank can serve four
different accesses in the same cycle. The write-back (``rxfec_writeback``) and
the column pass (``rxfec_column_pass``) share one root clock gate that is open
only while they have work.

Roles and routing
-----------------

The roles rotate in the cycle in which ``period_start`` is high. From that
cycle on, ``inout_bank`` names the in/out bank, and the role of bank b is its
distance (b - ``inout_bank``) mod 3:

========  ========  ====================================================
Distance  Role      Requests
========  ========  ====================================================
0         in/out    the stream's port, passed through unchanged
1         older     flip write-back of block i-1
2         newest    column pass reads and flip write-back of block i
========  ========  ====================================================

Each bank picks the channel of its role with a select in its own channel, and
the select sits between the request registers and the macro pins. The
``inout_bank`` input must therefore change only in a ``period_start`` cycle and
stay valid until the next one. ``pass_enable`` is sampled in the
``period_start`` cycle.

Every access has the same latency. A read made in cycle n reaches the wrapper's
capture flops at the end of cycle n+1, so its word is at the port in cycle n+2,
and it stays there until the next read of that macro. The read data of a role
are selected by the role that the banks had in cycle n, not in cycle n+2, so a
read in the last cycle of a period still returns the word of the bank it was
made to. For example, a read of the in/out bank in the cycle before
``period_start`` returns its data in the first cycle of the new period, while
that bank has already become the newest.

The two read selects (in/out and newest) are registered one-hot, with the
bank of cycle n+1 as their input. Each of the four macro lanes has its own
copy, so that a select bit drives the 64 data bits of one lane instead of all
768 gates of a role's read path across the three banks.

Note that the pass and the read-out need two separate 256-bit read paths,
because both run for most of a period. The write-back does not need one: the
write half of a read-modify-write takes its data from the macro's own capture
flops, inverted, inside the bank's channel.

Flip write-back
---------------

A flip is applied by read-modify-write of its macro word. The word is read,
and two cycles later its inverse is written under a mask that holds only the
flipped bits, so bits outside the mask are never rewritten from the capture
flops. Reads of all four macros are issued in the same cycles and never in a
cycle that has a write, which gives the pattern read, read, write, write per
macro (two words in four cycles) and leaves whole cycles free for the pass.

Committed flips go through two stages:

* A result queue per decoder takes that decoder's flips of a cycle as one
  entry. Decoder 0 walks the out set, so all of its committed flips lie in one
  row of the older block, and its queue keeps that row once (entries of 39
  bits rather than 60). Decoder 1's entries hold every flip in full and also
  carry ``flip_crossing`` (91 bits).
* A flip buffer per bank (newest and older) takes one queued result a cycle
  when it has a free entry for each tile row that the result's flips touch.
  Flips are merged by tile row (address and
  tile row, 16 bits) with an exclusive OR, so a bit flipped twice cancels.
  The flips of one result all lie in one row or one column of a block, and
  those of a row share a tile row when they share a strip, which is where
  nearly all merges come from. Merging the whole 64-bit word instead would
  have cost about 5,000 cells more for a few percent fewer accesses (3,866
  newest flips of a trace fell on 3,628 words and 3,802 tile rows).

An entry takes further flips until its write is issued. A flip that arrives in
the write cycle starts a new entry, whose read comes after that write. An entry
is free again in its own write cycle, because its key and mask change only at
the end of that cycle.

The newest buffer takes no result while the late crossings are full, unless
none of the result's flips lies in a strip that the pass has reached. Only
such flips can need a crossing, so the others go on while the build-set port
is busy.

The head of a result queue is a register that holds the oldest result itself,
so the 16 places of a queue are the head and 15 entries behind it, written and
read under one-hot pointers that rotate. A flip buffer entry carries its own
read and write stage flags, and because reads and writes never share a cycle,
each macro's address, flip bits and tile row are an OR over the entries of that
macro. The write-back channel of each role therefore reaches the banks as 16
flip bits and a one-hot tile row per macro, and every bank spreads them over
its 64-bit mask.

``flip_space`` is high while both result queues have at least 12 free entries
(``RETIRE_DEPTH``). The scheduler must issue only in cycles in which
``flip_space`` is high, and a codeword issued in cycle n must retire by cycle
n+11, so at most 12 results per decoder can still arrive after ``flip_space``
falls.

Sizes
~~~~~

The design BER is 1.0e-3, at which the newest bank takes 258 flips a period on
average (310 at most) and the older bank 5 (24 at most). The load peaks near
4e-3 with about 570 newest and 620 older flips a period. We size the buffers so
that the decoders never lose an issue slot at either load.

=====================  =======  ===============================================
Buffer                 Entries  Reason
=====================  =======  ===============================================
result queue, each     16       12 for the retire pipeline, 4 to work in
newest flip buffer     11       rows r and r+1 lie in the two macros of a pair,
                                each of which writes a tile row in two cycles,
                                and packed rows need the eleventh (section Late
                                row updates)
older flip buffer      6        decoder 0's rows sweep the macros the same way
late crossings         2        results of the later passes waiting for the
                                build-set port, which they take ahead of the
                                pass's own updates
=====================  =======  ===============================================

The sizes come from the unit testbench, which replays flips of the reference
window (``tests/cases/bank_flip_trace.txt``) through a retire pipeline that
issues only while ``flip_space`` is high:

===================  ==============  ==============  ============  ============
Flip buffers         Stall cycles    Stall cycles    Slots lost    Cells of
(newest, older,      at 1.0e-3       at 4e-3         at 4e-3       the unit
late)                (per period)    (per period)    (per period)
===================  ==============  ==============  ============  ============
8, 4, 2              12 to 18        369 to 493      211 to 335    23,291
10, 6, 4             0               4 to 28         0             25,845
11, 6, 2             0               1 to 28         0             25,640
12, 8, 4             0               27 to 45        0             28,052
===================  ==============  ==============  ============  ============

The 8, 4, 2 and 12, 8, 4 rows were measured with the earlier schedule, in
which the pass's updates went ahead of the late crossings, a buffer took a
result only with three free entries and macro k held tile rows 4k to 4k+3. The
10, 6, 4 row has the column pass starting at the period start, and the 11, 6, 2
row, which is built, starts it at cycle 672. The later start leaves the late
crossings only the flips of the later passes, 33 to 42 a period at 4e-3 and
none at the design BER, so two entries serve them. Its cells are those of the
10, 6, 4 row less the 203 by which the flow's synthesis of the two differs.

Draining
~~~~~~~~

Every flip must be in its bank before ``period_start``, because the older bank
is then read out and the buffers are tied to roles, not to banks.
``writeback_idle`` is high when both queues, both buffers and the late
crossings are empty. Entries below the write-back threshold wait while the pass
runs, so the drain counts from the later of the last retire and the pass's last
read. In the worst case every queued flip is an older flip in one macro:
32 results of 3 flips and 6 buffer entries are 102 tile rows at two cycles
each, about 210 cycles. The testbench measured at most 96 cycles (six flips a
cycle, all older flips in macro 0) and 0 to 10 cycles with the traces. The
window's issue stop at cycle 2,190 leaves the last retire (11 cycles) and this
worst-case drain (210 cycles) before the read-ahead starts at cycle 2,411.

Column pass
===========

Schedule
--------

The pass starts at cycle 672 after ``period_start`` (``PASS_START``). In a
period that runs four passes, the fourth starts by the pass-start limit of
cycle 1,680 and the second and third take 510 cycles each, so the first pass
issues its last codeword by cycle 659 and commits it by cycle 670. Its newest
flips are then in the newest buffer or the bank, and the buffer writes them
before the pass reads their strip, so they need no late crossing. Until its
start the pass is not active, and the buffer holds no flip back and sends no
crossing.

The pass reads the newest bank one tile a cycle, column strip s = 0 to 31 and
row strip t = 0 to 31 within a strip, at address 32 t + s. A read granted in
cycle n is made in cycle n+1, and its tile is added in cycle n+3 straight from
the capture flops. For every tile column c the pass keeps a Horner sum

    sum = sum * alpha^(16k) + sum over tile rows r of bit(r, c) alpha^(k (15 - r))

for k = 1, 3 and 5, and the parity as a plain exclusive OR. After row strip 31
a bit at block row a carries alpha^(k (511 - a)), and a final multiply by
alpha^(507 k) turns that into ``bit_syndrome(a)``. Tile rows 14 and 15 of row
strip 31 (grid rows 510 and 511, which hold the overhead) are left out. The
flag that restarts the sums at row strip 0 is held in eight copies, one for
every two tile columns, because it clears 496 sum bits.

At the end of a strip the 16 sums move to output registers, and the next strip
runs while they leave one a cycle, scaled on the way out, as build-set updates
to word b = 16 s + c - 1. Column 0 of strip 0 and column 15 of strip 31 are
padding and are not sent, so a pass sends exactly 510 updates. Late crossings
(below) share the output and go first, unless the pass is urgent. A full late
queue stops the newest buffer and with it the decoders, while the pass only
waits at the end of a strip whose output has not left yet, and its slack
counter covers that wait. The pass needs the build-set port to take its 16
updates before the next strip ends, that is 16 updates in 32 cycles.

``pass_done`` is high while no pass runs. It goes low in the cycle after a
``period_start`` with ``pass_enable`` high and rises when the pass's last
update has been taken.

Deadline
--------

The pass must have read its last tile by cycle 2,048 after ``period_start``.
That leaves 390 cycles for the last 16 updates, the late crossings still
queued and the window's update pipeline before the build set becomes the in
set. Write-back normally goes first while four or more entries wait or the
newest buffer cannot take a result, and the pass takes the other cycles. A
slack counter starts at 2,048 - 1,024 - 37 - 8 = 979 at ``period_start``,
loses one each cycle and gains one with each read, so it holds 307 when the
pass starts. When it turns negative the pass is urgent: it takes
every cycle that has no write already due, its updates go ahead of the late
crossings, and the newest buffer takes no new result, so the decoders stall
through ``flip_space``. The 37 cycles cover the
eleven buffered tile rows at three cycles each and the 8 cycles the pipeline.

=========================  ===========  ============  ==============
Load                       Last read    Urgent from   Newest bank
                           (cycle)      (cycle)       macro cycles
=========================  ===========  ============  ==============
no flips                   1,698        never         42%
design BER, traced         1,698-1,701  never         46-47%
4e-3, traced               1,752-1,775  never         52%
packed rows                1,698        never         45%
newest bank saturated      2,014        1,050         67%
=========================  ===========  ============  ==============

The older bank used at most 14% of its macro cycles with the traces.

Hold rule as built
------------------

The strip P of the pass is current from the grant of the last read of strip
P-1 (from the pass's start for strip 0) until the grant of its own last read.
A newest flip is classified when it enters the newest flip buffer:

=================================  ==========================  ===============
Flip into strip s                  Written                     Crossing sent
=================================  ==========================  ===============
s < P, or the pass has finished    any time                    yes
s = P, merging into an unheld      with that entry, before     no
entry that waits                   the pass reads strip P
s = P, otherwise                   after strip P has been      yes
                                   read (held)
s > P                              before the pass reaches s   no
no pass yet in this period         any time                    no
=================================  ==========================  ===============

The pass starts strip P only when no unheld entry of strip P waits in the
buffer or waits for its write. A flip that is still in the result queue when
the strip starts counts as new and is held. The crossing of a flip is sent at
once, into word b with value ``flip_crossing``, rather than when the held
entry is released. The build set is not read before the next period, so the
sum is the same, and it equals the column syndromes of the corrected newest
block.

Testbench
=========

``tests/banks/run.sh`` lints the bank RTL with Verilator and runs
``tests/banks/banks_tb.sv`` with the PDK's SRAM and clock gate models. The
bench writes a random block into the in/out bank every period and reads the old
one out, and retires flips through a pipeline of 11 cycles that issues only
while ``flip_space`` is high. A mirror of the banks follows every write and
flip. At each period end the exclusive OR of all build-set updates must equal
the column syndromes of the mirror's newest block, every flip must be written,
and every tile read out must equal the mirror. From cycle 2,411 of every period
the bench pulses ``readout_early``, reads the older bank on the read-ahead port
and writes the in/out bank in the same cycles, and every word read must equal
the older bank's mirror. The bench issues flips up to cycle 2,190.

==============================  ===============================================
Period                          Flips
==============================  ===============================================
pass without flips              none
random flips                    random results into both banks
flips at strip boundaries       newest flips into the strip the pass reads and
                                the next one
trace periods 0 to 5            the reference window at 1.0e-3 and 4e-3
packed rows                     three newest flips in each row of a 48-row and
                                a 31-row band in the first pass, at most 60
                                stall cycles
six flips a cycle               three older flips in macro 0 and three newest
                                flips with every result
newest bank saturated           decoder 1 results every cycle
flips without a pass            random results, no build-set update expected
==============================  ===============================================

A monitor also checks that no newest write lands in a strip between the
pass's first and last read of it, and the bench checks the two-cycle read
latency and a read made in the last cycle of a period. The result queue also
runs on its own (``tests/banks/queue_tb.sv``) against a queue model, in phases
that fill it to all 16 places, empty it and keep it in between, so that pushes
go both to the entries and straight to the head. The last run gave
"111 passed, 0 failed". Copies of the RTL with one fault each (no hold, no
drain, no crossing for merged held flips, an undelayed read select, a wrong
final constant, a read-ahead port routed to the in/out bank, padding rows summed, a write without inversion, merging by OR
instead of exclusive OR, no urgent mode, a retire reserve of 6) each failed
the bench, and so did flips into padding, a newest flip from decoder 0, and an issue stop
30 cycles before the period end (the assertion fires on the read-ahead port).
A copy that places tile rows 4k to 4k+3 in macro k failed the packed rows'
bound with 75 stall cycles.
A queue whose head takes a push only when the queue is empty failed both
benches, and decoder 0 flips of one result in two rows fire the assertion that
guards the row kept once in decoder 0's queue.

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

``clk_axi`` and ``clk_core`` are timed together, and the block balances its
trees from the pins. The chip may deliver ``clk_axi`` to its pin up to 0.5 ns
before or after ``clk_core``, so every path between the two clocks is timed
with that difference on top of the clock uncertainty, 0.8 ns for setup and
0.55 ns for hold. ``tests/resets/axi_phase.tcl`` (``make axi-phase-check``)
reads these from the crossing paths of the synthesized netlist and fails if
they fall short of the integration notes' figure.

The three resets are active low, asserted asynchronously and released through
a two-stage synchronizer in their own domain. The core domain also enters
reset from a synchronized copy of ``rst_core_n``, at its 11th edge after the
pin (section Registers). The minimum length of ``rst_rx_n`` and ``rst_axi_n``
is 8 cycles of their own clock, and of ``rst_core_n`` 16 core cycles. Either of
``rst_rx_n`` and ``rst_core_n`` clears both FIFO pointers, and the FIFO takes no
word until both are released. The interface specification gives what each
reset alone does at the ports.

A register that a reset clears at once is read only by registers that the same
reset clears, or by the first stage of a synchronizer. Other domains see the
reset through a synchronizer of their own and enter it on their own edge:

==============  ========================================  ==============================================
Reset           Cleared at once                           Seen through a synchronizer
==============  ========================================  ==============================================
``rst_rx_n``    FIFO write side, ``u_fifo.u_rx_alive``    ``u_fifo.u_rx_sync`` on ``clk_core``: the loss
                                                          of signal and the FIFO read side
``rst_core_n``  FIFO write side, ``irq``,                 ``u_core_reset`` on ``clk_core``, entered at the
                ``u_regs.u_core_alive``                   11th edge: the core logic. ``u_regs.u_core_running``
                                                          on ``clk_axi``: the readies
``rst_axi_n``   response valids, responses, ``irq``,      ``u_regs.u_engine_sync`` on ``clk_axi``: the
                ``u_regs.u_engine_alive``                 AXI engine
==============  ========================================  ==============================================

``tests/resets/check_resets.py`` (``make reset-check``) checks the rule on the
elaborated RTL and lists every register that breaks it. It has one accepted
exception, listed with its reason in ``tests/resets/waivers.toml``: the FIFO
read side's ``word_valid`` and ``word_missing`` read the entries' flags, which
the write side's reset can change through the entry clock gates in the core
cycles before ``rx_running`` falls (section Input FIFO and resets).

Clock gating
------------

Wide register groups on ``clk_core`` are clocked through a gate whose enable
is the condition under which the group loads, so that the core clock reaches
only a few hundred flip-flops once the line is idle. Most groups already load
on a valid flag or a write select, and their gate takes that flag, so the
gate changes nothing but the clock. A pipeline stage whose value is only read
in the cycle after a valid flag is clocked by that flag as well, and it holds
its last value instead of following an idle input. For example, the framer's
search result is read only when ``search_valid`` is high, so the search stage
loads only when ``window_valid`` is high in search the cycle before.

Gated flip-flops normally have no reset. Where a gated group keeps its
asynchronous reset, the reset is also part of the enable. The reset then
works even in a simulation that starts with the reset already low, which
gives the flip-flop no reset edge.

The gates on the stream side and in the window, beyond the per-entry gates of
the queues and the memory capture gates:

=============================  ==========================================  ======================================
Group                          Enable                                      Registers
=============================  ==========================================  ======================================
FIFO read word                 ``read_ready``                              ``word_data``
FIFO read pointers             ``read_ready`` or reset                     read pointer, Gray copy, entry select
Framer control                 a word, any valid stage, a loss of signal   state, offset, position, valid flags
                               that still has to clear the state, reset
Framer word window             ``word_valid``                              256-bit window
Framer search stage            ``window_valid`` in search                  head match, offset, window bits 239 to 73
Framer confirm stage           ``search_valid`` in search, until a         confirmation, its offset, candidate's
                               candidate is taken                          MFAS bit 0
Framer aligned word            ``window_valid``                            aligned word and position
Framer stream word             ``aligned_valid``                           ``stream_data``, word number, scrambler
Output port addresses          any bank access of the output unit          in/out and read-ahead addresses
Row update queue               update clock (``row_update_valid`` in it)   index, value and last flag
Retire issue and capture       ``issue_fire``, the A read a cycle before   issued and captured indices
Retire skid                    a capture word that must move to the skid   skid index and syndromes
Retire row contribution        ``period_start`` or a pair in stage 3       row contribution
Nonzero count                  a count change, a clear of a nonzero        count of each syndrome memory
                               count, reset
Register counters              a counter event, clear, lock or reset       the five counters and iterations
Register read word             a read access                               ``core_read_data``
=============================  ==========================================  ======================================

The line word is held at zero in front of the FIFO entries while ``rx_valid``
is low, because the line keeps toggling through a loss of signal.

With the line idle and the window flushed, every gate is closed. What still
runs on ``clk_core`` are the synchronizers and reset stages, the scheduler's
period timer, the output emitter with its pacer, and the small control
registers of the block input, the output and the window, about 660
flip-flops in all.

Modes
=====

The functional mode is ``func``. In the scan shift mode ``shift`` all three
clock ports run at 25 MHz with ``scan_en`` and ``test_mode`` high, on 16 scan
chains that never mix clock domains. Every clock gate is an instance of
``rxfec_clock_gate`` with its test enable driven by ``scan_en | test_mode``.

RTL freeze
==========

The RTL is frozen from the landing that carries this section. The outline
is fixed with it, from the measured cells at the starting utilization of
46% (rxfec floorplan, section Outline):

==========================  =========================================
Item                        Value
==========================  =========================================
Logic cells at synthesis    97,242 (99,303 in the placement of run r10,
                            95,615 after the decoder change of run r13,
                            95,779 after the register copies of run r16,
                            95,909 after the head pointer copies of
                            run r30)
Standard-cell area, placed  2.25 mm2 in run r10, 47.7% of the core
                            less the macros
Core                        2380.32 x 3568.32 um, 8.494 mm2
Die                         2400.48 x 3591.00 um
==========================  =========================================

After freeze, an RTL change needs a reason from a report, a review or a
failing test, and the change and its reason are recorded in the run records.
The open timing of the decoders' second stage (run r10) is such a reason, and
so are the worst placed paths of run r13, which start at select and stage
registers of high fanout (run r16), and the output's write queue head
pointer, which led the worst placed paths once the repair ran in rounds
(run r30).

Late changes
============

Two functional changes came after the netlist freeze, as ECOs on the routed
database of the base. Their RTL and bench changes are patches on a copy of
the sources, so this document, the RTL and the bench describe the base. The
ECO revisions document (Mariner-RXFEC ECO revisions) gives each revision,
what its ports and registers show, and its cost.
