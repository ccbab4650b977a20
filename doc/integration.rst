Integration notes
=================

Hvar-TSD is delivered as one hardened partition. The chip holds four copies, one for each encoder pipeline. These notes are for the integrator. What is seen at the ports and registers is specified in the interface note.

The notes cover releases 1.0 to 1.4.1 (Hvar-TSD specification, section Releases). All of them have the same ports, clocks and port shares, and releases 1.0 to 1.2 the same core period. Release 1.1 adds the TSIZE_BIAS register, and releases 1.2 to 1.4.1 have the same function as 1.1. A part marked "release 1.1 and later" applies to 1.1 to 1.4.1. Release 1.1 is an ECO on the routed layout of 1.0 and keeps its outline, pins, power grid and placement. The layout facts in these notes (pin edges, views, read-back, clocks, power grid and scan chains) are those of this shared layout, and the figures were measured on 1.0 unless a figure of 1.1 is given. They do not cover release 1.2, which has a smaller outline, release 1.3, the speed grade, which runs ``clk`` at 800 ps, or release 1.4.1, the speed grade with clock gates on its memories and idle register banks and its context port mended against the register reset, which replaces release 1.4. Each has a section of its own below.

Views
-----

``make views`` builds the hand-off views from the routed database under ``build/layout/``, and ``make views-check`` checks them. For release 1.1, ``make eco-views`` and ``make eco-views-check`` do the same from the ECO's database under ``build/eco/layout/``.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - ``6_final.gds``
     - layout, with the fake memories left as empty cells to be replaced by the real macros
   * - ``views/tsd.lef``
     - abstract of the partition: signal pins on M4 at the west and east edges and on M5 at the south edge, supply pins on the M9 straps, M1 to M7 blocked over the whole outline
   * - ``views/tsd_slow.lib``, ``tsd_typical.lib``, ``tsd_fast.lib``
     - timing models of the ports in mode ``func`` at SS, TT and FF
   * - ``views/tsd.v``
     - gate netlist with scan for timing and simulation, without taps, decaps and fill
   * - ``views/tsd_lvs.v``
     - gate netlist for LVS, with every cell and the supply connections
   * - ``views/tsd_slow.spef``, ``tsd_typical.spef``, ``tsd_fast.spef``
     - extracted parasitics at each corner
   * - ``views/tsd_func_slow.sdc`` and the other five of ``tsd_MODE_CORNER.sdc``
     - the partition's constraints for each mode and corner, with every value resolved to a number

The hand-off SDC files are written from ``constraints/`` with the clock tree built, in the timer that sign-off runs, with the routed netlist and parasitics, one file for each mode and corner. They read on their own, without the sign-off command's helper. Each port budget names as its reference pin the register nearest the mean clock arrival, which the helper picks anew at each corner. One file resolved at SS was up to 4.7 ps off its source at FF, which is why there is one a corner. The files have no driving cells, because those of ``constraints/`` name the slow library, so the integrator gives the drivers of the neighbours.

Each timing model is written in a session of its own, because a session with several corners gives the fast model the slow clock-to-output. The model of a corner is made from that corner's hand-off ``tsd_func`` file, since a driving cell on the clock port would be counted into every arc. The platform's extraction rules hold one model, so the three SPEF files carry the same parasitics, apart from the last digit of a few hundred values.

The abstract has no shapes on M8, which carries the partition's own supply straps, so the top's M8 must stop at the partition's outline and join it on the M9 pins only.

Timing views rest on the memories' typical-only models, so every figure that goes through a memory is an estimate.

Checks
------

``make views-check`` runs these checks and fails if any of them fails:

- The abstract is compared with the routed DEF: every signal pin on its planned edge, layer and place, the supply pins exactly on the M9 straps, M1 to M7 blocked over the whole outline and nothing blocked above M7.
- The two netlists hold the same logic cells, and only the LVS netlist has taps, decaps, fill and supply connections.
- Each hand-off SDC is read alone into a fresh timing session at its corner. Its slacks must equal those of ``constraints/`` without their driving cells within 0.01 ps.
- The views are read back at a top level (``tests/cases/views_top.v`` and ``views_top.sdc``) with the neighbours' share of every budget on the top's ports, and the slack of each interface at SS and FF is set beside flat timing of the block with its SPEF and its own constraints.

