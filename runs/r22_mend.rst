.. ----------------------------------------------------------------------------
.. r22_mend.rst  Mended crossing and traceback ring: layouts and sign-off
.. ----------------------------------------------------------------------------

======================================================================
R22 Mended crossing and traceback ring: layouts and recorded sign-off
======================================================================

R22 takes the mend of three RTL defects into new layouts of every level:
the fabric reset's crossing (the access word's LO half and the
configuration copy) and two throughput defects of the traceback ring. It
holds the bench runs on the released and the mended RTL, five trial
layouts that led to two flow changes, one release run from a clean clone,
which built every layout and ran the own checks but whose sign-off command
refused to record, and the recorded sign-off of the three levels on that
run's build. A release run from a clean checkout with the recorded figures
was not made (section 7).

1. Bench
========

``tb/run_bench.sh`` gained the runs ``ring_pairs``, ``short_behind``,
``reset_fab_edges`` (also at a 400 MHz core) and ``ring_pairs_held``, a
check of every block's trellis cycles against e + 2 in the first two, and a
crossing monitor in every run (commits a1914b5 and 3475c07). The probes read
the design's hierarchy, which the sign-off's bench does not allow, so they
are built only by ``run_bench.sh`` (``make bench``, in CI and in the own
checks of both levels).

On the released RTL (commit 0042e5f, applied as a patch of ``rtl/``) the
new runs fail and the twelve others pass:

.. code-block:: text

   ring_pairs/s0    every block e + 10: 1,034 cycles for e = 1,024, 1,030 for e = 1,020 (513 words)
   ring_pairs/s1    1,027 for e = 1,017, 1,034 for e = 1,024 (513 words)
   ring_pairs/s2    e + 2 (512 words)
   ring_pairs/s3    1,035 for e = 1,024 (514 words)
   short_behind/s0  6 cycles for e = 1 at blocks 89 and 93
   short_behind/s2  8 to 10 cycles for e = 5 at 7 blocks from block 39
   short_behind/s3  3 cycles for e = 0 at 95 blocks from block 5
   reset_fab_edges  RANGE[77] reads 0x4dfc78f9_00000000 when the HI request rises on
                    the reset's edge; the monitor: access_wdata changed 0.162 ns before
                    the core's load, and THRESHOLD, BIT_COST, DIST_SHIFT changed 0.162 ns
                    before the configuration copy of a CTRL write on the reset's edge

On the mended RTL (commit a60ad90) all 17 runs pass at 6 and at 8
survivors: every block of ``ring_pairs`` and ``short_behind`` takes
e + 2 cycles, the 32x32 pairs of 514 words included, the monitor finds no
sampled fabric bit that changed within two core periods, and RANGE[77]
reads its old or its whole new value at every point. The workload run
measured 33,133 cycles for 33,117 cycles of e + 2 (33,135 before) and the
latency run 2,064 cycles from the last coefficient in to the last level out
(2,082 before). ``signoff run --only lock,design,bench,coverage,mutants``
on ``rdoq`` passed: 16 of 16 bench items, lines 99.7% and branches 99.4%,
mutants 29 of 30 and 18 of 20 in control. Its survivors are bit 2 of the
newest block's base in the ring writer, the decision word's wait flag held
at 1, and the known ``hold_fall`` of ``rtl/rdoq_core_access.v``.
``tests/cases/mutants/decision_waited_at_once.patch`` fails ``long_short``
in ``run_bench.sh``; ``tests/cases/mutants/newest_base_bit2.patch`` passes
every run, ``ring_pairs_held`` included, since the words that a block owes
are the reader's next reads, which it takes within a few cycles even with
``lvl_ready`` low.

2. Synthesis
============

At the default effort the mended RTL synthesized ``rdoq_s8`` to 81,901
cells (76,011 for the released RTL with the same script, 80,980 with the
crossing mend alone, 76,560 with four tries). Its first layout (trial T1)
closed timing (setup +29.5 ps, hold +13.8 ps) with 13,594 um2 of cells,
over the 1.2 goal of 12,400.2 um2. At effort high, which also builds at
the default effort and keeps the better netlist, the same RTL gave 73,807
cells in 97 s (commit 7b3d458); ``rdoq`` gave 50,932 (54,475 in 1.2).

