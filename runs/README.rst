.. ----------------------------------------------------------------------------
.. README.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table. Slack is
the worst of ``core_clk`` at the slow corner (SS) with 5% derate and the
38 ps uncertainty, in ps. Area is the cell area without macros, in um2.

.. table:: Runs of the flow

   ====  ==========================  =========  ======  ========  =======  ========  ===  ======  =======================
   Run   Change                      Stage      WNS     TNS       Hold     Overflow  DRC  Area    Record
   ====  ==========================  =========  ======  ========  =======  ========  ===  ======  =======================
   R01   first synthesis, S = 8      synthesis  -422    -429373   n/a      n/a       n/a  9,407   r01_first_synthesis.rst
   R02   SURVIVORS 6, 7, 10          synthesis  -265     n/a      n/a      n/a       n/a  6,825   r02_survivors.rst
   R03   placement, S = 8            placement  +64.4    0        n/a      n/a       n/a  n/a     r03_placement_s8.rst
   R04   trial global route, S = 8   groute     +6.5     0        n/a      0         n/a  n/a     r03_placement_s8.rst
   ====  ==========================  =========  ======  ========  =======  ========  ===  ======  =======================