``make views-check-bad`` shows the first three checks failing on bad inputs in ``tests/cases/``.

Read-back
---------

The read-back at a top level (``make views-check``) on the layout of release 1.0 gives these slacks in ps. The read-back of release 1.1 passes as well (run r11), and its slacks are not listed here. "Block" is flat timing of the partition with its SPEF and its own constraints, "views" is the top with the abstract and the timing model.

.. list-table::
   :header-rows: 1

   * - interface
     - corner
     - setup, block
     - setup, views
     - hold, block
     - hold, views
   * - macroblock
     - SS
     - 200.2
     - 203.2
     - 61.8
     - 84.7
   * - macroblock
     - FF
     - 350.3
     - 348.3
     - 15.6
     - 25.9
   * - level
     - SS
     - 224.7
     - 250.6
     - 86.2
     - 106.0
   * - level
     - FF
     - 385.6
     - 402.9
     - 25.1
     - 36.0
   * - reconstruction
     - SS
     - 155.4
     - 176.4
     - 99.5
     - 119.8
   * - reconstruction
     - FF
     - 293.0
     - 310.3
     - 40.3
     - 51.8
   * - context
     - SS
     - 83.0
     - 109.0
     - 55.9
     - 74.5
   * - context
     - FF
     - 192.0
     - 209.5
     - 15.2
     - 25.6
   * - register
     - SS
     - 1675.4
     - 1671.4
     - 32.5
     - 37.0
   * - register
     - FF
     - 1785.6
     - 1782.5
     - 7.7
     - 10.9

The two sides count the budgets from different clock arrivals. In the block a budget counts from the arrival at its reference register, the register nearest the mean arrival, as sign-off times it: with the 5% on-chip variation on the clock path, late for setup and early for hold, which moves it by about 15 ps either way at SS. The top's virtual clocks for the neighbours carry no variation and sit at the middle of the model's shortest and longest clock tree paths (292.9 ps at SS, 169.3 ps at FF), a few ps before the mean arrival. Both setup and hold therefore come out better at the top for the ``clk`` interfaces, except setup of the macroblock input at FF, which is 2 ps worse. The register port differs by at most 4 ps, because its tree is short. Every slack is positive on both sides.

The top should balance the registers at these ports to the mean arrivals below, which the budgets assume, rather than to the model's clock tree paths.

Clocks
------

The insertion delay is the mean arrival at the registers, from the clock pin, as sign-off measured it on release 1.0 (run r10). Release 1.1 adds 16 flops on two leaves of the ``clk`` tree, and its latency and skew at SS are the same (run r11).

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 296.2 ps
     - 217.8 ps
     - 173.4 ps
   * - ``reg_clk``
     - 169.4 ps
     - 125.6 ps
     - 100.4 ps

- ``clk`` is the 1.06 GHz core clock (943 ps). Port budgets count from its mean arrival at the port registers. The 333 port registers of ``clk`` lie within 11.2 ps of that mean at SS, 10.7 ps at TT and 10.1 ps at FF in run r10, against the 5% of the period (47 ps) that sign-off allows, and the 77 of ``reg_clk`` within 4.5 ps. The skew over all registers is 28 ps at SS.
- ``reg_clk`` is the 250 MHz register clock, asynchronous to ``clk``. Only the register front end runs on it. The request and acknowledge cross through two-flop synchronizers, and the address, data and read data are held stable while they cross, so the top needs no relation between the two clocks. Every path between them is bounded to one ``clk`` period (943 ps) with no hold check.
- The memories hang on the register tree, each behind a buffer of its own, within 15 ps of the mean arrival in the clock-tree stage's estimate at SS.

Ports
-----

