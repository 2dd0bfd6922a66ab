====================================
Release 1.1: decode follows the fill
====================================

Release 1.0 lost window cycles of the workload at seeds 5, 11, 19 and 22,
because the head of the lookahead queue waited until every page of its run was
valid, and a freshly placed reference began to decode only at V + 5, V being
the cycle of the run's last beat at the fill pins. Release 1.1 removes that
wait. The partition keeps a record of the staging lines written in each run
and reads a line only once it is written, and the top drops the late beats of
a freed cluster. R31, ``make signoff handoff SIGNOFF_ARGS=--record`` in a
fresh clone of b112827, is the run of the candidate. It took 52 minutes 58
seconds and gave SIGNOFF OPEN for both levels.

Granularity and place of the record
===================================

The partition was synthesized alone with three records, by the same script and
constraints, and the workload was run at seeds 1 to 24 with each. The record
sits in the partition, set by its own fill writes, because the top knows only
page validity and would have to send it over more pins.

.. list-table::
   :header-rows: 1

   * - Record
     - Cells
     - Netlist area with macros (um²)
     - Die at 53% (um²)
     - Window cycles lost, seeds 1 to 24
   * - None (release 1.0, 91ecc00)
     - 10,819
     - 8,171.1
     - 15,967
     - 5
   * - Per page, 128 flops
     - 12,181
     - 8,355.4
     - 16,351
     - 4 (seeds 11, 18, 19, 22)
   * - Per line, 512 flops (b112827)
     - 14,251
     - 8,649.3
     - 16,908
     - 0

The line record is the only one that loses no cycle, and it was kept. The
decoder bypass of the fill data, worth one more cycle, was not built.

Dispatch rule
=============

With dispatch on a credit alone, as the plan of the change gave it, the
workload also gave 100 at every seed, but the residency run failed::

    ERROR cycle 11668: the lookahead queue never filled while fills were held

Its phase sends 142 references with every fill held, and the partitions took
nine of them (four queued and one started in one partition, three and one in
the other), so the tile list never backed up. A command whose run is not yet
filled now goes only to a partition with all four credits back, and every
bench run passes. The review of this departure (rows D1 to D8 of the design
review) found that the rule bounds the back-up only when no run is filled, and
that an unfilled head for a partition with commands queued can hold up
dispatch to the others (D3). Both stand in the specification.

Late beats of a freed run
=========================

The first design held each freed run in a four-entry queue in the allocator
until every page was valid, and gated releases on the queue (R28, R29). The
review showed that one run held for beats its reference did not need, with
one more free behind it, stopped every release and lookup (D2). The queue was
replaced by orphan marks in the prefetcher: the freed cluster's outstanding
tags keep their tag until the last beat and their beats are dropped, and its
queued allocations are cancelled. The free comes at the release, as in 1.0.

R29 also failed gatesim on every run from the all-ones start::

    fails from ones: %Error: mcs_alloc.v:336: Assertion failed in mcs_tb.dut.u_resid_core.u_alloc

The allocator's simulation assertion was judged in the first edges, before the
synchronized reset had reached the logic. The one remaining assertion sits in
mcs_top and is gated by the reset pin, and gatesim passed 22 of 22 in R30 and
R31. An assertion in the partition's record was removed for the same reason.

Before and after
================

Release 1.0 is R27 on 2b41466; release 1.1 is R31 on b112827. Hit latency and
seeds are from ``make bench-seeds`` on each commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 partition
     - 1.1 partition
     - 1.0 top
     - 1.1 top
   * - Setup slack, SS (ps)
     - +48.4
     - +43.1
     - +52.4
     - +44.1
   * - Hold slack (ps)
     - +6.0
     - +8.0
     - +10.2
     - +7.5
   * - Cells after synthesis
     - 10,819
     - 14,251
     - 20,364
     - 21,584
   * - Cell area, routed (um²)
     - 2,238.9
     - 2,772.4
     - 4,715.9
     - 4,869.0
   * - Die area (um²)
     - 15,967
     - 16,908
     - 107,486
     - 112,392
   * - Power on the workload (mW)
     - 53.4
     - 54.3
     - 244.0
     - 247.7
   * - Static IR drop
     - 0.76%
     - 0.74%
     - 1.79%
     - 1.48%
   * - Hit latency (cycles)
     - 14
     - 14
     - 14
     - 14
   * - Rate at seeds 5, 11, 19, 22 (%)
     - 99, 99, 99, 99
     - 100, 100, 100, 100
     -
     -

Flat timing of both levels in R31 gave +31.7 ps of setup at SS and +7.4 ps of
hold at FF, and the cross-level paths +22.8 ps at FF (+25.6 ps in the clock
report; 1.0: +33.4 and +35.0 ps). The copies' latencies agree within 7.7 ps,
the longest insertion is 349.6 ps and the skew across levels 32.5 ps.

