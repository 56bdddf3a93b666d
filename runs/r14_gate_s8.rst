.. ----------------------------------------------------------------------------
.. r14_gate_s8.rst  Timing gate of rdoq_s8 before the outline froze
.. ----------------------------------------------------------------------------

=================================================
R14 Timing gate of rdoq_s8 before the outline froze
=================================================

The first layout of ``rdoq_s8`` (``SURVIVORS`` = 8, 20 SRAMs) was placed and
trial-routed on the updated kit from its first synthesis, with scan flops
swapped in and stitched, clock gates, the 5% derate and the 38 ps setup
uncertainty. ``make gate LEVEL=rdoq_s8`` runs ``scripts/gate_timing.tcl``
on the placed database twice, with placement estimates and after a global
route of the placed cells with ideal clocks. It reports the survivor loop
(every path into a register of the survivor core) and the rate path of each
table column (every path from that slot's two macros). The gate asks for
60 ps at placement and 0 ps after the trial global route.

The die was sized by the floorplan from the first synthesis (74,714 cells,
9,719.5 um2 of cells and 16,902.1 um2 of macros) as a 4:1 core at 48%
utilization: 473.148 x 119.880 um. The pin table ``flow/pin_order_s8.csv``
was derived from ``rdoq``'s by ``scripts/pin_order.py derive``.

1. First placement
==================

Synthesis without the derate left most adders as carry chains of ``FAx1``
that its own estimate passed at +14.6 ps. Placement repair then gave up
at -115 ps, calling the target out of reach, and ended at -82.8 ps with
3,076 endpoints missed. The worst paths by endpoint group were as below.

.. table:: Worst slack at the first placement (ps)

   =================================  =======  ========================================
   Endpoint group                     Slack    What dominates
   =================================  =======  ========================================
   ``u_core.acc_rate``                -82.8    24-bit rate sum as a chain of 17 ``FAx1``
   ``u_writer.final_word``            -64.2    end-of-block cost sum, 12 ``FAx1``
   ``u_core.cost``                    -48.5    threshold compare, carry chain
   ``u_exchange.rates``               -45.5    SRAM 240, rate sum 3 ``FAx1`` levels
   ``u_core.window``                  -43.4    zero-path rates into the selection
   =================================  =======  ========================================

2. Attempts
===========

Three fixes were tried, each from the paths read. The table gives the
gate's figures for each; "worst" is the worst slack of the whole design.

.. table:: Gate figures of each attempt (ps)

   ==============================  ======  =====  ======  =======  =====  ======
   Attempt                         Placement              Trial global route
   ------------------------------  ---------------------  ---------------------
   \                               loop    rate   worst   loop     rate   worst
   ==============================  ======  =====  ======  =======  =====  ======
   first placement                 -82.8   -45.5  -82.8   n/a      n/a    n/a
   1 synthesis derate, repair      +9.4    -12.7  -12.7   -27.5    -6.2   -27.9
   2 compare with both rates       -31.3   -32.2  -73.1   -116.7   -32.8  -116.7
   3 placement density 0.72        +31.2   +10.2  +0.6    -15.0    -12.3  -15.0
   ==============================  ======  =====  ======  =======  =====  ======

Attempt 1 gave synthesis the constraints' 5% derate and the update's wire
capacitance (0.170 fF/um against the LEF's 0.152), so it built faster adders
(76,011 cells). Placement repair was also given more rounds and told to
close the ends within reach. Synthesis alone took the worst slack to
-23.5 ps, the repair settings to -12.7 ps. A synthesis aim 60 ps short of
the period was also tried and gave -68.6 ps with 80,000 cells, so it was
not kept.

Attempt 2 changed the RTL at eight only: each candidate was compared with
both of its possible rates, and the flag of a nonzero level picked the
result after the compare instead of the rate ahead of it. The flag's
fan-out left the path, but the cost and best registers then fed twice as
many compares, the band grew by 800 um2 of cells and the loop lost 41 ps at
placement and 89 ps after global routing. ``rdoq`` at six synthesized to
the same netlist byte for byte. The change was not kept.

Attempt 3 raised the placement density at eight from 0.6 to 0.72. The
layout picture of attempt 1 showed the survivor core overflowing its
64.5 um band and spread under the table columns; at 0.72 it packs closer to
the band. The global route had no overflow.

3. Result
=========

The gate is missed after three attempts, and the item stands in
``signoff/pending`` with the best figures, those of attempt 3: the loop
keeps +31.2 ps at placement and -15.0 ps after the trial global route, and
the rate paths +10.2 ps and -12.3 ps. The outline and pins were then frozen
as sized, since no attempt pointed to a larger die or another arrangement
of the macros, and the layout built on attempt 3 closes with real clocks
(R15): the clock tree clocks 14 of the 16 table macros 2 to 68 ps ahead
of their region's registers, which the gate's ideal clocks do not see, and
the routing stage repairs on global routes.

The worst loop path at placement runs from ``u_core.nonzero[1]`` to
``u_core.acc_rate[16]``. Its stages are given below, with the derate
included, against the 1,212 ps left after the uncertainty. After the trial
global route the worst loop path runs from ``u_core.nonzero[6]`` to
``u_core.eob[3]`` and arrives at 1,184 ps with a setup time of 43 ps.

.. table:: Measured stages of the survivor loop at eight, placement (ps)

   ======================================  =====
   Stage                                   Delay
   ======================================  =====
   Clock to output (``SDFHx4``, SLVT)      51
   Flag fan-out and rate select            104
   Carry-save sum and threshold compare    362
   Selection and its fan-out               458
   Exchange multiplexer                    176
   Arrival                                 1,151
   Setup                                   30
   Slack                                   +31.2
   ======================================  =====

The worst rate path at placement starts at the base table of slot 1 and ends
at ``u_exchange.rates[39]``: SRAM read 240 ps (typical view, 10% derate),
word select 64 ps, rate sum 354 ps, saturation and sign 160 ps, then the two
routing multiplexers of the exchange 326 ps. Cells, not wires, dominate both
paths: no net on them loads its driver with more than 24 fF. What would be tried next
is a shorter selection (a prefix count of the survivors instead of the pick
of the k-th one), and routing the table words by the registered pointer
before the rate sum, so that one multiplexer follows it.
