=========================
Cheboygan-MCS integration
=========================

.. include:: generated/run.rst
.. include:: generated/parameters.rst

``mcs_top`` is a hard block that abuts the geometry crossbar with its south
edge. It contains four placed copies of the hard partition ``mcs_unpack`` in
one orientation. What is seen at its ports and registers is specified in the
Cheboygan-MCS interface specification, and its structure, budgets and their
derivations in the Cheboygan-MCS specification. This manual gives what the
chip needs to place, connect, time, power and test the block.

Every measured figure below comes from |run|. The tables that carry them are
written by ``make doc-tables RUN="..."`` from that run's reports into
``doc/generated/``, and this manual includes them, so a later run renews them
with one command. The partition budget table is the one exception to the
reports. It is written from the partition's constraints by
``make partition-budget``, and ``make handoff`` fails if the committed copy
differs from the one in the hand-off.

Abstracts and layers
====================

.. include:: generated/abstracts.rst

The top's abstract blocks every layer from M1 to M9 over its whole outline,
so the chip neither routes nor places over the block. Its signal pins are its
only access. The top routes signals on layers up to M7 and carries its supply
on M8 and M9 straps, whose M9 shapes are its supply pins. The partitions route
on layers up to M6 and have their supply pins on their M6 straps, which the
top's M7 straps cross directly. The chip therefore has no routing layer over the block, and
joins its supply only at the M9 pins.

Both SRAM macros exist as abstracts only (LEF, typical-corner Liberty and a
simulation model, no layout). Each GDS refers to them by cell name without
their contents.

Pins
====

The south edge carries the four wide interfaces in the crossbar's order, with
clock and reset in the middle. The pin-order file ``constraints/mcs_top.pins``
is written from the interface definitions and is the crossbar's reference.
It lists each port with its edge, the south edge from west to east and the
west edge from south to north. A bus is written in the order of its bits
along the edge, so ``fill_data[0:255]`` puts bit 0 furthest west. The floorplan
places the south pins on M5 at every eleventh track (0.528 um), with
``clk_core`` on the track nearest the middle of the die, and the west pins on
M4 at every seventh track (0.336 um) from 3 um above the south-west corner.
The register port and scan on the west edge are not part of the crossbar's
order. The free message that release 1.1 adds to the partitions runs inside
the block, and so do the four command buses of release 1.2, one from each
partition's command register in the top, so the block's pins and the
pin-order file are unchanged.

``make top-pin-check`` holds the routed top's DEF to the file: every listed
port must be placed once and no other signal pin, each on its edge and layer,
in the file's order along the edge, with ``clk_core`` the south pin nearest
the middle. It writes the placed order with each pin's position
(``mcs_top.pins.placed`` in the hand-off), which gives this table.

.. include:: generated/pins.rst

Clocks
======

``clk_core`` runs at 1.0667 GHz (0.9375 ns) in ``func`` and ``clk_reg`` at
200 MHz (5.0 ns), asynchronous to it. Both run at 100 MHz in shift. Only
rising edges are used, with 30 ps of setup and 10 ps of hold uncertainty.

The block's registers see their clock later than the pin by the insertion
delay below, the mean arrival at the top's registers as the sign-off command
measures it with the 5% derates. The port budgets count from this mean
arrival, so the crossbar's registers on these interfaces must be clocked to
match it at each corner. This is the figure that the chip balances against.

.. include:: generated/clock_arrival.rst

The clock report (``make top-clock-report``) reads both levels flat, the final
netlist and extraction of each level as handed off, at SS in ``func``. For
each partition copy it gives the latency at the copy's clock pin, the mean at
the registers behind the copy's ports, the mean at its SRAM clock pins and the
mean over all its registers. It also gives the longest insertion to any
register or SRAM clock pin, the skew across both levels and hold at SS and FF
on every path that crosses a partition boundary. It fails when the copies
differ by 20 ps or more in any of the first three figures, when the insertion
exceeds 595 ps or the skew 100 ps, or when any cross-level path misses hold.

.. include:: generated/clock_report.rst

Port budgets
============

