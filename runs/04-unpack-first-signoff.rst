===============================
Partition: first whole sign-off
===============================

Runs R8 (23:54 to 00:06) and R15 (00:52 to 01:03). R8 ran the sign-off
configuration of 131fbbf on the routed partition of R4, built from the RTL of
0be5e8c, with the testbench that later landed in bcce23c. R15 ran the
configuration of bcce23c on the rebuilt partition of R13. Before R8, the
function-only runs R6 and R7 had already failed the boundary run, with 1081
primitives in 1150 window cycles.

Failures
========

R8 passed twenty checks and failed eight:

.. code-block:: text

   FAIL  structure    4 of 7 items passed, 41 s
           fail constant_output: 46 constant outputs not listed under [[allow]] what = "constant_output": po_data[210], po_data[211], po_data[212], po_data[213], po_data[214] and 41 more
           fail listed: 3 [[allow]] names that match no finding: constant_output po_data[255:210], unread_input cmd_data[63:50], unread_input cmd_data[11:7]
   FAIL  bench        12 of 14 items passed, 570 s
           fail run/test=workload,seed=1: BENCH FAIL, after: ERROR cycle 16941: 11589 primitives in 11594 window cycles, expected one per cycle
           fail run/test=boundary,seed=1: BENCH FAIL, after: ERROR cycle 17710: long references two in a row in one partition after a third: 4593 primitives in 4602 window cycles, expected one per cycle
   FAIL  gatesim      0 of 22 items passed, 708 s
           fail synth/test=latency,seed=1: fails from seed3, ones: %Error: tb/mcs_tb.sv:653: Null pointer dereferenced
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mcs_unpack: run once with --record, and commit it
   SIGNOFF FAIL mcs_unpack (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Coverage, mutants, power and IR each stopped with an error because each needs
a passing workload run first, so none of them was measured.

Diagnosis and what followed
===========================

Output gaps. The workload and boundary failures are the two throughput faults
of the partition, the gaps after short references in one partition (F1) and
the one-cycle bubble between two long references (F2). They were fixed in the
RTL in 0972a6a, and the partition was rebuilt as R13 (see
"Partition: throughput fix").

Structure allowances. The configuration listed the constant outputs and unread
inputs as bus ranges (``po_data[255:210]``). The check matches the names of
single bits, so none of the three entries matched anything, and all 46
constant outputs and 19 unread inputs were reported. The entries now list bit
name patterns, with their reasons unchanged, in 8fe4053.

Testbench crash from random start states. The gate-level runs start from three
random states and from all ones, which also fill the testbench's own
uninitialized variables and reseed its random numbers. From seed 3 and from
all ones, nine of the eleven runs on the synthesized netlist stopped on a null
handle at line 653 of ``tb/mcs_tb.sv``, and the other two failed on the output
gaps from every start. The report held ten more failures on the final netlist.
The testbench had relied on the initial values of its own variables. It now
initializes its random handles and its shadow entry table at declaration or at
time 0, ignores every port until the first reset has acted, and never reads a
cluster image for a page that it does not own. All 33 runs from seeds 3 and 7
and from all ones passed with every variable given a random initial value, and
the fix landed in bcce23c. The bench check of R6 took 76 s, of which 3.4 s was
simulation and the rest the build. The longest runs were shortened all the
same, to keep the gate-level runs short.

Record. ``runs/signoff.csv`` has no row for the partition yet. It is written
with ``--record`` once a run's figures are worth keeping.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Check or figure
     - R8 (RTL 0be5e8c, layout R4)
     - R15 (RTL 0972a6a, layout R13)
   * - bench
     - FAIL, 12 of 14
     - PASS, 14 of 14
   * - structure
     - FAIL, 4 of 7
     - PASS, 7 of 7
   * - gatesim
     - FAIL, 0 of 22
     - PASS, 22 of 22
   * - coverage
     - ERROR
     - PASS, 3 of 3
   * - mutants
     - ERROR
     - PASS, 93.3% killed, 2 survivors
   * - power
     - ERROR
     - PASS, 53.3 mW
   * - ir
     - ERROR
     - PASS, 0.77% (4.9 mV)
   * - record
     - ERROR
     - ERROR, no row yet
   * - slack, setup at SS (ps)
     - PASS, +43.9
     - PASS, +46.5
   * - slack, hold at FF (ps)
     - PASS, +7.5
     - PASS, +8.1
   * - drc, unjudged markers in stock rules
     - PASS, 14,921
     - PASS, 14,731
   * - Cell area (um²)
     - 2,119.9
     - 2,140.2
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL, record only

R15 failed only the record check, because ``runs/signoff.csv`` still has no
row for the partition. Its other figures are a clock latency of 186 ps at SS,
17.7 ps skew, 11.9 ps port skew, 100% line coverage and 99.6% branch
coverage. Its power figure of 53.3 mW is the input that the top's IR check
lacked in R14, and that check has not been rerun since.

Not checked
===========

The DRC check ran on 36 of the die's 169 windows, and markers in rules that
stock blocks also break were not judged (14,921 in 12 rules in R8, 14,731 in
11 rules in R15). LVS traced the GDS's metal
and vias to the cells' pins, because the kit has no LVS deck, and took the
memories as black boxes with their LEF pins. Equivalence was proved only with
``scan_en`` low and without the four ``scan_out`` ports. Every path that
touches a memory is timed on typical-only views and is an estimate. The
crossings check took the scan inputs as constant, so it did not search the
scan chains. In R15 the memories' power is only what their Liberty states, so
power and IR drop are estimates, and the activity came from a run without cell
delays. Two mutants survived in R15 and have no test that kills them yet:
``write_now & vtx_wlast`` stuck at 0 in the logic of ``u_tri.done_next``, and
``u_cmdq.behind`` stuck at 0 in the logic of ``u_cmdq.head_from_pin``.
