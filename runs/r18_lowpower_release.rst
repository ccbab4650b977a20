r18: power recovery, release 1.4
================================

Release 1.4 lays out release 1.3's RTL with the four patches of run r17 (memory clock gates, whole level words, idle register banks, pipeline stages), 56,145 cells at synthesis, on release 1.3's floorplan, grid, pins, screens and settings, with the clock-tree hooks reworked for the memory gates. It is signed off with ``signoff/tsd_1g25_lp.toml``, which includes the grade's locked limits unchanged and adds the 50 mW goal over the workload window. The layout of the sign-off was made by ``make lowpower lowpower-ir-liberty THREADS=8`` in ``build/lowpower`` in 12 minutes, final DEF checksum 06d90aaa...

Clock tree
----------

Release 1.3 took every memory clock pin off its net before the tree was built and hung each memory on a BUFx12 of its own from the net above a nearby leaf buffer. With a gate in the wrapper that buffer would have been the gate itself, so release 1.4 (``MEMORY_CLOCK_GATES``) takes the 16 gates' clock pins off the tree instead. After the tree each gate stands beside its memory's clock pins, with a BUFx12 from the gate to the pins, on a tap chosen among the input nets of the three nearest leaf buffers and the two nets above each, whichever brings the pins nearest the mean register arrival at SS. Setup repair resizes the tree's buffers and moved some pins by up to 27 ps, so the taps are chosen again after it. Memory clock pins at the tree stage, by the flow's estimate at SS (ps, release 1.3 from its own tree stage):

.. list-table::
   :header-rows: 1

   * - pin
     - release 1.3, arrival / slew / from mean
     - release 1.4, arrival / slew / from mean
   * - ``u_level4_ram`` wclk, rclk
     - 328.3 / 49.9 / -18.8, 328.2 / 49.8 / -18.9
     - 338.4 / 29.8 / +0.3, 339.2 / 28.4 / +1.1
   * - ``u_level8_ram`` wclk, rclk
     - 342.9 / 50.0 / -4.2, 342.8 / 50.0 / -4.3
     - 339.9 / 29.6 / +1.9, 339.5 / 28.2 / +1.5
   * - ``u_orig_ram`` wclk, rclk
     - 342.7 / 49.5 / -4.4, 342.7 / 49.5 / -4.4
     - 339.8 / 29.7 / +1.7, 339.0 / 28.4 / +0.9
   * - ``u_pred_ram`` wclk, rclk
     - 344.5 / 49.7 / -2.5, 344.5 / 49.6 / -2.6
     - 347.6 / 29.6 / +9.5, 349.2 / 28.8 / +11.1
   * - ``u_recon4_ram`` wclk, rclk
     - 365.1 / 50.4 / +18.0, 365.0 / 50.3 / +17.9
     - 350.4 / 29.8 / +12.4, 350.4 / 28.5 / +12.4
   * - ``u_recon8_ram`` wclk, rclk
     - 326.7 / 49.7 / -20.4, 326.6 / 49.7 / -20.5
     - 345.2 / 29.6 / +7.2, 348.9 / 28.5 / +10.8
   * - ``u_scale_fwd_ram``, ``u_scale_inv_ram``
     - 356.4 / 28.3 / +9.3, 359.7 / 28.3 / +12.6
     - 338.7 / 28.4 / +0.6, 349.2 / 28.0 / +11.2
   * - ``u_snap4_ram``, ``u_snap8_ram``
     - 372.9 / 28.3 / +25.8, 336.3 / 28.6 / -10.8
     - 342.2 / 28.1 / +4.2, 344.5 / 28.3 / +6.5
   * - mean register arrival of ``clk``
     - 347.1
     - 338.0

Every pin is within 12.4 ps of the mean, against -20.5 to +25.8 ps in release 1.3, and each register file's pins have 28 to 30 ps of slew instead of 50 ps, since each pin has a buffer of its own. On the first trial with patch 1 alone, the worst gate enable had +152 ps of setup at the tree stage (``u_frontend.u_fwd4.block_full[0]`` into the inverse scale memory's gate), as the specification's budget expects; on the final layout the gates' enable pins are among the setup endpoints that sign-off's slack check passes.

The tree builder's insertion delay follows the netlist: the first trial of release 1.4 came 34 ps earlier than release 1.3. The chip balances to release 1.3's arrivals, so buffers go in front of each root until the mean at SS is as close as it gets to a target (``CLOCK_MEAN_ARRIVAL``): ``clk`` 341 ps at the tree stage, which is release 1.3's routed 331.3 ps plus the 9.5 ps by which trial c fell from the tree stage to the routed layout, and ``reg_clk`` 259 ps, release 1.3's own mean at the tree stage. The final tree has one BUFx12-sized root buffer on ``clk`` (337.3 ps) and four on ``reg_clk`` (258.7 ps).

