r04: first full pass to GDS and a whole sign-off run
====================================================

The trial netlist of r03 was taken through the clock tree, repair at both corners in both modes, global and detailed routing on M2 to M7, fill and the GDS merge, and the whole sign-off run was made on it (layout from ``make gds`` at commit df8c529).

Result: 25 checks passed, 4 failed::

    FAIL  structure    fail unread_input: 3 unread inputs not listed under [[allow]]: mb_header[23], rb_addr[0], rb_addr[1]
    FAIL  electrical   fail slew/func/SS: 27 pins over; worst u_frontend.u_inv8.residual[2][75]$_DFFE_PP_/SE 0.3646 ns (at most 0.32)
    FAIL  ir           fail drop/VDD: 3.2884 % (at most 2), 23 mV at u_recon8_ram.g_words64.u_macro (149.386, 16.08)
    ERROR record       runs/signoff.csv has no row for tsd

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +41.4 / +158.3 / +193.9 ps
   * - hold slack, func, SS / TT / FF
     - +24.6 / +13.9 / +7.1 ps
   * - setup and hold slack, shift, SS / FF
     - +208.2 / +7.1 ps
   * - clock latency, skew, port skew, clock slew
     - 298 ps, 23 ps, 13 ps, 38.9 ps
   * - placed cells (no fill), cell area
     - 69,789, 11,707 um2 (utilization 59.6%)
   * - router violations, DRC, LVS
     - 0, 0 (36,941 markers in the rules stock blocks break), clean
   * - power (workload), of which memories
     - 75.2 mW, 62.0 mW
   * - static IR drop VDD / VSS
     - 3.29% / 3.14%
   * - SLVT share
     - 7.3% of 69,789 cells, registers LVT
   * - coverage, mutants
     - 99.85% lines, 99.59% branches, 27 of 30 and 19 of 20
   * - bench (RTL, both netlists from four starts)
     - all 11 runs pass, 303 cycles a macroblock

Causes and fixes:

- Structure. The three inputs are reserved or ignored by the interface note. They are now listed with that reason.
- Electrical. The scan enable tree, which our stitching builds of BUFx4f at a fanout of 24, leaves 27 SE pins at 365 ps of slew at the slow corner. Repair does not touch it, because scan_en is a constant in both modes.
- IR drop. Every one of the ten worst points is a memory. A register file draws 7.3 mW and a single-port memory 4.5 mW (Liberty power plus the 1.5 mW budget), against 13 mW for all the logic, and that current reaches the memory's M4 pins through the one or two core M5 straps that cross it.
- Record. The figures are recorded once the run passes.

The placed count grew from 58,704 to 69,789 cells between placement and the final netlist, mostly hold buffers at the memory inputs and port buffers.
