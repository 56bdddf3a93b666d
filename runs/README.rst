.. ----------------------------------------------------------------------------
.. README.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table, and
``signoff.csv`` holds the figures of the last whole sign-off run. Slack is
the worst of ``core_clk`` at the slow corner (SS) with 5% derate and the
38 ps uncertainty; hold is the worst at the fast corner (FF). Times are in
ps, areas in um2 of cells without macros. A dash is a figure the stage does
not give.

.. table:: Runs of the flow

   ====  ==============================  ===========  ======  ======  =====  ========  ===  =====  ===================
   Run   Change                          Stage        WNS     TNS     Hold   Overflow  DRC  Area   Record
   ====  ==============================  ===========  ======  ======  =====  ========  ===  =====  ===================
   R01   first synthesis, S = 8          synthesis    -422    -429k   -      -         -    9407   r01_first_synthesis
   R02   SURVIVORS 6, 7 and 10           synthesis    -265    -       -      -         -    6825   r02_survivors
   R03   first placement, S = 8          placement    +64.4   0       -      -         -    -      r03_placement_s8
   R03   trial global route, S = 8       groute       +6.5    0       -      0         -    -      r03_placement_s8
   R04   wide SLVT allowed, S = 6        route        +48.0   0       +9.9   0         0    -      r04_whatif
   R04   wide SLVT barred, S = 6         placement    +69.6   0       -      -         -    -      r04_whatif
   R04   wide SLVT barred, S = 6         route        +65.6   0       -      0         0    -      r04_whatif
   R05   first whole sign-off            sign-off     +66.4   0       +11.9  0         0    9024   r05_whole_signoff
   R05   grid and scan_en mended         sign-off     +53.9   0       +14.4  0         0    9087   r05_whole_signoff
   R06   clean rebuild, recorded         sign-off     +53.9   0       +14.4  0         0    9087   r06_final
   R07   late kit update ECO, recorded   sign-off     +47.0   0       +7.5   0         0    9133   r07_eco
   R08   flow causes of added cells      sign-off     +63.0   0       +12.6  0         0    -      r08_added_cells
   R09   closure rebuild, recorded       sign-off     +54.7   0       +5.9   0         0    8891   r09_closure
   R10   ECO on R09, recorded            sign-off     +47.6   0       +13.0  0         0    8939   r10_eco
   R11   release 1.0, baseline           sign-off     +54.7   0       +5.9   0         0    8891   r11_release
   R11   release 1.0, ECO                sign-off     +47.6   0       +13.0  0         0    8939   r11_release
   R12   edges s2 added, baseline        sign-off     +54.7   0       +5.9   0         0    8891   r12_post_release
   R12   edges s2 added, ECO             sign-off     +47.6   0       +13.0  0         0    8939   r12_post_release
   R13   latency run, S = 6              bench        -       -       -      -         -    -      r13_bench_s8
   R13   vectors at S = 8                bench        -       -       -      -         -    -      r13_bench_s8
   R14   S = 8 first placement           placement    -82.8   -14.9k  -      -         -    -      r14_gate_s8
   R14   attempt 1, synthesis derate     groute       -27.9   -       -      0         -    -      r14_gate_s8
   R14   attempt 2, both-rate compare    groute       -116.7  -       -      0         -    -      r14_gate_s8
   R14   attempt 3, density 0.72         placement    +0.6    0       -      -         -    -      r14_gate_s8
   R14   attempt 3, density 0.72         groute       -15.0   -       -      0         -    -      r14_gate_s8
   R15   S = 8 whole flow, SLVT 27.4%    route        +52.9   0       +14.1  0         -    -      r15_s8_closure
   R15   S = 8 recover power, IR 2.54%   sign-off     +35.3   0       +14.0  0         0    -      r15_s8_closure
   R15   S = 8 south rows left out       route        +21.7   0       +14.6  0         -    -      r15_s8_closure
   R15   S = 8 south rows, recorded      sign-off     +46.9   0       +13.7  0         0    12400  r15_s8_closure
   R16   release 1.1, baseline           sign-off     +54.7   0       +5.9   0         0    8891   r16_release
   R16   release 1.1, ECO                sign-off     +47.6   0       +12.9  0         0    8939   r16_release
   R16   release 1.1, S = 8              sign-off     +46.9   0       +13.7  0         0    12400  r16_release
   R17   audit figures recorded, S = 8   sign-off     -       -       -      -         -    -      r17_s8_release
   R17   release 1.1.1, S = 8            sign-off     +46.9   0       +13.7  0         0    12400  r17_s8_release
   R18   release 1.1.2, baseline         sign-off     +54.7   0       +5.9   0         0    8891   r18_release
   R18   release 1.1.2, ECO              sign-off     +47.6   0       +12.9  0         0    8939   r18_release
   R18   release 1.1.2, S = 8            sign-off     +46.9   0       +13.7  0         0    12400  r18_release
   R19   correlation of R18, S = 8       sign-off     +46.9   0       +13.7  0         0    12400  r19_correlation
   R19   gate, corrected estimates       placement    +38.4   0       -      -         -    -      r19_correlation
   R19   gate, corrected estimates       groute       +30.5   0       -      0         -    -      r19_correlation
   R20   a: recovery, one slew miss      final        +29.6   0       +13.1  0         -    -      r20_recovery
   R20   b: slew bound, recorded         sign-off     +29.5   0       +13.0  0         0    12149  r20_recovery
   R21   release 1.2, baseline           sign-off     +54.7   0       +5.9   0         0    8891   r21_release
   R21   release 1.2, ECO                sign-off     +47.6   0       +12.9  0         0    8939   r21_release
   R21   release 1.2, S = 8              sign-off     +29.5   0       +13.0  0         0    12149  r21_release
   R22   T1 mended RTL, S = 8            final        +29.5   0       +13.8  0         0    13594  r22_mend
   R22   T2 synthesis at effort high     final        +29.5   0       -2.3   0         0    12122  r22_mend
   R22   T3 hold margin 30 ps, S = 8     final        +29.5   0       -8.4   0         0    12441  r22_mend
   R22   T5 output hold 50 ps, S = 8     final        +29.5   0       +12.3  0         0    12172  r22_mend
   R22   mended RTL, baseline            final        +38.9   0       +8.6   0         0    -      r22_mend
   R22   gate, S = 8                     placement    +7.1    -       -      -         -    -      r22_mend
   R22   gate, S = 8                     groute       -17.5   -       -      0         -    -      r22_mend
   R23   mended, recorded, baseline      sign-off     +54.7   0       +6.6   0         0    8624   r23_record
   R23   mended, no audit, S = 8         sign-off     +29.4   0       +12.3  0         0    11980  r23_record
   R24   L1 ring allowance 6, baseline   final        +70.1   0       +7.0   0         0    -      r24_ring
   R24   L1 ring allowance 6, S = 8      final        +29.5   0       +12.4  0         0    -      r24_ring
   R24   L2 scan-enable slews, baseline  final        +71.9   0       +5.0   0         0    -      r24_ring
   R24   L2 scan-enable slews, S = 8     final        +29.5   0       +12.6  0         0    -      r24_ring
   R24   L2, recorded, baseline          sign-off     +86.5   0       +3.9   0         0    8753   r24_ring
   R24   L2, recorded, ECO               sign-off     +73.0   0       +12.6  0         0    8797   r24_ring
   R24   L2, no audit, S = 8             sign-off     +29.6   0       +12.7  0         0    12297  r24_ring
   R25   T1 recovery rounds, S = 8       final        +29.5   0       +12.6  0         0    -      r25_release
   R25   T2 scan-input hold, S = 8       final        +29.6   0       +12.7  0         0    -      r25_release
   R25   release 1.3, baseline           sign-off     +86.5   0       +3.9   0         0    8753   r25_release
   R25   release 1.3, ECO                sign-off     +73.0   0       +12.6  0         0    8797   r25_release
   R25   release 1.3, S = 8              sign-off     +29.6   0       +12.7  0         0    12299  r25_release
   ====  ==============================  ===========  ======  ======  =====  ========  ===  =====  ===================

