=========================
The 1.2 GHz speed grade
=========================

The 1.2 GHz grade builds the release 1.3 RTL a second time, at 0.8333 ns, as
the levels ``mcs_unpack_1200`` and ``mcs_top_1200``. The function, the ports,
the testbench and every cycle count are those of release 1.3. The grade's
clocks, budgets, targets and outline are given in the specification, section
Speed grades, and its review in rows R26 to R34. ``make GRADE=1200`` builds
it: each level has its own settings (``flow/mcs_unpack_1200``,
``flow/mcs_top_1200``), constraints, design file, sign-off configuration and
build folder, and the grade reads SLVT cells beside LVT and RVT in synthesis,
layout, the GDS merge and equivalence. No RTL was changed, so the 1.0667 GHz
grade's layouts stay those of release 1.3.

Trial
=====

R44 synthesized and placed the grade in the working tree of 5c2dd18. Placed
timing is the flow's, at SS with the scan flops, clock gates, 5% OCV and 30 ps
of uncertainty in, on the placer's wire estimates.

==============================  =====================  =====================
Figure                          ``mcs_unpack_1200``    ``mcs_top_1200``
==============================  =====================  =====================
Cells after synthesis           14,457 (6.1% SLVT)     23,494 (7.6% SLVT)
Outline at 53%                  130.032 × 130.140 um   576.180 × 195.210 um
Cells after placement           16,204 and 224 spares  29,443 and 336 spares
Setup at placement, SS          +38.8 ps               +47.9 ps
SLVT after placement            6.7%                   14.8%
==============================  =====================  =====================

Placed timing was already above zero at both levels, so the full pass
followed without a lever. The worst placed paths were those that the
specification's table of slack sources names:

- partition: the accumulator into the primitive register (``u_convert.acc_y``
  to ``u_out.prim``, +38.8 ps) and the decoder's writes into the staging
  memories (+39.6 ps);
- top: the residency loop's lookahead registers (``u_lookahead.out0`` to
  ``out1``, +47.9 ps), the residency bank reads into them (+50.2 ps) and
  ``fetch_ready`` into the prefetch address (+54.8 ps).

Synthesis' own slack (−114.7 ps for the partition, −309.8 ps for the top) is
no guide here: the 1.0667 GHz grade's synthesis reads −139.5 and −392.3 ps and
signs off at +43.1 and +31.8 ps.

First full pass
===============

R44 took both grade levels to GDS and sign-off. Three faults of the grade's
flow showed and were mended on the way:

- The first route stopped at fill with ``DPL-0050`` (no filler for the SLVT
  implant). The grade's rows take SLVT fill and decap cells as well.
- The GDS merge read only the LVT and RVT layouts and left every SLVT cell
  empty. It now reads the grade's thresholds.
- Flat timing and the clock report read ``constraints/mcs_top.func.sdc``
  whatever the level, so the grade's first flat timing ran at 0.9375 ns and
  gave +116.6 ps. Both now read the level's own constraints, and the same
  layouts gave +12.4 ps at 0.8333 ns.

R44's sign-off failed at both levels only in the record check, which needs a
``--record`` run, and at the top in the levels check, which follows the
partition's verdict. Every other check passed: partition setup +21.8 ps,
hold +3.5 ps, top setup +30.1 ps, hold +10.2 ps.

Attempts
========

Flat timing read the partition's accumulator in ``u_unpack0`` 9.4 ps worse
than the partition alone::

    12.4 u_unpack0/u_extract.delta_z[11] -> u_unpack0/u_convert.acc_z[31]   (flat, SS)
    21.8 u_extract.delta_z[0]            -> u_convert.acc_z[11]             (partition sign-off, SS)

The launch clock in the flat design arrives 51 ps after the capture clock,
less 38.8 ps of common path, so the path loses about 12 ps of skew that the
partition alone does not see. R45 gave the partition's repair a setup margin
of 15 ps (the 1.0667 GHz grade keeps 0). The partition came out with 1.1%
more cell area and fewer SLVT cells.

The new partition views moved the top's placement, and R45's top route
stopped with 41 markers that mending could not clear, all at 13 read-data pins
of ``u_resid0.u_mem``. The router had reached them from the M5 track 44 nm
inside the mirrored macro's pin edge, and the via's cover on M4 met the
register file's supply bars 24 nm from the pins::

    violation type: Metal Spacing  srcs: net:_06891_ net:VDD  bbox = (196.3880, 7.4640) - (196.4240, 7.4880) on Layer M4

In R44 the same pin was reached through a via on the track 52 nm outside the
edge. R46 blocks the M5 track just inside each register file's pin edge with
an obstruction at the floorplan (grade only), and the top then routed clean.
The 1.0667 GHz grade has the same geometry and routed clean in every run, so
its floorplan was left as released.