Every budget counts from the mean clock arrival at the block's registers,
given above, and is the share of the path that lies outside the block. The
figures are the delays of ``constraints/mcs_top.func.sdc``, which the hand-off
carries as ``mcs_top.func.sdc``. The
inputs are driven by a ``BUFx2_ASAP7_75t_R`` and each output is loaded with
5 fF. The minimum delay at every core port is 0 ps. The block's hold checks
therefore assume that an input changes no sooner than the mean clock arrival,
and that the crossbar's registers need no hold time beyond it.

===============  ===========  ===========
Interface        In (ps)      Out (ps)
===============  ===========  ===========
Tile list        375          375
Fetch request    375          375
Fill return      420
Primitives       470          470
Register port    2,500        2,500
===============  ===========  ===========

Scan ports take 100 ps in ``func``, where they are idle, and every port takes
6 ns of the 10 ns period in shift, ``scan_en`` against the edges of both
clocks. The resets have no input delay in
``func``, because each is released through a synchronizer inside the block.

Partition budgets
-----------------

The top spends 60% of the period (562.5 ps) on its side of every path to or
from a partition port, and the partition 40% (375 ps). Both shares count from
the mean clock arrival at the partition's registers. For hold, the top's side
counts as the cross-level clock skew at FF, 20 ps, so an input changes no
sooner than 20 ps after the mean arrival and an output must hold for 20 ps
after it. The partition carries any hold margin beyond that. The
partition's inputs are the fill write (``fw_valid``, ``fw_line[8:0]``,
``fw_data[255:0]``), the command (``cmd_valid``, ``cmd_data[63:0]``), the free
message (``free_valid``, ``free_base[6:0]``, ``free_last[6:0]``), the reset,
the load enables ``po_ready`` and ``rel_ready`` and scan, and its outputs are
``cmd_ready``, the primitive and release groups and scan. The free message
has the same budget as the other data inputs, and all ports stand on the
partition's south edge, the free message between the command and the
primitive pins. The hand-off holds these budgets as one SDC a mode
(``mcs_unpack.budget.func.sdc``, ``mcs_unpack.budget.shift.sdc``) with a line
for each port bit. The table below is written from the same figures. "Top"
and "Partition" are the two shares of the period, and "Hold" the assumption at
the boundary.

.. include:: generated/partition_budget.rst

The hand-off also keeps the budget timing views that stood in for the
partition in the top's synthesis (``budget/mcs_unpack_SS.lib`` and its TT and
FF copies). The top was laid out and signed off with the partition's own
views.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low, may be asserted and released
at any time and independently, and are synchronized inside the block. Both
clocks must run while either reset is low. Outside the resets, ``clk_reg`` may
stop while no register access is in progress, and ``clk_core`` while, in
addition, every accepted reference has sent its primitives and no fill beat is
owed.

==============  ==================================  ==============================
Reset           Minimum length                      Domain
==============  ==================================  ==============================
``rst_core_n``  2 ``clk_core`` cycles (1.875 ns)    Core logic and the partitions
``rst_reg_n``   2 ``clk_reg`` cycles (10 ns)        Register port and ``QUIET``
==============  ==================================  ==============================

A port may still complete a transfer at the first two edges of its clock
after its reset pin falls, or the first three if the fall meets the setup
window of the first, and at no later edge while the reset is low. The
partitions enter and leave reset two ``clk_core`` edges after the top. At
power-up ``rst_reg_n`` must be asserted no later than ``rst_core_n`` is
released.

A reset of one domain alone leaves the other domain running. After a core
reset the block makes no fetch request for the quiet time set in ``QUIET``
(512 cycles unless programmed) and drops every fill beat that arrives in that
time. ``QUIET`` must therefore exceed the memory's longest time from a request
to its last beat, counting four beats for each of the |fetch_tags| tags that
can be outstanding. An access on the register port that the core has seen
completes with the data read before a core reset, and a new one waits until
the core leaves reset. A register-port reset alone abandons the access in
progress and returns ``QUIET`` to 512. The interface specification, section
"Resets", gives the behaviour of every port under each reset.

