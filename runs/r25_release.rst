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
