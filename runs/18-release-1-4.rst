===========
Release 1.4
===========

Release 1.4 releases both speed grades together from one commit: the
1.0667 GHz grade (``mcs_unpack``, ``mcs_top``) with release 1.3's layouts, and
the 1.2 GHz grade (``mcs_unpack_1200``, ``mcs_top_1200``) with the layouts of
its record run R49. The RTL, the ports, the testbench, every cycle that the
specification fixes and both grades' flows are those of release 1.3 and R49.
What changed is the grade's locked die-area goals, the integration notes of
both grades, two faults in the hand-off's own scripts and the records.

Lock
====

The lock was copied first (2384c49). It adds the die-area goals of the
1.2 GHz grade, derived from the grade's netlist at the specified 53% starting
utilization (R44: 130.032 × 130.140 um, 16,922.4 um², and 576.180 ×
195.210 um, 112,476.1 um²): the partition 16,550 to 16,950 um² and the top
at most 113,400 um², the 1.0667 GHz grade's goals. Nothing else in the lock
changed. The specification, section Speed grades, and the README give the
goals in place of "no goal yet". With the goals in place the grade's sign-off
passes two more checks than in R49 (29 and 30, against 27 and 29).

Before the release run: R50
===========================

R50 laid out both grades in a fresh clone of 2384c49 with an empty build
folder at eight threads: ``make all`` (22:03 to 22:17), ``make GRADE=1200
all`` (to 22:31), then ``make GRADE=1200 signoff handoff`` on the same build
(22:35 to 23:10).

- ``scripts/compare_layouts.py`` found the 1.0667 GHz layouts equal to R42's,
  17 of 17 files (netlists, DEF, LEF, SPEF, Liberty, GDS with its dates
  masked).
- R49's build folder was in a clone that did not outlast its session, so its
  layout files could not be compared. Three things compare instead. The
  pictures that ``make GRADE=1200 pictures`` drew from R50's GDS and DEF files
  equal the committed ones of R49 byte for byte (all five). Every figure that
  R49 recorded in ``runs/signoff.csv`` equals R50's, among them the wire
  lengths (182,552 and 594,929 um), setup and hold slack to the femtosecond,
  cell area and power. The flat timing and clock report figures equal R49's
  (below). No layout file is known to differ.
- Both grade levels gave SIGNOFF PASS (29 and 30 checks, without
  ``--release``), the own checks passed, and the hand-off wrote 32 views.

The routed pictures show the four partition copies in one row over the top's
strip, the three top register files in the strip and the partition's seven
memories with the logic between and below them, as in R49. The worst paths:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Path
     - 1.0667 GHz (R42's layouts)
     - 1.2 GHz (R50)
   * - Partition setup, SS
     - +43.1 ps, ``u_cmdq.head`` to ``u_decode.z_sign``
     - +21.8 ps, ``u_extract.delta_z`` to the accumulator ``u_convert.acc_z``
   * - Partition hold, FF
     - +7.2 ps, ``u_tri.place`` to ``u_index.line1``
     - +3.5 ps, input ``fw_line[3]`` to ``u_fill.fw_line_q[3]``
   * - Top setup, SS
     - +31.8 ps, ``u_fill.fw_data`` to the fill write bus of ``u_unpack0``
     - +30.1 ps, input ``fetch_ready`` to ``u_prefetch.queue_used``
   * - Top hold, FF
     - +8.8 ps, input ``reg_addr[4]`` to ``u_reg_if.xaddr``
     - +10.2 ps, within the fill data pipeline ``u_fill.fw_data``
   * - Flat setup, SS
     - +32.1 ps, ``u_resid1.u_mem`` to the lookahead register ``out1``
     - +12.4 ps, ``u_unpack0`` ``u_extract.delta_z[11]`` to ``u_convert.acc_z[31]``
   * - Flat hold, FF
     - +7.2 ps, ``u_unpack0`` ``u_tri.place`` to ``u_index.line1``
     - +8.2 ps, ``u_unpack2`` ``u_decode.widths`` to ``widths_ok``

Faults found in the hand-off scripts
====================================

Reading R50's grade hand-off showed two faults in the project's own scripts,
neither in a layout or a view:

- The manifest's first line named ``clk_core at 1.0667 GHz`` for either
  grade, so the 1.2 GHz hand-offs of R49 and R50 misnamed their clock. The
  manifest now reads the period from the hand-off's own ``mcs_top.func.sdc``
  and fails without one (seen failing on a hand-off with that view taken
  out); the 1.0667 GHz manifest's line is unchanged.
- The hand-off check reused one variable for the views and for the budget
  view's pins, so its last line gave the count of timed budget pins (20) in
  place of the views (32) whenever a budget view was checked, as in R47, R48
  and R49. The hand-offs held 32 views; the run records now say so.

The 1.2 GHz hand-off also had no check of its partition budget table against
a committed copy. ``make GRADE=1200 doc-tables`` now writes the grade's tables
into ``doc/generated_1200/``, and ``make GRADE=1200 handoff`` holds the
grade's table to the committed one as the 1.0667 GHz hand-off does (it fails
on the 1.0667 GHz table). ``scripts/compare_layouts.py --grade 1200`` compares
the grade's build folders.

