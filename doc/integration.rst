=========================
Cheboygan-MCS integration
=========================

``mcs_top`` is a hard block of about 616 by 205 um that abuts the geometry
crossbar with its south edge. It contains four placed copies of the hard
partition ``mcs_unpack``. Everything seen at its ports and registers is
specified in the Cheboygan-MCS interface specification, and its structure,
budgets and derivations in the Cheboygan-MCS specification.

Hand-off views
==============

Every view comes from one clean run of the Makefile's ``handoff`` target,
which rebuilds both levels from the checkout and collects the views under
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``mcs_top``
     - ``mcs_unpack``
   * - GDS
     - Layout with the four partitions merged in
     - Layout of the partition
   * - LEF
     - Abstract with pins, blockages on M1 to M7 and supply straps on M8
       and M9
     - Abstract with pins, blockages on M1 to M6 and supply pins on M6
   * - Liberty
     - Timing model at SS and FF
     - Timing model at SS and FF, as used by the top
   * - Netlist
     - Final Verilog netlist, with the partitions as instances
     - Final Verilog netlist
   * - SPEF
     - Parasitics at SS and FF
     - Parasitics at SS and FF
   * - SDC
     - ``func`` and ``shift`` constraints
     - ``func`` and ``shift`` constraints with the partition budgets

The kit gives both SRAM macros as abstracts only (LEF, typical-corner Liberty
and a simulation model, no layout), so each GDS refers to them by cell name
without their contents. The hand-off also holds the pin-order file of the
south edge and the clock report. Each Liberty view is written at one corner from constraints without
the clock port's driving cell, so its arcs do not count that cell. Flat
timing across both levels, with each level's own parasitics, is the check
that stands behind the views.

Pin-order file
==============

The south edge carries the tile list, fetch request, clock and reset, fill
return and primitives, from west to east, in the crossbar's pin order. The
pin-order file lists these pins one bit per line from west to east, with the
port name and bit, the layer (M5) and the pin's centre as an offset in um from
the block's west edge. The pins are packed at 0.192 um about the middle of the
edge and span about 126 um. The register port and the scan ports are on the
west edge on M4 and are not part of the crossbar's order.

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
reset is low. After a core reset the block makes no fetch request for the
quiet time in ``QUIET`` (512 cycles unless programmed), which must be longer
than the memory's longest time from a request to its last beat.

Power
=====

The supplies are VDD and VSS at 0.63 V at SS. The block's supply is on
1.6 um M8 and M9 straps, fed from bumps at a 50 um pitch through the points
under each 16 um pad. The static IR-drop limit of 3% per rail counts from the
bumps, and the block uses all of it, 1.0% inside each partition and 2.0% in
the top's grid. The drop in the package and bumps is outside that share.

The macro power is taken as 4.0 mW for each 256x128 macro and 2.0 mW for each
128x64 macro, 22 mW in each partition and 6 mW in the top, 94 mW in all. Logic
power comes from the sustained workload and has not been measured yet.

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
resets low for their minimum lengths before releasing them. Chain lengths have
not been measured yet.

Estimates
=========

The figures below rest on models or plans rather than measurement and must be
read as estimates.

* Macro timing comes from abstract views at the typical corner only (218 ps
  from clock to output and 50 ps of setup for both macros), derated by 10% at
  every corner.
* Macro power is the planned 4.0 and 2.0 mW per macro.
* Cell counts are planned at 24,000 for the partition and 14,000 for the top,
  with ``FETCH_TAGS`` at 32.
* The covered memory round trip of 122 cycles at 32 tags rests on six cycles
  of the design's own, to be confirmed.
