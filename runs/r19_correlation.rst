.. ----------------------------------------------------------------------------
.. r19_correlation.rst  Stage-to-stage timing correlation of rdoq_s8
.. ----------------------------------------------------------------------------

==============================================
R19 Stage-to-stage timing correlation, rdoq_s8
==============================================

The layout of ``rdoq_s8`` in release 1.1.2 closed late and at a cost. The
survivor loop read +31.2 ps at placement and -15.0 ps after the trial global
route (R14), the routing stage's repair started from -88.7 ps (R15b), and
the flow's final timing read +21.7 ps where the sign-off read +46.9 ps. This
record follows the same 100 worst setup endpoints of ``core_clk`` (func, SS)
through the stages of that layout, finds the cause of each gap, and gives
the table again on the layout of release 1.2 (R20).

1. Method
=========

``make correlation LEVEL=rdoq_s8`` takes the 100 worst setup endpoints of a
sign-off run (``timing/func/SS/sta.tsv``, fabric registers left out) and
times each stage's database on that stage's own estimate with
``scripts/stage_timing.tcl``, one corner (SS) a session:

- placement: the placed database, ideal clocks, placement estimates;
- tree: the clock tree database, propagated clocks, placement estimates;
- groute: the clock tree database after a trial global route, as the
  routing stage's repair finds it;
- routed: the routed database after a fresh global route, so that the
  estimate and the extraction are compared on one netlist;
- final: the final database on the flow's final parasitics;
- signoff: the sign-off command's own slack of each endpoint.

Each endpoint counts in one group: table addresses end on a table SRAM,
table rate paths start at one, the survivor loop ends in the survivor core
or the rate exchange, and others are the rest. ``scripts/correlation.py``
gives the worst slack of each group at each stage, the worst of each group
over the design's 5,000 worst ends, and every gap over 10 ps between one
stage and the next. It fails on a report line it cannot read and on a
missing endpoint, as its case in ``tests/cases/correlation`` shows:

.. code-block:: text

   correlation: FAIL, cannot compare: tests/cases/correlation/short_line.tsv: unparsed line: u_a/D	loop	12.5

2. Release 1.1.2 (R18)
======================

The 100 endpoints hold 67 of the survivor loop, 15 table addresses and 18
others (the distortion and zero-path registers). The worst slack of each
group at each stage, in ps, is given below.

.. table:: Worst slack of the 100 endpoints by group and stage, R18 (ps)

   ================  ====  =========  =====  ======  ======  =====  =======
   Group             Ends  Placement  Tree   Groute  Routed  Final  Signoff
   ================  ====  =========  =====  ======  ======  =====  =======
   survivor loop     67    +60.3      +70.5  +11.3   +30.4   +40.2  +60.2
   table addresses   15    +74.1      +35.6  -26.5   +31.0   +21.7  +46.9
   others            18    +65.6      +87.0  +23.8   +36.5   +55.3  +65.8
   ================  ====  =========  =====  ======  ======  =====  =======

Over the design's 5,000 worst ends the groups read as follows.

.. table:: Worst slack of each group over the worst ends, R18 (ps)

   ================  =========  =====  ======  ======  =====
   Group             Placement  Tree   Groute  Routed  Final
   ================  =========  =====  ======  ======  =====
   survivor loop     +48.4      +70.5  -4.7    +30.4   +40.2
   table rate paths  +35.1      +85.2  +53.1   +53.7   +67.2
   table addresses   +74.1      +33.3  -60.8   +27.5   +21.7
   others            +36.3      +34.6  +2.7    +36.5   +53.6
   ================  =========  =====  ======  ======  =====

3. Causes
=========