===================================  ==========  ================  ================
Figure                               R44         R45               R46
===================================  ==========  ================  ================
Partition setup, route, flow         +19.3 ps    +31.7 ps          (R45's partition)
Partition hold, route, flow          +7.5 ps     +8.6 ps
Partition cell area                  2,797.1     2,829.1 um²
Partition setup, sign-off            +21.8 ps    +38.6 ps
Partition hold, sign-off             +3.5 ps     +6.2 ps
Partition SLVT                       5.2%        4.4%
Top setup after the ECO, flow        +20.4 ps    route stopped     +19.3 ps
Top hold after the ECO, flow         +10.4 ps                      +9.4 ps
Top hold buffers                     7.3%                          6.9%
Top SLVT                             22.6%                         18.3%
Flat setup at SS                     +12.4 ps                      +9.0 ps
Flat hold at FF                      +8.2 ps                       +8.6 ps
===================================  ==========  ================  ================

R44's flat figures are on both levels' sign-off extraction, R46's on the
flow's own extraction of its final views, on which the top's output path
``u_rst_core.port_q`` to ``prim_valid`` is the worst (+9.0 ps).

First record run and the output budget
======================================

R47 ran ``make signoff THREADS=8`` and then ``make GRADE=1200 signoff
handoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of 4948d35 with an
empty build folder. The 1.0667 GHz grade passed whole (below). Both grade
levels gave SIGNOFF PASS (27 and 29 checks) and the grade's own checks passed,
but flat timing stopped the run at the top's output budget::

    func SS setup_wns -7.3 ... (u_rst_core.port_q -> prim_valid)

The top alone reads the same path at +21.1 ps. Its budget counts from the
mean clock arrival, which the constraints take from a reference register. In
the top alone that register is one of the top's own (321.0 ps, with 25.3 ps
of common clock path with ``port_q``), and flat timing takes a register of
``u_unpack3`` (310.3 ps, 7.5 ps of common path). ``port_q`` itself is
clocked at 380.4 ps, 60 ps after the mean, so the path has little to spare
under either reading, and the flat one is the stricter. From 62e69f7 the
grade top's last repair aims at 50 ps in place of 20 ps. On the flow's
extraction that took flat setup from +9.0 to +22.9 ps, the worst path then
being the partition's accumulator again. The ECO added 837 cells and resized
394, and the top's hold buffers stayed at 6.8% of its cell area.

Second record run and the decision
==================================

R48 ran ``make GRADE=1200 signoff handoff SIGNOFF_ARGS=--record THREADS=8``
in a fresh clone of 62e69f7. Both grade levels gave SIGNOFF PASS (partition
+38.6 ps setup and +6.2 ps hold, top +32.7 and +8.6 ps), the grade's own
checks passed, and flat timing met at +18.8 ps at SS and +5.5 ps of hold at
FF. The clock report then stopped the run::

    u_unpack0  pin  179.4  ...   u_unpack2  pin  143.7
    port_registers  copies within  41.5 ps
    clock limits: 3 missed

The top's tree had reached the four partition clock pins within 15.8 ps at
the clock stage, and routing and its repairs took ``u_unpack0`` and
``u_unpack1`` 18 ps later. R47's layouts, whose top shares R48's floorplan,
tree and route, give the same 35.7 and 41.5 ps when the clock report is run on
them. The spread is that of R46's top, so it came with the new partition
views and the blocked track, not with the 50 ps ECO.

Each of the three attempts mended what it aimed at and cost something that
R44 had met, and R44's layouts met every target of the grade. The grade's
flow was therefore set back to R44's (9302f63, the flat script's fix kept),
and R49 signs off that layout. Its thinner margins are listed below.

The 1.0667 GHz grade
====================

R43 built the 1.0667 GHz grade from RTL to GDS (``make unpack top-final
THREADS=8``) in a fresh clone of fc0c7e1, after the flow scripts had been
changed to read each level's settings and the budget views to read the
partition's constraints. ``scripts/compare_layouts.py`` found all 17 files
equal to release 1.3's release run R42 (netlists, DEF, LEF, SPEF, Liberty
and GDS).

