.. ----------------------------------------------------------------------------
.. r25_release.rst  Recovery rounds of rdoq_s8, its audit record and release 1.3
.. ----------------------------------------------------------------------------

====================================================================
R25 Recovery rounds of rdoq_s8, its audit record and release 1.3
====================================================================

R25 brings the power of ``rdoq_s8`` under its goal by a change of the
threshold-voltage recovery stage (commit 64e5c41), records the figures of
its constraint audit with the sign-off command, and releases the three
levels of the RTL with the ring allowance of six. All times are UTC, on
24 December.

1. Recovery rounds
==================

In R24 the sign-off of ``rdoq_s8`` read 152.567 mW at the workload against
the goal of 152.553 mW in ``signoff/rdoq_s8.toml`` (R24, section 4). Its
recovery stage had kept none of the 3,769 and 9,592 LVT cells that it tried
at 80 and 60 ps over the margin. A copy of the working tree with
``flow/recover.tcl`` printing each step of those rounds, run by hand from
R24's routed database and not committed, showed why: after the swaps that
miss the margin on their own pins or their drivers had gone back, the worst
setup stayed at 29.1 ps against a margin of 30 ps less the tolerance of
0.5 ps, on a path through none of the swapped cells or their drivers. The
search then widened by 2 ps at a time to 20 ps, found nothing, and took
the whole round back. The timer carries the worst slew at each pin, so a
swapped cell's slower output slew also slows its loads' other arcs, on
paths that pass through a load but not through the cell.

