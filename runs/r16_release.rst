.. ----------------------------------------------------------------------------
.. r16_release.rst  Release run of the three databases
.. ----------------------------------------------------------------------------

===================
R16 Release 1.1 run
===================

The release run started from a clean clone of commit a912fc4 with an empty
build folder (a link to a new folder under ``/var/cache``) and ran one
command, ``make signoff SIGNOFF_FLAGS=--release``, which took 232
minutes. It built the layouts of ``rdoq`` (with the late kit update's ECO)
and of ``rdoq_s8`` side by side, then the hand-off views of the three
databases with their view checks, the project's own checks of each level and
the ECO check, and then ran ``signoff run --release`` on
``signoff/rdoq.toml``, ``signoff/rdoq_eco.toml`` and
``signoff/rdoq_s8.toml``, one after another, with 8 jobs each.
``signoff/pending`` held one row of the project's own, the timing gate of
``rdoq_s8`` (R14), which the command does not judge, and ``tb/pending``
does not exist.

An earlier start of the same command, on the commit before, ran the
sign-offs of ``rdoq_s8`` and ``rdoq`` side by side while a third run of the
sign-off command on ``rdoq_s8`` (its constraint audit, below) was going.
The machine's 47 GB ran out and the kernel stopped both release sign-offs;
that start was abandoned, and ``make signoff`` now runs the sign-offs one
after another. In R16 the machine's memory in use peaked at 31.4 GB during
the sign-off of ``rdoq_s8`` alone (a sample every 30 s), with its six timing
sessions at about 5.3 GB each and 7 GB in the command itself.

Every recorded figure of ``rdoq`` and ``rdoq_eco`` lay within the record
check's bounds of ``runs/signoff.csv``, which holds R11's figures for both;
their DEF files from R09 to R12 were not kept, so the layouts were compared
by those figures, and ``rdoq``'s synthesis netlist by its hash, which equals
that of the rebuild with the level settings. ``rdoq_s8``'s final DEF is
equal byte for byte to the one of the record run below. The SHA-256 sums of
the release's main files are these.

.. code-block:: text

   7f5d99c6dd138a45ac34eb1698011c57f6160abcc5834827c12a7c58e36c44df  build/rdoq_s8/final/rdoq_final.def
   6792aa6b9b314e6226951b6b08def554af09391a4c915c7c6086ba64369f2326  build/rdoq/final/rdoq_final.def
   bb704b171eeaab5da14716867fb35be1c76e667ce6404a4005200b9574d79c47  build/rdoq_eco/rdoq_eco.def
   20da9a97cd138d1a0acae60110b889e33964c328570db79c1e9bf7e266573972  build/rdoq/synth/rdoq_synth.v
   65974389fd170746cca6a817bc0610b3e4b9c33cf239a249d373559c411c817e  build/rdoq_s8/synth/rdoq_synth.v

The figures of ``rdoq_s8`` in ``runs/signoff.csv`` come from a whole run of
the sign-off command with ``--record`` on that layout, from the sources of
commit 19749e0, with the documents of the next commit not yet committed.
Every check of that run passed except four, ``sdc``, ``exceptions``, ``constrained`` and
``clocks``, whose constraint audit of each mode, one OpenROAD session on one
thread, had not ended after the default hour and was stopped. So it wrote 13
figures, and not the audit's four (``timed_endpoints``, ``exceptions``,
``excepted_endpoints``, ``max_delays_ns``). The configuration now triples
every time-out (``patience = 3``). A run of those four checks with
``--record`` was then started, and was stopped 74 minutes in, in the audit's
second pass over the ports, together with the abandoned first start of
the release (above); it wrote nothing. The ECO's new goal figure
``cells_changed`` (115) comes from a run of the bench, placement, frozen and goals checks
with ``--record``.

1. Verdicts
===========

