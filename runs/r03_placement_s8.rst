.. ----------------------------------------------------------------------------
.. r03_placement_s8.rst  First placement and trial global route
.. ----------------------------------------------------------------------------

=============================================
R03 First placement and trial global route
=============================================

The first layout at ``SURVIVORS`` = 8 used a core of 471.4 x 118.0 um
(4.00:1) at 48% utilization, 16 scan chains of 170 to 433 flops and
timing-driven placement with repair at the slow corner.

.. table:: Figures of the first layout

   ======================  ==========  ======  =====  ========  =====
   Stage                   WNS (ps)    TNS     SLVT   Overflow  Util.
   ======================  ==========  ======  =====  ========  =====
   placement               +64.4       0       20.5%  n/a       53%
   trial global route      +6.5        0       n/a    0         n/a
   ======================  ==========  ======  =====  ========  =====

At placement the worst paths ran from a slot's base-table macro to the
rate exchange (SRAM read 240 ps with the 10% derate of a typical-only
view, word select 70, rate adder 420, fan-out 90, exchange 265), worst for
the outer columns. At global route the survivor loop bound: the relative
cost and compare ended in a ripple of about 20 full adders (770 ps).

Three settings came from these runs. Free Vt swaps in placement repair left
36% SLVT, so the Vt of synthesis is held through the first repair and a
second repair swaps Vt only on paths that still miss. Without a 60 ps
setup margin the loop went from +38 ps at placement to -37 ps at global
route. The macro halos were made hard blockages after cells left in the
channels moved up to 28 um in legalization and cost 100 ps.
