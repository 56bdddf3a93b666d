.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst  First synthesis of the full RTL
.. ----------------------------------------------------------------------------

=====================================
R01 First synthesis, SURVIVORS = 8
=====================================

The full RTL was synthesized at the slow corner with LVT, RVT and SLVT
cells, registers kept one to one with the RTL and the functional SDC.
Synthesis's own estimate (ideal clocks, wires by fan-out) is given here
only as a cell count and a first slack.

.. code-block:: text

   cells 74974
   registers 6675
   area 26308.7
   worst slack -421.9

Of the area, 16,902 um2 are the 20 macros, so the logic takes about
9,400 um2 against the plan's estimate of 8,000 um2. 6,675 registers fit
the 8,000 that 16 chains of 500 can hold. The cell count is half as much
again as the 50,000 instances that the block was planned at, which led to
the survivor count study of R02.
