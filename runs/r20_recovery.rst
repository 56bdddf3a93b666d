.. ----------------------------------------------------------------------------
.. r20_recovery.rst  Leakage and area recovery of rdoq_s8
.. ----------------------------------------------------------------------------

============================================
R20 Leakage and area recovery of rdoq_s8
============================================

Release 1.1.2 signed off ``rdoq_s8`` with 17.2% of its instances SLVT and
19,581 cells more than synthesis. Its stages repaired against estimates
that the next stage contradicted (``runs/r19_correlation.rst``): the
routing stage repaired to 20 ps on global routes that read 19 to 25 ps
worse than the sign-off extraction, and its final timing read the router's
own extraction, 25 ps worse again. This record takes the fixes of R19 and
recovers the slack that they free as leakage, on the level's own settings,
with its RTL, outline, pins, pin order and macros as released.

1. Changes
==========

Each change is a setting of ``flow/level_rdoq_s8.mk`` or a stage that only
a level with that setting runs.

- Global-route estimates take 0.923 of the kit update's layer capacitance
  (``WIRE_CAP_SCALE``), what the sign-off extraction reads on the routed
  layout (R19).
- The routing stage repairs setup to 35 ps (``ROUTE_SETUP_MARGIN``) on those
  estimates, in place of 20 ps on the kit's.
- A recovery stage (``flow/recover.tcl``, ``RECOVER_SETUP_MARGIN`` = 30 ps,
  ``RECOVER_HOLD_MARGIN`` = 12 ps) runs between routing and the final stage.
  It extracts the routed DEF as the sign-off does, then swaps cells to the
  next higher threshold voltage, SLVT to LVT and then LVT to RVT, in rounds
  from the cells with the most slack down. A round takes back half of the
  swapped cells on failing paths at a time until setup at SS keeps 30 ps,
  hold at FF 12 ps, and every swapped output stays under 288 ps of slew.
  A twin of the other voltage has the same footprint and pins, so the
  routes stay as they are and no cell moves. Cells on a clock net keep
  their voltage, registers and clock gates among them, since their clock
  pins load the tree's leaves. The router's repair's own power recovery
  changed no cell on this layout, which is why the stage swaps cells itself.
- The final stage times the sign-off extraction of the routes.
- ``make port-hold`` measures hold from every input port at FF in a session
  of that corner alone and fails under 20 ps at ``rdoq_s8``
  (``PORT_HOLD_LEAST``). It failed on ``rdoq``'s layout with 30 ps asked.

Two layouts were built with ``make gds LEVEL=rdoq_s8``. R20a's recovery
broke the slew limit on one cell (``rebuffer10167/Y`` at 350.9 ps against
320 ps), whose LVT twin drove a long wire. R20b added the slew bound to the
rounds, left cells over 216 ps of slew out of them, and compares the limit
reports before and after the stage. The two share every stage up to the
recovery. R20b was rebuilt from the committed flow with the same final DEF
byte for byte, and signed off with ``--record``.

.. code-block:: text

   recover: start setup 78.3 ps, hold 13.1 ps, SL 21354 L 39363 R 31404 other 20
   recover: SL to L at   80 ps over the margin: 12468 tried, 11221 kept, setup 29.6 ps, hold 13.1 ps
   recover: L to R at  200 ps over the margin:   759 tried,   759 kept, setup 29.6 ps, hold 13.1 ps
   recover: end setup 29.6 ps, hold 13.1 ps, SL 2931 L 57027 R 32163 other 20, 18987 cells swapped
   recover: slew and capacitance misses 0 before, 0 after

2. Before and after
===================

The figures of R20b are those of the sign-off command with ``--record``
unless the table names another source. The before column is release 1.1.2
(R18).

.. table:: rdoq_s8 before and after the recovery

   ========================================  ===============  ===============  ==============
   Figure                                    1.1.2 (R18)      1.2 (R20b)       Target of 1.2
   ========================================  ===============  ===============  ==============
   SLVT share of instances (own check)       17.2%            3.2%             at most 12%
   Leakage of the standard cells, TT         0.2926 mW        0.1703 mW        15% lower
   Leakage of the block, TT                  2.8706 mW        2.7483 mW        -
   Placed cells, no taps or fill             95,572           92,121           fewer
   ``cell_area_um2``                         12,400.2         12,148.9         12,400.2
   ``power_mw``                              152.553          152.021          152.553
   ``setup_slack_ns``, SS                    +0.0469          +0.0295          +0.025
   ``hold_slack_ns``, FF                     +0.0137          +0.0130          +0.010
   Worst input-port hold, FF (own check)     +18.1 ps         +22.9 ps         +20 ps
   Static IR drop, VSS and VDD               1.22%, 1.04%     1.22%, 1.04%     2.5%
   core_clk skew at SS (own clock report)    36.4 ps          40.8 ps          62.5 ps
   Utilization at floorplan                  48.34%           48.34%           48%
   Scan chains                               15 of 440 or     the same         16, at most
                                             441, one of 171                   500
   ========================================  ===============  ===============  ==============

The leakage is the sign-off command's power run at TT on the workload's
activity, split by ``scripts/leakage_split.py`` from its table of
instances. The SRAMs' 2.578 mW are the same in both layouts, so the goal of
``signoff/rdoq_s8.toml`` bounds the block's leakage at 2.8266 mW, the SRAMs
and 85% of the standard cells of R18. The standard cells' leakage falls by
41.8%: SLVT cells from 0.2454 to 0.0993 mW, while LVT cells rise from
0.0416 to 0.0669 mW and RVT cells fall from 0.0055 to 0.0041 mW.

