Specification
=============

The estimator returns the fractional CABAC bit cost of every block of every intra candidate of a
macroblock, and then commits the context states and neighbor flags of the modes that the partner has
chosen. The partner sends, for each macroblock, the quantized coefficients of all 26 candidates
followed by a chosen-modes record. Sixteen lanes each code one candidate at a time, and load the
next while they do. A lane binarizes its candidate in standard coding order and adds up the cost of
every bin from the context states that the candidate starts from. The commit unit then codes the chosen blocks once more from the same start state, which
gives the start state and the neighbor flags of the next macroblock. The block costs of a macroblock
go back to the partner in one result record, and a copy of it with a digest of the committed state
goes to the trace.

Costs are estimates only. No arithmetic coder runs, so a bin costs the information content of its
value under the current probability state, read from a table. The coding rules (binarization, context
selection and state update) are those of ITU-T H.264, clause 9.3, for frame-coded intra macroblocks
with ChromaArrayType 1 (4:2:0) or 2 (4:2:2). The probability tables are loaded from a table file, so
the hardware sees only states, transitions and costs.

Everything in this document is implemented bit-exactly by the Python model in ``model/``, which is
the reference for every cost, state, flag, digest and record. Record formats, the link protocol,
registers and the table loader are given in the interface reference.

Candidates and blocks
---------------------

A candidate is one prediction mode applied to every block of its partition. Candidates are numbered
0 to 25.

==========  ===========  ========================================  ========  ============
Candidate   Type         Mode                                      Blocks    Coefficients
==========  ===========  ========================================  ========  ============
0 to 8      Intra 4x4    Intra4x4PredMode = candidate              16        256
9 to 17     Intra 8x8    Intra8x8PredMode = candidate - 9          4         256
18 to 21    Intra 16x16  Intra16x16PredMode = candidate - 18       17        256
22 to 25    Chroma       intra_chroma_pred_mode = candidate - 22   10 or 18  128 or 256
==========  ===========  ========================================  ========  ============

The blocks of a candidate are sent and coded in this order, with the coefficients of a block in scan
order:

===========  =========================================================  ============  ============
Type         Blocks in coding order                                     ctxBlockCat   Coefficients
===========  =========================================================  ============  ============
Intra 4x4    luma4x4BlkIdx 0 to 15                                      2             16 each
Intra 8x8    luma8x8BlkIdx 0 to 3                                       5             64 each
Intra 16x16  luma DC, then AC blocks luma4x4BlkIdx 0 to 15              0, then 1     16, 15 each
Chroma       Cb DC, Cr DC, Cb AC 0 to 3 (or 7), Cr AC 0 to 3 (or 7)     3, then 4     4 or 8, 15
===========  =========================================================  ============  ============

Luma 4x4 blocks use the frame zig-zag scan and 8x8 blocks the 8x8 frame zig-zag scan. An AC block
holds scan positions 1 to 15 of its 4x4 block. The chroma DC block has 4 coefficients in raster order
(c0 to c3) for 4:2:0 and 8 coefficients in the standard's 4:2:2 chroma DC scan order. The chroma AC
blocks of one component are numbered in raster order in a grid two blocks wide and two (4:2:0) or
four (4:2:2) blocks tall. The estimator never reorders coefficients, so the scan order is the
partner's concern.

A macroblock has 9 x 256 + 9 x 256 + 4 x 256 + 4 x 128 = 6,144 coefficients in 4:2:0 and 6,656 in
4:2:2. It has 9 x 16 + 9 x 4 + 4 x 17 + 4 x 10 = 288 block costs in 4:2:0 and 320 in 4:2:2, returned
in candidate order and, within a candidate, in coding order.

Chroma format
-------------

One configuration serves both chroma formats. The current format is ``CONTROL.chroma_422``, and the
dispatcher, the lanes, the commit unit and the packer take it as a core-domain level,
``chroma_422``. It changes only while the estimator is idle, so no candidate or commit sees it
change and no candidate keeps a copy of it. The format is also carried in bit [3] of the header of
every candidate, chosen-modes and frame-start record and of every result record, and so of every
trace unit.

A change of the format starts a link restart and applies from the first frame start after it. The
first macroblock of a frame is first in its slice, so no macroblock has a neighbor or a start state
of the other format. A core reset keeps the format, a loss of PLL lock included, and only the board
reset clears it to 4:2:0. A record of the other format is dropped with every incomplete macroblock
(Link behaviour and resets). The register rules are given in the interface reference.

A slot of the macroblock buffer has 512 rows of 16 coefficients, and coefficient j of a candidate is
in bank j mod 16, row j / 16 from the candidate's first row:

===============  ===================================  ===================================
Candidates       Rows, 4:2:0                          Rows, 4:2:2
===============  ===================================  ===================================
c = 0 to 21      16 from 16c                          16 from 16c
c = 22 to 25     8 from 352 + 8(c - 22)               16 from 352 + 16(c - 22)
===============  ===================================  ===================================

A 4:2:2 macroblock therefore fills 416 of the 512 rows.

Context numbering
-----------------

The estimator uses 237 contexts, numbered densely. The commit broadcast, the state digest and the
table file use the dense number. This document gives the standard ctxIdx.

==========  ==============  ==============================================
Dense       ctxIdx          Syntax elements
==========  ==============  ==============================================
0 to 3      73 to 76        coded_block_pattern prefix (luma)
4 to 11     77 to 84        coded_block_pattern suffix (chroma)
12 to 31    85 to 104       coded_block_flag, ctxBlockCat 0 to 4
32 to 92    105 to 165      significant_coeff_flag, ctxBlockCat 0 to 4
93 to 153   166 to 226      last_significant_coeff_flag, ctxBlockCat 0 to 4
154 to 202  227 to 275      coeff_abs_level_minus1, ctxBlockCat 0 to 4
203 to 217  402 to 416      significant_coeff_flag, ctxBlockCat 5
218 to 226  417 to 425      last_significant_coeff_flag, ctxBlockCat 5
227 to 236  426 to 435      coeff_abs_level_minus1, ctxBlockCat 5
==========  ==============  ==============================================

Dense = ctxIdx - 73 for ctxIdx 73 to 275, and ctxIdx - 402 + 203 for ctxIdx 402 to 435.

Context selection
-----------------

Every bin below, except the Exp-Golomb suffix and the sign, is coded with a context. The offsets per
ctxBlockCat are those of ITU-T H.264, Table 9-40, for frame-coded macroblocks.

============================  ===========  =====  =====  =====  =====  =====
Syntax element                Base ctxIdx  Cat 0  Cat 1  Cat 2  Cat 3  Cat 4
============================  ===========  =====  =====  =====  =====  =====
coded_block_flag              85           0      4      8      12     16
significant_coeff_flag        105          0      15     29     44     47
last_significant_coeff_flag   166          0      15     29     44     47
coeff_abs_level_minus1        227          0      10     20     30     39
============================  ===========  =====  =====  =====  =====  =====

ctxBlockCat 5 has its own ranges: significant_coeff_flag from 402, last_significant_coeff_flag from
417 and coeff_abs_level_minus1 from 426.

coded_block_pattern prefix
~~~~~~~~~~~~~~~~~~~~~~~~~~

The prefix is four fixed-length bins, one per 8x8 quadrant b8 = 0 to 3 in that order, each equal to
bit b8 of CodedBlockPatternLuma (ITU-T H.264, clause 9.3.3.1.1.4):

    ctxIdx = 73 + condTermFlagA + 2 x condTermFlagB

condTermFlagN is 1 when the quadrant N is available and its CodedBlockPatternLuma bit is 0, and 0
otherwise, so an unavailable neighbor macroblock gives 0. For an internal neighbor the bin already
coded for that quadrant is used.

======  ===========================  ===========================
b8      Quadrant A                   Quadrant B
======  ===========================  ===========================
0       left macroblock, bit 1       top macroblock, bit 2
1       internal, bin 0              top macroblock, bit 3
2       left macroblock, bit 3       internal, bin 0
3       internal, bin 2              internal, bin 1
======  ===========================  ===========================

