.. ----------------------------------------------------------------------------
.. r09_closure.rst  Closure rebuild of the baseline and recorded sign-off
.. ----------------------------------------------------------------------------

======================================================
R09 Closure rebuild of the baseline, recorded sign-off
======================================================

The baseline was rebuilt from the committed sources after the closure review
of the signed-off layout (R06). Five changes went in:

* The AHB-Lite slave keeps a record of its own open data phase through a
  fabric reset, so an idle bus gets no ERROR after the reset (design review
  R22, ``doc/interface.rst`` section 8.2). Synthesis now gives 54,475 cells
  and 6,034 registers, against 52,887 and 6,033.
* The floorplan takes the frozen outline and places every pin from the pin
  table ``flow/pin_order.csv``. The layout check fails on any outline or pin
  difference, on the floorplan and on the final DEF.
* Placement, tree and route pad each cell that the late kit update bans by
  the sites its replacement adds, so the ECO swaps in place (``runs/r08_added_cells.rst``).
* The SRAM clock delay buffers stand beside the SRAM clock pin instead of at
  the macro's origin, which removed about 1,800 hold buffers (R08).
* The route stage repairs the scan_en and scan_mode trees with their ports
  free of case analysis, since a net under case analysis carries no slew in
  the flow's timing and setup repair had left an INVx1 driving 20 scan
  enables at 0.361 ns against the limit of 0.32 ns.

``make gds eco handoff handoff-eco`` built the layout, the ECO and both sets
of views from the RTL, bench and flow of commit 16db410 in about 4 minutes.
``signoff run signoff/rdoq.toml --record`` judged it, and ``make own-checks``
ran the project's own checks on the same layout. The verdict lines follow.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 686 s
   PASS  electrical   13 of 13 items passed, 700 s
   PASS  parasitics   3 of 3 items passed, 704 s
   PASS  slack        42 of 42 items passed, 705 s
   PASS  corners      11 of 11 items passed, 705 s
   PASS  crossings    9 of 9 items passed, 758 s
   PASS  bench        16 of 16 items passed, 1070 s
   PASS  coverage     3 of 3 items passed, 1185 s
   PASS  rtl          7 of 7 items passed, 1368 s
   PASS  routing      6 of 6 items passed, 1406 s
   PASS  macros       19 of 19 items passed, 1992 s
   PASS  power        4 of 4 items passed, 2014 s
   PASS  gatesim      24 of 24 items passed, 2103 s
   PASS  ir           2 of 2 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 2157 s
   PASS  mutants      2 of 2 items passed, 2248 s
   PASS  clocks       16 of 16 items passed, 2280 s
   PASS  sdc          23 of 23 items passed, 2281 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run ran beside a CI run of the same commit, so its times are longer than
R06's. Its figures are compared with R06's below.

.. table:: Figures of R06 and R09

   ================================  ======================  ======================
   Figure                            R06                     R09
   ================================  ======================  ======================
   synthesized cells                 52,887                  54,475
   placed cells, no taps or fill     67,904                  65,255
   cells added after synthesis       15,017                  10,780
   hold buffers                      4,000                   2,373
   utilization at floorplan, final   48.0%, 52.8%            48.35%, 52.4%
   die area                          46,612 um2              46,612 um2
   setup slack, func SS              +53.9 ps                +54.7 ps
   hold slack, FF                    +14.4 ps                +5.9 ps
   setup slack, shift SS             +921 ps                 +975 ps
   clock latency, skew, slew         399, 28.1, 28.3 ps      401, 43.0, 26.4 ps
   port skew                         14.7 ps                 27.8 ps
   power at the workload             123.4 mW                123.2 mW
   static drop                       1.29%                   1.20%
   DRC, router violations            0, 0                    0, 0
   workload cycles per position      1.0005                  1.0005
   worst 32x32 latency (bench)       1,558 cycles            1,558 cycles
   lines, branches covered           99.7%, 99.3%            99.7%, 99.4%
   mutants caught                    28 of 30, 18 of 20      29 of 30, 19 of 20
   ================================  ======================  ======================

The project's own checks on the same layout all passed, as listed below.