The input-port hold of R18 was measured again by ``make port-hold``, in a
session of the fast corner alone on R18's hand-off parasitics: +18.1 ps
from ``scan_in[7]`` to ``u_trellis.u_core.cost[38]``. The +38.9 ps of R15d
came from the flow's session with both corners loaded, where the fast
corner's figure is not to be trusted, and could not be reproduced. R20b's
worst is +22.9 ps from ``scan_in[15]`` to ``u_ahb.transfer_data[21]``.

3. Cells and SLVT by cause
==========================

``make cell-causes slvt-causes LEVEL=rdoq_s8`` sorts the added cells and
the SLVT instances of each stage. The added cells of the final layouts
compare as below.

.. table:: Added cells by cause, final layouts

   ===================================  ===========  ============
   Cause                                1.1.2 (R18)  1.2 (R20b)
   ===================================  ===========  ============
   clock tree                           652          651
   port buffers                         391          391
   scan shift between chain neighbours  970          1,068
   SRAM inputs                          1,707        685
   input ports to registers             1,300        1,294
   survivor window and rate exchange    12,982       11,205
   other register paths                 2,675        2,819
   rebuilt logic and tie cells          -1,096       -1,983
   total                                19,581       16,130
   ===================================  ===========  ============

Hold buffers fell from 2,835 to 1,949, almost all of them at the SRAM
inputs (1,121 to 128). The tree stage, whose clock wires on M5 now take the
scaled capacitance, balanced the SRAM clocks differently, and that cause was
not traced further. The survivor loop holds 1,777 fewer added cells. The SLVT share went 9.0% at synthesis, 15.9% at placement, 22.1%
after the tree and 23.2% after routing, and the recovery stage swapped
18,423 instances back. Of the 2,931 SLVT instances left, 1,661 are in the
survivor loop, 548 are clock gates and registers on clock nets, which the
stage keeps, 488 are table rate paths, 137 table addresses and 97 others.

4. Worst paths
==============

The five worst setup paths of the functional mode at SS are given below, in
ps, from the sign-off's path report (``scripts/worst_paths.py`` on
``timing/func/SS/setup.rpt``).

.. table:: Worst setup paths, func, SS (R20b)

   ===========================  =============================  =====  ====  ====  ====  ===============
   Start                        End                            Slack  Data  SRAM  Skew  Costs most
   ===========================  =============================  =====  ====  ====  ====  ===============
   u_trellis.u_core.cost[2]     u_writer.lane2[16]             +29.5  1106  0     +36   cells and wires
   u_trellis.u_core.nonzero[5]  u_trellis.u_core.acc_dist[15]  +29.6  1110  0     +40   cells and wires
   u_trellis.u_core.nonzero[5]  u_trellis.u_core.acc_rate[53]  +30.0  1117  0     +47   cells and wires
   u_trellis.u_core.nonzero[4]  u_trellis.u_core.acc_rate[0]   +30.0  1121  0     +47   cells and wires
   u_trellis.u_core.nonzero[4]  u_writer.lane3[1]              +30.2  1086  0     +46   cells and wires
   ===========================  =============================  =====  ====  ====  ====  ===============

Every path of the design now ends near 30 ps, as the recovery leaves it.
The worst run from the survivor core's cost and non-zero registers into its
accumulators and the output writer, through cells that the recovery left in
LVT or SLVT. What would be tried next: take the tree's registers into the
recovery with a bound on the clock arrival at each leaf, so that SLVT
registers on paths with slack can go to LVT too.

The five worst hold paths at FF follow (``timing/func/FF/hold.rpt``).

.. table:: Worst hold paths, FF (R20b)

   ===========================================  ==========================================  =====  ====  ====  ====  =========================
   Start                                        End                                         Slack  Data  SRAM  Skew  Costs most
   ===========================================  ==========================================  =====  ====  ====  ====  =========================
   u_trellis.u_distortion.distortion[57]        u_trellis.u_distortion.distortion[19]       +13.0  29    0     -0    hold time and uncertainty
   u_trellis.u_core.window[150]                 u_trellis.u_core.window[504]                +14.1  35    0     -8    hold time and uncertainty
   u_trellis.u_core.cost[139]                   u_trellis.u_core.cost[136]                  +14.1  34    0     -4    hold time and uncertainty
   u_traceback.out_side[48]                     u_traceback.queue_side[46]                  +14.1  39    0     -13   clock skew
   u_trellis.u_eob_costs.g_entry[23].entry[11]  u_trellis.u_eob_costs.g_entry[22].entry[9]  +14.2  41    0     -16   clock skew
   ===========================================  ==========================================  =====  ====  ====  ====  =========================

These are scan hops between chain neighbours, 29 to 41 ps of data on a
short wire, timed in the functional mode since ``SI`` is a data pin. The
recovery does not touch them.

5. Not done
===========

The recovery keeps registers and clock gates at their voltage, 983 SLVT
scan flops and 116 SLVT clock gates, which the integration notes list in
section 14 with the cost of the stricter reading of the kit update. The
LVT-to-RVT rounds kept 759 cells only: below 200 ps of slack nearly every
round broke the margin through loads that no swapped cell's own slack
showed, and went back whole. A stitch order that keeps each scan hop on
one clock leaf was not tried, and the scan shift hold buffers rose from 970
to 1,068 with the new tree. The fix that would also help ``rdoq``, timing
the final stage on the sign-off extraction, is noted for a later release of
``rdoq``, whose flow stays as released.