Commit 64e5c41 counts the slack at the outputs of a swapped cell's loads
with that of its own pins and its drivers, and where no swapped cell is
found on a failing path, takes the round's swaps back by halves, least
slack first, in place of the whole round. The stage on R24's routed
database of ``rdoq_s8`` (trial T1 in a scratch clone, then the working copy
at commit 64e5c41, whose final DEF equals T1's byte for byte):

.. code-block:: text

   R24:  L to R at 80 ps:  3,769 tried, 0 kept;  at 60 ps: 9,592 tried, 0 kept
         end: SL 2,837  L 40,166  R 51,396, 27,865 cells swapped, setup 29.5 ps, hold 12.6 ps
   T1:   L to R at 80 ps:  3,882 tried, 3,012 kept;  at 60 ps: 5,719 tried, 3,595 kept
         end: SL 2,881  L 35,499  R 56,019, 31,859 cells swapped, setup 29.5 ps, hold 12.6 ps
         slew and capacitance misses 0 before, 0 after

``signoff run signoff/rdoq_s8.toml --only power`` on T1 (00:56 to 01:10)
read 152.507 mW, 0.060 mW less than R24: internal power 53.001 mW
(-0.041), switching 10.786 mW (-0.015), leakage 2.720 mW (-0.004), clock
and macro power unchanged. The swaps keep each cell's footprint and pins,
so the routes, the cell area (12,297 um2) and the flow's timing stay those
of R24. ``rdoq`` has no recovery stage, so its layouts and those of
``rdoq_eco`` are unchanged.

2. Constraint audit of rdoq_s8
==============================

R24 had stopped the audit session of ``shift`` by hand after 30 minutes in
its check of what the exceptions cover (R24, section 5). To learn whether
that session was stuck or slow, a copy of its script from R24's run folder
(``timing/shift/SS/audit.tcl``), with a time stamp printed before each step
and each exception and its output sent to a scratch folder, was run by
hand on one thread on R24's sign-off database and parasitics, from 00:22,
beside the trials of section 1. It was not committed. Its steps:

.. table:: Steps of the copied audit session of shift, rdoq_s8

   ============================================  ==========  =========
   Step                                          Start       Minutes
   ============================================  ==========  =========
   libraries, database, parasitics, SDC           00:22:42    8.2
   searches inside and between clocks, ports      00:30:54    21.1
   cover of ``rdoq_shift.sdc`` line 87            00:52:00    4.8
   cover of lines 88, 101, 102                    00:56:45    0.0
   cover of line 105                              00:56:45    3.9
   cover of line 106                              01:00:39    5.7
   cover of line 115                              01:06:19    4.5
   cover of lines 116, 121                        01:10:51    4.0
   cover of line 122                              01:14:53    over 3.8
   ============================================  ==========  =========

The session was stopped at 01:18:41, in the cover of line 122, to leave
memory to the runs of sections 3 and 4; the second search of every port
and the port registers were still to come. Each exception whose search
takes long costs 4 to 6 minutes, one after the other, so the session was
slow, not stuck: R24's stop at 30 minutes into the covers came before the
sixth of them had ended. Why a filtered search takes minutes here, where an
own timing session searches the same paths in seconds (R24, section 5), was
not found.

3. Recorded audit of rdoq_s8
============================

A whole record run of ``rdoq_s8`` on T1, started at 01:13 with 8 jobs,
held six timing sessions of about 6 GB each and a 7 GB sign-off process at
once, and the machine's free memory fell to 1.1 GB at 01:24 while the
checks of part A (section 4) ran beside it. It was stopped at 01:24, before
it had written anything to ``runs/signoff.csv``. Since T1 changed only the
threshold voltage of data cells, every figure that ``runs/signoff.csv``
holds for ``rdoq_s8`` from R24 stays within the record check's bounds, and
what the record lacked were the four figures of the constraint audit. From
01:25 the working copy at commit 64e5c41 ran ``signoff run
signoff/rdoq_s8.toml --only power,clocks,sdc,constrained,exceptions
--record -j 4`` on T1. Its audit sessions ran from 01:53 to 03:32 on one thread each; the
five checks passed, and it wrote five figures: power 152.507 mW (152.567 in
R24), and the audit's 31,734 timed endpoints, 26 exceptions, 754 excepted
endpoints and a largest maximum delay of 1.25 ns, which the record of
``rdoq_s8`` had lacked since R23. The other figures of ``rdoq_s8`` in
``runs/signoff.csv`` stay those of R24's run c.

4. Release, part A: rdoq and rdoq_eco
=====================================

From 01:14 a clean clone of commit 64e5c41 beside the locked limits, with
an empty build folder (a link to a new folder under ``/var/cache``), ran
the parts of ``make signoff`` that concern these two levels, one after
another: ``make layout-rdoq`` (01:14 to 01:17), ``make -k checks-rdoq``
(to 01:22, every part passed), ``make signoff-rdoq
SIGNOFF_FLAGS=--release`` (01:25 to 02:25) and ``make signoff-rdoq-eco
SIGNOFF_FLAGS=--release`` (02:25 to 03:28), each ``signoff run --release``
with 4 jobs. Both gave **SIGNOFF PASS**: ``rdoq`` 29 checks passed, and
``rdoq_eco`` 30, with the record check at 19 of 19 and 20 of 20 figures;
the not-applicable checks are frozen (``rdoq``), antenna, rebuilt, levels
and faults. The synthesis netlist and the final DEFs equal those of R24's
second layout byte for byte:

.. code-block:: text

   6bb1e0d10e3b...  build/rdoq/synth/rdoq_synth.v
   ad57746ccb85...  build/rdoq/final/rdoq_final.def
   a048c6ca3f88...  build/rdoq_eco/rdoq_eco.def

The own checks gave: view checks PASS (both levels), SCAN-SIM PASS (16
chains, 6,055 flops), 18 bench runs BENCH PASS, XPROP PASS, level-code PASS,
the layout check's bad cases failing as expected, SLVT 17.5% of instances
(limit 25%), skew of ``core_clk`` 42.7 ps at SS and 28.6 ps at FF (limit
62.5 ps), port hold +2.5 ps (at least 0), and the ECO check PASS.

.. table:: Figures of part A

   ==================================  ==============  ==============
   Figure                              ``rdoq``        ``rdoq_eco``
   ==================================  ==============  ==============
   Setup at SS, func                   +86.5 ps        +73.0 ps
   Hold at FF                          +3.9 ps         +12.6 ps
   Setup at SS, shift                  +787.6 ps       +758.5 ps
   Cell area                           8,752.7 um2     8,797.1 um2
   Placed cells                        64,236          64,278
   Power at the workload               123.34 mW       123.68 mW
   Leakage at TT                       2.265 mW        2.267 mW
   Static drop, worst rail             1.32% (VDD)     1.31% (VDD)
   Mutants, all and control            29/30, 18/20    29/30, 18/20
   Cells changed by the ECO            -               44, none moved
   ==================================  ==============  ==============

The mutants that survived are those known from R22 and R24: bit 2 of the
newest block's base in ``rtl/rdoq_ring_writer.v``, its decision word's wait
flag held at 1, and ``hold_fall`` of ``rtl/rdoq_core_access.v``; the control
draw set one aside and proved one equivalent. The frozen check of
``rdoq_eco`` found no change of logic, placement, clock tree, pins, pin order
or outline.

5. Release, part B: rdoq_s8
===========================

Commit ad8d923 adds the scan-input hold margin of ``rdoq_s8`` (section 6)
and commit d0f80e1 the record of section 3. At 03:22 a clean clone of
ad8d923 beside the locked limits, with an empty build folder, ran ``make
layout-s8`` (to 03:35); its final DEF equals T2's byte for byte
(``1fd709981070...``). The clone was then brought to d0f80e1, which
changes only ``runs/``, with ``git pull --ff-only``, and ran ``make
signoff-s8 SIGNOFF_FLAGS=--release`` from 03:36 in that clean checkout.
Its build folder was not empty: it held the layout built in the same clone
at ad8d923, and the command's layout step rebuilt nothing, since the flow
redoes a stage when its inputs' content changes and none had. The command
then built the hand-off views, ran the own checks of ``rdoq_s8`` and ran
``signoff run --release`` with 8 jobs. It ended at 05:57 with status 0.

The own checks passed: view check PASS, SCAN-SIM PASS (16 chains, 6,813
flops), 18 bench runs BENCH PASS, XPROP PASS, level-code PASS, the layout
checks PASS, SLVT 3.3% of instances, skew of ``core_clk`` 33.4 ps at SS
and 25.5 ps at FF, and port hold 26.4 ps against 20. The sign-off gave
**SIGNOFF PASS** with 29 checks passed (frozen, antenna, rebuilt, levels and
faults not applicable), goals 8 of 8 and the record check 19 of 19; its
constraint audit ended last, 8,114 s into the run (audit sessions from
04:01).

.. table:: Figures of part B, rdoq_s8

   ==================================  ====================
   Figure                              ``rdoq_s8``
   ==================================  ====================
   Setup at SS, func                   +29.6 ps
   Hold at FF                          +12.7 ps
   Setup at SS, shift                  +820.6 ps
   Synthesized cells, registers        72,797, 6,833
   Placed cells                        94,419
   Cell area                           12,298.6 um2
   Power at the workload               152.528 mW (goal 152.553)
   of it, SRAMs                        131.85 mW
   Leakage at TT                       2.724 mW (goal 2.8266)
   Static drop                         1.22% VSS, 1.04% VDD
   Wire                                920,726 um
   Timed endpoints                     31,734
   Coverage, lines and branches        99.7%, 99.4%
   Mutants, all and control            28/30, 18/20
   ==================================  ====================

The mutants that survived are bit 17 of the majority in
``rtl/rdoq_carry_save.v`` and the three of part A.

8. Not done
===========

``make signoff SIGNOFF_FLAGS=--release`` was not run as one command on
one commit: at the audit times of section 3 it would have taken about four
and a half hours, so release 1.3 used the Makefile's per-level targets, and
part B did not start from an empty build folder (section 5). CI was not
run by hand on R25's commits. The timing gate (section 7) and the block
leakage target of ``rdoq_s8`` stay open in ``signoff/pending``.

6. Scan-input hold of rdoq_s8
=============================

On R24's layout ``make port-hold LEVEL=rdoq_s8`` read 14.2 ps from
``scan_in[2]`` into a chain of the end-of-block cost array, and 16.6 ps on a
second chain head, against its 20 ps; every other input path had more than
20 ps. The routing stage repairs hold to 15 ps with both corners loaded. In
T2 (commit ad8d923) it repairs the ``core_clk`` scan inputs to 15 ps more,
by a further minimum input delay of -15 ps on ``scan_in[0]`` to
``scan_in[14]`` before its hold repair (``ROUTE_SCAN_IN_HOLD_MARGIN`` in
``flow/level_rdoq_s8.mk``). T2 was built from synthesis in the scratch
clone (01:38 to 01:52), since the level's settings are an input of every
stage; its synthesis netlist and placed DEF equal R24's byte for byte
(``089e352bc96e...``, ``aa9f829ebce9...``), and the routing stage's repairs
took another course from there:

.. code-block:: text

   T2 route:    setup +49.4 ps, hold at FF +13.9 ps (flow's timing)
   T2 recover:  end SL 3,076  L 36,540  R 54,803, 30,698 cells swapped,
                setup 29.6 ps, hold 12.7 ps, no slew or capacitance miss
   T2 final:    setup +29.6 ps, hold +12.7 ps, design area 29,393 um2 (29,391)
   make port-hold LEVEL=rdoq_s8:   CHECK PASS port hold 26.4 ps, at least 20.0 ps
   signoff run --only power (01:52 to 02:10):   152.528 mW (goal 152.553)

T2 keeps 0.025 mW under the power goal, against T1's 0.046 mW: its
recovery left 195 more SLVT and 1,041 more LVT cells. The working copy at
ad8d923 rebuilt every level with ``make -j 2 layouts`` (02:16 to 02:29):
``rdoq``'s synthesis netlist and final DEF and ``rdoq_eco``'s DEF are those
of part A byte for byte, and ``rdoq_s8``'s final DEF is T2's. The own
checks of ``rdoq_s8`` on it (``make -k checks-s8``) passed, and ``make
strict-vt-timing LEVEL=rdoq_s8`` read setup at SS +29.6 ps as built and
+1.1 ps with the 865 SLVT registers and clock gates at LVT, with no failing
endpoint (``doc/integration.rst``, section 14).

7. Timing gate of rdoq_s8
=========================

``make gate LEVEL=rdoq_s8`` in the working copy at ad8d923 (04:30 to
04:40), on the placed database that R24 and R25 share, missed, as in R22
(``signoff/pending``):

.. code-block:: text

   placement estimates, least 60 ps:   survivor loop +32.5, rate paths of slots 0 to 7
                                       +25.5 +20.2 +4.2 +3.7 +15.9 +18.7 +25.9 +31.5
   trial global route, least 0 ps:     survivor loop -1.1, rate paths +29.1 +23.5 +24.9
                                       +21.9 +1.9 +14.0 +36.7 +46.6

The routed and recovered layout meets setup at SS with +29.6 ps.
