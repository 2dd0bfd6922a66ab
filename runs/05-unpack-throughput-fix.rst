=========================
Partition: throughput fix
=========================

Run R13, with the testbench runs before and after the change. The RTL change
is 0972a6a. The partition was rebuilt from it at 00:31 to 00:32 with the
layout scripts of 5b8a8f1, which had not changed since R4.

Failure
=======

The testbench counts every cycle in which the head reference and the next one
sit in two partitions, both dispatched with every page valid and with
``prim_ready`` high, and expects one primitive in each such cycle (the
specification, section "Dispatch, decode and merge"). On the RTL of 0be5e8c
the boundary run failed in three phases, and the workload run printed
``prim_rate_pct`` 99 on seven of its first eight seeds:

.. code-block:: text

   long references two in a row in one partition after a third: 4593 primitives in 4602 window cycles
   short references three in a row in one partition: 1081 primitives in 1149 window cycles
   two short references then a long one in one partition: 2312 primitives in 2368 window cycles

Cause
=====

Two faults in the partition left the output idle.

A vertex slot was freed only after the last primitive of its reference had
left the output, plus two cycles. When a long reference followed two short
ones in the same partition, it could not start decoding until the first short
one gave up its slot, and the eight triangles of the second short one did not
cover the decoding that the long one needed before its first triangle. A command
without field widths also spent a decoder cycle on its header line when it
started. These are the output gaps after short references (F1).

The index buffer asked for a new line by its count alone and did not count a
line popped in the same cycle. A last index line with one triangle then left
the two-line buffer empty for a cycle, which gave the one-cycle bubble between
two long references (F2).

Fix
===

The slot is now free in the cycle its last triangle reads the vertex register
files, provided that its release has been loaded and all its vertices are
written. The next command starts a cycle later and writes its first vertex four
cycles after its start, so no write meets a read of the old reference. The
slot bit that travelled with each primitive in the output register
(``prim[210]``) is gone. When the command in the head register carries no
widths (``cmd_data[12]`` low) and the decoder's descriptor port is idle, the
decoder reads that command's header line ahead and keeps its twelve widths, so
the command starts as one with widths. The index request now counts a line
popped in the same cycle.

Before and after
================

Testbench, boundary run with seed 1, primitives against window cycles:

.. list-table::
   :header-rows: 1

   * - Phase
     - RTL of 0be5e8c
     - RTL of 0972a6a
   * - Long references two in a row after a third
     - 4593 / 4602
     - 4593 / 4593
   * - Short references three in a row
     - 1081 / 1149
     - 1081 / 1081
   * - Two short references then a long one
     - 2312 / 2368
     - 2312 / 2312
   * - Every other phase
     - one per cycle
     - one per cycle

Workload run, seeds 1 to 8:

.. list-table::
   :header-rows: 1

   * - Seed
     - RTL of 0be5e8c
     - RTL of 0972a6a
   * - 1
     - 11589 / 11594 (99)
     - 11589 / 11589 (100)
   * - 2
     - 11439 / 11441 (99)
     - 11439 / 11439 (100)
   * - 3
     - 10030 / 10037 (99)
     - 10035 / 10035 (100)
   * - 4
     - 10308 / 10314 (99)
     - 10310 / 10310 (100)
   * - 5
     - 9133 / 9140 (99)
     - 9133 / 9133 (100)
   * - 6
     - 9983 / 9992 (99)
     - 9981 / 9981 (100)
   * - 7
     - 10312 / 10312 (100)
     - 10312 / 10312 (100)
   * - 8
     - 9790 / 9799 (99)
     - 9791 / 9791 (100)

Layout, flow figures at SS and FF (R4 against R13):

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R13
   * - Cells after synthesis, registers
     - 10,386, 3,184
     - 10,464, 3,192
   * - Setup WNS placed, ideal clock (ps)
     - +71.5
     - +59.8
   * - Setup WNS after the clock tree (ps)
     - +28.9
     - +35.1
   * - Setup WNS routed (ps)
     - +35.2
     - +42.0
   * - Hold WNS routed (ps)
     - +8.7
     - +7.6
   * - Cells routed
     - 13,327
     - 13,623
   * - Cell area routed (um²)
     - 2,119.9
     - 2,140.2
   * - Hold buffers
     - 1,172 (4.1%)
     - 1,302 (4.5%)
   * - Router violations
     - 0
     - 0

.. code-block:: text

   route setup_wns 42.0 setup_tns 0.0 hold_wns 7.6 hold_tns 0.0 cells 13623 area 2140.2 hold_cells 1302 hold_area_pct 4.5 slvt_pct 0.0
   route drc_violations 0

The floorplan and scan check passed on R13, with four chains of 798 flops.
All eleven testbench runs pass on the new RTL in two simulators with the same
cycle counts, and from random and all-ones start states.

Still open
==========

Workload seeds that sign-off does not run still show short gaps, and the
testbench fails them. Of seeds 9 to 24, fourteen fell short before the change
and three after it: seed 11 (10037 in 10039), seed 19 (9670 in 9672) and
seed 22 (13671 in 13674). Each is a gap in the middle of a freshly dispatched
miss of six triangles and eight vertices, about 600 cycles into the run, where
the decoder is the limit. In seed 11 one index read was also held for three
cycles by fill writes to its pair.

With two slots, a gap can also occur by cycle count alone. Take references A,
B and C back to back in one partition, with the next reference in another
partition and B already decoded. C starts one cycle after A's last triangle
read and gives its first triangle six cycles after that, while B fills the
output in between, so there is no gap when B has at least six triangles. When
the decoder is the limit, there is no gap when B's vertex count plus seven is
at most the triangle count of A and B together. The specification states both
limits in its section "Dispatch, decode and merge", but the testbench still
counts such cycles in its window, as the failing seeds show.

R13's flow timing is an estimate. Its sign-off run is R15.