Integration notes
=================

The integration notes gained a section Speed grades: the two grades' levels,
clocks and memory rates; that both read ``ID`` 0x4D435301 and carry nothing
that tells them apart; that the driver takes the grade from the chip (the
``clk_core`` rate its clock set-up gives the block, or the part's own
identification) and needs it only for ``QUIET``, which must cover the
memory's round trip plus 256 cycles and so be at least 537 on a 1.2 GHz part
with a 234 ns memory, before a core reset; and that a driver that cannot tell
the grade may program the 1.2 GHz figure on either grade. Section Views names
both grades' views, the folder make writes each into, the command that builds
each and the hand-off checks, the slow budget view against the budget SDC at
375 ps of 0.9375 ns and at 333.3 ps of 0.8333 ns. The 1.2 GHz grade has notes
of its own, "Cheboygan-MCS integration, 1.2 GHz grade", with what differs
there and its measured tables.

Release run R51
===============

R51 ran in a fresh clone of c05a50d with an empty build folder at eight
threads, the two grades one after the other:

- ``make signoff handoff SIGNOFF_ARGS=--release THREADS=8``, 23:19 to 00:04
  (45 min)
- ``make GRADE=1200 signoff handoff SIGNOFF_ARGS=--release THREADS=8``,
  00:04 to 00:46 (42 min)

Every level gave SIGNOFF PASS with the release bars, the lock compared
(0 of 14 locked files missing or changed) and every recorded figure within
its band: ``mcs_unpack`` 29 checks, ``mcs_top`` 30, ``mcs_unpack_1200`` 29
and ``mcs_top_1200`` 30. The die-area goals passed at all four levels.
Excerpts of each level's sign-off are in ``runs/R51/``, written by
``scripts/signoff_excerpt.py`` from the run's logs and reports.

The project's own checks passed on the same layouts in the same run. For the
1.0667 GHz grade: four-state simulation, scan shift through every chain of both
levels, design statistics, the top's 33 planted mutations (33 caught), the
hand-off checks on their bad inputs, ``make bench-held-run``, ``make
bench-boundary-started``, the held-run check on the synthesized and routed
netlists (36 of 36 runs at each stage), the floorplan, spare and revision
checks at every stage and on their bad layouts, flat timing, the clock report
and the pin order. For the 1.2 GHz grade: scan shift through every chain of
both levels, design statistics, the floorplan, spare and revision checks at
every stage and on their bad layouts, flat timing, the clock report and the
pin order. Each grade's hand-off wrote 32 views, all matching, with the slow
budget view held to the budget SDC (19 ports) and the partition budget table
to its committed copy. The 1.2 GHz manifest names ``clk_core at 1.2 GHz``.

``scripts/compare_layouts.py`` found R51's 1.0667 GHz layouts equal to R42's
and its 1.2 GHz layouts equal to R50's, 17 of 17 files each. R50's equal
R49's as far as they can be compared (section Before the release run), so the
committed pictures of both grades show the release. The integration notes'
tables of both grades were regenerated from R51 (``make doc-tables RUN=R51``
and ``make GRADE=1200 doc-tables RUN=R51``).

CI on c05a50d, through ``.ci/run`` in a fresh clone with an empty HOME at four
jobs, beside R51, passed 21 of 21 steps in 20 min 35 s.