To leave shift, hold both resets low and set ``scan_en`` to 0. After at least
two edges of each clock lower ``test_mode``, then keep the resets low for at
least their minimum lengths before releasing them. The clocks may change to
their functional periods at any time while the resets are low.

The fill runs at one beat per cycle while |fetch_tags| tags cover the
memory's round trip, as the Cheboygan-MCS specification derives in section
"Tag coverage".

Speed grades
============

The block comes in two speed grades of the same RTL, laid out and signed off
as levels of their own:

============  ==============  ==============  ====================  ====================
Grade         ``clk_core``    Memory rate     Top level             Partition level
============  ==============  ==============  ====================  ====================
1.0667 GHz    0.9375 ns       8,533 MT/s      ``mcs_top``           ``mcs_unpack``
1.2 GHz       0.8333 ns       9,600 MT/s      ``mcs_top_1200``      ``mcs_unpack_1200``
============  ==============  ==============  ====================  ====================

Both grades have the same ports, pin order, register map and cycle counts,
and their views keep the module names ``mcs_top`` and ``mcs_unpack``. This
manual gives the 1.0667 GHz grade. The Cheboygan-MCS integration notes of the
1.2 GHz grade give what differs there (the clock, the partition budgets and
every measured figure) from that grade's own run.

Both grades read the same ``ID``, 0x4D435301, and no register tells them
apart: the grade is a property of the part, the clock at which it was signed
off, and the block carries no copy of it. A driver therefore takes the grade
from the chip, from the ``clk_core`` rate that the chip's clock set-up gives
the block or from the part's own identification, not from the block. It
needs the grade for one setting only, ``QUIET``, which it programs before a
core reset, since a write takes effect at the next core reset:

* ``QUIET`` must cover the memory's longest round trip R, in ``clk_core``
  cycles and rounded up, plus four beats for each of the |fetch_tags| tags:
  R + 256 cycles. The reset value, 512, covers R up to 256 cycles in either
  grade.
* On a 1.0667 GHz part, a memory with a round trip of 234 ns takes 250
  cycles, and the reset value serves.
* On a 1.2 GHz part, the same memory takes 281 cycles, so ``QUIET`` must be
  at least 537. The tags then cover 250 cycles (208 ns), and the fill runs
  at about 89% of full rate.
* A driver that cannot tell the grade programs the 1.2 GHz figure. A longer
  quiet time is safe in either grade: it only delays the first fetch after a
  core reset, by 537 cycles (503 ns) on a 1.0667 GHz part.

The Cheboygan-MCS specification, section "Memory round trip of the 1.2 GHz
grade", gives the fill rate and the least ``QUIET`` for other round trips.

Power
=====

The supplies are VDD and VSS, 0.63 V at SS. The top's supply pins are its M9
straps, 2.0 um wide and every 6 um for each net, and the block expects bumps at a 50 um pitch with the
feed points on the straps under each 16 um pad. The static IR-drop limit of 3%
per rail counts from the bumps and is shared between the levels, 1.0% inside
each partition and 2.0% in the top's grid. The drop in the package and bumps
is outside that share.

The power below is the sign-off command's, at SS on the sustained workload
of the testbench, with each partition copy loaded with its own run's power.
The top's own share is the whole less its copies. The drop is the worst rail
of each level, with the partitions' cells and macros drawing their power.

.. include:: generated/power.rst

Scan
====

The design is full scan, and every clock gate is transparent while
``scan_en`` is high. Each partition has four chains of
|partition_chain| flops on its own ``scan_in[3:0]``, which the top connects
to ``scan_in[15:0]``, chain c of ``u_unpackp`` at bit 4p + c. The top has four
chains of its own on ``clk_core`` and one on ``clk_reg``. No chain crosses
clock domains. The ASAP7 scan flop has only an inverted output, so a chain
with an odd number of inversions delivers its data inverted.

==========================  =========================================
Port                        Use
==========================  =========================================
``scan_en``                 1 in shift, 0 in ``func``
``test_mode``               1 in shift, static, bypasses the reset
                            synchronizers