.. table:: Own checks of R09

   ===========================  ================================================
   Check                        Result
   ===========================  ================================================
   scan shift simulation        16 chains, 6,014 flops, 171 to 390 a chain
   four-state outputs           no unknown control output after reset
   outline and pins             as frozen, 394 pins as in the pin table
   floorplan targets            48.35% at floorplan, 16 macros R0/MY
   SLVT share                   8.8% of instances, limit 25%
   clock report                 core_clk skew 42.7 ps slow, limit 62.5 ps
   late kit update what-if      +31.3 ps, 0 failing endpoints, 2,540 banned
   hand-off views               both sets pass the view check
   ===========================  ================================================

1. Worst paths
==============

The five worst setup paths of the functional mode at SS are given below, in
ps, from the sign-off's path report (``scripts/worst_paths.py`` on
``timing/func/SS/setup.rpt``). Skew is the launch clock's latency less the
capture clock's, net of the reconvergence pessimism given back.

.. table:: Worst setup paths, func, SS (R09)

   =====================================  =====================================  =====  ====  ====  ====  ===============
   Start                                  End                                    Slack  Data  SRAM  Skew  Costs most
   =====================================  =====================================  =====  ====  ====  ====  ===============
   u_trellis.u_distortion.clamp_rate[18]  u_trellis.u_distortion.distortion[38]  +54.7  1127  0     +5    cells and wires
   u_trellis.u_distortion.clamp_rate[18]  u_trellis.u_distortion.distortion[33]  +58.0  1128  0     +6    cells and wires
   u_trellis.u_distortion.clamp_rate[18]  u_trellis.u_distortion.distortion[20]  +58.5  1128  0     +6    cells and wires
   u_trellis.u_distortion.clamp_rate[18]  u_trellis.u_distortion.distortion[35]  +59.3  1127  0     +5    cells and wires
   u_trellis.u_distortion.clamp_rate[18]  u_trellis.u_distortion.distortion[25]  +61.1  1120  0     +9    cells and wires
   =====================================  =====================================  =====  ====  ====  ====  ===============

All five run from one clamped rate bit through the distortion unit's multiply
and sum into its result register, about 30 cells deep. Cells and their wires
take 1,127 ps of the 1,250 ps period, and the clock adds no more than 9 ps.
What would be tried next is to retime part of the product ahead of the
clamped-rate register inside the distortion unit, or to let setup repair use
SLVT cells of fewer than three inputs on these paths (8.8% of the instances
are SLVT, against 25% allowed).

The five worst hold paths at FF follow. The worst is the same in both modes.

.. table:: Worst hold paths, FF (R09)

   ===========================================  ==========================================  =====  ====  ====  ====  =========================
   Start                                        End                                         Slack  Data  SRAM  Skew  Costs most
   ===========================================  ==========================================  =====  ====  ====  ====  =========================
   scan_in[15]                                  u_ahb.transfer_data[27]                     +5.9   29    0     -81   clock skew
   u_trellis.u_eob_costs.g_entry[76].entry[8]   u_trellis.u_eob_costs.g_entry[10].entry[8]  +12.7  43    0     -16   clock skew
   u_writer.lane1[32]                           u_traceback.blocks_ready[7]                 +13.1  35    0     -10   hold time and uncertainty
   u_trellis.u_eob_costs.g_entry[33].entry[11]  u_trellis.u_eob_costs.g_entry[56].entry[4]  +13.2  42    0     -18   clock skew
   u_trellis.u_eob_costs.g_entry[7].entry[7]    u_trellis.u_eob_costs.g_entry[48].entry[7]  +13.5  43    0     -17   clock skew
   ===========================================  ==========================================  =====  ====  ====  ====  =========================

The worst runs from the fabric chain's scan input to the first flop of that
chain. The input's hold budget is 0 ps at the mean register arrival, and the
flop is clocked 81 ps after the port's launch, so one setup buffer carries the
path. The flow's own timing reads the same path at +6.5 ps. Its hold repair at
route works on global-route estimates with a 15 ps margin, and the detailed
route's extraction reads less. The next step is to repair hold on input-port paths with a margin that
covers the change from the estimate, or to let the scan stage start each
chain with a delay cell. The register paths of the end-of-block cost array
keep 12.7 ps and more, from skew between leaves of one gated tree.

2. Not checked
==============

LVS treats the SRAMs as black boxes, and paths through the SRAMs rest on
their typical-only views with a 10% derate, so those figures are estimates.
The hold margin at FF (+5.9 ps on a scan input, +12.7 ps between registers)
is thin for a top whose flat timing may read a few picoseconds worse. The
equivalence of the final netlist with the RTL rests on random simulation for
226 of 19,977 compare points (``rtl`` check note), as in R06.
