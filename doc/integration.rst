.. ----------------------------------------------------------------------------
.. integration.rst  Chip integration of the rdoq block
.. ----------------------------------------------------------------------------

==============================
Dazaifu-RDOQ chip integration
==============================

1. Block
========

Dazaifu-RDOQ (``rdoq``) is delivered as one hardened ASAP7 block with 16 SRAM
macros inside, one supply pair and two asynchronous clocks. Two databases are
handed off. The baseline is the signed-off layout of run R09
(``runs/r09_closure.rst``). The ECO is the late kit update's ECO on that frozen
layout, run R10 (``runs/r10_eco.rst``), extracted with the update's
capacitance. Both have the same outline, pins and abstract (section 10).
Every figure below names the run it comes from. The ports, their protocols
and the registers are given in ``doc/interface.rst``, and the function in
``doc/spec.rst``. The derivative ``rdoq_s8``, with eight survivors and 20
SRAMs on the updated kit, is a third database with the same ports and is
described in section 13.


2. Outline and abutment
=======================

The outline is given below (R09, unchanged by the ECO).

=====================  ======================================================
Item                   Value
=====================  ======================================================
Die                    428.382 x 108.810 um (46,612 um2), origin at (0, 0)
Core                   426.222 x 106.650 um, 1.08 um inside every die edge
Rows                   0.270 um high, on the kit's 0.054 um site
=====================  ======================================================

Signal pins lie on the north, south and west edges and touch the die edge.
The east edge holds no pin, and a neighbour can abut it. The 1.08 um margin
between core and die holds no cell. The abstract obstructs M1 to M9 over the
whole outline, so the top must route no signal and place no cell over the
block, and signals reach the block only at its pins.


3. Power
========

The block has one domain, ``VDD`` and ``VSS``, at the kit's 0.7 V. Its grid
(``flow/pdn.tcl``) is listed below, from the rails up.

=====  ==========  ==========  =======  ====================================
Layer  Direction   Width (um)  Pitch    Use
=====  ==========  ==========  =======  ====================================
M1/M2  horizontal  0.018       0.27 um  cell rails, one per row
M5     vertical    0.120       5.4 um   straps, 2.7 um over the SRAMs
M6     horizontal  0.288       10.8 um  straps, 5.4 um over the SRAMs
M7     vertical    0.544       10.8 um  straps
M8     horizontal  1.600       10.8 um  mesh
M9     vertical    1.600       10.8 um  mesh and supply pins
=====  ==========  ==========  =======  ====================================

Each pitch is that of one net, and ``VDD`` and ``VSS`` alternate at half of
it. M8 and M9 are reserved for power. The supply pins are the M9 straps, 39
of ``VDD`` and 39 of ``VSS``, each 1.6 um wide and running from y = 1.071 to
107.739 um. The ``VDD`` straps are centred at x = 422.280 - 10.8k um and the
``VSS`` straps at x = 416.880 - 10.8k um (k = 0 to 38). The top must connect
both rails to every strap from above, through V9 to the Pad layer, since the
block's M8 is obstructed. The top's own M9 straps, if any, must lie
on these tracks.


4. Pins
=======

The signal pins of both databases are listed by edge in the generated table
below. Its columns give the order along the edge, the pin name, the layer, the
offset of the pin's centre from the start of the edge (the west end of the
north and south edges, the south end of the west edge), the pitch to the next
pin on the same layer, and the pin's width along the edge and depth into the
die. Pins are on M5 and M7 on the north and south edges and on M4 and M6 on
the west edge.

.. include:: pin_order.rst


5. Clocks
=========

5.1 Clocks and modes
--------------------

The clocks are listed below. ``core_clk`` and ``fab_clk`` are asynchronous
to each other and cross only through two-flop synchronizers
(``doc/interface.rst``, section 7), so the top must declare them as
asynchronous groups. In scan shift the tester drives both at 100 MHz.

==========  ======  ============  ============  =================  ===========
Clock       Pin     Func period   Shift period  Setup / hold       Registers
                                                uncertainty, func
==========  ======  ============  ============  =================  ===========
core_clk    M4      1.250 ns      10 ns         38 / 8 ps          5,851
fab_clk     M4      2.500 ns      10 ns         75 / 8 ps          183
==========  ======  ============  ============  =================  ===========

In shift both clocks take 75 / 8 ps. The register counts are those of the
clock report on R09. Both clock pins are on the west edge, and each clock has
its own tree inside the block.

