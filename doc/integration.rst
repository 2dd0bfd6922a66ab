=========================
Cheboygan-MCS integration
=========================

``mcs_top`` is a hard block of 559.33 by 190.89 um that abuts the geometry
crossbar with its south edge. It contains four placed copies of the hard
partition ``mcs_unpack``. Everything seen at its ports and registers is
specified in the Cheboygan-MCS interface specification, and its structure,
budgets and derivations in the Cheboygan-MCS specification.

Hand-off views
==============

``make unpack`` and ``make top`` build the views of each level from the
checkout, into ``build/mcs_unpack/final/`` and ``build/mcs_top/final/``.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``mcs_top``
     - ``mcs_unpack``
   * - GDS
     - ``mcs_top.gds``, the layout with the four partitions merged in
     - ``mcs_unpack.gds``, the layout of the partition
   * - LEF
     - ``mcs_top.lef``, an abstract with pins, blockages on M1 to M9 and
       supply pins on M9
     - ``mcs_unpack.lef``, an abstract with pins, blockages on M1 to M6 and
       supply pins on M6
   * - Liberty
     - ``mcs_top_SS.lib``, ``mcs_top_TT.lib`` and ``mcs_top_FF.lib``, timing
       models of the final layout
     - ``mcs_unpack_SS.lib``, ``mcs_unpack_TT.lib`` and ``mcs_unpack_FF.lib``,
       timing models as used by the top
   * - Budgets
     - None
     - ``budget/mcs_unpack_SS.lib``, ``_TT.lib`` and ``_FF.lib``, the budget
       models that timed the partition in the top's synthesis
   * - Netlist
     - ``mcs_top.v``, the final netlist with the partitions as instances
     - ``mcs_unpack.v``, the final netlist
   * - SPEF
     - ``mcs_top.spef``, the one extraction of the routed top, valid at every
       corner because the kit's extraction rules hold a single model
     - ``mcs_unpack.SS.spef``, ``mcs_unpack.TT.spef`` and
       ``mcs_unpack.FF.spef``, each from the same single model
   * - SDC
     - ``mcs_top.func.sdc`` and ``mcs_top.shift.sdc``, and
       ``mcs_top.views.sdc``, from which the timing models were written
     - ``mcs_unpack.func.sdc`` and ``mcs_unpack.shift.sdc`` with the partition
       budgets, and ``mcs_unpack.views.sdc``, from which the timing models
       were written
   * - Pin order
     - ``mcs_top.pins``
     - None
   * - Clock report
     - ``clock_report.rpt``
     - None

The kit gives both SRAM macros as abstracts only (LEF, typical-corner Liberty
and a simulation model, no layout), so each GDS refers to them by cell name
without their contents. The hand-off also holds the pin-order file of the
south and west edges and the clock report. Each partition Liberty view is
written at one corner from constraints without the clock port's driving cell,
so its arcs do not count that cell, and its arcs carry the partition's own 5%
derate. Flat timing across both levels, with each level's own parasitics, is
the check that stands behind the views.

Pin-order file
==============

The pin-order file (``constraints/mcs_top.pins``) lists each port as a line
with its edge and name, the south edge from west to east and the west edge
from south to north. A bus is written in the order of its bits along the edge,
so ``fill_data[0:255]`` puts bit 0 furthest west. The south edge carries the
tile list, fetch request, reset and clock, fill return and primitives in that
order, 655 pins on M5 at every eleventh track (0.528 um). ``clk_core`` is on
the M5 track nearest the middle of the die, and the pins span about 346 um.
The register port and the scan ports are on the west edge on M4 at a pitch of
0.336 um, starting 3 um above the south edge, and are not part of the
crossbar's order.

Clocks
======

=============  ==========================  =========================================
Clock          ``func``                    Requirement
=============  ==========================  =========================================
``clk_core``   1.0667 GHz (0.9375 ns)      Rising edges only, 30 ps setup and 10 ps
                                           hold uncertainty assumed
