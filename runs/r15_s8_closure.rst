.. ----------------------------------------------------------------------------
.. r15_s8_closure.rst  Closure of rdoq_s8 to sign-off
.. ----------------------------------------------------------------------------

================================
R15 Closure of rdoq_s8 to sign-off
================================

After the timing gate (R14) the outline of ``rdoq_s8`` was frozen at
473.148 x 119.880 um with its pins, and the level was taken through the whole
flow on the updated kit: clock tree, routing with repair, extraction with the
update's rules and the merged GDS. The violations were burnt down by class
in the four runs below, each on the flow of the commit named, with
``make gds LEVEL=rdoq_s8`` and the project's own checks, and the third also
with the sign-off command.

.. table:: Runs of the closure

   =====  ==================================  ======  =====  =====  ======  =============
   Run    Change                              Setup   Hold   SLVT   VSS IR  Result
   =====  ==================================  ======  =====  =====  ======  =============
   R15a   attempt 1 of R14, whole flow        +52.9   +14.1  27.4%  -       SLVT over
   R15b   density 0.72, harder repair at      +49.5   +13.6  25.9%  -       SLVT over
          placement only
   R15c   slack beyond the routing margin     +35.3   +14.0  20.8%  2.538%  IR over
          given back for leakage
   R15d   no rows beneath the south halos     +21.7   +14.6  17.2%  1.22%   met
   =====  ==================================  ======  =====  =====  ======  =============

Setup is the worst slack of ``core_clk`` at SS with the 5% derate, hold the
worst at FF, both from the flow's final extraction; SLVT is the share of
instances from ``scripts/slvt_share.tcl``. The sign-off command ran on R15a
as far as the slack and macro checks, all passed, and was stopped when the
SLVT share was read. It passed the layout of R15c in every check but one,
from lock, design and bench to equivalence, slack, corners, gate-level
simulation, DRC and mutants, and was stopped in its last timing checks once
the drop was read. R15b was read from the flow's own reports only.

1. SLVT share
=============

On R15a the clock tree and routing stages, with the harder repair of
placement, swapped about 7,000 cells to SLVT to close every endpoint to their
margins: 18.6% at placement, 24.7% after the clock tree and 27.4% after
routing, against the limit of 25%. The harder repair was then kept at
placement, where the usual one had given up, and the layout of R14's third
attempt (density 0.72) was used. R15b still ended at 25.9%: the routing
stage's setup repair from -88.7 ps on global routes resized 33,137 instances,
17,639 of them by Vt. From R15c on, the routing stage gives the slack beyond
its 20 ps margin back for leakage (``repair_timing -recover_power 100``,
``RECOVER_POWER`` in ``flow/level_rdoq_s8.mk``), which left 20.8% with the
setup slack at +35.3 ps.

2. IR drop
==========

The sign-off of R15c failed one item:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2328 s
           fail drop/VSS: 2.538 % (at most 2.5), 17.8 mV at clkbuf_2_2__f_core_clk_tables_west126798 (137.484, 46.98)

The average drop on ``VSS`` was 0.67 mV and on ``VDD`` the worst was 1.04%,
so the miss was local. Every one of the 12 worst instances stood on the rail
at y = 46.98 um, between x = 133 and 144 um, beneath the range tables of
slots 1 and 2. The south halo of those macros ends at 46.98 um, and the core
grid's M5 straps end 0.52 um below it, at 46.463 um, so the rails of the two
rows beneath each macro's halo reach no strap over the macro's width. They
drew their supply along 0.018 um rails from the ends of the table region,
about 120 um away, and the denser placement of R14's third attempt had put
a clock buffer and its neighbours there. At six survivors the same rows
held no such load (1.20%).

In R15d those two rows are left out beneath every macro
(``SOUTH_KEEPOUT_ROWS`` = 2): the floorplan cuts the rows with a halo taller
by 0.54 um in y and blocks placement there, and the grid keeps its straps to
the 2.7 um halo, so the rails of every remaining row have a strap within
5.4 um. ``rdoq``'s floorplan DEF is unchanged byte for byte. On R15d the
sign-off command's drop check passed with 1.22% on ``VSS`` and 1.04% on
``VDD`` (``--only ir``), and SLVT fell to 17.2%. R15d's final DEF is the
one that the release run R16 built from a clean clone, byte for byte, and
R16 signs it off; the recorded figures come from a whole run with
``--record`` on that layout.

3. Input-port hold
==================

