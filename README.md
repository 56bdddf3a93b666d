# Dazaifu-RDOQ

![Final layout of rdoq_s8](doc/rdoq_s8_layout_small.png)

Final layout of `rdoq_s8` from run R25 (`runs/r25_release.rst`), made by
`make picture-small LEVEL=rdoq_s8`; the full-size pictures are in `doc/`.

Dazaifu-RDOQ is the AV1 trellis quantization block of a 4K video encoder.
It takes one transform block at a time (4x4 to 32x32, every transform class,
luma and chroma), walks it in reverse scan order with a fixed number of
surviving paths at one scan position a clock, and hands the cheapest path's
levels to the entropy coder in scan order with the chosen end of block, rate
and distortion. Rate tables are loaded over AHB-Lite. The block is built in
ASAP7 at 800 MHz as three signed-off databases: `rdoq` with six survivors
and 16 SRAM macros, `rdoq_eco`, the late kit update's ECO on it, and the
derivative `rdoq_s8` with the planned eight survivors and 20 SRAMs, built on
the updated kit from its first synthesis.

Release 1.3 holds the RTL mended after release 1.2 at the fabric reset's
crossing (the core now loads the whole table word and the reset values of
the configuration) and in the traceback ring: a block may start with up to
six of its words still to be freed, the bound of specification section 5.5,
so that every block takes e + 2 cycles with the output ready, full blocks
with short blocks between them included. Every level is laid out again from
it, with synthesis at effort high, a hold margin at the outputs and at the
scan inputs of `rdoq_s8`, 20% in hand for the slews of the scan-enable trees
in routing and in the ECO, and a recovery stage of `rdoq_s8` that keeps more
of each round of threshold-voltage swaps. Run R25 (`runs/r25_release.rst`)
made the release in two parts, each from a clean checkout with an empty
build folder: `rdoq` and `rdoq_eco` from commit 64e5c41, and `rdoq_s8` with
`make signoff-s8 SIGNOFF_FLAGS=--release` from commit d0f80e1,
which adds the scan-input hold margin of `rdoq_s8` and its recorded audit
figures and leaves `rdoq` and `rdoq_eco` as they were (their synthesis
netlists and final DEFs rebuilt byte for byte at that commit). All three levels gave **SIGNOFF PASS** (`rdoq` 29, `rdoq_eco` 30 and `rdoq_s8` 29 checks passed).

Release 1.2 (tag `v1.2`) is the sources of commit 0042e5f, whose
release run R21 signed off all three levels with one command from a clean
checkout, and the records and this README added on top. Release 1.2
rebuilds `rdoq_s8` with timing that agrees from stage to stage
(`runs/r19_correlation.rst`) and a threshold-voltage recovery stage
(`runs/r20_recovery.rst`), on its released RTL, outline, pins, pin order and
macro placement; `rdoq` and `rdoq_eco` are rebuilt to the same synthesis
netlists and final DEFs, byte for byte, as in release 1.1.2. Release 1.1.2
(tag `v1.1.2`, commit 674c020, run R18) signed off the three levels with
one command, `rdoq_s8` as first closed. Release 1.1.1 (tag `v1.1.1`, commit 7a24143, run
R17) signed off `rdoq_s8` alone. Release 1.1 (tag `v1.1`, commit a912fc4,
run R16) signed off `rdoq` and `rdoq_eco` and left `rdoq_s8` with one failed
item, four figures of its constraint audit missing from `runs/signoff.csv`,
which R17 recorded with the sign-off command. Release 1.0 (tag `v1.0`,
commit 74edc9b) held `rdoq` and `rdoq_eco`, which 1.1 and later releases
keep as released.

## Targets and results