Signal pins are on M4 at the west and east edges and on M5 at the south edge. Budgets are shares of the period of the port's clock, counted from the mean clock arrival at the port registers. The minimum delays are 0, with the BUFx2_ASAP7_75t_R driver and 4 fF load that the constraints assume.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - outside
     - our side
   * - ``mb_`` from motion compensation
     - west, clear of the input memories
     - ``clk``
     - 45% (424 ps)
     - 519 ps
   * - ``lev_`` to the entropy coder
     - east, upper part
     - ``clk``
     - 40% (377 ps)
     - 566 ps
   * - ``ctx_`` from the entropy coder
     - east, middle
     - ``clk``
     - 65% (613 ps)
     - 330 ps
   * - ``rec_`` to the deblocking filter
     - east, lower part
     - ``clk``
     - 50% (472 ps)
     - 471 ps
   * - ``rb_`` register port
     - south, middle
     - ``reg_clk``
     - 50% (2000 ps)
     - 2000 ps
   * - ``scan_in``, ``scan_out``
     - south
     - both, shift mode
     - 50% of 5 ns
     - 50% of 5 ns
   * - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``test_mode``, ``scan_en``
     - south, middle
     -
     -
     -

The same share applies to the opposite direction of each handshake. The context port leaves 330 ps on our side of each direction, so its flops stand at the east edge and ``ctx_ready`` comes straight from a flop. The entropy coder's flops must stand at its edge too. Every output comes from a flop, and every input goes to a flop before any logic that fans out, except ``lev_ready`` and ``rec_ready``, which feed the output flops' enables (interface note).

Power
-----

The partition is fed over its M9 straps, which run north to south. VDD and VSS alternate, each strap 1.6 um wide with 1.6 um between a VDD and a VSS strap, so each net repeats every 10.8 um, 19 straps each. The abstract has these straps as the supply pins. M8 carries the partition's own straps below them, so the top's M8 must stop at the outline.

Static IR drop is at most 2% of the supply on each rail, and drops at the two levels add, so the chip's budget must leave room for both. Two figures are kept:

- Sign-off's ``ir`` check charges each memory the power of its model plus 1.5 mW, where the specification assumes 1.5 mW each (15 mW for the ten). Its drop is therefore above the specification's case: 1.75% (12.2 mV) on VDD and 1.73% on VSS at 75.1 mW, of which 62.0 mW in the memories, worst at ``u_snap4_ram`` (run r10). Release 1.1 gives the same power and worst drop (run r11).
- Our own IR stage (``make ir``) charges each memory the specification's 1.5 mW, sets every data net to 0.1 toggles a cycle and feeds the grid from the M9 straps. It gives 0.76% (5.3 mV) on VDD and 0.69% (4.9 mV) on VSS at 61.3 mW.

The partition therefore takes 0.76% of the 2% with the specification's memory power, or 1.75% with sign-off's, and the top's own drop must stay within the rest.

Resets and start-up
-------------------

- ``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins. Each is synchronized inside, so the top needs no synchronizer. A reset must be held for at least 4 cycles of its clock. While its logic is in reset a port accepts nothing, and the ready outputs rise one cycle after the synchronizer releases.
- Release both resets, then follow the software sequence below. The order of the two releases does not matter.
- A core reset alone drops the macroblocks in flight and keeps the register domain, the configuration and every memory. A register reset alone keeps the core running, clears the enable bit, SCALE_BANK and, in release 1.1 and later, TSIZE_BIAS, and lets a macroblock that has started finish its input. In release 1.4.1 it also holds ``ctx_ready`` low, and a snapshot load in progress finishes on the set it started with. Releases 1.0 to 1.4 carry two faults here, which the release notes list. The interface note, section Resets, gives every case.

Software sequence
-----------------

1. Release both resets.
2. Load the scale tables of both banks. For each word, write the eight staging slots of the table and then SCALE_COMMIT.
3. Load both snapshot sets through SNAP4 and SNAP8, writing every word of a set and ending with its last word. A set with a word left out is not committed.
4. Write SCALE_BANK, and in release 1.1 and later TSIZE_BIAS if a bias is wanted, then set the enable bit in CONTROL.
5. To change tables in traffic, load the bank that is not active and then write SCALE_BANK. A commit to a bank in use waits with ``rb_ack`` low until no macroblock holds it. A commit to the active bank also stops new macroblocks until it is written, so the source stalls while the macroblocks in flight pass their front end (about 550 cycles from request to acknowledge in the bench run ``banks``).
6. In release 1.1 and later, change TSIZE_BIAS between pictures by the switch sequence in the interface note, section Register port, so that the new value applies from the first macroblock of the next picture.

After a register reset alone, enable is clear, SCALE_BANK is 0 (and TSIZE_BIAS in release 1.1 and later), and the macroblock being received is still taken to its end. Reload what the sequence above loads, then set enable.