Hold on input-port paths keeps its margin from the first routed layout. On
R15c the worst input-port hold slack at FF was +35.9 ps (``ahb_hwdata[22]``),
with ``scan_in[15]`` at +36.3 ps, against +5.9 ps on ``scan_in[15]`` in the
1.0 baseline. On R15d it is +38.9 ps (``ahb_hwdata[21]``), with
``scan_in[15]`` at +39.7 ps, on the flow's extraction at FF.

4. Worst paths
==============

The five worst setup paths of the functional mode at SS are given below, in
ps, from the path report of the sign-off run with ``--record`` on R15d's
layout (``scripts/worst_paths.py`` on ``timing/func/SS/setup.rpt``). Skew is
the launch clock's latency less the capture clock's, net of the
reconvergence pessimism given back.

.. table:: Worst setup paths, func, SS (R15d)

   =============================  ===============================================  =====  ====  ====  ====  ===============
   Start                          End                                              Slack  Data  SRAM  Skew  Costs most
   =============================  ===============================================  =====  ====  ====  ====  ===============
   u_trellis.geometry_context[6]  u_trellis.g_slot[3].u_slot.u_base_table.u_macro  +46.9  1040  0     +75   cells and wires
   u_trellis.geometry_context[6]  u_trellis.g_slot[3].u_slot.u_base_table.u_macro  +55.2  1032  0     +75   cells and wires
   u_trellis.geometry_context[6]  u_trellis.g_slot[3].u_slot.u_base_table.u_macro  +55.7  1031  0     +75   cells and wires
   u_trellis.u_core.nonzero[5]    u_trellis.u_core.acc_dist[171]                   +60.2  1055  0     +59   cells and wires
   u_trellis.u_core.nonzero[6]    u_trellis.u_core.acc_dist[78]                    +61.5  1055  0     +58   cells and wires
   =============================  ===============================================  =====  ====  ====  ====  ===============

The worst three run from the geometry context register to the address of
slot 3's base table, through the context select (AND trees with fanouts of
11 to 19, an AO222 mux), an OR5 reduction and the address adder of full
adders into ``addr_in[4]``: about 20 cells and 1,040 ps. Cells and wires
dominate, and skew adds 75 ps, since the launching register sits on the
survivor branch behind six delay buffers (502 ps) while the west table
column's SRAM clock arrives at 408 ps. The next two run from the non-zero
register of the core into its distortion accumulator, 1,055 ps with 59 ps of skew. What
would be tried next: move the west table SRAMs' clock later by one or two
delay buffers, within the hold margin that their inputs keep (+13.9 ps at FF
on ``wd_in``, so that margin would have to grow first), or compute the
table address from the context one cycle earlier, a change of the RTL at
every level.

The five worst hold paths at FF follow (``timing/func/FF/hold.rpt``). The
worst is the same in the shift mode.

.. table:: Worst hold paths, FF (R15d)

   ==========================================  ================================================  =====  ====  ====  ====  =========================
   Start                                       End                                               Slack  Data  SRAM  Skew  Costs most
   ==========================================  ================================================  =====  ====  ====  ====  =========================
   u_traceback.out_data[54]                    u_traceback.queue_data[20]                        +13.7  39    0     -13   hold time and uncertainty
   u_access.access_data[7]                     u_trellis.g_slot[1].u_slot.u_range_table.u_macro  +13.9  73    0     -1    hold time and uncertainty
   u_trellis.u_eob_costs.g_entry[35].entry[0]  u_trellis.u_eob_costs.g_entry[40].entry[10]       +14.1  41    0     -16   clock skew
   u_trellis.u_exchange.rates[209]             u_trellis.u_exchange.rates[214]                   +14.2  37    0     -8    hold time and uncertainty
   u_trellis.u_eob_costs.g_entry[9].entry[1]   u_trellis.u_eob_costs.g_entry[51].entry[1]        +14.3  41    0     -14   clock skew
   ==========================================  ================================================  =====  ====  ====  ====  =========================

Four of the five end on a scan input ``SI``, fed straight from the previous
flop of the chain by a short wire (37 to 41 ps of data), and are timed in
the functional mode too, since ``SI`` is a data pin. The capture flop sits
on another gated leaf 8 to 16 ps later, and hold time with uncertainty take
the rest. The other ends on a table SRAM's write data, from the access
register that the fabric loads over AHB-Lite. What would be tried next:
stitch each chain so that every hop goes to a flop on the same leaf or an
earlier one, or give the hold repair a margin of 20 ps on stitch
connections only, which costs a delay cell on a few hundred hops.

5. Not run
==========

No ECO was run on ``rdoq_s8``, which has none. The what-if of the kit update
does not apply, since the level is built on it.
