============================================
Cheboygan-MCS integration, 1.2 GHz grade
============================================

.. include:: generated_1200/run.rst
.. include:: generated_1200/parameters.rst

The 1.2 GHz grade is the same RTL as the 1.0667 GHz grade, laid out and
signed off as the levels ``mcs_top_1200`` and ``mcs_unpack_1200`` for parts
with 9,600 MT/s memory. Its views keep the module names ``mcs_top`` and
``mcs_unpack``, which the tables below use. Everything that the
Cheboygan-MCS integration notes give for the 1.0667 GHz grade holds for this
grade too: the ports, the pin order, the resets, the register map, the scan
ports, the supplies and the drop limits. This manual gives only what differs,
the clock, the partition budgets and the quiet time, and every measured figure
of the grade.

Every measured figure below comes from |run|. The tables that carry them are
written by ``make GRADE=1200 doc-tables RUN="..."`` from that run's reports
into ``doc/generated_1200/``, and ``make GRADE=1200 handoff`` fails if the
committed partition budget table differs from the one in the grade's
hand-off. The integration notes, sections "Speed grades" and "Views", say how
a driver tells the grades apart and where make writes each grade's views.

Abstracts and pins
==================

.. include:: generated_1200/abstracts.rst

The pins stand where the pin-order file ``constraints/mcs_top.pins`` puts
them, as in the 1.0667 GHz grade, and ``make GRADE=1200 top-pin-check`` holds
the routed top to it.

.. include:: generated_1200/pins.rst

Clocks
======

``clk_core`` runs at 1.2 GHz (0.8333 ns) in ``func`` and ``clk_reg`` at
200 MHz (5.0 ns), asynchronous to it. Both run at 100 MHz in shift. Only
rising edges are used, with 30 ps of setup and 10 ps of hold uncertainty.
The paths between the two clocks, and from the resets to their
synchronizers, are bounded at 833 ps, one period. The block's
registers see their clock later than the pin by the insertion delay below,
which is the figure that the chip balances against.

.. include:: generated_1200/clock_arrival.rst

The clock report (``make GRADE=1200 top-clock-report``) reads both levels
flat, as in the 1.0667 GHz grade, and holds the same limits: copies within
20 ps, insertion up to 595 ps, skew up to 100 ps, and hold met on every
cross-level path.

.. include:: generated_1200/clock_report.rst

Port budgets
============

The block's port budgets are those of the 1.0667 GHz grade in picoseconds,
from ``constraints/mcs_top_1200.func.sdc``: 375 ps on the tile list and fetch
request, 420 ps on the fill return, 470 ps on the primitives and 2.5 ns on the
register port, each counted from the mean clock arrival at the block's
registers and taken from the shorter period.

The top spends 60% of the period (500 ps) on its side of every path to or
from a partition port, and the partition 40% (333.3 ps). The hold assumption
at the boundary is 20 ps, as in the 1.0667 GHz grade. The hand-off holds the
grade's partition budgets as ``mcs_unpack.budget.func.sdc`` and
``mcs_unpack.budget.shift.sdc``, and the table below is written from the same
figures.

.. include:: generated_1200/partition_budget.rst

Quiet time
==========

``QUIET`` must cover the memory's longest round trip in ``clk_core`` cycles
plus 256. A memory with a round trip of 234 ns takes 281 cycles at
0.8333 ns, so a 1.2 GHz part with it must program ``QUIET`` to at least 537
before a core reset, since the reset value, 512, covers 256 cycles only. The
integration notes, section "Speed grades", say how the driver knows the
grade.

Power
=====

The power is the sign-off command's, at SS on the sustained workload of the
testbench, with each partition copy loaded with its own run's power, and the
drop is the worst rail of each level.

.. include:: generated_1200/power.rst

Scan
====

The chains are those of the 1.0667 GHz grade, traced on the grade's routed
netlists by ``make GRADE=1200 check-scan-shift``. Each partition has four
chains of |partition_chain| flops.

.. include:: generated_1200/scan.rst

Timing
======

Sign-off times each level alone at SS, TT and FF with extracted parasitics
and 5% on-chip variation, the top with the partitions by their timing views.
``make GRADE=1200 top-flat`` times both levels flat.

.. include:: generated_1200/timing.rst

Spare cells and revision ties
=============================

The spare groups and revision ties are placed by the same rules as in the
1.0667 GHz grade, at places that follow the grade's own placement.

.. include:: generated_1200/spares.rst

``ID`` reads revision |revision| in bits [7:0], the same value as the
1.0667 GHz grade.

.. include:: generated_1200/revision.rst

Estimates
=========

The estimates that the integration notes list hold here too: every figure
through a memory rests on the kit's typical-only abstract views, the memory
power on the specification's figures, and the SS, TT and FF extractions are
the same model.

Open items
==========

These items were open in |run|: any check of either level's sign-off report
that did not pass, and the project's list of pending misses.

.. include:: generated_1200/open_items.rst