coded_block_pattern suffix
~~~~~~~~~~~~~~~~~~~~~~~~~~

The suffix is CodedBlockPatternChroma, truncated unary with cMax 2 (0 as "0", 1 as "10", 2 as
"11"). Bin 1 is coded only when bin 0 is 1.

======  ======================================  ====================================================
Bin     ctxIdx                                  condTermFlagN = 1 when neighbor N is available and
======  ======================================  ====================================================
0       77 + condTermFlagA + 2 x condTermFlagB  its CodedBlockPatternChroma is not 0
1       81 + condTermFlagA + 2 x condTermFlagB  its CodedBlockPatternChroma is 2
======  ======================================  ====================================================

An unavailable neighbor gives 0.

coded_block_flag
~~~~~~~~~~~~~~~~

    ctxIdx = 85 + {0, 4, 8, 12, 16}[ctxBlockCat] + condTermFlagA + 2 x condTermFlagB

The flag is 1 when the block has a nonzero coefficient. For a neighbor macroblock that is not
available, condTermFlagN is 1, because the current macroblock is intra (ITU-T H.264, clause
9.3.3.1.1.9). For an available neighbor it is the coded_block_flag of the neighboring block
transBlockN. Every macroblock here is intra and its CBP follows from its coefficients, so that flag
reduces to the rules below.

===========  ==========================================================================================
ctxBlockCat  condTermFlagN for an available neighbor
===========  ==========================================================================================
0            1 when the neighbor macroblock is Intra 16x16 and its DC block is nonzero, else 0
1, 2         1 when the neighbor 4x4 block is nonzero; in an Intra 8x8 macroblock, when the 8x8 block
             that contains it is nonzero; in an Intra 16x16 macroblock, when its AC block is nonzero
3            1 when the neighbor macroblock's DC block of the same component is nonzero
4            1 when the neighbor chroma AC block of the same component is nonzero
===========  ==========================================================================================

A block in a quadrant whose CBP bit is 0 has no nonzero coefficient, so the rule "nonzero" also gives
0 where the standard finds transBlockN not available. The same holds for the AC blocks of an Intra
16x16 macroblock with CodedBlockPatternLuma 0 and for chroma blocks that CodedBlockPatternChroma
excludes.

ctxBlockCat 5 has no coded_block_flag when ChromaArrayType is not 3. The 8x8 block is coded when its
CBP bit is 1 and its flag is inferred to be 1 (ITU-T H.264, clause 7.4.5.3.3), which is why an Intra
8x8 neighbor contributes "8x8 block nonzero" above.

Significance map
~~~~~~~~~~~~~~~~

For each scan position levelListIdx from 0 to maxNumCoeff - 2, significant_coeff_flag is coded, and
for a significant coefficient last_significant_coeff_flag follows it. The map ends at the last
nonzero coefficient. When the map reaches levelListIdx = maxNumCoeff - 1 that coefficient is
inferred significant and no bin is coded for it (ITU-T H.264, clause 9.3.3.1.3).

===============  ==========================================  ==========================================
ctxBlockCat      significant_coeff_flag ctxIdx               last_significant_coeff_flag ctxIdx
===============  ==========================================  ==========================================
0, 1, 2, 4       105 + offset + levelListIdx                 166 + offset + levelListIdx
3                105 + 44 + Min(levelListIdx / NumC8x8, 2)   166 + 44 + Min(levelListIdx / NumC8x8, 2)
5                402 + sig8x8[levelListIdx]                  417 + last8x8[levelListIdx]
===============  ==========================================  ==========================================

NumC8x8 is 1 for 4:2:0 and 2 for 4:2:2, and the division is an integer division. In 4:2:2 the
chroma DC positions therefore share contexts in pairs. A Cb DC block [1, 1, 0, 0, 0, 0, 0, 0] codes
significant_coeff_flag 1 at ctxIdx 149 and last_significant_coeff_flag 0 at 210 for position 0,
then significant_coeff_flag 1 at 149 and last_significant_coeff_flag 1 at 210 for position 1, so
each context is used on consecutive bins of its kind. Positions 2 and 3 use 150 and 211, positions
4 to 6 use 151 and 212, and position 7 codes no map bin. In 4:2:0 the block [1, 1, 0, 0] codes
position 1 at 150 and 211.

The ctxBlockCat 5 increments are the frame-coded columns of ITU-T H.264, Table 9-43, for
levelListIdx 0 to 62:

======  ================================================================
Index   sig8x8[index], last8x8[index]
======  ================================================================
0-15    sig 0 1 2 3 4 5 5 4 4 3 3 4 4 4 5 5
        last 0 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1
16-31   sig 4 4 4 4 3 3 6 7 7 7 8 9 10 9 8 7
        last 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2
32-47   sig 7 6 11 12 13 11 6 7 8 9 14 10 9 8 6 11
        last 3 3 3 3 3 3 3 3 4 4 4 4 4 4 4 4
48-62   sig 12 13 11 6 9 14 10 9 11 12 13 11 14 10 12
        last 5 5 5 5 6 6 6 6 7 7 7 7 8 8 8
======  ================================================================

Levels and signs
~~~~~~~~~~~~~~~~

The nonzero coefficients of a block are coded in reverse scan order. Each codes
coeff_abs_level_minus1 and then coeff_sign_flag. coeff_abs_level_minus1 is binarized as UEG0 with
signedValFlag 0 and uCoff 14: a truncated unary prefix of Min(value, 14) with cMax 14, and for a value
of 14 or more a k = 0 Exp-Golomb suffix of value - 14 in bypass bins.

=========================  ====================================================================
Prefix bin                 ctxIdxInc
=========================  ====================================================================
0                          0 if numDecodAbsLevelGt1 != 0, else Min(4, 1 + numDecodAbsLevelEq1)
1 to 13                    5 + Min(4 - (ctxBlockCat == 3 ? 1 : 0), numDecodAbsLevelGt1)
=========================  ====================================================================

ctxIdx is 227 + {0, 10, 20, 30, 39}[ctxBlockCat] + ctxIdxInc, or 426 + ctxIdxInc for ctxBlockCat 5.
The two counters start at 0 for every block and count the levels already coded in that block with
absolute value 1 and above 1. The suffix of v = coeff_abs_level_minus1 - 14 is
2 x floor(log2(v + 1)) + 1 bypass bins. The sign is one bypass bin. Coefficients are 16-bit two's
complement, so an absolute value reaches 32,768 and a suffix at most 29 bins.

Order of bins
~~~~~~~~~~~~~

A candidate codes its CBP bins first and then its blocks in coding order. Within a block it codes
coded_block_flag, then the significance map with each last flag after its significance flag, then
the levels. CBP, coded_block_flag, map and level contexts are disjoint sets, so the states come out
the same for any interleaving of the sets as long as each set is coded in this order. The lane uses
this to run its significance and level engines concurrently. It also codes each CBP bin at the
first block of its quadrant (block 4 x b8 of an Intra 4x4 candidate, block b8 of an Intra 8x8
candidate, the first chroma block for the chroma bins), after the bins of the earlier quadrants,
which the same rule allows.

Neighbors inside the macroblock
-------------------------------

Neighbor blocks follow ITU-T H.264, clauses 6.4.11.4 (luma 4x4 blocks) and 6.4.11.1 with 6.4.11.5
(chroma). A neighbor inside the current macroblock is a block of the same candidate (or, in the
commit, of the chosen blocks). A neighbor outside it is an edge position of the left macroblock A or
the top macroblock B, read from that macroblock's stored flags.

The table gives A and B for each luma4x4BlkIdx. "A row r" is row r of the left macroblock's right
column and "B col c" is column c of the top macroblock's bottom row. The same table serves the AC
blocks of Intra 16x16.

=======  =============  ========  ========  =======  =============  ========  ========
blkIdx   Column, row    A         B         blkIdx   Column, row    A         B
=======  =============  ========  ========  =======  =============  ========  ========
0        0, 0           A row 0   B col 0   8        0, 2           A row 2   2
1        1, 0           0         B col 1   9        1, 2           8         3
2        0, 1           A row 1   0         10       0, 3           A row 3   8
3        1, 1           2         1         11       1, 3           10        9
4        2, 0           1         B col 2   12       2, 2           9         6
5        3, 0           4         B col 3   13       3, 2           12        7
6        2, 1           3         4         14       2, 3           11        12
7        3, 1           6         5         15       3, 3           14        13
=======  =============  ========  ========  =======  =============  ========  ========

