=======================================
Closure of both levels at 64 fetch tags
=======================================

R26 was ``make signoff`` with ``--record`` in the working checkout of
986b189, the first whole run with 64 fetch tags, the decode-start change of
the partition and the top's queue fix. Both levels were rebuilt from
synthesis.

Partition::

    SIGNOFF PASS mcs_unpack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=10819 die_area_um2=15967 cell_area_um2=2238.9 power_mw=53.433 setup_slack_ns=0.048443 hold_slack_ns=0.005959

Top::

    PASS  mutants      2 of 2 items passed, 1793 s
    PASS  drc          3 of 3 items passed, 2270 s
    FAIL  record       0 of 1 items passed, 0 s
    figures: synth_cells=20364 die_area_um2=1.0749e+05 cell_area_um2=4715.9 power_mw=244.02 setup_slack_ns=0.052418 hold_slack_ns=0.010183
    SIGNOFF FAIL mcs_top (not signed off): 29 passed; failed: record

The record check failed only on its pending row, under which nothing failed
once the run had written its figures::

    nothing fails under the pending row mcs_top:record: remove the row

The row was removed and the figures committed (``runs/signoff.csv``).

Mutant check
============

The mutant check of the top had stood open since R17 as a fault of the
command. It re-reads the RTL through Yosys, which flattens it and writes it
out again, and simulates that with Verilator. The tile-list queue and the
header queue wrote their tail slot at a variable offset (``slots[54 * tail
+: 54] <= word``). Yosys writes such a write as a select with a negative
offset, which Verilator evaluates with the wrong bits, so the words written
to slots 1 to 3 were lost and the workload saw a fetch of page 0. A 12-line
case showed the same difference between Icarus and Verilator. Each slot is
now written at a constant offset under its own enable, and the old and new
queues were proved equivalent with Yosys. The check then passed, and R26
passed it in the whole run. The earlier record "Top sign-off: drop, port
buffer and M7 width" put the failure on the clock gate's model, which was
wrong.

ECO stage
=========

On this layout the ECO stage found hold short at its own extraction and
repaired it::

    before setup_wns 54.9 hold_wns 3.6 slew 0 capacitance 0 fanout 0
    after setup_wns 54.9 hold_wns 10.4 slew 0 capacitance 0 fanout 0
    router_markers 0
    added 453
    resized 108

Hold buffers rose from 6.4% of the top's cell area after routing to 7.0%
after the ECO.

Own checks
==========

On the same layouts ``make checks top-flat top-clock-report top-pin-check``
passed::

    func SS setup_wns 29.3 setup_tns 0.0 hold_wns 24.8 hold_tns 0.0 crossing_ends 2439 crossing_hold_wns 84.8 crossing_hold_misses 0
    func FF setup_wns 235.3 setup_tns 0.0 hold_wns 9.9 hold_tns 0.0 crossing_ends 2439 crossing_hold_wns 33.4 crossing_hold_misses 0
    pass pin latency within 6.4 ps across 4 copies
    pass port_registers latency within 6.7 ps across 4 copies
    pass memories latency within 6.7 ps across 4 copies
    pass insertion 361.8 ps (at most 595)
    pass skew 25.2 ps (at most 100)
    pass cross-level hold at FF: worst 35.0 ps over 2439 endpoints
    pin order: 780 ports follow constraints/mcs_top.pins

.. list-table::
   :header-rows: 1

   * - Figure
     - R20 (16 tags)
     - R26 (64 tags)
   * - Top setup slack at SS, sign-off (ps)
     - +45.6
     - +52.4
   * - Top hold slack, sign-off (ps)
     - +8.6
     - +10.2
   * - Partition setup / hold, sign-off (ps)
     - +46.5 / +8.1
     - +48.4 / +6.0
   * - Flat setup at SS / hold at FF (ps)
     - +30.5 / +8.1
     - +29.3 / +9.9
   * - Cross-level hold at FF (ps)
     - +28.3
     - +35.0
   * - Longest insertion / skew across levels (ps)
     - 366.3 / 24.8
     - 361.8 / 25.2
   * - Copies equal within (ps)
     - 7.1
     - 6.7
   * - Top IR drop / partition IR drop
     - 1.85% / 0.77%
     - 1.79% / 0.76%
   * - Power, top with partitions (mW)
     - 243.0
     - 244.0
   * - Hold buffers, partition / top
     - 4.5% / 6.3%
     - 5.3% / 7.0%
   * - Die area, partition / top (um²)
     - 15,830 / 106,771
     - 15,967 / 107,486
   * - Hit latency (cycles)
     - 15
     - 14

R26 ran in the working checkout, so it is not the clean run that the release
needs.
