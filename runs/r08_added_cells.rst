.. ----------------------------------------------------------------------------
.. r08_added_cells.rst  Cells added after synthesis, and room for the ECO
.. ----------------------------------------------------------------------------

=====================================================
R08 Cells added after synthesis, and room for the ECO
=====================================================

Synthesis gives 52,887 cells. The final layout of R06 holds 67,904 without
taps and fill, 15,017 more. ``scripts/cell_causes.py`` (``make cell-causes``)
sorts every added cell by its cause, on the DEF of any stage against the
synthesized netlist. Registers keep their synthesis names, so a cell counts
as added when synthesis has no cell of its name.

1. Attribution
==============

The cause of a cell follows from what it drives in the layout's netlist,
with pin directions from the kit's LEF. The rules are tried in this order:

* clock tree: it drives a net that the clock ports reach through buffers,
  inverters and clock gates, or it is a clock gate copy.
* port buffers: a buffer on a port's own net.
* scan shift: a buffer whose loads, through other added buffers, are only
  scan inputs (SI) and whose source, through them, is a flop.
* SRAM inputs: a buffer whose endpoints, traced forward through the logic,
  are all SRAM pins.
* input ports to registers: a buffer whose sources, traced back through the
  logic, are only input ports.
* survivor window and rate exchange: a buffer with a register of
  ``u_trellis.u_core.window`` or ``u_trellis.u_exchange`` among its endpoints
  or its sources.
* other register paths, and logic that repair rebuilt (net of the
  synthesis cells it removed) together with tie cells.

The cell's name only tells which repair made it (``hold``, ``rebuffer`` for
setup, ``load_slew`` for limits, ``remap`` for rebuilt logic), and gives the
columns of the tables. The script stops with a failure when a section of
the DEF is missing or a register is absent from the synthesized netlist.
Both are shown on the cases in ``tests/cases/cell_causes``.

.. code-block:: text

   cell_causes: FAIL, cannot count: tests/cases/cell_causes/no_nets.def: no COMPONENTS, PINS or NETS
   cell_causes: FAIL, cannot count: 6033 registers are not in tests/cases/cell_causes/synth.v, first u_access.access_data[0]$_DFF_P_

2. Causes in R06
================

The breakdown of R06's final layout is given below.

.. table:: Added cells of R06 by cause and repair (build/rdoq/final)

   ===================================  =====  =====  ======  ======  =====  =======  ======
   Cause                                Hold   Setup  Limits  Remap   Other  Removed  Total
   ===================================  =====  =====  ======  ======  =====  =======  ======
   clock tree                               0      0       0       0    604        0     604
   port buffers                             0     28       0       0    363        0     391
   scan shift between chain neighbours    779    159       6       2      0        0     946
   SRAM inputs                          2,150    265      20       0      0        0   2,435
   input ports to registers               670    397       1       0      0        0   1,068
   survivor window and rate exchange        2  5,809       2   1,031      0        0   6,844
   other register paths                   399  1,869      16     296      0        0   2,580
   rebuilt logic and tie cells              0      0       0  10,596    125  -10,572     149
   total                                4,000  8,527      45  11,925  1,092  -10,572  15,017
   ===================================  =====  =====  ======  ======  =====  =======  ======

The survivor loop is the design's. Its window and rate exchange registers
feed every survivor's selection, and setup repair buffered and rebuilt that
logic at every stage (5,834, 3,251 and 1,181 buffers at placement, tree and
global route). Repair for slew and capacitance added only 45 cells in all.
The 1,068 buffers between input ports and registers are the design's too:
the ports' hold budget is 0 ps at the mean clock arrival, and the gated
input registers are clocked after that mean.

The SRAM inputs were a fault of the flow. 1,810 hold buffers padded the
inputs of the two traceback ring SRAMs, and 240 those of table SRAMs whose
clocks had delay buffers. ``flow/regions.tcl`` places a delay buffer at its
load cell's origin, which for a macro is its lower left corner, up to 90 um
from the clock pin. At the tree stage the ring SRAMs' clocks were therefore
about 100 ps late at FF with a slew of 260 ps, and hold repair padded their
write data for it.

.. code-block:: text

   297.35 ^ clock_tap_traceback29171/Y (BUFx12f_ASAP7_75t_L)
   327.65 ^ sram_clock_u_ring0_u_macro/Y (BUFx8_ASAP7_75t_L)
   393.14 ^ sram_clock_u_ring0_u_macro_delay29210/Y (BUFx3_ASAP7_75t_L)
   505.89 ^ u_ring0.u_macro/clk (fakeram7_256x256)        slew 259.34 ps