R04's route figures come from trial copies of the working tree; the
"what-if" column of the late kit update for each layout is in that record.
R08's figures come from ``signoff run --only slack,electrical`` on a trial
rebuild of R06's netlist with the flow's changes, before the scan_en tree
repair of R09, and its electrical check failed there (``r08_added_cells``).

R13 ran the testbench only. R14's figures are those of ``make gate`` on the
placed layouts of ``rdoq_s8``: placement estimates, and a trial global route
of the placed cells with ideal clocks; attempts 2 and 3 were built from
trial copies of the working tree before their settings were committed.

R19 read the layout of R18 stage by stage and built no layout; its gate rows
come from ``make gate`` on the placed database of R20, whose stages up to
routing R20a and R20b share. R20a's figures are the flow's final timing on
the sign-off extraction.

R22's trial rows are the flow's final timing on the sign-off extraction of
``rdoq_s8``'s trial layouts (areas are the flow's design area less the
macros' 16,902 um2); the baseline row is the flow's final timing of
``rdoq``. Its gate rows come from ``make gate`` on T5's placement, which the
clean clone rebuilt byte for byte; the global-route row gives the worst of
the design.

R24's final rows are the flow's final timing on the sign-off extraction of
its two layouts; its recorded sign-off figures are in that record,
section 4.

R25's final rows are the flow's final timing on the sign-off extraction of
its two trial layouts of ``rdoq_s8``; T2 is the layout of release 1.3.