The table gives each target of the specification and its limits
(`signoff/rdoq.limits.toml`, `signoff/rdoq_s8.limits.toml`) against the
figures of release 1.3, run R25 (`runs/r25_release.rst`). Part A, from a
clean checkout of commit 64e5c41 with an empty build folder, built the
layout of `rdoq` and its ECO and their views, ran the project's own checks
and the ECO check, and ran `signoff run --release` on `signoff/rdoq.toml`
and `signoff/rdoq_eco.toml`: **SIGNOFF PASS** with 29 and 30 checks
passed. Part B ran `make signoff-s8 SIGNOFF_FLAGS=--release` from a clean
checkout of commit d0f80e1: **SIGNOFF PASS** with 29 checks passed, goals 8 of 8, and the make command ended with status 0. Every recorded figure lay within
the record check's bounds. Own checks are marked as such; the rest are the
sign-off's figures.

| Target | Limit | `rdoq` (R25) | `rdoq_eco` (R25) | `rdoq_s8` (R25) |
|---|---|---|---|---|
| core_clk setup at SS, 5% OCV | 800 MHz, slack >= 0 | +86.5 ps | +73.0 ps | +29.6 ps (1.2: +29.5 ps) |
| Hold at FF | slack >= 0 | +3.9 ps | +12.6 ps | +12.7 ps (1.2: +13.0 ps) |
| fab_clk, scan shift | 400 MHz; 100 MHz | met in both modes (shift setup +788 ps) | met (shift setup +758 ps) | met (shift setup +821 ps) |
| Throughput | e + 2 cycles a block (requirement); 1.02 cycles a position on the workload (limit) | own bench at 6 and 8 survivors (18 runs in the own checks of R25): every block of every run with `coef_valid` and `lvl_ready` high takes e + 2 cycles (pairs of 32x32 blocks needing 512, 513 and 514 ring words, a full block followed by 100 blocks of e = 0, 1, 2 or 5, full blocks alternating with 4x4 blocks of e = 0, 1, 2 and 4, and 1 to 300 4x4 blocks between full blocks); no stream is known that misses it; workload 1.0005 (33,133 cycles for 33,117 positions). The RTL of release 1.2 missed e + 2 on such streams (up to e + 10, and 1,035 cycles for e = 1,024 behind a full block, in R22's run of it), and so did R22's RTL with full blocks and short blocks between them (up to e + 8, in R24's run of it) | the same RTL | the same RTL |
| 32x32 latency, last coefficient to last level, worst case | 2,100 cycles | 2,064 cycles (full block behind a full block at the full input rate) | 2,064 cycles | 2,064 cycles |
| Instances | about 50,000; at most 100,000 | 50,589 synthesized, 64,236 placed (no taps or fill) | 64,278 placed | 72,797 synthesized, 94,419 placed |
| SRAMs | 2 x SURVIVORS + 4 | 16 at SURVIVORS = 6 | 16 | 20 at SURVIVORS = 8 |
| Die area | `rdoq`: at most 46,613 um2; `rdoq_s8`: at most 56,721 um2, its frozen outline | 46,612 um2 (428.382 x 108.810 um) | the same outline and pins | 56,721 um2 (473.148 x 119.880 um), frozen |
| Starting utilization | 48% | 47.62% at floorplan, 52.1% final | 52.1% final | 47.72% at floorplan, 53.0% final |
| SLVT share (own check) | at most 25% of instances | 17.5% | - | 3.3% |
| Leakage at TT on the workload's activity | 1.2: 15% below 1.1.2 | 2.265 mW | 2.267 mW | block 2.724 mW (1.1.2: 2.871, 5.1% lower, pending), standard cells 0.146 mW (1.1.2: 0.293, 50% lower) |
| Worst input-port hold at FF (own check, fast corner alone) | 1.2: at least 20 ps at `rdoq_s8` | +2.5 ps | - | +26.4 ps (1.2: +22.9 ps) |
| Power at the workload | 1.2: at most 152.553 mW at `rdoq_s8` | 123.3 mW | 123.7 mW | 152.53 mW (1.2: 152.0 mW) |
| Routing layers | signals to M7, power on M8 and M9 | met | met | met |
| Static IR drop | 2.5% per rail | 1.32% (`VDD`) | 1.31% (`VDD`) | 1.22% (`VSS`), 1.04% (`VDD`) |
| Scan | 16 chains of at most 500 flops | 16 chains, 6,055 flops, shift simulated through all | shift not simulated on the ECO's netlist | 15 chains of 440 or 441 and one of 203, 6,813 flops, shift simulated through all |
| core_clk skew at the registers (own clock report) | 62.5 ps (5% of the period) | 42.7 ps at SS, 28.6 ps at FF | - | 33.4 ps at SS, 25.5 ps at FF |
| Banned cells of the kit update | none in the updated databases | - | 0 | 0 (dont_use from the first synthesis) |
| DRC, LVS | clean | 0 violations; LVS with the SRAMs as black boxes | the same | the same |
| Coverage | 90% lines and branches | 99.7% and 99.4% | 99.7% and 99.4% | 99.7% and 99.4% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Late kit update ECO | no banned cell, at most 4% of other instances changed, nothing frozen moved | - | 2,762 banned instances swapped in place, 44 other instances changed (budget 2,569), 0 moved, frozen 6 of 6 | no ECO: built on the update |

## State

Closed in release 1.3:

- The fabric reset no longer clears data that the core is still loading:
  the low half of a table word is copied with the request into a register
  without reset, and a CTRL write on the edge where the reset asserts
  leaves HOLD alone, so the reset clears HOLD and the configuration on the
  same edge (`rtl/rdoq_ahb_slave.v`, `runs/r22_mend.rst`).
- Every block takes e + 2 cycles with the output ready: a block is taken
  when at most six of its ring words are still to be freed (specification
  section 5.5), and the ring writer no longer stalls the trellis on short
  blocks behind a full block (`runs/r22_mend.rst`, `runs/r24_ring.rst`).
- `rdoq_s8` meets its power goal again: the recovery stage counts the slack
  at a swapped cell's loads and takes a round back by halves, which leaves
  3,626 fewer LVT cells than R24 (`runs/r25_release.rst`, section 1).
- `rdoq_s8` keeps 26.4 ps of input-port hold at FF against the 20 ps of
  `make port-hold`: its routing stage repairs the scan inputs to 15 ps
  beyond its own margin.
- The constraint audit of `rdoq_s8` is recorded again: each mode's session
  takes about 100 minutes on one thread (`runs/r25_release.rst`,
  section 2).
Closed in release 1.2:

- The stages of `rdoq_s8` time against what the next one sees
  (`runs/r19_correlation.rst`): global-route estimates take the sign-off
  extraction's capacitance (0.923 of the kit update's), and the final
  stage times the sign-off extraction, which it now matches within 0.3 ps
  (29.6 against 29.5 ps in R20b).
- A recovery stage swaps threshold voltage on paths with slack after the
  routing repair (`flow/recover.tcl`, `runs/r20_recovery.rst`): SLVT from
  17.2% to 3.2% of instances, standard-cell leakage at TT 41.8% lower,
  3,451 fewer placed cells, cell area 12,148.9 against 12,400.2 um2, power
  152.021 against 152.553 mW, setup +29.5 ps and hold +13.0 ps against
  goals of +25 and +10 ps in `signoff/rdoq_s8.toml`.
- `make cell-causes` and `make slvt-causes` sort the added cells and the
  SLVT instances of each stage by cause (`runs/r20_recovery.rst`,
  section 3).
- `make port-hold` measures the input-port hold in a session of the fast
  corner alone and fails under 20 ps at `rdoq_s8`: +22.9 ps.
- The README opens with a small layout picture (`make picture-small`).
- The specification (section 10) states that the kit update's ban of SLVT
  gates of three or more inputs is read as sparing registers and clock
  gates; the integration notes (section 14) give their counts and the
  timing of `rdoq_s8` with them swapped to LVT (`make strict-vt-timing`).
- `rdoq` and `rdoq_eco` are unchanged: the release run rebuilt them to the
  same synthesis netlists and final DEFs, byte for byte, as R18.

Closed in release 1.1.2:

- One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout signs
  off all three levels (R18, `runs/r18_release.rst`).

Closed in release 1.1.1:

- `rdoq_s8` is signed off (R17, `runs/r17_s8_release.rst`): the constraint
  audit's four figures (`timed_endpoints` 31,578, `exceptions` 26,
  `excepted_endpoints` 754, `max_delays_ns` 1.25) were written to
  `runs/signoff.csv` by `signoff run --only constrained,exceptions
  --record` on R16's layout, and the release run from a clean checkout
  gave SIGNOFF PASS.
