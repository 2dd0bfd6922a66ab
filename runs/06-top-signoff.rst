============================================
Top sign-off: drop, port buffer and M7 width
============================================

The first whole sign-off of ``mcs_top`` (R17, on the layout of 00:46 from commit
8fe4053 with the partition of R13) passed timing in both modes at every
corner, LVS, routing, gatesim, power and levels, and failed five checks::

    FAIL  structure    constant_output: 26 constant outputs not listed ... fetch_data[38] ...
    FAIL  crossings    1445 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_rst_core.sync_q ...
    FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: rst_reg_n
    FAIL  ir           drop/VDD: 2.1167 % (at most 2), 13.3 mV at u_unpack2 (348.462, 119.697)
    ERROR mutants      with no mutant on, run test=workload,seed=1 of mcs_tb does not pass on the RTL as Yosys reads it

Structure and crossings needed only the configuration: the reserved bits of
the fetch request, write data and tile-list word, the two resets, the
register-port handshake and its held address and data, and the partition's
tied primitive bits 255 to 210, which its timing view leaves without a clock.

The drop was highest at the partitions' own supply pins, with the whole top
grid between them and the bumps. Each partition draws about 53 mW through its
M6 pins, which the top reaches only through M7, M8 and M9. M8 and M9 were
widened from 1.6 um every 8 um to 2.0 um every 6 um (2.0 um is the layers'
width limit) and M7 from 0.544 to 0.8 um. R19 then read 1.81%, but broke M7's
maximum width of 0.64 um in 206 places, so M7 went back to 0.64 um for the
final run.

Repair after global routing had moved the four synchronizer flops and an
inverter of the register-port reset straight onto the port. A loop now puts the
loads of every input port behind a buffer of their own after repair. Its first
version passed instance handles in place of names and did nothing, which R19
showed. The corrected loop was tried on the routed database of R18.

The mutant check re-reads the RTL flattened and simulates it with the clock
gate cell's model. With no mutant on, the workload run then issues its first
fetch request with page 0 and every later one a page ahead, while the same
bench passes on the RTL as written and gatesim passes on the synthesized and
routed netlists. Keeping ``mcs_prefetch`` out of the re-read changed nothing.
The item stands open as a fault of the command, and ``make
check-top-mutants`` plants 18 one-line mutations into the top's control logic
in its place. All 18 are caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R19
   * - Setup slack (ps)
     - +51.3
     - +65.9
   * - Hold slack (ps)
     - +6.5
     - +7.4
   * - Static drop
     - 2.12%
     - 1.81%
   * - DRC rules broken
     - 0
     - 1 (M7.W.2)
   * - Power (mW)
     - 243.0
     - 242.9

Not checked here: the drop with M7 at 0.64 um, which only the final run
measures.
