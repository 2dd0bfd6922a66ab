================================
Top: register file pin alignment
================================

Run R1, with R10 and R14 after the fix. R1 ran at 22:39 on the top RTL that
landed in 0be5e8c and on the first top layout scripts, which landed with the
fix in 8fe4053. Its partitions were 140 um stubs timed by budget Liberty.

Failure
=======

The top contains three 128x64 register files in the logic strip along the
south edge: the residency banks ``u_resid0`` (MY) and ``u_resid1`` (R0), and
the lookahead queue ``u_laq`` (R0). In R1 the router stopped after four rounds
because the count no longer fell:

.. code-block:: text

   Number of violations = 716.
   Viol/Layer          M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      1      0      2      0      0
   Cut Short            0      0      0      4      0      0      0
   Cut Spacing          0      2      0     10      0      1      0
   eolKeepOut          98      0     50      0      8      0      0
   EOL                  0      0     13      0      1      0      0
   Metal Spacing      342      0      7      0      0      0      0
   Short              152      0     12      0      6      0      7

The largest groups of markers stood on the pin edges of the register files.
``u_resid1`` had its west edge at x = 240.384 um and carried groups of 28, 27
and 22 markers between x = 240.28 and 240.48 um. ``u_laq`` had its edge at
x = 328.032 um and carried two groups of 21 between x = 328.01 and
328.13 um. The run then stopped in the fill step, which had no filler cells
for the LVT rows, so R1 wrote no stage summary.

Cause and fix
=============

The register file pins are M4 squares on the macro edge, next to the macro's
M4 supply bars. In R1 each macro sat on the 48 nm placement grid, which put an
M5 track 12 nm inside the pin edge and so across every pin. The router then dropped its via on the pin itself, and
the via's M4 cover reached the supply bars, which gave the M4 shorts and
spacing faults above.

The floorplan now moves each register file off the grid so that its pin edge
lies 4 nm from the nearest M5 track outside the macro, which takes an offset
of 16 nm from the grid in R0 and 8 nm in MY. The via lands on that track, clear of the pin and the bars. Fill is now
placed before detailed routing, with filler and decap cells of every threshold
voltage in use.

Before and after
================

.. list-table::
   :header-rows: 1

   * - 
     - R1
     - R10
     - R14
   * - Partition views
     - Stub, budget Liberty
     - Views of 23:27
     - Views of R13
   * - Register files at x (um)
     - 208.032, 240.384, 328.032
     - as R14
     - 179.664, 212.032, 299.680
   * - Router violations
     - 716
     - 0
     - 0
   * - Edges over capacity, last global route
     - 40
     - not kept
     - 194
   * - Setup WNS at route (ps)
     - −49.8, before hold repair
     - +54.2
     - +42.0

The routing check of the trial sign-off on R10 passed, with no router
violation counted.

Not checked
===========

R1 differs from R10 in more than the pin offsets. The die shrank from 616 to
559 um when the stub partitions gave way to the real views, and fill moved
ahead of routing. No run isolates the pin offset alone, although every marker
group of R1 stood on a pin edge and none has appeared since. The detailed
route of R14 took 9.5 minutes and many passes to clear its last few markers,
and where those stood was not reported. DRC and LVS have not been run on the
top.