``flow/cts.tcl`` now places the SRAMs' delay buffers beside the clock pin
(``sram_delay_to``). Both ring SRAMs then meet their targets within 7 ps.

Scan shift between chain neighbours is the other large group left. Of
5,997 links, 1,549 join flops behind different clock gates and carry 512
hold buffers, 975 join different leaves of one gate (139), and 3,052 share
a leaf (236). Ordering each chain by clock gate at the scan stage would
remove most of the first group, but it lengthens the chains' wires, which
load the window registers' outputs in the survivor loop, and the ordering
is held by the scan shift simulation. It was not changed in this run.

3. Room for the ECO
===================

R07 replaced 3,122 banned buffers (``BUFx2`` and ``BUFx4f``) by cells one
site wider, and 1,466 of them were legalized away from their places. The
baseline now reads the update's banned cells (``build/kit_update/banned_cells.txt``)
and, in placement, tree and route, gives each banned master the sites its
replacement adds on the right (``flow/padding.tcl``), where the swap widens
a cell in N and FS rows alike. The final layout of ``build/h3`` holds 2,594
such cells, so the padding holds 2,594 sites (37.8 um2, 0.08% of the core),
which fill covers until the ECO removes it. The final layout of R09 holds
2,540.

``signoff/rdoq_eco.toml`` now keeps logic, placement, clock tree, pins, pin
order and outline, and excepts nothing. ``scripts/eco_check.py`` fails when
a replaced cell moved, and fails on R07's layout (1,466 moved). Its seven
cases in ``tests/cases/eco_check`` are run by ``make eco-check-cases``,
and each fails.

4. Results
==========

The rebuilt baseline and ECO lie in ``build/h3`` (placement onwards, from
the scan stage of R06). The cell counts of the stages are compared first.

.. table:: Added cells by stage, before (build/rdoq) and after (build/h3)

   ======================  ============  ===========  ===========  ==========  ============  ===========
   Stage                   Total before  Total after  Hold before  Hold after  SRAM before   SRAM after
   ======================  ============  ===========  ===========  ==========  ============  ===========
   tree                    14,827        11,942       3,677        1,672       2,384         596
   global route, final     15,017        12,430       4,000        2,108       2,435         763
   ======================  ============  ===========  ===========  ==========  ============  ===========

.. table:: Added cells of the rebuilt final layout by cause (build/h3/rdoq/final)

   ===================================  =====  =====  ======  =====  =====  =======  ======
   Cause                                Hold   Setup  Limits  Remap  Other  Removed  Total
   ===================================  =====  =====  ======  =====  =====  =======  ======
   clock tree                               0      0       0      0    652        0     652
   port buffers                             0     29       0      0    362        0     391
   scan shift between chain neighbours    857    174       7      1      0        0   1,039
   SRAM inputs                            458    285      20      0      0        0     763
   input ports to registers               694    395       3      0      0        0   1,092
   survivor window and rate exchange        3  5,811       4    826      0        0   6,644
   other register paths                    96  1,802      22    228      0        0   2,148
   rebuilt logic and tie cells              0      0       0  8,569    125   -8,993    -299
   total                                2,108  8,496      56  9,624  1,139   -8,993  12,430
   ===================================  =====  =====  ======  =====  =====  =======  ======

The final layout holds 65,317 cells without taps and fill (R06: 67,904)
and 23,739 um2 of cells (R06: 24,011).

The baseline of R09 (``runs/r09_closure.rst``) was built with these flow
changes from synthesis onwards, and its netlist includes the AHB-Lite slave
change, so synthesis gives 54,475 cells and its figures are not compared
with R06's one for one. Its added cells by stage are given below.

.. table:: Added cells of R09 by stage (build/rdoq/cts, build/rdoq/final)

   ======================  ======  =====  =====
   Stage                   Total   Hold   SRAM
   ======================  ======  =====  =====
   tree                    10,481  1,865    633
   global route, final     10,780  2,373    774
   ======================  ======  =====  =====

The breakdown of R09's final layout, which holds 65,255 cells without taps
and fill, follows.

