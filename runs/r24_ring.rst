.. ----------------------------------------------------------------------------
.. r24_ring.rst  Ring allowance of six: bench, layouts and recorded sign-off
.. ----------------------------------------------------------------------------

======================================================================
R24 Ring allowance of six: bench, layouts and recorded sign-off
======================================================================

R24 takes the traceback ring's allowance from two owed words to six
(commit c0215ca), with its bound in specification section 5.5, into new
layouts of every level, and runs the sign-off command with ``--record`` on
them. It holds the bench runs on the allowances of two, five and six, two
layouts of which the second carries a flow change for the slews of the scan
enables, the project's own checks and the recorded sign-off. No release run
was made (section 6).

All times are UTC, on 23 December. Every command ran in the working copy,
with ``build`` a link to a folder under ``/var/cache``.

1. Bench
========

The run ``short_between`` of ``tb/run_bench.sh`` (commits c0215ca and
41ecb2e) puts 4x4 blocks between full 32x32 blocks with ``coef_valid`` and
``lvl_ready`` high throughout, and checks every block's trellis cycles
against e + 2: full blocks of e = 1,024 alternating with one 4x4 block of
e = 0, 1, 2 or 4 (segments s0 and s1), 1 to 40 4x4 blocks of one e between
full blocks of e = 1,021 (s2), and 60 to 300 between full blocks of
e = 1,021 to 1,024 (s3). ``tests/cases/faults/ring_allowance_2.patch`` sets
the allowance of two of commit 2d244c5 and ``ring_allowance_5.patch`` one of
five; ``RTL_PATCH=FILE bash tb/run_bench.sh FOLDER`` applies each to a copy
of ``rtl/``.

.. code-block:: text

   allowance 2  short_between BENCH FAIL, the 17 other runs pass
                s0  14 of 28 blocks over e + 2, worst e + 8 (e = 0)
                s1  14 of 28 over, worst e + 7 (e = 2)
                s2  13 of 130 over, worst e + 8 (e = 0)
                s3  3 of 1,005 over, worst e + 6 (e = 0)
   allowance 5  short_between BENCH FAIL, the 17 other runs pass
                s2  2 of 130 over, worst e + 4 at block 61 (e = 1): the
                    full block behind two blocks of e = 1 starts 2 cycles late

The bench counts a block's late start in the cycles of the block ahead of
it, so each miss above is a full block that started late behind the short
block named. With the allowance of six all 18 runs pass at 6 and at 8 survivors
(``bash tb/run_bench.sh`` and ``SURVIVORS=8 bash tb/run_bench.sh``, 19:12
to 19:20, and again in the own checks of section 3): every block of
``ring_pairs``, ``short_behind`` and ``short_between`` takes e + 2 cycles.
The workload run measured 33,133 cycles for 33,117 cycles of e + 2 and the
latency run 2,064 cycles from the last coefficient in to the last level out
for the third to the sixth full block, as before the change.

A probe of the ring writer, added to a scratch copy of the bench and not
committed, counted the words that each block owed when its header was taken:
at most 6 in ``short_between`` with the allowance of six, none of the ring
stalls that it counted while ``lvl_ready`` was high.

2. Layouts
==========

``make -j 2 layouts`` built both levels and the ECO, first from commit
c0215ca (L1, 19:14 to 19:27) and then with the flow change of commit
0c71ba7 (L2, 20:43 to 20:50, from the routing stage). Figures are the flow's
final timing on the sign-off extraction, in ps.

.. table:: Layouts of R24

   ======  ========  ========  ========  ========  ===========================
   Layout  rdoq      rdoq      rdoq_s8   rdoq_s8   Sign-off slews (slack,
           setup SS  hold FF   setup SS  hold FF   electrical)
   ======  ========  ========  ========  ========  ===========================
   L1      +70.1     +7.0      +29.5     +12.4     rdoq 4 and rdoq_eco 6 scan
                                                   enables over 0.32 ns
   L2      +71.9     +5.0      +29.5     +12.6     pass on all three levels
   ======  ========  ========  ========  ========  ===========================

Synthesis gave 50,605 cells for ``rdoq`` and 72,817 for ``rdoq_s8``
(50,932 and 73,807 in R22). In L1 the record run of ``rdoq`` (section 4)
failed only its electrical check: an inverter of setup repair drove 33
scan enables over 108 um, and four of them read 0.3212 ns against 0.32;
the ECO's read 0.338 ns on six. The routing stage repaired the scan-enable
trees with 10% in hand, on global routes. In L2 it keeps 20% in hand, and
the ECO repairs those trees again, with their ports free, after its timing
repair: a first try with 20% in its first repair alone sized that inverter
from x6 to x1 and left 22 scan enables at up to 0.528 ns. ``signoff run
--only slack,electrical`` then passed on all three levels (20:51 to 21:27).

