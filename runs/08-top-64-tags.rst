==================================
Top at 64 fetch tags, ECO stage
==================================

``FETCH_TAGS`` went from 16 to 64 (commit 046c0f2), and the top was laid out
again from synthesis on the unchanged partition (R21). The top then got an ECO
stage on the routed database (commits 9ea7cba and 640f815), and its sign-off
was run on that layout without the DRC, mutant and record checks (R22, R23).

Synthesis gave 20,297 cells, 2,264 more than at 16 tags. The tag paths were
read after placement and again on the extracted route, before any change to
the pipeline was considered:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst endpoint
     - Slack at SS after routing (ps)
   * - Fill tag port to the registered lookup tag
     - ``u_fill.beat_tag[4]``
     - +224.2
   * - Registered tag through the 64-way lookup into the fill router
     - ``u_fill.hdr_widths[0]``
     - +31.0
   * - Tag fields through the lookup to the line address
     - ``u_fill.fw_line[4]``
     - +282.4
   * - Tag state through the free-tag search to the request tag
     - ``u_prefetch.request_tag[1]``
     - +57.7
   * - Tag state to its own next state
     - ``u_prefetch.tag_busy[44]``
     - +90.3
   * - Free-tag search to the tag-field clock gates
     - ``u_prefetch.tag[57].u_gate`` enable
     - +82.1

Both searches meet the clock with room, so the pipeline was left as it is and
the hit latency stays at 15 cycles. The worst path of the top is not a tag
path but a command bit from the dispatcher to the far partition ``u_unpack0``
(+13.0 ps in the flow), whose wire crosses the logic strip through ten
buffers::

    u_resid_core.u_dispatch.cmd_data[2]$_DFFE_PP_/CLK   388.9
    ... 10 x BUFx2_ASAP7_75t_L ...
    u_unpack0/cmd_data[2] (mcs_unpack)                 1107.6
    slack (MET)                                          13.0

Routing markers
===============

In R20 the routing check found three end-of-line keep-out markers on M5 at
(188.02, 34.82) um, between two nets at the pin edge of ``u_resid0``. The
layout of R20 was built in a clean checkout that was not kept, so the markers
could not be read again. The new layout shows the pattern that produced them.
The register file pins are M4 squares on the macro edge, and the M5 track 4
nm outside the edge is the one track on which a via can land without its
cover reaching the supply bars. The router reaches most pins of ``u_resid0``
and ``u_laq`` by a short M5 jog on that one track, 348 and 305 stubs stacked
end to end along each edge, while the pins of ``u_resid1`` are reached
straight along M4 (3 stubs). Two such stubs closer than the keep-out give the
R20 markers. With the new netlist the route came out clean: the router's own
check of the routed database, and of the written DEF read back, found no
violation, and the sign-off routing check passed (R22, R23)::

    PASS  routing      7 of 7 items passed

The pending row for the markers was then removed. The ECO stage mends any
marker that the router's own check finds on the routed database. It did not
exist when R20 was routed, and no layout has yet shown it a marker, so its
repair of one is not yet seen.

ECO stage
=========

``flow/mcs_top/eco.tcl`` reads the routed database with the flow's extraction
at SS and FF, takes the fillers out, repairs setup, hold, slew and load on
extracted wires and routes each round, puts the fillers back, mends router
markers and writes ``eco.odb``, which the final views, drop analysis and timing
views read. ``reports/eco.changes`` lists the cells that it added, resized and
removed. On this layout it found nothing to repair::

    before setup_wns 17.3 hold_wns 8.1 slew 0 capacitance 0 fanout 0
    after setup_wns 17.3 hold_wns 8.1 slew 0 capacitance 0 fanout 0
    router_markers 0
    added 0
    resized 0
    removed 0

Sign-off of this layout
=======================

R23 ran every check of the top except mutants, DRC and record. All passed but
levels, which failed because the partition's GDS had been streamed again (the
same layout with a new date) after its last sign-off run, so no run had judged
that file::

    FAIL  levels       fail mcs_unpack: no run of its own has judged this GDS
    figures: synth_cells=20297 die_area_um2=1.0677e+05 cell_area_um2=4691 setup_slack_ns=0.016419 hold_slack_ns=0.007441

For the same reason the power check took no power for the partitions, so its
power (30.4 mW) and IR result in R23 do not count the partitions and are not
compared below. Flat timing of both levels on the same files (own, ``make
top-flat``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - R20, 16 tags
     - R23, 64 tags
   * - Synthesized cells of the top
     - 18,033
     - 20,297
   * - Top cell area (um²)
     - 4,020.3
     - 4,691.0
   * - Hold buffers of the top (flow, share of cell area)
     - 6.3%
     - 6.9%
   * - Top setup slack at SS, sign-off (ps)
     - +45.6
     - +16.4
   * - Top hold slack, sign-off (ps)
     - +8.6
     - +7.4
   * - Flat setup slack at SS (ps)
     - +30.5
     - +12.8
   * - Flat hold slack at FF (ps)
     - +8.1
     - +7.4
   * - Cross-level hold at FF, worst (ps)
     - +28.3
     - +37.2

DRC, mutants and record were not run on this layout.
