.. ----------------------------------------------------------------------------
.. r06_final.rst  Clean rebuild and recorded whole sign-off
.. ----------------------------------------------------------------------------

==============================================
R06 Clean rebuild and recorded whole sign-off
==============================================

The build folder was emptied and the whole flow rebuilt from the committed
sources (``make gds handoff``, about 2.5 minutes from synthesis to the
merged GDS), then ``signoff run signoff/rdoq.toml --record`` judged it and
``make own-checks`` ran the project's own checks on the final layout. The
flow repeats exactly: its final slack equals that of R05's second run.

The verdict lines of the sign-off run are these.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  crossings    9 of 9 items passed, 102 s
   PASS  lvs          7 of 7 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  electrical   13 of 13 items passed, 327 s
   PASS  parasitics   3 of 3 items passed, 332 s
   PASS  slack        42 of 42 items passed, 333 s
   PASS  corners      11 of 11 items passed, 333 s
   PASS  coverage     3 of 3 items passed, 363 s
   PASS  macros       19 of 19 items passed, 722 s
   PASS  power        4 of 4 items passed, 722 s
   PASS  bench        15 of 15 items passed, 740 s
   PASS  routing      6 of 6 items passed, 906 s
   PASS  ir           2 of 2 items passed, 957 s
   PASS  rtl          7 of 7 items passed, 969 s
   PASS  gatesim      22 of 22 items passed, 985 s
   PASS  drc          3 of 3 items passed, 1302 s
   PASS  mutants      2 of 2 items passed, 1377 s
   PASS  clocks       16 of 16 items passed, 1707 s
   PASS  constrained  19 of 19 items passed, 1707 s
   PASS  exceptions   3 of 3 items passed, 1707 s
   PASS  sdc          23 of 23 items passed, 1708 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Figures of the recorded run

   ================================  =====================================
   Figure                            Value
   ================================  =====================================
   synthesized cells                 52,887 (6,033 registers)
   placed cells, no taps or fill     67,904
   core, die (um)                    426.222 x 106.650, 428.382 x 108.810
   utilization at floorplan, final   48.0%, 52.8%
   setup slack, func SS              +53.9 ps
   hold slack, func FF               +14.4 ps
   setup slack, shift SS             +921 ps
   clock latency, skew, slew         399 ps, 28.1 ps, 28.3 ps
   port skew                         14.7 ps
   power at the workload             123.4 mW (SRAMs 108.7 mW)
   static drop                       1.29%
   DRC, router violations            0, 0
   workload cycles per position      1.0005
   worst 32x32 latency (bench)       1,558 cycles
   lines, branches covered           99.7%, 99.3%
   mutants caught                    28 of 30, 18 of 20 in control
   ================================  =====================================

The project's own checks on the same layout all passed.

.. table:: Own checks of the recorded run

   ===========================  =============================================
   Check                        Result
   ===========================  =============================================
   scan shift simulation        16 chains of 170 to 390 flops, 0 misses
   four-state outputs           0 unknown samples in 10,501 core cycles
   floorplan and scan targets   48.00% at floorplan, 4.00:1, 16 macros R0/MY
   SLVT share                   12.7% of instances, limit 25%
   clock report                 core_clk skew 32.9 ps slow, limit 62.5 ps
   late kit update what-if      +37.7 ps, 0 failing endpoints, 3,122 banned
   ===========================  =============================================

Not checked here: LVS treats the SRAMs as black boxes (the kit ships no
SRAM layout), and the timing of paths through the SRAMs rests on their
typical-only views with a 10% derate, so those figures are estimates. Hold
at FF keeps 14 ps. The clock report's skew limit (5% of each period) was
added after this run and checked on its layout: it passes at 5% and fails,
as it should, at 1% (32.9 ps against 12.5 ps).