5.2 Insertion delay
-------------------

The block's clock arrival at its registers is given below, measured by the
clock report on the final layout (R09, ``clock_slow.txt`` and
``clock_fast.txt``), late arrival with the 5% derate. The SRAM clock pins
are not registers of the tree and are listed apart.

==========  ======  ===============  ======  =========  =============
Clock       Corner  Least / most     Mean    Skew       SRAM clock
==========  ======  ===============  ======  =========  =============
core_clk    SS      412.1 / 454.7    427.9   42.7 ps    366.2..471.8
core_clk    FF      254.2 / 278.5    268.1   24.4 ps    224.0..284.5
fab_clk     SS      135.3 / 139.9    138.6   4.6 ps     none
fab_clk     FF      76.8 / 81.3      80.1    4.5 ps     none
==========  ======  ===============  ======  =========  =============

The Liberty views carry the same tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin, over every clock pin inside
(SRAMs and clock gates included). Their rise values at a 20 ps clock
transition are given below, in ps, from the views of R09 and R10.

==========  ======  ================  ================
Clock       Corner  Baseline          ECO
==========  ======  ================  ================
core_clk    slow    339.4 .. 446.9    350.0 .. 456.8
core_clk    fast    213.8 .. 274.3    220.4 .. 281.1
fab_clk     slow    103.1 .. 111.4    105.0 .. 113.6
fab_clk     fast    63.8 .. 70.5      64.9 .. 71.7
==========  ======  ================  ================

The port budgets of section 7 count from the mean arrival at the registers,
taken midway between early and late, with the specification's driver on the
clock pin. The views step writes it beside each Liberty view
(``rdoq_slow_arrival.txt``, ``rdoq_fast_arrival.txt``), as listed below in
ps.

==========  ==============  ==============
Clock       Baseline SS/FF  ECO SS/FF
==========  ==============  ==============
core_clk    400.9 / 254.6   411.2 / 261.4
fab_clk     128.7 / 74.9    132.0 / 76.6
==========  ==============  ==============

The top must deliver each clock to the block's pin so early that the mean
arrival above lines up with the clock of the top's registers on the same
interface.


6. Resets
=========

Each domain has its own asynchronous, active-low reset, ``core_rst_n`` and
``fab_rst_n``, on the west edge. Either may be asserted alone or with the
other, at any time, and each is synchronized inside. The sequence, what every
port does while its domain is in reset, and the first access after each
reset ends are given in ``doc/interface.rst``, section 8. Inside the block
each raw reset is bounded to 1.25 ns from its pin to the catch flops and has
no removal check, because its release is synchronized.


7. Port timing
==============

7.1 Budgets
-----------

The specification's budgets are given below, as the outside delay that the
top may use at each end of a port, relative to the mean register clock
arrival of section 5.2. The scan ports keep half a core period in function.

===========  ========  =============  ===============  ===============
Interface    Clock     Period         Input min / max  Output min / max
===========  ========  =============  ===============  ===============
``coef_*``   core_clk  1.25 ns        0 / 560 ps       0 / 560 ps
``lvl_*``    core_clk  1.25 ns        0 / 500 ps       0 / 500 ps
``ahb_*``    fab_clk   2.5 ns         0 / 1,250 ps     0 / 1,250 ps
``scan_*``   chain's   1.25 ns        0 / 625 ps       0 / 625 ps
every port   both      10 ns (shift)  0 / 4,000 ps     0 / 4,000 ps
===========  ========  =============  ===============  ===============

Every port, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and carries
5 fF. ``scan_en`` and ``scan_mode`` are held at 0 in function and have no
arc. ``ahb_htrans[0]`` is not read and has no arc.

7.2 Liberty arcs
----------------

The Liberty views ``rdoq_slow.lib`` (SS, 0.63 V, 100 C) and ``rdoq_fast.lib``
(FF, 0.77 V, 0 C) give a ``setup_rising`` and a ``hold_rising`` arc on every input and a
``rising_edge`` arc pair on every output, all related to the clock pin of the
port's domain. Of the output pair, the group with an ``sdf_cond`` holds the
early (least) clock-to-output and the other the late. The arcs count from
the clock edge at the block's pin and hold the block's 5% derates, but no
clock uncertainty. Each was written in a session of its own with only its
corner loaded, from the functional constraints without ``set_driving_cell``.

