===========
Release 1.3
===========

Release 1.3 adds spare cell groups to both levels and takes the revision byte
of ``ID`` out of the register block's read logic into eight pairs of tie
cells, so that a fault found after the release can be fixed, and the revision
stepped, by a change in metal only. The function, the ports, every cycle that
the specification fixes, the testbench's checks and the limits are those of
release 1.2.1. The design is given in the specification, section Spare cells
and revision ties, and its review in rows R22 to R25.

Pending list
============

Release 1.2.1 left two rows marked ``tool:`` on the pending list,
``held-run-check`` and ``held-filled-head``. Both rested on the sign-off's
design check, which fails a bench that binds into the design or names a path
inside it::

    fail bench/inside: 1 places where the bench reaches inside the design: tests/monitor/partition_pins.sv:49 bind mcs_unpack

That is the command's documented rule for every bench, not a fault of the
command, so neither row keeps a ``tool:`` reason. The specification now
states once where each check runs (section Where each check runs).

``held-run-check`` is dropped, because nothing it named is unmet. The check
runs on the RTL in ``make bench-held-run`` and ``make check-top-mutants`` (CI
and the own checks), and on the synthesized and routed netlists of both
levels in ``make check-held-run-netlists`` (the own checks), which passed 36
of 36 runs at both stages on R40's netlists. In the sign-off's bench runs the
residency phase of a held command filled one page at a time catches the three
range-check mutations at the top's ports.

``held-filled-head`` stays as the project's own row. The residency phase of a
decode in partition 1 during the next cluster's fill still passes whether or
not it reaches its case, which shows only at partition 1's command and fill
pins. ``make bench-boundary-started`` checks the case from a monitor build on
the RTL, and no check reads it on the netlists.

README
======

The README was cut to the design, the picture, the targets, a short status,
the open items, the commands and the pointer to ``tools/`` (178 lines and
about 2,300 words before, 109 lines after). Its history now stands in the run
record "Release 1.2.1": the release run's figures and checks in section
Release run, the held-run check on netlists, the plain ``make`` and the CI
times in section After the release, and the known weaknesses in a section of
their own. The open items' reasons stand in ``tb/pending``.

Record run R41
==============

R41 is ``make signoff handoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh
clone of 750ae14 with an empty build folder (45 min). Both levels gave SIGNOFF
PASS (27 and 28 checks; the record check wrote ``runs/signoff.csv``), the
project's own checks passed on the same layouts, and ``make handoff`` wrote 32
views, all matching. The release run with ``--release`` follows from the
commit that holds R41's record.

===========================  ==================  ==================
Figure (sign-off)            R39, release 1.2.1  R41, with spares
===========================  ==================  ==================
Partition cell area          2,772.5 um²         2,836.3 um²
Partition setup / hold       +43.1 / +8.0 ps     +43.1 / +7.2 ps
Partition power              54.27 mW            54.31 mW
Top synthesized cells        23,483              23,607
Top cell area                5,526.1 um²         5,235.2 um²
Top setup / hold             +54.0 / +10.5 ps    +31.8 / +8.8 ps
Top power                    248.0 mW            248.3 mW
Spare cells (partition/top)  0 / 0               224 / 336
Spare share of cell area     0                   1.1% / 0.9%
Flat setup SS / hold FF      +31.7 / +9.3 ps     +32.1 / +7.2 ps
Flat cross-level hold FF     +20.6 ps            +21.4 ps
Clock skew across levels     27.4 ps             35.5 ps
Longest insertion delay      372.0 ps            355.5 ps
Copies, largest spread       10.0 ps (pins)      11.9 ps (port registers)
Cross-level hold (clock)     +25.7 ps            +25.3 ps
===========================  ==================  ==================

The flat figures are the project's ``make top-flat`` and the clock figures its
``make top-clock-report``, both run in R41 on its layouts. Every figure
stays within its limit (skew 100 ps, insertion 595 ps, copies 20 ps, hold 0).
Skew and the copies' spread grew by 8 and 2 ps with the partition's tree,
which took the 32 spare flops as sinks (206 clock buffers against 195).

Causes:

- The partition's cell area grew by the spares (30.6 um²) and by hold
  buffers (1,422 at its route stage against 1,167). The tree with 32 more sinks
  clustered differently (206 clock buffers against 195), and hold repair
  after it added 665 buffers against 406.
- The top's synthesis keeps the sixteen revision ties and the read
  multiplexer's eight bits, which the constant used to fold away (+124
  cells). Its cell area fell by 291 um², because the last repair added 672
  cells against 876 in R39.
- Top setup fell by 22 ps on the fill write bus to partition 0, which crosses
  the strip. The last repair's slew buffers on nets into the partitions took
  it from +30.8 to -3.3 ps in the flow. The repair now aims at 20 ps
  (+20.6 ps in the flow, +31.8 ps at sign-off), where it aimed at 0 and
  stopped at +3.7 ps.

Flow changes found while laying out:

- In one draw the placer put the lookahead queue's registers east of its
  memory, whose pins face west, and every pin net crossed the memory on M6 (970
  overflowing global-route edges against 116 in R40). The registers are now
  held in a region west of the memory (97 edges).
- Detailed routing of the top left 16 markers at the register files' pin
  edges, and extraction refused the shorts. After the router's mending the
  nets at the remaining 14 markers lose their wires and are routed again
  first, which left none, and the route stage stops if any remain.
- A spare group placed just below the channel over the strip had a flop
  moved three rows into the channel by detailed placement
  (``make check-spares`` failed on it). Groups are now set on sites with a row
  and two sites of room and locked there.

Release run R42
===============

R42 is ``make signoff handoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh
clone of 6a97291 (24 Dec 14:39 to 15:25, 45 min), the commit that holds R41's record, with an empty build
folder. Both levels gave SIGNOFF PASS with the release bars (29 and 30
checks, the lock compared and every recorded figure within its band). Its
sign-off figures equal R41's, so the table above holds for the release. The
project's own checks ran on the same layouts in the same run, and
``make handoff`` wrote 32 views, all matching. ``scripts/compare_layouts.py``
found R42's layouts equal to R41's (17 of 17 files), so the committed pictures
from R41 show the release. The
integration notes' generated tables come from R42 (``make doc-tables``).

Known weaknesses
================

- Partition hold is +7.2 ps at FF (+8.0 in release 1.2.1), and flat hold
  across both levels +7.2 ps.
- Top setup is +31.8 ps (+54.0), set by the fill write bus to partition 0.
- Skew across both levels is 35.5 ps (27.4), with the spare flops on the
  partition's tree.
- The top's hold buffers are 7.1% of its cell area.
- The top uses one SPEF for all corners, since the kit has one RC set.
- The held-run check on netlists runs in the own checks, outside CI.