The ECO of L2 replaced 2,762 banned instances in place and changed 44 other
instances of the 64,236 placed ones; commit 0c71ba7 sets the ECO check and
the goal to that count (2,761 in L1, commit d6a61ce; 2,775 in R22). The
synthesis netlists and final DEFs of L2 have these hashes:

.. code-block:: text

   6bb1e0d10e3b...  build/rdoq/synth/rdoq_synth.v
   089e352bc96e...  build/rdoq_s8/synth/rdoq_synth.v
   ad57746ccb85...  build/rdoq/final/rdoq_final.def
   a048c6ca3f88...  build/rdoq_eco/rdoq_eco.def
   aa9f829ebce9...  build/rdoq_s8/place/rdoq_place.def
   bff9cf11c1ec...  build/rdoq_s8/final/rdoq_final.def

3. Own checks
=============

``make -k -j 2 checks-rdoq checks-s8`` on L2 (21:03 to 21:07) gave the lines
below, and ``make handoff-eco check-views-eco eco-check`` repeated the ECO's
part on its final database (21:52). The port hold of ``rdoq_s8`` stays under
1.2's goal of 20 ps (``signoff/pending``); every other part passed.

.. code-block:: text

   check_views: PASS                                   (each of the three levels)
   SCAN-SIM PASS                                       (each level)
   bench: 18 runs BENCH PASS                           (each level)
   XPROP PASS, level-code: PASS                        (each level)
   SLVT PASS: 17.5 % of instances, limit 25 %          (rdoq)
   SLVT PASS: 3.0 % of instances, limit 25 %           (rdoq_s8)
   skew core_clk PASS 42.7 ps (SS), 28.6 ps (FF), limit 62.5 ps   (rdoq)
   skew core_clk PASS 31.7 ps (SS), 29.5 ps (FF), limit 62.5 ps   (rdoq_s8)
   CHECK PASS port hold 2.5 ps, at least 0.0 ps        (rdoq)
   CHECK FAIL port hold 14.2 ps under 20.0 ps          (rdoq_s8, scan_in[2] into
                                                        u_trellis.u_eob_costs)
   eco_check: PASS

4. Recorded sign-off
====================

Each run is ``signoff run signoff/LEVEL.toml --record -j N --out
build/signoff/FOLDER`` in the working copy; a record run writes the figures
of the checks that passed into ``runs/signoff.csv`` and takes out those of
the checks that failed.

.. table:: Sign-off runs of R24

   ===  ========  ======  ==============  ====  ======================================
   Run  Level     Layout  Start           Jobs  End
   ===  ========  ======  ==============  ====  ======================================
   a    rdoq      L1      19:35           4     20:38, 27 checks passed, electrical
                                                failed (four scan enables)
   b    rdoq_eco  L1      19:46           4     stopped at 20:43 for L2, after 27
                                                checks, electrical failed (six)
   c    rdoq_s8   L2      21:30           6     23:23, see below
   d    rdoq      L2      21:31           3     stopped at 21:48: with run c beside it
                                                the machine had 1.3 GB left
   e    rdoq      L2      22:14           2     00:00, SIGNOFF PASS, 28 checks
   f    rdoq_eco  L2      22:14           2     stopped at 22:17 by an own guard
                                                script, at 2.1 GB left
   g    rdoq_eco  L2      22:22           2     00:01, SIGNOFF PASS, 29 checks
   ===  ========  ======  ==============  ====  ======================================

A first run of ``rdoq_eco`` on L1 from 19:35 was stopped at 19:45, when the
ECO check showed that its goal still took off R22's 2,775 banned
instances. Runs a and b wrote nothing that R24 keeps: L2 replaced their
layouts.

