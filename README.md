# Cheboygan-MCS

Cheboygan-MCS is the mesh-cluster parameter streamer of one raster cluster in a
tiling GPU. It takes cluster references from the tile list, keeps the clusters
resident in four unpack partitions, fetches their images over a 64-bit request
port and 256-bit fill beats, decodes delta-packed vertices to screen-space fixed
point, assembles triangles and merges the four streams in list order onto a
256-bit primitive port at one primitive per cycle. It is built in ASAP7 at
1.0667 GHz (0.9375 ns) as two levels: the partition `mcs_unpack` (seven SRAM
macros) is hardened once and placed four times in the top `mcs_top` (three more
macros), 31 macros in all, with 64 outstanding fetch tags.

![Routed mcs_top with its four partitions](doc/images/mcs_top_small.png)

## Targets and results

Figures are the sign-off command's from the release run R27 on
commit 2b41466 (tag `v1.0`) ([runs/README.rst](runs/README.rst)), `make signoff handoff`
with `--release` from a fresh clone, unless marked "own", which are the
project's scripts run on the same layouts in the same run.

| Target | Limit | Partition | Top | Both levels flat (own) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.9375 ns | +48.4 ps setup slack | +52.4 ps | +29.3 ps |
| Hold at SS and FF, 10 ps uncertainty | met | +6.0 ps | +10.2 ps | +9.9 ps; cross-level paths +33.4 ps at FF (+35.0 ps in the clock report) |
| Scan shift | 10 ns | met | met | +143.5 ps setup at SS |
| Port budgets (375, 420, 470 ps; register port 2.5 ns) | from the mean clock arrival | 40% of the period on every port | met | |
| Insertion delay to any flop or SRAM clock pin | 595 ps | 181 ps | 330 ps | 361.8 ps |
| Skew across both levels | 100 ps | 15.0 ps | 15.6 ps | 25.2 ps |
| Partition latency equal across instances (own) | 20 ps | | | pins 6.4 ps, port registers and memories 6.7 ps |
| Hold buffers (own) | under 10% of cell area | 5.3% | 7.0% | |
| Starting utilization of the partition (own) | 53% | 53.0% | | |
| SLVT cells (own) | at most 28% | 0% | 0% | 0% |
| Static IR drop | 1.0% partition, 2.0% top | 0.76% | 1.79% | |
| Primitives per cycle, sustained workload | 1 | 100% (seed 1) | 100% | |
| First primitive of a resident hit | 20 cycles | 14 | 14 | |
| Cells after synthesis | 21,000 / 41,000 | 10,819 | 20,364 | 63,640 |
| Die area | 15,650 to 16,000 / at most 108,500 um² | 15,967 | 107,486 | |
| DRC, LVS, routing | clean | PASS | PASS | |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.7% | |
| Mutants caught, all and control | 85%, 70% | 93.3%, 100% | 96.7%, 90% | |
| Power on the workload | estimate | 53.4 mW | 244.0 mW with the four partitions | |

SRAM timing and power rest on the kit's abstract, typical-only models, so every
figure through a memory is an estimate.

## Status

Release 1.0 is commit 2b41466, tagged `v1.0`. Both levels are signed off:
`mcs_unpack` and `mcs_top` each gave SIGNOFF PASS with `--release` in run R27,
`make signoff handoff` from a fresh clone of that commit, which took 65
minutes 42 seconds and wrote every hand-off view with its manifest in
`build/handoff/`.

Both levels were rebuilt from RTL to GDS in that run, and the project's own
checks passed on the same layouts: four-state simulation, scan shift through
all 4 partition chains and all 21 top chains, design statistics, the 18
planted top mutations, the hand-off checks on their bad inputs, flat timing
of both levels in both modes at SS and FF, the clock report and the pin-order
check.

Open, and listed in `signoff/pending`:

- `workload-seeds`: `make bench-seeds` runs the workload at seeds 1 to 24, and
  seeds 5, 11, 19 and 22 give 99 primitives in 100 window cycles (5 cycles
  lost in all). A fresh miss whose triangles need vertex 7 or above sooner than
  one vertex per cycle can be written leaves a gap, which no design within the
  specified vertex memories removes (the specification, section Throughput
  bound). Sign-off runs seed 1, which gives 100.

Known weaknesses, not on the list because no check fails on them: the
partition's hold slack at FF is +6.0 ps; five mutants survive that no port
shows, each with its reason in the specification's verification section;
release_passes_header, a model counterexample, has no testbench phase; the
top's SPEF is one extraction for all corners, since the kit has one RC set.

## Rebuilding

| Command | Does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: function checks of both levels (lock, design, bench, coverage, mutants), the planted top mutations, the hand-off checks on their bad inputs, the partition through placement with its gate, floorplan check and equivalence proof, and early sign-off of both levels |
| `make bench` | Every run of the testbench on the RTL |
| `make bench-seeds` | The workload at seeds 1 to 24 (fails on the seeds above) |
| `make unpack`, `make top` | Each level from RTL to routed layout, ECO stage (top), GDS and views |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each (`SIGNOFF_ARGS=--record` or `--release`), and the project's own checks |
| `make handoff` | After `make signoff`: every view of both levels in `build/handoff/`, checked against the layouts they came from, with a manifest |
| `make checks` | Four-state simulation, scan shift through every chain, design statistics, the top's planted mutations, the hand-off checks on their bad inputs |
| `make top-flat`, `make top-clock-report`, `make top-pin-check` | Flat timing across both levels, the clock report and the pin-order check |
| `make doc-tables RUN="..."` | The measured figures of the integration notes, from the reports of the named run |
| `make model` | The Murphi models of the residency protocol (outside CI; needs the Debian package rumur) |
| `make pictures` | Layout pictures in `doc/images/` |

The hand-off views, where make writes each and the command that builds it,
are listed in the integration notes, section Views.

The project needs the sign-off command `signoff` (version 1.6d was used), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout
for pictures and the GDS merge, Verilator, and the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). Only `tools/` names those four tools.

## Documents

- [Specification](doc/plan.rst): function, clocks and resets, memories, budgets, floorplan, clock tree, power, scan.
- [Interface specification](doc/interface.rst): ports, formats, registers, and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the review findings, the model-checking findings and the tests that cover them.
- [Integration notes](doc/integration.rst): hand-off views, pin order, clocks, resets, power and scan.
- [Model checking](formal/README.rst) and [runs](runs/README.rst).