``scan_in[20:0]``           Chain inputs
``scan_out[20:0]``          Chain outputs, numbered as ``scan_in``
==========================  =========================================

Both clocks shift at 100 MHz. Chain 20 shifts on ``clk_reg`` and the others
on ``clk_core``. The chains below were traced on the routed netlists by
``make check-scan-shift``, which also shifts a pattern through each.

.. include:: generated/scan.rst

Timing
======

Sign-off times each level alone at SS, TT and FF with extracted parasitics
and 5% on-chip variation, the top with the partitions by their timing views.
``make top-flat`` times both levels flat.

.. include:: generated/timing.rst

Spare cells and revision ties
=============================

Both levels hold groups of spare cells for a later change in metal only, and
the revision byte of ``ID`` comes from tie cells that such a change can
rewire. The Cheboygan-MCS specification, section "Spare cells and revision
ties", says how a change uses them. The tables below are written from the
routed layouts of |run| by ``make doc-tables``. A group's cells are named
``spare_NN_`` with the suffixes of the first table. Every input is on the
group's tie net ``spare_NN_lo`` except the flops' ``CLK``, which is on a leaf
of the ``clk_core`` tree, and every output is open. The spare flops are on no
scan chain. A partition's groups are given in its own coordinates, and the
last table gives each copy's origin in the top.

.. include:: generated/spares.rst

``ID`` reads revision |revision| in bits [7:0]. Each bit's output net is on one
cell of its pair, and the tie-high cell stands west of its tie-low cell and
abuts it.

.. include:: generated/revision.rst

Estimates
=========

The figures below rest on models, and must be read as estimates.

* Every timing figure that involves a staging memory, a vertex, residency or
  lookahead register file rests on the kit's abstract views, which are
  typical-only (218 ps from clock to output and 50 ps of setup), derated by
  10% at every corner. This holds for the clock report's SRAM latencies and
  every slack above.
* SRAM power is the typical-only views' own figure plus the specification's
  4.0 mW for each 256x128 macro and 2.0 mW for each 128x64 macro, which the
  sign-off command adds to each instance. The power and drop figures above
  rest on it.
* The SPEF of each level comes from the kit's one extraction model, so the
  SS, TT and FF files are the same extraction.

Open items
==========

These items were open in |run|: any check of either level's sign-off report
that did not pass, and the project's list of pending misses.

.. include:: generated/open_items.rst

Views
=====

``make signoff`` builds both levels of the 1.0667 GHz grade from the checkout
and signs them off, and ``make GRADE=1200 signoff`` does the same for the
1.2 GHz grade. ``make handoff``, or ``make GRADE=1200 handoff``, run after it
on the same build, writes the top's timing views, the partition budgets and
the pin check, copies every view into the grade's hand-off folder and writes
its ``manifest.txt``:

==========  =========================  ====================================
Grade       Hand-off folder            Commands
==========  =========================  ====================================
1.0667 GHz  ``build/handoff/``         ``make signoff handoff``
1.2 GHz     ``build/handoff_1200/``    ``make GRADE=1200 signoff handoff``
==========  =========================  ====================================

Both grades' views have the same names, given below. Each comes from the
grade's own build folder: for the 1.0667 GHz grade ``build/mcs_unpack/`` and
``build/mcs_top/``, for the 1.2 GHz grade ``build/mcs_unpack_1200/`` and
``build/mcs_top_1200/``, written below as ``build/mcs_unpack*/`` and
``build/mcs_top*/``. The SDC views are the grade's own constraints,
``constraints/mcs_unpack.*.sdc`` and ``constraints/mcs_top.*.sdc`` for the
1.0667 GHz grade and ``constraints/mcs_unpack_1200.*.sdc`` and
``constraints/mcs_top_1200.*.sdc`` for the 1.2 GHz grade, copied under the
module's name. Each make target below builds the view of the grade that
``GRADE`` names, so ``make GRADE=1200 unpack-views`` builds the 1.2 GHz
partition's.

