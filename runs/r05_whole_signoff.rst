.. ----------------------------------------------------------------------------
.. r05_whole_signoff.rst  First and second whole sign-off runs
.. ----------------------------------------------------------------------------

=======================================
R05 First and second whole sign-off
=======================================

The first whole ``signoff run`` (default build, SURVIVORS = 6, the Vt plan
of R04) passed 24 checks and failed five. Each failure, its cause and the
fix that followed are listed below.

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
         fail unlisted/func: 387 crossings with no [[crossing]] entry:
         core_rst_n (asynchronous) to u_ahb.write_threshold (fab_clk), ...
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst
         u_writer.u_final_gate.u_icg_survivor/SE 0.327 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.0247 % (at most 2.5), 21.2 mV at
         u_trellis.g_slot[2].u_slot.u_range_table.u_macro
   FAIL  gatesim      0 of 22 items passed
         fails from ones: BENCH FAIL, after: [cycle 1] ERROR: output beat
         beyond the 0 expected beats
   ERROR record       runs/signoff.csv has no row for rdoq

* Crossings. Synthesis had folded the scan_mode bypass of each reset
  synchronizer into the logic the reset drives, as OA222 gates whose own
  function still depends on the raw reset with scan_mode held at 0. The
  bypass is now an AO22 instance in each wrapper, so the held scan_mode
  cuts the raw reset off at one cell (RTL commit "Reset and CORE_UP test
  bypass as a cell of its own").
* Electrical. Timing repair moved cells and stretched leaves of the
  scan_en tree up to 95 um. The clock tree and route stages run
  repair_design again after timing repair.
* Static drop. The M7 straps stood 21.6 um apart over SRAM columns 16.7 um
  wide. They are now 10.8 um apart, with M6 at 5.4 um over the SRAMs.
* Gate-level runs. From an all-ones start lvl_valid is high before the
  synchronized reset asserts, and the bench judged output from cycle 1. The
  bench now judges output only after the first reset has reached the core.

.. table:: Figures of the two whole runs

   ==========================  ===========  ===========
   Figure                      First run    Second run
   ==========================  ===========  ===========
   checks passed               24           28
   setup slack, func SS (ps)   +66.4        +53.9
   hold slack, func FF (ps)    +11.9        +14.4
   static drop, VSS            3.02%        1.29%
   clock skew (ps)             36.2         28.1
   power (mW)                  124.0        123.4
   DRC / router violations     0 / 0        0 / 0
   verdict                     FAIL         OPEN
   ==========================  ===========  ===========

The second run's only open item was ``record``, since ``runs/signoff.csv``
had no row yet. Hold at FF keeps 14 ps. LVS treats the SRAMs as black
boxes, since the kit has no SRAM layout, and the kit's DRC deck reports
about 71,000 markers of the kinds that stock blocks also show, which the
sign-off command does not count.