.. table:: Added cells of R09's final layout by cause (build/rdoq/final)

   ===================================  =====  =====  ======  ======  =====  =======  ======
   Cause                                Hold   Setup  Limits  Remap   Other  Removed  Total
   ===================================  =====  =====  ======  ======  =====  =======  ======
   clock tree                               0      0       0       0    741        0     741
   port buffers                             0     33       0       0    358        0     391
   scan shift between chain neighbours  1,034    159      22       0      0        0   1,215
   SRAM inputs                            474    285      12       3      0        0     774
   input ports to registers               778    399       2       0      0        0   1,179
   survivor window and rate exchange        1  4,769       8     870      0        0   5,648
   other register paths                    86  1,611      70     205      0        0   1,972
   rebuilt logic and tie cells              0      0       0   9,020    125  -10,285  -1,140
   total                                2,373  7,256     114  10,098  1,224  -10,285  10,780
   ===================================  =====  =====  ======  ======  =====  =======  ======

The SRAM inputs keep the gain of ``build/h3`` (774 cells against 2,435 in
R06). Scan shift hold grew to 1,034 buffers, against 779 in R06 and 857 in
``build/h3``, and was not traced.

The route stage of R09 also repairs the limits of the ``scan_en`` and
``scan_mode`` trees with both ports free of case analysis, and sets the case
again afterwards. A net under case analysis carries no slew in the flow's
timing, so the flow's repair never saw the ``scan_en`` leaf of section 5,
where setup repair had left an ``INVx1`` driving 20 scan enables at
0.361 ns against 0.32 ns in sign-off (measured on ``build/h3``). R09's
electrical check passes in both modes, with a worst slew of 0.2363 ns at SS.

Timing and the ECO are compared next.

.. table:: Timing and ECO, before and after

   ==========================================  ============  ============  ============
   Figure                                      R06, R07      build/h3      R09, R10
   ==========================================  ============  ============  ============
   flow final report, setup SS (ps)            +44.0         +39.1         +44.4
   flow final report, hold FF (ps)             +14.6         +13.0         +6.5
   sign-off setup SS, hold FF (ps)             +53.9, +14.4  +63.0, +12.6  +54.7, +5.9
   sign-off slew, both modes                   pass          20 pins over  pass
   router violations                           0             0             0
   banned cells replaced by the ECO            3,122         2,594         2,540
   ECO hold buffers added                      6             103           115
   ECO, flow extraction, setup SS / hold FF    +35.5, +7.9   +22.8, +5.9   +31.2, +13.3
   frozen items                                4 of 4        6 of 6        6 of 6
   frozen except                               3 patterns    none          none
   cells_moved                                 1,466         0             0
   cells_resized, nets_rerouted                3,122, 5,423  2,594, 4,639  2,540, 4,699
   ==========================================  ============  ============  ============

The R09 and R10 column comes from R09's final reports, ``eco_counts.txt``
of R10 and the sign-off of each run. R10's sign-off gives +47.6 ps of setup
at SS and +13.0 ps of hold at FF.

The frozen check of the rebuilt ECO reads as follows.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 114 s
           pass logic: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
   figures: cells_added=103 cells_removed=0 cells_resized=2594 cells_moved=0 nets_rerouted=4639

5. Open
=======

Sign-off's slack passes on the rebuilt baseline (42 of 42 items), but its
slew limit does not. One leaf net of the scan_en tree (``net54``, driven
by ``rebuffer54``) reaches 20 scan enables of ``u_trellis`` at 0.361 ns
against 0.32 in both modes, while the flow's own final report shows no
violation. A trial with 20% of slew in hand at global route left it at
0.365 ns, so the margin is not the cause and the trial was not kept. The
driver was an ``INVx3`` after the tree stage and became an ``INVx1`` in the
route stage's setup repair, and the limit repair after it left the net as
it was. Holding the scan_en tree's cells at their size after the tree stage
looked like the fix, and it was not tried. The cause was the case analysis
on the ports, and the repair of section 4 mended it in R09.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 309 s
           fail slew/func/SS: 20 pins over; worst load_slew47002/A 0.3611 ns (at most 0.32)
           fail slew/shift/SS: 20 pins over; worst load_slew47002/A 0.3611 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 309 s
   figures: period_ns=1.25 setup_slack_ns=0.063049 hold_slack_ns=0.012579

The ECO added 103 hold buffers, against 6 in R07: 101 on register paths,
one at an SRAM input and one on a scan link. The ECO's hold repair pads
endpoints whose hold slack is positive but narrow, and the rebuilt baseline
has more of them. Why it has more was not traced, and R10 adds 115. Setup
after the ECO fell from +35.5 to +22.8 ps in the flow's extraction, while
R10 keeps +31.2 ps. Scan shift hold (1,039 cells here, 1,215 in R09) and the
chain order are left as described in section 2. DRC, LVS and the ECO's
timing at sign-off were not run on ``build/h3``. R09 and R10 pass DRC and
LVS, and R10 passes the ECO's timing.
