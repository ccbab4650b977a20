r19: register reset mend, release 1.4.1
=======================================

Two faults of the context port against a register reset alone were found in release 1.4 at 2 and 8 lanes, with ``clk`` at 800 ps and ``reg_clk`` at 4 ns. The same code is in every earlier release. Both come from state that the configuration reset (``reg_rst_n`` synchronized into ``clk``) clears while a load or a transfer is under way.

- A snapshot load took the bank from ``committed_bank`` in every cycle, and ``load_gen`` copied ``generation`` in every cycle. A register reset that reached the core while the 4x4 estimator read its 11 words made the load read the first words from bank 1 and the rest from bank 0, and report generation 0. With set B committed in bank 1 and set A in bank 0, one macroblock sent the decision beat 0x00000000000e7059 (8x8) where both sets give 4x4 with pattern 0xe.
- ``ctx_ready`` was cleared and computed from the core reset alone. In a register reset it stayed high, and the words of a return sent then were written while the reset held the write masks clear, so the return counted toward nothing and was lost.

Mend
----

Patch 7 of ``lowpower/`` (RTL, ``tsd_ctx_port``):

- a load takes the committed bank and the generation with its first word and keeps them to its last (two flops for the banks, and ``load_gen`` loaded once a load),
- ``ctx_ready`` is cleared while the configuration reset is high,
- return words wait in the buffer until the configuration reset ends, in place of being written while it clears the masks.

We looked for other state that the configuration reset clears while a load, a transfer or a macroblock in flight reads it. Enable and ``stop_new`` gate only new macroblocks. A macroblock takes its scale bank once, at its first beat, and TSIZE_BIAS once, in the cycle of its decision, so a register reset gives it one value or the other and never a mix. The pending register write and commit are the register port's own access, which may complete or not in a register reset, as the interface note says.

Patch 8 of ``lowpower/`` (bench) adds the checks to the run ``register_reset``, on a case of three snapshot sets (``tests/cases/reset_contexts``, written by ``tests/cases/reset_contexts.py``). Sets X, A and B are committed in turn for both sizes, B being A with every valMPS inverted, and one macroblock (qp 48, lambda 34829, 8x8 allowed) is sent with a register reset 16 to 71 clk cycles after its first beat. Every output is checked against the model for the generations reported. The macroblock was chosen so that every switch of a 4x4 load from B to A after any word decides otherwise than A. A 4x4 return is then offered in a register reset alone, with ``ctx_ready`` sampled for 12 cycles from the sixth clk edge after the fall, and must commit after the release, followed by a next return.

On release 1.4's RTL (without patch 7), at 2 and at 8 lanes (``make lowpower-reset-lanes-bad``)::

    FAIL cycle 132229: ctx_ready high in 12 of 12 cycles from the 6th clk edge after reg_rst_n fell
    FAIL cycle 132293: STATUS 4x4 generation after a 4x4 return offered during a register reset read 0, expected 1
    FAIL cycle 239539: mb 0 decision beat: expected tag 00 qp 48 8x8 0 cbp 0011 generations 0/0 reserved 0, got tag 00 qp 48 8x8 1 cbp 0110 generations 0/0 reserved 0
    FAIL cycle 239585: mb 0 reconstruction beat 0 (row 0, columns 0 to 7): expected 71a26d9041cbd254, got 81828d8083899096

The lines are those of 2 lanes; 8 lanes fails with the same lines at other cycles. The decision and reconstruction pair repeats for each delay from 39 on, until the bench stops printing at 16 failures. Sign-off allows twelve bench runs, so the checks run at the end of the existing run, after its own steps, which pass on either RTL. The run takes 2.2 s at 2 lanes against 0.8 s before, and the twelve runs simulate in 6 s.

With patch 7 the run passes at 2 and 8 lanes (``make lowpower-reset-lanes``). At both lane counts the delays 39 to 48 are those at which the register reset falls inside the 4x4 load; with patch 7 the load takes set B (generation 3) up to delay 38 and set A (generation 0) from delay 39 on.

Checks on the RTL before layout: the locked bench (``signoff run ... --only lock,design,bench``, 16 of 16 items), the throughput script (304 and 274 cycles a macroblock), the four-state run and the gate probe (``make lowpower-probe-gates``) pass.

Layout
------

``make lowpower THREADS=8`` in an empty build folder, 9 minutes, on release 1.4's floorplan, grid, pins, screens and settings, final DEF checksum 25011757... The netlist has 56,558 cells at synthesis, 413 more than release 1.4's 56,145 for two flops and a multiplexer. A synthesis of release 1.4's sources in the same build folder gave 56,145 again, so the difference is synthesis's response to the changed input, spread over the whole netlist, and not the mend's own logic.

.. list-table::
   :header-rows: 1

   * -
     - release 1.4 (r18)
     - release 1.4.1 (r19)
   * - placed instances, fill, taps and decap aside
     - 64,147
     - 64,340
   * - hold buffers after the tree / final
     - 3,375 / 4,017
     - 2,786 / 3,860
   * - final hold buffers: memory inputs, scan hops, input ports, functional
     - 365, 654, 705, 2,293
     - 293, 712, 740, 2,115
   * - global route, gcell edges over the adjusted capacity (first routes / end of stage)
     - 12 / 3
     - 26 / 5, none over the real capacity
   * - flow's final slack: setup SS, hold FF (ps)
     - not recorded
     - +9.2, +1.5
   * - clock root buffers, ``clk`` and ``reg_clk``
     - 1, 4
     - 1, 3

