.. ----------------------------------------------------------------------------
.. r23_record.rst  Recorded sign-off of the mended layouts
.. ----------------------------------------------------------------------------

==============================================
R23 Recorded sign-off of the mended layouts
==============================================

R23 runs the sign-off command with ``--record`` on the three layouts of the
mended RTL that R22's release attempt built from a clean clone of commit
4a429f3 (``runs/r22_mend.rst``, section 4), so that a release run can
compare its figures with ``runs/signoff.csv``. Every run read that build
folder with ``-D build=FOLDER`` and wrote its reports to a folder of its
own. ``rdoq_s8`` ran from the working copy, ``rdoq`` and ``rdoq_eco`` from
a clone of the same commits, and the rows that each wrote were taken into
this commit's ``runs/signoff.csv``. No release run was made (section 6).

1. Runs
=======

All times are UTC, on 23 December.

.. table:: Sign-off runs of R23

   =====  ==================================================  ===========  ====  =============================
   Run    Command (``signoff run signoff/LEVEL.toml ...``)    Start        Jobs  End
   =====  ==================================================  ===========  ====  =============================
   a      ``rdoq_s8 --only sdc,constrained,exceptions,        10:36        8     11:02, a timing session
          clocks --record``                                                      killed by the kernel (memory)
   b      ``rdoq --record``                                   10:36        6     12:13, four audit checks
                                                                                 timed out (section 2)
   c      ``rdoq_s8 --record``                                11:45        5     see section 3
   d      ``rdoq --only sdc,constrained,exceptions,clocks     12:53        3     see section 3
          --record``, three-fold time-outs
   e      ``rdoq_eco --record``, three-fold time-outs         14:40        4     see section 3
   =====  ==================================================  ===========  ====  =============================

Run a started beside run b. Its six timing sessions of about 6 GB each and
run b's own held the machine's 47 GB, and at 11:02 the kernel stopped its
session of ``func`` at TT (exit -9), which failed its four checks. A first
``rdoq_eco`` run beside run c was stopped after 40 minutes, before its
timing, to leave the machine to run c; its replacement is run e.

2. Time-out of the constraint audit of rdoq
===========================================

Run b passed 24 checks (lock, placement, size, structure, grid, design,
equiv, crossings, lvs, parasitics, electrical, slack, corners, rtl, power,
macros, coverage, bench, ir, routing, gatesim, drc, mutants, goals). Its
constraint audit, one timing session a mode on one thread, began at 11:12;
the session of ``func`` ended at 12:09, and that of ``shift`` had not ended
when the sign-off's default time-out of an hour stopped it at 12:13, so
``sdc``, ``constrained``, ``exceptions`` and ``clocks`` failed with
"openroad had not finished after 60 minutes". A record run writes the
figures of the checks that passed and drops those of the others: run b
wrote every figure of ``rdoq`` but the audit's four (``timed_endpoints``,
``exceptions``, ``excepted_endpoints``, ``max_delays_ns``). Commit 6eed079
triples every time-out of ``rdoq`` and ``rdoq_eco``, as ``rdoq_s8`` has
done since R16, and run d renewed the audit's four.

In R21 the whole sign-off of ``rdoq`` took 36 minutes; in run b its timing
checks alone took 36 minutes and the audit of ``func`` 57, with run a and
later run c beside it. The slowdown was not measured alone. An own timing
session of ``rdoq``'s final layout in the ``shift`` mode, beside runs c and
d, searched the paths from or to each port one at a time, as an audit
does: 3.3 seconds a port on average with the SDC's exceptions (the first
41 ports) and 2.6 without them (the first 79), 1.8 to 5.0 seconds each;
the router's own timing took 0.06 seconds for all 392 ports. So the
exceptions made that search at most a quarter slower, and what makes the
audit take an hour a mode was not found.

3. Figures
==========

Run c passed 24 checks of ``rdoq_s8``, its eight goals among them, and failed
``sdc``, ``constrained``, ``exceptions`` and ``clocks``: the audit session
of ``func`` ended (after 12:58), and that of ``shift`` (from 13:04) had
passed through the ports once and through 90 of them a second time when
the three-hour time-out stopped it at 16:04. Run d passed the four audit
checks of ``rdoq`` (the audit of ``shift`` from 14:11 to 15:14). Run e was
stopped at 17:05, after lock, placement, size, grid, structure, design and
frozen. ``runs/signoff.csv`` now holds the figures below; ``rdoq_s8`` has
no audit figures there, and ``rdoq_eco`` keeps 1.2's.

.. table:: Recorded figures, 1.2 against R23

   ==========================  ===============  ===============  ===============  ===============
   Figure                      ``rdoq`` 1.2     ``rdoq`` R23     ``rdoq_s8`` 1.2  ``rdoq_s8`` R23
   ==========================  ===============  ===============  ===============  ===============
   setup slack, ps             +54.7            +54.7            +29.5            +29.4
   hold slack, ps              +5.9             +6.6             +13.0            +12.3
   cell area, um2              8,891.3          8,623.9          12,148.9         11,979.7
   power, mW                   123.228          122.991          152.021          151.627
   synthesized cells           54,475           50,916           75,991           73,787
   wire length, um             627,984          602,516          925,559          890,931
   workload cycles             33,135           33,133           33,135           33,133
   32x32 latency, cycles       920              921              920              921
   timed endpoints             27,840           27,992           31,578           not recorded
   exceptions                  26               26               26               not recorded
   excepted endpoints          754              754              754              not recorded
   ==========================  ===============  ===============  ===============  ===============

The goals of ``rdoq_s8`` (cell area at most 12,400.2 um2, power at most
152.553 mW, setup at least 25 ps, hold at least 10 ps among them) passed
8 of 8 in run c.

4. Skew of rdoq_s8
==================

R22's own clock report gave ``core_clk`` a skew of 60.5 ps at SS on
``rdoq_s8`` against the limit of 62.5 ps (40.8 ps in 1.2). A session of
the router's timer on the final database and the flow's extraction lists
the registers behind the earliest and latest clock pins: the earliest are
the nine ``u_writer.decision_addr`` registers of the ring writer
(477.5 to 478.6 ps), on the leaves of one gated branch, and the latest are
``u_trellis.initial_step`` and ``initial_rate`` (536.7 to 538.1 ps) and
``u_access.response`` (536.7 ps), each on the leaf of another gated
branch. The extremes of the skew lie on small branches behind the clock
gates that synthesis infers, which the tree builder balances coarsely
against the free branches; the regions' own spreads are 14.7 to 38.1 ps
outside the traceback region (53.9 ps). No change was made to the tree.

5. Not done
===========

- The record of ``rdoq_eco``: run e was stopped at 17:05 (section 3), and
  ``runs/signoff.csv`` still holds 1.2's figures of ``rdoq_eco``.
- The constraint audit of ``rdoq_s8`` (run c, section 3): its four figures
  are not in ``runs/signoff.csv``. In R22's record run, beside other runs,
  its session of ``func`` had passed through the 387 ports once in 16
  minutes and through 150 of them a second time, with the exceptions, in
  the next 147, so at that pace it would need over six hours, twice the
  time-out that ``signoff/rdoq_s8.toml`` sets; R17 had recorded the audit
  of the layout of 1.1 in 83 and 99 minutes.
- The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
  checkout, which needs every level's figures recorded first. Commit
  9b8e447 runs the sign-off of ``rdoq`` and ``rdoq_eco`` side by side in
  it; with audits of an hour a mode and more, the release would still take
  longer than a session allows.
- The cause of the audit's slowness (section 2).