Final against sign-off (+10 to +25 ps). The flow's final stage extracted the
routes with the router's own extraction and the kit update's rules. On the
routed layout it reads 8.3% more capacitance in total than the sign-off
extraction with the same rules (median per net 1.10, 5th to 95th percentile
1.03 to 1.21), and 1.8% less resistance. It keeps 33% of the capacitance as
coupling, the sign-off extraction 57%. Read into the flow's own timing
session, the sign-off's parasitics give +46.1 ps for the worst endpoint, and
every group within 1 ps of the sign-off. The rest is the sign-off's copy of
the sequential Liberty, whose clock gates have no condition on their clock
arc. The extraction alone made the gap.

Tree against the trial global route (-59 to -63 ps). Two causes add up here.
The global-route estimate takes the kit update's layer values, which read
8.3% more capacitance than the sign-off extraction on the routed layout
(1.1% less resistance). On the routed database of R18 the estimate gives
+27.5 ps for the worst end against the sign-off's +46.9 ps. With the layers'
capacitance at 0.923 of the kit's values it gives +46.0 ps. The placement
estimate is the other cause. On the final database of R18 it reads 8.5%
less capacitance and resistance than the extraction in total, and much less on nets that detour or climb to
thin layers (5th percentile 0.72 of the capacitance and 0.55 of the
resistance), so the clock tree stage repairs against wires that are too
fast. Its 40 ps margin is what covers that.

Placement against tree (-38.5 ps for table addresses, +21 ps for others).
The clocks turn from ideal to propagated. The table SRAMs of the west column
are clocked at about 408 ps while the geometry context registers of the
survivor branch are clocked behind six delay buffers at about 500 ps (R15),
so each address path loses their difference. The others gain from the tree
stage's own repair, and the loop by 10.2 ps.

Trial global route against routed (+13 to +58 ps), and routed against final.
These gaps hold the routing stage's repair and its leakage recovery, which
change the netlist. They are no estimate gap.

Neither the clock uncertainty nor a derate was set twice or left out, since
every stage and the sign-off read one SDC (``constraints/rdoq_func.sdc``)
with its 38 ps of uncertainty, its 5% derate on cells and wires and its 10%
derate on the SRAMs.

4. Fixes
========

The fixes are settings of ``rdoq_s8`` (``flow/level_rdoq_s8.mk``) and
stages that only a level with those settings runs. ``rdoq`` and
``rdoq_eco`` rebuild to the same DEFs byte for byte (R20).

- ``WIRE_CAP_SCALE = 0.923``: ``flow/libraries.tcl`` scales the layers'
  capacitance of M2 to M7 for global-route estimates to what the sign-off
  extraction reads. The average wire of the placement estimate keeps the
  kit's values.
