.. ----------------------------------------------------------------------------
.. r10_eco.rst  Late kit update ECO on the rebuilt frozen layout
.. ----------------------------------------------------------------------------

====================================================
R10 Late kit update ECO on the rebuilt frozen layout
====================================================

``make eco`` ran ``flow/eco.tcl`` on the frozen routed database of R09
(``runs/r09_closure.rst``), built from commit 16db410, and
``signoff run signoff/rdoq_eco.toml --record`` judged the result with the
update's extraction rules at every corner. The ECO is the script of R07. What
changed is the baseline under it, which now pads every cell that the update
bans by the sites its replacement adds (``flow/padding.tcl``), so each wider
replacement is swapped in place.

.. code-block:: text

   Banned instances replaced per rule
     buffer             2540
     clock_gate            0
     inverter              0
     slvt_3+_inputs        0
     total              2540   26 of them dont_touch port buffers
     remaining             0

   Other instances changed    115 of 65255, budget 2610 (4%), 0 removed
   Macros moved 0, pins moved 0
   Nets routed again 4869

Setup repair and ``repair_design`` found nothing to fix. Hold repair added
115 ``BUFx3`` cells. ``scripts/eco_check.py`` passed: no
banned instance left, no replaced instance moved, 115 other instances
changed against a budget of 2,610, no macro or pin moved.

1. Frozen table
===============

The ``[frozen]`` table of ``signoff/rdoq_eco.toml`` now keeps logic,
placement, clock tree, pins, pin order and outline, with no exception. The
frozen check on R07 with the old table and on this ECO with the new one is
compared below (R07 with the old table from ``build/h3/signoff_frozen_r07``).

.. table:: Frozen check before and after

   ========================  ==================================  ======================================
   Item                      R07, old table                      R10, new table
   ========================  ==================================  ======================================
   keep                      pins, outline, placement            logic, placement, clock_tree, pins,
                                                                 pin_order, outline
   except                    ``hold*``, ``rebuffer*``,           none
                             ``load_slew*`` (about 12,500)
   items passed              4 of 4                              6 of 6
   cells_resized             3,122                               2,540
   cells_moved               1,466                               0
   cells_added               6                                   115
   nets_rerouted             5,423                               4,699
   ========================  ==================================  ======================================

The verdict lines of the recorded run follow.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  frozen       6 of 6 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 339 s
   PASS  electrical   13 of 13 items passed, 340 s
   PASS  slack        42 of 42 items passed, 342 s
   PASS  corners      14 of 14 items passed, 343 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  crossings    9 of 9 items passed, 606 s
   PASS  bench        16 of 16 items passed, 1012 s
   PASS  rtl          7 of 7 items passed, 1423 s
   PASS  coverage     3 of 3 items passed, 1461 s
   PASS  macros       19 of 19 items passed, 1496 s
   PASS  routing      6 of 6 items passed, 1725 s
   PASS  gatesim      24 of 24 items passed, 1785 s
   PASS  power        4 of 4 items passed, 1944 s
   PASS  clocks       16 of 16 items passed, 1999 s
   PASS  sdc          23 of 23 items passed, 2000 s
   PASS  ir           2 of 2 items passed, 2080 s
   PASS  drc          3 of 3 items passed, 2098 s
   PASS  mutants      2 of 2 items passed, 2174 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rdoq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's slack through its steps and its sign-off figures are given below
(flow extraction with the update's rules for the steps, sign-off for the
last two rows).

.. table:: Worst slack through the ECO, in ps

   ======================================  ========  =======
   State                                   Setup SS  Hold FF
   ======================================  ========  =======
   baseline sign-off, kit as installed     +54.7     +5.9
   frozen layout, update capacitance       +31.3     +8.3
   banned cells replaced                   +31.3     +4.4
   ECO, flow extraction                    +31.2     +13.3
   ECO, sign-off timing                    +47.6     +13.0
   ======================================  ========  =======

