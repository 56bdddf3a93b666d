.. ----------------------------------------------------------------------------
.. r17_s8_release.rst  Audit figures of rdoq_s8 recorded, and its release run
.. ----------------------------------------------------------------------------

=======================================
R17 Release 1.1.1: rdoq_s8 signed off
=======================================

R16 judged ``rdoq_s8`` SIGNOFF FAIL on one item of one check: the record
check's ``listed`` found the four figures of the constraint audit missing
from ``runs/signoff.csv``. R17 wrote them with the sign-off command and then
ran the release of ``rdoq_s8`` again from a clean clone.

1. Audit figures recorded
=========================

``signoff run signoff/rdoq_s8.toml -D build=BUILD --only
constrained,exceptions --record -j 8`` ran on the build folder of R16, whose
final DEF of ``rdoq_s8`` has the SHA-256 sum 7f5d99c6... of that record
(the layout of commit a912fc4; later commits change no input of the
layout). It took 114 minutes: 13 for the six timing sessions, then one
audit session a mode on one thread, 83 minutes for ``func`` and 99 for
``shift``, with at most 6.0 GB in one process. Its verdict lines are these.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6824 s
   PASS  constrained  19 of 19 items passed, 6824 s
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: timed_endpoints=31578 exceptions=26 excepted_endpoints=754 max_delays_ns=1.25
   SIGNOFF PARTIAL rdoq_s8 (not signed off): 2 passed; not applicable: record; not run: ...

The command added four rows to ``runs/signoff.csv`` and changed no other
(commit 7a24143).

2. Release run of rdoq_s8
=========================

The release run started from a clean clone of commit 7a24143 with an empty
build folder (a link to a new folder under ``/var/cache``) and ran one
command, ``make signoff-s8 SIGNOFF_FLAGS=--release``, which took 97.5
minutes: the kit update's files, the flow from synthesis to the merged GDS
(6.5 minutes), the hand-off views, the view check and the project's own
checks (2.5 minutes), and then ``signoff run signoff/rdoq_s8.toml --release
-j 8`` (88.6 minutes, the constraint audit's four checks last). Nothing
else ran on the machine; its memory in use peaked at 33.9 GB during the
sign-off's timing sessions (a sample every 30 s). ``signoff/pending`` held
the one row of the project's own, the timing gate of ``rdoq_s8`` (R14),
which the command does not judge; ``tb/pending`` does not exist.

The final DEF and the synthesis netlist are equal byte for byte to R16's:

.. code-block:: text

   7f5d99c6dd138a45ac34eb1698011c57f6160abcc5834827c12a7c58e36c44df  build/rdoq_s8/final/rdoq_final.def
   65974389fd170746cca6a817bc0610b3e4b9c33cf239a249d373559c411c817e  build/rdoq_s8/synth/rdoq_synth.v
   a6ad4e4b690b8c09dc8f955b19336006ed96130ffd6793808e51ce2967dd3018  build/rdoq_s8/final/rdoq_final.gds

The verdict lines are these (notes left out).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  crossings    9 of 9 items passed, 130 s
   PASS  lvs          7 of 7 items passed, 274 s
   PASS  bench        16 of 16 items passed, 890 s
   PASS  equiv        6 of 6 items passed, 1048 s
   PASS  coverage     3 of 3 items passed, 1136 s
   PASS  parasitics   3 of 3 items passed, 1320 s
   PASS  electrical   13 of 13 items passed, 1320 s
   PASS  slack        42 of 42 items passed, 1322 s
   PASS  corners      14 of 14 items passed, 1322 s
   PASS  power        4 of 4 items passed, 1329 s
   PASS  macros       19 of 19 items passed, 1423 s
   PASS  gatesim      24 of 24 items passed, 1506 s
   PASS  rtl          7 of 7 items passed, 1557 s
   PASS  ir           2 of 2 items passed, 1569 s
   PASS  routing      6 of 6 items passed, 1936 s
   PASS  drc          3 of 3 items passed, 1970 s
   PASS  mutants      2 of 2 items passed, 2111 s
   PASS  clocks       16 of 16 items passed, 5318 s
   PASS  constrained  19 of 19 items passed, 5318 s
   PASS  sdc          23 of 23 items passed, 5318 s
   PASS  exceptions   3 of 3 items passed, 5318 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 17 recorded figures of ``rdoq_s8``, the
audit's four among them, and each equalled its row. The notes of the
mutation check name the same survivors as R16: bit 17 of a carry-save
majority (``rtl/rdoq_carry_save.v``, line 18) and the configuration copy
``u_access.hold_fall`` in control.

3. Own checks
=============

The project's own checks in the same command passed. The level code bench
(``make level-code``, new in this release) ran among them.

.. code-block:: text

   check_views: PASS            (GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC)
   SCAN-SIM PASS: 16 chains, 6772 flops, shifted through in both clocks and each alone
   XPROP PASS
   LEVEL_CODE PASS: no quotient above 4 or with bits 2 and 1 set
   CHECK PASS                   (utilization 48.34%, outline, 20 macros, keep-outs,
                                 394 pins, layers, 16 chains of 171 to 441, no banned cell)
   SLVT PASS: 17.2 % of instances, limit 25 %
   skew core_clk PASS 36.4 ps, limit 62.5 ps (SS); 27.8 ps (FF)
   own checks passed

4. Figures
==========

Every figure of the report equals R16's for ``rdoq_s8``: setup slack
+46.9 ps (func, SS), hold slack +13.7 ps (FF), 75,991 synthesized and
95,572 placed cells, 12,400 um2 of cells, a die of 56,721 um2
(473.148 x 119.880 um), 53.2% final utilization, 152.6 mW at the
workload, 1.0005 cycles a position, 2,082 cycles of worst 32x32 latency,
99.7% of lines and 99.4% of branches covered, 96.7% of mutants caught
(95.0% in control), and 31,578 timed endpoints.

5. Not run
==========

``rdoq`` and ``rdoq_eco`` were not built or signed off again in R17. From
commit a912fc4 to 7a24143 no source, layout input, constraint or sign-off
configuration of theirs changed, nor their rows of ``runs/signoff.csv``
(the changes are the target ``signoff-s8``, the level code bench and its
targets, the four rows of ``rdoq_s8`` and the records), so R16's SIGNOFF
PASS for both stands for release 1.1.1; the level code bench, an RTL check
of a module that both levels share, passed at both levels outside a
release run. LVS treats the SRAMs as black boxes, and paths through the
SRAMs rest on their typical-only views with a 10% derate, so those figures
are estimates. The timing gate of ``rdoq_s8`` (R14) stays open in
``signoff/pending``.