3. Trial layouts
================

``make layouts`` in the working copy, from 02:40 to 04:47 UTC, each trial
from the stage that changed. Figures are the flow's final timing on the
sign-off extraction.

.. table:: Trial layouts of rdoq_s8

   =====  =======================================  ========  ========  ===========
   Trial  Change                                   Setup SS  Hold FF   Cells+SRAM
   =====  =======================================  ========  ========  ===========
   T1     mended RTL, default synthesis effort     +29.5     +13.8     30,496 um2
   T2     synthesis at effort high                 +29.5     -2.3      29,024 um2
   T3     route hold margin 30 ps on every path    +29.5     -8.4      29,343 um2
   T4     output hold margin, wrong sign (no-op)   +29.5     -2.3      29,024 um2
   T5     output hold margin of 50 ps (4a429f3)    +29.5     +12.3     29,074 um2
   =====  =======================================  ========  ========  ===========

In T2 four ``lvl_*`` outputs missed hold at FF by up to 2.3 ps, while the
routing stage read +13.9 ps: their registers in the traceback region take
the clock 78 ps ahead of the ports' mean arrival, the reference of the
output budgets, and the extraction's clock tree moves them earlier still.
A hold margin of 30 ps on every path (T3) made it worse (-8.4 ps, 34 ps
between the routing stage and the extraction) and cost 320 um2. The routing
stage now adds a minimum output delay of minus 50 ps on the ``coef_*`` and
``lvl_*`` outputs before its hold repair at ``rdoq_s8`` (T4 had the sign
wrong and changed nothing). ``rdoq`` built to the same layout in every
trial: setup +38.9 ps, hold +8.6 ps, and ``rdoq_eco`` +25.6 and +5.7 ps by
the ECO's own timing.

``make gate LEVEL=rdoq_s8`` on T5's placement, which the release run
rebuilt byte for byte, missed as in 1.2, and by more: the survivor loop
keeps +7.1 ps at placement against 60 (+58.7 in 1.2), the rate path of
slot 2 -26.3 ps, and after a trial global route four groups miss, worst
-17.5 ps (all met in 1.2). Synthesis at effort high met its own estimate of
the clock with 1 ps to spare, against 13 to 19 ps at the default effort;
the routing repair and the recovery still close the layout at +29.5 ps.

4. Release attempt
==================

From 04:48 UTC, a clean clone of commit 4a429f3 beside the locked limits,
with an empty build folder, ran ``make signoff SIGNOFF_FLAGS="--release
--record"``. The synthesis netlists and final DEFs equal those of the
trials byte for byte:

.. code-block:: text

   26b4c0f597dc...  build/rdoq/synth/rdoq_synth.v
   388ef77d831e...  build/rdoq_s8/synth/rdoq_synth.v
   5fb1c969bacc...  build/rdoq/final/rdoq_final.def
   55a40ea85c17...  build/rdoq_eco/rdoq_eco.def
   88cb7103e6a6...  build/rdoq_s8/place/rdoq_place.def
   df6e3ec6fbd9...  build/rdoq_s8/final/rdoq_final.def

The layouts took 21 minutes. The own checks then gave the lines below (the
two levels ran side by side); two failed. The ECO check still counted the
2,540 banned instances of 1.2's frozen start, where the new start holds
2,775 among 62,462 placed instances; commit 50dd8da sets
the count and the budget (4%, 2,498) in ``flow/eco.mk`` and
``signoff/rdoq_eco.toml``, and the check then passed on the same build.
The worst input-port hold of ``rdoq_s8`` at FF is 19.4 ps, from
``scan_in[15]`` to the fabric chain, against the 20 ps of 1.2's goal; it
stays open (``signoff/pending``).