Other figures of R10: setup in shift +967 ps, static drop 1.20%, power at
the workload 123.6 mW, clock latency 411 ps with 43.8 ps of skew, port skew
28.4 ps, DRC and router clean, coverage 99.7% and 99.4%, mutants 29 of 30
and 19 of 20.

2. Worst paths
==============

The five worst setup paths of the functional mode at SS are given below, in
ps (``scripts/worst_paths.py`` on ``timing/func/SS/setup.rpt``).

.. table:: Worst setup paths, func, SS (R10)

   =====================================  =====================================  =====  ====  ====  ====  ===============
   Start                                  End                                    Slack  Data  SRAM  Skew  Costs most
   =====================================  =====================================  =====  ====  ====  ====  ===============
   u_trellis.u_distortion.clamp_rate[18]  u_trellis.u_distortion.distortion[38]  +47.6  1134  0     +5    cells and wires
   u_trellis.u_distortion.clamp_rate[18]  u_trellis.u_distortion.distortion[33]  +51.0  1134  0     +6    cells and wires
   u_trellis.u_distortion.clamp_rate[18]  u_trellis.u_distortion.distortion[20]  +51.5  1134  0     +6    cells and wires
   u_trellis.u_distortion.clamp_rate[18]  u_trellis.u_distortion.distortion[35]  +52.4  1134  0     +5    cells and wires
   u_ring1.u_macro                        u_traceback.trace_slot[3]              +53.5  903   240   -13   cells and wires
   =====================================  =====================================  =====  ====  ====  ====  ===============

The distortion paths of R09 lost 7 ps to the update's capacitance. A read of
the traceback ring now follows at +53.5 ps: the SRAM's typical clock to
output with its 10% derate (240 ps) and 903 ps of traceback logic. What would
be tried next is the same as in R09 for the distortion unit, and for the ring
read a register on the read data ahead of the chained look-ups, whose SRAM
figure is an estimate in any case.

The five worst hold paths at FF follow.

.. table:: Worst hold paths, FF (R10)

   ===========================================  ==========================================  =====  ====  ====  ====  =========================
   Start                                        End                                         Slack  Data  SRAM  Skew  Costs most
   ===========================================  ==========================================  =====  ====  ====  ====  =========================
   u_writer.lane1[32]                           u_traceback.blocks_ready[7]                 +13.0  36    0     -10   hold time and uncertainty
   u_trellis.u_eob_costs.g_entry[7].entry[7]    u_trellis.u_eob_costs.g_entry[48].entry[7]  +13.1  44    0     -17   clock skew
   u_trellis.u_eob_costs.g_entry[76].entry[8]   u_trellis.u_eob_costs.g_entry[10].entry[8]  +13.3  44    0     -16   clock skew
   u_trellis.u_eob_costs.g_entry[59].entry[0]   u_trellis.u_eob_costs.g_entry[55].entry[0]  +13.9  44    0     -17   clock skew
   u_trellis.u_eob_costs.g_entry[33].entry[11]  u_trellis.u_eob_costs.g_entry[56].entry[4]  +14.0  43    0     -18   clock skew
   ===========================================  ==========================================  =====  ====  ====  ====  =========================

The ECO's hold repair, with its own extraction, mended the baseline's worst
hold path (``scan_in[15]`` into the fabric chain, +5.9 ps in R09), so the ECO
holds more margin than the baseline. The worst is now a scan chain link from
a writer lane register into the traceback's block count register, where the
kit's hold time and the 8 ps uncertainty outweigh 10 ps of skew; the cost array's register
paths follow from skew between leaves of one gated tree. More margin would
come from a hold margin in the ECO's repair (it repairs to 0 ps), at the
cost of more added cells within the 4% budget.

3. Not checked
==============

LVS treats the SRAMs as black boxes, and paths through the SRAMs rest on
their typical-only views with a 10% derate, so those figures are estimates.
The update's rules serve all three corners, as the kit's do for the baseline.
