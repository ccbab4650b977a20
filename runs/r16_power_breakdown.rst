r16: power breakdown of release 1.3 and the estimate for release 1.4
====================================================================

Release 1.3's signed-off layout (final DEF c7504f08..., rebuilt by ``make grade`` in an empty build folder) was measured by sign-off's power check over the workload run at 800 ps, once over the whole run and once over the window in which macroblocks flow:

- whole run: ``signoff run signoff/tsd_1g25.toml --only power -j 4``
- window: ``signoff run signoff/tsd_1g25_lp.toml -D build=grade --only power -j 4``, whose ``[power]`` table counts activity from 16,243 ns, the first clock edge at which a macroblock beat is accepted, to 28,075 ns, the last at which a level or reconstruction beat is accepted (found in a dump of the workload run on release 1.3's RTL)

Each took about 6.5 minutes. ``lowpower/power_classes.py`` splits a run by class from sign-off's instance table. A memory clock pin is charged from its toggle rate in sign-off's activity and the memory Liberty's 1.345 pJ a rising or falling edge, and the rest of each memory's row is its other pins and leakage. The fixed 1.5 mW a memory is what sign-off adds beyond the rows. Clock-tree buffers are the tree's own (``clkbuf*``) and the memory clock buffers, gates are every ICG cell, and hold buffers are the hold repair's (``hold*``). Every figure that rests on the memory views is an estimate.

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - class
     - window, mW
     - whole run, mW
   * - memory clock pins (16)
     - 53.80
     - 53.80
   * - other memory pins and memory leakage
     - 1.51
     - 1.38
   * - fixed 1.5 mW a memory
     - 15.00
     - 15.00
   * - clock-tree buffers and gates
     - 8.02
     - 4.67
   * - registers
     - 12.01
     - 7.23
   * - combinational logic
     - 5.34
     - 2.90
   * - hold buffers
     - 0.62
     - 0.44
   * - total (sign-off's ``power_mw``)
     - 96.30
     - 85.41

The window is 11,832 ns and 48 macroblocks, 1,139.4 nJ, so 23.7 nJ a macroblock. The whole run is 28,236 ns, of which the resets and the register-port set-up of the tables and snapshots take the first 16.2 us. The logic draws little during the set-up, so the whole-run figure is 11 mW below the window's. Every memory clock pin runs in every cycle and costs 3.36 mW whatever the memory does.

The registers clocked in every cycle of the window draw 9.1 mW, of which 2.7 mW go to flops whose data changes in fewer than 2% of the cycles. The largest are the scale staging registers (``u_regs.fwd_stage``, ``u_regs.inv_stage``, 512 flops, 0.80 mW, written only by register writes), the estimators' context states (238 flops, 0.36 mW), the reconstruction's distortion sums (176 flops, 0.27 mW), the input stage's quadrant sums (88 flops, 0.13 mW) and the context port's buffer (127 flops, 0.20 mW), all enable flops with one enable a bank.

Access counts
-------------

``tools/memory_activity.sh --source build/grade/src --lanes "2 8"`` runs the workload on release 1.3's RTL and counts, over the same window, the cycles in which each macro enable is high and the pulses at each clock pin, divided by the 48 macroblocks.

.. list-table::
   :header-rows: 1

   * - memory
     - pin
     - enable cycles a macroblock, 2 lanes
     - 8 lanes
   * - ``u_orig_ram``, ``u_pred_ram``
     - read, write
     - 96, 32 each
     - 96, 32 each
   * - ``u_level4_ram``
     - read, write
     - 65.3, 128
     - 65.3, 64
   * - ``u_level8_ram``
     - read, write
     - 126.7, 128
     - 126.7, 64
   * - ``u_recon4_ram``
     - read, write
     - 0.7, 32
     - 0.7, 32
   * - ``u_recon8_ram``
     - read, write
     - 31.3, 32
     - 31.3, 32
   * - ``u_snap4_ram``, ``u_snap8_ram``
     - clock
     - 11, 9
     - 11, 9
   * - ``u_scale_fwd_ram``, ``u_scale_inv_ram``
     - clock
     - 32 each
     - 32 each
   * - all 16 pins
     - 
     - 884 of 4,930 pulses
     - 756 of 4,448

The window gives 308.1 cycles a macroblock at 2 lanes and 278 at 8 (the bench's figure, from the decision beats, is 304 and 274). The front end takes 302 cycles from start to done at 2 lanes and 165 at 8, on every macroblock. The level memories take a masked half-word write from each pair of lanes at 2 lanes, so 128 writes a macroblock, and a whole word at 8. The input memories are read three times a word (the forward transforms and both reconstructions), and the level memories once by their estimator and once by the output stage when their size is chosen. The scale memories take no writes in the window.

Estimate for release 1.4
------------------------

With each clock pin pulsed only in the cycles of its macro's enable, the 16 pins take 884 pulses of 2.69 pJ a macroblock, 9.65 mW over the window, against 53.80. The 16 gates add about 0.02 mW, their 16 buffers pulse with the pins (about 0.09 mW), and the ten memory buffers of release 1.3 (0.32 mW) go. That gives about 51.9 mW over the window, which misses the 50 mW goal by about 2 mW, and about 35.5 mW over the whole run.

The estimate chose the changes:

- a clock gate on every memory clock pin, with an enable as close to its macro's enable as a flop-built superset can be, since every extra pulse costs 2.69 pJ;
- clock gates on the idle register banks above, worth about 1.5 uW a flop (about 1.7 mW in all, with the tree buffers behind them), against about 2 uW a gate;
- reads cut where a unit reads a word that it already holds.

Not done: the estimate takes the memory pulses from the enables, so a superset term that opens a gate in more cycles adds to it, and it assumes the register-bank gates leave the rest of the tree as it is.
