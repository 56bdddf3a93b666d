.. ----------------------------------------------------------------------------
.. r13_bench_s8.rst  Bench at eight survivors and the worst-case latency run
.. ----------------------------------------------------------------------------

==================================================
R13 Bench at eight survivors and worst latency
==================================================

Two commits change the bench and its vectors, and none changes the design.
Commit e4e2ce9 makes the latency run drive the worst case of the
specification's latency (``doc/spec.rst``, section 7). Commit a9a3566 adds the
vector set for eight survivors in ``tests/cases/s8/``, which the bench reads
when the level defines ``RDOQ_SURVIVORS`` as 8, as the level ``rdoq_s8`` does.
The set for six is unchanged but for the latency run.

The latency run now sends six full 32x32 blocks back to back, each with
e = 1,024 and a chosen end of block of 1,024, so that the trellis walks every
position and the traceback reads every decision word. A 4x4 block and one
more full block follow. The source holds ``coef_valid`` high and the sink
holds ``lvl_ready`` high, and every level beat is checked against the model.

1. Runs
=======

The sign-off command ran the bench, coverage and mutation checks at both
levels, four threads each, one run at a time, on a working tree whose RTL,
bench and vectors are those of commit a9a3566. The runs are listed below.

=====  ==========================  ========================  ==============
Step   Configuration               Checks (``--only``)       Result
=====  ==========================  ========================  ==============
1      ``signoff/rdoq.toml``       lock, design, bench       3 passed
2      ``signoff/rdoq_s8.toml``    lock, design, bench       3 passed
3      ``signoff/rdoq_s8.toml``    coverage, mutants         2 passed
4      ``signoff/rdoq.toml``       coverage, mutants         2 passed
=====  ==========================  ========================  ==============

Each run ends SIGNOFF PARTIAL, as every run with ``--only`` does. No layout,
gate-level, timing or goal check was run, so the goal
``workload_cycles_per_position`` is computed here from the bench figures of
the report and not by the goals check. ``python3 tests/cases/generate.py
--check`` (both sets, 19 folders each) and the model tests (50 passed) also
passed.

The verdict lines of steps 1 and 2 are these.

.. code-block:: text

   signoff 1.6d: rdoq (block, asap7); logs in /var/cache/rdoq-work/bench_s8/rdoq
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 240 s
   figures: bench_workload_cycles=33135 bench_workload_positions=33117 bench_latency_32x32_cycles=920

   signoff 1.6d: rdoq_s8 (block, asap7); logs in /var/cache/rdoq-work/bench_s8/rdoq_s8
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        16 of 16 items passed, 258 s
   figures: bench_workload_cycles=33135 bench_workload_positions=33117 bench_latency_32x32_cycles=920

All twelve runs passed at both levels.

2. Latency and throughput
=========================

The figures of both reports are listed below. The limits are those of the
specification.

===================================  ========  ========  ========
Figure                               rdoq      rdoq_s8   Limit
===================================  ========  ========  ========
bench_max_latency_32x32_cycles       2,082     2,082     2,100
bench_workload_cycles                33,135    33,135    none
bench_workload_positions             33,117    33,117    none
workload_cycles_per_position         1.0005    1.0005    1.02
===================================  ========  ========  ========

The printed ``bench_latency_32x32_cycles`` of 920 is the workload run's; the
goal takes the maximum over the runs, which is the latency run's. Before
commit e4e2ce9 that maximum was 1,558 cycles, from the edges run, and the
latency run gave 1,554.

The latency run logs each 32x32 block, as below at both levels. The third to
sixth blocks each wait for the buffer of the block two ahead, which is the
worst case, and take 2,082 cycles. Their last beats arrive every 1,035
cycles.

