# Cheboygan-MCS

Cheboygan-MCS is the mesh-cluster parameter streamer of one raster cluster in a
tiling GPU. It takes cluster references from the tile list, keeps the clusters
resident in four unpack partitions, fetches their images over a 64-bit request
port and 256-bit fill beats, decodes delta-packed vertices to screen-space fixed
point, assembles triangles and merges the four streams in list order onto a
256-bit primitive port at one primitive per cycle. It is built in ASAP7 at
1.0667 GHz (0.9375 ns) as two levels: the partition `mcs_unpack` (seven SRAM
macros) is hardened once and placed four times in the top `mcs_top` (three more
macros), 31 macros in all, with 64 outstanding fetch tags. The same RTL is
also built as a 1.2 GHz speed grade (0.8333 ns), the levels `mcs_unpack_1200`
and `mcs_top_1200`, for parts with 9,600 MT/s memory.

![Routed mcs_top with its four partitions](doc/images/mcs_top_small.png)

The routed 1.0667 GHz top with spare cells (record run R52 of release 1.5, `make pictures`; the release run R53's layouts equal R52's, file for file). The spare groups are in `doc/images/mcs_top_spares.png` and `doc/images/mcs_unpack_spares.png`, and the strip under the partitions with the four command register regions in `doc/images/mcs_top_strip.png`. The 1.2 GHz grade's pictures are `doc/images/mcs_top_1200_routed.png`, `doc/images/mcs_unpack_1200_routed.png` and the spare pictures beside them (R52, `make GRADE=1200 pictures`).

## Targets and results

Figures are the sign-off command's from the release run R53 of release 1.5
(fresh clone of ff7fbc1), unless marked "own", which are the project's
scripts run in the same run on the same layouts. "Flat" is both levels timed
together. Where two limits are given, the first is the 1.0667 GHz grade's and
the second the 1.2 GHz grade's. The run records in [runs/](runs/README.rst)
give every figure of the earlier runs.

| Target | Limit | 1.0667 GHz partition | 1.0667 GHz top | 1.0667 GHz flat (own) | 1.2 GHz partition | 1.2 GHz top | 1.2 GHz flat (own) |
|---|---|---|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty: setup slack | 0.9375 / 0.8333 ns | +43.5 ps | +61.7 ps | +18.2 ps | +37.2 ps | +24.8 ps | +17.2 ps |
| Hold at SS and FF, 10 ps uncertainty | met | +8.5 ps | +11.2 ps | +9.5 ps | +6.7 ps | +9.1 ps | +8.6 ps |
| Cross-level hold at FF (own) | met | | | +21.6 ps (+24.4 ps in the clock report), through the command pins +47.2 ps | | | +26.8 ps (+29.9 ps in the clock report), through the command pins +46.4 ps |
| Scan shift at SS, with `scan_en` timed | 10 ns | met | met | +290.3 ps setup | met | met | +206.1 ps setup |
| Port budgets (375, 420, 470 ps; register port 2.5 ns) | from the mean clock arrival | 40% of the period on every port | met | | 40% of the period | met | |
| Insertion delay to any flop or SRAM clock pin | 595 ps | | | 382.4 ps | | | 381.3 ps |
| Skew across both levels | 100 ps | | | 39.1 ps | | | 37.5 ps |
| Partition copies equal (own) | 20 ps | | | pins 10.2 ps, port registers 11.6 ps, memories 11.5 ps | | | pins 7.6 ps, port registers 8.0 ps, memories 8.1 ps |
| Hold buffers (own) | under 10% of cell area | 5.1% | 6.4% | | 4.8% | 8.4% | |
| Starting utilization of the partition (own) | 53% | 53.5% | | | 53.6% | | |
| SLVT cells (own) | at most 28% | 0.0% | 0.0% | 0.0% both levels | 5.4% | 21.1% | 11.0% both levels |
| Static IR drop | 1.0% partition, 2.0% top | 0.74% | 1.48% | | 0.83% | 1.82% | |
| Primitives per cycle, sustained workload | 1 | 100% | 100% | | 100% | 100% | |
| First primitive of a resident hit | 20 cycles | 14 | 14 | | 14 | 14 | |
| Cells after synthesis | 21,000 / 41,000 | 14,633 | 23,580 | | 14,816 | 23,985 | |
| Die area | 16,550 to 16,950 / at most 113,400 um² | 16,908 um² | 112,392 um² | | 16,922 um² | 112,476 um² | |
| Cell area | | 2,980.8 um² | 5,148.5 um² | | 2,990.7 um² | 5,408.3 um² | |
| DRC, LVS, routing | clean | PASS | PASS | | PASS | PASS | |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.7% | | 100%, 100% | 100%, 99.7% | |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 85.0% | | 96.7%, 100% | 96.7%, 85.0% | |
| Power on the workload | estimate | 54.3 mW | 248.2 mW with its partitions | | 61.1 mW | 280.2 mW with its partitions | |

