# Dazaifu-RDOQ

Dazaifu-RDOQ is the AV1 trellis quantization block of a 4K video encoder.
It takes one transform block at a time (4x4 to 32x32, every transform class,
luma and chroma), walks it in reverse scan order with six surviving paths at
one scan position a clock, and hands the cheapest path's levels to the
entropy coder in scan order with the chosen end of block, rate and
distortion. Rate tables are loaded over AHB-Lite. The block is built in
ASAP7 at 800 MHz, as one flat level named `rdoq` with 16 SRAM macros.

This is release 1.0 (tag `v1.0`, commit 74edc9b): the sources of commit
0609526, which the release run judged, and the records and this README
added on top. Two databases are handed off, the baseline and the late kit
update's ECO on it. Since the release, commit 3d9d528 adds one bench
segment and nothing else; run R12 (`runs/r12_post_release.rst`) built and
judged that commit from a clean clone in the same way, with **SIGNOFF PASS**
for both databases and every recorded figure equal to R11's.

![Layout of rdoq](doc/rdoq_layout.png)

## Targets and results

The table gives each target of the specification and its limits
(`signoff/rdoq.limits.toml`) against the figure measured in the release run
R11 (`runs/r11_release.rst`). From a clean checkout of commit 0609526 with
an empty build folder, `make signoff SIGNOFF_FLAGS=--release` built both
layouts and their views, ran the project's own checks and the ECO check,
and ran `signoff run --release` on `signoff/rdoq.toml` and
`signoff/rdoq_eco.toml`. Both gave **SIGNOFF PASS** (29 and 30 checks
passed). The layouts equal those of the recorded runs R09
(`runs/r09_closure.rst`) and R10 (`runs/r10_eco.rst`), whose records give
the worst paths.

| Target | Limit | Baseline (R11) | ECO (R11) |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 800 MHz, slack >= 0 | +54.7 ps | +47.6 ps |
| Hold at FF | slack >= 0 | +5.9 ps | +13.0 ps |
| fab_clk, scan shift | 400 MHz; 100 MHz | met in both modes (shift setup +975 ps) | met (shift setup +967 ps) |
| Throughput | 1.02 cycles a position (e + 2 a block) | 1.0005 (33,135 cycles for 33,117 positions) | 1.0005 |
| 32x32 latency, last coefficient to last level | 2,100 cycles | 1,558 cycles (bench) | 1,558 cycles |
| Instances | about 50,000; at most 100,000 | 54,475 synthesized, 65,255 placed (no taps or fill) | 65,370 placed |
| SRAMs | 2 x SURVIVORS + 4 | 16 at SURVIVORS = 6 | 16 |
| Die area | at most 46,613 um2 | 46,612 um2 (428.382 x 108.810 um) | the same outline and pins |
| Starting utilization | 48% | 48.35% at floorplan, 52.4% final | 52.5% final |
| SLVT share | at most 25% of instances | 8.8% | 8.8% |
| Routing layers | signals to M7, power on M8 and M9 | met | met |
| Static IR drop | 2.5% per rail | 1.20% | 1.20% |
| Scan | 16 chains of at most 500 flops | 16 chains of 171 to 390, shift simulated through all | shift simulated through all |
| core_clk skew at the registers | 62.5 ps (5% of the period) | 43.0 ps (sign-off), 42.7 ps (own clock report at SS) | 43.8 ps (sign-off) |
| DRC, LVS | clean | 0 violations; LVS with the SRAMs as black boxes | the same |
| Coverage | 90% lines and branches | 99.7% and 99.4% | 99.7% and 99.4% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; 30 of 30, 19 of 20 in R12 | 29 of 30, 19 of 20; 30 of 30, 19 of 20 in R12 |
| Late kit update ECO | no banned cell, at most 4% of other instances changed, nothing frozen moved | - | 2,540 banned buffers swapped in place, 115 added (budget 2,610), 0 moved, frozen 6 of 6 |

## State

Closed in this release:

- The AHB-Lite slave answers an idle bus with OKAY after a fabric reset or
  at power-up, also on a single-slave bus that wires HREADY from
  `ahb_hreadyout` (`doc/interface.rst`, section 8.2; design review R22).
- The bench checks, in every reset case, that `coef_ready` and `lvl_valid`
  are 0 from the second `core_clk` edge after `core_rst_n` falls, and
  `ahb_hreadyout` and `ahb_hresp` from the second `fab_clk` edge after
  `fab_rst_n` falls, from zero, all-ones and random starts.
- The outline and every pin are fixed inputs of the floorplan
  (`flow/pin_order.csv`, given in `doc/integration.rst`), and the layout
  check fails on any difference, on the floorplan and on the final DEF of
  both databases.
