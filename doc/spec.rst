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
Kit                         ASAP7, 20 SRAM macros at ``SURVIVORS`` = 8
Core clock                  ``core_clk``, 800 MHz
Fabric clock                ``fab_clk``, 400 MHz, asynchronous to the core
Survivors                   ``SURVIVORS``, 8 planned, 6 to 10 legal
Block sizes                 width and height 4, 8, 16 or 32
Transform classes           two-dimensional, horizontal, vertical
Plane types                 luma, chroma
Throughput                  e + 2 core cycles a block (e, initial end of block)
Latency, 32x32 block        about 2,067 core cycles, limit 2,100 (section 7)
Coefficient input           128-bit valid/ready, four positions a beat
Level output                64-bit valid/ready, four levels a beat
Control                     AHB-Lite slave, 32-bit words
Size (estimate)             about 50,000 instances, core about 456 x 114 um
==========================  ===================================================

Ports, beat formats and registers are specified in ``doc/interface.rst``.


2. Operation
============

2.1 Block flow
--------------

A block enters as one header beat and then G = ceil(e/4) coefficient beats,
e being the initial end of block. The header gives the size, the transform
class, the plane type, e and the two dequantizer steps. Coefficient beats come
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

The state of slot j (0 to S-1, S = ``SURVIVORS``) is listed below, together with
the one register shared by all slots.

=============  =====  ===================================================
Field          Bits   Meaning
=============  =====  ===================================================
valid          1      slot holds a path
s              20     path cost relative to the best of the previous step
window         192    last 64 decided levels, 3 bits each, saturated at 7
acc_rate       24     accumulated rate, saturating
acc_dist       32     accumulated distortion, saturating
eob            11     end of block of the path
nz             1      path holds a nonzero level
D              20     best relative cost of the previous step (shared)
=============  =====  ===================================================

At the initial step slot 0 is valid with every field 0 and the other slots are
invalid. D is set to 0.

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
(3S(3S-1)/2 comparators, 276 at S = 8). Candidate i is m when it is valid and
no other valid candidate j beats it (v_j < v_i, or v_j = v_i with j < i), which
is one AND of 3S-1 compare results, in parallel with the selection. D is then set to v_m.

The mask is the set of surviving candidates, or the set of valid candidates if
none survives. That fallback is counted by ``FALLBACK_COUNT``. The new slots are
taken from the mask without sorting:

* Slot 0 takes candidate m.
* Slot k (1 to S-1) takes the k-th candidate of the mask in the fixed order,
  counting from 1, if it exists and is not m. Otherwise slot k is invalid.

For example, with S = 8, mask {0, 4, 7, 9} and m = 4, slot 0 takes 4, slot 1
takes 0, slot 2 is invalid (the duplicate of m), slot 3 takes 7 and slot 4
takes 9. Slots 5 to 7 are invalid.

Slot 0 always holds the previous step's best path, and its children come first
in the fixed order. A fallback therefore keeps the new best path and then the
children of the previous best. A new slot built from candidate i of slot j with level L gets s = v_i, the
parent's window with min(L, 7) as the newest level,
acc_rate = sat24(acc_rate_j + rate_i), acc_dist = sat32(acc_dist_j + dist_i)
and nz = nz_j or (L != 0). Its eob is eob_j when nz_j is 1, p + 1 when L != 0,
and 0 otherwise. The sums are formed for every candidate beside the compare and
switched with the path, so no adder follows the exchange multiplexer.

Each step also gives a decision record. For every new slot k it holds the code
3 x parent + choice (5 bits, 0 for an invalid slot), and it holds L0 once
(14 bits).

3.8 Final step
--------------

The final step adds each slot's end cost, end_j = CB[plane][size_ctx] when nz_j
is 1 and ZB[plane][size_ctx] otherwise. Slot f is the valid slot with the
smallest s_j + end_j (an exact 22-bit sum), ties going to the lowest j. The
block's result is E = eob_f, rate = sat24(acc_rate_f + end_f) and
dist = acc_dist_f. Its levels are traced back from slot f (section 5.5).


4. Lookahead pipeline
=====================

The survivor step closes in one cycle, because the next position's costs depend
on it. Everything that does not depend on the step's outcome is computed ahead.
The table below gives the work done for step k (position p) in each cycle.