SRAM timing and power rest on the kit's abstract, typical-only models, so
every figure through a memory is an estimate. The workload reaches 100% at
seeds 1 to 24 (own, `make bench-seeds` in CI on 3051cc2), and the top's
planted mutations are caught 36 of 36 (own, `make check-top-mutants` in CI on bf6713f; 35 of 35 in
R53, before the resets run's phase of stray beats across a core reset and its mutation). These two run on the RTL,
which both grades share. The starting utilization is above the 53% target
because the partition's outline is held to its die-area goal since the index
buffer's third line (run record "Release 1.5"). The flat insertion and skew
cover every flop and memory of both levels, so the partition columns are
empty.

## Status

Release 1.5 is commit ff7fbc1, signed off with `--release` in run R53. It
mends four faults of release 1.4 in both grades: a fill beat at the edge at
which the prefetcher takes its tag was taken as the request's first beat, a
fill write into the head's partition cost a primitive cycle at a reference
boundary (the index buffer now holds three lines), the top's scan enable was
timed in no mode, and the waivers of reserved port bits also matched live
bits. In one fresh clone with an empty build folder at eight threads, `make
signoff handoff` and then `make GRADE=1200 signoff handoff`, both with
`SIGNOFF_ARGS=--release`, gave SIGNOFF PASS at all four levels with the lock
compared (29 and 30 checks in each grade, every recorded figure within its
band). The project's own checks passed on the same layouts, and each grade's
hand-off wrote 32 views, all matching. The layouts equal those of the record
run R52 file for file (17 of 17 in each grade). CI on 3051cc2 passed 21 of 21
steps in 23 min 39 s, and CI on 6540496, which adds the release's records,
pictures and documents, passed 21 of 21 in 17 min 4 s. After the release,
bf6713f adds to the resets run a phase of stray beats in every cycle across the
fall of a core reset, after which `DROPPED` must read 0, and the planted
mutation that it catches (the fill unit's drop pulse kept through a core reset,
which passed every bench run before); it changes no RTL, constraint or layout,
so R53's layout figures stand. CI on bf6713f passed 21 of 21 in 28 min 14 s, its
top function check with the same four survivors of the mutant draw as R53. No script or patch of
an ECO or metal change lies outside the build: the layout stages named ECO are
part of `make`. Earlier releases are 1.4 (c05a50d, run R51), 1.3 (6a97291,
R42), 1.2.1 (ab1b33e, R39), 1.2 (f2f3212, R38), 1.1 (d8876fd, R32) and 1.0
(2b41466, R27).

Open items, each with its reason in `tb/pending` or the run record "Release 1.5":

- `dispatch-head-blocking`: `make bench-head-blocking` gives 96 at seeds 1 to 7 and 94 at seed 8, the loss lying in partition 0's decoder.
- `survivor-logs`: three survivors of the top's mutant draw move port transfers in cycles that the specification leaves free.
- `held-filled-head`: a residency phase passes whether or not it reaches its case, which `make bench-boundary-started` checks on the RTL only.
- The partition starts at 53.5% (53.6% in the 1.2 GHz grade), not 53%, since the die-area goal holds its outline.
- Flat setup is +18.2 ps and +17.2 ps on the vertex accumulators, and the 1.2 GHz top's drop is 1.82% of 2.0% with 8.4% hold buffers.

## Building and testing

| Command | Does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: function checks of both levels (lock, design, bench, coverage, mutants), the planted mutations, the workload at seeds 1 to 24, the held-run and boundary-started checks, the hand-off checks on their bad inputs, the partition through placement with its gate, floorplan check and equivalence proof, and early sign-off of both levels, and the same partition steps and early sign-off for the 1.2 GHz grade |
| `make bench` | Every run of the testbench on the RTL |
| `make bench-seeds` | The workload at seeds 1 to 24 |
| `make bench-held-run` | Every testbench run with the partition pins bound in for the held-run check |
| `make bench-head-blocking` | The directed run head_blocking at seeds 1 to 8, with every lost window cycle listed (outside CI, fails below 100) |
| `make bench-monitor` | A bench run with a cycle monitor of the command registers (`MONITOR_TEST`, `MONITOR_FROM`, `MONITOR_TO`) |
| `make bench-boundary-started` | The cycle at which a residency phase's started command reaches partition 1, from the monitor's trace |
| `make check-survivor-logs` | After `make signoff`, every bench run with each surviving mutant, compared with the design |
| `make` | Both levels from RTL to GDS and views, with the top's drop analysis, which first runs the partition's sign-off when its report is missing |
| `make unpack`, `make top` | Each level from RTL to routed layout, ECO stage (top), GDS and views |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each (`SIGNOFF_ARGS=--record` or `--release`), and the project's own checks |
| `make handoff` | After `make signoff`, every view of both levels in `build/handoff/`, checked against its layout, with a manifest |
| `make checks` | Four-state simulation, scan shift through every chain, design statistics, the top's planted mutations, the hand-off checks on their bad inputs, `make bench-held-run`, `make bench-boundary-started`, `make check-held-run-netlists`, and the check of the spares and revision ties on every stage from placement on and on its bad layouts (`make check-spares`, `make check-spare-faults`) |
| `make check-held-run-netlists` | After the layouts, the held-run check on the synthesized and routed netlists of both levels |
| `make top-flat`, `make top-clock-report`, `make top-pin-check` | Flat timing across both levels, the clock report and the pin-order check |
| `make doc-tables RUN="..."` | The integration notes' measured figures, from the named run's reports (`doc/generated/`, or `doc/generated_1200/` with `GRADE=1200`) |
| `make model` | The Murphi models of the residency protocol and the lookup pipeline (outside CI, needs the Debian package rumur) |
| `make unpack-record-paths` | The routed paths of the partition's record of written lines and free pins at SS and FF |
| `make top-command-registers`, `make top-command-paths` | The command registers' places against their partitions' pins, and their routed paths at SS and FF |
| `make pictures` | Layout pictures in `doc/images/` |
| `make GRADE=1200 ...` | The same targets for the 1.2 GHz grade, on the levels `mcs_unpack_1200` and `mcs_top_1200` in `build/mcs_unpack_1200/` and `build/mcs_top_1200/` (its own checks in `build/checks_1200/`, its hand-off in `build/handoff_1200/`); `make GRADE=1200 checks` runs only the checks of its layouts, since the RTL and bench are shared |
| `scripts/compare_layouts.py [--grade 1200] BUILD BUILD` | Two build folders compared file for file (netlists, DEF, LEF, SPEF, Liberty, and GDS with its dates masked), for either grade |
| `scripts/signoff_excerpt.py LOG REPORT LEVEL RUN` | A short excerpt of one level's sign-off from the run's make log and report, as in `runs/R53/` |

The hand-off views, where make writes each and the command that builds it,
are listed in the integration notes, section Views.

The project needs the sign-off command `signoff` (version 1.6d was used), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout
for pictures and the GDS merge, Verilator, and the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). Only `tools/` names those four tools.

## Documents

- [Specification](doc/plan.rst): function, clocks and resets, memories, budgets, floorplan, clock tree, power, scan, spare cells and revision ties.
- [Interface specification](doc/interface.rst): ports, formats, registers, and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the review findings, the model-checking findings and the tests that cover them.
- [Integration notes](doc/integration.rst): hand-off views of both grades, pin order, clocks, resets, speed grades and the quiet time, power and scan; the [1.2 GHz grade's notes](doc/integration_1200.rst) give what differs there and its measured figures.
- [Model checking](formal/README.rst) and [runs](runs/README.rst).