A budget maps to the arcs as follows, with period T, uncertainties u_setup
and u_hold, mean arrival L at the same corner, and the budget's least and
greatest outside delay B_min and B_max. The arcs are read at the transition
that ``BUFx4_ASAP7_75t_R`` gives at the ports and at a 5 fF load.

* Input setup: setup arc <= T - u_setup - B_max - L
* Input hold: hold arc <= L + B_min - u_hold
* Output, late: clock-to-output <= T - u_setup - B_max + L
* Output, early: clock-to-output >= L - B_min + u_hold

The least margins of both databases over both corners, from the view check
of section 11 on the views of R09 and R10, are given below in ps.

===========  =========  =====================  ==================
Interface    Direction  Setup or late output   Hold or early
                        (baseline / ECO)       output (baseline /
                                               ECO)
===========  =========  =====================  ==================
``coef_*``   input      +204.3 / +191.9        +57.1 / +57.8
``coef_*``   output     +270.9 / +251.4        +97.3 / +100.9
``lvl_*``    input      +211.1 / +225.0        +76.5 / +73.2
``lvl_*``    output     +212.8 / +186.2        +48.5 / +59.0
``ahb_*``    input      +421.1 / +397.7        +43.7 / +40.3
``ahb_*``    output     +628.7 / +628.5        +99.7 / +100.1
===========  =========  =====================  ==================


8. Test
=======

Every flop is a scan flop except those of the synchronizers and the reset
catch stages. The 16 chains are listed below (``doc/spec.rst``,
section 11.1, and the shift simulation of R09).

========  ====================  ======  ==============  =====
Chains    Ports                 Clock   Flops a chain   Flops
========  ====================  ======  ==============  =====
0 to 14   ``scan_in[14:0]``,    core    389 or 390      5,843
          ``scan_out[14:0]``
15        ``scan_in[15]``,      fabric  171             171
          ``scan_out[15]``
========  ====================  ======  ==============  =====

Shift runs at 100 MHz on both clock pins with ``scan_mode`` and ``scan_en``
at 1. ``scan_mode`` also bypasses the reset synchronizers, so the raw resets
reach the registers directly in test. ``scan_en`` at 1 holds the clock gates
open. Both are 0 in function. The chains were flushed in simulation on the
final netlist of R09, with no miss.


9. Power and SRAMs
==================

9.1 Power and drop
------------------

The figures below come from the sign-off runs R09 and R10 on the bench's
sustained workload at the typical corner. The worst rail is ``VSS`` in both.

=============================  ===========  ===========
Figure                         Baseline     ECO
=============================  ===========  ===========
Power at the workload          123.2 mW     123.6 mW
of it, SRAMs                   108.7 mW     108.7 mW
Static drop, worst rail        1.20%        1.20%
=============================  ===========  ===========

The specification gives the block 2.5% of static drop on each rail. The
block takes the figure above with its M9 straps held at the supply, and the
drops of the levels add, so the top's own drop up to those straps must stay
within what the chip's budget leaves after the block's share.

9.2 SRAM views
--------------

The drop and the power assume each SRAM's power per instance as listed below
(``signoff/rdoq.limits.toml``).

==================  =====  =========
Macro               Count  Power
==================  =====  =========
fakeram_256x128     2      6 mW
fakeram_256x64      6      4 mW
fakeram7_128x64     6      3 mW
fakeram7_256x256    2      9 mW
==================  =====  =========

The SRAMs have a typical-only timing view, which every corner reads with a
10% derate, and LVS takes them as black boxes, since the kit ships no SRAM
layout. The block's timing through them and its LVS are therefore
estimates, and the top must run LVS with the same black boxes.


10. Baseline and ECO
====================

The two databases differ as listed below, from the ECO's counts and the
sign-off of each run. The baseline was padded beside every banned cell, so
the ECO replaces each one in place.

=================================  ========================  ========================
Item                               Baseline (R09)            ECO (R10)
=================================  ========================  ========================
Banned cells of the kit update     2,540 buffers             none, 2,540 resized
Other cells changed                none                      115 hold buffers added
Cells moved                        none                      none
Nets routed again                  none                      4,869
Extraction                         kit as installed          update's capacitance
Setup at SS, hold at FF            +54.7 ps, +5.9 ps         +47.6 ps, +13.0 ps
Outline, pins, macros, abstract    as section 2              identical
=================================  ========================  ========================