- `make level-code` drives all 16,384 levels through the level code and
  fails on a quotient above 4 or one with bits 2 and 1 set, the fact on
  which the surviving carry-save mutant at eight survivors rests; a copy
  with a quotient of 6 is refused (`make level-code-cases`). Both run in CI,
  and the first in the own checks of each level.
- `make signoff-s8` builds and signs off `rdoq_s8` alone.

Closed in release 1.1:

- `rdoq_s8`: the same module at eight survivors, selected by the define
  `RDOQ_SURVIVORS` (`design_s8.json`, `flow/level_rdoq_s8.mk`), with its own
  vectors (`tests/cases/s8/`), outline, pin table (`flow/pin_order_s8.csv`),
  hand-off views and sign-off configuration. `rdoq` synthesizes to the same
  netlist byte for byte and gets the same floorplan DEF (commit 688673f),
  and in R16 every recorded figure of `rdoq` and `rdoq_eco` is within the
  record of R11.
- The latency run drives the worst case, a full 32x32 block behind a full
  block at the full input rate: 2,082 cycles at both levels
  (`runs/r13_bench_s8.rst`), against 1,558 cycles from the paced run of 1.0.
- `rdoq_s8` is built on the updated kit from its first synthesis: the
  banned cells are dont_use in synthesis and every repair, the flow's wire
  values and every sign-off corner's extraction are the update's, and the
  layout check fails on any banned instance.