.. code-block:: text

   tests/cases/latency: 1802 input beats taken, 4901 cycles with coef_valid and not coef_ready, 0 without coef_valid
   tests/cases/latency: 32x32 block 0 (e = 1024), last beat in at cycle 511, last level out after 782 cycles
   tests/cases/latency: 32x32 block 1 (e = 1024), last beat in at cycle 769, last level out after 1559 cycles
   tests/cases/latency: 32x32 block 2 (e = 1024), last beat in at cycle 1281, last level out after 2082 cycles
   tests/cases/latency: 32x32 block 3 (e = 1024), last beat in at cycle 2316, last level out after 2082 cycles
   tests/cases/latency: 32x32 block 4 (e = 1024), last beat in at cycle 3351, last level out after 2082 cycles
   tests/cases/latency: 32x32 block 5 (e = 1024), last beat in at cycle 4386, last level out after 2082 cycles
   tests/cases/latency: 32x32 block 7 (e = 1024), last beat in at cycle 6702, last level out after 804 cycles
   FIGURE latency_32x32_cycles 2082

The rdoq_s8 log gives the same lines under ``tests/cases/s8/latency``. The
figure is 7 cycles above the estimate of the specification's table and 18
cycles under the limit.

3. Coverage and mutants
=======================

The results of steps 3 and 4 are listed below. The bars are 90% of lines and
branches, 26 of 30 mutants drawn over all modules and 14 of 20 in control
logic.

==================  ============  ============
Figure              rdoq          rdoq_s8
==================  ============  ============
Lines covered       99.7%         99.7%
Branches covered    99.4%         99.4%
Mutants, all        30 of 30      28 of 30
Mutants, control    19 of 20      19 of 20
==================  ============  ============