Workload at each seed, window cycles against primitives (1.0 on 91ecc00,
1.1 on b112827):

.. list-table::
   :header-rows: 1

   * - Seed
     - 1.0
     - Lost
     - 1.1
     - Lost
   * - 1
     - 11671 / 11671
     - 0
     - 11589 / 11589
     - 0
   * - 2
     - 11284 / 11284
     - 0
     - 11418 / 11418
     - 0
   * - 3
     - 10105 / 10105
     - 0
     - 10004 / 10004
     - 0
   * - 4
     - 10398 / 10398
     - 0
     - 10330 / 10330
     - 0
   * - 5
     - 9223 / 9221
     - 2
     - 9173 / 9173
     - 0
   * - 6
     - 10019 / 10019
     - 0
     - 9817 / 9817
     - 0
   * - 7
     - 10353 / 10353
     - 0
     - 10290 / 10290
     - 0
   * - 8
     - 9980 / 9980
     - 0
     - 9954 / 9954
     - 0
   * - 9
     - 10789 / 10789
     - 0
     - 10631 / 10631
     - 0
   * - 10
     - 9421 / 9421
     - 0
     - 9249 / 9249
     - 0
   * - 11
     - 10011 / 10010
     - 1
     - 10014 / 10014
     - 0
   * - 12
     - 9199 / 9199
     - 0
     - 9158 / 9158
     - 0
   * - 13
     - 13240 / 13240
     - 0
     - 13101 / 13101
     - 0
   * - 14
     - 9162 / 9162
     - 0
     - 9093 / 9093
     - 0
   * - 15
     - 9812 / 9812
     - 0
     - 9648 / 9648
     - 0
   * - 16
     - 8966 / 8966
     - 0
     - 8890 / 8890
     - 0
   * - 17
     - 8906 / 8906
     - 0
     - 8716 / 8716
     - 0
   * - 18
     - 12068 / 12068
     - 0
     - 12005 / 12005
     - 0
   * - 19
     - 9761 / 9760
     - 1
     - 9713 / 9713
     - 0
   * - 20
     - 10518 / 10518
     - 0
     - 10422 / 10422
     - 0
   * - 21
     - 9082 / 9082
     - 0
     - 9060 / 9060
     - 0
   * - 22
     - 13644 / 13643
     - 1
     - 13593 / 13593
     - 0
   * - 23
     - 9241 / 9241
     - 0
     - 9109 / 9109
     - 0
   * - 24
     - 8875 / 8875
     - 0
     - 8830 / 8830
     - 0

Paths of the record and of the free pins
========================================

``make unpack-record-paths`` on R31's routed partition, at SS and FF::

    u_decode.desc_line[5]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L) 1067.40  991.34   76.07 (MET)
    u_stage0.u_mem/addr_in[2] (fakeram_256x128) 1038.68  957.41   81.27 (MET)
    u_record.written[342]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1058.98  916.35  142.63 (MET)
    u_record.free_base_q[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1040.68  913.38  127.30 (MET)
    FF: u_record.written[75]$_SDFF_PP0_/SI  9.48 (MET), u_record.free_base_q[0]$_DFFE_PP_/D  32.80 (MET)

The worst path from the record runs from a line's flop through the descriptor
request's line select to the descriptor line register, +76.1 ps, and into the
staging macro's address +81.3 ps. The free pins have +127.3 ps of setup and
+32.8 ps of hold. These paths touch the staging macros' abstract, typical-only
timing and are estimates.

CI (``make ci``, 12 steps, ``make bench-seeds`` among them) passed in a fresh
clone of 581ee28 with an empty HOME in 16 minutes 32 seconds. The models ran
outside it: ``make model`` gave 17 runs as expected in 16.5 minutes (Residency
model checking).

Not met or not checked
======================

- Both die-area goals, which are the 1.0 outlines (pending rows).
- The partition's mutant draw, 24 of 30 (80%, bar 85%). The six survivors lie
  in single lines of the record, one header copy's page bit and the lower bound
  of the outside-run test, and no seed of the released testbench reaches them.
- Reads outside a run of a line that no run has written, and a cluster freed
  while requests of its run are queued, are checked only by the messages model
  (runs protocol_outside_read_waits and protocol_no_cancel).
- The hand-off check of R31 failed on the committed partition budget table,
  which the free pins had made stale; ``make doc-tables`` wrote it again from
  R31 and ``make handoff`` then passed, 32 views all matching their records.
- The dispatch rule's worst back-up (158 references) and D3's loss have no
  run of their own.