=====  =======================================================================
Cycle  Work for step k
=====  =======================================================================
k-3    coefficient word read, scan walker, neighbour offsets, distortion
       started
k-2    neighbour levels, base and range contexts and table addresses per slot,
       from the windows after step k-3, into the SRAM's own input register
k-1    table words read, three candidate rates per slot, rates passed through
       two exchange stages (the registered parent pointers of step k-2, then
       the live selection of step k-1)
k      relative costs, threshold compare, selection, all-pairs least cost,
       register exchange, accumulated sums, decision record
=====  =======================================================================

After step k-3 the window of a slot holds the levels of positions p+3 to p+66,
which are offsets 3 to 66 from p. The context needs offsets 3 to 64 from it and
offsets 1 and 2 from the initial levels, which the coefficient pipeline holds.
No context therefore waits for the steps k-2 and k-1. The end-of-block rates
depend only on the position and are formed from the array in the same cycles.

The context formed in cycle k-2 belongs to a slot as it stood after step k-3.
Its rates reach the right slot of step k through the two exchange stages, so
step k starts with every slot's three rates, the three shared distortions, the
end-of-block rates and D in registers. Step k selects between the table rates
and the end-of-block rates by the slot's live nz.

Blocks follow each other through the pipeline without a gap. A stall (traceback
ring full or its write registers occupied) freezes every stage at once. The
tables and the coefficient buffer are then read again at the same address.


5. Memories and tables
======================

5.1 Macros
----------

All macros are single-port, with pins on their west edge on M4. Their number
is 2 x ``SURVIVORS`` + 4, twenty at ``SURVIVORS`` = 8, as listed below.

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
positions 4g to 4g+3, so 256 words hold a 32x32 block. Beats are written one a
cycle in arrival order, and the trellis reads one word per four positions in the
same descending order. A buffer is released to the input when the trellis has
read the last word it needs. A read and a write meet only when a block is
still arriving while its own trellis runs. The read then goes first and the
input is held for that cycle (``doc/interface.rst``, section 6).

5.5 Traceback ring
------------------

The two 256x256 macros form one ring of 512 words. Ring address a lies in macro
a[0], row a[8:1], so consecutive words alternate macros. A block is given
1 + G ring words at base .. base+G when its initial step starts, and a block
never starts before its words are free. The words are laid out as follows.

===========  ==================================================================
Address      Content
===========  ==================================================================
base         final word: slot f, E, rate, dist
base+1+i     decision word i: position 4i+l in lane l, bits [64l+63:64l]
===========  ==================================================================

Inside a lane the S codes take bits [5S-1:0], slot k at [5k+4:5k], and L0 takes
bits [5S+13:5S]. The rest is 0. A lane holds 54 bits at S = 8 and 64 at
S = 10, the largest legal value. The traceback stores L0 itself, so a
coefficient buffer is free as soon as the trellis leaves its block.

Decision words are written in descending order as the trellis walks down, and
the final word last. A finished decision word and a finished final word each
wait in a write register until their macro is not being read. A word that has
waited two cycles holds the reader for one cycle. This can happen only when the
reader stays on one macro, while the output is held off or when it passes from
one block to the next. A block waits at its initial step until its ring words
are free, and the trellis otherwise stalls only when a write register is still
occupied.