In R47 (fresh clone of 4948d35, 18:13 to 18:57, ``make signoff THREADS=8``)
both levels gave SIGNOFF PASS again (29 and 30 checks, the lock compared and
every figure within release 1.3's record), the project's own checks passed
(four-state, scan shift, design statistics, 33 of 33 planted mutations, the
held-run and boundary checks, the hand-off faults, the spare checks and their
bad layouts, the held-run check on both netlists), flat timing gave +32.1 ps
at SS, and the clock report met its limits. Its 17 layout files equal R42's.
After 4948d35 its layout scripts changed only where 9302f63 wrote the partition's setup margin of 0 back into the repair commands in place of a setting of 0, and its floorplan lost a step that it never ran.

Record run R49
==============

R49 is ``make GRADE=1200 signoff handoff SIGNOFF_ARGS=--record THREADS=8``
in a fresh clone of 9302f63 with an empty build folder, from 20:47 to 21:29. Both grade levels gave SIGNOFF PASS (27 and 29 checks), and the record check wrote their rows into ``runs/signoff.csv``. In the same run the grade's own checks passed on its build folders (scan shift through every chain of both levels, design statistics, the floorplan, spare and revision checks at every stage and on their bad layouts), flat timing met, the clock report met its limits, the pin order held, and ``make GRADE=1200 handoff`` wrote 32 views, all matching (the check's last line said 20: it counted the budget view's timed pins, a fault of its message found and fixed in release 1.4's job), with the slow budget view checked against the budget SDC (19 ports). ``make GRADE=1200 pictures`` drew the committed pictures of the grade from it. R49 repeats R44's figures exactly.

The table gives R49's figures for the 1.2 GHz grade beside R42's for the
1.0667 GHz grade (release 1.3; R47 repeated them on equal layouts). Sign-off
figures are the sign-off command's, "own" figures the project's scripts on
the same layouts.

==============================================  ====================  ====================
Figure                                          1.2 GHz (R49)         1.0667 GHz (R42)
==============================================  ====================  ====================
Period                                          0.8333 ns             0.9375 ns
Cells after synthesis, partition / top          14,457 / 23,494       14,251 / 23,607
Cell area, partition / top (um²)                2,827.6 / 5,270.8                   2,836.3 / 5,235.2
Die, partition / top (um²)                      16,922 / 112,476      16,908 / 112,392
Starting utilization of the partition (own)     53.0%                 52.9%
Setup at SS, partition / top                    +21.8 / +30.1 ps                   +43.1 / +31.8 ps
Hold at FF, partition / top                     +3.5 / +10.2 ps                   +7.2 / +8.8 ps
Flat setup at SS / hold at FF (own)             +12.4 / +8.2 ps                   +32.1 / +7.2 ps
Cross-level hold at FF, flat / clock report     +25.5 / +27.2 ps                   +21.4 / +25.3 ps
Skew across both levels (own)                   29.5 ps                   35.5 ps
Longest insertion (own)                         355.2 ps                   355.5 ps
Partition copies, port registers (own)          10.3 ps                   11.9 ps
Static IR drop, partition / top                 0.83% / 1.82%                   0.74% / 1.48%
Power on the workload, partition / top          61.1 / 279.8 mW                   54.3 / 248.3 mW
Hold buffers, partition / top (own)             4.2% / 7.3%                   4.3% / 7.1%
SLVT cells, partition / top / both (own)        5.2% / 22.6% / 11.4%                   0% / 0% / 0%
==============================================  ====================  ====================

CI
==

CI on 48d5555 (fresh clone, empty HOME, four jobs, beside the grade's runs)
passed 21 of 21 steps in 21 min 42 s, seven of them the grade's: its
partition placed in 15 s, the gate, the floorplan check, the equivalence
proof of the placed partition with SLVT cells (19 s), the top's synthesis on
333.3 ps budget views, and early sign-off of both grade levels (61 and 56 s).
CI on 9302f63, the flow of R49, through ``.ci/run`` in a fresh clone with an
empty HOME at four jobs, beside R49, passed 21 of 21 steps in 20 min 24 s,
2 min 30 s of them the grade's seven steps.

Open
====

- The grade's die-area goals are not locked. They are to be derived from the
  outlines above (16,922.4 and 112,476.1 um² at 53%) and added to the grade's
  limits before its release run, which follows in a later job.
- The grade's margins are thinner than release 1.3's: partition setup +21.8 ps against +43.1, flat setup +12.4 ps (the accumulator in ``u_unpack0``, 9.4 ps below the partition alone), partition hold +3.5 ps at its ports against the 20 ps credit of the top, top hold buffers 7.3%, and top drop 1.82% of the 2.0% limit with the scaled memory power.
- The three attempts each left something short (R45's top route, R48's copy
  spread), so the grade keeps the first pass's flow. A larger setup margin in
  the partition, taken with a tree that holds the copies together after
  routing, is the next lever.
- The grade's top takes more SLVT cells (22.6% of its cells, against 5.2%) than its partition, most of
  them buffers of the route stage's repair, which lowers its leakage margin
  and not its timing; no leakage limit applies.
