===========
Release 1.5
===========

Release 1.5 mends four faults of release 1.4 in both speed grades, which share
the RTL, and lays both grades out again. Two faults were at the ports and two
in the constraints and sign-off configurations:

- A fill beat sampled at the edge at which the prefetcher takes its tag was
  taken as the request's first beat (review row F8).
- A fill write into the head's partition cost a primitive cycle where the
  partition passes to its next reference (row F9).
- The top's shift constraints held ``scan_en`` at 1, so its tree was timed in
  no mode (row F10).
- The waivers of reserved port bits were globs that also matched live bits
  (row F11).

Stray beat at the issue edge
============================

``mcs_prefetch`` set ``tag_busy`` at the edge that loads the request
register, and the fill router looked up the beat registered at that same edge
against ``tag_busy`` in the next cycle. A beat on the port in the cycle before
the request was offered therefore matched its tag and was written as the run's
header. The lookup now uses ``tag_live``, the busy tags one cycle late with
the tags released at that edge taken out, so a tag matches from the first
cycle in which its request is offered. The beat is dropped and counted and
the tag's beat count is left alone. The interface specification now says
that a tag is outstanding, and counted in ``TAGS``, from that cycle.

The fetch run ends with the phases of the directed run stray_beat. On the
release 1.4 RTL it fails::

    12 stray beats of tag 0, the last at edge 603; request of tag 0 offered from edge 604
    DROPPED read 11 after 12 stray beats, expected 12

and every primitive of the reference is wrong. On the release 1.5 RTL
``DROPPED`` reads 12 of 12, and the random phase's 1,478 stray beats of free
tags raise it by 1,478 (seed 1). Both pass at seeds 1 to 24.

Fill write at a reference boundary
==================================

``mcs_up_index`` held two index lines and asked for the next reference's
first line only when a line left its buffer. When the current reference's
last line holds one triangle, that request had to be granted in its first
cycle. ``mcs_up_fill`` grants a staging pair to a fill write first, so a fill
line on the same pair in that cycle left the partition's output empty for
one cycle. The buffer now holds three lines, so the next reference's first
line is read while two lines of the current one wait. The descriptor and
delta reads of the next reference run a whole reference ahead of its first
triangle, so a refused cycle there reaches the output only where the decoder
already falls behind. The index read was the one staging read without slack
at a boundary, and with the third line no window cycle is lost in the
directed rounds, the random phase or the workload at seeds 1 to 24.

The boundary run ends with the phases of fill_boundary: the issue's case in
four rounds, one partition on each time, and then 200 references to short
clusters with random round trips and the beats of all tags mixed. On the
release 1.4 RTL it gives ``prim_rate_pct`` 99 at every seed from 1 to 24
(7,750 primitives in 7,753 window cycles at seed 1, one cycle lost in rounds
0, 1 and 3, each where the head's partition passes from one A to the next).
On the release 1.5 RTL it gives 100 (7,751 of 7,751) at seeds 1 to 24. The
random phase lost no window cycle on either RTL, so only the directed rounds
reproduce the fault.

Two planted mutations undo the mends (the lookup on ``tag_busy``, and the
buffer held to two lines by its request). ``make check-top-mutants`` catches
both, in the fetch run (``DROPPED`` 11 of 12) and in the boundary run (7,701
primitives in 7,704 window cycles), 35 of 35 in all.

Partition outline
=================

The third line adds 252 flops and its read multiplexer, 97 um² of the
synthesized netlist (8,518 to 8,615 um² of cells in synthesis' own count,
8,649.3 to 8,746.5 um² of cells and macros as the floorplan measures them).
A trial layout of the mended RTL with the outline still derived at 53% gave
a block of 130.572 by 130.680 um, 17,063 um², and the partition's sign-off
failed its die-area goal (at most 16,950 um²). At 53% no aspect ratio fits the
goal, since the core alone needs 16,503 um².

The partition's outline is now fixed at the one that release 1.1's netlist
gave at 53% (129.924 by 130.140 um, and 130.032 by 130.140 um in the 1.2 GHz
grade), and the netlist sets the starting utilization: 53.5%, and 53.6% in the
grade, inside the floorplan check's two points of the target. The top, its
bump plan and the chip's floorplan keep their outlines, and the die goals
pass. Requirement and goal cannot both be met exactly with this netlist.

The same trial's top had its four partition clock pins within 18.0 ps at the
clock tree stage and hold buffers at 9.0% of its cell area after the ECO
stage, against 4.1 ps and 7.1% in release 1.4. With the partition's outline
fixed, the top gave 3.3 ps and 6.4%.

The second trial, with the fixed outline, stopped at the placement check:
chain 0 read as 1,023 of its 1,025 flops. Repair had put a ``CKINVDCx20`` on
the chain link after ``u_fill.fw_line_q[5]``, whose ``QN`` also drives a large
functional load, and the check followed chain links only through cells named
``BUF``, ``INV`` and ``HB``. The chain was whole. The check now follows clock
inverters too. On a copy of R52's placed partition with the scan input of
chain 0's 500th flop disconnected (a one-off edit, not kept) it fails: chain 0
reads as 499 flops, and 3,576 of 4,102 scan flops are on chains.

Scan enable in shift
====================

The top's shift constraints of both grades leave ``scan_en`` free, with the
tester's delays (6 ns max, 0 ps min from the mean clock arrival) once against
``clk_core`` and once against ``clk_reg``. Each clock's scan flops and clock
gates then take it against their own clock. The two cross pairs that such a
two-clock input delay creates are bounded by the shift period and have no
hold check, each with its reason in the constraints. A plain false path there
was refused by the sign-off's constrained check. With ``scan_en`` free the
crossings check searches shift mode too, where ``test_mode`` takes both
resets around their synchronizers, so the top's configurations have a
shift-only crossing entry for ``rst_core_n`` and ``rst_reg_n`` with its
reason. ``test_mode`` stays held at 1, and the func constraints' comment that
the shift constraints time the scan enable tree is now true. The layout flow
reads only the func constraints, which hold ``scan_en`` at 0.

The top's sign-off now times 5,812 more endpoints in shift (the ``SE`` pins
of the top's scan flops and the clock gates' test enables), and its
exceptions rise from 18 to 21. On release 1.4's routed top the new paths met
with room: hold +80.1 ps at FF through ``scan_en`` to
``u_resid_core.u_lookup.bypass_write0[15]/SE`` and +142.7 ps on ``clk_reg``,
setup about +3 ns, and in flat timing +218.0 ps of hold into the partitions'
flops. The partition's timing views are written with ``scan_en`` at 0, so
the top's own sign-off does not time the tree into the partitions' pins.
Flat timing and the partition's own shift mode cover that part.