Run c passed 23 checks of ``rdoq_s8``, drc, mutants, gatesim and bench
among them. Its goal of power failed: 152.57 mW against at most 152.55 mW,
1.2's goal. The flow's design area of ``rdoq_s8`` is 29,391 um2 in both L1
and L2, against 29,074 um2 in R22's T5, so the new synthesis, not the
scan-enable repair, added the area; the sign-off reads 12,297 um2 of cells
(11,979.7 in R23). Its constraint audit of ``shift`` had spent 30 minutes in
the step that checks what the exceptions cover (section 5); at 23:06 that
session, 6.9 GB, was stopped by hand, so that the run could end and record
its other figures before this session's end and leave memory to runs e
and g. The four checks of the audit (clocks, sdc, constrained, exceptions)
therefore failed with ``openroad exited with -15``. The audit of ``func``
ended at 23:23. Run c wrote 13 figures: setup +29.6 ps, hold +12.7 ps,
cell area 12,297 um2, power 152.567 mW, 72,797 synthesized cells,
920,687 um of wire, workload 33,133 cycles for 33,117 positions, latency
921 cycles of the workload run. The audit's four figures of ``rdoq_s8`` are
still not in ``runs/signoff.csv``.

The mutants check of run c kept the survivors known from R22: bit 17 of the
majority in ``rtl/rdoq_carry_save.v``, bit 2 of the newest block's base in
``rtl/rdoq_ring_writer.v``, and in control the decision word's wait flag and
``hold_fall`` of ``rtl/rdoq_core_access.v``.

Runs e and g passed every check of ``rdoq`` (28) and of ``rdoq_eco`` (29),
the constraint audit of both modes included, and recorded their figures:

.. table:: Figures recorded in R24

   =========================  ==========  ============  ============
   Figure                     ``rdoq``    ``rdoq_eco``  ``rdoq_s8``
   =========================  ==========  ============  ============
   Setup at SS                +86.5 ps    +73.0 ps      +29.6 ps
   Hold at FF                 +3.9 ps     +12.6 ps      +12.7 ps
   Cell area, um2             8,752.7     8,797.1       12,297
   Power at the workload      123.34 mW   123.68 mW     152.57 mW
   Synthesized cells          50,589      50,589        72,797
   Wire                       615,760 um  616,350 um    920,687 um
   Timed endpoints            27,992      27,992        not recorded
   Exceptions, excepted ends  26, 754     26, 754       not recorded
   Cells changed by the ECO   -           44            -
   =========================  ==========  ============  ============

The workload ran 33,133 cycles for 33,117 positions at every level.

6. Not done
===========

No release run was made: ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout, which compares its figures with these, is still to run. The
audit figures of ``rdoq_s8`` are still not recorded, and its power goal
fails by 0.014 mW. The timing gate of ``rdoq_s8`` was not rerun on R24's
layout, and CI was not run by hand on R24's commits.

5. Constraint audit
===================

The audit of a mode is one single-thread timing session that times the
design with the path exceptions held back, searches from and to every port,
checks what each exception covers, and searches every port again with the
exceptions in place. Its report (``timing/MODE/CORNER/audit.tsv`` in the
run's folder) grows step by step, and a script that is not committed wrote
its line counts every minute; sections of ``rdoq_s8``'s sessions:

.. table:: Audit sessions of rdoq_s8 in run c

   ==========================================  ==============  ==============
   Step                                        ``func``        ``shift``
   ==========================================  ==============  ==============
   session start                               22:03           22:03
   design timed, constraints read back         22:14           22:11
   pairs of clocks and paths inside each       22:14 to 22:27  22:12 to 22:27
   first search of every port                  22:28 to 22:39  22:27 to 22:36
   what each exception covers                  22:39 to 22:48  from 22:36, not
                                                               ended at 23:06
   second search of every port                 from 22:49      -
   ==========================================  ==============  ==============

On the same layout and parasitics, an own OpenROAD session at one thread,
not committed, read the shift SDC and timed the design in 13 to 15 s; its
search from every ``core_clk`` register to the clock took 9.5 s without the
exceptions and 11.4 s with them, a search from one input port 0.3 to 0.5 s,
and the searches of what the four crossing exceptions of that mode cover
0.1 to 11.3 s each. The audit spent about 13 minutes on its searches inside
each clock and over 30 minutes on what the exceptions of ``shift`` cover.
Its session differs from the own one in the views and parasitics that the
sign-off command writes and in its wrappers of the SDC commands; which of
them costs the time was not found. The same own session on ``rdoq``'s
layout read the ``func`` SDC with 12,208 clock infos and 25,276 tags (a
clock info for each register, as OpenSTA keeps with clock reconvergence
pessimism removal), where ``shift``, whose scan enable blocks the logic,
has 936; the layout of release 1.2 (commit 0042e5f, built again in a scratch
clone) has 12,124 and 25,116, so the design did not change that cost.

In run a of ``rdoq`` each mode's audit took about 20 minutes, and in run d
of ``rdoq_eco`` about the same (section 4), where R23 saw about an hour a
mode beside other runs.
