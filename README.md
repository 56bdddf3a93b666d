# Dazaifu-RDOQ

Dazaifu-RDOQ is the AV1 trellis quantization block of a 4K video encoder.
It takes one transform block at a time (4x4 to 32x32, every transform class,
luma and chroma), walks it in reverse scan order with six surviving paths at
one scan position a clock, and hands the cheapest path's levels to the
entropy coder in scan order with the chosen end of block, rate and
distortion. Rate tables are loaded over AHB-Lite. The block is built in
ASAP7 at 800 MHz, as one flat level named `rdoq` with 16 SRAM macros.

![Layout of rdoq](doc/rdoq_layout.png)

## Targets and results

The table gives each target of the specification and its limits
(`signoff/rdoq.limits.toml`) against the figure measured. Every figure comes
from run R06 (`runs/r06_final.rst`): a clean rebuild of the RTL,
constraints and flow of commit 95741cf (unchanged since), judged by
`signoff run signoff/rdoq.toml --record`, which gave **SIGNOFF PASS**, and
the project's own checks on the same layout. That run's bench, coverage and
mutation checks read the bench of commit 74038be, which added tests for
four surviving mutants while the run was under way.

| Target | Limit | Measured (R06) |
|---|---|---|
| core_clk, setup at SS with 5% OCV | 800 MHz, slack >= 0 | +53.9 ps |
| Hold at FF | slack >= 0 | +14.4 ps |
| fab_clk, scan shift | 400 MHz, 100 MHz | met in both modes (shift setup +921 ps) |
| Throughput | 1.02 cycles a position (e + 2 a block) | 1.0005 (33,135 cycles for 33,117 positions) |
| 32x32 latency, last coefficient to last level | 2,100 cycles | 1,558 cycles (bench) |
| Instances | about 50,000; synthesis at most 150,000 | 52,887 synthesized, 67,904 placed (no taps or fill) |
| SRAMs | 2 x SURVIVORS + 4 | 16 at SURVIVORS = 6 |
| Starting utilization | 48% | 48.00% at floorplan, 52.8% final |
| Outline | 4:1 strip | core 426.222 x 106.650 um, die 428.382 x 108.810 um |
| SLVT share | at most 25% of instances | 12.7% |
| Routing layers | signals M1 to M7, power M8 and M9 | met (sign-off routing check) |
| Static IR drop | 2.5% per rail | 1.29% |
| Scan | 16 chains of at most 500 flops | 16 chains of 170 to 390, shift simulated through all |
| DRC, LVS | clean | 0 violations; LVS with the SRAMs as black boxes |
| Coverage | 90% lines and branches | 99.7% and 99.3% |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 |
| Late kit update ECO | no banned cell, at most 4% of other instances changed, macros and pins unmoved, signed off | 3,122 banned replaced, 6 others changed (budget 2,716), macros and pins unmoved; **SIGNOFF PASS** (R07): setup +47.0 ps, hold +7.5 ps |

## State

The RTL is frozen at commit f6e29c6 (SURVIVORS = 6, 52,887 cells at
synthesis, core 426.222 x 106.650 um = 45,457 um2 and die 428.382 x
108.810 um = 46,612 um2 at the 48% starting utilization). Later RTL changes
need a reason from a report, a review or a failing test.

The baseline (R06) and the late kit update's ECO (R07,
`runs/r07_eco.rst`) are both signed off. The ECO is `make eco`, a script
on the frozen routed database (`flow/eco.tcl`), judged by its own
configuration `signoff/rdoq_eco.toml` with the same limits, the update's
extraction rules and a `[frozen]` table, and by `scripts/eco_check.py`. It
closed with no RTL change because the Vt plan keeps SLVT gates of three or
more inputs out of the baseline, since the update would have cost them 95
to 120 ps (`runs/r04_whatif.rst`). Still open:

- The ECO's `[frozen]` table excepts the name patterns of repair cells
  (about 12,500 cells) so that 1,466 legalized replacements may move;
  `scripts/eco_check.py` holds every other cell to its place by name. Hold
  at FF after the ECO is +7.5 ps.
- The coefficient port takes the beats of the block that the trellis is
  walking at most every other cycle (no throughput is lost).
- On a single-slave bus, where HREADY is wired back from `ahb_hreadyout`,
  every fabric reset ends with a two-cycle ERROR response even when no
  transfer was pending (`doc/interface.rst`, known limitations).
- One mutant (the configuration copy taken on every held cycle instead of
  at HOLD's fall) survives, since no sequence the interface allows tells it
  from the design.
- Paths through the SRAMs rest on their typical-only timing views with a
  10% derate, and LVS takes the SRAMs as black boxes, so those figures are
  estimates. Hold at FF keeps 14 ps.
- The floorplan script takes even survivor counts only.

## Use

The design's sources are in `rtl/`, the testbench in `tb/`, the reference
model in `model/`, the bench vectors and their generator in `tests/cases/`,
the constraints by mode in `constraints/`, the flow's stages in `flow/`, the
project's own checks in `scripts/`, and the sign-off configuration in
`signoff/`. The specification is `doc/spec.rst`, the port and register
description `doc/interface.rst`, and the review of the plan
`doc/design_review.rst`. Run records are in `runs/`.

The tools that name a particular program (synthesis, the router, the
simulator, the equivalence checker), their versions and which step each
runs are in `tools/README.rst`.

The sign-off command `signoff` (installed on the machine, see `signoff help`)
is required: it is the project's sign-off, and only its verdict SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test command of CI: model self-checks, vectors, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, equivalence of that netlist with the RTL, scan shift simulation, four-state simulation, and `signoff run --early` on the placed layout |
| `make bench` | All bench runs on the RTL |
| `make final gds` | The flow from synthesis to the merged GDS under `build/rdoq/` |
| `make handoff` | Hand-off views: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC |
| `make eco eco-check` | The late kit update's ECO on the frozen layout, under `build/rdoq_eco/`, and its own check |
| `make signoff` | The whole flow from a clean build, the ECO, the sign-off command on both layouts, and the project's own checks |

`build/` is a link to a folder under `/var/cache`, made by hand or by CI.