The verdict lines of ``rdoq`` are these.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  crossings    9 of 9 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 1110 s
   PASS  electrical   13 of 13 items passed, 1111 s
   PASS  slack        42 of 42 items passed, 1112 s
   PASS  corners      11 of 11 items passed, 1112 s
   PASS  rtl          7 of 7 items passed, 1154 s
   PASS  routing      6 of 6 items passed, 1176 s
   PASS  coverage     3 of 3 items passed, 1242 s
   PASS  macros       19 of 19 items passed, 1615 s
   PASS  bench        16 of 16 items passed, 1667 s
   PASS  power        4 of 4 items passed, 1746 s
   PASS  gatesim      24 of 24 items passed, 1930 s
   PASS  ir           2 of 2 items passed, 1985 s
   PASS  drc          3 of 3 items passed, 2074 s
   PASS  mutants      2 of 2 items passed, 2156 s
   PASS  clocks       16 of 16 items passed, 2772 s
   PASS  constrained  19 of 19 items passed, 2772 s
   PASS  exceptions   3 of 3 items passed, 2772 s
   PASS  sdc          23 of 23 items passed, 2772 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict lines of ``rdoq_eco`` are these.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  frozen       6 of 6 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 381 s
   PASS  electrical   13 of 13 items passed, 389 s
   PASS  parasitics   3 of 3 items passed, 391 s
   PASS  slack        42 of 42 items passed, 393 s
   PASS  corners      14 of 14 items passed, 393 s
   PASS  equiv        6 of 6 items passed, 427 s
   PASS  crossings    9 of 9 items passed, 588 s
   PASS  macros       19 of 19 items passed, 1121 s
   PASS  coverage     3 of 3 items passed, 1197 s
   PASS  rtl          7 of 7 items passed, 1219 s
   PASS  bench        16 of 16 items passed, 1604 s
   PASS  routing      6 of 6 items passed, 1654 s
   PASS  power        4 of 4 items passed, 1781 s
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  constrained  19 of 19 items passed, 1917 s
   PASS  clocks       16 of 16 items passed, 1917 s
   PASS  exceptions   3 of 3 items passed, 1918 s
   PASS  sdc          23 of 23 items passed, 1918 s
   PASS  ir           2 of 2 items passed, 1923 s
   PASS  drc          3 of 3 items passed, 2067 s
   PASS  mutants      2 of 2 items passed, 2137 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rdoq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The verdict lines of ``rdoq_s8`` are these.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  crossings    9 of 9 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  equiv        6 of 6 items passed, 576 s
   PASS  bench        16 of 16 items passed, 1614 s
   PASS  coverage     3 of 3 items passed, 1684 s
   PASS  macros       19 of 19 items passed, 1842 s
   PASS  power        4 of 4 items passed, 1913 s
   PASS  electrical   13 of 13 items passed, 2228 s
   PASS  parasitics   3 of 3 items passed, 2234 s
   PASS  slack        42 of 42 items passed, 2236 s
   PASS  corners      14 of 14 items passed, 2236 s
   PASS  rtl          7 of 7 items passed, 2245 s
   PASS  routing      6 of 6 items passed, 2317 s
   PASS  gatesim      24 of 24 items passed, 2522 s
   PASS  ir           2 of 2 items passed, 2562 s
   PASS  drc          3 of 3 items passed, 2869 s
   PASS  mutants      2 of 2 items passed, 2956 s
   PASS  constrained  19 of 19 items passed, 8278 s
   PASS  clocks       16 of 16 items passed, 8278 s
   PASS  exceptions   3 of 3 items passed, 8279 s
   PASS  sdc          23 of 23 items passed, 8279 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       14 of 15 items passed, 0 s
   SIGNOFF FAIL rdoq_s8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off of ``rdoq_s8`` ended with **SIGNOFF FAIL** on one check only,
``record``: 14 of its 15 items passed, and the item ``listed`` failed
because the four figures of the constraint audit (``timed_endpoints``
31,578, ``exceptions`` 26, ``excepted_endpoints`` 754, ``max_delays_ns``
1.25) are not in ``runs/signoff.csv``. Every other figure was within the
record's bounds, and the 28 other checks passed, the constraint audit among
them (its four checks ended after 8,279 s, under the tripled time-out).
``rdoq_s8`` is therefore not signed off in release 1.1. A run of the four
audit checks with ``--record`` on this layout would write the four figures;
it takes about 100 minutes and was not run after R16.

2. Own checks
=============

The project's own checks in the same command passed; their result lines
are listed below by level (the two levels' checks ran side by side). The
shift simulation ran on the final netlist of ``rdoq`` and of ``rdoq_s8``;
on the ECO's netlist it was not run in R16. The what-if timing of the kit
update on ``rdoq``'s routed layout read +31.3 ps with no failing endpoint,
as in R09.

.. code-block:: text

   check_views: PASS            (rdoq_s8 views)
   check_views: PASS            (rdoq views)
   check_views: PASS            (rdoq_eco views)
   SCAN-SIM PASS: 16 chains, 6772 flops, shifted through in both clocks and each alone   (rdoq_s8)
   XPROP PASS                                                                             (rdoq_s8)
   CHECK PASS                   (rdoq_s8 layout: utilization 48.34%, outline, 20 macros,
                                 keep-outs, 394 pins, layers, 16 chains of 171 to 441, no banned cell)
   SLVT PASS: 17.2 % of instances, limit 25 %                                             (rdoq_s8)
   skew core_clk PASS 36.4 ps, limit 62.5 ps (SS); 27.8 ps (FF)                          (rdoq_s8)
   own checks passed                                                                      (rdoq_s8)
   SCAN-SIM PASS: 16 chains, 6014 flops, shifted through in both clocks and each alone   (rdoq)
   XPROP PASS                                                                             (rdoq)
   CHECK PASS: every layout case failed as expected                                       (rdoq)
   SLVT PASS: 8.8 % of instances, limit 25 %                                              (rdoq)
   skew core_clk PASS 42.7 ps, limit 62.5 ps (SS); 24.4 ps (FF)                          (rdoq)
   own checks passed                                                                      (rdoq)
   eco_check: PASS

3. Figures
==========

The main figures of the three databases in R16 are given below, from each
sign-off's report.

.. table:: Figures of the release run

   ==================================  ======================  ======================  ======================
   Figure                              rdoq                    rdoq_eco                rdoq_s8
   ==================================  ======================  ======================  ======================
   setup slack, func SS                +54.7 ps                +47.6 ps                +46.9 ps
   hold slack, FF                      +5.9 ps                 +12.9 ps                +13.7 ps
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


4. Not checked
==============

LVS treats the SRAMs as black boxes, and paths through the SRAMs rest on
their typical-only views with a 10% derate, so those figures are estimates.
The mutation check keeps the survivors listed in the README: at
``rdoq_s8`` bit 17 of a carry-save majority (``rtl/rdoq_carry_save.v``)
and at both levels the configuration copy ``u_access.hold_fall``, both
judged equivalent by reasoning only. The timing gate of ``rdoq_s8`` (R14)
stays open in ``signoff/pending``.