- The floorplan takes each level's outline and pin table as inputs
  (`flow/level_rdoq.mk`, `flow/level_rdoq_s8.mk`); `rdoq` keeps its frozen
  values.
- `rdoq_s8`'s scan chains are balanced by count (15 of 440 or 441 and the
  fabric chain of 171), and SLVT stays at 17.2%. The input-port hold of
  +38.9 ps that R15d gave came from a session with both corners loaded; a
  session of the fast corner alone read +18.1 ps on that layout
  (`runs/r20_recovery.rst`, section 2).
- The ECO's own targets are goals in `signoff/rdoq_eco.toml` (cells changed
  beyond the banned swaps at most 2,610, no cell moved), and
  `scripts/eco_check.py` keeps only the banned-cell counts that the figures
  cannot tell apart.
- CI covers `rdoq_s8` (see Use).

Still open:

- The timing gate of `rdoq_s8` misses (`make gate LEVEL=rdoq_s8` on the
  placement of R24 and R25): the survivor loop keeps +32.5 ps at placement
  against 60 and the worst rate path +3.7 ps, and after a trial global
  route the survivor loop misses by 1.1 ps, while the routed layout meets
  setup with +29.6 ps (`runs/r25_release.rst`, section 7).
- Why the audit's searches of `rdoq_s8` take minutes each where an own
  timing session takes seconds was not found (`runs/r24_ring.rst`,
  section 5; `runs/r25_release.rst`, section 2).
- The frozen outlines start at 47.62% (`rdoq`) and 47.72% (`rdoq_s8`)
  utilization on the smaller netlists of synthesis at effort high, against
  the 48% at which they were sized.