Waivers
=======

The ``[[allow]]`` entries of ``constant_output`` and ``unread_input`` in the
configurations of both levels and both grades, and the top's static crossing
of the partitions' primitive bits, now name every reserved bit
(``tl_data[54]`` to ``[63]``, ``fetch_data[38]`` to ``[63]``, ``reg_wdata[16]``
to ``[31]``, ``cmd_data[50]`` to ``[63]``, ``po_data[210]`` to ``[255]``). A
one-off expansion of every old and new name against each level's port bits
(not kept) showed that no new name matches a live bit and that every reserved
bit the old globs covered is still covered. In R53 the structure check lists
the same bits as in R51 at every level (46 constant outputs and 14 unread
inputs in the partition, 26 and 26 in the top).

Record run R52
==============

R52 ran in a fresh clone of 3051cc2 with an empty build folder at eight
threads: ``make signoff handoff SIGNOFF_ARGS=--record`` (11:07 to 11:57), then
``make GRADE=1200 signoff handoff SIGNOFF_ARGS=--record`` (to 12:39). CI on
the same commit ran beside the first half. Every level gave SIGNOFF PASS (28,
29, 28 and 29 checks, the record written to ``runs/signoff.csv``), the own
checks passed and each hand-off wrote 32 views, all matching.

Stage summaries of R52 against release 1.4 (R51), worse of SS and FF:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage figure
     - 1.0667 GHz R51
     - 1.0667 GHz R52
     - 1.2 GHz R51
     - 1.2 GHz R52
   * - Partition route setup / hold
     - +28.1 / +6.1 ps
     - +33.2 / +10.1 ps
     - —
     - +25.8 / +8.7 ps
   * - Partition cell area after route
     - 2,805.7 um²
     - 2,950.3 um²
     - —
     - 2,960.1 um²
   * - Top ECO setup / hold
     - +20.6 / +10.0 ps
     - +51.0 / +11.3 ps
     - —
     - +30.3 / +9.5 ps
   * - Top hold buffers after ECO
     - 7.1%
     - 6.4%
     - —
     - 8.4%