The verdict lines of step 3 are these.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 898 s
           note: survivor 0 (all): rtl/rdoq_slot_select.v:26: 'left[u-1] & right[n-u-1]' stuck at 0, in the logic of u_trellis.u_core.u_select_survive.g_level[3].count
           note: survivor 2 (all): rtl/rdoq_carry_save.v:18: bit 17 of 'a[WIDTH-2:0] & b[WIDTH-2:0]' stuck at 0 in 'assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])', in the logic of u_trellis.g_slot[7].u_slot.u_rate.g_choice[0].u_second.majority (Yosys's $or, pin A, bit 17 of 19)
           note: control: set aside by rule, without proof, and redrawn: 90. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 93 (control): rtl/rdoq_core_access.v:205: '~hold' inverted, in the logic of u_access.hold_fall

The verdict lines of step 4 are these.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 589 s
   PASS  mutants      2 of 2 items passed, 773 s
           note: control: set aside by rule, without proof, and redrawn: 90. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 93 (control): rtl/rdoq_core_access.v:205: '~hold' inverted, in the logic of u_access.hold_fall

4. Survivors
============

Three mutants survived at rdoq_s8 in step 3 and one at rdoq in step 4. A
later test answers mutant 0 at rdoq_s8, as the last paragraphs of this
section describe, and none answers the others. They are listed below.

Control mutant 93, at both levels, is the known one. It inverts ``~hold`` in
``u_access.hold_fall`` (``rtl/rdoq_core_access.v``, line 205), so that the
configuration is copied on every held idle cycle instead of at HOLD's fall.
The register file changes only while the core is held, and the last copy
under the mutant takes the same values as the copy at the fall. It is judged
equivalent under the sequences that the interface allows by that reasoning
alone, without a proof.

Mutant 2 at rdoq_s8 drops the term a & b at bit 17 of the second carry-save
stage of choice 0's rate in slot 7 (``rtl/rdoq_slot_rate.v``, ``u_second``).
Its operand b is the first stage's carry, whose bit 17 is the majority of
bit 16 of the symbol, odd and twice terms. The symbol term has no bit 16, and
the odd term has one only for a range quotient of 4, when the twice term is 0
(``rtl/rdoq_level_code.v`` gives quotient codes 1, 2, 3 and 4, never 4 with
bit 1). The carry bit is therefore always 0 and the mutant changes nothing;
the proof of the sign-off command did not settle it within its time. This
holds for every slot and choice, and rests on this reasoning, not on a proof.

Mutant 0 at rdoq_s8 was a weakness of the bench in step 3. It drops one AND
term of the thermometer merge in level 3 of the survivor selection
(``rtl/rdoq_slot_select.v``, line 26). Tracing the mutated netlist points to
the term that makes a count of four from two marks in each half at node 22,
which counts the marks before candidate 22 (slot 7, choice 1) among
candidates 14 to 21. Under the mutant, candidate 22 is picked into the slot
of the survivor before it whenever exactly two of candidates 14 to 17 and two
of 18 to 21 survive, so that this slot takes both candidates at once and the
next one stays empty. This changes a slot only when at most three of
candidates 0 to 13 survive, since the count before candidate 22 otherwise
reaches seven and candidate 22 takes no slot in either case. The vectors of
commit a9a3566 never give this split at node 22. A trial segment of 107
blocks that gives it, but not on the path that the block chooses, did not
catch the mutant, and a search over about 400,000 random blocks at eight
survivors found none that puts the split on the chosen path. In 10,000
further random blocks at eight survivors, all 674 steps with the split had
four or more survivors among candidates 0 to 13.

Commit ddef6b3 adds segment s3 to the edges run of the eight-survivor set
(``tests/cases/s8/edges/s3``). The set for six survivors is unchanged, as it
has no candidate 22. The segment's tables hold costs of up to 4,095 in every
word, so that the slots' contexts give widely different rates. The generator
finds each of its two blocks, one 4x4 and one 8x8, by changing the levels of
one or two positions at a time while the block comes no further from a split
step. A split step has the split above with candidate 22 surviving, at most
three survivors among candidates 0 to 13, and the chosen path through the
slot of candidate 22 or of the survivor before it. Run under mutant 0 from
the build of step 3, the edges run reports another end of block, rate and
distortion for the first block and another rate and distortion for the
second, and fails.

The runs below were made with the vectors and generator of commit ddef6b3,
four threads each, one at a time, with RTL and bench unchanged. Each ends
SIGNOFF PARTIAL. ``python3 tests/cases/generate.py --check`` (19 folders for
six survivors, 20 for eight) and the model tests (50 passed) also passed.

=====  ==========================  ========================  ==============
Step   Configuration               Checks (``--only``)       Result
=====  ==========================  ========================  ==============
5      ``signoff/rdoq_s8.toml``    lock, design, bench       3 passed
6      ``signoff/rdoq_s8.toml``    coverage, mutants         2 passed
7      ``signoff/rdoq.toml``       design, bench             2 passed
=====  ==========================  ========================  ==============

Steps 5 and 7 pass all twelve runs with the figures of section 2. The
simulated runs take 4.6 s together at rdoq_s8 and 3.2 s at rdoq by the
reports, within the bench's 40 s. Their verdict lines are these.

.. code-block:: text

   signoff 1.6d: rdoq_s8 (block, asap7); logs in /var/cache/rdoq-work/mutant0/bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        16 of 16 items passed, 296 s
   figures: bench_workload_cycles=33135 bench_workload_positions=33117 bench_latency_32x32_cycles=920

   signoff 1.6d: rdoq (block, asap7); logs in /var/cache/rdoq-work/mutant0/bench6
   PASS  design       14 of 14 items passed, 32 s
   PASS  bench        16 of 16 items passed, 323 s
   figures: bench_workload_cycles=33135 bench_workload_positions=33117 bench_latency_32x32_cycles=920

The figures of step 6 are listed below.

==================  ============
Figure              rdoq_s8
==================  ============
Lines covered       99.7%
Branches covered    99.4%
Mutants, all        29 of 30
Mutants, control    19 of 20
==================  ============

The verdict lines of step 6 are these. Mutant 0 is caught by the edges run,
and mutants 2 and 93 survive as above.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 625 s
   PASS  mutants      2 of 2 items passed, 938 s
           note: survivor 2 (all): rtl/rdoq_carry_save.v:18: bit 17 of 'a[WIDTH-2:0] & b[WIDTH-2:0]' stuck at 0 in 'assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])', in the logic of u_trellis.g_slot[7].u_slot.u_rate.g_choice[0].u_second.majority (Yosys's $or, pin A, bit 17 of 19)
           note: control: set aside by rule, without proof, and redrawn: 90. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 93 (control): rtl/rdoq_core_access.v:205: '~hold' inverted, in the logic of u_access.hold_fall

5. Not run
==========

Gate-level simulation, equivalence, layout and timing checks, and the goals
and record checks were not run at either level. The local script
``tb/run_bench.sh`` with SURVIVORS=8 also passed all twelve runs on
``tests/cases/s8/`` with the same figures; it was not run at six after its
change.
