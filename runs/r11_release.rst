.. ----------------------------------------------------------------------------
.. r11_release.rst  Release run of both databases
.. ----------------------------------------------------------------------------

===================
R11 Release 1.0 run
===================

The release run started from a clean clone of commit 0609526 with an empty
build folder (a link to a new folder under ``/var/cache``) and ran one
command, ``make signoff SIGNOFF_FLAGS=--release``, which took 64 minutes on
8 threads. It built, in order: synthesis to the merged GDS, the late kit
update's ECO on that layout, the hand-off views of both databases and their
view check, the project's own checks, the ECO check, and then
``signoff run --release`` on ``signoff/rdoq.toml`` and on
``signoff/rdoq_eco.toml``. Nothing stood in ``signoff/pending`` or
``tb/pending``.

The final DEF of the baseline and the ECO's DEF came out byte for byte equal
to those of R09 and R10, and every recorded figure was within the record
check's bounds of ``runs/signoff.csv``.

1. Verdicts
===========

The verdict lines of the baseline's release run are these.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  crossings    9 of 9 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 325 s
   PASS  electrical   13 of 13 items passed, 326 s
   PASS  slack        42 of 42 items passed, 327 s
   PASS  corners      11 of 11 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  coverage     3 of 3 items passed, 773 s
   PASS  rtl          7 of 7 items passed, 786 s
   PASS  bench        16 of 16 items passed, 817 s
   PASS  macros       19 of 19 items passed, 840 s
   PASS  gatesim      24 of 24 items passed, 991 s
   PASS  routing      6 of 6 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1080 s
   PASS  power        4 of 4 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1225 s
   PASS  constrained  19 of 19 items passed, 1750 s
   PASS  clocks       16 of 16 items passed, 1750 s
   PASS  exceptions   3 of 3 items passed, 1750 s
   PASS  sdc          23 of 23 items passed, 1751 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict lines of the ECO's release run are these.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  crossings    9 of 9 items passed, 150 s
   PASS  frozen       6 of 6 items passed, 232 s
   PASS  bench        16 of 16 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  electrical   13 of 13 items passed, 287 s
   PASS  slack        42 of 42 items passed, 290 s
   PASS  corners      14 of 14 items passed, 295 s
   PASS  macros       19 of 19 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  rtl          7 of 7 items passed, 530 s
   PASS  routing      6 of 6 items passed, 743 s
   PASS  gatesim      24 of 24 items passed, 828 s
   PASS  power        4 of 4 items passed, 902 s
   PASS  drc          3 of 3 items passed, 1032 s
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  mutants      2 of 2 items passed, 1084 s
   PASS  constrained  19 of 19 items passed, 1754 s
   PASS  clocks       16 of 16 items passed, 1754 s
   PASS  exceptions   3 of 3 items passed, 1754 s
   PASS  sdc          23 of 23 items passed, 1755 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

2. Own checks
=============

The project's own checks of the same command passed, as listed below.

.. code-block:: text

   check_views: PASS            (baseline views)
   check_views: PASS            (ECO views)
   SCAN-SIM PASS: 16 chains, 6014 flops, shifted through in both clocks and each alone
   CHECK PASS: every layout case failed as expected
   SLVT PASS: 8.8 % of instances, limit 25 %
   own checks passed
   eco_check: PASS

The scan shift simulation of the command runs on the baseline's final
netlist. On the ECO's netlist it was run apart, by
``make scan-sim SCAN_NETLIST=build/rdoq_eco/rdoq_eco.v`` on the equal layout
of R10, and passed (16 chains, 6,014 flops). The clock report and the
what-if timing run on the baseline only.

3. Figures
==========

The main figures of both databases are given below. They equal those of R09
and R10.

.. table:: Figures of the release run

   ================================  ======================  ======================
   Figure                            Baseline                ECO
   ================================  ======================  ======================
   setup slack, func SS              +54.7 ps                +47.6 ps
   hold slack, FF                    +5.9 ps                 +13.0 ps
   synthesized cells                 54,475                  54,475
   placed cells, no taps or fill     65,255                  65,370
   cell area                         8,891 um2               8,939 um2
   die area                          46,612 um2              46,612 um2
   power at the workload             123.2 mW                123.6 mW
   static drop                       1.20%                   1.20%
   workload cycles per position      1.0005                  1.0005
   ================================  ======================  ======================

4. Not checked
==============

LVS treats the SRAMs as black boxes, and paths through the SRAMs rest on
their typical-only views with a 10% derate, so those figures are estimates.
The mutation check of both runs keeps two survivors, listed in the README:
a stuck-at on bit 17 of one survivor cost's carry-save margin
(``rtl/rdoq_carry_save.v``), which no bench run tells apart, and the
configuration copy of ``u_access.hold_fall``.
