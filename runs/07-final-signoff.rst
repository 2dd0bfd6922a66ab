================================
Final run from a clean checkout
================================

``make signoff`` ran from a clean checkout of commit 82d37b0 from 02:35 to
03:23 UTC (R20). The partition passed every check. The top failed routing and
record, with its mutant check open. The own checks (``make checks top-flat
top-clock-report``) then ran on the same layouts and passed.

Partition::

    SIGNOFF PASS mcs_unpack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top::

    signoff 1.6d: mcs_top (block, asap7); logs in build/signoff/mcs_top
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 208 s
    PASS  electrical   13 of 13 items passed, 210 s
    PASS  slack        42 of 42 items passed, 213 s
    PASS  crossings    7 of 7 items passed, 221 s
    PASS  corners      11 of 11 items passed, 221 s
    PASS  macros       11 of 11 items passed, 296 s
    PASS  rtl          6 of 6 items passed, 326 s
    PASS  coverage     3 of 3 items passed, 375 s
    PASS  lvs          7 of 7 items passed, 444 s
    PASS  bench        15 of 15 items passed, 529 s
    OPEN  mutants      0 of 1 items passed, 529 s
            error run: with no mutant on, run test=workload,seed=1 of mcs_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 540: fetch of page 00000000 that holds no cluster; s
    PASS  constrained  19 of 19 items passed, 542 s
    PASS  clocks       16 of 16 items passed, 542 s
    PASS  exceptions   3 of 3 items passed, 542 s
    PASS  sdc          21 of 21 items passed, 544 s
    PASS  power        4 of 4 items passed, 558 s
    PASS  gatesim      22 of 22 items passed, 746 s
    PASS  ir           2 of 2 items passed, 904 s
    FAIL  routing      5 of 6 items passed, 973 s
            fail rules/Lef58EolKeepOut/M5: 3 in build/signoff/mcs_top/routing/violations.txt: net4802 and net4803 at 188.016 34.816 um, net4802 and net4803 at 188.028 34.816 um, net4802 and net4803 at 188
    PASS  drc          3 of 3 items passed, 1879 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.045567, recorded as 0.065894 (within 0.0187)
    figures: bench_prim_rate_pct=100 bench_hit_latency_cycles=15 synth_cells=18033 die_area_um2=1.0677e+05 core_area_um2=30689 cell_area_um2=4020.3 wire_length_um=5.0993e+05 power_mw=243.05 period_ns=0.93
    SIGNOFF FAIL mcs_top (not signed off): 27 passed; failed: routing, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Own checks::

    four-state PASS
    scan-shift mcs_unpack PASS
    scan-shift mcs_top PASS
    design-stats PASS
    top mutants: 18 caught of 18
    func SS setup_wns 30.5 setup_tns 0.0 hold_wns 27.8 hold_tns 0.0 crossing_ends 2439 crossing_hold_wns 83.2 crossing_hold_misses 0
    func FF setup_wns 241.4 setup_tns 0.0 hold_wns 8.1 hold_tns 0.0 crossing_ends 2439 crossing_hold_wns 28.3 crossing_hold_misses 0
    shift SS setup_wns 129.7 setup_tns 0.0 hold_wns 27.8 hold_tns 0.0 crossing_ends 2439 crossing_hold_wns 83.2 crossing_hold_misses 0
    shift FF setup_wns 462.2 setup_tns 0.0 hold_wns 8.1 hold_tns 0.0 crossing_ends 2439 crossing_hold_wns 28.3 crossing_hold_misses 0
    pin             copies within   6.3 ps (limit 20)
    port_registers  copies within   7.1 ps (limit 20)
    memories        copies within   7.1 ps (limit 20)
    all_registers   copies within   7.1 ps (limit 20)
    longest insertion 366.3 ps (limit 595)
    skew across levels 24.8 ps (limit 100)

Not done in this run: the reroute of the two nets with the router markers,
and a run with ``--record`` after it.