The ECO's budget is 2,610 changed cells, 4% of the baseline's 65,255. The
ECO counts 4,869 nets routed again and the sign-off's frozen check 4,699.
That check found no change of logic, placement, clock tree, pins, pin order
or outline, with no exception. The ECO's LEF is byte for byte the
baseline's. Its netlist, GDS, SPEF and Liberty differ, so a top that takes
the ECO must take all four together.

The ECO's targets are judged as listed below. The goals in the ECO's
sign-off configuration bound the figures of the frozen check, and
``make eco-check`` counts what those figures cannot tell apart.

==================================  ================================  ==============
Target                              Judged by                         Bound
==================================  ================================  ==============
No banned instance left             ``make eco-check``                0
Banned instances swapped in place   ``make eco-check``                2,540
Cells changed beyond the swaps      goal ``cells_changed``            at most 2,610
Cells moved                         goal ``cells_moved``              0
Logic, placement, clock tree        frozen check                      unchanged
Macros, pins, pin order, outline    frozen check                      unchanged
==================================  ================================  ==============

The goal ``cells_changed`` adds the cells added, removed, moved and resized,
and takes off the 2,540 banned instances of the frozen start, since the
figure of resized cells counts their swaps too. The check of
``make eco-check`` holds that count. It fails when a banned instance of the
start is not swapped or a banned instance is left. A banned cell that timing
repair resizes past its listed replacement counts as one swap, since it is
one instance replaced. The check also lists the resizes of cells that were
not banned, which the goal counts. On the frozen figures of R12 (115 cells
added, 2,540 resized, none removed or moved), ``cells_changed`` is 115.
The release run R16 judged them on the ECO's database: ``cells_changed``
115 against at most 2,610, and no cell moved.


11. Views
=========

11.1 Building
-------------

Each database's views are built by a make target, as listed below. Nothing
under ``build/`` is committed.

==========================  ============================  ==============================
Target                      Database                      Views in
==========================  ============================  ==============================
``make handoff``            ``build/rdoq/final``          ``build/rdoq/handoff/``
``make handoff-eco``        ``build/rdoq_eco``            ``build/rdoq_eco/handoff/``
``make check-views``        baseline views                printed
``make check-views-eco``    ECO views                     printed
``make check-views-cases``  ``tests/cases/views``         printed
``make signoff``            both, with the sign-off       ``build/signoff/``
==========================  ============================  ==============================

Each folder holds the views below.

=========================  ====================================================
File                       Content
=========================  ====================================================
``rdoq.gds``               merged layout, SRAMs as black boxes
``rdoq.lef``               abstract, pins and obstructions on M1 to M9
``rdoq.v``                 netlist without supply pins, taps and fill left out
``rdoq_pg.v``              netlist with supply pins and every cell, for LVS
``rdoq_slow.lib``          timing model at SS
``rdoq_fast.lib``          timing model at FF
``rdoq_*_arrival.txt``     mean register clock arrival and port transition
``rdoq_SS.spef``           parasitics, also ``rdoq_TT.spef`` and ``rdoq_FF.spef``
``rdoq_func.sdc``          functional constraints as read on the layout
``rdoq_shift.sdc``         scan shift constraints as read on the layout
=========================  ====================================================

The SPEF is extracted from the DEF with OpenROAD's extraction, the one the
sign-off command uses, once, and copied to the three corners, as the sign-off
does. It equals the sign-off's own extraction on both layouts (105.3 pF
over 68,800 nets in R09, 116.6 pF over 68,915 nets in R10). The kit has one
set of extraction rules, which holds one process corner, so SS, TT and FF
differ only in the cells' Liberty and never in the parasitics. The baseline uses the kit's rules and the ECO the update's
(``build/kit_update/rcx_patterns_update.rules``). The rules hold no via
resistance, so each cut takes the kit's wire setting (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9). The SDC files hold
each port budget against a named reference register whose arrival is nearest
the mean at both corners, so they serve only this layout.

11.2 Checks
-----------

``scripts/check_views.py`` compares each abstract with its DEF (outline, pin
names, layers, shapes and use, and obstructions over every routed layer) and
reads every Liberty arc against the budgets of section 7. A missing view, an
unparsed line and every miss fail it. ``make check-views-cases`` runs it on a
small layout in ``tests/cases/views``, which passes, and on copies with a
moved pin, a setup arc over budget, a missing Liberty view and an unparsed
Liberty line, each of which it must refuse.


12. Known limitations
=====================

The known weaknesses of the views are listed below.

