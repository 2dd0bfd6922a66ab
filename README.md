# Cheboygan-MCS

Cheboygan-MCS is the mesh-cluster parameter streamer of one raster cluster in a
tiling GPU. It takes cluster references from the tile list, keeps the clusters
resident in four unpack partitions, fetches their images over a 64-bit request
port and 256-bit fill beats, decodes delta-packed vertices to screen-space fixed
point, assembles triangles and merges the four streams in list order onto a
256-bit primitive port at one primitive per cycle. It is built in ASAP7 at
1.0667 GHz (0.9375 ns) as two levels: the partition `mcs_unpack` (seven SRAM
macros) is hardened once and placed four times in the top `mcs_top` (three more
macros), 31 macros in all.

![Routed mcs_top with its four partitions](doc/images/mcs_top_small.png)

## Status

The figures below come from one `make signoff` run from a clean checkout of
commit 82d37b0 (run R20 in [runs/README.rst](runs/README.rst)), which
rebuilt both levels from RTL to GDS and ran the sign-off command and the
project's own checks.

The partition `mcs_unpack` is signed off: SIGNOFF PASS, every check passed.

The top `mcs_top` is not signed off. Its whole run ended in SIGNOFF FAIL with 27 checks passed: timing in both modes at every corner, clocks, electrical, crossings, equivalence, gatesim, coverage, power, IR drop, DRC, LVS and levels passed, and routing (3 router markers) and record (figures recorded before the last fixes) failed. Its mutant check cannot run,
because the sign-off command's re-read of the RTL fails the workload with no
mutant on while the RTL as written, the synthesized netlist and the routed
netlist all pass; it stands in `signoff/pending` as a fault of the command, and
`make check-top-mutants` (18 planted one-line mutations, all caught) stands in
for it.

Open items, each listed in `signoff/pending`:

- the top's mutant check, as above;
- the top's routing check: 3 end-of-line keep-out markers on M5 between two
  nets beside the `u_resid0` pin edge;
- the workload gives `prim_rate_pct` 99 on four of seeds 1 to 24 (5, 11, 19
  and 22), one or two cycles each, where a just-dispatched reference waits on
  its own decode at the limit of one vertex per cycle into the vertex macros
  (see the specification, section Throughput bound); sign-off runs seed 1,
  which gives 100.

The synthesized design is smaller than the estimates: 10,819 cells in the
partition and 18,033 in the top, about 61,000 with four partitions, against
about 110,000. The partition's function is complete, and it is neither padded
nor cut. The RTL is frozen (see the specification, section RTL freeze).

## Targets and results

Figures are the sign-off command's from R20 unless marked "own", which are the
project's scripts run on the same layouts (`make checks top-flat
top-clock-report`).

| Target | Limit | Partition | Top | Flat, both levels (own) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.9375 ns | +46.5 ps setup slack | +45.6 ps | +30.5 ps setup slack |
| Hold at SS and FF, 10 ps uncertainty | met | +8.1 ps | +8.6 ps | +8.1 ps; cross-level paths +28.3 ps at FF |
| Scan shift | 10 ns | met | met | +129.7 ps setup at SS |
| Port budgets (375, 420, 470 ps; register port 2.5 ns) | from the mean clock arrival | 40% of the period on every port | sdc and slack PASS | |
| Insertion delay to any flop or SRAM clock pin | 595 ps | 186 ps | 335 ps | 366.3 ps |
| Skew across both levels | 100 ps | 17.7 ps | 12.6 ps | 24.8 ps |
| Partition latency equal across instances | 20 ps | | | pins 6.3 ps, port registers and memories 7.1 ps |
| Hold buffers (own) | under 10% of cell area | 4.5% | 6.3% | |
| Starting utilization of the partition (own) | 53% | 53.0% | | |
| SLVT cells (own) | at most 28% | 0% | 0% | 0% |
| Static IR drop | 1.0% partition, 2.0% top | 0.77% | 1.85% | |
| Primitives per 100 cycles, sustained | 100 | 100 (bench, seed 1) | 100 | |
| First primitive of a resident hit | 20 cycles | 15 | 15 | |
| DRC, LVS | clean | PASS | DRC and LVS PASS; routing check 3 markers | |
| Scan chains (own) | every chain shifts | 4 chains of 798 | 16 through the partitions, 4 on clk_core, 1 on clk_reg | |
| Power on the workload | estimate | 53.3 mW | 243.0 mW, with the four partitions | |

SRAM timing and power rest on the kit's abstract, typical-only models, so every
figure through a memory is an estimate.

## Using the repository

| Command | Does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: function checks of both levels (lock, design, bench, coverage, mutants), the hand-off checks on their bad inputs, the partition through placement with its gate, floorplan check and equivalence proof, and early sign-off of both levels |
| `make bench` | Every run of the testbench on the RTL |
| `make unpack`, `make top` | Each level from RTL to routed layout and hand-off views |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make checks` | Four-state simulation, scan shift through every chain, design statistics, the top's planted mutations, the hand-off checks on their bad inputs |
| `make top-flat`, `make top-clock-report` | Flat timing across both levels and the clock report |
| `make handoff` | After `make signoff`: every view of both levels in `build/handoff/`, checked against the layouts they came from, with a manifest |
| `make doc-tables RUN="..."` | The measured figures of the integration notes, from the reports of the named run |
| `make check-handoff-faults` | Each hand-off check on its bad input from `tests/cases/` |
| `make model` | The Murphi models of the residency protocol (outside CI; needs the Debian package rumur) |
| `make pictures` | Layout pictures in `doc/images/` |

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
