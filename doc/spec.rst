.. ----------------------------------------------------------------------------
.. spec.rst  Dazaifu-RDOQ specification
.. ----------------------------------------------------------------------------

===========================
Dazaifu-RDOQ specification
===========================

1. Overview
===========

Dazaifu-RDOQ is the trellis quantization optimizer of an AV1 encoder. It takes
one transform block at a time, with its coefficients and the initial levels of
the quantizer, and chooses for every scan position one of three levels (the
initial level, one less, or zero) so that the rate plus the distortion of the
block is least. The search walks the block in reverse scan order, one position
a clock, and keeps up to ``SURVIVORS`` paths. The chosen levels leave in scan
order with the chosen end of block and the path's total rate and distortion.
Rate tables and end-of-block costs are written over AHB-Lite for each frame.

The search is an adaptive Viterbi search. Every step adds the branch costs,
compares against the previous best plus a threshold and selects the survivors
without sorting (An FPGA Based Adaptive Viterbi Decoder, sections "Adaptive
Viterbi Algorithm" and "Architecture"). Path state moves by register exchange,
and the decisions of every step are also written to a traceback memory from
which the levels are read out (same document, section "Survivor Memory").

The main characteristics are listed below.

==========================  ===================================================
Item                        Value
==========================  ===================================================
Levels                      ``rdoq`` (``SURVIVORS`` = 6, 16 SRAM macros) and
                            ``rdoq_s8`` (``SURVIVORS`` = 8, 20 SRAM macros)
Kit                         ASAP7; ``rdoq_s8`` on the late update only
Core clock                  ``core_clk``, 800 MHz
Fabric clock                ``fab_clk``, 400 MHz, asynchronous to the core
Survivors                   ``SURVIVORS``, 6 or 8 as built, 6 to 10 legal
Block sizes                 width and height 4, 8, 16 or 32
Transform classes           two-dimensional, horizontal, vertical
Plane types                 luma, chroma
Throughput                  e + 2 core cycles a block (e, initial end of block)
Latency, 32x32 block        2,064 core cycles in R24, limit 2,100 (section 7)
Coefficient input           128-bit valid/ready, four positions a beat
Level output                64-bit valid/ready, four levels a beat
Control                     AHB-Lite slave, 32-bit words
Size                        54,475 cells after synthesis (R09), core
                            426.222 x 106.650 um; at eight 76,011 cells
                            (R15), core 470.988 x 117.720 um
==========================  ===================================================

The requirements planned eight survivors and 20 macros. Synthesis at 6, 7, 8
and 10 survivors gave 53,512, 65,252, 74,974 and 104,326 cells, and
``SURVIVORS`` = 6 was chosen as the count nearest the planned 50,000 instances
(``runs/r02_survivors.rst``). The Vt plan of section 10 later raised the count
at 6 to 55,153 cells, and the RTL as signed off in R09
(``runs/r09_closure.rst``) synthesizes to 54,475 cells with 6,034 registers.
Throughput does not depend on the survivor count. Ports, beat formats and
registers are specified in ``doc/interface.rst``.

The derivative ``rdoq_s8`` is the same module at the planned count of eight
survivors, with the same ports, clocks, modes, budgets and targets. A level
selects its count with the define ``RDOQ_SURVIVORS`` (8 in ``design_s8.json``
and ``flow/level_rdoq_s8.mk``), which sets the default of the parameter
``SURVIVORS``; without it the default is 6, and ``rdoq`` synthesizes to the
same netlist byte for byte as released. The testbench overrides no
parameter and reads its vectors for eight from ``tests/cases/s8/``.
``rdoq_s8`` is built on the late kit update from its first synthesis
(section 10) and has no ECO.


2. Operation
============

2.1 Block flow
--------------

A block enters as one header beat and then G = ceil(e/4) coefficient beats,
e being the initial end of block, limited to the block's area. The header gives
the size, the transform class, the plane type, e and the two dequantizer
steps. Coefficient beats come
in reverse order of groups of four positions, from the group holding position
e-1 down to the group holding DC, so the trellis can start on a block before
its last beat has arrived. A block with e = 0 is the header beat alone.

The beats of a block are written into one of two coefficient buffers, which
alternate by block. The trellis spends exactly e + 2 cycles on a block (one
initial step, e position steps from p = e-1 down to 0, one final step) when the
input keeps ahead and the traceback ring has room. Each position step writes a
decision record, four records make one ring word, and the final step writes the
block's final word. The traceback then reads the final word and the decision
words in ascending order and sends one beat of four levels a cycle, in scan
order, up to the chosen end of block E. A block with E = 0 still gives one beat.

2.2 Units
---------

The units are listed in data-flow order. All of them run on ``core_clk``
except the AHB-Lite slave and the register file.

==============================  ===============================================
Unit                            Function
==============================  ===============================================
Input and coefficient buffer    header capture, framing, ping-pong write of two
                                256x128 macros, one read per four positions
Scan walker                     reverse scan position, row and column,
                                neighbour offsets, candidate levels
Distortion                      squared error of the three candidates, shared
End-of-block costs              86-entry register array, read by position
Context and rate (per slot)     neighbour levels, table addresses, two table
                                macros, three candidate rates
Survivor core                   add-compare-select, threshold, selection,
                                least cost, register exchange of path state
Traceback writer and ring       decision words and final words into two
                                256x256 macros that form a 512-word ring
Traceback reader and output     chained look-ups, level beats, side fields
Access unit                     core side of table and end-of-block accesses
AHB-Lite slave, register file   fabric-domain registers, request/acknowledge
Wrappers                        one per SRAM type, clock gate, synchronizers
==============================  ===============================================


3. Trellis
==========

3.1 Candidates
--------------

At position p the initial level L0 is a 14-bit signed value and M0 = \|L0\|
(0 to 8,192). Three choices are defined, and the output level carries the sign
of L0.

======  ============  =============
Choice  Level         Valid when
======  ============  =============
0       M0            always
1       M0 - 1        M0 >= 2
2       0             M0 >= 1
======  ============  =============

The validity rules merge equal candidates, so a position with M0 = 0 has one
candidate and a position with M0 = 1 has two.

3.2 Scan orders and neighbours
------------------------------

The block is w x h with w = 4 << wcode and h = 4 << hcode. Row r runs from 0 to
h-1 and column c from 0 to w-1. The transform class sets the scan order:

* Class 0 (two-dimensional) scans diagonals d = r + c from 0 to w+h-2. Inside a
  diagonal, r runs from min(d, h-1) down to max(0, d-w+1), and c = d - r.
* Class 1 (horizontal) scans row by row, p = r*w + c.
* Class 2 (vertical) scans column by column, p = c*h + r.

Header class 3 is taken as class 0. The neighbours (dr, dc) of position (r, c)
are listed below by class. A neighbour is used only when (r+dr, c+dc) lies
inside the block.

=====  ===================================  ======================
Class  Base-level neighbours                Range neighbours
=====  ===================================  ======================
0      (0,1) (1,0) (1,1) (0,2) (2,0)        (0,1) (1,0) (1,1)
1      (0,1) (1,0) (0,2) (0,3) (0,4)        (0,1) (1,0) (0,2)
2      (0,1) (1,0) (2,0) (3,0) (4,0)        (0,1) (1,0) (2,0)
=====  ===================================  ======================

Every neighbour has a larger scan index q = p + off, with off from 1 to 64. The
largest offset, 64, occurs in class 0 at width 32. In classes 1 and 2 the
largest is 32. The line of a position is c in class 1 and r in class 2.

3.3 Neighbour levels
--------------------

On a path at position p, the level n (0 to 7) of a neighbour at q = p + off is
taken as follows:

* 0 when the neighbour lies outside the block or q >= e.
* min(\|L0(q)\|, 7) when off is 1 or 2. Such a neighbour is decided in one of the
  two previous steps and enters the context at its initial level.
* min(decided level of the path at q, 7) when off >= 3.

This rule gives the rate tables two cycles of lookahead (section 4). It also
covers a path whose first nonzero level was decided in one of the two previous
steps, because its context is then the one that its all-zero ancestor's tables
were addressed with.

3.4 Contexts
------------

The size context is size_ctx = (min(wcode, hcode) + max(wcode, hcode) + 1) >> 1,
from 0 to 3.

The base context (0 to 30) is formed from mag, the sum of min(n, 3) over the
five base-level neighbours, and m = min((mag + 1) >> 1, 4):

* Class 0, p = 0: ctx = 0.
* Class 0, p > 0: with d = r + c, grp is 0 for d <= 2, 1 for d <= 4, 2 for
  d <= 7 and 3 otherwise, and ctx = 1 + 5*grp + m (1 to 20).
* Classes 1 and 2: ctx = 21 + m on line 0 and 26 + m on other lines (21 to 30).

The range context (0 to 14) is formed from mag, the sum of min(n, 7) over the
three range neighbours, and m = min((mag + 1) >> 1, 4). Its group is 0 at
p = 0, 1 where r < 2 and c < 2 (class 0) or on line 0 (classes 1 and 2), and
2 elsewhere. The range context is rctx = 5*grp + m.

3.5 Rates
---------

All costs are unsigned. sat20(x) is min(x, 2^20 - 1), sat24 and sat32 are
defined alike, and MAX = 2^20 - 1. The literal bits of a level L are::

    lit(L) = (L >= 1 ? 1 : 0) + (L >= 15 ? 2*floor(log2(L - 14)) + 1 : 0)

The range part of L with a word W of four costs is 0 for L < 3. Otherwise
r = min(L - 3, 12), q = r / 3 (integer), t = r mod 3, and
br(W, L) = q*W[3] + (r < 12 ? W[t] : 0).

A path that already holds a nonzero level (nz = 1) pays for level L::

    rate = sat20(Base[min(L, 3)] + br(Range, L) + lit(L)*BIT_COST)

where Base and Range are the words read at the path's base and range table
addresses for p.

The path with no nonzero level yet (nz = 0) pays 0 for level 0. A nonzero level
L sets the end of block to eob = p + 1 and costs::

    rate = sat20(EOBC[plane][cls] + xbits*BIT_COST + BE[plane][ectx][min(L,3)-1]
                 + br(LB[plane][grp], L) + lit(L)*BIT_COST)

with cls = 0 for eob = 1 and floor(log2(eob - 1)) + 1 otherwise (0 to 10),
xbits = max(0, cls - 1), and grp the range-context group of p. With area = w*h,
ectx is 0 at p = 0, 1 for p <= area/8, 2 for p <= area/4 and 3 otherwise. These
costs depend only on position, size and plane, so they come from the
end-of-block cost array (section 5.3) and never from a slot's tables.

3.6 Distortion
--------------

The step is dc_step at p = 0 and ac_step elsewhere. For a candidate level L,
err = \|coef\| - L*step exactly, a = min(\|err\|, 2^18 - 1) and
dist = sat20((a*a) >> DIST_SHIFT). One distortion unit serves all survivors.

3.7 Survivor step
-----------------

The state of slot j (0 to S-1, S = ``SURVIVORS``) is listed below.

=============  =====  ===================================================
Field          Bits   Meaning
=============  =====  ===================================================
valid          1      slot holds a path
s              20     path cost relative to the best of the previous step
window         186    last 62 decided levels, 3 bits each, saturated at 7
acc_rate       24     accumulated rate, saturating
acc_dist       30     accumulated distortion up to the step before the last
pending        2      choice of the last step, none after the initial step
eob            11     end of block of the path
nz             1      path holds a nonzero level
=============  =====  ===================================================

The window keeps 62 levels, which are offsets 3 to 64 for the step whose
context reads them (section 4). No neighbour lies further than 64 positions,
and offsets 1 and 2 come from the initial levels. The accumulated distortion
never saturates, because 1,024 x MAX is below 2^30. It is completed one step
late from the pending choice (see below). D, the least relative cost of the
previous step, has no register. Slot 0 always holds the least-cost candidate,
so D is s_0.

At the initial step slot 0 is valid with every field 0 and the other slots are
invalid, which makes D = 0.

A step at position p forms the candidates i = 3j + c (slot j, choice c),
i = 0 to 3S-1, always taken in this fixed order. Candidate i is valid when slot
j is valid and choice c is valid. Its rate follows section 3.5 by the slot's nz,
and its distortion is that of the choice's level. Its relative cost is::

    v_i = MAX if s_j = MAX, otherwise sat20(s_j - D + rate_i + dist_i)

Slot costs are held relative to the best cost of the step that made them, so
s_j - D is the slot's cost relative to the best of the previous step and never
negative. One carry-save sum forms v_i. A saturated cost stays saturated and is
never below the threshold, so saturation cannot change a selection.

Candidate i survives when it is valid and v_i < T, T being the ``THRESHOLD``
register. The threshold is constant during a block, so the compare needs no
minimum inside the cycle.

The least-cost candidate m is the valid candidate with the smallest v, ties
going to the lowest i. It is found by comparing every pair of candidates at once
(3S(3S-1)/2 comparators, 153 at S = 6). Candidate i is m when it is valid and
no other valid candidate j beats it (v_j < v_i, or v_j = v_i with j < i), which
is one AND of 3S-1 compare results, in parallel with the selection. Slot 0 then
takes v_m, the next D.

The mask is the set of surviving candidates, or the set of valid candidates if
none survives. That fallback is counted by ``FALLBACK_COUNT``. The new slots are
taken from the mask without sorting:

* Slot 0 takes candidate m.
* Slot k (1 to S-1) takes the k-th candidate of the mask in the fixed order,
  counting from 1, if it exists and is not m. Otherwise slot k is invalid.

For example, with S = 6, mask {0, 4, 7, 9} and m = 4, slot 0 takes 4, slot 1
takes 0, slot 2 is invalid (the duplicate of m), slot 3 takes 7 and slot 4
takes 9. Slot 5 is invalid.

Slot 0 always holds the previous step's best path, and its children come first
in the fixed order. A fallback therefore keeps the new best path and then the
children of the previous best.

A new slot built from candidate i (slot j, choice c, level L) gets s = v_i, the
parent's window with min(L, 7) as the newest level,
acc_rate = sat24(acc_rate_j + rate_i) and nz = nz_j or (L != 0). Its eob is
eob_j when nz_j is 1, p + 1 when L != 0, and 0 otherwise. Its acc_dist is the parent's acc_dist plus the
distortion of the parent's pending choice, and its pending choice is c. The
step's three distortions are held once for all slots until the next step. The
rate sum is formed for every candidate beside the compare, and the distortion
sum is completed from registers in parallel with it, so no adder follows the
exchange multiplexer. The distortion sum follows the parent through an S-way
multiplexer instead of a 3S-way one.

Each step also gives a decision record. For every new slot k it holds the code
3 x parent + choice (5 bits, 0 for an invalid slot), and it holds L0 once
(14 bits).

3.8 Final step
--------------

The final step adds each slot's end cost, end_j = CB[plane][size_ctx] when nz_j
is 1 and ZB[plane][size_ctx] otherwise. Slot f is the valid slot with the
smallest s_j + end_j (an exact 22-bit sum), ties going to the lowest j. The
block's result is E = eob_f, rate = sat24(acc_rate_f + end_f) and dist, the
completed distortion sum of slot f. Its levels are traced back from slot f
(section 5.5).


4. Lookahead pipeline
=====================

The survivor step closes in one cycle, because the next position's costs depend
on it. Everything that does not depend on the step's outcome is computed ahead.
The table below gives the work done for step k (position p) in each cycle.

=====  =======================================================================
Cycle  Work for step k
=====  =======================================================================
k-5    scan walker (position, row, column, neighbour geometry), coefficient
       buffer read once a group, at the first of its positions walked
k-4    coefficient and initial level taken from the buffer word
k-3    product of the level and the dequantizer step, end-of-block position
       terms
k-2    neighbour levels, base and range contexts and table addresses per slot,
       from the windows after step k-3, into the SRAM's own input register,
       distortion error
k-1    table words read, three candidate rates per slot, rates passed through
       two exchange stages (the registered parent pointers of step k-2, then
       the live selection of step k-1), squared errors
k      relative costs, threshold compare, selection, all-pairs least cost,
       register exchange, accumulated sums, decision record
=====  =======================================================================

After step k-3 the window of a slot holds the levels of positions p+3 to p+64,
which are offsets 3 to 64 from p. The context needs exactly these, and offsets
1 and 2 from the initial levels, which the coefficient pipeline holds. No
context therefore waits for the steps k-2 and k-1. The end-of-block rates
depend only on the position and are formed from the array in the same cycles.

The context formed in cycle k-2 belongs to a slot as it stood after step k-3.
Its rates reach the right slot of step k through the two exchange stages, so
step k starts with every slot's three rates, the three shared distortions and
the end-of-block rates in registers. Step k selects between the table rates
and the end-of-block rates by the slot's live nz.

Blocks follow each other through the pipeline without a gap. A stall freezes
every stage at once. It occurs when a ring write register is still occupied
(section 5.5) or when the coefficient word of the next group has not been
written yet. The tables and the coefficient buffer are then read again at the
same address. A block that finds no room in the ring waits before its initial
step, and one that starts with words still to be freed stalls at its second
decision word until the traceback has freed them (section 5.5).


5. Memories and tables
======================

5.1 Macros
----------

All macros are single-port, with pins on their west edge on M4. Their number
is 2 x ``SURVIVORS`` + 4, sixteen at ``SURVIVORS`` = 6, as listed below.

===================  =================  ==========  ========================
Use                  Macro              Count       Word
===================  =================  ==========  ========================
Coefficient buffer   fakeram_256x128    2           four lanes, word = group
Base-level costs     fakeram_256x64     1 per slot  four 16-bit costs
Range costs          fakeram7_128x64    1 per slot  four 16-bit costs
Traceback ring       fakeram7_256x256   2           four decision records
===================  =================  ==========  ========================

5.2 Rate tables
---------------

A table word holds four 16-bit unsigned costs, cost[s] at bits [16s+15:16s]
for symbol s = 0 to 3. A base word holds the costs of base symbol s and a range
word those of range symbol s. The addresses are::

    base address  = {plane, size_ctx[1:0], ctx[4:0]}   (8 bits)
    range address = {plane, size_ctx[1:0], rctx[3:0]}  (7 bits)

The entry count follows from the context model. The base context takes 31
values (1 for DC, 20 for class 0, 10 for classes 1 and 2), which fit 32
entries. The range context takes 15 values, which fit 16. Two plane types and
four size contexts give 2 x 4 x 32 = 256 base words and 2 x 4 x 16 = 128 range
words, which fill the 256x64 and 128x64 macros. One table load therefore covers
every width and height from 4 to 32, all three transform classes and both plane
types. Base addresses with ctx = 31 and range addresses with rctx = 15 are
never read.

Every slot holds its own copy of both tables, so each slot reads its contexts
in the same cycle. A table write from the AHB-Lite slave goes to every copy at
once, and a read returns slot 0's copy. Tables are written and read over
AHB-Lite only while the block is held idle.

5.3 End-of-block cost array
---------------------------

The costs of the path with no nonzero level, and the end costs of the final
step, are held in a register array of 86 entries of 16 bits. Its index j is laid
out as follows.

=======  ==================  ==============================================
j        Entry               Index
=======  ==================  ==============================================
0..21    EOBC[plane][cls]    j = 11*plane + cls
22..45   BE[plane][ectx][y]  j = 22 + 12*plane + 3*ectx + y, y = min(L,3)-1
46..69   LB[plane][grp][s]   j = 46 + 12*plane + 4*grp + s
70..77   ZB[plane][size]     j = 70 + 4*plane + size_ctx, all-zero block
78..85   CB[plane][size]     j = 78 + 4*plane + size_ctx, coded block
=======  ==================  ==============================================

Only one path at a time has no nonzero level, so one read port serves it. The
array is not a slot table, which removes the case of three paths of one parent
needing two words of one single-port table in one cycle.

5.4 Coefficient buffer
----------------------

The two 256x128 macros alternate by block. Word g of a buffer holds group g,
positions 4g to 4g+3, so 256 words hold a 32x32 block. An accepted beat waits
in one beat register and is written from there in arrival order. The trellis
reads one word per four positions in the same descending order. A buffer is
released to the input when the trellis has read the last word it needs, and
the header of the next block waits in the beat register until a buffer is free.

A read and a write meet only on the buffer that the trellis may read, which
holds the oldest block not yet released. The read goes first and the beat
stays in its register for that cycle. Because ``coef_ready`` is a register,
it is raised only for a beat that is sure to leave the beat register in the
next cycle, and a beat for that buffer is not. The beats of that block are
therefore taken at most every other cycle. The beats of the next block, for
the other buffer, are taken every cycle. The trellis uses one beat per four
positions, so this costs no throughput (``doc/interface.rst``, section 4).

5.5 Traceback ring
------------------

The two 256x256 macros form one ring of 512 words. Ring address a lies in macro
a[0], row a[8:1], so consecutive words alternate macros. A block is given
1 + G ring words at base .. base+G before its initial step starts, once its
base word is free and at most six of its words are still to be freed. Those
are the oldest words of the ring, which the traceback frees next, and the
block's highest decision words, which the trellis writes first: the highest
waits in the write register until the ring owes no word, and the trellis
waits at the block's second decision word while it does. Six is the most
that a block can owe when it starts on time with the output ready, and such
a block owes nothing by the time its second decision word is due (bound at
the end of this section). The words are laid out as follows.

===========  ==================================================================
Address      Content
===========  ==================================================================
base         final word: slot f, E, rate, dist, G
base+1+i     decision word i: position 4i+l in lane l, bits [64l+63:64l]
===========  ==================================================================

Inside a lane the S codes take bits [5S-1:0], slot k at [5k+4:5k], and L0 takes
bits [5S+13:5S]. The rest is 0. A lane holds 44 bits at S = 6 and 64 at
S = 10, the largest legal value. In the block's highest decision word, lanes at
positions e and above keep stale data, which the reader never uses. The
traceback stores L0 itself, so a coefficient buffer is free as soon as the
trellis leaves its block. The final word is laid out as follows.

========  =======  ==========================================
Bits      Field    Meaning
========  =======  ==========================================
3:0       f        chosen slot
14:4      E        chosen end of block
38:15     rate     total rate of the chosen path
70:39     dist     total distortion of the chosen path
79:71     G        decision words of the block
255:80    none     0
========  =======  ==========================================

Decision words are written in descending order as the trellis walks down, and
the final word last. A finished decision word and a finished final word each
wait in a write register. The ring takes one write a cycle. A final word is
written only when no decision word is ready, so it never overtakes a decision
word of its block, and then it has its macro before the reader, which keeps
off that macro for the cycle. The reader has priority on a decision word's
macro for one cycle; a decision word that has waited a cycle keeps the reader
off its macro in the next. Only a decision word of the newest block that waits
for owed words (section 5.5) is passed by a final word, which belongs to an
older block. The trellis stalls when it would hand over a decision word while
the decision register is full, or a final record while the final register is
full and a decision word waits.

The reader reads the final word at base once its block is complete in the
ring, then the decision words from base+1 upward, one a cycle. A word that
cannot be taken is read again, because the macro output is lost after a cycle
without a read. When the reader waits for the very block whose final word
stands in the write register, it takes the fields from that register. Words
at or above the chosen end of block carry no levels and are not read. Words
are freed in ring order, and the unread words of a block are freed with its
last word read.

Each decision word gives four chained look-ups from slot f. At position 4i+l
the code of the current slot gives the parent and the choice, the level is the
choice applied to \|L0\| with the sign of L0, and the parent becomes the
current slot for the next position. Positions at or above E give 0. This is
the traceback of a Viterbi decoder (Dynamic partial reconfigurable Viterbi
decoder for wireless standards, section "Proposed architecture for
reconfigurable Viterbi decoder"), run in scan order, which is backwards in
trellis time.

A taken word goes into a beat stage that holds its four choices and initial
levels. The levels formed from it enter a two-entry output queue, whose head
drives the level port. A word is taken only while the beat stage and the queue
hold at most two beats together. The decision therefore uses registers only,
and ``lvl_ready`` reaches nothing but the queue. A level beat appears on the
port two cycles after its word is taken, and every beat carries the E, rate
and dist of its block.

The bound of six owed words holds with the output ready, and is derived here
in cycles of the trellis. For block B to start on time, the header queue
must take its header, and give it its words, at the latest 7 cycles before
B's initial step t_B, since the take runs ahead of the walk (section 4).
Let A_1, A_2, ... be the blocks ahead of B, nearest first, with e_i
positions, n_i = 1 + ceil(e_i/4) <= e_i + 1 words, and initial steps t_i,
so that t_1 = t_B - (e_1 + 2). Three rules of the reader and the writer
give the bound:

* The reader takes a block's final word in the cycle after the block's final
  step, from the write register if need be, and from then on frees at least
  one word a cycle until it has caught up: one word read, and the skipped
  words above E with it.
* It loses a cycle only to a final word written to the macro it reads. A
  final word is written in the initial step of the next block, so at most
  one such cycle falls in each block's time.
* A decision word costs it no cycle. Such a word holds the reader off its
  macro only in the cycle after it waited, and the reader is then on the
  other macro: it reads the same macro twice running only after a final
  word took its cycle, when no decision word was waiting, or across a
  skip, which frees a word without a cycle.

Let A_k be the block that the reader starts on when it last caught up before
the take; it starts in the cycle t_(k-1), after A_k's final step. Every word
older than A_k is free then. At the take the ring holds A_1 to A_k less what
the reader has freed since t_(k-1): at least one word a cycle over
W = (e_1 + 2) + ... + (e_(k-1) + 2) - 7 cycles, less the final words F
written in that time. Since n_k and n_B are at most 257, B owes at most

   2 + n_1 + ... + n_(k-1) - max(0, W - F).

If W <= 0, the blocks A_1 to A_(k-1) lie within the 7 cycles before t_B,
and hold at most 4 words (two blocks of e = 1, for instance), so B owes at
most 6. If W > 0, B owes at most 9 plus the sum over i < k of
n_i - e_i - 2, which is -1 for e_i = 0 or 1 and less otherwise, plus 1 for
each block A_m (m <= k-2) whose initial step, which takes the final word of
A_(m+1), lies in the window. That leaves at most 0 for each such block and
at most -1 for A_(k-1) and for each block whose initial step lies less than
7 cycles before t_B. Either A_1 and A_2 are such blocks, or A_1 has
e_1 >= 6, or e_1 + e_2 >= 4, and in every case the sum is -3 or less, so B
owes at most 6. Two blocks of e = 1 after a full block reach 6, and so does
a run of blocks of e = 0 after one, in which each final word takes the
reader's cycle and the reader frees one word in two cycles, as fast as the
blocks come.

The reader frees the owed words by the end of cycle t_B + 1: between the take
and then it has 9 cycles, less one for each initial step in the last 7
cycles before t_B and one for t_B, and in each case above that leaves at
least as many words as B owes. B's highest decision word is done at its
first position step at the earliest, and its second one four steps later,
so the write register is empty before the trellis hands it over. An
allowance of five words makes B wait behind two blocks of e = 1; the bench
run ``short_between`` shows it (section 7).


6. Word formats and saturation
==============================

The widths of every internal quantity, and how each one is limited, are given
below.

=======================  =====  ===========================================
Quantity                 Bits   Format and limit
=======================  =====  ===========================================
Coefficient              18     signed
Initial level L0         14     signed, \|L0\| <= 8,192
Output level             16     signed
Dequantizer step         16     unsigned
Table and array cost     16     unsigned
Error magnitude a        18     min(\|err\|, 2^18 - 1)
Distortion               20     sat20 after the shift
Candidate rate           20     sat20
Relative cost s, v, D    20     sat20, MAX is sticky
Threshold T              20     unsigned
Final sum s + end        22     exact
Accumulated rate         24     sat24
Accumulated distortion   30     never saturates (1,024 x MAX < 2^30), 32 at
                                the port
End of block e, E        11     0 to 1,024
Decision code            5      3 x parent + choice, 0 to 3S-1
``BIT_COST``             16     unsigned
``DIST_SHIFT``           4      0 to 15
=======================  =====  ===========================================


7. Throughput and latency
=========================

The trellis takes e + 2 cycles a block with the output ready. The input takes
a beat of four positions at least every other cycle, and the traceback sends
four positions a cycle, so neither limits a realistic mix of block sizes. A
block occupies 1 + G ring words, so a full 32x32 block takes 257 words, and
two full blocks need 514 words, two more than the ring holds. Short blocks
between two full blocks, whose words the reader has not reached when the
second one is taken, add up to four. A block therefore starts with up to six
of its words still held by the traceback of the blocks ahead, and the reader
frees them before its second decision word is due (section 5.5). A final
word takes its macro before the reader, and a decision word waits at most one
cycle for the reader to move to the other macro, so the write registers are
empty before the trellis sends its next word. No stream is known in which a
block takes more than e + 2 cycles with the output ready. The testbench checks
every block of its runs with ``coef_valid`` and ``lvl_ready`` held high
against e + 2: pairs of full and nearly full blocks that need 512, 513 and
514 ring words, a full block followed by 100 short ones, full blocks
alternating with 4x4 blocks of e = 0, 1, 2 and 4, and 1 to 300 4x4 blocks
between full blocks; in run R24 (``runs/r24_ring.rst``) none took longer.
The workload run measured 33,133 cycles for 33,117 cycles of e + 2, which is
1.0005, at ``SURVIVORS`` = 6 and at 8.

The worst latency, from the last coefficient beat in to the last level beat
out with the output ready, is that of a full 32x32 block behind another full
block. Its header and 256 coefficient beats go to the buffer that the block
two ahead releases just before the block ahead starts its trellis. These beats
are not for the buffer being read and enter every cycle, so the last one
arrives 257 cycles after that start at the earliest. The intervals from that
beat on are listed below.

=============================================================  =============
Interval                                                       Cycles
=============================================================  =============
Wait for the block ahead, 1,026 less 257                       769
Trellis, e + 2                                                 1,026
Traceback reads, final word and 256 decision words             257
Pipeline from the walk to the last level beat                  about 15
Total, last coefficient in to last level out                   about 2,065
=============================================================  =============

The limit is 2,100 cycles. While the reader runs through the words of one
block it changes macro every cycle, so a waiting decision word finds its macro
free within one cycle and does not hold the reader. A final word holds the
reader off its macro for one cycle when they meet.

The testbench's workload run prints ``FIGURE workload_cycles`` (first input
beat to last output beat) and ``FIGURE workload_positions`` (the sum of e + 2
over its blocks). Every run holding a 32x32 block prints
``FIGURE latency_32x32_cycles``, its worst latency as defined above. The
latency run drives the case above. It sends six full 32x32 blocks back to
back, each walked over all 1,024 positions and with its chosen end of block at
1,024, then a 4x4 block and one more full block, with ``coef_valid`` and
``lvl_ready`` held high throughout. In run R24 the full blocks from the third
to the sixth each took 2,064 cycles from the last coefficient beat in to the
last level beat out, at ``SURVIVORS`` = 6 and at 8, which is 1 cycle under
the estimate of the table and 36 under the limit. Full blocks followed each
other every 1,026 cycles, e + 2.


8. Clocks and timing
====================

8.1 Clocks and modes
--------------------

The core clock runs the whole datapath. The fabric clock runs only the AHB-Lite
slave and the register file. In scan shift both clock ports are driven at
10 ns, and every chain holds flops of one domain only. The clocks are listed
below.

========  ============  ==============  ============  ==============
Clock     Func period   Setup / hold    Shift period  Setup / hold
========  ============  ==============  ============  ==============
core_clk  1.250 ns      38 / 8 ps       10 ns         75 / 8 ps
fab_clk   2.500 ns      75 / 8 ps       10 ns         75 / 8 ps
========  ============  ==============  ============  ==============

The setup and hold figures are the clock uncertainties.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.
Crossings and raw resets are bounded by a maximum delay of 1.25 ns.

8.2 Port budgets
----------------

Each budget applies in both directions of its interface, so ``coef_ready``
carries the coefficient budget and ``lvl_ready`` the level budget. The
core-domain ports are registered at the boundary, apart from the reset gating
of ``coef_ready`` and ``lvl_valid``. The budgets are given below, relative to
the mean clock arrival. In scan shift every port is budgeted at 4.0 ns.

===========  ===========  ========================  ========================
Interface    Clock        Input / output delay      Left inside, at 1.25 ns
===========  ===========  ========================  ========================
``coef_*``   core_clk     560 / 560 ps              690 ps
``lvl_*``    core_clk     500 / 500 ps              750 ps
``ahb_*``    fab_clk      1,250 / 1,250 ps          1,250 ps of 2.5 ns
===========  ===========  ========================  ========================

The external driver is ``BUFx4_ASAP7_75t_R`` and every port, clocks included,
carries 5 fF.

8.3 Survivor loop budget
------------------------

The survivor step is a single-cycle loop with two paths. The select path runs
from the slot registers through the relative cost, the threshold compare, the
selection, its fan-out and the exchange multiplexer back to the slot registers.
The least-cost path runs through the all-pairs compare and its one-hot
multiplexer to slot 0. The time left at SS is (1,250 - 38) / 1.05, about
1,150 ps, after uncertainty and a 5% derate. The budget is given below. The
clock-to-output figure is that of an LVT scan flop with a loaded output.

======================================  ===========  ===========
Stage                                   Select path  Least cost
======================================  ===========  ===========
Clock to output                         90 ps        90 ps
Carry-save sum and threshold compare    330 ps       330 ps
Selection, or all-pairs compare         230 ps       200 ps
Select fan-out, or 3S-1 input AND       130 ps       60 ps
Exchange multiplexer and wire           150 ps       150 ps
Setup                                   40 ps        40 ps
Total                                   970 ps       870 ps
Margin against 1,150 ps                 180 ps       280 ps
======================================  ===========  ===========

The compare is a carry-save sum followed by one carry chain. The selection
picks up to S of 3S candidates, and its select lines fan out to about 270 bits
a slot at S = 6. On the least-cost path the exchange stage is the one-hot
multiplexer into slot 0.

The figures were estimated at ``SURVIVORS`` = 8. At 6 the all-pairs compare
has 153 comparators, the AND 17 inputs and the parent multiplexer six ways, so
they are upper bounds. The layout at 6 meets them with a worst slack of
+69.6 ps at placement and +65.6 ps after a trial route at SS
(``runs/r04_whatif.rst``). Both rest on the typical-only timing model of the
SRAM macros and are estimates. A tree of two-input compare stages over 18
candidates would need five stages of about 250 ps and cannot fit, which is why
the least cost is found by all pairs. The margin is held for the late kit
update (section 10).

At eight survivors on the updated kit the budget is restated from the stages
measured on the placed layout of ``rdoq_s8`` (``runs/r14_gate_s8.rst``,
worst loop path, derate included, against 1,212 ps). The flag of a nonzero
level selects each candidate's rate ahead of the compare and fans out to 60
multiplexers a slot, and the selection of up to eight of 24 candidates is the
longest stage. On placement estimates the loop keeps +31.2 ps, against the
60 ps that the timing gate asks for. After a trial global route with ideal
clocks it misses by 15.0 ps. The routed layout closes with its clock tree
(R15), which is why the level was frozen with the gate open.

======================================  ===========
Stage, eight survivors                  Measured
======================================  ===========
Clock to output                         51 ps
Flag fan-out and rate select            104 ps
Carry-save sum and threshold compare    362 ps
Selection and its fan-out               458 ps
Exchange multiplexer and wire           176 ps
Setup                                   30 ps
Total                                   1,181 ps
Margin against 1,212 ps                 31 ps
======================================  ===========

From release 1.2 the flow of ``rdoq_s8`` estimates global routes at the
capacitance that the sign-off extraction reads (0.923 of the kit's layer
values). With it the gate reads +58.7 ps for the loop on placement estimates
and +38.4 ps for the rate path of slot 2, and every group meets after the
trial global route, the worst at +30.5 ps (``runs/r19_correlation.rst``).
The routing stage repairs to 35 ps on those estimates, and a recovery stage
then gives back all setup slack above 30 ps at SS by threshold voltage, on
the sign-off extraction of the routes. The margins of the stages are listed
below.

==========================  ==============================  =========
Stage of ``rdoq_s8``        Wires                           Setup
==========================  ==============================  =========
Placement                   placement estimate              60 ps
Clock tree                  placement estimate              40 ps
Routing                     global routes, capacitance      35 ps
                            scaled to the extraction
Recovery                    sign-off extraction             30 ps
==========================  ==============================  =========


9. Floorplan
============

9.1 Size
--------

The macro area is taken from the LEF outlines, as listed below at
``SURVIVORS`` = 6.

=================  ================  =====  ==============
Macro              Size (um)         Count  Area (um2)
=================  ================  =====  ==============
fakeram_256x128    16.72 x 84.0      2      2,809
fakeram_256x64     16.72 x 42.0      6      4,213
fakeram7_128x64    16.72 x 21.6      6      2,167
fakeram7_256x256   33.25 x 84.0      2      5,586
Total                                16     14,775
=================  ================  =====  ==============

The outline was sized from the synthesized netlist at RTL freeze and is held
fixed since, so that the pins agreed with the neighbours stay where they are.
The frozen netlist (``runs/r06_final.rst``) held about 7,040 um2 of cells. At a
starting utilization of 48%, counting cells and macros, the core needed
(7,040 + 14,775) / 0.48, about 45,450 um2. A 4:1 strip on the row and site
grid gives a core of 426.222 x 106.650 um, and a margin of 1.08 um gives a
die of 428.382 x 108.810 um (46,613 um2, the specification's limit on the die
area). The floorplan script takes these figures as fixed inputs and reports
the utilization that the current netlist gives. Every macro stands flush with
the north edge of the core. The 84 um macros leave about 23 um of rows below
them, and a table column (42 + 5.4 + 21.6 = 69.0 um) leaves about 38 um.

9.2 Regions
-----------

The strip runs west to east with the data flow. Each macro has a 2.7 um halo,
which is also a hard placement blockage, so back-to-back macros stand 5.4 um
apart, as do the two macros of a table column. A pair of macros whose pins face
each other has a 21.6 um channel of logic between them. The survivor band takes
the width that is left, which is the core width less the AHB-Lite band (21.6),
the coefficient pair with its channel (55.0), the two table halves (77.2 each),
the traceback pair with its channel (88.1) and two gaps of 5.4 um, or 96.4 um.
The regions are listed below, x from the west edge of the core.

=============  ================================================================
x (um)         Contents
=============  ================================================================
0.0..21.6      AHB-Lite slave, register file, synchronizers, reset logic
21.6..76.6     coefficient buffer macros (MY, R0), pins facing the input
               channel, ``coef_`` pins on the north edge above them
82.0..137.0    table columns of slots 0 and 1 (MY, R0), each a 256x64 over a
               128x64 macro, pins facing their channel
142.5..159.2   table column of slot 2 (MY), pins facing the survivor band
159.2..255.5   survivor band (exchange, selection, least cost)
255.5..272.2   table column of slot 3 (R0), pins facing the survivor band
277.7..332.7   table columns of slots 4 and 5 (MY, R0), pins facing their
               channel
338.1..426.2   traceback macros (MY, R0), pins facing the output channel,
               flush with the east edge, ``lvl_`` pins on the south edge below
=============  ================================================================

The scan walker, the distortion unit and the end-of-block costs have no region
of their own and are placed with the logic they feed. The slots are split into
two equal halves, one on each side of the survivor band, so the floorplan
script takes an even ``SURVIVORS`` (6, 8 or 10). Each half stands in pairs of
columns, and with an odd count per half the column next to the survivor band
stands alone and faces it. The script stops if the band would be narrower than
30 um. The neighbours are the transform and quantizer partition on the north
edge, which sends coefficients, and the entropy coder on the south edge, which
takes levels. Row pieces shorter than 14 um beside a macro are removed, since
they would get no tap cell, and tap cells stand every 25 um.

9.3 Pins, routing, power and clock
----------------------------------

Signal pins are on M5 and M7 on the north and south edges and on M4 and M6 on
the west edge, which carries AHB-Lite, clocks, resets and scan. Each pin's
edge, layer, offset and size stand in the pin table ``flow/pin_order.csv``,
which the floorplan reads and which is given in doc/integration.rst. Signals route
on M2 to M7. The power grid uses M1 and M2 rails, M5, M6 and M7 straps, an M5
grid over every macro, and a dense M8 and M9 mesh whose M9 straps are the
supply pins. Static IR drop is held to 2.5% per rail, with macro power of 6 mW
per 256x128, 4 mW per 256x64, 3 mW per 128x64 and 9 mW per 256x256. The clock
enters on the west edge and is carried along the strip by a trunk on the upper
signal layers to the local tree of each region.


9.4 Floorplan of rdoq_s8
------------------------

The outline and the pin table are inputs of the floorplan for each level
(``DIE_SIZE`` and ``PIN_TABLE`` in ``flow/level_*.mk``), and ``rdoq`` keeps its
frozen values. A level without an outline gets the 4:1 core of the starting
utilization, and the floorplan stops there. The first synthesis of
``rdoq_s8`` held 9,719.5 um2 of cells and 16,902.1 um2 of macros, so the core
at 48% is 470.988 x 117.720 um and the die 473.148 x 119.880 um (56,721 um2).
That outline and its pins were frozen after the timing gate of section 8.3.
The netlist that was signed off fills 48.34% of the core.

The macros stand as at six survivors, in the order of the data flow: the AHB
band and the coefficient pair at the west end, four table columns on each
side of the survivor band (slots 0 to 3 west, 4 to 7 east, in pairs facing
a shared channel), and the traceback pair flush with the east edge. The
survivor band is 64.5 um wide, against 96.4 um at six, and global placement
runs at a density of 0.72 so that the survivor core stays close to it
(``runs/r14_gate_s8.rst``).

The pin table ``flow/pin_order_s8.csv`` is generated from ``rdoq``'s by
``scripts/pin_order.py derive`` and keeps every pin's edge, layer and order.
North and west pins keep their offsets, over the coefficient buffers and the
west band. South pins follow the traceback macros east by the growth of the
width, 44.928 um, a whole number of tracks of M5 and M7. The table is given
in ``doc/pin_order_s8.rst``.


10. Late kit update and margin policy
=====================================

After first sign-off a kit release bans the lowest drive of each inverter,
buffer and clock-gate family in every Vt (for example INVxp33 and CKINVDCx5p33,
BUFx2 and HB1xp67, ICGx1 and ICGx2p67DC) and every SLVT gate of three or more
inputs. It also raises wire capacitance 12% on M2 to M5 and 8% on M6 and M7. A
script derives both from the installed kit, in the flow's RC and in the
extraction rules. The ECO is a script on the frozen routed database. It replaces
the banned cells, then repairs timing with at most 4% of the other instances
changed, and moves no macro or pin.

The SLVT rule names gates, and ``scripts/kit_update.py`` reads a gate as a
combinational cell. SLVT registers and clock gates of three or more inputs
(the scan flops SDFH and SDFL, the set and reset flop DFFASRHQN and the ICG
clock gates) are therefore neither banned nor replaced, and the script lists
them in its report. They are sequential cells in the kit's Liberty, not gates.
Their counts in the released layouts, and the timing of
``rdoq_s8`` with all of them in LVT, are given in the integration notes,
section 14.

The baseline uses the kit as installed, with one Vt rule of the update applied
from the start. SLVT gates of three or more inputs are kept out of synthesis and
out of every timing repair, and a script writes their list from the kit. Every
layout is also timed as a what-if with the update applied (banned cells swapped
for their nearest legal cells, capacitance raised), and the result is recorded
in ``runs/``.

The rule follows from the what-if at ``SURVIVORS`` = 6 with those gates allowed
(``runs/r04_whatif.rst``). The update then cost 195 ps of slack at placement
and 143 ps after routing. The survivor loop lost 165 ps, most of it in adder
and selection cells that became about 10 ps slower each in LVT. The cells on
the failing paths alone (3,760) were more than the ECO's 4% of the instances
(2,590). With the rule the what-if loses 12 to 22 ps on the worst paths, up to
50 ps at one endpoint, almost all from the added capacitance, and no endpoint
fails. The baseline's margin covers this. SLVT takes 4.2% of the instances at
placement in that what-if and 8.8% on the final layout of R09, against the
limit of 25%, and is used only where slack needs it.

``rdoq_s8`` is built on the updated kit from its first synthesis, so it has no
what-if and no ECO. Every banned cell is dont_use in synthesis and in every
repair of the layout, the flow's wire values and extraction rules are the
update's, and the layout check fails on any banned instance. Synthesis also
sees the constraints' 5% derate and the update's wire capacitance. The
routing stage gives the slack beyond its setup margin back for leakage,
which holds SLVT at 17.2% on the signed-off layout (R16).


11. Test, clock gating and resets
=================================

11.1 Scan
---------

Every flop is a scan flop except the flops of the synchronizers and the reset
catch stages, which stay plain and off the chains. The reset synchronizers are
bypassed by ``scan_mode``. The scan flops are stitched into 16 chains of at
most 500, ordered by location, and each chain holds one clock domain. The
chains at ``SURVIVORS`` = 6 are listed below, as stitched and shifted in
simulation on the final netlist of R09.

========  ======  ==============  =====
Clock     Chains  Flops a chain   Flops
========  ======  ==============  =====
core_clk  15      389 or 390      5,843
fab_clk   1       171             171
Total     16                      6,014
========  ======  ==============  =====

The core chains have room for 7,500 flops, a margin of about 22%. At
``SURVIVORS`` = 10 synthesis counts 7,439 registers in all
(``runs/r02_survivors.rst``), which still fit.

At eight survivors (``rdoq_s8``, R15) the chains are balanced by count as well
as ordered by location, as listed below.

========  ======  ==============  =====
Clock     Chains  Flops a chain   Flops
========  ======  ==============  =====
core_clk  15      440 or 441      6,601
fab_clk   1       171             171
Total     16                      6,772
========  ======  ==============  =====

11.2 Clock gating
-----------------

Clock gates are the kit's ICG cells behind the ``rdoq_clock_gate`` wrapper,
with ``scan_en`` on the test enable. They gate the survivor state, the pipeline
registers and the table path while idle or stalled.

11.3 Resets
-----------

No ASAP7 scan flop has an asynchronous reset, so datapath registers have no
reset and control registers take a synchronous, active-high reset from the
reset synchronizer of their domain (``core_rst`` or ``fab_rst``). Each
synchronizer (``rdoq_reset_sync``) holds two catch flops, cleared
asynchronously by the raw reset with their data input at 1, then two plain
flops. The internal reset therefore asserts on the second clock edge after the
raw reset falls and releases on the fourth edge after it rises. Running logic
never sees a reset edge between clock edges, and a pulse shorter than a clock
period is still caught. ``scan_mode`` selects the raw reset instead.

``coef_ready`` and ``lvl_valid`` are ANDed with the inverted core reset, so no
transfer is accepted while the logic behind the port is in reset, and
``ahb_hreadyout`` and ``ahb_hresp`` likewise with the fabric reset. Each is
therefore 0 after the second edge of its clock from the fall of its raw reset,
or after the third when the fall lands in the setup window of the first
synchronous flop (``doc/interface.rst``, section 8). The fabric domain holds
``CORE_UP``, two flops cleared asynchronously by the raw ``core_rst_n``
followed by two plain ``fab_clk`` flops. It falls on the second ``fab_clk``
edge after ``core_rst_n`` falls and rises on the fourth edge after it rises,
and ``scan_mode`` bypasses it like the reset synchronizers. While it is low,
every AHB-Lite access that needs the core gets an ERROR response.

The domains cross only through two-flop synchronizers (``rdoq_sync``). The
crossing signals are listed below. The data that goes with them (table words,
configuration, the fallback count) is held static by them.

============  ========================  ==============================
Signal        Direction                 Purpose
============  ========================  ==============================
HOLD          fabric to core            stop taking new blocks
IDLE          core to fabric            held and nothing in flight
Request       fabric to core            table or end-of-block access
Acknowledge   core to fabric            access done
CORE_UP       raw core reset to fabric  core out of reset
============  ========================  ==============================

A core reset alone returns the core to idle and discards every block in
flight. The input then drops beats until a header, and the output restarts
with a new block. The rate tables, the end-of-block array and the core's copy
of ``THRESHOLD``, ``BIT_COST`` and ``DIST_SHIFT`` have no reset and keep their
contents. The fallback counter clears. The register file is not touched.

A fabric reset alone returns the register file to its reset values. Blocks in
flight finish on the configuration the core already holds, because the core
copies the configuration only when it sees HOLD fall while it is idle. If HOLD
was set and the core is idle, the reset clears HOLD, the core sees it fall and
copies the reset values, so blocks taken afterwards run with zero threshold,
bit cost and shift until the configuration is written again. If blocks are
still in flight, no copy is made. The tables and the end-of-block array keep
their contents. The AHB-Lite slave answers a data phase that the reset cut off
with ERROR after it. It knows that phase from a flop without reset, which
follows the bus and clears while both resets are asserted, because at
power-up it holds no meaning. The port behaviour of both resets is given in
``doc/interface.rst``, section 8.


12. Reference documents
=======================

* An FPGA Based Adaptive Viterbi Decoder, sections "Adaptive Viterbi Algorithm"
  (survival against the previous best plus a threshold, a limited survivor
  count), "Architecture" (selection without sorting) and "Survivor Memory"
  (traceback and register exchange).
* Design And Implementation of Convolutional Encoder And Viterbi Decoder On
  FPGA, section II (add-compare-select and trace back units).
* Dynamic partial reconfigurable Viterbi decoder for wireless standards, section
  "Proposed architecture for reconfigurable Viterbi decoder" (add-compare-select
  and trace back units).