- The final stage of a level with a recovery stage times the sign-off
  extraction of the routes (OpenROAD's, as in the hand-off views), which the
  swaps of threshold voltage leave as they are. The router's own extraction
  is no longer used for timing at ``rdoq_s8``.
- The routing stage repairs to 35 ps (``ROUTE_SETUP_MARGIN``), and a
  recovery stage gives back the slack above 30 ps on the sign-off extraction
  (``runs/r20_recovery.rst``).

The placement estimate was left as it is. It feeds the placement and clock
tree repairs, whose margins of 60 and 40 ps cover its optimism, and a
calibration of it was not tried in this release.
The fix that would also serve ``rdoq`` is the final stage's timing on the
sign-off extraction, which moves no cell. It is noted for a later release of
``rdoq``, whose flow stays as released.

5. Timing gate
==============

``make gate LEVEL=rdoq_s8`` ran again on the placed database of R20 with the
corrected estimates. The survivor loop reads +58.7 ps on placement estimates
against the gate's 60 ps, and the rate paths of slots 0, 2 and 3 read +44.4,
+38.4 and +57.2 ps. After the trial global route every group meets, the worst
at +30.5 ps (the loop), against -15.0 ps in R14.

.. code-block:: text

   loop       survivor loop                    58.7       60.0  missed
   rate_2     rate path of slot 2              38.4       60.0  missed
   GATE MISSED: 4 groups under 60.0 ps
   loop       survivor loop                    30.5        0.0  met
   all        worst of the design              30.5
   GATE MET

The gate stays missed at placement, by 1.3 ps on the loop and 21.6 ps on the
rate path of slot 2, and the row ``rdoq_s8_timing_gate`` of
``signoff/pending`` is renewed with these figures.

6. Release 1.2 (R20)
====================

The table was made again by ``make correlation LEVEL=rdoq_s8`` on the layout
of R20b and its sign-off run with ``--record``. Its 100 endpoints hold 74 of
the survivor loop, two table rate paths, one table address and 23 others.
The column "extracted" is the routed database on the sign-off extraction,
as the recovery stage starts from it, and "final" is after the recovery.

.. table:: Worst slack of the 100 endpoints by group and stage, R20b (ps)

   ================  ====  =========  ======  ======  ======  =========  =====  =======
   Group             Ends  Placement  Tree    Groute  Routed  Extracted  Final  Signoff
   ================  ====  =========  ======  ======  ======  =========  =====  =======
   survivor loop     74    +58.9      +76.3   +37.0   +55.3   +83.7      +29.6  +29.6
   table rate paths  2     +82.6      +106.7  +68.5   +118.3  +116.6     +30.7  +31.0
   table addresses   1     +167.8     +69.6   +8.9    +73.9   +97.2      +32.1  +32.1
   others            23    +62.2      +88.9   +39.1   +62.8   +87.6      +29.6  +29.5
   ================  ====  =========  ======  ======  ======  =========  =====  =======

Over the design's 5,000 worst ends the groups read as follows.

.. table:: Worst slack of each group over the worst ends, R20b (ps)

   ================  =========  =====  ======  ======  =========  =====
   Group             Placement  Tree   Groute  Routed  Extracted  Final
   ================  =========  =====  ======  ======  =========  =====
   survivor loop     +50.6      +74.2  +33.0   +55.3   +78.3      +29.6
   table rate paths  +38.4      +91.7  +102.1  +100.8  +97.9      +30.7
   table addresses   +96.5      +21.6  -29.4   +54.2   +88.7      +32.1
   others            +55.1      +59.9  +16.5   +49.7   +78.7      +29.6
   ================  =========  =====  ======  ======  =========  =====

The flow's final timing now agrees with the sign-off within 0.3 ps in every
group, against 10 to 25 ps in R18, and the worst of the design within
0.1 ps (+29.6 against +29.5 ps). The trial global route of the tree's
database reads 38 to 61 ps below the tree stage, against 59 to 63 ps in
R18.

Three gaps stay over 10 ps, and none is closed in this release.

- Placement to tree (+17 to +27 ps, and -98 ps for the one table address).
  The clocks turn from ideal to propagated and the tree stage repairs. The
  address path starts at the geometry context registers, clocked on the
  survivor branch behind its delay buffers, and ends on a table SRAM clocked
  earlier.
- Tree to trial global route (-38 to -61 ps). The placement estimate reads
  8.5% less wire than the extraction (R18), and the global route also reads
  worse than the extraction, as the next item shows.
- Routed on global routes against the same database extracted (+23 to
  +28 ps by group, +29 ps for the worst of the design). After the
  capacitance scale the global-route estimate of R20b's routed database
  reads the same capacitance and resistance as the extraction in total
  (ratios 1.000 and 1.002), but each net differs: the 5th to 95th
  percentile of the per-net ratio spans 0.84 to 1.31 for the capacitance
  and 0.77 to 1.39 for the resistance. The routing repair raises the ends
  that the estimate reads worst to its margin, and with errors of that size
  most of those ends are ones that it reads too slow. On the table address
  path of slot 3 the estimate puts 18.3 ps more on the data, a little on
  each of 21 stages through larger slews, and 1.7 ps more on the clocks'
  difference. The recovery stage gives this slack back on the sign-off
  extraction, so it costs leakage only until then.

``signoff/pending`` keeps the gate row with the figures of section 5, and
the stage targets of 10 ps between stages are not met by these three gaps.