* The Liberty views leave out timing exceptions with ``-through`` or ``-to``,
  which may make an arc tighter than the block's own timing.
* The port margins of section 7.2 take the mean clock arrival without
  derate, while the sign-off times each budget from the late or early arrival
  of its reference register, so they can differ from the sign-off's port
  slack by a few percent of the insertion delay.
* Timing through the SRAMs and LVS of the SRAMs are estimates (section 9.2).
* The baseline keeps +5.9 ps of hold at FF inside the block (R09, from
  ``scan_in[15]`` into the fabric chain) and the ECO +13.0 ps (R10), small
  margins for a top whose flat timing differs from the block's own.


13. Derivative rdoq_s8
======================

13.1 Differences
----------------

``rdoq_s8`` is the same module ``rdoq`` built with eight survivors, the count
that the requirements plan, as its own hardened block. Its ports, port names,
clocks, modes, budgets, throughput and latency are those of ``rdoq``, so a
top can take either. It is built on the late kit update from its first
synthesis, so its one database already has the update's bans and
capacitance, and there is no ECO. The differences are listed below, from
the release run R25 of release 1.3 (``runs/r25_release.rst``); sections
13.3 to 13.5 and 14 give the same layouts.

=================================  ========================  ========================
Item                               ``rdoq`` (R25)            ``rdoq_s8`` (R25)
=================================  ========================  ========================
Survivors, SRAMs                   6, 16                     8, 20
Kit                                as installed, then ECO    updated from the start
Synthesized cells, registers       50,589, 6,075             72,797, 6,833
Placed cells, no taps or fill      64,236                    94,419
Die                                428.382 x 108.810 um      473.148 x 119.880 um
Setup at SS, hold at FF            +86.5 ps, +3.9 ps         +29.6 ps, +12.7 ps
Hold on input ports at FF          +2.5 ps                   +26.4 ps
SLVT share                         17.5%                     3.3%
Extraction                         kit's rules               update's rules
Hand-off views                     ``build/rdoq/handoff/``   ``build/rdoq_s8/handoff/``
=================================  ========================  ========================

The view files keep the names of section 11 (``rdoq.lef``, ``rdoq_slow.lib``
and so on), since the module is ``rdoq`` in both, and lie in the level's own
folder. A top that instantiates both must take them from their folders and
give each its own cell name.

13.2 Outline and pins
---------------------

The die is 473.148 x 119.880 um (56,721 um2) with the core 1.08 um inside
every edge, on the same rows and sites as ``rdoq``. It was sized at the
starting utilization of 48% of its first synthesis and frozen with its pins.
The pins keep the edges, layers and order of ``rdoq``'s table. North and west
pins keep their offsets; south pins lie 44.928 um further east, under the
traceback macros, which stand flush with the longer east end. The table is
``flow/pin_order_s8.csv``, generated from ``flow/pin_order.csv``, and is
given in ``doc/pin_order_s8.rst``.

13.3 Power
----------

The grid is that of section 3 over the larger die. The supply pins are the
M9 straps, 43 of ``VDD`` and 44 of ``VSS``, 1.6 um wide from y = 1.071 to
118.809 um, ``VDD`` centred at x = 465.480 - 10.8k um (k = 0 to 42) and
``VSS`` at x = 470.880 - 10.8k um (k = 0 to 43). The SRAMs add 86 mW by the
specification's power per instance (8 x 4 + 8 x 3 + 2 x 6 + 2 x 9), against
72 mW at six survivors; with the 45.8 mW that their Liberty views give at
the workload, the SRAMs draw 131.8 mW. The figures of the sign-off on the
bench's workload at the typical corner are listed below (R25); the worst
rail is ``VSS``, and ``VDD`` drops 1.04%.

=============================  ===========
Figure                         ``rdoq_s8``
=============================  ===========
Power at the workload          152.53 mW
of it, SRAMs                   131.85 mW
Static drop, worst rail        1.22%
=============================  ===========

13.4 Clocks
-----------

The register clock arrival of ``rdoq_s8`` is given below, from the clock
report on its final layout of run R25 (``runs/r25_release.rst``), late
arrival with the 5% derate. Its SRAM clock pins arrive between 405.9 and
532.8 ps at SS and between 250.2 and 330.8 ps at FF. The mean arrival that
the port budgets count from is 456.2 ps at SS and 289.2 ps at FF for
``core_clk``, and 111.4 and 69.6 ps for ``fab_clk``
(``rdoq_slow_arrival.txt``, ``rdoq_fast_arrival.txt``). The skew of
``core_clk`` keeps 29.1 ps of the 62.5 ps limit at SS.

