r10: release 1.0
================

The first whole sign-off run of the layout on OpenROAD-flow-scripts (commit e691109) passed 27 checks and failed one. Sign-off's ``crossings`` check found 251 crossings with no entry in shift mode::

    FAIL  crossings    9 of 10 items passed, 274 s
            fail unlisted/shift: 251 crossings with no [[crossing]] entry: ctx_data[9] (asynchronous) to
            u_ctx_port.capture_data[9] (clk), ctx_valid (asynchronous) to u_ctx_port.capture_valid (clk), ...

Holding ``scan_en`` at 1 had switched the functional paths off in shift mode. Now that ``scan_en`` is timed there, the functional inputs, which shift mode bounds to one func core period with no clock, reach the flops and clock gates that take them. The sign-off configuration lists them as crossings of shift mode, with the reason that the functional interfaces are idle while the chains shift (commit 1387770). ``crossings`` then passed alone on the same layout, 11 of 11.

In a clean checkout of commit 1387770, ``make gds views ir`` built the layout and its views (16 minutes), and ``make signoff`` then ran the whole sign-off and our own checks (51 minutes). The sign-off gives SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable), and ``make signoff-own`` reports all own checks passed, views included. That commit is release 1.0. The layout is the same as that of the first run: the flow repeats it exactly, and the final DEF of both checkouts has the same checksum. The figures of both runs are equal, and the second wrote them to ``runs/signoff.csv``::

    SIGNOFF PASS tsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-own: all own checks passed

The ``scan_en`` tree reaches its latest pin, the test enable of a clock gate, 423.9 ps after the pin at SS, with 422.4 ps of slack against its bound of 943 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r10
   * - setup slack, func, SS / TT / FF
     - +23.4 / +147.3 / +189.2 ps
     - +24.7 / +155.2 / +193.4 ps
   * - hold slack, func, FF / TT / SS
     - +4.1 / +15.2 / +22.2 ps
     - +8.5 / +17.4 / +27.3 ps
   * - setup slack, shift, SS
     - +194.4 ps
     - +224.8 ps
   * - hold slack, shift, FF
     - +4.1 ps
     - +9.0 ps
   * - placed cells (synthesis)
     - 62,174 (51,507)
     - 59,495 (51,507)
   * - cell area
     - 11,145 um2
     - 11,005 um2
   * - wire length
     - 482,342 um
     - 468,700 um
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power at the workload (memories)
     - 74.5 mW (62.0 mW)
     - 75.1 mW (62.0 mW)
   * - static IR drop, worst rail
     - 1.75% (12.2 mV)
     - 1.75% (12.2 mV)
   * - SLVT share
     - 7.1%
     - 8.5%
   * - clock latency and skew, SS
     - 332 ps, 39 ps
     - 296 ps, 28 ps
   * - coverage, lines and branches
     - 99.85%, 99.60%
     - 99.85%, 99.60%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The drop of 1.75% is where sign-off charges each memory the power of its model plus 1.5 mW (62.0 mW for the ten), and it lies at ``u_snap4_ram``. With the specification's 1.5 mW a memory, our own IR stage gives 0.76% on VDD and 0.69% on VSS.

Sign-off's audit of shift mode now walks the functional paths too, so the ``clocks`` check took about 29 minutes in the whole run and the early run in CI about 10. CI passed on a fresh clone of d4166ae in 17 minutes. A run with ``--release`` on the same layout at commit dbe8158, which applies the release bars and compares the figures with this record, gives::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
