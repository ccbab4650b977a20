r17: release 1.4 RTL changes and trial layouts
==============================================

Run r16 estimated about 51.9 mW over the workload window for memory clock gates alone, against the 50 mW goal, and chose the changes. Each change below is a patch in ``lowpower/``, applied after the grade's patches, and each was run on the locked bench (``signoff run signoff/tsd_1g25_lp.toml --only lock,design,bench``), the throughput script at 2 and 8 lanes, and the access counts of ``tools/memory_activity.sh`` over the workload window.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - asked for by (run r16)
     - memory clock pulses a macroblock, 2 lanes / 8 lanes
     - cycles a macroblock, front end start to done
   * - release 1.3
     -
     -
     - 4,930 / 4,448 (every pin in every cycle)
     - 304 and 274, 302
   * - 1, memory gates
     - a gate on each of the 16 memory clock pins, in the wrappers, test enable tied low, enables from the requests that drive the macro enables (snapshot: load, return and register-write requests; scale: launch and commit request)
     - memory clock pins, 53.80 of 96.30 mW
     - 886 / 758 (snapshot gates open one cycle more than their 11 and 9 reads)
     - 304 and 274, 302
   * - 2, whole level words
     - at 2 lanes each level word is written once, whole, with the levels of an even step held one step, in place of two masked half-word writes
     - access counts, 128 level writes a macroblock at 2 lanes
     - 758 / 758
     - 304 and 274, 302
   * - 5, idle register banks
     - gates on the scale staging registers, the distortion sums, the quadrant sums and the context port's buffer and commit state (893 flops)
     - registers clocked in every cycle, 2.7 mW in flops that change in under 2% of the cycles
     - unchanged
     - unchanged
   * - 6, pipeline stages
     - gates on 16 pipeline stages of the input stage, the transforms and the reconstruction (1,844 flops), each opened by the input of its stage's valid flop
     - the same line; these stages hold data in 10 to 21% of the window's cycles
     - unchanged
     - unchanged

No read was cut. No unit reads a word that it already holds: the input memories are read once for the forward transforms and once for each reconstruction, whose reads of a row come 10 to 40 cycles apart, and the level memories once by their estimator and once by the output stage where their size is chosen (64 and 16 a coded quadrant). The plan's review expected 192 reads a level memory; the workload gives 65.3 and 126.7.

A mutant that holds a gate open changes power only, and sign-off's mutant check replaces one that it proves equal. On all four patches sign-off's mutant and coverage checks (``--only mutants,coverage``) gave 28 of 30 and 18 of 20 caught, none replaced, and 99.86% of lines and 99.60% of branches, as in release 1.3. A new survivor, mutant 10, inverts the clock of the context port's buffer gate (patch 5) and survives the locked bench, which cannot change; it stays open. The other three (27, 101, 107) are release 1.3's 27, 100 and 107, and the grade's own case for 107 (``tests/cases/distortion``) catches its RTL form on release 1.4's RTL too (``make lowpower-probe-distortion``).

Trial layouts
-------------

Each trial ran the release's layout stages in a build folder of its own with the hooks of the clock-tree rework (``MEMORY_CLOCK_GATES``, run r18 gives the tree). Power is sign-off's over the window (``signoff run signoff/tsd_1g25_lp.toml -D build=FOLDER --only power``), split by ``lowpower/power_classes.py``.

.. list-table::
   :header-rows: 1

   * - trial
     - patches
     - ``clk`` tree at the tree stage
     - hold buffers after the tree / final (memory inputs)
     - power over the window, mW
   * - release 1.3
     -
     - 986 nets, skew 17.1 ps
     - 2,956 / 3,504 (207)
     - 96.30
   * - p1
     - 1
     - 817 nets, skew 18.9 ps
     - 2,744 / not routed
     -
   * - a
     - 1, 2
     - 2,176 nets, skew 30.8 ps
     - 3,944 / 5,445 (321)
     - 47.73
   * - c
     - 1, 2, 5, 6
     - 987 nets, skew 25.3 ps
     - 3,386 / 4,029 (364)
     - 43.72

.. list-table:: Power over the window by class, mW
   :header-rows: 1

   * - class
     - release 1.3
     - trial a
     - trial c
   * - memory clock pins
     - 53.80
     - 8.27
     - 8.27
   * - other memory pins and leakage
     - 1.51
     - 1.53
     - 1.53
   * - fixed 1.5 mW a memory
     - 15.00
     - 15.00
     - 15.00
   * - clock-tree buffers and gates
     - 8.02
     - 5.94
     - 6.42
   * - registers
     - 12.01
     - 11.57
     - 7.74
   * - combinational logic
     - 5.34
     - 5.01
     - 4.47
   * - hold buffers
     - 0.62
     - 0.42
     - 0.30
   * - total
     - 96.30
     - 47.73
     - 43.72

The memory clock pins came out at the estimate (758 pulses of 2.69 pJ a macroblock). The estimate was about 2.5 mW high elsewhere: it kept the clock tree of release 1.3, whose ten memory buffers and the branches above them ran in every cycle, and the memory gates now stop the buffers behind them. The register gates took 3.8 mW off the registers and 0.5 mW off the logic, more than the 1.3 and 2.3 mW of their estimates, since the enable flops' hold multiplexers stop toggling too.

The tree builder gave trial a more than twice the clock nets of release 1.3 and a skew of 30.8 ps from a netlist that differs by 128 flops, and its hold buffers rose to 5,445, outside release 1.3's spread of 3,504 to 4,260. Trial c, with all four patches, came back to 987 nets. Its mean register arrival after routing was 339.1, 250.1 and 199.9 ps at SS, TT and FF, within 10 ps of release 1.3's 331.3, 243.5 and 193.7 but late by 6 to 8 ps, and 171 of its memory-input hold buffers sit on ``u_scale_fwd_ram``'s write data, whose staging registers are now behind a gate (94 in release 1.3). Both are taken up in the tree in run r18.

Not run on the trials: the whole sign-off, DRC and LVS.