Placed instances stay within release 1.4's allowance: release 1.3's 64,323 plus the 37 gates, the 6 memory clock buffers beyond release 1.3's 10 and the 2 bank flops is 64,368.

Sign-off
--------

``signoff run signoff/tsd_1g25_lp.toml -j 8 --record`` on the final DEF (19 minutes)::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: bench_cycles_per_mb=304 synth_cells=56558 ... power_mw=43.673 ... setup_slack_ns=0.011637 hold_slack_ns=0.002121
    SIGNOFF PASS tsd-1g25-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two whole runs on the same layout came first. One without ``--record``, before patch 8, passed every check but the record, whose figures were still release 1.4's (``excepted_endpoints: 41076, recorded as 41028``). One with patch 8's first form, in which the checks were two runs of their own, failed its design check (``bench/runs: 14 runs (at most 12)``) and was stopped; the checks then went into the register reset run.

.. list-table::
   :header-rows: 1

   * -
     - release 1.4 (r18)
     - release 1.4.1 (r19)
   * - power over the window, TT (goal at most 50 mW)
     - 43.71 mW, 10.8 nJ a macroblock
     - 43.67 mW, 10.8 nJ a macroblock
   * - power over the whole workload run
     - 29.64 mW
     - 29.62 mW
   * - setup at SS, TT, FF (ps)
     - +6.4, +90.3, +133.8
     - +11.6, +93.0, +135.5
   * - worst setup path at SS
     - ``ctx_data[2]`` to its capture flop
     - ``ctx_data[21]`` to its capture flop
   * - hold at FF, func and shift (ps)
     - +4.6 (``rb_addr[9]``), +9.7
     - +2.1 (``rb_wdata[10]``), +7.6
   * - shift setup at SS (ps)
     - +100.4
     - +171.2
   * - mean arrival of ``clk`` at SS, TT, FF (ps)
     - 327.1, 241.6, 193.5
     - 332.8, 245.6, 196.6
   * - mean arrival of ``reg_clk`` at SS, TT, FF (ps)
     - 252.8, 186.4, 148.5
     - 249.6, 183.6, 145.4
   * - port registers of ``clk`` from the mean, SS (at most 40 ps)
     - 21.6
     - 12.0
   * - static IR drop, VDD / VSS
     - 0.47%, 0.58%
     - 0.47%, 0.58%
   * - SLVT share
     - 7.3%
     - 8.6%
   * - coverage, lines and branches
     - 99.86%, 99.60%
     - 99.86%, 99.60%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (survivors 10, 27, 101, 107, as in release 1.4)

Power by class over the window (``lowpower/power_classes.py``, mW): memory clock pins 8.27, other memory pins 1.52, fixed 1.5 mW a memory 15.00, clock-tree buffers and gates 6.31, registers 7.80, combinational logic 4.50, hold buffers 0.28. The whole-run figure comes from ``signoff run signoff/tsd_1g25.toml -D build=lowpower --only power``.

Our own checks (``make lowpower-signoff-own``) pass: cell list on all five netlists, SLVT share, floorplan and scan targets, scan shift simulation of all 16 chains, four-state run, throughput, equivalence of the final netlist, views and their read-back at 800 ps against release 1.3's balance, IR stages (0.53% and 0.73% with 1.5 mW a memory, 0.91% and 0.89% with the memories' Liberty power), the gate probe, the distortion case of mutant 107, the register reset run at 2 and 8 lanes with its failing case, and the mean arrivals within 10 ps of release 1.3's (clk 332.8, 245.0 and 195.7 ps by our own measure).

Whole make signoff
------------------

``make signoff THREADS=8`` in a fresh clone of 8ce9f77, from an empty build folder, in one call with nothing else running, took 2 hours 21 minutes. It rebuilt the final DEFs of releases 1.0 to 1.3 with their recorded checksums (650802d7, 371a7cd5, 13dafe97, c7504f08) and release 1.4.1's with the workspace's (25011757), and gave::

    SIGNOFF PASS tsd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsd-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsd-compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsd-1g25: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsd-1g25-lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with every own check passed on all five layouts (the register reset run at 2 and 8 lanes and its failing case among them) and ``runs/signoff.csv`` unchanged. The lock is not applicable outside the workspace. CI (``.ci/run``) took 13.4 minutes on a fresh clone of the same commit with nothing else running.

Not done
--------

- The register reset checks try one offset a clock cycle at one phase of ``reg_clk`` against ``clk``, and send the 4x4 return only with the unit idle, so no load holds the buffer while the reset ends.
- Hold slack at FF fell to +2.1 ps, at a register-port input. It is positive in sign-off, and we made no change for it.
- Releases 1.0 to 1.4 are not changed; they keep both faults.
