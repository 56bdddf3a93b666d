.. ----------------------------------------------------------------------------
.. r04_whatif.rst  Late kit update what-if and the Vt plan
.. ----------------------------------------------------------------------------

=================================================
R04 Late kit update what-if and the Vt plan
=================================================

Every layout is also timed with the late kit update applied: banned cells
swapped for their nearest legal cells (the next drive of the family, or the
LVT twin of an SLVT gate of three or more inputs) and wire capacitance 12%
higher on M2 to M5 and 8% higher on M6 and M7. The lists are derived from
the installed kit by ``scripts/kit_update.py``. It bans 134 cells: 8
inverters, 12 buffers, 8 clock gates and 106 SLVT gates of three or more
inputs.

With SLVT gates of three or more inputs allowed in the baseline
(``SURVIVORS`` = 6), the update cost 195 ps at placement and 143 ps after
routing. The survivor loop lost 165 ps after routing, 146 of it in cells:
ripple chains of ``FAx1`` in the accumulated-rate and distortion adders and
the selection's ``AO21x1``, ``AO221x1`` and ``MAJx2``, each about 10 ps
slower in LVT. 883 endpoints failed, and the cells on the failing paths
alone (3,760) exceeded the ECO's budget of 4% of the instances (2,590).

The Vt plan was therefore changed before the outline froze: SLVT gates of
three or more inputs are kept out of synthesis and of every repair
(``scripts/vt_plan.py`` writes the list from the kit).

.. table:: Placement and route before and after the Vt plan change

   ===========================  =================  ================
   Figure                       wide SLVT allowed  wide SLVT barred
   ===========================  =================  ================
   synthesis cells              53,695             55,153
   placement WNS built          +74.0              +69.6
   placement WNS what-if        -120.9             +57.4
   SLVT share at placement      7.6%               4.2%
   route WNS built (extracted)  +48.0              +65.6
   route WNS what-if            -94.6              +51.2
   failing what-if endpoints    883                0
   ===========================  =================  ================

The loss left is almost all capacitance, about 12 to 22 ps on the worst
paths and up to 50 ps at one endpoint, which the baseline's margin
covers. Two synthesis variants were judged at placement and not adopted:
rebuilding hand-written adders gained 9.6 ps (within run-to-run noise),
and a 5% layout derate gained 18.9 ps at placement but nothing after
routing. The route figures come from a trial copy of the working tree,
not from a committed flow.
