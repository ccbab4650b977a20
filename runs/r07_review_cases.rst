r07: three cases from a second review, RTL change and frozen outline
====================================================================

A second reading of the plan after RTL freeze gave three cases (design review, section Second review). We wrote a directed bench step for each and ran it on the frozen RTL. The steps for S1 and S2 failed, as expected:

::

    banks           FAIL cycle 162314: SCALE_COMMIT to word 34 of the selected bank 1 waited from cycle 157828
                    until every queued macroblock had started
    register_reset  FAIL cycle 31660: mb 6 took 15 of its 32 beats in the 4000 cycles after a register reset
                    cleared the enable bit
    contexts        FAIL cycle 47726: STATUS 4x4 generation after a 4x4 return cut by a core reset during a
                    load read 42, expected 41
    contexts        12 paired returns, 3 macroblocks loaded between the 4x4 and the 8x8 commit   (S3, passes)

The RTL change (commit c26dd9e) lets a started macroblock complete its input whatever enable does, stops new macroblocks while a commit waits for the selected scale bank, and commits a context set only when all its words have been written. All 11 bench runs then pass. Synthesis grew from 51,211 to 51,507 cells.

The first layout of the new netlist left 404 router violations, all on M4 at the read data pins of ``u_level4_ram``. The floorplan script had sized the core again from the cell area, so the core came out 0.216 um wider and the memories moved off the pin access that the signed-off layout had. The router then reached those pins by vias from M5 that sat too close to the memory's own supply shapes. The outline frozen at RTL freeze is now a setting (commit aa5c63a), and the target check fails any other core. With it, the same netlist routed with 0 violations.

The whole sign-off run on the layout that ``make gds views ir`` builds at commit 7108045 gave SIGNOFF PASS (28 passed), with ``--record``. It took 37 minutes on 8 threads.

::

    PASS  bench        15 of 15 items passed, 394 s
    PASS  slack        36 of 36 items passed, 396 s
    PASS  routing      6 of 6 items passed, 1577 s
    PASS  ir           2 of 2 items passed, 1760 s
    PASS  drc          3 of 3 items passed, 2061 s
    PASS  mutants      2 of 2 items passed, 2213 s
    SIGNOFF PASS tsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - setup slack, func, SS
     - +23.5 ps
     - +22.6 ps
   * - hold slack, func, FF
     - +4.9 ps
     - +7.3 ps
   * - synthesis cells, placed cells (no fill)
     - 51,211, 69,168
     - 51,507, 71,461
   * - power at the workload
     - 74.7 mW
     - 74.6 mW
   * - static IR drop, worst rail
     - 1.75%
     - 1.75% (12.2 mV)
   * - wire length
     - 450,455 um
     - 465,620 um
   * - mutants (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Our own checks (``make signoff-own``) all passed on the same layout. Of the four mutants that survived, one is new: ``stop_new`` held for a commit to either bank (mutant 13). The interface note says a commit to the bank that SCALE_BANK does not select must not stop new macroblocks, and no bench step looked at that. It gets a test of its own.

While reading the hold repair log we found that the repair after the clock tree put in 12,155 hold buffers, 9,547 of which drive a scan input. That is the subject of r08.