Figures
=======

Sign-off figures unless marked "own". Both grades' figures equal release
1.3's (R42) and R49's.

==========================================  =========================  =========================
Figure                                      1.0667 GHz                 1.2 GHz
==========================================  =========================  =========================
Clock period                                0.9375 ns                  0.8333 ns
Cells after synthesis, partition / top      14,251 / 23,607            14,457 / 23,494
Die area, partition / top                   16,908 / 112,392 um²       16,922 / 112,476 um²
Starting utilization (own)                  52.9%                      53.0%
Cell area, partition / top                  2,836.3 / 5,235.2 um²      2,827.6 / 5,270.8 um²
Setup at SS, partition / top                +43.1 / +31.8 ps           +21.8 / +30.1 ps
Hold, partition / top (FF)                  +7.2 / +8.8 ps             +3.5 / +10.2 ps
Flat setup at SS / hold at FF (own)         +32.1 / +7.2 ps            +12.4 / +8.2 ps
Flat scan shift setup at SS (own)           +248.2 ps                  +181.6 ps
Cross-level hold at FF, flat / clock (own)  +21.4 / +25.3 ps           +25.5 / +27.2 ps
Skew across both levels (own)               35.5 ps                    29.5 ps
Insertion delay (own)                       355.5 ps                   355.2 ps
Copy spread, pins / port registers (own)    8.7 / 11.9 ps              9.0 / 10.3 ps
Copy spread, SRAM clock pins (own)          11.8 ps                    10.3 ps
IR drop, partition / top                    0.74% / 1.48%              0.83% / 1.82%
Power, partition / top with partitions      54.3 / 248.3 mW            61.1 / 279.8 mW
Hold buffers, partition / top (own)         4.3% / 7.1%                4.2% / 7.3%
SLVT, partition / top / both (own)          0% / 0% / 0%               5.2% / 22.6% / 11.4%
==========================================  =========================  =========================

The copy spreads are those that the clock check prints
(``make top-clock-report``, then its limits: ``pass port_registers latency
within 11.9 ps across 4 copies`` at 1.0667 GHz). They are the largest less
the smallest of the per-copy means in the integration notes' clock table
(304.6 ps at ``u_unpack0`` to 316.5 ps at ``u_unpack2``). The clock report's
own summary above those lines prints 11.8 ps for the port registers, since it
takes the difference before the means are rounded to 0.1 ps; the records
give the check's figure. At 1.2 GHz both print 9.0, 10.3 and 10.3 ps.

Known weaknesses
================

The 1.0667 GHz grade keeps release 1.3's:

- Partition hold is +7.2 ps at FF, and flat hold across both levels +7.2 ps.
- Top setup is +31.8 ps, set by the fill write bus to partition 0.
- Skew across both levels is 35.5 ps, with the spare flops on the
  partition's tree.
- The top's hold buffers are 7.1% of its cell area.
- The top uses one SPEF for all corners, since the kit has one RC set.
- The held-run check on netlists runs in the own checks, outside CI.

The 1.2 GHz grade:

- Partition setup is +21.8 ps, on the accumulator ``u_convert.acc_z``.
- Partition hold is +3.5 ps at its ports (``fw_line`` into
  ``u_fill.fw_line_q``).
- Flat setup is +12.4 ps on the accumulator in ``u_unpack0``, 9.4 ps below
  the partition alone.
- The top's drop is 1.82% against its 2.0% share.
- The top's SLVT share is 22.6%, mostly the route stage's repair buffers.
- The output budget of ``prim_valid`` reads tighter flat than in the top
  alone: +37.0 ps at SS from ``u_rst_core.port_q`` flat, against +84.9 ps
  in the top's sign-off. The flat figure was read by one query on the design
  that flat timing loads (R51's views), not by a committed check, since
  flat timing lists only its 20 worst paths.
- The top's minimum period check at the partition copies leaves 19.3 ps at
  SS (``u_unpack0/clk_core``).
- Its own checks run only on its layouts (``make GRADE=1200 checks``): the
  four-state simulation, planted mutations and held-run checks are those of
  the shared RTL, run in the 1.0667 GHz grade's part of the run.
- R49's layout files could not be compared with R50's or R51's file for file
  (section Before the release run).