The reader reads the final word at base, then the decision words from base+1
upward, one a cycle. Words at or above the chosen end of block carry no levels
and need not be read. Each decision word gives four chained look-ups from
slot f. At position 4i+l the code of the current slot gives the parent and the
choice, the level is the choice applied to \|L0\| with the sign of L0, and the
parent becomes the current slot for the next position. Positions at or above E
give 0. This is the traceback of a Viterbi decoder (Dynamic partial
reconfigurable Viterbi decoder for wireless standards, section "Proposed
architecture for reconfigurable Viterbi decoder"), run in scan order, which is
backwards in trellis time.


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
Accumulated distortion   32     sat32, never reached (1,024 x MAX < 2^30)
End of block e, E        11     0 to 1,024
Decision code            5      3 x parent + choice, 0 to 29
``BIT_COST``             16     unsigned
``DIST_SHIFT``           4      0 to 15
=======================  =====  ===========================================


7. Throughput and latency
=========================

The trellis takes e + 2 cycles a block. The input brings four positions a beat
and the traceback sends four positions a cycle, so neither limits a realistic
mix of block sizes. A block occupies 1 + G ring words, so a full 32x32 block
takes 257 words. Two full blocks would need 514 words, two more than the ring
holds. A full block that follows a full block therefore starts only after the
traceback has read the first two words of the block ahead, about 5 cycles after
that block's final step (pending: exact count from the RTL). A stream of full
blocks then takes about 1,031 cycles for 1,024 positions, 1.007 cycles a
position against the limit of 1.02.

The worst latency, from the last coefficient beat in to the last level beat
out with the output ready, is that of a full 32x32 block behind another full
block. Its header and 256 coefficient beats go to the buffer that the block
two ahead releases just before the block ahead starts its trellis, so its last
beat arrives 257 cycles after that start at the earliest. The intervals from
that beat on are listed below.

=============================================================  =============
Interval                                                       Cycles
=============================================================  =============
Wait for the block ahead, 1,026 less 257                       769
Wait for ring room behind the block ahead                      about 5
Trellis, e + 2                                                 1,026
Traceback reads, final word and 256 decision words             257
Pipeline from the final step to the last level beat            about 10
Total, last coefficient in to last level out                   about 2,067
=============================================================  =============

The limit is 2,100 cycles. While the reader runs through the words of one
block it changes macro every cycle, so a waiting word finds its macro free
within one cycle and does not hold the reader. A hold needs two words waiting
for the same macro and costs one cycle. The latency run measures the figure
with short and full blocks behind the full block.

The testbench's workload run prints ``FIGURE workload_cycles`` (first input
beat to last output beat) and ``FIGURE workload_positions`` (the sum of e + 2
over its blocks). Every run holding a 32x32 block prints
``FIGURE latency_32x32_cycles``, its worst latency as defined above.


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
core-domain ports are registered at the boundary, apart from the reset gating of ``coef_ready`` and
``lvl_valid``. The budgets are given below, relative to the mean
clock arrival. In scan shift every port is budgeted at 4.0 ns.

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
multiplexer to slot 0 and D. The time left at SS is (1,250 - 38) / 1.05, about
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
picks up to S of 3S candidates, and its select lines fan out to about 300 bits
a slot. On the least-cost path the exchange stage is the one-hot multiplexer
into slot 0 and D.

A tree of two-input compare stages would need five stages of about 250 ps and
cannot fit, which is why the least cost is found by all pairs. The margin is
held for the late kit update (section 10).


9. Floorplan
============

9.1 Size
--------

The macro area is taken from the LEF outlines, as listed below at
``SURVIVORS`` = 8.

=================  ================  =====  ==============
Macro              Size (um)         Count  Area (um2)
=================  ================  =====  ==============
fakeram_256x128    16.72 x 84.0      2      2,809
fakeram_256x64     16.72 x 42.0      8      5,618
fakeram7_128x64    16.72 x 21.6      8      2,889
fakeram7_256x256   33.25 x 84.0      2      5,586
Total                                20     16,902
=================  ================  =====  ==============

The cell area is estimated at about 8,000 um2, the all-pairs least-cost network
included. At a starting utilization of 48%, counting cells and macros, the core
needs (8,000 + 16,902) / 0.48, about 51,900 um2. The outline is a 4:1 strip, so
the core is about 456 x 114 um. Both figures are first estimates and are
recomputed from the first synthesis. The tallest macros (84 um) leave 30 um of
the height for channels and rows, and a table column (42 + 21.6 = 63.6 um)
leaves a band of about 50 um beside it.

9.2 Regions
-----------

The strip runs west to east with the data flow. The regions below are first
estimates, each derived from the macro widths it holds plus channels of at
least 5 um.

===========  ==================================================================
x (um)       Contents
===========  ==================================================================
0..25        AHB-Lite slave, register file, synchronizers, reset logic,
             west-edge pins
25..65       coefficient buffer macros (2 x 16.72 um and channels), pins facing
             east, ``coef_`` pins on the north edge above them
