.. ----------------------------------------------------------------------------
.. r18_release.rst  Release run of the three databases from one command
.. ----------------------------------------------------------------------------

====================================================
R18 Release 1.1.2: the three levels from one command
====================================================

R16 (release 1.1) ran ``make signoff SIGNOFF_FLAGS=--release`` on the three
levels and gave SIGNOFF FAIL for ``rdoq_s8`` on its record check alone; R17
(release 1.1.1) recorded the missing figures and signed off ``rdoq_s8`` by
``make signoff-s8``. R18 runs the one command of a release again, on every
level, from commit 674c020, whose sources, layout inputs, constraints and
sign-off configurations equal those of 7a24143 (the later commits changed
records and documents only).

The release run started from a clean clone of commit 674c020 with an empty
build folder (a link to a new folder under ``/var/cache``) and ran
``make signoff SIGNOFF_FLAGS=--release``, which took 139 minutes. It
built the layouts of ``rdoq`` (with the late kit update's ECO) and of
``rdoq_s8`` side by side, then the hand-off views of the three databases
with their view checks, the project's own checks of each level and the ECO
check, and then ran ``signoff run --release`` on ``signoff/rdoq.toml``,
``signoff/rdoq_eco.toml`` and ``signoff/rdoq_s8.toml``, one after another,
with 8 jobs each. Nothing else ran on the machine; its memory in use peaked
at 28.4 GB (a sample every 30 s). ``signoff/pending`` held the one row of
the project's own, the timing gate of ``rdoq_s8`` (R14), which the command
does not judge; ``tb/pending`` does not exist.

A first start of the same command, an hour earlier, used a clone in a
folder where the sign-off command found no locked limits to compare: its
lock check read N/A, and ``rdoq`` came out as SIGNOFF PASS with 28 checks
passed instead of 29. That start was stopped during the sign-off of
``rdoq_eco`` and is not part of the record; R18 started again from a new
clone in the repository's usual place, where the lock check runs.

1. Verdicts
===========

The verdict lines of ``rdoq`` are these (notes left out).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  crossings    9 of 9 items passed, 82 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  parasitics   3 of 3 items passed, 452 s
   PASS  electrical   13 of 13 items passed, 452 s
   PASS  slack        42 of 42 items passed, 452 s
   PASS  corners      11 of 11 items passed, 452 s
   PASS  coverage     3 of 3 items passed, 790 s
   PASS  rtl          7 of 7 items passed, 808 s
   PASS  bench        16 of 16 items passed, 818 s
   PASS  macros       19 of 19 items passed, 871 s
   PASS  routing      6 of 6 items passed, 1050 s
   PASS  power        4 of 4 items passed, 1138 s
   PASS  gatesim      24 of 24 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1363 s
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  constrained  19 of 19 items passed, 1458 s
   PASS  clocks       16 of 16 items passed, 1458 s
   PASS  exceptions   3 of 3 items passed, 1458 s
   PASS  sdc          23 of 23 items passed, 1458 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict lines of ``rdoq_eco`` are these (notes left out).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  crossings    9 of 9 items passed, 147 s
   PASS  frozen       6 of 6 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 242 s
   PASS  electrical   13 of 13 items passed, 245 s
   PASS  parasitics   3 of 3 items passed, 247 s
   PASS  slack        42 of 42 items passed, 248 s
   PASS  corners      14 of 14 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 695 s
   PASS  macros       19 of 19 items passed, 744 s
   PASS  bench        16 of 16 items passed, 744 s
   PASS  routing      6 of 6 items passed, 928 s
   PASS  rtl          7 of 7 items passed, 1155 s
   PASS  gatesim      24 of 24 items passed, 1260 s
   PASS  power        4 of 4 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 1497 s
   PASS  mutants      2 of 2 items passed, 1538 s
   PASS  clocks       16 of 16 items passed, 1596 s
   PASS  constrained  19 of 19 items passed, 1596 s
   PASS  exceptions   3 of 3 items passed, 1596 s
   PASS  sdc          23 of 23 items passed, 1596 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rdoq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The verdict lines of ``rdoq_s8`` are these (notes left out).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  crossings    9 of 9 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 594 s
   PASS  bench        16 of 16 items passed, 594 s
   PASS  coverage     3 of 3 items passed, 927 s
   PASS  electrical   13 of 13 items passed, 1023 s
   PASS  parasitics   3 of 3 items passed, 1025 s
   PASS  slack        42 of 42 items passed, 1026 s
   PASS  corners      14 of 14 items passed, 1026 s
   PASS  rtl          7 of 7 items passed, 1427 s
   PASS  power        4 of 4 items passed, 1441 s
   PASS  macros       19 of 19 items passed, 1466 s
   PASS  gatesim      24 of 24 items passed, 1504 s
   PASS  routing      6 of 6 items passed, 1511 s
   PASS  ir           2 of 2 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 1849 s
   PASS  mutants      2 of 2 items passed, 1966 s
   PASS  clocks       16 of 16 items passed, 4834 s
   PASS  constrained  19 of 19 items passed, 4834 s
   PASS  exceptions   3 of 3 items passed, 4834 s
   PASS  sdc          23 of 23 items passed, 4835 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layouts, views, own checks and the ECO check took the first 7 minutes.
The sign-off of ``rdoq`` then took 24 minutes, that of ``rdoq_eco`` 27 and
that of ``rdoq_s8`` 81, its constraint audit's four checks last.

2. Layouts against R16 and R17
==============================

The final DEFs of the three databases and the synthesis netlists of both
levels are equal byte for byte to those of R16, and ``rdoq_s8``'s DEF to
R17's:

.. code-block:: text

   6792aa6b9b314e6226951b6b08def554af09391a4c915c7c6086ba64369f2326  build/rdoq/final/rdoq_final.def
   bb704b171eeaab5da14716867fb35be1c76e667ce6404a4005200b9574d79c47  build/rdoq_eco/rdoq_eco.def
   7f5d99c6dd138a45ac34eb1698011c57f6160abcc5834827c12a7c58e36c44df  build/rdoq_s8/final/rdoq_final.def
   20da9a97cd138d1a0acae60110b889e33964c328570db79c1e9bf7e266573972  build/rdoq/synth/rdoq_synth.v
   65974389fd170746cca6a817bc0610b3e4b9c33cf239a249d373559c411c817e  build/rdoq_s8/synth/rdoq_synth.v

``rdoq_s8``'s GDS has 18,588,110 records, as R17's has; the two differ in
one BGNLIB and 259 BGNSTR records, which hold the stream's date and time,
and in no other record. Every figure that the three sign-offs wrote equals
the one in ``runs/signoff.csv`` to the digits stored there. The ECO's hold
slack at FF, 0.01295 ns, is the figure that R11 gave as +13.0 ps and R16
as +12.9 ps, rounded differently.

3. Own checks
=============

The project's own checks in the same command passed; their result lines
are listed below by level (the two levels' checks ran side by side). The
shift simulation ran on the final netlists of ``rdoq`` and ``rdoq_s8``; on
the ECO's netlist it was not run. The what-if timing of the kit update on
``rdoq``'s routed layout read +31.3 ps with no failing endpoint, as in R16.

.. code-block:: text

   check_views: PASS            (rdoq_s8 views)
   check_views: PASS            (rdoq views)
   check_views: PASS            (rdoq_eco views)
   SCAN-SIM PASS: 16 chains, 6772 flops, shifted through in both clocks and each alone   (rdoq_s8)
   XPROP PASS                                                                             (rdoq_s8)
   level-code: PASS             (rdoq_s8, all 16,384 levels)
   CHECK PASS                   (rdoq_s8 layout: utilization 48.34%, outline, 20 macros,
                                 keep-outs, 394 pins, layers, 16 chains of 171 to 441, no banned cell)
   SLVT PASS: 17.2 % of instances, limit 25 %                                             (rdoq_s8)
   skew core_clk PASS 36.4 ps, limit 62.5 ps (SS); 27.8 ps (FF)                          (rdoq_s8)
   own checks passed                                                                      (rdoq_s8)
   SCAN-SIM PASS: 16 chains, 6014 flops, shifted through in both clocks and each alone   (rdoq)
   XPROP PASS                                                                             (rdoq)
   level-code: PASS             (rdoq, all 16,384 levels)
   CHECK PASS: every layout case failed as expected                                       (rdoq)
   SLVT PASS: 8.8 % of instances, limit 25 %                                              (rdoq)
   skew core_clk PASS 42.7 ps, limit 62.5 ps (SS); 24.4 ps (FF)                          (rdoq)
   own checks passed                                                                      (rdoq)
   eco_check: PASS

4. Figures
==========

The main figures of the three databases in R18 are given below, from each
sign-off's report.

.. table:: Figures of the release run

   ==================================  ======================  ======================  ======================
   Figure                              rdoq                    rdoq_eco                rdoq_s8
   ==================================  ======================  ======================  ======================
   setup slack, func SS                +54.68 ps               +47.64 ps               +46.92 ps
   hold slack, FF                      +5.89 ps                +12.95 ps               +13.71 ps
   synthesized cells                   54,475                  54,475                  75,991
   placed cells, no taps or fill       65,255                  65,370                  95,572
   cell area                           8,891 um2               8,939 um2               12,400 um2
   die area                            46,612 um2              46,612 um2              56,721 um2
   power at the workload               123.2 mW                123.6 mW                152.6 mW
   of it, SRAMs                        108.7 mW                108.7 mW                131.8 mW
   static drop                         1.20%                   1.20%                   1.22%
   workload cycles per position        1.0005                  1.0005                  1.0005
   32x32 latency, worst run            2,082 cycles            2,082 cycles            2,082 cycles
   lines, branches covered             99.7%, 99.4%            99.7%, 99.4%            99.7%, 99.4%
   mutants, all and control            100.0%, 95.0%           100.0%, 95.0%           96.7%, 95.0%
   timed endpoints                     27,840                  27,840                  31,578
   ==================================  ======================  ======================  ======================


5. Not checked
==============

LVS treats the SRAMs as black boxes, and paths through the SRAMs rest on
their typical-only views with a 10% derate, so those figures are estimates.
The mutation check keeps the survivors listed in the README: at
``rdoq_s8`` bit 17 of a carry-save majority (``rtl/rdoq_carry_save.v``),
whose premise ``make level-code`` shows over every level while the
register step rests on reading the RTL, and at both levels the
configuration copy ``u_access.hold_fall``, judged equivalent by reasoning
only. The timing gate of ``rdoq_s8`` (R14) stays open in
``signoff/pending``.

6. CI
=====

After the record was committed (commit f4e0ce6), ``.ci/run`` ran on a clean
clone of that commit with an empty environment (only ``PATH`` kept) and an
empty ``HOME``. It passed in 587 seconds, under the 20-minute aim; its bad
inputs (level code, views, ECO check, layout cases) failed as expected.