We expected the gated branches to come early, since the tree builder balances them only coarsely, and gave every branch early by more than 5 ps delay buffers in front of its gate (``CLOCK_GATE_TOLERANCE``). Of 408 gates with registers, 21 were early by 5 to 9.6 ps, 328 within 5 ps and 59 late by 5 to 11 ps, all of them synthesis's small gates of 20 to 32 registers. One buffer adds about 13 ps, so two gates took one and the rest stayed. The new gates of patches 5 and 6 sit on the mean (the staging registers' at +1.2 ps).

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - stage
     - memory inputs
     - scan hops
     - input ports
     - functional
     - total
   * - release 1.3, after the tree
     - 192
     - 516
     - 639
     - 1,609
     - 2,956
   * - release 1.3, final
     - 207
     - 665
     - 691
     - 1,941
     - 3,504
   * - release 1.4, after the tree
     - 342
     - 472
     - 658
     - 1,903
     - 3,375
   * - release 1.4, final
     - 365
     - 654
     - 705
     - 2,293
     - 4,017

The total stays within release 1.3's spread of 3,504 to 4,260. The memory-input class is not fixed: it rose from 207 to 365, of which 213 on the write data of ``u_scale_fwd_ram`` (137 in release 1.3), 65 on ``u_pred_ram``'s and 47 on ``u_orig_ram``'s. It is not the clock. At FF the write data of ``u_scale_fwd_ram`` is launched 28.8 ps before the memory's clock edge in release 1.4 against 31.6 ps in release 1.3, over the same kind of path (staging flop, inverter, AO22, buffer), and the staging registers' gate is on the mean. The extra buffers come from the placement of the new netlist, which leaves more of these nets under the memory's 50 ps hold requirement. No hold buffer sits on a memory gate's pins: each gate's clock arrives about 80 ps before its memory's, so every gate enable has at least 73 ps of hold at FF.

Release 1.4 places 64,147 instances (fill, decap and taps aside) against release 1.3's 64,323. The synthesized netlist, with the 37 gates, is 551 cells smaller (56,145 against 56,696), mostly the 128 write-mask flops and the enable multiplexers of the gated banks, and the layout adds the 16 memory buffers in place of release 1.3's 10, five root and two gate delay buffers, and 513 more hold buffers.

Sign-off
--------

``signoff run signoff/tsd_1g25_lp.toml -j 8 --record`` on the final DEF (30 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: bench_cycles_per_mb=304 synth_cells=56145 ... power_mw=43.709 ... setup_slack_ns=0.006416 hold_slack_ns=0.004552
    SIGNOFF PASS tsd-1g25-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures against release 1.3's (run r15, and run r16 for release 1.3's power over the window):

.. list-table::
   :header-rows: 1

   * -
     - release 1.3
     - release 1.4
   * - power over the window, at TT and 800 ps (goal at most 50 mW)
     - 96.30 mW, 23.7 nJ a macroblock
     - 43.71 mW, 10.8 nJ a macroblock
   * - power over the whole workload run
     - 85.41 mW
     - 29.64 mW
   * - memory clock pins, over the window
     - 53.80 mW
     - 8.27 mW
   * - setup at SS, TT, FF (ps)
     - +16.8, +102.6, +141.6
     - +6.4, +90.3, +133.8
   * - worst setup path at SS
     - ``u_decide.select_rate[11]`` to ``u_decide.partial_high[13]``
     - ``ctx_data[2]`` to its capture flop
   * - hold at FF, func and shift (ps)
     - +6.8, +6.7
     - +4.6 (``rb_addr[9]``), +9.7
   * - shift setup at SS (ps)
     - +182.8
     - +100.4
   * - mean arrival of ``clk`` at SS, TT, FF (ps)
     - 331.3, 243.5, 193.7
     - 327.1, 241.6, 193.5
   * - mean arrival of ``reg_clk`` at SS, TT, FF (ps)
     - 254.1, 189.2, 152.0
     - 252.8, 186.4, 148.5
   * - port registers of ``clk`` from the mean, SS (at most 40 ps)
     - 18.9 ps
     - 21.6 ps
   * - static drop, VDD and VSS (sign-off, at most 2%, our target 1.7%)
     - 1.30%, 1.54% at 85.4 mW
     - 0.47%, 0.58% at 43.7 mW
   * - cells at synthesis, placed
     - 56,696, 64,323
     - 56,145, 64,147
   * - global route, gcell edges over the adjusted capacity (first routes / end of stage)
     - 13 / 7
     - 12 / 3
   * - mutants, all and control; coverage
     - 28 of 30, 18 of 20; 99.86%, 99.60%
     - 28 of 30, 18 of 20; 99.86%, 99.60%
   * - cycles a macroblock at 2 and 8 lanes, front end at 2 lanes
     - 304, 274, 302
     - 304, 274, 302