The R51 column of the 1.0667 GHz grade is that of a layout of 526da64 in a
working folder this session (R51's own build folder is gone), which gave
release 1.4's figures. The grade's R51 stage figures were not laid out again.

Release run R53
===============

R53 ran in a fresh clone of ff7fbc1, the record run's commit with
``runs/signoff.csv`` and the pictures it gave, with an empty build folder at
eight threads:

- ``make signoff handoff SIGNOFF_ARGS=--release``, 12:42 to 13:22 (40 min)
- ``make GRADE=1200 signoff handoff SIGNOFF_ARGS=--release``, 13:22 to 13:59
  (37 min)

Every level gave SIGNOFF PASS with the release bars, the lock compared and
every recorded figure within its band: ``mcs_unpack`` 29 checks,
``mcs_top`` 30, ``mcs_unpack_1200`` 29 and ``mcs_top_1200`` 30. The die-area
goals passed at all four levels. Excerpts of each level's sign-off are in
``runs/R53/``, written by ``scripts/signoff_excerpt.py`` from the run's logs
and reports.

The project's own checks passed on the same layouts in the same run. For the
1.0667 GHz grade: four-state simulation, scan shift through every chain of
both levels, design statistics, the top's 35 planted mutations (35 caught),
the hand-off checks on their bad inputs, ``make bench-held-run``, ``make
bench-boundary-started``, the held-run check on the synthesized and routed
netlists (36 of 36 runs at each stage), the floorplan, spare and revision checks at every stage and on their
bad layouts, flat timing, the clock report and the pin order. For the 1.2 GHz
grade: scan shift through every chain of both levels, design statistics, the
floorplan, spare and revision checks, flat timing, the clock report and the
pin order. Each grade's hand-off wrote 32 views, all matching.

``scripts/compare_layouts.py`` found R53's layouts equal to R52's, 17 of 17
files in each grade, and flat timing gave the same figures, so the pictures
drawn from R52 show the release. The integration notes' tables of both grades
were regenerated from R53 (``make doc-tables RUN=R53`` and ``make GRADE=1200
doc-tables RUN=R53``).

``make check-survivor-logs`` on R52's mutant builds passed for the
partition's one survivor (25, every log identical) and failed, as listed in
``tb/pending``, for three of the top's four survivors (17, 94 and 96), whose
runs move port transfers in cycles that the specification leaves free.
Survivor 93 gave identical logs in every run.

CI on 3051cc2, through ``.ci/run`` in a fresh clone with an empty HOME at four
jobs, beside R52, passed 21 of 21 steps in 23 min 39 s. CI on 6540496, which adds
the records of R52 and R53, passed 21 of 21 in 17 min 4 s.

Figures
=======

Sign-off figures of R53 unless marked "own".

==========================================  =========================  =========================
Figure                                      1.0667 GHz                 1.2 GHz
==========================================  =========================  =========================
Clock period                                0.9375 ns                  0.8333 ns
Cells after synthesis, partition / top      14,633 / 23,580            14,816 / 23,985
Die area, partition / top                   16,908 / 112,392 um²       16,922 / 112,476 um²
Starting utilization (own)                  53.5%                      53.6%
Cell area, partition / top                  2,980.8 / 5,148.5 um²      2,990.7 / 5,408.3 um²
Setup at SS, partition / top                +43.5 / +61.7 ps           +37.2 / +24.8 ps
Hold, partition / top (FF)                  +8.5 / +11.2 ps            +6.7 / +9.1 ps
Flat setup at SS / hold at FF (own)         +18.2 / +9.5 ps            +17.2 / +8.6 ps
Flat scan shift setup at SS (own)           +290.3 ps                  +206.1 ps
Cross-level hold at FF, flat / clock (own)  +21.6 / +24.4 ps           +26.8 / +29.9 ps
Skew across both levels (own)               39.1 ps                    37.5 ps
Insertion delay (own)                       382.4 ps                   381.3 ps
Copy spread, pins / port registers (own)    10.2 / 11.6 ps             7.6 / 8.0 ps
Copy spread, SRAM clock pins (own)          11.5 ps                    8.1 ps
IR drop, partition / top                    0.74% / 1.48%              0.83% / 1.82%
Power, partition / top with partitions      54.3 / 248.2 mW            61.1 / 280.2 mW
Hold buffers, partition / top (own)         5.1% / 6.4%                4.8% / 8.4%
SLVT, partition / top / both (own)          0% / 0% / 0%               5.4% / 21.1% / 11.0%
==========================================  =========================  =========================

The copy spreads are those that the clock check prints. The clock report's
own summary gives 11.5 ps for the 1.0667 GHz port registers and 8.1 ps for the
grade's, since it takes the difference before the means are rounded.

Known weaknesses
================

- Flat setup is +18.2 ps at 1.0667 GHz and +17.2 ps at 1.2 GHz, both on the
  vertex accumulators (``u_convert.acc_z`` in ``u_unpack0``, ``acc_y`` in
  ``u_unpack2`` and ``u_unpack3``), 25.3 ps and 20.0 ps below the partitions
  alone.
- Partition hold is +8.5 ps and +6.7 ps at FF, the grade's at its fill data
  inputs (``fw_data`` into ``u_fill.fw_data_q``).
- The starting utilization is 53.5% and 53.6%, not the 53% that the
  requirements give, because the outline is held to the die goal.
- The grade's top drop is 1.82% against its 2.0% share, its hold buffers are
  8.4% of its cell area, and its SLVT share is 21.1%.
- The grade's top minimum period check at the partition copies leaves
  25.8 ps at SS (``u_unpack0/clk_core``), and 33.2 ps at 1.0667 GHz.
- The top's sign-off does not time ``scan_en`` into the partitions' pins,
  since the partition's views are written in func.
- The random phase of fill_boundary lost no cycle on the release 1.4 RTL, so
  the fault is held only by its directed rounds.
- The stray_beat run assumes that the prefetcher takes tag 0 first from a
  free table, which the interface specification does not state. A design
  that picks another tag fails the run with a message that no stray beat met
  the edge.
- The held-run check on netlists runs in the own checks, outside CI.
