.. ----------------------------------------------------------------------------
.. r12_post_release.rst  Sign-off of both databases after release 1.0
.. ----------------------------------------------------------------------------

=================================
R12 Both databases after 1.0
=================================

Commit 3d9d528 adds one bench segment after release 1.0 (tag ``v1.0``,
commit 74edc9b): segment s2 of the ``edges`` run, whose THRESHOLD has bit
17 set and whose eight blocks each turn on the threshold compare of
candidate 12 (survivor slot 4, choice 0) within 2^17 of T, on either side.
No design, constraint or flow file changed.

The run started from a clean clone of commit 3d9d528 beside the project's
lock, with an empty build folder (a link to a new folder under
``/var/cache``), and ran ``make signoff SIGNOFF_FLAGS=--release``, which took
76 minutes on 8 threads: synthesis to the merged GDS, the late kit update's
ECO, the hand-off views of both databases and their check, the project's own
checks, the ECO check, and ``signoff run --release`` on
``signoff/rdoq.toml`` and ``signoff/rdoq_eco.toml``.

Every recorded figure of both configurations equals that of R11 (the record
check passed, 19 of 19 items each); setup and hold slack, cell area and wire
length agree to the last digit that the reports give. The DEFs of R09 and
R10 were not kept on this machine, so they were not compared byte for byte.

1. Verdicts
===========

The verdict lines of the baseline's run are these.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  crossings    9 of 9 items passed, 158 s
   PASS  lvs          7 of 7 items passed, 321 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  electrical   13 of 13 items passed, 342 s
   PASS  parasitics   3 of 3 items passed, 347 s
   PASS  slack        42 of 42 items passed, 349 s
   PASS  corners      11 of 11 items passed, 349 s
   PASS  bench        16 of 16 items passed, 620 s
   PASS  macros       19 of 19 items passed, 634 s
   PASS  rtl          7 of 7 items passed, 644 s
   PASS  coverage     3 of 3 items passed, 810 s
   PASS  routing      6 of 6 items passed, 960 s
   PASS  gatesim      24 of 24 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 1061 s
   PASS  power        4 of 4 items passed, 1129 s
   PASS  mutants      2 of 2 items passed, 1140 s
   PASS  ir           2 of 2 items passed, 1263 s
   PASS  constrained  19 of 19 items passed, 1834 s
   PASS  clocks       16 of 16 items passed, 1834 s
   PASS  exceptions   3 of 3 items passed, 1835 s
   PASS  sdc          23 of 23 items passed, 1835 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict lines of the ECO's run are these.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  crossings    9 of 9 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  frozen       6 of 6 items passed, 282 s
   PASS  bench        16 of 16 items passed, 344 s
   PASS  coverage     3 of 3 items passed, 377 s
   PASS  parasitics   3 of 3 items passed, 406 s
   PASS  electrical   13 of 13 items passed, 407 s
   PASS  slack        42 of 42 items passed, 409 s
   PASS  corners      14 of 14 items passed, 413 s
   PASS  lvs          7 of 7 items passed, 447 s
   PASS  macros       19 of 19 items passed, 790 s
   PASS  routing      6 of 6 items passed, 907 s
   PASS  power        4 of 4 items passed, 960 s
   PASS  gatesim      24 of 24 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  rtl          7 of 7 items passed, 1125 s
   PASS  mutants      2 of 2 items passed, 1170 s
   PASS  constrained  19 of 19 items passed, 2262 s
   PASS  clocks       16 of 16 items passed, 2262 s
   PASS  exceptions   3 of 3 items passed, 2262 s
   PASS  sdc          23 of 23 items passed, 2263 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

2. Own checks
=============

.. code-block:: text

   check_views: PASS
   check_views: PASS
   SCAN-SIM PASS: 16 chains, 6014 flops, shifted through in both clocks and each alone
   CHECK PASS: every layout case failed as expected
   SLVT PASS: 8.8 % of instances, limit 25 %
   own checks passed
   eco_check: PASS

The two ``check_views: PASS`` lines are the baseline's views and the ECO's.

3. Mutation check
=================

.. table:: Mutants caught

   =======  ====================  ====================
   Set      R11 (commit 0609526)  R12 (commit 3d9d528)
   =======  ====================  ====================
   all      29 of 30              30 of 30
   control  19 of 20              19 of 20
   =======  ====================  ====================

The mutant that the new segment catches is a stuck-at-1 on bit 17 of the
third operand ``c`` in the sum of the carry-save margin of survivor slot 4,
choice 0 (``rtl/rdoq_carry_save.v``, line 17, in
``u_trellis.u_core.g_parent[4].g_choice[0].u_cost.u_margin``). That operand
is the inverted THRESHOLD, so the fault matters only when
THRESHOLD bit 17 is set, and then moves that candidate's compare against T
by 2^17. No earlier segment had such a threshold with costs near it.

The one survivor is mutant 93 of the control set, ``~hold`` inverted in
``u_access.hold_fall`` (``rtl/rdoq_core_access.v``, line 205): the
configuration is then copied on every held idle cycle instead of at HOLD's
fall. The register file changes only while the core is held, and HOLD
reaches the core through a synchronizer after the last register write, so
the last copy under the mutant takes the same values as the copy at the
fall. No sequence that the interface allows tells the two apart; this
rests on that reasoning, not on a proof.

Coverage is 99.7% of lines and 99.4% of branches in both runs.

4. Continuous integration
=========================

``.ci/run`` on commit 3d9d528, run with an empty environment and an empty
HOME in a clean clone, passed in 17 minutes. Its lock check had nothing to
compare there (no lock beside that clone), as in CI.

5. Not checked
==============

As in R11: LVS treats the SRAMs as black boxes, and paths through the SRAMs
rest on their typical-only views with a 10% derate, so those figures are
estimates. The scan shift simulation of the command runs on the baseline's
netlist only.