Chroma AC blocks of each component use the component's own grid:

=======  ============  ========  ========  ============  ========  ========
Block    4:2:0 column  A         B         4:2:2 column  A         B
         and row                           and row
=======  ============  ========  ========  ============  ========  ========
0        0, 0          A row 0   B col 0   0, 0          A row 0   B col 0
1        1, 0          0         B col 1   1, 0          0         B col 1
2        0, 1          A row 1   0         0, 1          A row 1   0
3        1, 1          2         1         1, 1          2         1
4                                          0, 2          A row 2   2
5                                          1, 2          4         3
6                                          0, 3          A row 3   4
7                                          1, 3          6         5
=======  ============  ========  ========  ============  ========  ========

The luma DC and chroma DC blocks have only external neighbors: the DC flags of macroblocks A and B.

Each macroblock stores the flags of its right column and bottom row for its neighbors. For luma these
are blocks 5, 7, 13 and 15 (rows 0 to 3) and blocks 10, 11, 14 and 15 (columns 0 to 3). For chroma
they are blocks 1 and 3 (4:2:0) or 1, 3, 5 and 7 (4:2:2) for the right column, and blocks 2 and 3
(4:2:0) or 6 and 7 (4:2:2) for the bottom row.

CBP and coded_block_flag per candidate
--------------------------------------

Each candidate is costed as if it were the whole macroblock's choice for its component. Bins that
belong to no block are added to a fixed block of the candidate.

===========  ===============================================================  ===========================
Type         Coded bins                                                       CBP bin cost added to
===========  ===============================================================  ===========================
Intra 4x4    4 CBP prefix bins; for each block in a quadrant with CBP bit 1,  bin b8 to block 4 x b8
             coded_block_flag (cat 2) and, if nonzero, map and levels
Intra 8x8    4 CBP prefix bins; for each block with CBP bit 1, map and        bin b8 to block b8
             levels (cat 5, no coded_block_flag)
Intra 16x16  DC: coded_block_flag (cat 0) and, if nonzero, map and levels;    no CBP bins
             if any AC coefficient is nonzero, every AC block codes
             coded_block_flag (cat 1) and, if nonzero, map and levels
Chroma       CBP suffix bins; if CodedBlockPatternChroma is not 0, both DC    both bins to the Cb DC block
             blocks code coded_block_flag (cat 3) and, if nonzero, map and
             levels; if it is 2, every AC block does the same (cat 4)
===========  ===============================================================  ===========================

CBP luma bit b8 is 1 when any coefficient of quadrant b8 is nonzero. CodedBlockPatternChroma is 2
when any chroma AC coefficient is nonzero, 1 when only DC coefficients are nonzero, and 0 otherwise.
For Intra 16x16, CodedBlockPatternLuma is 15 when any AC coefficient is nonzero and 0 otherwise. It
is carried in mb_type, which is not costed, so the candidate has no CBP bins. A chroma candidate
always codes its suffix bins, as a macroblock that is not Intra 16x16 would. A block that is not coded
costs 0 unless a CBP bin is added to it.

The dispatcher computes a coded-block mask while it writes a candidate into the macroblock buffer and
hands it to the lane with the candidate. Bit i is 1 when block i (in coding order) has a nonzero
coefficient. The mask has 18 bits, which covers the 4:2:2 chroma candidate.

State update and cost arithmetic
--------------------------------

A context state is 7 bits, {valMPS, pStateIdx}, with valMPS in bit 6 and pStateIdx (sigma, 0 to 62)
in bits [5:0]. A context-coded bin with value b at state (valMPS, sigma) costs and updates as
follows:

=================  ====================  =====================================================
Case               Cost (1/256 bit)      Next state
=================  ====================  =====================================================
b = valMPS         cost_mps[sigma]       (valMPS, next_mps[sigma])
b != valMPS        cost_lps[sigma]       (valMPS xor (sigma == 0), next_lps[sigma])
=================  ====================  =====================================================

A bypass bin costs 256. The tables have 64 entries, indexed by sigma. Entry 63 is never addressed by a
valid state.

The cost of a block is the sum of the costs of its bins, including the CBP bins added to it, in an
accumulator of 24 bits in units of 1/256 bit. The largest possible block (64 coefficients of
magnitude 32,768 at the most expensive states) stays below 2^24, so the accumulator cannot
overflow. The lane keeps the sum in two parts and adds them at the end of the block in 23 bits. The
significance, last, coded_block_flag and CBP bins go into 20 bits, at most 127 x 4,095 = 520,065
against 2^20. The level and bypass bins go into 22 bits, at most 64 x (14 x 4,095 + 30 x 256) =
4,160,640 against 2^22, a margin of 0.8 %. Every sum of 2^20 or more saturates, so the result is
that of the 24-bit accumulator. The block cost returned is

    cost = Min(accumulator >> 4, 65535)

in units of 1/16 bit, rounded down and saturated to 16 bits. The saturation flag of a macroblock is
set when any of its block costs saturated, that is when any accumulator reached 2^20.

Generated test tables
~~~~~~~~~~~~~~~~~~~~~

The architects own the production table file. Tests use a set generated from the standard's
probability-state model, with p(sigma) = 0.5 x alpha^sigma and alpha = (0.01875 / 0.5)^(1/63), for
sigma 0 to 63:

