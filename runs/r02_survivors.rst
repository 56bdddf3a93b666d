.. ----------------------------------------------------------------------------
.. r02_survivors.rst  Choice of the survivor count
.. ----------------------------------------------------------------------------

=================================
R02 Choice of the survivor count
=================================

The same RTL was synthesized with ``SURVIVORS`` at 6, 7 and 10, with the
settings of R01 and four threads each. The count follows the all-pairs
least-cost network (quadratic in the candidates) and the exchange, so it
grows faster than linearly.

.. table:: Synthesis by survivor count

   =========  ========  =========  ===========  ==============  ========
   SURVIVORS  Cells     Registers  Area (um2)   Macro area      Macros
   =========  ========  =========  ===========  ==============  ========
   6          53,512    5,921      21,600       14,775          16
   7          65,252    6,298      24,046       15,838          18
   8          74,974    6,675      26,309       16,902          20
   10         104,326   7,439      31,934       19,029          24
   =========  ========  =========  ===========  ==============  ========

Placement adds taps, port buffers and repair cells to these counts (R05
placed 67,181 instances at 6, taps included). ``SURVIVORS`` = 6 comes
nearest the 50,000 instances of the plan, and was chosen. The macro count
follows as 2 x 6 + 4 = 16. Throughput does not depend on the count, and
the vectors and the reference model were regenerated for 6.
