.. ----------------------------------------------------------------------------
.. design_review.rst  Design review findings and their cover
.. ----------------------------------------------------------------------------

==========================
Dazaifu-RDOQ design review
==========================

The architecture was reviewed before any design work, and again after its first
fixes. Findings R1 to R15 come from the first review and R16 to R21 from the
second. R22 comes from the closure review of the signed-off baseline, and D1
to D4 from the review of the eight-survivor derivative ``rdoq_s8``. The table
below gives each failing case, its severity, the fix now in the specification
and the test or run that covers it. Bench runs are named by their folder in
``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Full 32x32 blocks A and B, a short block C, then a full block D. B's
       traceback reads and D's decision writes share one single-port macro, and
       B's last level leaves about 2,147 cycles after its last coefficient.
     - Serious
     - The two macros form one 512-word ring interleaved by word. The reader
       alternates macros, and a finished word waits in a write register until
       its macro is free. Two full blocks need 514 words, and short blocks
       between them up to four more, so a block starts with up to six of its
       words still to be freed, and its first decision word waits for them.
       The latency stays below 2,100 cycles (2,064 measured with a full-rate
       input, run R24).
     - latency
   * - R2
     - A 32x32 block with e = 400, then 4x4 blocks with e = 10. With a
       ping-pong traceback by block the fifth short block waits for the long
       block's traceback, about 53 cycles lost (231 behind a full block).
     - Serious
     - Each block takes 1 + ceil(e/4) consecutive ring words, so several
       finished blocks wait in the ring.
     - long_short, workload
   * - R3
     - e = 10 with initial level 1 at positions 9 and 8. At position 7 two
       paths of one parent need a base word, and the all-zero path an
       end-of-block word, from one single-port table.
     - Serious
     - End-of-block costs come from an 86-entry register array read by
       position. Slot tables serve only base and range contexts.
     - zero_branch
   * - R4
     - A 24-way least-cost tree needs five compare stages, 1,250 to 1,450 ps,
       against about 720 ps left in the survivor cycle.
     - Serious
     - Costs are held relative to the previous best and compared with a
       constant threshold. The least cost comes from an all-pairs network (153
       comparators at ``SURVIVORS`` = 6) in parallel with the selection.
     - placement timing at SS (runs/)
   * - R5
     - Accumulated rate and distortion added after the exchange multiplexer
       end at 1,140 to 1,177 ps against 1,150 ps.
     - Serious
     - The sums are formed for every candidate beside the compare and switched
       with the path.
     - placement timing at SS (runs/)
   * - R6
     - The 49 um east region cannot hold two 33.25 um traceback macros with
       channels (76.5 um), and the macro area came from Liberty (16,512 um2,
       not 16,902).
     - Serious
     - Regions derived from LEF widths and channels. At ``SURVIVORS`` = 6 the
       first floorplan has a core of 427.2 x 106.9 um, with the traceback pair
       and its channel (88.1 um) flush with the east edge.
     - floorplan check in CI
   * - R7
     - ``core_rst_n`` falls while a beat transfers. A registered ``coef_ready``
       stays high and the sender counts a beat that is thrown away, and a table
       write just before the fabric sees the reset is lost or hangs.
     - Serious
     - ``coef_ready`` and ``lvl_valid`` are gated by the synchronized core
       reset, and the input drops beats until a header. CORE_UP turns every
       core access, a waiting one included, into ERROR.
     - reset_core, reset_fab
   * - R8
     - The loop's three-input gates are banned in SLVT. Their LVT cells (about
       60 ps) and the added capacitance (about 15 ps) exceed 25 ps of slack,
       and the repair goes far beyond 4% of instances.
     - Serious
     - Every layout is also timed with the update applied. SLVT gates of three
       or more inputs are kept out of synthesis and every repair, since with
       them the what-if lost 195 ps at placement and 143 ps after routing.
     - what-if timing (``runs/r04_whatif.rst``)
   * - R9
     - An 8x8 block with a one-dimensional transform is scanned by diagonals,
       so scan index 8 lands on the wrong diagonal with the wrong neighbours.
     - Serious
     - The header carries the transform class, which sets the scan order and
       neighbours. One table load covers every size, class and plane type.
     - classes
   * - R10
     - The header does not fit in the first coefficient beat, and e = 0 has no
       beat.
     - Minor
     - A separate header beat, 1 + ceil(e/4) beats a block.
     - edges
   * - R11
     - A short block reaching DC during a long block's traceback overwrites the
       one final-choice register.
     - Minor
     - Each block's final choice is a word of its own in the ring.
     - long_short
   * - R12
     - The zero candidate's distortion at initial level 8,191 exceeds 20 bits,
       and relative costs wrap.
     - Minor
     - Costs saturate, and a saturated cost is above any threshold.
     - thresholds, edges
   * - R13
     - With T = 0 every step falls back and keeps only the children of slots
       0 to 2, dropping the best path.
     - Minor
     - Slot 0 takes the least-cost candidate, so the best path's children come
       first in the fixed order.
     - thresholds
   * - R14
     - The banned-cell rule picked one cell per kind, while the kit has two
       inverter, two buffer and two clock-gate families.
     - Minor
     - The lowest drive of each family in every Vt is banned.
     - ECO check
   * - R15
     - The loop budget took 60 ps of clock to output, where an LVT scan flop
       with a loaded output gives about 90 ps at SS.
     - Minor
     - 90 ps in the budget, margins 180 and 280 ps.
     - placement timing at SS (runs/)
   * - R16
     - Fixed-order selection drops the cheapest path when more candidates
       survive than there are slots, and soon keeps only slot 0's
       descendants.
     - Serious
     - Slot 0 takes the least-cost candidate and the other slots the mask in
       fixed order, with its duplicate left invalid.
     - model test of that case, thresholds, workload
   * - R17
     - Traceback reads stay in one macro across short blocks, so a decision
       word waiting for that macro would be overwritten.
     - Serious
     - A decision word that has waited a cycle keeps the reader off its macro
       for the next, and a final word takes its macro before the reader.
     - long_short
   * - R18
     - After a core reset in the middle of a block, the rest of the block is
       taken as a header.
     - Serious
     - ``coef_first`` marks headers, beats are dropped after a reset until a
       header, and ``lvl_first`` marks a block's first level beat.
     - reset_core
   * - R19
     - The asynchronous assertion of the core reset reaches running logic
       unsynchronized.
     - Serious
     - Two catch flops, then two synchronous stages. CORE_UP passes two more
       ``fab_clk`` flops.
     - reset_core, reset_fab, crossing check
   * - R20
     - An AHB-Lite write during or just after a fabric reset can be lost with an
       OKAY response.
     - Serious
     - ``ahb_hreadyout`` is low during the reset, and an address phase seen
       then is recorded and answered with ERROR.
     - reset_fab
   * - R21
     - With the output ready, the queue of final choices fills and stalls the
       trellis.
     - Serious
     - Each block's final choice is a word in the traceback ring, 1 + ceil(e/4)
       words a block. A final word takes its macro before the reader and a
       decision word waits at most one cycle, so short blocks behind a full
       block keep e + 2 cycles while the reader runs through them.
     - long_short, short_behind, short_between
   * - R22
     - A single-slave bus wires HREADY from ``ahb_hreadyout``, which is 0
       during the fabric reset. After a fabric reset alone, or the power-up,
       with HTRANS at IDLE throughout, the slave answers with a two-cycle
       ERROR that no transfer asked for.
     - Serious
     - A flop without reset follows the slave's own data phase on every edge
       with HREADY at 1 and holds otherwise, and only a data phase that it
       shows open is answered with ERROR after the reset. It clears while the
       fabric reset and CORE_UP = 0 overlap, since it holds no meaning at
       power-up, so a data phase cut off by both resets ends with OKAY, a
       listed limitation. The testbench judges every wait and ERROR against
       the master's own data phase, and checks that the ports are 0 after the
       second edge from each raw reset's fall.
     - reset_ahb on a single-slave and a shared bus, from zero, all-ones and
       random starts, reset_fab, reset_core
   * - D1
     - The survivor loop at eight survivors may not close on the updated kit.
       The only earlier layout at eight kept +6.5 ps after a trial global
       route with wide SLVT gates, the update's capacitance costs 12 to 23 ps,
       and the survivor band shrinks from 96 to 64.5 um while the exchange
       grows by a third.
     - Serious
     - A timing gate before the outline freezes: 60 ps at placement and 0 ps
       after a trial global route for the loop and each table column's rate
       path, with the loop's stages measured. Three attempts missed it
       (best: loop +31.2 ps and -15.0 ps), so it stands open with its cause,
       and the level closes with real clocks.
     - ``make gate LEVEL=rdoq_s8`` (R14), sign-off of ``rdoq_s8`` (R15, R16, R17, R18)
   * - D2
     - The plan's latency of 2,061 cycles left out the ring wait and counted
       10 pipeline cycles where the specification counts 15, so the margin
       to 2,100 is about 18 cycles, not 39.
     - Minor
     - The specification derives about 2,075 cycles and the latency run
       measures the worst case; a stage added to the traceback or output
       path must stay within that margin.
     - latency at both levels (R13)
   * - D3
     - The released floorplan script held ``rdoq``'s frozen die, in which
       the survivor band at eight is 19.7 um against its 30 um floor, so it
       stopped.
     - Minor
     - The outline and the pin table are inputs of each level
       (``flow/level_*.mk``); a level without an outline gets the 4:1 die of
       its starting utilization and stops. ``rdoq`` keeps its frozen values.
     - rebuild of ``rdoq`` with byte-equal synthesis, floorplan and final
       DEF, outline and pin check, ``rdoq_eco``'s frozen check (R15, R16, R18)
   * - D4
     - The latency run paced its input, so the figure judged against the
       limit of 2,100 cycles (1,558) was not the worst case, and the 2,082
       cycles of the specification came from no committed run.
     - Serious
     - The latency run drives a full 32x32 block behind a full block at the
       full input rate and prints its latency, at every level.
     - latency at both levels, the latency goal of each sign-off (R13, R16, R17, R18)