Test
----

- Full scan, 16 chains of SDFH flops, which invert at every stage. Chains 0 to 14 hold the ``clk`` domain, 1,128 or 1,129 flops each in release 1.0 and 1,129 or 1,130 in release 1.1, and chain 15 holds the 81 flops of the ``reg_clk`` domain. No chain crosses clocks, so no lockup latch is needed. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and ``build/layout/scan_chains_cts.txt`` (``build/eco/layout/`` for release 1.1) lists every chain in order.
- ``test_mode`` opens every clock gate and takes each reset from its pin. It is 0 in operation.
- ``scan_en`` selects the scan inputs. It is 0 in operation and 1 while the chains shift, and its tree must settle within 943 ps of the pin.
- Shift runs at 200 MHz on both clocks, which stay asynchronous to each other.

Release 1.2, compact outline
----------------------------

Release 1.2 is a hardened partition of its own, with release 1.1's function, ports, clocks, port budgets and registers, on a smaller outline. Everything in the sections above that is not a figure of the layout holds for it as well. Its views are built by ``make compact-views`` under ``build/compact/layout/views/`` and checked by ``make compact-views-check``, with the same files and checks as release 1.0's. Its figures come from run r13.

.. list-table::
   :header-rows: 1

   * -
     - release 1.2
     - release 1.0 and 1.1
   * - die
     - 189.864 x 127.440 um (24,196 um2)
     - 208.764 x 140.400 um (29,310 um2)
   * - core
     - 185.544 x 123.120 um, 2.16 um inside the die
     - 204.444 x 136.080 um, 2.16 um inside the die
   * - M9 supply straps
     - 17 each of VDD and VSS
     - 19 each

Pins
~~~~

Every pin is on the same edge and layer as in release 1.x, and the pins of each edge follow each other in the same order, spread over the shorter edges. Positions differ, so the top must take them from the abstract (``views/tsd.lef``) or from ``compact/pin_order.txt`` and the placed DEF, not from release 1.x.

- West edge (M4): the 163 macroblock pins keep clear of the input memories and their halos, which span 31.7 to 95.7 um from the south edge. 33 of them stand south of the memories, against 7 in release 1.x, because the stretch north of them is shorter.
- East edge (M4): reconstruction pins from 2.2 to 18.7 um, context pins from 65.6 to 74.2 um and level pins from 110.7 to 126.6 um, counted from the south edge.
- South edge (M5): register, clock, reset and test pins between the south scale memory and the south reconstruction memory, from 67.1 to 114.0 um from the west edge, and the scan pins over the rest of the edge, interleaved with them as in release 1.x.

Power
~~~~~

The grid is release 1.x's: M9 and M8 straps 1.6 um wide with 1.6 um between a VDD and a VSS strap, each net every 10.8 um, M7 every 10.8 um, M6 every 5.4 um and M5 every 2.7 um. On the narrower core that gives 17 M9 straps of each net, the first VDD strap 2.0 um from the core's west edge. The trials of run r12 that spaced M6 every 10.8 um gave global routing no relief, so the release's spacing was kept, and the drop stays within the limit:

- Sign-off's ``ir`` check, which charges each memory its model's power plus 1.5 mW: 1.72% (12.0 mV) on VDD and 1.68% (11.8 mV) on VSS at 74.7 mW, worst at the snapshot memories.
- Our own IR stage (``make compact-ir``), with the specification's 1.5 mW a memory: 0.85% (5.9 mV) on VDD and 0.71% (4.9 mV) on VSS.

Clocks
~~~~~~

The insertion delay is the mean arrival at the port registers from the clock pin, as sign-off measured it (run r13). The 333 port registers of ``clk`` lie within 12.6 ps of that mean at SS, 11.2 ps at TT and 9.9 ps at FF, and the 77 of ``reg_clk`` within 1.8 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 293.0 ps
     - 215.9 ps
     - 172.1 ps
   * - ``reg_clk``
     - 133.5 ps
     - 98.7 ps
     - 78.9 ps

Test
~~~~

The 16 chains are cut as in release 1.x. Chains 0 to 14 hold 1,129 or 1,130 flops of ``clk`` each, as in release 1.1, chain 15 the 81 flops of ``reg_clk``, and ``build/compact/layout/scan_chains_cts.txt`` lists every chain in order.