Power by class (``lowpower/power_classes.py`` on each sign-off power run, mW):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3, window
     - release 1.4, window
     - release 1.3, whole run
     - release 1.4, whole run
   * - memory clock pins
     - 53.80
     - 8.27
     - 53.80
     - 3.48
   * - other memory pins and leakage
     - 1.51
     - 1.52
     - 1.38
     - 1.39
   * - fixed 1.5 mW a memory
     - 15.00
     - 15.00
     - 15.00
     - 15.00
   * - clock-tree buffers and gates
     - 8.02
     - 6.41
     - 4.67
     - 3.42
   * - registers
     - 12.01
     - 7.75
     - 7.23
     - 4.00
   * - combinational logic
     - 5.34
     - 4.46
     - 2.90
     - 2.08
   * - hold buffers
     - 0.62
     - 0.29
     - 0.44
     - 0.28
   * - total
     - 96.30
     - 43.71
     - 85.41
     - 29.64

The fixed 15 mW that the specification gives the memories is now a third of the window's figure, and the 16 memory clock pins take 8.3 mW for 758 pulses a macroblock.

The sign-off's drop charges every memory 1.5 mW on top of its model's power, and the models' power fell with the gated clocks, so the drop fell with it. The context port's input is now the worst setup path at SS, as in releases 1.0 and 1.1. Every figure that goes through a memory rests on the kit's fake memory views and is an estimate, and the saving's size rests on those views, which charge every clock edge the same with or without an access. A real memory view, whose clock power falls with its chip enable, would show less saving.

Own checks
----------

``make lowpower-signoff-own THREADS=8`` passed on the signed-off files (21 minutes, of which release 1.0's layout for its abstract took most, since the supply pins are compared with it): the cell list on the synthesis and the placed, clock-tree, routed and final DEFs (56,155, 63,238, 67,738, 147,310 and 147,310 instances, all approved), the SLVT share (7.3% of 64,147, every register LVT), the floorplan, pin-position and scan target check (55.09% against 55.3% within 0.5, 16 chains of 81, 1,141 and 1,142 flops), scan shift through all 16 chains, the equivalence of the final netlist with release 1.4's RTL (exit 0, ``scan_en`` and ``test_mode`` at 0), the four-state run, throughput at 2 and 8 lanes (304 and 274), the views with their read-back at 800 ps against release 1.3's balance, the abstract's supply pins against release 1.0's abstract (19 shapes on each net, the same), the drop target of 1.7% (0.53% and 0.46% at 71.0 mW with 1.5 mW a memory, 0.91% and 0.89% at the memories' Liberty power, neither with the workload's activity), the gate probe (release 1.4's RTL passes, a snapshot gate held open and an input write gate one cycle late both fail), and the mean arrival of ``clk`` against release 1.3's (328.9, 242.5 and 193.9 ps at SS, TT and FF, within 2.4 ps), with each bad case failing as it must. The read-back in ps::

    interface       corner   setup block    views    diff  hold block    views    diff
    context         slow            3.18    41.69  +38.51       63.37    77.84  +14.47
    macroblock      fast          264.06   285.01  +20.95        4.16    13.99   +9.83
    reconstruction  slow          118.72   109.30   -9.42       57.42    71.54  +14.12
    register        fast         1762.54  1765.71   +3.17        6.06    18.07  +12.01

Not run or not met
------------------

- The memory-input hold class rose to 365 (above).
- Survivor 10 of sign-off's mutants inverts the clock of the context port's buffer gate. A bounded and inductive proof of the port's buffer (the bank is written only when its slot is not the one being read) shows it equal to the design at the cycle level: it moves the write half a cycle earlier with the same values. No bench run can catch it, so it stays a listed survivor. Control mutants 101 and 107 are release 1.3's 100 and 107; the grade's own case catches 107's RTL form on release 1.4's RTL (``make lowpower-probe-distortion``, run after the whole sign-off and added to the own checks then).
- The first ``make signoff`` in a fresh clone stopped after 17 minutes: the grade's and release 1.4's layouts, started side by side, both made the grade's patched sources at once. The Makefile now makes both copies before the two layouts start (c1f9bed).

Rebuild
-------

``make signoff THREADS=8`` in a fresh clone of c1f9bed, from an empty build folder, in two calls (16.6 minutes to the stop above, then 3 hours 10.8 minutes in the same build folder; a CI run and other work took part of the machine beside it), rebuilt the final DEFs of release 1.0, ECO 1, releases 1.2 and 1.3 with their recorded checksums (650802d7..., 371a7cd5..., 13dafe97..., c7504f08...) and release 1.4's with the workspace's (06d90aaa...), gave SIGNOFF PASS for ``tsd`` (27 checks), ``tsd-eco1`` (28), ``tsd-compact`` (27), ``tsd-1g25`` (27) and ``tsd-1g25-lp`` (27; lock is not applicable outside the project's workspace), passed all our own checks, and wrote the same figures into ``runs/signoff.csv``.