.. code-block:: text

   check_views: PASS                                      (each of the three levels)
   SCAN-SIM PASS: 16 chains, 6813 flops, shifted through in both clocks and each alone   (rdoq_s8)
   SCAN-SIM PASS: 16 chains, 6055 flops, shifted through in both clocks and each alone   (rdoq)
   bench: 16 runs BENCH PASS                             (each level)
   XPROP PASS, level-code: PASS                          (each level)
   CHECK PASS                   (rdoq_s8 layout: outline, 20 macros, 394 pins, layers,
                                 16 chains of 203 to 441, no banned cell)
   CHECK PASS: every layout case failed as expected       (rdoq)
   SLVT PASS: 5.8 % of instances, limit 25 %              (rdoq_s8)
   SLVT PASS: 11.4 % of instances, limit 25 %             (rdoq)
   skew core_clk PASS 60.5 ps (SS), 57.1 ps (FF), limit 62.5 ps   (rdoq_s8)
   skew core_clk PASS 39.0 ps (SS), 26.7 ps (FF), limit 62.5 ps   (rdoq)
   CHECK FAIL port hold 19.4 ps under 20.0 ps             (rdoq_s8)
   port_hold: worst 7.3 ps                                (rdoq, at least 0)
   eco_check: FAIL, 2775 banned instances swapped, the goal takes off 2540

The sign-off command refused each level at once: ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``.
A release cannot record, so the figures of the mended layouts must be
recorded in a run of their own first.

5. Recorded sign-off
====================

From 05:25 UTC the working copy, at commit 50dd8da with the ECO's corrected
goal, ran ``signoff run signoff/LEVEL.toml -D build=BUILD --record -j 8`` on
the release attempt's build for ``rdoq_s8``, then ``rdoq``, then
``rdoq_eco``, one after another.

At 08:45 UTC the sign-off of ``rdoq_s8`` had passed every check it had
finished (lock, placement, size, structure, grid, design, crossings, lvs,
coverage, equiv, macros, power, routing, bench, gatesim, ir, rtl,
electrical, parasitics, slack, corners, drc, mutants) and was still in its
constraint audit, two single-thread timing sessions of about 6.7 GB each
that had started at 06:27. The recorded sign-off of ``rdoq`` was started
beside it at 07:45 from the release clone brought to commit ece1a94, and
was stopped at 07:53, before it wrote anything, when the machine's free
memory fell under 2 GB. ``rdoq`` and ``rdoq_eco`` have no recorded
sign-off of the mended layouts, and ``runs/signoff.csv`` still holds the
figures of 1.2.

6. Figures
==========

The figures of the sign-off reports are not part of this record yet. The
flow's own figures of the layouts are those of section 3 and of the own
checks in section 4.

7. Not done
===========

- The recorded sign-offs of the three levels (section 5), one at a time,
  and then a release run: ``make signoff SIGNOFF_FLAGS=--release`` from a
  clean checkout that holds the recorded figures. The release run takes
  about three hours.
- The worst input-port hold of ``rdoq_s8`` at FF is 19.4 ps against 20 ps
  (``signoff/pending``); the timing gate of ``rdoq_s8`` misses by more than
  in 1.2 (section 3).
- The skew of ``core_clk`` at ``rdoq_s8`` is 60.5 ps at SS against the
  62.5 ps limit (40.8 ps in 1.2); its cause was not looked into.
- The frozen outlines now start at 47.71% (``rdoq``) and 47.90%
  (``rdoq_s8``) utilization at the floorplan, against the 48% at which they
  were sized, since the netlists of synthesis at effort high are smaller.
- The surviving mutants of section 1 and the known ones of the README.

8. CI
=====

``.ci/run`` on a clean clone of commit ece1a94, in an empty environment
(only a ``PATH`` of the system's folders) with an empty ``HOME``, passed in
1,682 seconds, over the 20-minute aim: the sign-off of ``rdoq_s8`` ran
beside it, and CI now also builds and runs the own bench at both survivor
counts.
