===========
Release 1.0
===========

R27 is the release run: ``make signoff handoff SIGNOFF_ARGS=--release`` in a
fresh clone of commit 2b41466, with its build folder empty at
the start. It rebuilt both levels from RTL to GDS, ECO stage included, ran the
sign-off command with ``--release`` on each level, the project's own checks,
flat timing, the clock report and the pin-order check, and wrote the hand-off.
It ran from 06:25 to 07:31 UTC and took 65 minutes 42 seconds::

    real    65m41.771s
    EXIT 0

Sign-off
========

Partition::

    PASS  mutants      2 of 2 items passed, 857 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_prim_rate_pct=100 bench_hit_latency_cycles=14 synth_cells=10819 die_area_um2=15967 core_area_um2=13541 cell_area_um2=2238.9 wire_length_um=1.5401e+05 power_mw=53.433 period_ns=0.9375 setup_slack_ns=0.048443 hold_slack_ns=0.005959 timed_endpoints=18478 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS mcs_unpack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  mutants      2 of 2 items passed, 1931 s
            note: survivor 14 (all): rtl/top/mcs_resid.v:432: u_resid_core.u_lookup.wait_laq inverted
            note: survivor 93 (control): rtl/unpack/mcs_up_decode.v:94: u_unpack3.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_unpack3.u_decode.cur_slot
            note: survivor 94 (control): rtl/unpack/mcs_up_decode.v:250: u_unpack0.u_decode.first_vertex stuck at 1 in 'first_vertex & delta_ret', in the logic of u_unpack0.u_decode.line_here
    PASS  drc          3 of 3 items passed, 2421 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_prim_rate_pct=100 bench_hit_latency_cycles=14 synth_cells=20364 die_area_um2=1.0749e+05 core_area_um2=30808 cell_area_um2=4715.9 wire_length_um=5.4202e+05 power_mw=244.02 period_ns=0.9375 setup_slack_ns=0.052418 hold_slack_ns=0.010183 timed_endpoints=25674 exceptions=18 excepted_endpoints=520 max_delays_ns=0.9
    SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both configurations compared the project's copies of the specification's
limits (lock passed). The partition's mutant check caught 28 of 30 mutants
and 20 of 20 in control logic, the top's 29 of 30 and 18 of 20. The five
survivors of the two draws change nothing that the specification fixes at the
ports, as its section Verification and sign-off gives for each. Every recorded
figure equals that of R26, so the layouts of the working checkout and of the
clean clone agree.

Own checks and hand-off
=======================

::

    four-state PASS
    scan-shift mcs_unpack PASS
    scan-shift mcs_top PASS
    design-stats PASS
    top mutants: 18 caught of 18
    hand-off faults: every check failed on its bad input
    func SS setup_wns 29.3 setup_tns 0.0 hold_wns 24.8 hold_tns 0.0 crossing_ends 2439 crossing_hold_wns 84.8 crossing_hold_misses 0
    func FF setup_wns 235.3 setup_tns 0.0 hold_wns 9.9 hold_tns 0.0 crossing_ends 2439 crossing_hold_wns 33.4 crossing_hold_misses 0
    shift SS setup_wns 143.5 setup_tns 0.0 hold_wns 24.8 hold_tns 0.0 crossing_ends 2439 crossing_hold_wns 84.8 crossing_hold_misses 0
    shift FF setup_wns 484.6 setup_tns 0.0 hold_wns 9.9 hold_tns 0.0 crossing_ends 2439 crossing_hold_wns 33.4 crossing_hold_misses 0
    pass pin latency within 6.4 ps across 4 copies
    pass port_registers latency within 6.7 ps across 4 copies
    pass memories latency within 6.7 ps across 4 copies
    pass insertion 361.8 ps (at most 595)
    pass skew 25.2 ps (at most 100)
    pass cross-level hold at FF: worst 35.0 ps over 2439 endpoints
    pin order: 780 ports follow constraints/mcs_top.pins
    manifest: 32 views in build/handoff
    hand-off: 32 views, 19 records, all match

Flat timing reads both levels' sign-off extraction, and the clock report the
final extraction of each level's flow, so their cross-level hold figures at
FF differ (33.4 and 35.0 ps). The integration notes' tables were written from
this run's reports (``make doc-tables``) after it ended.

Not signed off or not run
=========================

The workload at seeds other than 1 is outside sign-off. ``make bench-seeds``
still gives 99 at seeds 5, 11, 19 and 22 and stays on the pending list. The
Murphi models (``make model``) were not run in R27. CI (``make ci``) is a
separate run and is not part of this record.
