=================================
Top: flat timing and clock report
=================================

Runs R3 (failed) and R11 (passed). Both ran the project's flat timing and
clock report scripts, which landed in 131fbbf, on the routed top netlist with
its extraction and on the routed partition netlist and extraction in each of
the four instances. R3 took a top that had been built on the partition views
of 22:59. R11 took the top of R10, built on the views of 23:27. The top's
layout scripts of both runs landed in 8fe4053.

Failure
=======

R3 missed setup at SS and hold at FF in functional mode:

.. code-block:: text

   func SS setup_wns -28.9 setup_tns -103.5 hold_wns 31.1 hold_tns 0.0 crossing_ends 2443 crossing_hold_wns 56.4 crossing_hold_misses 0
   func FF setup_wns 219.4 setup_tns 0.0 hold_wns -1.6 hold_tns -2.7 crossing_ends 2443 crossing_hold_wns 14.9 crossing_hold_misses 0

Its clock report met every bound, but with little room across the levels:

.. code-block:: text

   pin             copies within   7.0 ps (limit 20)
   port_registers  copies within   6.8 ps (limit 20)
   top registers 285.5 ps (mean of 4386), partition registers 337.7 ps (mean)
   longest insertion 376.7 ps (limit 595)
   skew across levels 78.6 ps (limit 100)

The path reports of R3 were overwritten by R11, so only these summary lines
remain and the failing paths cannot be named.

Cause and fix
=============

The top's registers were clocked 52 ps before the partitions' registers. The
top's tree balances its own registers against the partition clock pins plus
the delay of the partition's tree as the partition's Liberty view gives it.
The views of 22:59 gave a tree delay about 55 ps shorter than the one in the
routed partition, so the top's tree was built against a target about 55 ps
too early.

Two changes followed. The partition views of 23:27 carry the tree delay of the
routed partition (166 ps in the view and 166 ps in the flat timing). The top's
clock tree script now measures the gap between the top's register mean and the
partitions' register mean after the tree is built, and puts delay buffers on
the branches that leave the trunk to the partition pins until the gap is under
half a buffer's delay. In R14 it added none, with the top's registers 12.6 ps
after the partitions' mean.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - R3, views of 22:59
     - R11, views of 23:27
     - Limit
   * - Setup WNS, func SS (ps)
     - −28.9
     - +10.5
     - 0
   * - Setup TNS, func SS (ps)
     - −103.5
     - 0
     - 0
   * - Hold WNS, func FF (ps)
     - −1.6
     - +8.6
     - 0
   * - Hold WNS on boundary paths, FF (ps)
     - +14.9
     - +28.9
     - 0
   * - Setup WNS, shift SS (ps)
     - not run
     - +150.5
     - 0
   * - Top registers against partition registers (ps)
     - 285.5 against 337.7
     - 340.7 against 332.0
     -
   * - Skew across levels (ps)
     - 78.6
     - 29.3
     - 100
   * - Partition clock pins, spread over the four copies (ps)
     - 7.0
     - 10.4
     - 20
   * - Port registers and memories, spread over the copies (ps)
     - 6.8
     - 9.0
     - 20
   * - Longest insertion delay (ps)
     - 376.7
     - 375.2
     - 595

The report of R11 per instance:

.. code-block:: text

   u_unpack0  pin  161.1  port registers  329.3 (689, spread 107.0)  memories  325.3 (10, spread 9.1)  registers  328.8
   u_unpack3  pin  167.7  port registers  336.1 (689, spread 107.0)  memories  332.2 (10, spread 9.1)  registers  335.6

The worst flat setup path of R11 lies inside the partition, from
``u_unpack0/u_convert.acc_z[0]`` to ``acc_z[30]`` at +10.5 ps. The same path
has +35.2 ps in the partition's own routed timing and +50.7 ps in its sign-off
timing. The difference has not been traced yet.

Failing input
=============

Both scripts were seen to fail on a bad input, a top netlist with part of its
extraction missing. The flat timing stopped with
``flat: 19257 loaded nets have no parasitics`` and the clock report with
``flat: 1156 loaded nets have no parasitics``.

Not checked
===========

The make targets of both scripts take the sign-off command's netlists and
extraction by default. No top sign-off run has written those yet, so the
target failed at 23:30 with a missing netlist, and R11 was run on the flow's
outputs instead. Neither script has been run on R14, which is built on the
partition of R13. The slow and fast corners share one set of RC rules, and
every memory path uses typical-only views, so the memory figures are
estimates.