=============  ==============================================================================
Entry          Value
=============  ==============================================================================
next_mps       Min(sigma + 1, 62)
next_lps       round(ln(p' / 0.5) / ln(alpha)) with p' = alpha x p + (1 - alpha), clamped to 0..62
cost_mps       round(-log2(1 - p) x 256)
cost_lps       round(-log2(p) x 256)
=============  ==============================================================================

Rounding is half up, computed in 64-bit floating point. next_mps[63] and next_lps[63] copy entry 62.
The costs of entry 63 follow the formula (cost_lps[63] = 1469). With these tables next_lps[62] = 38,
cost_mps[0] = cost_lps[0] = 256, cost_mps[62] = 7 and cost_lps[62] = 1449.

The initialization states come from (m, n) per dense context in the standard's way:

    preCtxState = Clip3(1, 126, ((m x SliceQP) >> 4) + n)

with an arithmetic shift. A preCtxState up to 63 gives sigma = 63 - preCtxState and valMPS = 0, and a
larger one gives sigma = preCtxState - 64 and valMPS = 1. The test set draws m uniformly from -40 to
40 and n from 0 to 127 for dense contexts 0 to 236 in turn, m before n, from Python's
``random.Random(2026)``. These are synthetic values, because the standard's (m, n) belong to the
production table file.

Table file
----------

The table file is text. Lines starting with ``#`` are comments and every other line holds one 32-bit
word as 8 hex digits.

===============  ========  =====================================================================
Words            Count     Content
===============  ========  =====================================================================
0                1         magic 0x47435442 ("GCTB")
1                1         version 0x00000001
2                1         number of data words, 12,452
3 to 66          64        transition, sigma 0 to 63: [13:8] next_mps, [5:0] next_lps
67 to 130        64        cost, sigma 0 to 63: [27:16] cost_lps, [11:0] cost_mps
131 to 12,454    12,324    initialization, 52 QPs x 237 dense contexts, QP major: [6:0] state
12,455           1         CRC-32 of the 12,452 data words
===============  ========  =====================================================================

Bits not listed are 0. The CRC-32 is that of IEEE 802.3 (as computed by zlib) over the data words,
each as 4 bytes with the most significant byte first. The host writes the words after the header
through the USB bridge, and the loader checks the count and the CRC before it sets table_valid. The
model's reader raises an error on a wrong magic, version, count, CRC or a nonzero unused bit.

The generated test set is ``tests/cases/tables.hex``, written by ``python -m model.tablegen
tests/cases/tables.hex``. Its CRC word is 0xe0008f65.

Slices and availability
-----------------------

The frame is 80 x 45 macroblocks (width_mbs and height_mbs are parameters), and a macroblock address
is row x width + column, 12 bits. Every candidate and chosen-modes header carries first_in_slice and
slice_qp. The estimator keeps S, the address of the first macroblock of the current slice. A slice
is a run of consecutive addresses, and the first macroblock of a frame is always first in its slice.

=========  =================================================
Neighbor   Available when
=========  =================================================
A (left)   column != 0 and address - 1 >= S
B (top)    address - width >= S
=========  =================================================

These two rules also cover slices that start in the middle of a row. An unavailable neighbor takes
the default of each syntax element, listed here once:

==============================  ==================================
Syntax element                  condTermFlagN, neighbor unavailable
==============================  ==================================
coded_block_flag, cat 0 to 4    1
coded_block_pattern prefix      0
coded_block_pattern suffix      0
==============================  ==================================

Flags left over from an earlier macroblock must never be used for an unavailable neighbor. At a row
start the left registers still hold the previous row's last macroblock, and in a slice's first row
the line store holds the previous slice's flags.

Worked examples
~~~~~~~~~~~~~~~

The examples use an 80-wide frame. "Left" and "top" give the flags of the neighbor macroblock.

**Macroblock 0.** Neither neighbor is available. An Intra 4x4 candidate with a nonzero coefficient in
every block codes CBP prefix bins at ctxIdx 73, 73, 73, 73 (quadrant 0 has both terms 0, and
quadrants 1 to 3 see internal quadrants whose bins are 1). Block 0 codes coded_block_flag at
85 + 8 + 1 + 2 = 96, and so does every other block, because internal neighbors are nonzero. An Intra
16x16 candidate codes its DC flag at 85 + 0 + 1 + 2 = 88 and AC block 0 at 92. A chroma candidate
with CodedBlockPatternChroma 2 codes its suffix at 77 and 81, the Cb DC flag at 100 and Cb AC block 0
at 104. A model that cleared the flags instead of applying the defaults would give 93 for the luma
flag and 76 for the first CBP bin.

**Row start, macroblock 80, slice starting at 0.** The left neighbor is unavailable (column 0) and
the top neighbor, macroblock 0, is available. Take a top macroblock with cbp_luma 0100 (binary,
quadrant 2 only), luma_bottom 0010 (column 1 nonzero) and luma_dc 0, as an Intra 4x4 commit leaves
them. For an Intra 4x4 candidate with every block nonzero, the CBP bins use 73 (b8 0: A default 0,
B quadrant 2 has its bit set) and 75 (b8 1: A internal 0, B quadrant 3 bit is 0, so 1). Block 0
codes its flag at 85 + 8 + 1 + 0 = 94 (A default 1, B column 0 is 0), block 1 at 96 (B column 1 is
1), block 4 at 94 (B column 2 is 0) and block 5 at 94 (B column 3 is 0). An Intra 16x16 candidate
codes its DC flag at 86 (A default 1, B is not Intra 16x16, so 0) and AC block 0 at 90 (B column 0
is 0).

**First row of a slice, macroblock 165, slice starting at 160.** The left neighbor 164 is available
and the top neighbor 85 lies before S, so it is unavailable. The CBP bins of quadrants 0 and 1 have
condTermFlagB = 0, and coded_block_flag of blocks 0, 1, 4 and 5 has condTermFlagB = 1, whatever the
line store holds at column 5.

**Slice starting mid-row, at address 410.** Macroblock 410 (row 5, column 10) has neither neighbor,
because 409 and 330 lie before S, so its contexts are those of macroblock 0. Macroblocks 411 to 479
have a left neighbor and no top neighbor. Macroblock 480 (row 6, column 0) has no left neighbor
(column 0) and no top neighbor (400 < 410). Macroblocks 481 to 489 have a left neighbor, but their top
neighbors 401 to 409 belong to the previous slice and are unavailable. Macroblock 490 is the first of
row 6 with a top neighbor (410).

Take macroblock 481 with left macroblock 480 holding cbp_luma 0010 (quadrant 1 only), luma_right 0001
(row 0 only), cb_dc 1, cr_dc 0, cb_right 01 and cbp_chroma 2. An Intra 4x4 candidate with every block
nonzero codes its CBP bins at 73, 73, 74, 73 (b8 2 sees left quadrant 3 with bit 0). Block 0 codes
its flag at 96 (A row 0 is 1, B default 1), block 2 at 95 (A row 1 is 0, B internal block 0 is 1), and
blocks 8 and 10 at 95. A chroma candidate codes its suffix at 78 and 82, Cb DC at 100, Cr DC at 99,
Cb AC block 0 at 104 and Cb AC block 2 at 103.

**4:2:2 chroma AC blocks.** Take a 4:2:2 chroma candidate with CodedBlockPatternChroma 2 whose Cb AC
blocks 0 to 3 are nonzero and 4 to 7 zero. Its coded_block_flag of Cb AC block b is at
85 + 16 + condTermFlagA + 2 x condTermFlagB, with A and B from the 4:2:2 columns of the chroma grid
table.

* At macroblock 80 of the row-start example, with a top macroblock whose cb_bottom is 10 (binary,
  column 1 only), block 0 codes at 102 (A default 1, B column 0 is 0), block 1 at 104 (A internal
  block 0, B column 1), block 4 at 104 (A default 1, B internal block 2) and block 6 at 102 (A row 3
  default 1, B internal block 4 is 0).
* At macroblock 165 of the first-row example, with a left macroblock whose cb_right is 0100
  (binary, row 2 only), block 0 codes at 103 (A row 0 is 0, B default 1), block 4 at 104 (A row 2
  is 1, B internal block 2) and block 6 at 101 (A row 3 is 0, B internal block 4 is 0).

Rows 2 and 3 of the left macroblock exist only in 4:2:2, and they come from bits 2 and 3 of its
cb_right and cr_right.

Generations and broadcast
-------------------------

G(n) is the state from which every candidate of macroblock n and the commit of n start:

* G(n) = Init(slice_qp), the initialization states of the slice QP, when n is first in its slice
* G(n) = S(n - 1), the state after the commit of macroblock n - 1, otherwise

The commit of n codes the chosen blocks from G(n) and produces S(n) and the stored flags of n. The
neighbor terms of n are the availability of A and B and their stored flags, packed into the
neighbor-term word below. Candidates of n start from G(n) and the neighbor terms of n, and never from
anything newer. Costs therefore never depend on the order in which lanes run candidates.

The commit unit broadcasts G(n + 1) together with the neighbor terms of n + 1 to every lane. The
broadcast needs the address, first_in_slice and slice_qp of n + 1, which any header of n + 1 gives.
When n + 1 is first in its slice, neither G(n + 1) nor its neighbor terms depend on the commit of n,
because both neighbors lie before S.

Each lane holds two generation copies, selected by the generation bit, the macroblock serial number
mod 2. At the start of a candidate the lane copies the contexts of its candidate type (72 for Intra
4x4, 66 for Intra 8x8, 110 for Intra 16x16, 85 for chroma) and the neighbor terms from the copy into
its working store, which takes 74, 68, 112 or 87 clocks, and it has at most two candidates in
flight.

A broadcast is 41 beats of 48 bits. Beat k from 0 to 39 holds the states of dense contexts 6k to
6k + 5, one per byte with the state in the low 7 bits, and beat 40 is the neighbor-term word.
The rules are:

* the broadcast of G(n + 1) overwrites the copy that held G(n - 1), so it waits until every
  candidate of n - 1 has started and finished loading from that copy, or has been dropped
* the commit unit never overwrites a generation that has not yet been broadcast
* a candidate of n starts only when G(n) is in the lane's copy for the generation bit of n

Commit
------

The chosen-modes record carries six 16-bit values v0 to v5:

=======  ==================================================================================
Value    Content
=======  ==================================================================================
v0       [1:0] partition (0 Intra 4x4, 1 Intra 8x8, 2 Intra 16x16), [3:2] chroma mode,
         [7:4] Intra 16x16 mode (0 to 3, else 0), [15:8] 0
v1 - v4  4-bit luma modes, block k in v(1 + k / 4) bits [4(k mod 4) + 3 : 4(k mod 4)]; Intra 4x4
         uses blocks 0 to 15 (modes 0 to 8), Intra 8x8 blocks 0 to 3, Intra 16x16 none (0)
v5       0
=======  ==================================================================================

The commit codes, from G(n):

* Intra 4x4: block k of candidate mode[k], for k = 0 to 15
* Intra 8x8: block k of candidate 9 + mode[k], for k = 0 to 3
* Intra 16x16: the DC and AC blocks of candidate 18 + v0[7:4]
* chroma: every block of candidate 22 + v0[3:2]

The chosen blocks are coded exactly as a candidate would code them, with the CBP bins computed from
the chosen blocks and internal neighbors taken from the chosen blocks, so the committed path can mix
blocks of several candidates. For Intra 16x16 no CBP bins are coded at all (contexts 73 to 84 keep
their states), and the chroma blocks are coded according to the chosen chroma candidate's
CodedBlockPatternChroma. The commit produces no costs.

The commit unit finds which chosen blocks are nonzero from their coefficients as it scans them. The
CBP bin of a quadrant and the coded_block_flag of an Intra 16x16 AC block depend on blocks that come
later, so the commit codes the significance maps and levels as the blocks arrive and all CBP and
coded_block_flag bins after the last block. These contexts are disjoint from the map and level
contexts, so S(n) is the same as in coding order (see Order of bins).

A candidate's bit in the arrival mask is set when its write into the macroblock buffer ends. Commit
n starts when all of these hold:

* commit n - 1 has finished, and G(n) is available in the commit unit
* the chosen-modes record of n is present
* the arrival mask shows every candidate named by the chosen-modes record

It does not wait for the other candidates. A macroblock is complete when its arrival mask shows all
26 candidates and its chosen-modes record. A restart can therefore drop a macroblock whose commit
has started, and that commit is abandoned as described under Restart.

Stored flags
~~~~~~~~~~~~

The commit leaves these flags for macroblock n. The commit unit keeps them in the left registers and
in a line store of one entry per column (80 entries). Each flag is the coded_block_flag that a later
neighbor reads, following the rules of the coded_block_flag section.

=============  ========  ==========================================================================
Field          Bits      Meaning
=============  ========  ==========================================================================
luma_right     [3:0]     right-column luma positions, bit r = row r
luma_bottom    [7:4]     bottom-row luma positions, bit c = column c
cb_right       [11:8]    Cb AC right column, bit r = row r (4:2:0 uses [9:8])
cr_right       [15:12]   Cr AC right column, bit r = row r (4:2:0 uses [13:12])
cb_bottom      [17:16]   Cb AC bottom row, bit c = column c
cr_bottom      [19:18]   Cr AC bottom row, bit c = column c
luma_dc        [20]      Intra 16x16 with a nonzero DC block
cb_dc, cr_dc   [22:21]   chroma DC block nonzero (cb_dc in [21])
cbp_luma       [27:24]   CodedBlockPatternLuma (Intra 16x16: 0 or 15)
cbp_chroma     [29:28]   CodedBlockPatternChroma
=============  ========  ==========================================================================

The bits give the packed layout used in the digest record. Bits [23] and [31:30] are 0, and so is
every bit that the format does not use ([11:10] and [15:14] in 4:2:0). The layout
has room for the 4:2:2 fields, so it is the same in both chroma formats.

Neighbor-term word
~~~~~~~~~~~~~~~~~~

The broadcast carries the neighbor terms of macroblock n + 1 in one 48-bit word, [23:0] for A and
[47:24] for B:

=========  ==========================================================================================
Bits       Field (within each half)
=========  ==========================================================================================
[0]        available
[4:1]      luma edge flags: A lists the left macroblock's luma_right (row 0 in bit 1), B the top
           macroblock's luma_bottom (column 0 in bit 1)
[5]        luma_dc
[6], [7]   cb_dc, cr_dc
[11:8]     Cb edge AC flags, cb_right for A, cb_bottom for B (4:2:0 uses [9:8])
[15:12]    Cr edge AC flags, cr_right for A, cr_bottom for B (4:2:0 uses [13:12])
[19:16]    cbp_luma, the full 4-bit value
[21:20]    cbp_chroma
[23:22]    0
=========  ==========================================================================================

A half whose neighbor is unavailable is all zero, and the lane applies the defaults. In an available
half every bit that the format does not use is 0: [11:10] and [15:14] of A in 4:2:0, and [11:10] and
[15:14] of B in both formats, because a bottom row has two chroma columns. The lane reads
quadrants 1 and 3 of cbp_luma for A, and quadrants 2 and 3 for B.

Digest
------

For every committed macroblock the trace carries a digest of S(n): the CRC-32 (IEEE 802.3, as zlib
computes it) of the 237 states in dense order, each as one byte {0, valMPS, sigma}. The digest
record also carries the stored flags in the packed layout above and the chosen modes. Its word
layout is given in the interface reference. The state digest lets a capture be compared with the
model one macroblock at a time, without reading the states out.

Macroblock loop
---------------

The partner sends the chosen-modes record of macroblock n after its candidates and does not wait for
their costs. A partner that chose the modes of n from the costs of n would close a serial loop of at
least 1,109 core clocks per macroblock:

==============================================  ===========
Step                                            Core clocks
==============================================  ===========
the 26 candidates on 16 lanes                   512
the result record on the return link            320
the commit of n                                 230
the broadcast of G(n + 1)                       47
total                                           1,109
==============================================  ===========

The budget is 50 MHz / 72,000 = 694.4 clocks per macroblock, and 50 MHz / 1,109 = 45,086
macroblocks/s is 12.5 frames/s, against the 20 frames/s required. The loop is therefore broken at the
partner, and the only loop left in the estimator is the commit chain. Commit n needs G(n), which
needs commit n - 1. It was budgeted at about 280 clocks for 256 scan positions and at least 47 for
the broadcast. On 25 % frames the commit unit takes 321 to 327 clocks from one commit to the next:
it scans 256 positions at one per clock, finishes the last block's map, codes the CBP and
coded_block_flag bins and copies the states into the generation store (43 clocks), and it reads and
scans the next macroblock during that copy. The broadcast of G(n + 1) runs beside the next commit.
The chain therefore uses less than half of 694.4 clocks.

On all-nonzero frames with levels of 2 or more a commit takes up to about 1,282 clocks, because
every coefficient codes a last bin and about 2.8 level bins through one context port. The lanes need
more on such frames (next chapter), so they, and not the commit, set the pace.

Rates
-----

=================================  =============  =============  ======================================
Quantity                           4:2:0          4:2:2          Derivation
=================================  =============  =============  ======================================
Macroblocks per second             72,000         72,000         80 x 45 x 20 frames/s
Core clocks per macroblock         694.4          694.4          50 MHz / 72,000
Coefficients per macroblock        6,144          6,656          candidate table
Coefficient payload                7.08 Gb/s      7.67 Gb/s      16 bits each
Payload against 11.52 Gb/s raw     61.4 %         66.6 %         7.08 / 11.52 and 7.67 / 11.52
Forward words per macroblock       2,120          2,292          below
Forward link load with framing     63.6 %         68.8 %         against 3,333.3 words per macroblock
Coefficients per core clock        8.8            9.6            per macroblock / 694.4
Dispatcher drain load              63.2 %         68.5 %         against 14 per clock, below
Lane load                          0.553          0.599          coefficients per lane per clock
Return words per macroblock        98             109            header, payload, trailer
Return link load                   47.0 %         52.3 %         against 208.3 words per macroblock
Return payload                     41.5 MB/s      46.1 MB/s      576 and 640 bytes per macroblock
Trace                              45.8 MB/s      50.5 MB/s      636 and 702 bytes per macroblock
64 MiB of trace lasts              1.47 s         1.33 s         67,108,864 bytes / trace rate
=================================  =============  =============  ======================================

The forward link has 24 pairs at 480 Mb/s (11.52 Gb/s). Each side delivers one 48-bit word per
120 MHz clock, so both sides carry 240 million words per second, 3,333.3 per macroblock. A candidate
of 256 coefficients takes 86 payload words (the last one holds a single value) and one of 128 takes
43. Every record adds a header and a trailer word, and the chosen-modes record is 4 words.

* 4:2:0: 22 x 86 + 4 x 43 + 26 x 2 + 4 = 1,892 + 172 + 52 + 4 = 2,120 words, 63.6 %
* 4:2:2: 26 x 86 + 26 x 2 + 4 = 2,236 + 52 + 4 = 2,292 words, 68.8 %

The external figure for the 4:2:2 release is a link load of 67 %, the coefficient payload alone
(7.67 / 11.52 = 66.6 %). Framing adds 2.2 points, so the 4:2:2 forward link runs at 68.8 %. The
frame-start records (3 words per side per frame) add under 0.01 %, and a forward link control record
every 2 µs adds 2 words per 480, 0.4 %.

The dispatcher drains the two receiver FIFOs concurrently, each side up to one 144-bit entry
(9 coefficients) per clock. Port A of the macroblock buffer takes 14 row writes of 16 coefficients in
every 16 clocks, because clocks 0 and 8 of its rotation belong to the commit, so the drain moves at
least 14 x 16 / 16 = 14 coefficients per clock, and up to 16 while no commit reads. Both sides
at the full link rate deliver 2 x 120 MHz x 3 = 720 million coefficients per second, 14.4 per core
clock, so by this count the drain would fall behind the link only within a burst of dense records.

As built the drain is slower. A side also waits at the end of every record until the record's last
rows are written, about 5 clocks, and about 4.5 clocks per record for a turn of port A. With both
sides streaming 4:2:2 records, a side takes about 37.8 clocks per record while the link delivers one
every 35.4. Over the unpaced 4:2:2 frame the drain moved 12.6 coefficients per clock, and this, not
the lanes, sets the unpaced pace of 528.9 core clocks per macroblock (runs/forward_naks.md). That is
still 1.3 times the 9.6 coefficients per clock that 72,000 macroblocks/s need. A partner that sends
faster than the drain therefore fills the receiver FIFOs, and the room check, with a NAK and a
resend, becomes the flow control for the records of macroblocks already begun. A paced partner only
fills them within a burst.

The lanes must code 6,144 / 16 = 384 coefficients (4:2:0) or 416 (4:2:2) per macroblock in 694.4
clocks, 0.553 or 0.599 per clock. The lane must sustain at least 0.9 per clock on 25 % occupancy
candidates and sustains 0.99, so it runs at 56 % (4:2:0) or 61 % (4:2:2) of its capacity. On
all-nonzero candidates it sustains 0.25 per clock, because its second context port carries a last
bin and about 2.8 level bins per coefficient. Such a macroblock takes 384 / 0.252 = 1,524 clocks,
so stop rises on all-nonzero frames, which the requirements allow.

The return link has three pairs at 240 Mb/s, 90 MB/s, one 48-bit word per 8 tx clocks, which is
15 million words per second or 208.3 per macroblock. A result record is a header, 96 payload words
(288 costs) and a trailer, 98 words, in 4:2:0, and 109 words (107 payload words) in 4:2:2. Link
control records, 2 words at least every 2 µs, add at most 6.7 points, so the return link runs at or
below 53.7 % and 59.0 %.

A trace unit is the result record as framed (98 or 109 words of 6 bytes) and a 48-byte digest record,
636 bytes (4:2:0) or 702 bytes (4:2:2) per macroblock.

Memories
--------

Block RAMs are 18 kbit tiles. The lanes' input FIFOs, working contexts, transition-table copies,
descriptor, sum and token FIFOs and the sixth state of each generation beat are LUT RAM and are not
listed.

=========================================  ========================  ==========
Memory                                     Size                      Block RAMs
=========================================  ========================  ==========
receiver data FIFOs, left and right        2 x 512 x 144             8
receiver control FIFOs, left and right     2 x 64 x 45               4
macroblock buffer, 4 slots of 512 rows     16 banks x 2,048 x 16     32
lane generations, level buffer, costs      3 per lane x 16           48
commit initialization table                52 x 237 x 7              7
commit generation store                    4 x 64 x 48               2
commit line store                          128 x 24                  1
commit engines, level buffer and tables    3 per engine x 2          6
dispatcher arrival mask                                              1
packer result buffer, 4 slots              2,048 x 16                2
result FIFO                                512 x 51                  2
replay buffer                              512 x 48                  2
trace merge result buffer                  512 x 49                  2
trace FIFO                                 2,048 x 49                6
read-back FIFO                             2,048 x 32                4
USB receive and transmit FIFOs             2,048 x 8, 2,048 x 10     3
register counters, table staging                                     2
total                                                                132
=========================================  ========================  ==========

The design uses 132 of the 208 block RAMs, as synthesis counts them. The result packer and the
return link take 6 rather than 4, because the packer's result buffer for four slots of 288 or 320
costs needs 2,048 rows. The replay
buffer holds 5 result records (4 in 4:2:2), which is the window of the return link (interface
reference, Replay buffer). The trace FIFO holds more than 17 units, and a unit leaves at most about
70 words in it while read-back runs. The read-back FIFO holds 200 µs of reading at 40 MB/s.

Link behaviour and resets
-------------------------

The link recovers from record errors, lost acknowledgements, stop, retraining and partner reloads
without host action. Errors cost time and are counted, and records are lost only at a restart, which
drops the macroblocks that cannot be finished and resumes at the partner's next frame. The record
formats, the protocol rules and the registers named here are defined in the interface reference. This
chapter gives what each event loses, keeps, counts and flags. The practice follows the CRC framing of
"Optical Multiplexer Board 6U Prototype" (section 3.1.1.3) and the error recovery of "The Readout
Driver for the ATLAS Muon Endcap Trigger and its architecture and design language techniques" (section
"ROD - required functions").

Forward link errors
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Event
     - Receiver
     - Outcome
   * - CRC error in a record
     - Rolls the record back, sends NAK(expected) unless a NAK is pending, counts a CRC error.
     - The partner resends from the NAKed record. Records that follow are sequence errors and are
       dropped without another NAK until the resend arrives. Nothing is lost.
   * - Framing error
     - Rolls back, NAKs unless a NAK is pending, counts, and hunts for an idle or training word.
     - The idle word that the partner sends before its resend lets the receiver find the next header.
   * - Record lost whole
     - The next record is a sequence error and is NAKed.
     - As for a CRC error.
   * - NAK lost on the return link
     - No further NAK, because the NAK stays pending until the expected record is accepted.
     - The partner's replay timer (64 µs) resends from the oldest unacknowledged record.
   * - ACK lost on the return link
     - The next control record carries the cumulative ACK.
     - If the partner's timer expires first, its resends arrive as duplicates. They are dropped and
       the ACK is repeated at once.
   * - Record beyond the slot window
     - Rejects it, and NAKs unless a NAK is pending. A resend that is still beyond the window is
       rejected without a NAK.
     - The partner's replay timer resends until a slot is freed. A partner that ignores stop loses
       nothing.
   * - Receiver FIFO full
     - Rejects the record, and NAKs unless a NAK is pending.
     - As for the slot window. This happens while the dispatcher holds a side for long, at a
       frame-start marker while the other side retrains, at a record that would open a slot while
       run is 0, and while the partner sends faster than the dispatcher drains (Rates), as an
       unpaced partner does. The paced 25 % frames never reach it.
   * - Repeated framing or CRC errors, or a long hunt
     - Retrains, keeping its expected sequence number and FIFO contents, then sends NAK(expected).
     - Records of that side wait in the partner's replay buffer. The other side runs on until slots
       fill and stop rises. Nothing is lost.

Return link errors
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Event
     - Estimator
     - Outcome
   * - CRC error in a result record at the partner
     - On the partner's NAK, finishes the current record, sends an idle word and resends from the
       NAKed record.
     - Nothing is lost. Resends are counted.
   * - NAK or ACK lost on the forward link
     - The replay timer (``REPLAY_TIMEOUT``) resends from the oldest unacknowledged record.
     - The partner drops the duplicates and repeats its ACK.
   * - Replay buffer full (5 records, 4 in 4:2:2)
     - Takes no new result from the result FIFO.
     - Results wait in the result FIFO and then in the packer, and the costs of the next macroblocks
       in the same slots wait at the lanes. Slots stay in use and stop rises. Nothing is lost.

Stop
~~~~

Stop rises when only one macroblock slot is free and falls when two are free. The partner finishes the
macroblocks it has begun and then waits, so stop only delays the partner. Because stop never holds
back resends or link control records, the record that frees a slot always gets through. Stop is also
held high while run is 0 and while the core or tx is in reset. The stop counters count only the rises
and cycles caused by slots.

Restart
~~~~~~~

A restart is caused by a reset of core, tx, rx_left or rx_right, by a partner reload (which holds
that side's rx domain in reset), by a restart request from the partner, by a frame-start serial
break, by ``CONTROL.link_restart`` or by an accepted change of ``CONTROL.chroma_422``. It increments
the epoch, sets ``FLAGS`` bit 2 and counts a link restart. A serial break is one cause, because the
dispatcher raises one request for it and takes no record until the restart has begun. At the
restart:

* A macroblock is kept only if it and every older macroblock in the slots has its chosen-modes record
  and all 26 candidates, has been announced to the commit unit and was not dropped by an earlier
  restart. A kept macroblock finishes its costs and its commit and is traced, but its result is not
  sent. The first dropped serial is the oldest slot's serial plus the number kept, whether or not a
  slot holds it.
* The commit unit takes the drop as pending. It abandons the commit of the first dropped serial when
  it reaches it. While it waits for the first macroblock of the next frame, its serial belongs to the
  old numbering and is not compared, and the drop ends as soon as no slice of a kept macroblock is
  queued. No drop therefore outlives its epoch, and no commit of the next frame is taken before that
  frame's first macroblock has started its slice.
* Every other macroblock is dropped. Its partial result is cancelled, a commit of it abandoned, and
  every wait on it (the commit chain and the generation broadcast interlock) released. It is counted
  and flagged and leaves no trace unit. Its candidates that have not started never start. A lane
  cannot abandon a candidate, so a started one is fed the rest of its coefficients from the slot and
  its costs are discarded. The slot is freed after that.
* The commit engines cannot stop inside a macroblock either. A commit of a dropped macroblock that
  they have already taken runs to its end on the rows of its slot, and its state and flags are
  discarded. No broadcast of its generation is queued after the restart, and it leaves no
  digest. The commit unit starts no initialization and takes no other commit until the engines are
  idle. The slot is freed after the last read of such a commit, which takes about 3,900 clocks
  (78 µs) when every coefficient it reads has a magnitude of 15 or more.
* A generation broadcast of a dropped serial that has already started cannot stop either, because
  the lanes take a generation whole, and its beats reach the lanes up to 45 clocks after the
  restart. One that has not been announced before the clock of the restart is never announced to
  the dispatcher, so no generation of the old epoch is taken as ready after the restart, however
  soon the next frame is anchored.
* A dropped macroblock whose commit ended before the restart may still have its digest in the commit
  unit or the trace merge, and its result record may be complete in the result packer. The commit
  unit sends no digest record of a dropped macroblock whose first word has not left it in or before
  the clock of the restart. The result packer takes the restart and its serial in that clock and
  begins no result record of a dropped macroblock after it, without waiting for the dispatcher's
  report of each dropped slot. The trace merge discards every result and digest record of a
  dropped macroblock that it holds or is receiving in that clock. Serials go on modulo 256 in the
  partner's numbering, so after the restart a unit of a dropped macroblock could share its serial
  with, or look older or newer than, a unit of the next frame.
* Records of the old epoch still in the receiver FIFOs are discarded by the dispatcher and counted.
* Results in the result FIFO and the replay buffer are discarded, counted and flagged in ``FLAGS``
  bit 4. The results of kept macroblocks are never queued for sending, and they are counted and
  flagged in the same way. All of them remain in the trace.
* Both forward sides and the return link start again at sequence number 0 after the handshake. Each
  side discards records until its frame-start record, and the dispatcher takes the serial of the
  first macroblock from the markers.

The first macroblock of a frame is the first of its slice, so its start state is Init(slice_qp) and
nothing computed before the restart is used after it.

Record of the other chroma format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sequenced record whose header format differs from the current format is acknowledged like any
good record and then discarded by the dispatcher, which counts and flags it (interface reference,
Chroma format). Every later macroblock of the frame depends on the commit of the record's
macroblock, so the dispatcher drops every incomplete macroblock as at a restart and discards
records on both sides up to the frame-start records of a frame in the current format, which anchor
the next frame as after a restart. Complete macroblocks finish, and unlike at a restart their
results are sent, because the link does not restart.

Partner reload
~~~~~~~~~~~~~~

When a forwarded clock is absent for 1 µs the side's partner-loss flag is set, its rx domain is held
in reset and the link restarts. Macroblocks are dropped as above. The other side stays aligned and
goes to state 1. When the clock has been present for 10 µs the side trains and reaches state 1, the
partner completes the handshake, and the side is ready within 140 µs of clock return, well inside
the 1 ms allowed. Results resume with the partner's next frame. The host does nothing.

Ordering cases
~~~~~~~~~~~~~~

Chosen modes of n on one side while a candidate it names is resent on the other
  The commit start rule (chapter Commit) holds the commit of n until the resent candidate has been
  written. Meanwhile the other candidates of n are costed, and the candidates of n+1 wait for the
  commit. Nothing reads the slot rows of the missing candidate, which still hold macroblock n-4.

Frame-start marker corrupted on one side after a restart
  The partner sends a numbered frame-start record on both sides. Say the marker on the left fails its
  CRC and the right side's marker and the candidates of macroblock 0 arrive intact. The left side
  NAKs and stays in state 2. The right side goes to state 3, but the slot window stays closed until
  the dispatcher has passed markers of the same frame on both sides, so the candidates on the right
  are NAKed. When the left marker arrives, the dispatcher passes both markers and opens the window,
  and the right side's resends are accepted. Had the markers carried different frame numbers, the
  dispatcher would have discarded on the older side up to its next marker.

Slice starting mid-row
  Every candidate and chosen-modes header carries first_in_slice, so the estimator takes the slice's
  first address S from whichever record of that macroblock reaches the dispatcher first, on either
  side. Left is available when the column is not 0 and the address minus 1 is at least S, and top
  when the address minus the frame width is at least S. For a slice starting at 410 in an 80-wide
  frame, macroblock 410 has neither neighbor. Macroblocks 411 to 489 have no top neighbor, and all of
  them except 480, which starts a row, have their left neighbor. From 490 on the top neighbor is
  available.

First macroblock of a slice
  first_in_slice and slice_qp are in every candidate and chosen-modes header, so no separate record
  can be delayed or resent on its own. G(n) of a first-in-slice macroblock is Init(slice_qp), and its
  candidates are held until that generation has been broadcast, like those of any macroblock. Records
  of one macroblock must agree on these fields. A record that disagrees with the first one accepted is
  discarded by the dispatcher and counted.

Reset of one clock domain
~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain can be reset alone through ``DOMAIN_RESET``. What is seen at the ports during and after
each reset is given in the interface reference.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Domain
     - Link
     - Macroblocks and results
     - Trace, registers and host
   * - core
     - Restart. The receivers accept no record and send no ACK during the reset. The handshake
       completes after release.
     - Every macroblock in the core is lost, with the result FIFO.
     - Registers and counters return to reset values, except that ``CONTROL.chroma_422`` keeps the
       format, and the tables become invalid. The host reloads the tables and sets run. A trace
       unit in progress is abandoned and a trace read is cut.
   * - tx
     - Restart. The return clock stops, so the partner restarts too.
     - As for a restart, and the result FIFO is flushed.
     - Nothing. Capture continues.
   * - sdram
     - None.
     - None. Trace never stalls the core.
     - Trace units are dropped during the reset and capture restarts at offset 0 with
       ``FLAGS.trace_restarted``. Earlier capture stays readable until it is overwritten. A trace
       read in progress is padded with zeros and ends with status 0x05.
   * - usb
     - None.
     - None.
     - The command in progress is abandoned and the host sends it again.
   * - rx_left, rx_right
     - Restart. That side trains again and the other side stays aligned.
     - As for a restart.
     - Nothing. The partner-loss flag is set only when a clock loss caused the reset.

Verification
------------

Model
~~~~~

The model is the package ``model`` (Python 3.11, plain integers). It is bit-exact for every cost,
state, stored flag, neighbor-term word, digest and record.

=================  ==========================================================================
Module             Content
=================  ==========================================================================
``tables``         ``Tables``, ``generate(seed)``, ``write_table_file``, ``read_table_file``
``tablegen``       ``python -m model.tablegen OUT`` writes the generated table file
``contexts``       dense numbering and the ctxIdx of every bin
``cabac``          ``ContextStates``, ``CostCoder`` (cost and update per bin), ``TracingCoder``
``residual``       ``block_bins`` (bins of a block) and ``code_block`` (its cost)
``candidate``      block layout, ``candidate_costs``, ``candidate_accumulators``,
                   ``candidate_trace`` (every context-coded bin of a candidate)
``commit``         ``ChosenModes`` and ``commit``
``neighbors``      ``StoredFlags``, ``NeighborTerms``, ``availability``, the left register and line
                   store
``frame``          ``Estimator``, which runs macroblocks and frames with G(n), neighbor terms and
                   commit; ``FrameSource``, ``Macroblock``, ``MacroblockResult``
``records``        CRC-16, CRC-32 of states, packers and parsers of every forward and return
                   record, result, digest and trace bytes
``link``           transaction-level model of the link outcome
``stimulus``       synthetic frames and their expected results
``casefile``       reader and writer of the case files
=================  ==========================================================================

Commands, from the repository root:

* ``python -m model.tablegen tests/cases/tables.hex`` writes the table file
* ``python -m model.stimulus --out tests/cases`` writes the default case set and its expected results
* ``python -m model.stimulus --out DIR --name NAME --width 80 --height 45 --slices
  0:26:0.25,410:30:all`` writes one case; each slice is first address, slice QP and occupancy (a
  fraction, or ``all`` for every coefficient nonzero with levels of 2 or more)
* ``python -m pytest tests/model`` runs the unit tests of the model

A 6 x 3 frame runs in under a second.

Case files
~~~~~~~~~~

The default set in ``tests/cases`` is small, so CI can run it:

==========================  ======  ==========================================================================
Case                        Chroma  Content
==========================  ======  ==========================================================================
``frame_6x3_two_slices``    4:2:0   6 x 3 macroblocks; slice at 0, QP 26, 25 % occupancy; slice at 9
                                    (mid-row), QP 34, every coefficient nonzero with levels of 2 or more
``frame_3x2_sparse``        4:2:0   3 x 2; slice at 0, QP 0, 0.3 % occupancy; slice at 4 (mid-row), QP 51,
                                    2 %; covers CBP luma 0, CBP chroma 0 and 1 and quadrants with bit 0
``frame_3x2_chroma422``     4:2:2   3 x 2; slice at 0, QP 30; slice at 1 (mid-row), QP 22; 25 % occupancy
==========================  ======  ==========================================================================

Occupancy is the probability that a coefficient is nonzero. Nonzero values at 25 % are mostly small,
with about 1 % between 15 and 3,000 (Exp-Golomb suffixes) and 0.1 % at 32,767 or -32,768. Chosen
modes are random. Every file starts with comment lines that name the generator and the command.

A frame file (``NAME.frame``) is text. ``#`` starts a comment and tokens are separated by blanks. All
numbers are hex without a prefix, and coefficients are 16-bit two's complement (``fffe`` is -2).

================================================  ==========================================================
Line                                              Content
================================================  ==========================================================
``frame F width W height H chroma C``             frame number, size in macroblocks, C = ``420`` or ``422``
``mb A serial S first X qp Q``                    a macroblock: address, serial, first_in_slice, slice_qp
``modes V0 V1 V2 V3 V4 V5``                       the chosen-modes values, 4 digits each
``cand N C0 C1 ...``                              candidate N, its 128 or 256 coefficients in sending order
``end``                                           end of the macroblock
================================================  ==========================================================

A macroblock block has its ``mb`` line, one ``modes`` line, 26 ``cand`` lines (0 to 25 in order) and
``end``. The expected file (``NAME.expected``) has one block per macroblock in the same order:

================================================  ==========================================================
Line                                              Content
================================================  ==========================================================
``mb A serial S saturated X``                     address, serial, saturation flag
``costs ...``                                     the 288 or 320 block costs, 4 digits each, result order
``neighbors W``                                   the neighbor-term word of the macroblock, 12 digits
``flags F``                                       its stored flags, packed, 8 digits
``digest D``                                      CRC-32 of S(n), 8 digits
``states ...``                                    S(n), 237 states in dense order, 2 digits each
``record ...``                                    the 8 digest record words (drop count 0), 12 digits each
``end``                                           end of the macroblock
================================================  ==========================================================

The expected results use ``tests/cases/tables.hex``. The result record of a macroblock follows from
its costs and header fields with the record packers, so it is not repeated.

Link model
~~~~~~~~~~

``model.link.simulate(frames, events, config, seed, error_rate)`` runs the partner, both forward
sides, the dispatcher and the return link in steps of one 120 MHz word clock and returns which
macroblocks complete, which are dropped, which the partner skipped, and which result records the
partner receives, in order. It is deterministic for a given seed. The partner has a go-back-N sender
with a replay buffer per side, a 64-record window, a replay timer and a 1667-clock pace (72,000
macroblocks/s), begins no macroblock while it sees stop, and sends a frame-start record on both
sides with each frame's first macroblock. Each receiver accepts only the expected sequence number,
sends one NAK until the expected record arrives intact, returns cumulative ACKs and NAKs records
beyond the slot window. The dispatcher has four slots, raises stop while three or four are in use
and holds at frame-start markers until both sides show one.

=====================  ============================================================================
Event                  Effect
=====================  ============================================================================
``crc_error``          the k-th sequenced record sent on a side arrives corrupt
``return_crc_error``   the k-th result record sent arrives corrupt
``lost_control``       the k-th link control record of a direction is lost
``lost_nak``           the control record carrying the k-th NAK of a direction is lost
``stall``              the core starts no macroblock for a time, so slots fill and stop rises
``stop``               stop is held high for a time
``reload``             the partner reloads: its clocks stop, the loss is seen after 1 µs
``core_reset``         core reset for a time
``tx_reset``           tx reset for a time
=====================  ============================================================================

The model applies these outcome rules at a restart (reload, core reset or tx reset):

* every incomplete macroblock is dropped; after a core reset every macroblock not yet committed is
  dropped as well
* complete macroblocks are still committed after a reload or a tx reset, and they are traced, but
  their results are discarded, as are all unacknowledged results, and the model's outcome counts
  both, as the return link's discard counter does
* the partner abandons its frame, and its remaining macroblocks are reported as skipped; it resumes
  with the next frame, whose results all reach it

With CRC errors, lost control records, stalls and forced stop alone, every macroblock completes and
the partner receives every result exactly once and in order. At 1,440 clocks per macroblock (25 %
frames) stop never rises, and at 1,843 (all-nonzero frames, 768 core clocks) it rises but nothing is
lost. A partner that ignores stop (``LinkConfig.obey_stop``) is held back by the slot window NAKs
and loses nothing either.

Coverage
~~~~~~~~

The unit tests in ``tests/model`` check the model against rules written independently from this
document: table generation and the table file (including a wrong CRC, magic and count), the ctxIdx
of every syntax element, hand-worked contexts at macroblock 0, at a row start, in the first row of a
slice and in a slice that starts mid-row, cost attribution per candidate type, the commit with mixed
modes, stored flags and neighbor terms, and the record formats and CRCs. The
top-level testbench reads the case files, drives the records through the partner model and compares
every block cost, result record and trace unit with the expected file.