==========  ======  ===============  ======  =========
Clock       Corner  Least / most     Mean    Skew
==========  ======  ===============  ======  =========
core_clk    SS      473.5 / 506.9    489.1   33.4 ps
core_clk    FF      297.1 / 322.6    308.9   25.5 ps
fab_clk     SS      118.5 / 121.9    120.9   3.4 ps
fab_clk     FF      72.5 / 76.3      75.0    3.8 ps
==========  ======  ===============  ======  =========

13.5 Test
---------

The 6,813 scan flops stand on 16 chains: 15 of ``core_clk`` with 440 or 441
flops each, balanced by count and ordered by place, and one of ``fab_clk``
with 203. Each ``scan_in`` and ``scan_out`` pair serves the same clock as
in ``rdoq``, ``scan_in[15]`` and ``scan_out[15]`` the fabric chain. The shift
simulation passed through every chain of the final netlist in both clocks
and each alone (R25). Hold from every input port at FF, in a session of
the fast corner alone, keeps 26.4 ps (``make port-hold LEVEL=rdoq_s8``,
R25): the routing stage repairs the ``core_clk`` scan inputs to 15 ps
beyond its own hold margin.


14. SLVT registers and clock gates
==================================

The kit update bans every SLVT gate of three or more inputs. The flow reads a
gate as a combinational cell, so the SLVT scan flops and clock gates, which
have four and three inputs, stay in both databases on the updated kit
(specification, section 10). Their counts by master in the final DEFs of the
layouts of run R25 (``rdoq_eco``'s equal to R24's byte for byte), which
``make strict-vt-timing`` also reports, are
listed below. The recovery stage of ``rdoq_s8`` leaves every cell on a clock
net at its voltage, so these cells keep the voltage that the repairs gave
them.

============================  ============  ===========
Master                        ``rdoq_eco``  ``rdoq_s8``
============================  ============  ===========
ICGx5p33DC_ASAP7_75t_SL       6             3
ICGx6p67DC_ASAP7_75t_SL       3             28
ICGx8DC_ASAP7_75t_SL          102           81
SDFHx1_ASAP7_75t_SL           272           218
SDFHx2_ASAP7_75t_SL           156           246
SDFHx3_ASAP7_75t_SL           3             1
SDFHx4_ASAP7_75t_SL           148           288
Clock gates                   111           112
Scan flops                    579           753
============================  ============  ===========

An integrator with the stricter reading, which bans these cells too, knows
its cost from ``make strict-vt-timing``. It swaps each of them for its LVT
twin, of the same footprint and pins, on a loaded copy of a database and
times it before and after, one corner a session. ``STRICT_VT_LAYOUT``,
``STRICT_VT_SLOW_SPEF`` and ``STRICT_VT_FAST_SPEF`` name the database and
its parasitics, by default the level's final database and hand-off SPEF. The
figures are listed below, before and after the swap, for ``rdoq_eco`` on its
database and the hand-off SPEF of the ECO (``make strict-vt-timing
STRICT_VT_LAYOUT=build/rdoq_eco/rdoq_eco.odb`` with
``build/rdoq_eco/handoff/rdoq_SS.spef`` and ``rdoq_FF.spef``) and for
``rdoq_s8`` on its final database and hand-off SPEF (``make strict-vt-timing
LEVEL=rdoq_s8``), both of the layouts of run R25.

==================================  ================  ================
Figure                              ``rdoq_eco``      ``rdoq_s8``
==================================  ================  ================
Cells swapped to LVT                690               865
Worst setup of core_clk at SS       +72.8 / +53.5 ps  +29.6 / +1.1 ps
Worst hold of core_clk at FF        +13.3 / +12.6 ps  +12.7 / +14.3 ps
Block leakage at SS, 100 C          3.386 / 3.216 mW  3.735 / 3.508 mW
==================================  ================  ================

After the swap ``rdoq_s8`` keeps 1.1 ps of setup at SS, under the 25 ps
of its goal, so an integrator with the stricter reading would need the
recovery stage run again with these cells held at LVT; ``rdoq_eco`` keeps
53.5 ps.
The figures come from this target's own sessions and were not compared with
the sign-off's. Leakage at TT was not measured here.