The manifest holds every view's checksum and the checksums that the top's
route, the clock report and both sign-off reports recorded of the same files.
The target fails if a view is missing or empty, if a file differs from the
manifest, or if a view is not the file that the others were made from. It
also fails if the partition budget table in the hand-off differs from the
committed one (``doc/generated/partition_budget.rst``, or
``doc/generated_1200/partition_budget.rst`` for the 1.2 GHz grade), and if the
slow budget view's share of any partition port differs from the grade's
budget SDC: 375 ps of 0.9375 ns in the 1.0667 GHz grade and 333.3 ps of
0.8333 ns in the 1.2 GHz grade. ``make check-handoff-faults`` shows each of
these checks failing on a bad input from ``tests/cases/``, the budget check on
a 375 ps view held to a 333.3 ps budget.

``mcs_unpack`` views, in ``mcs_unpack/`` of the hand-off folder:

* GDS, ``mcs_unpack.gds``, from ``build/mcs_unpack*/final/``, by
  ``make unpack-views``
* LEF abstract that the top placed, ``mcs_unpack.lef``, from
  ``build/mcs_unpack*/final/``, by ``make unpack-views``
* Liberty at SS, TT and FF, ``mcs_unpack_SS.lib``, ``mcs_unpack_TT.lib`` and
  ``mcs_unpack_FF.lib``, each written in a session of its own from
  ``mcs_unpack.views.sdc``, the functional constraints without the driving
  cells, from ``build/mcs_unpack*/final/``, by ``make unpack-views``
* Netlist, ``mcs_unpack.v``, from ``build/mcs_unpack*/final/``, by
  ``make unpack-views``
* SPEF, ``mcs_unpack.SS.spef``, ``mcs_unpack.TT.spef`` and
  ``mcs_unpack.FF.spef``, from ``build/mcs_unpack*/final/``, by
  ``make unpack-views``
* SDC, ``mcs_unpack.func.sdc`` and ``mcs_unpack.shift.sdc``, from the grade's
  constraints
* Budgets, ``budget/mcs_unpack.budget.func.sdc``,
  ``budget/mcs_unpack.budget.shift.sdc`` and ``budget/partition_budget.rst``,
  from ``build/mcs_unpack*/budget/``, by ``make partition-budget``
* Budget timing views of the top's synthesis, ``budget/mcs_unpack_SS.lib``,
  ``_TT.lib`` and ``_FF.lib``, from ``build/mcs_top*/budget/``, written from
  the partition's ports and the period and shares of its functional
  constraints by ``flow/mcs_top/budget_lib.tcl``, which ``make top-synth``
  runs for SS and ``make handoff`` for any corner that is missing

``mcs_top`` views, in ``mcs_top/`` of the hand-off folder:

* GDS with the partitions' GDS merged in, ``mcs_top.gds``, from
  ``build/mcs_top*/final/``, by ``make top-final``
* LEF abstract, ``mcs_top.lef``, from ``build/mcs_top*/final/``, by
  ``make top-final``
* Liberty at SS, TT and FF, ``mcs_top_SS.lib``, ``mcs_top_TT.lib`` and
  ``mcs_top_FF.lib``, each written in a session of its own from
  ``mcs_top.views.sdc``, the functional constraints without the driving
  cells, from ``build/mcs_top*/final/``, by ``make top-views``
* Netlist with the partitions as cells, ``mcs_top.v``, from
  ``build/mcs_top*/final/``, by ``make top-final``
* SPEF, ``mcs_top.spef``, one extraction that serves every corner, from
  ``build/mcs_top*/final/``, by ``make top-final``
* SDC, ``mcs_top.func.sdc`` and ``mcs_top.shift.sdc``, from the grade's
  constraints
* Pin-order file, ``mcs_top.pins``, from ``constraints/``, the same for both
  grades, and the placed order, ``mcs_top.pins.placed``, from
  ``build/mcs_top*/final/``, by ``make top-pin-check``
* Clock report, ``clock_report.rpt`` and its figures
  ``clock_report.figures``, from ``build/mcs_top*/flat/``, by
  ``make top-clock-report``