- The ECO swaps every banned cell in place, because the baseline pads those
  cells by the sites their replacements add. Its `[frozen]` table keeps
  logic, placement, clock tree, pins, pin order and outline with no
  exception, and no cell moved (`runs/r10_eco.rst`).
- Added cells by cause (`runs/r08_added_cells.rst`): the SRAM clock delay
  buffers now stand beside the SRAM clock pin, which removed about 1,800
  hold buffers.
- Hand-off views of both databases, with their own check
  (`make check-views check-views-eco`).

Closed since the release (commit 3d9d528, run R12):

- The bench's `edges` run has a segment whose THRESHOLD has bit 17 set,
  with blocks decided by one survivor's threshold compare within 2^17 of
  T. The mutation check now catches the stuck-at on bit 17 of that
  compare's carry-save margin (`rtl/rdoq_carry_save.v`): 30 of 30 mutants,
  19 of 20 in control.

Still open:

- Hold at FF keeps +5.9 ps in the baseline, on a scan input's path into
  the first flop of the fabric chain, and 12.7 ps between registers
  (`runs/r09_closure.rst`, worst paths). The ECO keeps +13.0 ps.
- A data phase of the slave that is open while both resets are asserted
  ends with OKAY, so such a write is lost without an ERROR
  (`doc/interface.rst`, section 9).
- The coefficient port takes the beats of the block that the trellis is
  walking at most every other cycle (no throughput is lost).
- One mutant survives the mutation check: the configuration copy taken on
  every held idle cycle instead of at HOLD's fall
  (`rtl/rdoq_core_access.v`, `hold_fall`). By reasoning, not by proof, no
  sequence the interface allows tells it from the design
  (`runs/r12_post_release.rst`, section 3).
- Scan-shift hold buffers (1,215) were not reduced; ordering the chains by
  clock gate was not tried (`runs/r08_added_cells.rst`).
- Paths through the SRAMs rest on their typical-only timing views with a
  10% derate, and LVS takes the SRAMs as black boxes, so those figures are
  estimates.
- The floorplan script takes even survivor counts only.
- The Liberty views leave out timing exceptions with `-through` or `-to`
  (`doc/integration.rst`, section 12).

## Hand-off views

Each view is built under `build/` and never committed. `make signoff` builds
both sets.

| View | Baseline | ECO |
|---|---|---|
| GDS, LEF | `make handoff`: `build/rdoq/handoff/rdoq.gds`, `rdoq.lef` | `make handoff-eco`: `build/rdoq_eco/handoff/rdoq.gds`, `rdoq.lef` |
| Liberty, SS and FF | `rdoq_slow.lib`, `rdoq_fast.lib` | the same names, update's capacitance |
| Netlist, without and with supply pins | `rdoq.v`, `rdoq_pg.v` | the same names |
| SPEF at SS, TT and FF | `rdoq_SS.spef`, `rdoq_TT.spef`, `rdoq_FF.spef`, kit's rules | the same names, update's rules |
| SDC of each mode | `rdoq_func.sdc`, `rdoq_shift.sdc` | the same names |

`make check-views check-views-eco` compares each LEF with its DEF and reads
each Liberty against the port budgets. `doc/integration.rst` gives what chip
integration needs: outline, pins, power, clocks, resets, port timing, test,
the SRAM views and the differences between the two databases.

## Use

The design's sources are in `rtl/`, the testbench in `tb/`, the reference
model in `model/`, the bench vectors and their generator in `tests/cases/`,
the constraints by mode in `constraints/`, the flow's stages in `flow/`, the
project's own checks in `scripts/`, and the sign-off configurations in
`signoff/`. The specification is `doc/spec.rst`, the port and register
description `doc/interface.rst`, the integration notes
`doc/integration.rst`, and the review of the plan `doc/design_review.rst`.
Run records are in `runs/`.

The tools that name a particular program (synthesis, the router, the
simulator, the equivalence checker), their versions and which step each
runs are in `tools/README.rst`.

The sign-off command `signoff` (installed on the machine, see `signoff help`)
is required: it is the project's sign-off, and only its verdict SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test command of CI: model self-checks, vectors, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (the layout check's bad inputs included), equivalence of that netlist with the RTL, scan shift simulation, four-state simulation, `signoff run --early` on the placed layout, and the view and ECO checks on their bad inputs |
| `make bench` | All bench runs on the RTL |
| `make final gds` | The flow from synthesis to the merged GDS under `build/rdoq/` |
| `make eco eco-check` | The late kit update's ECO on the frozen layout, under `build/rdoq_eco/`, and its own check |
| `make handoff handoff-eco` | The hand-off views of both databases |
| `make own-checks` | The project's own checks on the final layout |
| `make signoff` | Both layouts and their views, the project's own checks, and the sign-off command on both; `SIGNOFF_FLAGS=--release` for a release |

`build/` is a link to a folder under `/var/cache`, made by hand or by CI.
