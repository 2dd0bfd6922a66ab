==============================
Partition: first routed layout
==============================

Runs R2 and R4. R2 was routed on a stub netlist of the partition, and R4 was
the first run on the real RTL, with views written at 23:27. R4 took the RTL of
0be5e8c and the layout scripts that landed in 5b8a8f1. The logs of R2 were not kept, so its violation counts are the ones
written down at the time of the run.

Memory pin edges
================

The partition contains four 256x128 staging memories along the north edge and
three 128x64 vertex register files in the south half. Their signal pins are
24 nm squares on the macro edge, beside the macro's own M4 supply bars. In the
first routed stubs the pin edges were not aligned to the M5 tracks or straps.
Where an M5 track ran over a pin, the router dropped a via straight into the
pin and patched M4 into the supply bars beside it. A core M5 strap one or two tracks
from the edge added spacing faults between pins that stand 144 nm apart. These
runs ended with 735 to 1,068 router violations, all at the vertex register
files.

The floorplan now places every memory so that its pin edge falls midway
between two M5 strap pairs and its pin centres fall between two M5 tracks.
Every pin is then entered on M4 from outside the macro. The stub routed with no
violation after this change, and so did every partition run since.

.. list-table::
   :header-rows: 1

   * - Run
     - Pin placement
     - Router violations
   * - R2, before the change
     - Pin edges not aligned, M5 tracks over some pins
     - 735 to 1,068
   * - R2, after the change
     - Pin edges between strap pairs, pins between tracks
     - 0
   * - R4
     - As above, real RTL
     - 0
   * - R13
     - As above, RTL of 0972a6a
     - 0

Memory clocks
=============

Two ways of clocking the memories were compared. With the memory clock pins
detached before the tree was built and each one later hung on the nearest
register leaf, the staging memories came 25 to 100 ps later than the
registers. The registers around them all sit behind clock gates, so the
nearest ungated leaf was 75 to 95 um away. With the memory clock pins left on
the clock net, the tree builder gave each memory a leaf of its own off the
register tree's branches, within 8 ps of the registers' mean arrival. That
second way was kept. The trial with detached pins was measured on an earlier
build whose logs were not kept.

.. list-table::
   :header-rows: 1

   * - Memory clock pins
     - Staging memories against the register mean
     - Vertex register files against the register mean
   * - Detached, hung on the nearest leaf after the tree
     - +25 to +100 ps
     - not kept
   * - Left on the clock net (kept)
     - within 8 ps
     - within 8 ps

The macro clock report of the rebuild R13, which keeps the same clocking,
reads as follows:

.. code-block:: text

   registers 196.1 ps (mean)
   u_stage0.u_mem           clk   193.0 ps (-3.0)
   u_stage3.u_mem           clk   199.2 ps (+3.1)
   u_vtx0.u_mem             rclk  191.3 ps (-4.8)
   u_vtx2.u_mem             wclk  199.7 ps (+3.6)

Results of R4
=============

The tree was built with sink clusters of 30 within 60 um and a skew target of
30 ps. Registers are clocked at 187 ps mean at SS, with 6 ps local skew over
six levels. The routed shift-mode summary of R4 is kept in the build:

.. code-block:: text

   route.shift setup_wns 3390.7 setup_tns 0.0 hold_wns 8.7 hold_tns 0.0 cells 13327 area 2119.9 hold_cells 1172 hold_area_pct 4.1 slvt_pct 0.0

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Hold buffers
   * - Placed, ideal clock
     - +71.5
     - +0.7 before repair
     - 11,980
     - 0
   * - Clock tree
     - +28.9
     - +9.0
     - 12,558
     - 403 (1.5% of area)
   * - Routed, flow extraction
     - +35.2
     - +8.7
     - 13,327
     - 1,172 (4.1% of area)
   * - Routed, sign-off timing (R5)
     - +50.7
     - +7.9
     -
     -

The path with the least margin ran through the 32-bit accumulator of
``u_convert`` (``acc_z[0]`` to ``acc_z[30]``, 20 cells). No path needed
another pipeline stage.

Not checked
===========

The stub runs were not kept, and no run separates the effect of the strap
rule from that of the track rule. All memory timing uses the kit's
typical-only views and is an estimate. On the present netlist of about 10,400
cells the core is 123.5 um wide, so the vertex register files sit on the south
edge below the staging memories. At the planned 24,000 cells the core grows to
about 140 um and they move 12 um up, and that placement has not been routed.
