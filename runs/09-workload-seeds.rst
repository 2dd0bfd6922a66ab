==========================================
Partition: workload seeds and decode start
==========================================

Runs R24 and R25, with the workload run of the testbench at seeds 1 to 24
before and after the change. The RTL is that of 046c0f2 (``FETCH_TAGS`` = 64)
with the partition changes of this record in the working tree. The partition
was rebuilt with the layout scripts of 5b8a8f1, unchanged since R4.

Failure
=======

Sign-off runs the workload at seed 1, which gives ``prim_rate_pct`` 100. At
other seeds the window holds a few cycles without a primitive. With 64 fetch
tags four of seeds 1 to 24 fell short, seed 5 as well as the three that R13's
record named:

.. code-block:: text

   window cycle 600 without a primitive: head 1 (part 1, dispatch bound 584, 6 of 6 out), next 2 (part 0, bound 584, accepted 523)
   window cycle 602 without a primitive: head 1 (part 1, dispatch bound 584, 6 of 6 out), next 2 (part 0, bound 584, accepted 523)
   ERROR cycle 15931: 9773 primitives in 9775 window cycles, expected one per cycle

Cause
=====

Traces of seeds 11, 19 and 22 show the same case in the first phase. Two
fresh misses of 6 triangles and 8 vertices land in partitions 0 and 1 at
about the same time, and the second reaches the head of the order while its
decoder still writes the vertices its last triangles need. Its last beat is
taken at the pins at edge 583 (V), the command starts at V + 5, reads the
header line first because a fresh miss never carries field widths, then the
descriptor, and writes vertex 7 at V + 17. The triangle that first uses
vertex 7 follows one that used vertex 5, and the window opens at V + 17, so
the gap before that triangle falls inside it. Seed 5 has the same cause at a
fresh reference of 120 triangles whose seventh triangle needs vertex 10.

Three cycles of the chain could be removed inside the partition: the header
read, the cycle between a vertex's field stage and the issue of the triangle
that uses it, and the cycle between the descriptor's return and the first
index request.

Fix
===

The partition keeps the widths field of the first line of the last four
pages filled into it, with the page number. A refill of a page replaces its
own entry, so an entry always equals its staging line. A command without
widths whose base page has an entry starts as one with widths, so a fresh miss
no longer reads its header line. A triangle may now issue when a corner's
vertex is in the field stage, and that corner is taken from the write data in
the cycle after the issue. A triangle with an index past nv issues once the
last vertex is that close, as the triangle before it does. The index buffer
asks for its first line in the cycle in which the slot begins rather than a
cycle later.

The decoder now writes vertex i of a fresh miss at V + 9 + i, and the triangle
that needs it reaches the primitive port at V + 11 + i, one cycle after the
window opens for i = 7. That is the limit of one vertex per cycle into the
vertex macros, which the specification now states in its section
"Throughput bound". The hit latency fell from 15 to 14 cycles.

Each cycle saved moves the timing of the whole run, so the failing seeds shift
rather than vanish. With only the first two changes seed 11 passed and seed 3
failed, at a fresh reference of 158 triangles whose header had no copy and
whose header and descriptor reads were held three cycles by fill writes to
their staging pairs. A trial on a copy of the top that dispatches in the cycle
in which the last page-valid bit is set, one cycle earlier, passed seeds 19
and 22 but still lost two cycles at seed 5 and one each at seeds 11 and 18,
the latter at an index read held by a fill write. The top was left as it is.

Before and after
================

Workload run, primitives against window cycles:

.. list-table::
   :header-rows: 1

   * - Seed
     - RTL of 046c0f2
     - This change
   * - 1
     - 11700 / 11700 (100)
     - 11671 / 11671 (100)
   * - 2
     - 11290 / 11290 (100)
     - 11284 / 11284 (100)
   * - 3
     - 10132 / 10132 (100)
     - 10105 / 10105 (100)
   * - 4
     - 10405 / 10405 (100)
     - 10398 / 10398 (100)
   * - 5
     - 9226 / 9228 (99)
     - 9221 / 9223 (99)
   * - 6
     - 10024 / 10024 (100)
     - 10019 / 10019 (100)
   * - 7
     - 10412 / 10412 (100)
     - 10353 / 10353 (100)
   * - 8
     - 9999 / 9999 (100)
     - 9980 / 9980 (100)
   * - 9
     - 10763 / 10763 (100)
     - 10789 / 10789 (100)
   * - 10
     - 9324 / 9324 (100)
     - 9421 / 9421 (100)
   * - 11
     - 10083 / 10084 (99)
     - 10010 / 10011 (99)
   * - 12
     - 9211 / 9211 (100)
     - 9199 / 9199 (100)
   * - 13
     - 13212 / 13212 (100)
     - 13240 / 13240 (100)
   * - 14
     - 9176 / 9176 (100)
     - 9162 / 9162 (100)
   * - 15
     - 9819 / 9819 (100)
     - 9812 / 9812 (100)
   * - 16
     - 8971 / 8971 (100)
     - 8966 / 8966 (100)
   * - 17
     - 8878 / 8878 (100)
     - 8906 / 8906 (100)
   * - 18
     - 12072 / 12072 (100)
     - 12068 / 12068 (100)
   * - 19
     - 9773 / 9775 (99)
     - 9760 / 9761 (99)
   * - 20
     - 10538 / 10538 (100)
     - 10518 / 10518 (100)
   * - 21
     - 9099 / 9099 (100)
     - 9082 / 9082 (100)
   * - 22
     - 13660 / 13663 (99)
     - 13643 / 13644 (99)
   * - 23
     - 9211 / 9211 (100)
     - 9241 / 9241 (100)
   * - 24
     - 8901 / 8901 (100)
     - 8875 / 8875 (100)

