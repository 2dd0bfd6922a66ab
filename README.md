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

The routed top of release 1.2, from `make pictures` on the layouts of run R37;
the same command on the release runs R38 and R39 (release 1.2.1) gave the
same files. The
strip under the partitions, with the four command register regions under their
command pins, is `doc/images/mcs_top_strip.png`.

## Targets and results

Figures are the sign-off command's from run R39 on commit ab1b33e, the release
run of release 1.2.1, `make signoff handoff` with `--release` from a fresh
clone ([runs/README.rst](runs/README.rst)), unless marked "own", which are the
project's scripts run in the same run on the same layouts. Release 1.2.1 has
release 1.2's design, and R39's layouts equal those of release 1.2's release
run R38 (commit f2f3212) file for file, so every figure is also R38's, apart
from the top's mutant score. Every figure that the record run R37 (commit
a6334b7) wrote is equal in R39. Release 1.1 (commit d8876fd, run R32) and
release 1.0 (commit 2b41466, run R27) have their figures in the run records
"Release 1.1" and "Release 1.0". The run record "Release 1.2" compares 1.1 and
1.2, and "Release 1.2.1" gives the testbench changes and the mutant scores
before and after.

| Target | Limit | Partition | Top | Both levels flat (own) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.9375 ns | +43.1 ps setup slack | +54.0 ps | +31.7 ps |
| Hold at SS and FF, 10 ps uncertainty | met | +8.0 ps | +10.5 ps | +9.3 ps; cross-level paths +20.6 ps at FF (+25.7 ps in the clock report), through the command pins +46.0 ps |
| Scan shift | 10 ns | met | met | +260.7 ps setup at SS |
| Port budgets (375, 420, 470 ps; register port 2.5 ns) | from the mean clock arrival | 40% of the period on every port | met | |
| Insertion delay to any flop or SRAM clock pin | 595 ps | 180 ps | | 372.0 ps |
| Skew across both levels | 100 ps | 17.0 ps | | 27.4 ps |
| Partition latency equal across instances (own) | 20 ps | | | pins 10.0 ps, port registers and memories 9.4 ps |
| Hold buffers (own) | under 10% of cell area | 3.2% | 6.7% | |
| Starting utilization of the partition (own) | 53% | 52.9% | | |
| SLVT cells (own) | at most 28% | 0% | 0% | 0% |
| Static IR drop | 1.0% partition, 2.0% top | 0.74% | 1.48% | |
| Primitives per cycle, sustained workload | 1 | 100% (seed 1) | 100% | 100% at seeds 1 to 24 (own, `make bench-seeds`) |
| First primitive of a resident hit | 20 cycles | 14 | 14 | |
| Cells after synthesis | 21,000 / 41,000 | 14,251 | 23,483 | 80,487 |
| Die area goal | 16,550 to 16,950 / at most 113,400 um² | 16,908 | 112,392 | |
| DRC, LVS, routing | clean | PASS | PASS | |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.7% | |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 85% | 33 of 33 planted in the top (own) |
| Power on the workload | estimate | 54.3 mW | 248.0 mW with the four partitions | |

SRAM timing and power rest on the kit's abstract, typical-only models, so every
figure through a memory is an estimate.

## Status

Release 1.2.1 is commit ab1b33e, signed off with `--release` in run R39: `make
signoff handoff SIGNOFF_ARGS=--release THREADS=8` in a fresh clone with an
empty build folder gave SIGNOFF PASS for `mcs_unpack` (29 checks) and for
`mcs_top` (30 checks). In the same run the project's own checks passed on the
same layouts (four-state simulation, scan shift through every chain of both
levels, design statistics, the 33 planted mutations, the hand-off checks on
their bad inputs, the held-run and boundary-started checks, flat timing, the
clock report and the pin check), and `make handoff` wrote all 32 views. The
integration notes' tables come from R39. Release 1.2 is commit f2f3212 (run
R38), release 1.1 is commit d8876fd ("decode follows the fill", run R32), and
release 1.0 is commit 2b41466 (run R27).

Release 1.2.1 is release 1.2's design on a stronger testbench. Release 1.2
gives each partition a command register of its own in the top, so that an
unfilled head waits in its partition's register while the heads behind it for
other partitions go on. Release 1.2.1 adds a check of the cycle in which each
command reaches its partition, phases for a held command filled one page at a
time, for the depth behind a filled head without a credit and for a vertex
whose delta line is filled late, and four planted mutations. The top's mutant
draw now catches 29 of 30 (28 in release 1.2). The workload gives 100 at
seeds 1 to 24, the hit latency stays at 14, the back-up depths equal their
checked bounds (137 and 140), and the directed run of the dispatch case
(`make bench-head-blocking`) gives 96 as in release 1.2.

After the release, the held-run check also runs on the synthesized and routed
netlists of both levels (`make check-held-run-netlists`, part of `make
checks`): all twelve runs from two random starts and from all ones passed at
c5c88b0 on the layouts of run R40, a rebuild of c288404 whose routed pictures
equal R39's byte for byte. A plain `make` now finishes in a clean clone: it
runs the partition's sign-off when the top's drop analysis needs its report.
CI (`.ci/run`, 14 steps) passed in 11 min 29 s in a fresh clone of 223c310.
The run record "Release 1.2.1", section After the release, has the figures.

