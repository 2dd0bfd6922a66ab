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

The partition `mcs_unpack` is signed off: the whole sign-off run R16 on commit
07d3759 ended in SIGNOFF PASS. The top `mcs_top` is not signed off. Its last
whole run before the final one (R19, commit eca4b40) passed timing, clocks,
IR drop, LVS, gatesim, power and levels, and failed DRC (the M7 straps were
wider than the layer allows) and one port buffer (`rst_reg_n`); both are fixed
in commit 194cf55 and cdad9e7 and checked by the final run R20. The top's
mutant check cannot run, because the sign-off command's re-read of the RTL
fails the workload with no mutant on while the RTL, the synthesized and the
routed netlists all pass. It stands in `signoff/pending` as a fault of the
command, and `make check-top-mutants` (18 planted mutations, all caught) stands
in for it, so the best verdict the top can reach is SIGNOFF OPEN.

Open items, each listed in `signoff/pending`:

- the top's mutant check, as above;
- the workload gives `prim_rate_pct` below 100 on three of 24 seeds tried
  (11, 19 and 22), where a just-dispatched short reference waits on its own
  decode; sign-off runs seed 1, which gives 100;
- the specification's limits plan 28,000 cells for the top and 48,000 for the
  partition, twice the estimates of 14,000 and 24,000.

The synthesized design is smaller than the estimates: 10,457 cells in the
partition and 18,033 in the top, about 60,000 with four partitions, against
about 110,000. The partition's function is complete, and it is neither padded
nor cut. The RTL is frozen (see the specification, section RTL freeze).

## Targets and results

Figures are the sign-off command's unless marked. Runs are listed in
[runs/README.rst](runs/README.rst).

| Target | Limit | Partition | Top | Flat, both levels |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.9375 ns | +46.5 ps setup slack (R16) | +65.9 ps (R19) | +30.5 ps (R19, own script) |
| Hold, SS and FF, 10 ps uncertainty | met | +8.1 ps (R16) | +7.4 ps (R19) | +7.6 ps; cross-level paths +27.0 ps (R19, own script) |
| Scan shift | 10 ns | +3,396 ps (R16) | met (R19) | +197.5 ps setup at SS (R19, own script) |
| Port budgets (375, 420, 470 ps; register port 2.5 ns) | from the mean clock arrival | 40% of the period on every partition port | sdc and slack PASS (R19) | |
| Insertion delay to any flop or SRAM clock pin | 595 ps | 186 ps (R16) | 321 ps (R19) | 352.9 ps (R19, own script) |
| Skew across both levels | 100 ps | 17.7 ps (R16) | 19.1 ps (R19) | 32.9 ps (R19, own script) |
| Partition latency equal across instances | 20 ps | | | pins 11.1 ps, port registers and memories 11.5 ps (R19, own script) |
| Hold buffers | under 10% of cell area | 4.5% (flow, R16's layout) | 5.2% (flow, R18) | |
| Starting utilization of the partition | 53% | 53.0% (floorplan check) | | |
| SLVT cells | at most 28% | 0% | 0% | |
| Static IR drop | 1.0% partition, 2.0% top | 0.77% (R16) | 1.81% (R19, M7 at 0.8 um) | |
| Primitives per 100 cycles, sustained | 100 | 100 (bench, seed 1) | 100 | |
| First primitive of a resident hit | 20 cycles | 15 (bench) | 15 | |
| DRC, LVS | clean | PASS (R16) | LVS PASS, DRC failed M7 width (R19) | |
| Power on the workload | estimate | 53.3 mW (R16) | 242.9 mW with the four partitions (R19) | |

SRAM timing and power rest on the kit's abstract, typical-only models, so every
figure through a memory is an estimate.

## Using the repository

| Command | Does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: function checks of both levels (lock, design, bench, coverage, mutants), the partition through placement with its gate, floorplan check and equivalence proof, and early sign-off of both levels |
| `make bench` | Every run of the testbench on the RTL |
| `make unpack`, `make top` | Each level from RTL to routed layout and hand-off views |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make checks` | Four-state simulation, scan shift through every chain, design statistics |
| `make top-flat`, `make top-clock-report` | Flat timing across both levels and the clock report |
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