Release 1.3, speed grade
------------------------

Release 1.3 is the speed grade: release 1.1's function, ports, registers and port shares with ``clk`` at 800 ps (1.25 GHz), laid out from the start on release 1.x's outline. It is a drop-in part for release 1.1's place in the chip's floorplan. Its views are built by ``make grade-views`` under ``build/grade/layout/views/`` and checked by ``make grade-views-check``, with the same files and checks as release 1.0's; the read-back at a top level runs at 800 ps. Its figures come from run r15.

What is the same as release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Outline: die 208.764 x 140.400 um (29,310 um2), core 204.444 x 136.080 um, 2.16 um inside the die.
- Pins: every signal pin at release 1.0's position, on the same layer and with the same size (the target check compares all 451 with release 1.0's placed design, ``compact/pin_order.txt``). The section Ports holds for edges, layers, shares and drivers, with the budgets in ps given below.
- Supply straps: M9 and M8 exactly as in release 1.x, 19 straps of each net on M9. The abstract's supply pins are compared shape for shape with release 1.0's abstract, and they are the same.
- Registers, resets, software sequence and scan: as release 1.1, with the bounds below at 800 ps.

What differs
~~~~~~~~~~~~

- ``clk`` is 800 ps. The port shares are the same, so our side keeps 440 ps of ``mb_``, 480 ps of ``lev_``, 400 ps of ``rec_`` and 280 ps of ``ctx_``, and the neighbours' side 360, 320, 400 and 520 ps. ``rb_`` keeps its 2000 ps. The context port's capture flops stand at the east edge, and the entropy coder's flops must stand at its edge too.
- Every bound on the crossings between ``clk`` and ``reg_clk``, on the asynchronous inputs and on ``scan_en`` in shift mode is the func period, 800 ps, where release 1.x has 943 ps.
- The grid below M8 is the grade's: M5 straps 0.216 um wide (0.12 um in release 1.x) every 2.7 um, M6 as in release 1.x, and M7 straps every 5.4 um at 0.288 um (every 10.8 um at 0.544 um in release 1.x).
- The clock trees are deeper: the insertion delays below are 35 ps (``clk``) and 85 ps (``reg_clk``) longer at SS than release 1.x's, so a top balanced to release 1.1 must be balanced again to these figures.
- Scan chains 0 to 14 hold 1,150 or 1,151 flops of ``clk`` each, chain 15 the 81 flops of ``reg_clk``, and ``build/grade/layout/scan_chains_cts.txt`` lists every chain in order.

Power and current
~~~~~~~~~~~~~~~~~

Sign-off's power run of the workload at 800 ps, at TT, gives 85.4 mW a copy, of which 70.2 mW in the memories, about 122 mA at 0.7 V, against 75.1 mW for release 1.1 (run r11). Four copies draw about 342 mW and 488 mA. Both drop figures, as for release 1.x:

- Sign-off's ``ir`` check, which charges each memory its model's power plus 1.5 mW: 1.30% (9.1 mV) on VDD at ``u_snap4_ram`` and 1.54% (10.8 mV) on VSS at ``u_pred_ram``.
- Our own IR stage (``make grade-ir``), with the specification's 1.5 mW a memory: 0.68% (4.7 mV) on VDD and 0.81% (5.7 mV) on VSS at 70.8 mW. With each memory at its Liberty power instead (``make grade-ir-liberty``, 111 mW): 0.91% and 0.89%.

The project holds the grade to 1.7% on each rail in sign-off's terms, beside sign-off's 2%, so the top keeps at least 0.46% of the 2% with sign-off's memory power, and 1.19% with the specification's.

Clocks
~~~~~~

The insertion delay is the mean arrival at the port registers from the clock pin, as sign-off measured it (run r15). The 333 port registers of ``clk`` lie within 18.9 ps of that mean at SS, 14.3 ps at TT and 11.4 ps at FF, against the 5% of the period (40 ps) that the grade allows, and the 77 of ``reg_clk`` within 3.4 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 331.3 ps
     - 243.5 ps
     - 193.7 ps
   * - ``reg_clk``
     - 254.1 ps
     - 189.2 ps
     - 152.0 ps