65..100      scan walker, distortion, end-of-block costs, coefficient pipeline
100..187     table columns of slots 0 to 3 (4 x 16.72 um and channels), each a
             256x64 over a 128x64 macro, pins facing east, context and rate
             logic in the band beside them
187..268     survivor core (exchange, selection, least cost), bit-sliced
268..355     table columns of slots 4 to 7, pins facing west
355..456     traceback macros side by side (2 x 33.25 um and channels),
             traceback and output logic, ``lvl_`` pins on the south edge below
===========  ==================================================================

The neighbours are the transform and quantizer partition on the north edge,
which sends coefficients, and the entropy coder on the south edge, which takes
levels. Macros keep R0 or MY so that their M4 pins face the logic. The survivor
core and the per-slot logic can also use the band beside each table column.

9.3 Pins, routing, power and clock
----------------------------------

Signal pins are on M5 and M7 on the north and south edges and on M4 and M6 on
the west edge, which carries AHB-Lite, clocks, resets and scan. Signals route on
M2 to M7. The power grid uses M1 rails, M5 and M6 straps with a grid over every
macro, and a dense M8 and M9 mesh whose M9 straps are the supply pins. Static IR
drop is held to 2.5% per rail, with macro power of 6 mW per 256x128, 4 mW per
256x64, 3 mW per 128x64 and 9 mW per 256x256. The clock enters on the west edge
and is carried along the strip by a trunk on the upper signal layers to the
local tree of each region.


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

The baseline uses the kit as installed. From the first placement on, every
layout is also timed as a what-if with the update applied (banned cells swapped
for their nearest legal cells, capacitance raised), and the result is recorded
in ``runs/``. The slack that the what-if loses sets the margin that the
baseline keeps at SS, on the survivor loop in particular. The first estimate of
that loss on the loop is about 60 ps from its three-input gates moving from
SLVT to LVT (about 20% slower) and about 15 ps from the capacitance on the select
net, about 75 ps against the 180 ps margin of section 8.3. SLVT, at most 25% of
instances, is used only where slack needs it. If the what-if shows that the ECO
cannot close within 4%, the Vt plan and the margin change before the outline is
frozen.


11. Test, clock gating and resets
=================================

11.1 Scan
---------

Every functional flop is a scan flop. The flops are stitched into 16 chains of
at most 500, ordered by location, and each chain holds one clock domain. The
reset synchronizers are bypassed by ``scan_mode`` and stay off the chains. The flop count at ``SURVIVORS`` = 8 is
estimated below, to be replaced by the count from synthesis.

=============================================================  ==============
Group                                                          Flops
=============================================================  ==============
Slot windows, 8 x 192                                          1,536
Slot costs, sums and flags, 8 x 89, and D                      732
Candidate rates, 8 x 3 x 20, end-of-block rates 3 x 20         540
Parent pointers and pipeline control of the rate exchange      60
Coefficient, scan and distortion pipeline                      370
End-of-block cost array, 86 x 16                               1,376
Input beat register, two headers, counters                     250
Traceback lanes and write registers (192 + 256 + 80)           528
Traceback reader and output                                    260
Core configuration copy, fallback counter, access unit         215
Core control (walker, ring pointers, block counters)           150
Core domain total                                              about 6,020
Fabric domain (AHB-Lite slave, registers, LO_HOLD, samples)    about 270
=============================================================  ==============

The fabric domain takes one chain and the core domain 15 chains, 7,500 flops of
room for about 6,020, a margin of about 20%. At ``SURVIVORS`` = 10 the core
count grows by about 690 flops and still fits.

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
transfer is accepted while the logic behind the port is in reset. The fabric
domain holds ``CORE_UP``, two flops cleared asynchronously by the raw
``core_rst_n`` followed by two plain ``fab_clk`` flops. While it is low, every
AHB-Lite access that needs the core gets an ERROR response.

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
copies the configuration only when it sees HOLD fall. If HOLD was set, the
reset clears it, the core sees it fall and copies the reset values, so blocks
taken afterwards run with zero threshold, bit cost and shift until the
configuration is written again. The tables and the end-of-block array keep their
contents. The port behaviour of both resets is given in ``doc/interface.rst``,
section 8.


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