Open, and listed in `tb/pending` (the project's own keys, no sign-off item):

- `dispatch-head-blocking`: `make bench-head-blocking` gives 96 at seeds 1 to 7
  and 94 at seed 8 (2 and 3 window cycles lost, 15 in release 1.1). The cycle
  monitor (`make bench-monitor`) puts the loss in partition 0's decoder: the
  reference ahead of H holds the decoder for its eight vertices, so H starts
  three cycles after its slot is free. The dispatch rule is not changed for it.
- `survivor-logs`: `make check-survivor-logs` on R39's draws fails for three of
  the top's survivors (`wait_laq` inverted, the victim pointer's reset lost in
  `u_unpack2`, `first_vertex` stuck at 1 in `u_unpack0`), which move port
  transfers with the same data in the same order. The specification leaves
  those cycles free on purpose (review rows V2, V4 and V5). The top's
  survivor 93 and the partition's survivor 24 change no output in any
  reachable state (rows V3 and V6).
- `held-run-check` (tool): the check of every command's send cycle reads the
  partitions' pins, and the sign-off's bench may not reach inside the design,
  so it runs in `make bench-held-run` and `make check-top-mutants` (in CI and
  in the own checks of a sign-off run) and on the netlists in `make
  check-held-run-netlists`, and not in the sign-off's runs or netlist
  simulations. There, a residency phase checked at the top's ports catches
  the same three mutations. Tried again with the sign-off command's version
  1.6d: its design check still fails the bench with the partition pins bound.
- `held-filled-head` (tool): the residency phase of a decode in partition 1
  during the next cluster's fill cannot see its own case at the top's ports.
  `make bench-boundary-started` checks it from a monitor build on RTL, and the
  R18 mutation that takes the phase off its case is caught in the bench by
  the depth phase behind a filled head. Tried again with version 1.6d: a
  bench with the monitor bound in still fails the design check.

Known weaknesses, not on the list because no check fails on them: the
partition's hold slack at FF is +8.0 ps; the race of a release with its
entry's header write (model counterexample release_passes_header) is reached by
a boundary phase, but taking out the rule that orders them changes nothing at
the ports; the top's SPEF is one extraction for all corners, since the kit has
one RC set; the top grows by 1,899 cells at synthesis for release 1.2, against
about 1,500 estimated; the top's hold buffers take 6.7% of its cell area (5.9%
in release 1.1), 876 of them added by the ECO stage on extracted wires; the
depth phases take exactly their bounds, with no margin; the bench's reference
model frees a residency set's slot later than the design, which the phase of
a decode in partition 1 avoided by giving each cluster its own set.

## Rebuilding

| Command | Does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: function checks of both levels (lock, design, bench, coverage, mutants), the planted mutations, the workload at seeds 1 to 24, the held-run and boundary-started checks, the hand-off checks on their bad inputs, the partition through placement with its gate, floorplan check and equivalence proof, and early sign-off of both levels |
| `make bench` | Every run of the testbench on the RTL |
| `make bench-seeds` | The workload at seeds 1 to 24 |
| `make bench-held-run` | Every run of the testbench with the partitions' pins bound in for the held-run check, which the sign-off's bench may not hold |
| `make bench-head-blocking` | The directed run of a head that holds up dispatch, at seeds 1 to 8, with every window cycle lost listed (outside CI; fails below 100) |
| `make bench-monitor` | A bench run with a cycle monitor of the command registers bound in, for reading a run by cycle (`MONITOR_TEST`, `MONITOR_FROM`, `MONITOR_TO`) |
| `make bench-boundary-started` | The cycle at which the started command of a residency phase reaches partition 1, against the next cluster's first beat, from the monitor's trace |
| `make check-survivor-logs` | After `make signoff`: every bench run with each surviving mutant of both levels' draws, compared with the design as written |
| `make` | Both levels from RTL to GDS and views, with the top's drop analysis, which first runs the partition's sign-off when its report is missing |
| `make unpack`, `make top` | Each level from RTL to routed layout, ECO stage (top), GDS and views |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each (`SIGNOFF_ARGS=--record` or `--release`), and the project's own checks |
| `make handoff` | After `make signoff`: every view of both levels in `build/handoff/`, checked against the layouts they came from, with a manifest |
| `make checks` | Four-state simulation, scan shift through every chain, design statistics, the top's planted mutations, the hand-off checks on their bad inputs, `make bench-held-run`, `make bench-boundary-started` and `make check-held-run-netlists` |
| `make check-held-run-netlists` | After the layouts: every bench run from two random starts and from all ones on the synthesized and the routed netlists of both levels, with the held-run check's partition pins bound in |
| `make top-flat`, `make top-clock-report`, `make top-pin-check` | Flat timing across both levels, the clock report and the pin-order check |
| `make doc-tables RUN="..."` | The measured figures of the integration notes, from the reports of the named run |
| `make model` | The Murphi models of the residency protocol and the lookup pipeline (outside CI; needs the Debian package rumur) |
| `make unpack-record-paths` | The routed paths of the partition's record of written lines and free pins at SS and FF |
| `make top-command-registers`, `make top-command-paths` | The command registers' places against their partitions' pins, and their routed paths at SS and FF |
| `make pictures` | Layout pictures in `doc/images/` |
| `scripts/compare_layouts.py BUILD BUILD` | The netlists, DEF, LEF, SPEF, Liberty and GDS files of two build folders compared file for file, with the GDS dates masked |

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