Interface slacks at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back at a top level (``make grade-views-check``), with the neighbours' share of every budget at 800 ps on the top's ports, gives these slacks in ps. "Block" is flat timing of the partition with its SPEF and its own constraints, "views" is the top with the abstract and the timing model. Every slack is positive on both sides. The tightest are the context port's setup at SS (17.8 ps in the block) and the macroblock input's hold at FF (7.9 ps).

.. list-table::
   :header-rows: 1

   * - interface
     - corner
     - setup, block
     - setup, views
     - hold, block
     - hold, views
   * - macroblock
     - SS
     - 143.0
     - 176.3
     - 26.6
     - 44.6
   * - macroblock
     - FF
     - 285.4
     - 292.1
     - 7.9
     - 16.4
   * - level
     - SS
     - 157.0
     - 192.6
     - 59.8
     - 75.2
   * - level
     - FF
     - 302.7
     - 323.9
     - 24.8
     - 31.5
   * - reconstruction
     - SS
     - 109.7
     - 135.0
     - 57.0
     - 71.4
   * - reconstruction
     - FF
     - 233.9
     - 255.1
     - 28.8
     - 34.7
   * - context
     - SS
     - 17.8
     - 56.4
     - 56.9
     - 71.2
   * - context
     - FF
     - 141.6
     - 162.8
     - 16.2
     - 22.1
   * - register
     - SS
     - 1598.3
     - 1603.4
     - 34.8
     - 50.2
   * - register
     - FF
     - 1750.8
     - 1752.3
     - 7.1
     - 16.2

Release 1.4.1, power recovery
-----------------------------

Release 1.4.1 is release 1.3 with a clock gate on every memory clock pin and on 21 register banks that sit idle in most cycles, for the four copies of the 4Kp120 SoC, and with the context port mended against the register reset. It is taken in place of release 1.3 with no change at the chip, and it replaces release 1.4, which has the same gates but carries the two faults that the release notes list. Its views are built by ``make lowpower-views`` under ``build/lowpower/layout/views/`` and checked by ``make lowpower-views-check``, with the same files and checks as release 1.3's. The read-back at a top level runs at 800 ps with the neighbours balanced to release 1.3's insertion delay. Its figures come from run r19.

What is the same as release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Function, ports, registers, software sequence and port shares, with ``clk`` at 800 ps and ``reg_clk`` at 4 ns. Results and cycle counts are release 1.3's: 304 cycles a macroblock at 2 lanes on the workload. Resets are release 1.3's but for the register reset's effect on the context port (section Resets and start-up).
- Outline, every pin at release 1.0's position, layer and size, and the M8 and M9 supply straps, so the abstract's supply pins are release 1.0's.
- The grid below M8, the floorplan, the memory places and the port budgets in ps.
- Insertion delay: the mean register arrivals of ``clk`` are within 3 ps of release 1.3's at every corner and those of ``reg_clk`` within 7 ps (table below), so a top balanced to release 1.3 needs no change.

What differs
~~~~~~~~~~~~