``clk_reg``    200 MHz (5.0 ns)            Asynchronous to ``clk_core``
=============  ==========================  =========================================

Both clocks run at 100 MHz in shift. ``clk_core`` enters mid-south beside
``rst_core_n``. Inside the block the insertion delay to any flop or SRAM clock
pin is at most 595 ps at SS with the 5% derate, and the clock report gives the
mean latency to the registers behind each port. The port budgets count from
that mean arrival, so the crossbar's registers must be clocked to match it.
After clock tree synthesis of the current layout the top's registers sit at
357.7 ps mean. The figure to match is the one in the clock report of the
signed-off layout.

===============  ===========  ===========
Interface        In (ps)      Out (ps)
===============  ===========  ===========
Tile list        375          375
Fetch request    375          375
Fill return      420
Primitives       470          470
Register port    2,500        2,500
===============  ===========  ===========

These are the crossbar's share of each path, with the inputs driven by a
``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low, may be asserted and released
at any time and independently, and are synchronized inside the block. Each
must be held low for at least its minimum length, 2 ``clk_core`` cycles and 2
``clk_reg`` cycles, with both clocks running. A port may still complete a
transfer at the first two edges after its reset pin falls, or the first three
if the fall meets the setup window of the first, and at none later while the
reset is low. At power-up ``rst_reg_n`` must be asserted no later than
``rst_core_n`` is released. After a core reset the block makes no fetch
request for the quiet time in ``QUIET`` (512 cycles unless programmed), which
must be longer than the memory's longest time from a request to its last beat.

The block has 64 fetch tags, so the fill runs at one beat per cycle only while
the memory's round trip, from the edge that transfers a request to the edge
that samples its first beat, is at most 250 ``clk_core`` cycles (234 ns).

Power
=====

The supplies are VDD and VSS at 0.63 V at SS. The block's supply is on
1.6 um M8 and M9 straps, fed from bumps at a 50 um pitch through the points
under each 16 um pad. The static IR-drop limit of 3% per rail counts from the
bumps, and the block uses all of it, 1.0% inside each partition and 2.0% in
the top's grid. The drop in the package and bumps is outside that share.

The macro power is taken as 4.0 mW for each 256x128 macro and 2.0 mW for each
128x64 macro, 22 mW in each partition and 6 mW in the top, 94 mW in all. Logic
power comes from the sustained workload at sign-off and is still unmeasured.

Scan
====

========================  =======================================================
Port                      Use
========================  =======================================================
``scan_en``               1 in shift, 0 in functional mode
``test_mode``             1 in shift, static, bypasses the reset synchronizers
``scan_in[15:0]``         Partition chains, chain c of ``u_unpackp`` at 4p + c
``scan_in[19:16]``        Top chains on ``clk_core``
``scan_in[20]``           Top chain on ``clk_reg``
``scan_out[20:0]``        Chain outputs, numbered as ``scan_in``
========================  =======================================================

The design is full scan and every clock gate is transparent while
``scan_en`` is high. To leave shift, hold both resets low, set ``scan_en`` to
0, let each clock run at least two edges, lower ``test_mode``, and keep the
resets low for their minimum lengths before releasing them. Each partition
chain holds 798 flops. In the last scan-shift check the top's ``clk_core``
chains held 1,176 or 1,177 flops and its ``clk_reg`` chain 66.

Estimates
=========

The figures below rest on models or on layouts other than the final one, and
must be read as estimates.

* Macro timing comes from abstract views at the typical corner only (218 ps
  from clock to output and 50 ps of setup for both macros), derated by 10% at
  every corner.
* Macro power is the planned 4.0 and 2.0 mW per macro.
* The top's IR drop has been computed only with a trial load of 40 mW per
  partition (0.85%), not with the partitions' signed-off power.
* Flat timing and the clock report across both levels (375 ps longest
  insertion, 29 ps of skew) were taken on the layout of the partition before
  its last RTL change.
