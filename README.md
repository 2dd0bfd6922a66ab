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

The routed top of run R32, from `make pictures` on that run's layouts.

## Targets and results

Figures are the sign-off command's from run R32 on commit d8876fd, the
release run of release 1.1, `make signoff handoff` with `--release` from a
fresh clone ([runs/README.rst](runs/README.rst)), unless marked "own", which
are the project's scripts run on the same layouts in the same run. Release 1.0
(commit 2b41466, run R27) has its figures in the run record "Release 1.0", and
the run record "Release 1.1" compares the two.

| Target | Limit | Partition | Top | Both levels flat (own) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.9375 ns | +43.1 ps setup slack | +44.1 ps | +31.7 ps |
| Hold at SS and FF, 10 ps uncertainty | met | +8.0 ps | +7.5 ps | +7.4 ps; cross-level paths +22.8 ps at FF (+25.6 ps in the clock report) |
| Scan shift | 10 ns | met | met | +179.8 ps setup at SS |
| Port budgets (375, 420, 470 ps; register port 2.5 ns) | from the mean clock arrival | 40% of the period on every port | met | |
| Insertion delay to any flop or SRAM clock pin | 595 ps | 180 ps | 316 ps | 349.6 ps |
| Skew across both levels | 100 ps | 17.0 ps | 29.5 ps | 32.5 ps |
| Partition latency equal across instances (own) | 20 ps | | | pins 7.4 ps, port registers and memories 7.7 ps |
| Hold buffers (own) | under 10% of cell area | 3.2% | 5.9% | |
| Starting utilization of the partition (own) | 53% | 52.9% | | |
| SLVT cells (own) | at most 28% | 0% | 0% | 0% |
| Static IR drop | 1.0% partition, 2.0% top | 0.74% | 1.48% | |
| Primitives per cycle, sustained workload | 1 | 100% (seed 1) | 100% | 100% at seeds 1 to 24 (own, `make bench-seeds`) |
| First primitive of a resident hit | 20 cycles | 14 | 14 | |
| Cells after synthesis | 21,000 / 41,000 | 14,251 | 21,584 | 78,588 |
| Die area goal | 16,550 to 16,950 / at most 113,400 um² | 16,908 | 112,392 | |
| DRC, LVS, routing | clean | PASS | PASS | |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.7% | |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 93.3%, 85% | |
| Power on the workload | estimate | 54.3 mW | 247.7 mW with the four partitions | |

SRAM timing and power rest on the kit's abstract, typical-only models, so every
figure through a memory is an estimate.

## Status

Release 1.1 is commit d8876fd, "decode follows the fill". Both of its levels
are signed off: `mcs_unpack` and `mcs_top` each gave SIGNOFF PASS with
`--release` in run R32, a fresh clone with an empty build folder, and the
project's own checks passed on the same layouts (four-state simulation, scan
shift through all 4 partition chains and all 21 top chains, design
statistics, the 27 planted mutations, the hand-off checks on their bad inputs,
flat timing of both levels in both modes at SS and FF, the clock report and
the pin-order check). `make handoff` wrote every view from that run. Release
1.0 is commit 2b41466 (run R27), which still builds.

The partition reads each staging line once its fill has been written, so a
command no longer waits at the top for its whole run, and a freed cluster's
late beats are dropped at the fill router. The workload gives one primitive per
cycle at every seed from 1 to 24, where release 1.0 lost 5 window cycles at
seeds 5, 11, 19 and 22. The testbench keeps every phase and check of release
1.0 and adds a twelfth run, record, and phases for the new rules. The
partition's mutant draw catches 29 of 30; its survivor, the lower bound of the
outside-run test for delta lines, cannot be reached, because delta lines never
lie below the base page.

Open, and listed in `signoff/pending` (the project's own keys, no sign-off
item):

- `dispatch-head-blocking`: an unfilled command goes only to a partition with
  all four credits back, so an unfilled head for a partition that still has a
  command queued holds up dispatch to the others (review finding D3).
  `make bench-head-blocking` builds that case and gives `prim_rate_pct` 76
  (15 window cycles lost). It is outside CI, and is the measure for the next
  change to the dispatch rule. The workload loses nothing at seeds 1 to 24.
- `survivor-logs`: `make check-survivor-logs`, run on R32's mutant builds,
  fails for three of the five survivors of the top's draw. They move
  tile-list transfers or primitives by up to 365 cycles, with the same data
  in the same order, and no testbench check fixes those cycles. The
  partition's survivor and the top's other two give logs identical to the
  design's in all twelve runs. A residency phase added after the release
  catches the first of the three (`run_filled[3]` inverted); the other two
  change only cycles that the specification leaves free.

Known weaknesses, not on the list because no check fails on them: the
partition's hold slack at FF is +8.0 ps and the top's +7.5 ps; the race of a
release with its entry's header write (model counterexample
release_passes_header) is reached by a boundary phase, but taking out the
rule that orders them changes nothing at the ports, so no planted mutation
shows that phase catching it; the top's SPEF is one extraction for all
corners, since the kit has one RC set.

## Rebuilding

| Command | Does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: function checks of both levels (lock, design, bench, coverage, mutants), the planted mutations, the workload at seeds 1 to 24, the hand-off checks on their bad inputs, the partition through placement with its gate, floorplan check and equivalence proof, and early sign-off of both levels |
| `make bench` | Every run of the testbench on the RTL |
| `make bench-seeds` | The workload at seeds 1 to 24 |
| `make bench-head-blocking` | The directed run of a head that holds up dispatch (outside CI; fails below 100) |
| `make check-survivor-logs` | After `make signoff`: every bench run with each surviving mutant of both levels' draws, compared with the design as written |
| `make unpack`, `make top` | Each level from RTL to routed layout, ECO stage (top), GDS and views |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each (`SIGNOFF_ARGS=--record` or `--release`), and the project's own checks |
| `make handoff` | After `make signoff`: every view of both levels in `build/handoff/`, checked against the layouts they came from, with a manifest |
| `make checks` | Four-state simulation, scan shift through every chain, design statistics, the top's planted mutations, the hand-off checks on their bad inputs |
| `make top-flat`, `make top-clock-report`, `make top-pin-check` | Flat timing across both levels, the clock report and the pin-order check |
| `make doc-tables RUN="..."` | The measured figures of the integration notes, from the reports of the named run |
| `make model` | The Murphi models of the residency protocol and the lookup pipeline (outside CI; needs the Debian package rumur) |
| `make unpack-record-paths` | The routed paths of the partition's record of written lines and free pins at SS and FF |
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
