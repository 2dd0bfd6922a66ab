====
Runs
====

This folder keeps the layout and sign-off runs of ``mcs_unpack`` and
``mcs_top`` that reached a result worth keeping, in time order. The runs that
decided something have a record of their own, named in the last column. Times
are UTC on 22 to 25 December. ``runs/signoff.csv`` is written by the sign-off
command with ``--record`` and is not edited by hand.

Figures come from three sources, named in the "From" column. Flow figures are
the stage summaries that every layout stage writes (``reports/STAGE.summary``),
taken at the worse of SS and FF with the flow's own extraction, and they are
estimates. Flat figures come from the project's flat timing and clock report
scripts, run on the netlists and extraction of both levels. Sign-off figures
are the sign-off command's, from its ``report.json`` or its printed lines.

Every figure that touches a staging memory or a vertex or residency register
file rests on the kit's abstract, typical-only SRAM timing and is an estimate.
Setup and TNS are at SS and hold at FF, except that flow figures give the worse
of the two corners. "Overflow" is the number of global-route edges over their
adjusted capacity in the last global route, and every one of them still had
free tracks. "DRC" is the router's violation count for flow runs and the
result of the DRC check for sign-off runs. Cell area is standard-cell area
without taps and fill.

A commit marked with ``+`` means that some inputs were still in the working
tree at the time of the run. They landed later: the RTL of both levels in
0be5e8c, the partition's layout scripts in 5b8a8f1, the flat timing and clock
report scripts in 131fbbf, the top's layout scripts in 8fe4053 and the
testbench in bcce23c. The partition RTL of 0be5e8c is the same file for file
as the RTL that the runs before 00:31 synthesized. The release 1.1 inputs of
R28 to R30 landed in 7fd4b6a (RTL) and b112827 (layout and checks); R28 and
R29 ran earlier versions of that RTL, as their rows say. The release 1.2
inputs of R33 to R36 landed in 1e6ba35 (RTL) and 321c342 (layout scripts); R33
and R34 ran earlier versions of that RTL and placement, as their rows say.

