.. ----------------------------------------------------------------------------
.. r21_release.rst  Release 1.2: the three levels from one command
.. ----------------------------------------------------------------------------

==================================================
R21 Release 1.2: the three levels from one command
==================================================

Release 1.2 takes the recovered layout of ``rdoq_s8`` (R19, R20) into a
release. R21 ran the one command of a release on every level from commit
0042e5f, the last commit of the sources, flow, constraints and sign-off
configurations of 1.2 (R20b's recorded figures and the pending rows
included).

The release run started at 16:45 UTC from a clean clone of commit 0042e5f
in the repository's usual place, beside the locked limits, with an empty
build folder (a link to a new folder under ``/var/cache``), and ran
``make signoff SIGNOFF_FLAGS=--release``, which took 165 minutes. It
built the layouts of ``rdoq`` (with the late kit update's ECO) and of
``rdoq_s8`` side by side, then the hand-off views of the three databases
with their view checks, the project's own checks of each level and the ECO
check, and then ran ``signoff run --release`` (version 1.6d) on
``signoff/rdoq.toml``, ``signoff/rdoq_eco.toml`` and
``signoff/rdoq_s8.toml``, one after another, with 8 jobs each. Beside it
ran one picture of the final layout of ``rdoq_s8`` (a single thread,
section 2) and, from 18:46 to 18:57 UTC, while the sign-off of ``rdoq_s8``
ran its constraint audit on two threads, a CI run on a clone of its own
(section 6). The machine's memory in use peaked at 32.6 GB, at the start of
``rdoq_s8``'s sign-off (a sample every 30 s). ``signoff/pending`` held the two rows of
the project's own, the timing gate of ``rdoq_s8`` and the block leakage
target of 1.2, which the command does not judge; ``tb/pending`` does not
exist.

The layouts, views, own checks and the ECO check took the first 21
minutes. The sign-off of ``rdoq`` then took 36 minutes, that of
``rdoq_eco`` 25 and that of ``rdoq_s8`` 83, its constraint audit's four
checks last. The run ended at 19:30 UTC with exit status 0.

1. Verdicts
===========

The verdict lines of ``rdoq`` are these (notes left out).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  lvs          7 of 7 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  electrical   13 of 13 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  slack        42 of 42 items passed, 280 s
   PASS  corners      11 of 11 items passed, 284 s
   PASS  crossings    9 of 9 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 1132 s
   PASS  routing      6 of 6 items passed, 1199 s
   PASS  power        4 of 4 items passed, 1223 s
   PASS  macros       19 of 19 items passed, 1240 s
   PASS  bench        16 of 16 items passed, 1244 s
   PASS  gatesim      24 of 24 items passed, 1310 s
   PASS  ir           2 of 2 items passed, 1345 s
   PASS  rtl          7 of 7 items passed, 1386 s
   PASS  constrained  19 of 19 items passed, 1588 s
   PASS  clocks       16 of 16 items passed, 1588 s
   PASS  exceptions   3 of 3 items passed, 1588 s
   PASS  sdc          23 of 23 items passed, 1588 s
   PASS  drc          3 of 3 items passed, 1592 s
   PASS  mutants      2 of 2 items passed, 1669 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict lines of ``rdoq_eco`` are these (notes left out).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  frozen       6 of 6 items passed, 191 s
   PASS  parasitics   3 of 3 items passed, 279 s
   PASS  electrical   13 of 13 items passed, 279 s
   PASS  slack        42 of 42 items passed, 281 s
   PASS  corners      14 of 14 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 444 s
   PASS  crossings    9 of 9 items passed, 641 s
   PASS  bench        16 of 16 items passed, 889 s
   PASS  routing      6 of 6 items passed, 1000 s
   PASS  power        4 of 4 items passed, 1006 s
   PASS  rtl          7 of 7 items passed, 1006 s
   PASS  coverage     3 of 3 items passed, 1076 s
   PASS  macros       19 of 19 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1279 s
   PASS  gatesim      24 of 24 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 1473 s
   PASS  mutants      2 of 2 items passed, 1555 s
   PASS  constrained  19 of 19 items passed, 1666 s
   PASS  clocks       16 of 16 items passed, 1666 s
   PASS  exceptions   3 of 3 items passed, 1666 s
   PASS  sdc          23 of 23 items passed, 1666 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rdoq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The verdict lines of ``rdoq_s8`` are these (notes left out).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  crossings    9 of 9 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 562 s
   PASS  bench        16 of 16 items passed, 1121 s
   PASS  coverage     3 of 3 items passed, 1277 s
   PASS  routing      6 of 6 items passed, 1333 s
   PASS  macros       19 of 19 items passed, 1439 s
   PASS  power        4 of 4 items passed, 1531 s
   PASS  gatesim      24 of 24 items passed, 1560 s
   PASS  ir           2 of 2 items passed, 1719 s
   PASS  electrical   13 of 13 items passed, 1737 s
   PASS  parasitics   3 of 3 items passed, 1739 s
   PASS  slack        42 of 42 items passed, 1740 s
   PASS  corners      14 of 14 items passed, 1740 s
   PASS  rtl          7 of 7 items passed, 1802 s
   PASS  drc          3 of 3 items passed, 1864 s
   PASS  mutants      2 of 2 items passed, 1970 s
   PASS  constrained  19 of 19 items passed, 5576 s
   PASS  clocks       16 of 16 items passed, 5576 s
   PASS  exceptions   3 of 3 items passed, 5576 s
   PASS  sdc          23 of 23 items passed, 5576 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Layouts against R18 and R20b
===============================

The final DEFs of ``rdoq`` and ``rdoq_eco`` and the synthesis netlists of
both levels are equal byte for byte to those of R18 (``runs/r18_release.rst``,
section 2):

.. code-block:: text

   6792aa6b9b314e6226951b6b08def554af09391a4c915c7c6086ba64369f2326  build/rdoq/final/rdoq_final.def
   bb704b171eeaab5da14716867fb35be1c76e667ce6404a4005200b9574d79c47  build/rdoq_eco/rdoq_eco.def
   0759e0ef51fe90e1ebbbc2887d9741b78f8b616aa9b069292b00d110dd154536  build/rdoq_s8/final/rdoq_final.def
   20da9a97cd138d1a0acae60110b889e33964c328570db79c1e9bf7e266573972  build/rdoq/synth/rdoq_synth.v
   65974389fd170746cca6a817bc0610b3e4b9c33cf239a249d373559c411c817e  build/rdoq_s8/synth/rdoq_synth.v

The recovery stage of ``rdoq_s8`` printed the same rounds as R20b, from
setup 78.3 ps and hold 13.1 ps to 29.6 ps and 13.1 ps with 18,987 cells
swapped, and no slew or capacitance miss before or after. R20b's final DEF
was not kept, so its hash cannot be compared. ``make picture-small
LEVEL=rdoq_s8`` on the release build gave a picture equal byte for byte to
the one of R20b in ``doc/rdoq_s8_layout_small.png``, and every figure that
the three sign-offs wrote equals the one in ``runs/signoff.csv`` to the
digits stored there, as the record checks show.

3. Own checks
=============

The project's own checks in the same command passed; their result lines
are listed below by level (the two levels' checks ran side by side). The
shift simulation ran on the final netlists of ``rdoq`` and ``rdoq_s8``; on
the ECO's netlist it was not run. The what-if timing of the kit update on
``rdoq``'s routed layout read +31.3 ps with no failing endpoint, as in R18.

.. code-block:: text

   check_views: PASS            (rdoq_s8 views)
   check_views: PASS            (rdoq views)
   check_views: PASS            (rdoq_eco views)
   SCAN-SIM PASS: 16 chains, 6772 flops, shifted through in both clocks and each alone   (rdoq_s8)
   XPROP PASS                                                                             (rdoq_s8)
   level-code: PASS             (rdoq_s8, all 16,384 levels)
   CHECK PASS                   (rdoq_s8 layout: utilization 48.34%, outline, 20 macros,
                                 keep-outs, 394 pins, layers, 16 chains of 171 to 441, no banned cell)
   SLVT PASS: 3.2 % of instances, limit 25 %                                              (rdoq_s8)
   skew core_clk PASS 40.8 ps, limit 62.5 ps (SS); 30.6 ps (FF)                          (rdoq_s8)
   CHECK PASS port hold 22.9 ps, at least 20.0 ps                                         (rdoq_s8)
   own checks passed                                                                      (rdoq_s8)
   SCAN-SIM PASS: 16 chains, 6014 flops, shifted through in both clocks and each alone   (rdoq)
   XPROP PASS                                                                             (rdoq)
   level-code: PASS             (rdoq, all 16,384 levels)
   CHECK PASS: every layout case failed as expected                                       (rdoq)
   SLVT PASS: 8.8 % of instances, limit 25 %                                              (rdoq)
   skew core_clk PASS 42.7 ps, limit 62.5 ps (SS); 24.4 ps (FF)                          (rdoq)
   CHECK PASS port hold 6.5 ps, at least 0.0 ps                                           (rdoq)
   own checks passed                                                                      (rdoq)
   eco_check: PASS

4. Figures
==========

The main figures of the three databases in R21 are given below, from each
sign-off's report; the SLVT share and skew come from the own checks.

.. table:: Figures of the release run

   ==================================  ======================  ======================  ======================
   Figure                              rdoq                    rdoq_eco                rdoq_s8
   ==================================  ======================  ======================  ======================
   setup slack, func SS                +54.68 ps               +47.64 ps               +29.47 ps
   hold slack, FF                      +5.89 ps                +12.95 ps               +12.99 ps
   synthesized cells                   54,475                  54,475                  75,991
   placed cells, no taps or fill       65,255                  65,370                  92,121
   cell area                           8,891.3 um2             8,939.1 um2             12,148.9 um2
   utilization, final                  52.4%                   52.5%                   52.7%
   die area                            46,612 um2              46,612 um2              56,721 um2
   power at the workload               123.2 mW                123.6 mW                152.0 mW
   of it, SRAMs                        108.7 mW                108.7 mW                131.8 mW
   leakage at TT                       2.206 mW                2.207 mW                2.748 mW
   static drop                         1.20%                   1.20%                   1.22%
   SLVT share (own check)              8.8%                    -                       3.2%
   core_clk skew at SS (own check)     42.7 ps                 -                       40.8 ps
   workload cycles per position        1.0005                  1.0005                  1.0005
   lines, branches covered             99.7%, 99.4%            99.7%, 99.4%            99.7%, 99.4%
   mutants, all and control            100.0%, 95.0%           100.0%, 95.0%           96.7%, 95.0%
   timed endpoints                     27,840                  27,840                  31,578
   ==================================  ======================  ======================  ======================

The figures of ``rdoq`` and ``rdoq_eco`` equal R18's. Those of ``rdoq_s8``
equal R20b's (``runs/r20_recovery.rst``, section 2), against release 1.1.2:
setup +46.9 to +29.5 ps, hold +13.7 to +13.0 ps, placed cells 95,572 to
92,121, cell area 12,400.2 to 12,148.9 um2, power 152.553 to 152.021 mW,
SLVT 17.2% to 3.2%, standard-cell leakage at TT 0.2926 to 0.1703 mW, block
leakage 2.8706 to 2.7483 mW, worst input-port hold at FF +18.1 to +22.9 ps
(both measured in a session of the fast corner alone).

5. Not checked
==============

LVS treats the SRAMs as black boxes, and paths through the SRAMs rest on
their typical-only views with a 10% derate, so those figures are estimates.
The mutation check keeps the survivors listed in the README: at
``rdoq_s8`` bit 17 of a carry-save majority (``rtl/rdoq_carry_save.v``),
whose premise ``make level-code`` shows over every level while the
register step rests on reading the RTL, and at both levels the
configuration copy ``u_access.hold_fall``, which is not equivalent (a core
reset right after the address phase of the control write that clears
HOLD tells it apart) and which the locked bench does not catch. The timing
gate of ``rdoq_s8`` and the block leakage target of 1.2 stay open in
``signoff/pending``.

6. CI
=====

``.ci/run`` ran on a clean clone of commit 0042e5f in an empty
environment (only a ``PATH`` of the system's folders, ``/usr/local/bin``
first, without any interpreter of the user's) with an empty ``HOME``. It
failed after 4 seconds: the system's ``python3`` refuses a registry install
of ``pytest`` in such an environment (``externally-managed-environment``),
which the earlier CI runs, with the user's ``PATH`` kept, had not met.
Commit df34c0b installs ``pytest`` from the system's packages and keeps the
registry install for an interpreter that does not see them. With that
``.ci/run`` in the same clone, CI passed in 667 seconds, under the
20-minute aim, while the sign-off of ``rdoq_s8`` ran its constraint audit
beside it; its bad inputs (level code, views, ECO check, layout cases)
failed as expected.

After the record was committed (commit bd23e5c, tag ``v1.2``), ``.ci/run``
ran on a clean clone of that commit in the same empty environment with an
empty ``HOME``, with nothing else running on the machine. It passed in 587
seconds, under the 20-minute aim, and its bad inputs failed as expected.
