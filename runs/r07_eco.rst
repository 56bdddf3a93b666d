.. ----------------------------------------------------------------------------
.. r07_eco.rst  Late kit update ECO on the frozen layout
.. ----------------------------------------------------------------------------

============================================
R07 Late kit update ECO on the frozen layout
============================================

The late kit update bans the lowest drive of every inverter, buffer and
clock-gate family and every SLVT gate of three or more inputs, and raises
wire capacitance 12% on M2 to M5 and 8% on M6 and M7.
``scripts/kit_update.py`` derives both from the installed kit. The ECO
(``make eco``, ``flow/eco.tcl``) is a script on the frozen routed database
of R06, whose RTL and flow stay as they are.

Because the Vt plan of R04 kept SLVT gates of three or more inputs out of
the baseline, the only banned cells in the frozen layout were buffers.

.. code-block:: text

   Banned instances replaced per rule
     buffer             3122
     clock_gate            0
     inverter              0
     slvt_3+_inputs        0
     total              3122   22 of them dont_touch port buffers
     remaining             0

   Other instances changed      6 of 67904, budget 2716 (4%), 0 removed
   Macros moved 0, pins moved 0
   Nets routed again 5327

The replacements (``BUFx2`` and ``BUFx4f`` to their next drives) are one
site wider, so 1,466 of them had no free site beside them and were
legalized up to 10.7 um away. Setup repair and ``repair_design`` found
nothing to fix. Hold repair added 6 buffers on endpoints that the router
judged too narrow.

.. table:: Worst slack through the ECO, in ps

   ======================================  ========  =======
   State                                   Setup SS  Hold FF
   ======================================  ========  =======
   baseline sign-off, kit as installed     +53.9     +14.4
   frozen layout, update capacitance       +31.8     +15.4
   banned cells replaced                   +37.7     +12.7
   ECO, flow extraction                    +35.5     +7.9
   ECO, sign-off timing                    +47.0     +7.5
   ======================================  ========  =======

``scripts/eco_check.py`` compares the frozen and ECO layouts by instance
name: no banned instance left, 6 other instances changed against a budget of
2,716, no macro or pin moved. It fails on the frozen layout itself (3,122
banned instances remain) and on a copy with cells shifted, a macro moved
and a pin changed.

``signoff run signoff/rdoq_eco.toml --record`` (commit 8d22310, update's
extraction rules at every corner) judged the ECO layout.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS rdoq_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

Its figures: setup +47.0 ps at SS, hold +7.5 ps at FF, static drop 1.32%,
clock skew 29.6 ps, 3,122 cells resized, 6 added, 1,466 moved and 5,423
nets rerouted, DRC and router clean.

A weakness is listed here. The ``[frozen]`` table excepts the name patterns
of repair cells (``hold*``, ``rebuffer*``, ``load_slew*``), under which
every banned buffer falls, so that the legalized replacements may move.
Those patterns cover about 12,500 cells, far more than the 1,466 moved;
``scripts/eco_check.py`` holds each of the others to its place by exact
name. Hold at FF falls from +14.4 to about +7.5 ps.