- Two mutants of the mended ring writer survive the sign-off's draw: bit 2
  of the newest block's base (`tests/cases/mutants/newest_base_bit2.patch`
  passes every run of `tb/run_bench.sh` too, since the words that a block
  owes are the reader's next reads) and the decision word's wait flag held
  at 1 (the patch `decision_waited_at_once.patch` fails `long_short` in
  `tb/run_bench.sh`, the sign-off's bench did not catch its mutant).
- The timing gate of `rdoq_s8` stays missed after three attempts and a
  rerun with the corrected estimates: the survivor loop keeps +58.7 ps at
  placement against 60, while after a trial global route every group meets
  (worst +30.5 ps) (`runs/r19_correlation.rst`, `signoff/pending`). Gaps of
  more than 10 ps remain between placement and the tree and between the
  tree and global route, explained in that record; the placement estimate
  was not calibrated.
- The leakage of the whole `rdoq_s8` block at TT falls 4.3%, not 15%: the
  SRAMs' 2.578 mW are 89.8% of it and no layout change reaches them
  (`signoff/pending`). The standard cells' leakage falls 41.8%.
- The recovery stage keeps registers and clock gates at their voltage
  (753 SLVT scan flops and 112 SLVT clock gates in `rdoq_s8` of R25); with
  them at LVT, setup at SS keeps +1.1 ps, under the 25 ps goal of
  `rdoq_s8` (`doc/integration.rst`, section 14). A scan stitch that keeps
  each hop on one clock leaf was not tried.
- One mutant survives at eight survivors, bit 17 of the majority in the
  second carry-save stage of a rate choice (`rtl/rdoq_carry_save.v`,
  line 18). The term it drops is the AND of the level code's bits 4 and 3,
  which `make level-code` shows never both set over all 16,384 levels
  (`tests/level_code/`); that the code register between them passes only
  the level code's outputs rests on reading `rtl/rdoq_trellis.v`, and its
  value before the first pipe clock is not covered.
- One mutant in control survives at both levels (`rtl/rdoq_core_access.v`,
  `hold_fall`). It is not equivalent: the equivalence checker's module
  target gives a counterexample, a core reset right after the address
  phase of the control write that clears HOLD, and its proof on the whole
  block was undecided (`make mutant-hold-fall`, `tools/README.rst`).
  The bench does not catch it.
- A data phase of the slave that is open while both resets are asserted
  ends with OKAY, so such a write is lost without an ERROR
  (`doc/interface.rst`, section 9).
- The coefficient port takes the beats of the block that the trellis is
  walking at most every other cycle (no throughput is lost).
- Scan-shift hold buffers of `rdoq` (1,215) were not reduced
  (`runs/r08_added_cells.rst`). The fix of the final stage's timing on the
  sign-off extraction is noted for a later release of `rdoq`, whose flow
  stays as released.
- Paths through the SRAMs rest on their typical-only timing views with a
  10% derate, and LVS takes the SRAMs as black boxes, so those figures are
  estimates.
- The Liberty views leave out timing exceptions with `-through` or `-to`
  (`doc/integration.rst`, section 12).
- The floorplan script takes even survivor counts only.

## Hand-off views

Each view is built under `build/` and never committed. `make signoff` builds
all three sets; `make handoff LEVEL=rdoq_s8` builds those of `rdoq_s8`.

| View | `rdoq` | `rdoq_eco` | `rdoq_s8` |
|---|---|---|---|
| GDS, LEF | `make handoff`: `build/rdoq/handoff/rdoq.gds`, `rdoq.lef` | `make handoff-eco`: `build/rdoq_eco/handoff/` | `build/rdoq_s8/handoff/` |
| Liberty, SS and FF | `rdoq_slow.lib`, `rdoq_fast.lib` | the same names, update's capacitance | the same names, update's capacitance |
| Netlist, without and with supply pins | `rdoq.v`, `rdoq_pg.v` | the same names | the same names |
| SPEF at SS, TT and FF | `rdoq_SS.spef`, `rdoq_TT.spef`, `rdoq_FF.spef`, kit's rules | the same names, update's rules | the same names, update's rules |
| SDC of each mode | `rdoq_func.sdc`, `rdoq_shift.sdc` | the same names | the same names |

`make check-views check-views-eco` and `make check-views LEVEL=rdoq_s8`
compare each LEF with its DEF and read each Liberty against the port
budgets. `doc/integration.rst` gives what chip integration needs: outline,
pins, power, clocks, resets, port timing, test, the SRAM views, the
differences between `rdoq` and its ECO (section 10) and the derivative
`rdoq_s8` (section 13).

## Use

The design's sources are in `rtl/`, the testbench in `tb/`, the reference
model in `model/`, the bench vectors and their generator in `tests/cases/`,
the constraints by mode in `constraints/`, the flow's stages in `flow/` with
each level's settings in `flow/level_*.mk`, the project's own checks in
`scripts/`, and the sign-off configurations in `signoff/`. The
specification is `doc/spec.rst`, the port and register description
`doc/interface.rst`, the integration notes `doc/integration.rst`, and the
review of the plan `doc/design_review.rst`. Run records are in `runs/`.

The tools that name a particular program (synthesis, the router, the
simulator, the equivalence checker), their versions and which step each
runs are in `tools/README.rst`.

The sign-off command `signoff` (installed on the machine, see `signoff help`)
is required: it is the project's sign-off, and only its verdict SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test command of CI, both levels side by side. For `rdoq`: model self-checks, vectors, `signoff run --only lock,design,bench,coverage,mutants`, the own bench (`make bench`), the flow through global placement with its checks (the layout check's bad inputs included), equivalence of that netlist with the RTL, scan shift simulation, four-state simulation, the level code's range over all 16,384 levels (and its refusal of a bad copy), `signoff run --early` on the placed layout, and the view and ECO checks on their bad inputs. For `rdoq_s8`: `signoff run --only lock,design,bench`, the own bench at eight survivors, the flow through global placement with its constraint and layout checks (banned cells included), and `signoff run --early` on that layout |
| `make bench` | The project's own bench (`tb/run_bench.sh`): every run with the design probes that the sign-off's bench leaves out (each block's trellis cycles against e + 2, the crossing monitor, fabric-reset edge cases), at the survivor count of `LEVEL`; in CI and in the own checks of both levels |
| `make final gds` | The flow from synthesis to the merged GDS under `build/rdoq/`; with `LEVEL=rdoq_s8` under `build/rdoq_s8/` |
| `make gate LEVEL=rdoq_s8` | The timing gate on the placed layout of `rdoq_s8` |
| `make eco eco-check` | The late kit update's ECO on the frozen layout of `rdoq`, under `build/rdoq_eco/`, and its own check |
| `make handoff handoff-eco` | The hand-off views of `rdoq` and its ECO; `make handoff LEVEL=rdoq_s8` those of `rdoq_s8` |
| `make own-checks` | The project's own checks on the final layout of a level |
| `make signoff` | The three layouts and their views, the project's own checks, and the sign-off command on each; `SIGNOFF_FLAGS=--release` for a release |
| `make signoff-s8` | The same for `rdoq_s8` alone |

CI leaves out for `rdoq_s8` what it runs for `rdoq` beyond the above:
coverage and mutants, the equivalence of the placed netlist, the scan shift
and four-state simulations; `make signoff` runs them all, and R13 and R21
give their results at eight survivors.

`.ci/run` installs what it uses, `pytest` from the system's packages
among them, and calls `make test`; with an empty environment (a `PATH` of
the system's folders only) and an empty `HOME`, on a clean clone of commit
ece1a94, it passed in 1,682 seconds, over the 20-minute aim, with a
sign-off running beside it (`runs/r22_mend.rst`, section 8).

`build/` is a link to a folder under `/var/cache`, made by hand or by CI.