The cycles lost fell from 8 to 5. Seeds 11, 19 and 22 now lose one cycle each,
at the window's first cycle:

.. code-block:: text

   window cycle 600 without a primitive: head 1 (part 1, dispatch bound 584, 6 of 6 out), next 2 (part 0, bound 584, accepted 523)
   window cycle 1864 without a primitive: head 160 (part 2, dispatch bound 1845, 120 of 120 out), next 161 (part 3, bound 1846, accepted 1560)
   window cycle 1865 without a primitive: head 160 (part 2, dispatch bound 1845, 120 of 120 out), next 161 (part 3, bound 1846, accepted 1560)

Every other testbench run passes, and the latency run prints
``hit_latency_cycles`` 14. The eleven runs of the testbench give the same cycle
counts in both simulators, and pass from random and all-ones start states. The
four-state check and the scan-shift check of the routed partition pass, with
four chains of 820 flops.

Synthesis (``make unpack-synth``) and layout (``make unpack``), R13 against
R24:

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R24
   * - Cells after synthesis, registers
     - 10,464, 3,192
     - 10,826, 3,280
   * - Synthesis worst slack, ideal clock, before repair (ps)
     - −165.8
     - −130.9
   * - Synthesis estimate of the layout
     - met with 3 ps
     - met with 6 ps
   * - Die (um)
     - 125.82 × 125.82
     - 126.36 × 126.36
   * - Setup WNS after the clock tree (ps)
     - +35.1
     - +37.2
   * - Setup WNS routed (ps)
     - +42.0
     - +39.9
   * - Hold WNS routed (ps)
     - +7.6
     - +9.0
   * - Cells routed
     - 13,623
     - 14,226
   * - Cell area routed (um²)
     - 2,140.2
     - 2,238.9
   * - Hold buffers
     - 1,302 (4.5%)
     - 1,577 (5.3%)
   * - Router violations
     - 0
     - 0

.. code-block:: text

   route setup_wns 39.9 setup_tns 0.0 hold_wns 9.0 hold_tns 0.0 cells 14226 area 2238.9 hold_cells 1577 hold_area_pct 5.3 slvt_pct 0.0
   route drc_violations 0

The floorplan and scan check passed.

Sign-off (R25) passed every check. A first whole run failed only ``record``,
because the figures recorded in R16 had moved, and the run with ``--record``
renewed them:

.. code-block:: text

   fail synth_cells: 10819, recorded as 10457 (within 209)
   fail cell_area_um2: 2238.9, recorded as 2140.2 (within 42.8)
   SIGNOFF PASS mcs_unpack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R25
   * - Setup slack, SS (ps)
     - +46.5
     - +48.4
   * - Hold slack, FF (ps)
     - +8.1
     - +6.0
   * - IR drop
     - 0.77%
     - 0.76%
   * - Power on the workload (mW)
     - 53.3
     - 53.4
   * - Lines, branches covered
     - 100%, 99.6%
     - 100%, 99.6%
   * - Mutants, control mutants caught
     - 93%, 100%
     - 86.7% (26 of 30), 100%

The mutant draw moved with the new expressions. Of the four survivors, two
are in the new logic. A wrong bit in a stored page of the header copy
(``u_headers.page3[4]`` stuck at 1) would give a false hit only when a page
16 below a copied base page is filled after it with other widths, which no
run produces. Forcing ``passing2`` to 1 in the bypass changes only a corner
past nv, whose value the specification leaves open, because the cycle-later
bypass takes precedence in the corner select. The other two
(``write_now & vtx_wlast`` in ``done_next``, and ``delta_active`` inverted)
are in logic that this change did not touch, and the first of them also
survived in R20. They want better testbench phases.

Still open
==========

Seeds 5, 11, 19 and 22 still fail the workload run, and ``workload-seeds``
stays on the pending list. Their seeds cannot stand in the testbench as
listed misses, because the bench takes at most twelve runs and has one free,
and a failing run would also fail the netlist runs and leave the mutant check
without a passing bench.

The partition's die grew from 125.82 to 126.36 um on a side, 15,966.8 um²,
inside the goal of 15,650 to 16,000 um². The top has not been rebuilt
with the new partition views, so its floorplan, flat timing and clock report
were not repeated. The flow figures are estimates on the kit's abstract,
typical-only SRAM timing. Seeds 2 to 24 of the workload run were run in one
simulator only.