.. list-table::
   :header-rows: 1
   :widths: 4 9 7 6 12 6 6 6 7 7 6 6 18

   * - Run
     - Time
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - From
     - Verdict or note
   * - R1
     - 22 Dec 22:37 to 22:39
     - fed5a1a+
     - top
     - Detailed route, stopped at fill
     - −49.8
     - −239.3
     - not reached
     - 40
     - 716
     - 3,643
     - flow
     - Stub partitions and budget Liberty. Violations at the register file
       pin edges. See "Top: register file pin alignment".
   * - R2
     - before 23:25, time not kept
     - not kept
     - unpack (stub netlist)
     - Detailed route
     - not kept
     - not kept
     - not kept
     - not kept
     - 735 to 1,068, then 0
     - not kept
     - flow
     - Memory pin edges moved clear of M5 tracks and straps. See
       "Partition: first routed layout".
   * - R3
     - 23:09 and 23:12
     - 0be5e8c+
     - flat
     - Flat timing, clock report
     - −28.9
     - −103.5
     - −1.6
     - —
     - —
     - —
     - flat
     - FAIL on the partition views of 22:59. Skew across levels 78.6 ps.
       See "Top: flat timing and clock report".
   * - R4
     - about 23:25, views 23:27
     - 0be5e8c+
     - unpack
     - Routed, views
     - +35.2
     - 0
     - +8.7
     - not kept
     - 0
     - 2,119.9
     - flow
     - First run on the real RTL. 13,327 cells, 1,172 hold buffers (4.1%).
       See "Partition: first routed layout".
   * - R5
     - before 23:34
     - 0be5e8c+
     - unpack
     - Sign-off, layout and timing groups only
     - +50.7
     - —
     - +7.9
     - —
     - PASS
     - —
     - sign-off
     - Scratch configuration. Failed ``sdc`` (no partition port entries)
       and ``structure``.
   * - R6
     - 23:37 to 23:38
     - 5b8a8f1+
     - unpack
     - Sign-off, function only
     - —
     - —
     - —
     - —
     - —
     - —
     - sign-off
     - FAIL in ``bench``: boundary run, 1081 primitives in 1150 window
       cycles.
   * - R7
     - 23:38 to 23:39
     - 5b8a8f1+
     - top
     - Sign-off, function only
     - —
     - —
     - —
     - —
     - —
     - —
     - sign-off
     - FAIL in ``bench``, the same boundary case.
   * - R8
     - 23:54 to 00:06
     - 131fbbf+
     - unpack
     - Sign-off, whole (on R4)
     - +43.9
     - —
     - +7.5
     - —
     - PASS
     - 2,119.9
     - sign-off
     - FAIL: bench, coverage, mutants, gatesim, structure, power, ir,
       record. See "Partition: first whole sign-off".
   * - R9
     - 23 Dec, before 00:07
     - 131fbbf+
     - top
     - Trial sign-off, timing, electrical, clocks
     - +51.9
     - —
     - +9.9
     - —
     - —
     - —
     - sign-off
     - FAIL in ``electrical``: six ports reach logic without a buffer.
       Clocks PASS.
   * - R10
     - 00:15 to 00:19
     - 131fbbf+
     - top
     - Routed, GDS
     - +54.2
     - 0
     - +9.2
     - not kept
     - 0
     - 4,136.4
     - flow
     - Partition views of 23:27. 31,858 cells, 4,522 hold buffers (9.2%,
       close to the 10% limit).
   * - R11
     - 00:19
     - 131fbbf+
     - flat
     - Flat timing, clock report (on R10)
     - +10.5
     - 0
     - +8.6
     - —
     - —
     - —
     - flat
     - PASS in both modes. Skew across levels 29.3 ps, instances within
       10.4 ps. See "Top: flat timing and clock report".
   * - R12
     - 00:23 to 00:32
     - 131fbbf+
     - top
     - Trial sign-off, timing, electrical, layout (on R10)
     - +60.5
     - —
     - +8.4
     - —
     - —
     - 4,136.4
     - sign-off
     - PARTIAL: slack, electrical, placement, grid, macros and routing
       pass, 0 router violations. Power, IR, DRC, LVS not run.
   * - R13
     - 00:31 to 00:32
     - 0972a6a
     - unpack
     - Routed, views, GDS
     - +42.0
     - 0
     - +7.6
     - 21
     - 0
     - 2,140.2
     - flow
     - Throughput fix. 13,623 cells, 1,302 hold buffers (4.5%). Floorplan
       and chain check pass. See "Partition: throughput fix".
   * - R14
     - 00:34 to 00:46
     - 8fe4053
     - top
     - Routed, GDS, IR check failed
     - +42.0
     - 0
     - +9.9
     - 194
     - 0
     - 4,361.0
     - flow
     - Partition views of R13. 31,765 cells, 3,016 hold buffers (5.6%).
       The IR check stopped because the partition's sign-off report gave no
       power figure. Flat timing and clock report not rerun.
   * - R15
     - 00:52 to 01:03
     - bcce23c
     - unpack
     - Sign-off, whole (on R13)
     - +46.5
     - —
     - +8.1
     - —
     - PASS
     - 2,140.2
     - sign-off
     - FAIL in ``record`` only, 27 checks pass. Power 53.3 mW, IR drop
       0.77%. See "Partition: first whole sign-off".
   * - R16
     - 01:14 to 01:24
     - 07d3759
     - unpack
     - Sign-off, whole, with ``--record``
     - +46.5
     - —
     - +8.1
     - —
     - PASS
     - 2,140.2
     - sign-off
     - SIGNOFF PASS. Lines 100%, branches 99.6%, mutants 93%, control
       mutants 100%, two survivors (answered in 725412d). IR drop 0.77%.
   * - R17
     - 01:24 to 01:56
     - 8fe4053+
     - top
     - Sign-off, whole
     - +51.3
     - —
     - +6.5
     - —
     - PASS
     - 4,361.0
     - sign-off
     - FAIL: structure, crossings (no entries yet), electrical (rst_reg_n
       unbuffered), ir (2.12%), mutants. See "Top sign-off: drop, port buffer and M7 width".
   * - R18
     - 01:33 to 01:44
     - eca4b40+
     - top
     - Routed, views
     - +42.5
     - 0
     - +8.1
     - —
     - 0
     - 3,979.6
     - flow
     - M8 and M9 straps 2.0 um every 6 um, M7 0.8 um.
   * - R19
     - 01:52 to 02:33
     - eca4b40
     - top
     - Sign-off, whole, with ``--record`` (on R18)
     - +65.9
     - —
     - +7.4
     - —
     - FAIL (M7.W.2)
     - 3,979.6
     - sign-off
     - FAIL: drc (206 markers of M7's width limit), electrical (rst_reg_n
       still unbuffered). IR drop 1.81%. Mutants open as a fault of the
       command. See "Top sign-off: drop, port buffer and M7 width".
   * - R20
     - 02:35 to 03:23
     - 82d37b0
     - both
     - ``make signoff`` from a clean checkout
     - +46.5 / +45.6
     - —
     - +8.1 / +8.6
     - —
     - PASS / PASS, 3 router markers
     - 2,140.2 / 4,020.3
     - sign-off
     - mcs_unpack SIGNOFF PASS. mcs_top SIGNOFF FAIL, 27 checks pass;
       routing fails on 3 end-of-line markers on M5 beside ``u_resid0``,
       record on figures recorded in R19; mutants open. IR drop 0.77% and
       1.85%. Own checks on the same layouts all pass: flat setup +30.5 ps,
       hold +8.1 ps, cross-level hold +28.3 ps, longest insertion 366.3 ps,
       skew across levels 24.8 ps, copies within 7.1 ps.
   * - R21
     - 23 Dec 03:50 to 03:54
     - 046c0f2
     - top
     - Routed, final views, drop
     - +13.0
     - 0
     - +8.7
     - 343
     - 0
     - 4,691.0
     - flow
     - 64 fetch tags, partition of R20 unchanged. 20,297 synthesized cells;
       hold buffers 6.9%. See "Top at 64 fetch tags, ECO stage".
   * - R22
     - 04:00 to 04:10
     - 640f815+
     - top
     - Sign-off, placement, macros and routing only (on R21)
     - —
     - —
     - —
     - —
     - routing PASS
     - 4,691.0
     - sign-off
     - No router marker; the pending row of R20's markers is removed. See
       "Top at 64 fetch tags, ECO stage".
   * - R23
     - 04:13 to 04:31
     - c42518e
     - top
     - Sign-off, every check but mutants, drc and record (on R21 with the
       ECO stage)
     - +16.4
     - —
     - +7.4
     - —
     - routing PASS
     - 4,691.0
     - sign-off
     - FAIL only on levels: the partition's GDS was streamed again after its
       last sign-off. Flat (own) setup +12.8 ps, hold +7.4 ps, cross-level
       hold +37.2 ps. See "Top at 64 fetch tags, ECO stage".
   * - R24
     - 04:01 to 04:04
     - 046c0f2+
     - unpack
     - Routed, views, GDS
     - +39.9
     - 0
     - +9.0
     - 2
     - 0
     - 2,238.9
     - flow
     - Decode-start change for the workload seeds. 14,226 cells, 1,577 hold
       buffers (5.3%), die 126.36 um. Floorplan and chain check pass. See
       "Partition: workload seeds and decode start".
   * - R25
     - 04:26 to 04:53
     - 046c0f2+
     - unpack
     - Sign-off, whole, with ``--record`` (on R24)
     - +48.4
     - —
     - +6.0
     - —
     - PASS
     - 2,238.9
     - sign-off
     - SIGNOFF PASS. Lines 100%, branches 99.6%, mutants 86.7% (26 of 30),
       control mutants 100%, IR drop 0.76%, power 53.4 mW. The run before it
       (04:04 to 04:21) failed only ``record`` on the figures of R16. See
       "Partition: workload seeds and decode start".

   * - R26
     - 05:02 to 06:02
     - 986b189
     - both
     - ``make signoff`` with ``--record``, in the working checkout
     - +48.4 / +52.4
     - —
     - +6.0 / +10.2
     - —
     - PASS / PASS
     - 2,238.9 / 4,715.9
     - sign-off
     - mcs_unpack SIGNOFF PASS. mcs_top passed 29 checks and failed only
       record, on its pending row, under which nothing failed any more; the
       row was removed. The ECO stage added 453 hold buffers and resized 108
       cells (hold at its extraction +3.6 to +10.4 ps). Own checks pass: flat
       setup +29.3 ps, hold +9.9 ps, cross-level hold +35.0 ps, copies within
       6.7 ps, longest insertion 361.8 ps, skew 25.2 ps. See "Closure of
       both levels at 64 fetch tags".

   * - R27
     - 06:25 to 07:31
     - 2b41466 (release 1.0)
     - both
     - ``make signoff handoff`` with ``--release`` from a fresh clone
     - +48.4 / +52.4
     - —
     - +6.0 / +10.2
     - —
     - PASS / PASS
     - 2,238.9 / 4,715.9
     - sign-off
     - Release 1.0. mcs_unpack SIGNOFF PASS (29 checks) and mcs_top SIGNOFF
       PASS (30 checks), both with ``--release``; every recorded figure equals
       that of R26. Own checks pass, and the hand-off wrote 32 views, all matching
       their records. 65 min 42 s. See "Release 1.0".

   * - R28
     - 23 Dec 08:43 to 08:55
     - 91ecc00+
     - both
     - Route and ECO stage, first release 1.1 RTL (queue of held runs)
     - +36.8 / +21.4
     - 0.0
     - +9.9 / +10.1
     - —
     - 0 / 0
     - 2,805.3 / 4,836.6
     - flow
     - Partition 17,886 cells, die 130.032 x 130.140 um at 53%; top die
       576.18 x 195.21 um. Record paths read at SS: +88.1 ps from the record.
       See "Release 1.1: decode follows the fill".
   * - R29
     - 08:56 to 09:10
     - 91ecc00+
     - partition
     - Sign-off, whole (working tree copy)
     - +51.4
     - —
     - +9.7
     - —
     - PASS
     - 2,805.3
     - sign-off
     - SIGNOFF FAIL: gatesim failed every run from the all-ones start on the
       allocator's simulation assertion, judged before the reset had reached
       the logic; mutants 80%; goals (die area). The assertion moved to mcs_top,
       gated by the reset pin.
   * - R30
     - 09:24 to 10:15
     - 91ecc00+
     - both
     - Sign-off, whole, with ``--record`` (working tree copy, orphan marks)
     - +43.1 / +44.1
     - —
     - +8.0 / +7.5
     - —
     - PASS / PASS
     - 2,772.4 / 4,869.0
     - sign-off
     - Partition: mutants 80% (not yet on the pending list), goals open.
       Top: every check passed but levels (partition not PASS) and goals.
   * - R31
     - 10:35 to 11:28
     - b112827
     - both
     - ``make signoff handoff`` with ``--record`` from a fresh clone
     - +43.1 / +44.1
     - —
     - +8.0 / +7.5
     - —
     - PASS / PASS
     - 2,772.4 / 4,869.0
     - sign-off
     - Release 1.1 candidate. SIGNOFF OPEN for both levels (partition: mutants
       and goals open; top: levels and goals open); every recorded figure
       equals R30. Own checks pass; the hand-off check failed on the stale
       committed budget table, passed after ``make doc-tables``. 52 min 58 s.
       See "Release 1.1: decode follows the fill".
   * - R32
     - 15:18 to 16:27
     - d8876fd
     - both
     - ``make signoff handoff`` with ``--release`` from a fresh clone
     - +43.1 / +44.1
     - —
     - +8.0 / +7.5
     - —
     - PASS / PASS
     - 2,772.4 / 4,869.0
     - sign-off
     - Release 1.1. mcs_unpack SIGNOFF PASS (29 checks) and mcs_top SIGNOFF
       PASS (30 checks), both with ``--release``; every recorded figure equals
       R31's. Partition mutants 29 of 30. Own checks pass, the hand-off wrote
       32 views, all matching their records; ``make check-survivor-logs``
       afterwards fails for three top survivors. 68 min 45 s. See "Release
       1.1".

   * - R33
     - 19:03 to 19:07
     - 5bdfc00+
     - top
     - Route, release 1.2 RTL with four range checks of held runs, registers placed by the placer
     - +68.3 (place)
     - 0.0
     - +8.0 (cts)
     - 7,057
     - 681
     - —
     - flow
     - The four command registers 30 to 223 um from their pins on average; extraction refused the routed layout. See "Release 1.2".
   * - R34
     - 19:10 to 19:15
     - 5bdfc00+
     - top
     - Route, command registers in regions under their partitions' pins
     - +73.1 (place)
     - 0.0
     - +8.2 (cts)
     - 17,492
     - 345
     - —
     - flow
     - Registers 11 to 19 um from their pins on average; the separate range checks drew 221 more allocator nets across the lookahead queue's macro. Extraction refused.
   * - R35
     - 19:22 to 19:26
     - 5bdfc00+
     - top
     - ECO stage, one range check per partition
     - +44.7
     - 0.0
     - +10.5
     - 191
     - 0
     - 5,526.1
     - flow
     - The layout of release 1.2; R37 gives the same top DEF.
   * - R36
     - 19:47 to 20:01
     - 5bdfc00+
     - partition
     - ``signoff run`` in the working build
     - +43.1
     - —
     - +8.0
     - —
     - PASS
     - 2,772.4
     - sign-off
     - SIGNOFF FAIL, gatesim 0 of 24: the dispatch assertions fired from all-ones start states; fixed in a6334b7.
   * - R37
     - 20:11 to 21:15
     - a6334b7
     - both
     - ``make signoff handoff`` with ``--record`` from a fresh clone
     - +43.1 / +54.0
     - —
     - +8.0 / +10.5
     - — / 191
     - PASS / PASS
     - 2,772.4 / 5,526.1
     - sign-off
     - Release 1.2 record run. SIGNOFF PASS for both levels (28 and 29 checks). The own checks stopped at the four-state check (dispatch assertions in its shift phase); after 6e8d6f4 they passed on the same layouts, with the hand-off (32 views). See "Release 1.2".
   * - R38
     - 24 Dec 02:48 to 03:26
     - f2f3212
     - both
     - ``make signoff handoff`` with ``--release`` from a fresh clone
     - +43.1 / +54.0
     - —
     - +8.0 / +10.5
     - — / 191
     - PASS / PASS
     - 2,772.4 / 5,526.1
     - sign-off
     - Release run of release 1.2. SIGNOFF PASS for both levels (29 and 30 checks, the record check passing at both: every recorded figure equal to R37's). The own checks, the pin check and the hand-off (32 views) passed in the same run; flat timing again at af46a4e with the command bus figures. See "Release 1.2", section Release run.
   * - R39
     - 24 Dec 05:12 to 05:50
     - ab1b33e
     - both
     - ``make signoff handoff`` with ``--release`` from a fresh clone
     - +43.1 / +54.0
     - —
     - +8.0 / +10.5
     - — / 191
     - PASS / PASS
     - 2,772.4 / 5,526.1
     - sign-off
     - Release run of release 1.2.1, release 1.2's design on the reopened testbench. SIGNOFF PASS for both levels (29 and 30 checks, every recorded figure equal to R37's); top mutants 29 of 30 and 17 of 20; layouts equal R38's file for file. The own checks, the held-run and boundary-started checks, the pin check and the hand-off (32 views) passed in the same run. See "Release 1.2.1".
   * - R40
     - 24 Dec 06:27 to 06:46
     - c288404+
     - both
     - ``make all THREADS=8`` in a fresh clone, with the partition's sign-off
     - +28.6 / +44.7
     - 0.0 / 0.0
     - +9.0 / +10.5
     - 2 / 191
     - 0 / —
     - 2,772.4 / 5,526.1
     - flow
     - Layouts for the held-run check on netlists. ``make all`` stopped at the top's drop analysis, which reads the partition's sign-off report that no rule made; with that rule in the working tree (landed in the next commit) it ran the partition's sign-off, SIGNOFF PASS with R39's figures, and the drop analysis. ``make check-held-run-netlists`` passed 24 of 24 runs at both stages (bc97cc0), and 36 of 36 with the start from all ones (c5c88b0), the scan-shift check both levels, and ``make pictures`` redrew R39's routed pictures byte for byte. See "Release 1.2.1", section After the release.
   * - R41
     - 24 Dec 10:44 to 11:29
     - 750ae14
     - both
     - ``make signoff handoff`` with ``--record`` from a fresh clone
     - +43.1 / +31.8
     - —
     - +7.2 / +8.8
     - — / 97
     - PASS / PASS
     - 2,836.3 / 5,235.2
     - sign-off
     - Record run of release 1.3, with 16 and 24 spare groups and the revision tie pairs. SIGNOFF PASS for both levels (27 and 28 checks; the record written to ``runs/signoff.csv``); the own checks, the spare checks and their bad layouts, and the hand-off (32 views) passed in the same run; ``make pictures`` drew the committed routed and spare pictures from it. See "Release 1.3".
   * - R42
     - 24 Dec 14:39 to 15:25
     - 6a97291
     - both
     - ``make signoff handoff`` with ``--release`` from a fresh clone
     - +43.1 / +31.8
     - —
     - +7.2 / +8.8
     - — / 97
     - PASS / PASS
     - 2,836.3 / 5,235.2
     - sign-off
     - Release run of release 1.3. SIGNOFF PASS for both levels (29 and 30 checks, lock compared, every figure within R41's record); layouts equal R41's (17 of 17 files). The own checks (four-state, scan shift, design statistics, 33 of 33 planted mutations, spare checks and their bad layouts, held-run netlists, hand-off faults) and the hand-off (32 views) passed in the same run. See "Release 1.3".
   * - R43
     - 24 Dec 16:36 to 16:58
     - fc0c7e1
     - both
     - ``make unpack top-final`` of the 1.0667 GHz grade from a fresh clone, to GDS
     - +28.1 / +20.6
     - 0
     - +6.1 / +10.0
     - 3 / 192
     - 0 / 0
     - 2,805.7 / 5,189.4
     - flow
     - The 1.0667 GHz grade after the flow scripts were made to read each level's settings: all 17 layout files equal R42's (``scripts/compare_layouts.py``). See "The 1.2 GHz speed grade".
   * - R44
     - 24 Dec 16:29 to 17:26
     - 5c2dd18+
     - both, 1.2 GHz
     - Trial and first full pass of the 1.2 GHz grade, sign-off of both grade levels
     - +21.8 / +30.1
     - 0
     - +3.5 / +10.2
     - 1 / —
     - PASS / PASS
     - 2,827.6 / 5,270.8
     - sign-off
     - Placed at +38.8 and +47.9 ps (flow, SS). SIGNOFF FAIL only in the record check (no ``--record``) and, at the top, the levels check that follows it. SLVT fill, the GDS merge's thresholds and the flat script's constraints mended on the way (landed in be4f9c3, a315448 and e4dbd9f). Flat +12.4 ps at SS.
   * - R45
     - 24 Dec 17:30 to 17:37
     - 7dc7996+
     - both, 1.2 GHz
     - Partition repair with 15 ps of setup in hand; top stopped at detailed route
     - +31.7 / —
     - 0
     - +8.6 / —
     - 1 / —
     - 0 / 41
     - 2,829.1 / —
     - flow
     - Partition sign-off +38.6 / +6.2 ps (``--only slack,corners``). The top's route left 41 markers at 13 pins of ``u_resid0.u_mem``, reached from the M5 track inside the pin edge.
   * - R46
     - 24 Dec 17:52 to 17:58
     - 4948d35+
     - top, 1.2 GHz
     - M5 track inside the register files' pin edges blocked, to GDS
     - — / +19.3
     - 0
     - — / +9.4
     - — / —
     - — / 0
     - — / 5,244.2
     - flow
     - Routed clean. Flat on the flow's extraction +9.0 ps at SS (``u_rst_core.port_q`` to ``prim_valid``).
   * - R47
     - 24 Dec 18:13 to 19:36
     - 4948d35
     - both grades
     - ``make signoff``, then ``make GRADE=1200 signoff handoff`` with ``--record``, from a fresh clone
     - +43.1 / +31.8; +38.6 / +27.8
     - 0
     - +7.2 / +8.8; +6.2 / +9.3
     - 3 / 192; 1 / 165
     - PASS / PASS; PASS / PASS
     - 2,836.3 / 5,235.2; 2,859.7 / 5,290.0
     - sign-off
     - The 1.0667 GHz grade: SIGNOFF PASS (29 and 30 checks), own checks passed, layouts equal R42's. The grade: SIGNOFF PASS (27 and 29 checks) and own checks passed, but flat timing stopped the run at −7.3 ps at SS on the top's output ``prim_valid``, read against a partition register (+21.1 ps in the top alone). See "The 1.2 GHz speed grade".
   * - R48
     - 24 Dec 19:59 to 20:40
     - 62e69f7
     - both, 1.2 GHz
     - ``make GRADE=1200 signoff handoff`` with ``--record`` from a fresh clone
     - +38.6 / +32.7
     - 0
     - +6.2 / +8.6
     - 1 / 165
     - PASS / PASS
     - 2,859.7 / 5,288.2
     - sign-off
     - The 1.2 GHz grade with its top's last repair aimed at 50 ps. SIGNOFF PASS for both grade levels (27 and 29 checks), own checks passed, flat +18.8 ps at SS; the clock report missed its copy limit (partition registers 41.5 ps apart, limit 20 ps), so the flow went back to R44's. See "The 1.2 GHz speed grade".
   * - R49
     - 24 Dec 20:47 to 21:29
     - 9302f63
     - both, 1.2 GHz
     - ``make GRADE=1200 signoff handoff`` with ``--record`` from a fresh clone
     - +21.8 / +30.1
     - 0
     - +3.5 / +10.2
     - 1 / —
     - PASS / PASS
     - 2,827.6 / 5,270.8
     - sign-off
     - Record run of the 1.2 GHz grade on R44's flow. SIGNOFF PASS for both grade levels (27 and 29 checks; the record written to ``runs/signoff.csv``), the grade's own checks, flat timing (+12.4 ps at SS, +8.2 ps hold at FF), the clock report (copies within 9.0 ps at their clock pins and 10.3 ps at their port registers and SRAM clock pins, skew 29.5 ps, insertion 355.2 ps), the pin check and the hand-off (32 views, though the check's message said 20, the count of the budget view's timed pins; the budget views against the budget SDC) passed in the same run, and its figures equal R44's. See "The 1.2 GHz speed grade".
   * - R50
     - 24 Dec 22:03 to 23:10
     - 2384c49
     - both grades
     - ``make all``, ``make GRADE=1200 all``, then ``make GRADE=1200 signoff handoff``, from a fresh clone
     - +21.8 / +30.1
     - 0
     - +3.5 / +10.2
     - — / —
     - PASS / PASS
     - 2,827.6 / 5,270.8
     - sign-off
     - Release 1.4's layouts before its release run, with the grade's die goals locked; figures of the 1.2 GHz grade. The 1.0667 GHz layouts equal R42's (17 of 17 files). R49's files were gone; R50's grade pictures equal R49's byte for byte and every figure R49 recorded equals R50's. Both grade levels SIGNOFF PASS (29 and 30 checks, die goals met), own checks and hand-off passed. See "Release 1.4".
   * - R51
     - 24 Dec 23:19 to 25 Dec 00:46
     - c05a50d
     - both grades
     - ``make signoff handoff`` and ``make GRADE=1200 signoff handoff``, both with ``--release``, from one fresh clone
     - +43.1 / +31.8 and +21.8 / +30.1
     - 0
     - +7.2 / +8.8 and +3.5 / +10.2
     - — / —
     - PASS / PASS
     - 2,836.3 / 5,235.2 and 2,827.6 / 5,270.8
     - sign-off
     - Release run of release 1.4. SIGNOFF PASS at all four levels with the lock compared (29, 30, 29, 30 checks), own checks passed, each hand-off 32 views. Layouts equal R42's (1.0667 GHz) and R50's (1.2 GHz). See "Release 1.4".
   * - trial 1 of 1.5
     - 25 Dec 10:25 to 10:42
     - 5649809 (RTL only)
     - both, 1.0667 GHz
     - ``make unpack top`` with the outline derived at 53%, partition sign-off
     - +26.8 / +44.8
     - 0
     - +7.8 / +10.5
     - 9 / —
     - PASS / —
     - 2,979.2 / 5,286.6
     - sign-off / flow
     - The mended RTL. Partition SIGNOFF FAIL: die area 17,063 um² against at most 16,950, and the recorded figures moved. Top clock pins within 18.0 ps at the tree stage, hold buffers 9.0%. The outline was fixed next. See "Release 1.5".
   * - trial 2 of 1.5
     - 25 Dec 10:45 to 10:58
     - 05ac6eb
     - both grades
     - ``make unpack top-final`` and ``make GRADE=1200 unpack top-final``, the clock report
     - +33.2 / +51.0 and +25.8 / +30.3
     - 0
     - +10.1 / +11.3 and +8.7 / +9.5
     - 3 / 698 and 18 / 121
     - 0 / 0
     - 2,950.3 / 5,102.7 and 2,960.1 / 5,362.5
     - flow
     - Outline fixed at release 1.4's. The first attempt stopped at the placement check (chain 0 read through a clock inverter as 1,023 of 1,025 flops), which then followed clock inverters. Top clock pins within 3.3 ps, hold buffers 6.4% and 8.4%, clock limits met in both grades. See "Release 1.5".
   * - R52
     - 25 Dec 11:07 to 12:39
     - 3051cc2
     - both grades
     - ``make signoff handoff`` and ``make GRADE=1200 signoff handoff`` with ``--record``, from a fresh clone
     - +43.5 / +61.7 and +37.2 / +24.8
     - 0
     - +8.5 / +11.2 and +6.7 / +9.1
     - 3 / 698 and 18 / 121
     - PASS / PASS
     - 2,980.8 / 5,148.5 and 2,990.7 / 5,408.3
     - sign-off
     - Record run of release 1.5. SIGNOFF PASS at all four levels (28, 29, 28, 29 checks, the record written to ``runs/signoff.csv``), own checks passed, each hand-off 32 views. See "Release 1.5".
   * - R53
     - 25 Dec 12:42 to 13:59
     - ff7fbc1
     - both grades
     - ``make signoff handoff`` and ``make GRADE=1200 signoff handoff``, both with ``--release``, from one fresh clone
     - +43.5 / +61.7 and +37.2 / +24.8
     - 0
     - +8.5 / +11.2 and +6.7 / +9.1
     - 3 / 698 and 18 / 121
     - PASS / PASS
     - 2,980.8 / 5,148.5 and 2,990.7 / 5,408.3
     - sign-off
     - Release run of release 1.5. SIGNOFF PASS at all four levels with the lock compared (29, 30, 29, 30 checks), own checks passed, each hand-off 32 views. Layouts equal R52's, 17 of 17 files in each grade. See "Release 1.5".
Open items
==========

Release 1.5 is signed off in the release run R53 from a fresh clone of
ff7fbc1, both speed grades together, with the layouts of its record run
R52. Release 1.4 is signed off in R51 from c05a50d, release 1.3 in R42
from 6a97291, release 1.2.1 in R39 from ab1b33e, release 1.2 in R38 from
f2f3212, release 1.1 in R32 from d8876fd, and release 1.0 in R27 from
2b41466. The pending list (``tb/pending``) holds three rows, all the project's
own: ``dispatch-head-blocking``, ``survivor-logs`` and ``held-filled-head``,
with their reasons there. The known weaknesses of both grades are listed in
the run record "Release 1.5".

Earlier state
-------------

Release 1.2.1 is signed off in the release run R39 from a fresh clone of
ab1b33e, with release 1.2's design and layouts on a stronger testbench.
Release 1.2 is signed off in R38 from f2f3212, release 1.1 in R32 from
d8876fd, and release 1.0 in R27 from 2b41466. R39's pending list
(``tb/pending``) held four of the project's own items:
``dispatch-head-blocking`` (the directed run gives 96 and 94, the loss lying in
partition 0's decoder), ``survivor-logs`` (three survivors of the top's draw
move port transfers in cycles that the specification leaves free), and two
``tool:`` rows, ``held-run-check`` and ``held-filled-head``, for checks that
the sign-off's bench cannot hold because it may not reach inside the design.
``make bench-seeds`` gives 100 at every seed from 1 to 24.
After the release, the held-run check also runs on the synthesized and routed
netlists (``make check-held-run-netlists``, on R40's layouts), and both
``tool:`` rows were tried again with the sign-off command's version 1.6d,
whose design check still fails a bench that binds into the design.

The list now holds three rows, all the project's own. ``held-run-check`` is
dropped, since the check runs on the RTL and on both netlists of both levels
in the project's own targets, and ``held-filled-head`` names what is still
unmet, a case that ``make bench-boundary-started`` checks on the RTL only.
The run record "Release 1.3" gives the reasons.