- Each of the 16 memory clock pins is driven by its own clock gate in the memory wrapper, with a BUFx12 from the gate to the pins. The gate stands beside the memory's clock pins and takes its clock from a tap of the register tree chosen so that the pins arrive at the mean register arrival. The memories are clocked only in cycles in which they may be read or written.
- 21 register banks (the scale staging registers, the distortion and quadrant sums, the context port's buffer and commit state, and 16 pipeline stages) have clock gates of their own. Like the unit gates, they open in test mode and take ``scan_en`` as their test enable.
- The memory gates do not open in shift mode: their test enables are tied low, and they follow their functional enables while the chains shift, since the memories are outside the chains and their contents are undefined after a shift. A test program must not expect a memory to be clocked during shift.
- The clock roots have delay buffers (one on ``clk``, three on ``reg_clk``) that bring the insertion delays to release 1.3's.
- Scan chains 0 to 14 hold the flops of ``clk``, 1,141 or 1,142 each, and chain 15 the 81 flops of ``reg_clk``. ``build/lowpower/layout/scan_chains_cts.txt`` lists every chain in order.

Power and current
~~~~~~~~~~~~~~~~~

Sign-off's power run of the workload at 800 ps, at TT, over the window in which macroblocks flow (from the first macroblock beat accepted to the last result beat sent, 16,243 to 28,075 ns of the run), gives 43.7 mW a copy, about 62 mA at 0.7 V, against 96.3 mW and 138 mA for release 1.3 over the same window. Four copies draw about 175 mW and 250 mA while macroblocks flow. Over the whole run, with the resets and the register-port set-up of the tables ahead of the traffic, release 1.4.1 draws 29.6 mW against release 1.3's 85.4 mW. A macroblock costs 10.8 nJ, against 23.7 nJ. The chip's supply budget should use the window's figure.

The saving's size rests on the kit's fake memory views, which charge each clock edge of a memory the same whether or not it is accessed. A real memory view, whose clock power falls with its chip enable, would show a smaller saving. Both drop figures, as for release 1.3:

- Sign-off's ``ir`` check, which charges each memory its model's power plus 1.5 mW: 0.47% (3.3 mV) on VDD at ``u_snap4_ram`` and 0.58% (4.1 mV) on VSS at ``u_pred_ram``, against 1.30% and 1.54% for release 1.3.
- Our own IR stage (``make lowpower-ir``), with the specification's 1.5 mW a memory: 0.53% on VDD and 0.73% on VSS. With each memory at its Liberty power instead (``make lowpower-ir-liberty``, 111 mW): 0.91% and 0.89%. Neither stage uses the workload's activity, so both are much as for release 1.3.

The project holds the part to 1.7% on each rail in sign-off's terms, beside sign-off's 2%, so the top keeps at least 1.42% of the 2%.

Clocks
~~~~~~

The insertion delay is the mean arrival at the port registers from the clock pin, as sign-off measured it (run r19, release 1.3 from run r15). The 333 port registers of ``clk`` lie within 12.0 ps of that mean at SS, 9.8 ps at TT and 8.7 ps at FF (at most 40 ps), and the 77 of ``reg_clk`` within 4.4 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``, release 1.4.1
     - 332.8 ps
     - 245.6 ps
     - 196.6 ps
   * - ``clk``, release 1.3
     - 331.3 ps
     - 243.5 ps
     - 193.7 ps
   * - ``reg_clk``, release 1.4.1
     - 249.6 ps
     - 183.6 ps
     - 145.4 ps
   * - ``reg_clk``, release 1.3
     - 254.1 ps
     - 189.2 ps
     - 152.0 ps

Interface slacks at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back at a top level (``make lowpower-views-check``), with the neighbours' share of every budget at 800 ps and their registers balanced to release 1.3's insertion delay, gives these slacks in ps. "Block" is flat timing of the partition with its SPEF and its own constraints, "views" is the top with the abstract and the timing model. Every slack is positive on both sides. The tightest are the register port's hold at FF (1.4 ps in the block) and the context port's setup at SS (7.7 ps in the block, 17.8 ps in release 1.3).

.. list-table::
   :header-rows: 1

   * - interface
     - corner
     - setup, block
     - setup, views
     - hold, block
     - hold, views
   * - macroblock
     - SS
     - 136.8
     - 164.4
     - 39.1
     - 51.3
   * - macroblock
     - FF
     - 277.4
     - 275.8
     - 8.9
     - 14.4
   * - level
     - SS
     - 163.4
     - 207.2
     - 64.6
     - 75.5
   * - level
     - FF
     - 305.7
     - 331.5
     - 24.5
     - 29.2
   * - reconstruction
     - SS
     - 110.8
     - 127.6
     - 78.7
     - 83.8
   * - reconstruction
     - FF
     - 235.9
     - 246.3
     - 30.1
     - 31.8
   * - context
     - SS
     - 7.7
     - 51.7
     - 60.7
     - 70.8
   * - context
     - FF
     - 133.7
     - 160.0
     - 19.9
     - 23.9
   * - register
     - SS
     - 1561.5
     - 1568.9
     - 23.0
     - 42.0
   * - register
     - FF
     - 1732.2
     - 1738.3
     - 1.4
     - 15.8

What rests on estimates
-----------------------

The memories are the kit's fake memories with typical-only timing views. Every figure that goes through a memory is an estimate: the timing of paths into and out of them, the timing models of the ports that reach them, the power and the IR drop.
