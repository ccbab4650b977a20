Integration notes
=================

Hvar-TSD is delivered as one hardened partition. The chip holds four copies, one for each encoder pipeline. These notes are for the integrator. What is seen at the ports and registers is specified in the interface note.

Views
-----

``make views`` builds the hand-off views from the routed database under ``build/layout/``, and ``make views-check`` checks them:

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
   * - ``views/tsd_func.sdc``, ``views/tsd_shift.sdc``
     - the partition's constraints by mode, with every value resolved to a number

The hand-off SDC files are written from ``constraints/`` with the clock tree built, in the timer that sign-off runs, with the routed netlist and parasitics at the slow corner. They read on their own, without the sign-off command's helper. Each port budget names the register that the helper picks at SS, the one nearest the mean clock arrival, as its reference pin. At TT and FF the helper picks another register, and the budgets then differ from those of ``constraints/`` by at most 1.7 ps in this layout. The files have no driving cells, because those of ``constraints/`` name the slow library, so the integrator gives the drivers of the neighbours.

Each timing model is written in a session of its own, because a session with several corners gives the fast model the slow clock-to-output. The models are made from the hand-off ``tsd_func.sdc``, since a driving cell on the clock port would be counted into every arc. The platform's extraction rules hold one model, so the three SPEF files carry the same parasitics, apart from the last digit of a few hundred values.

The abstract has no shapes on M8, which carries the partition's own supply straps, so the top's M8 must stop at the partition's outline and join it on the M9 pins only.

Timing views rest on the memories' typical-only models, so every figure that goes through a memory is an estimate.

Checks
------

``make views-check`` runs these checks and fails if any of them fails:

- The abstract is compared with the routed DEF: every signal pin on its planned edge, layer and place, the supply pins exactly on the M9 straps, M1 to M7 blocked over the whole outline and nothing blocked above M7.
- The two netlists hold the same logic cells, and only the LVS netlist has taps, decaps, fill and supply connections.
- Each hand-off SDC is read alone into a fresh timing session at SS, TT and FF. Its slacks must equal those of ``constraints/`` without their driving cells within 0.01 ps at SS and within 2 ps at TT and FF.
- The views are read back at a top level (``tests/cases/views_top.v`` and ``views_top.sdc``) with the neighbours' share of every budget on the top's ports, and the slack of each interface at SS and FF is set beside flat timing of the block with its SPEF and its own constraints.

``make views-check-bad`` shows the first three checks failing on bad inputs in ``tests/cases/``.

Clocks and resets
-----------------

- ``clk`` is the 1.06 GHz core clock (943 ps). Port budgets count from the mean arrival of ``clk`` at the port registers. The partition's insertion delay is 332 ps at the slow corner in the signed-off layout (run r08), and the top must balance its own registers to it.
- ``reg_clk`` is the 250 MHz register clock, asynchronous to ``clk``. Only the register front end runs on it.
- ``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins. Each is synchronized inside, so the top needs no synchronizer. A reset must be held for at least 4 cycles of its clock.
- In scan shift both clocks run at 200 MHz, and ``scan_en`` and ``test_mode`` are 1. ``test_mode`` is 0 in operation.

Port timing
-----------

The neighbours see the following shares of the period outside the partition. The same share applies to the opposite direction of each handshake.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - share outside
   * - ``mb_`` from motion compensation
     - west
     - 45%
   * - ``lev_`` to the entropy coder
     - east, north half
     - 40%
   * - ``rec_`` to the deblocking filter
     - east, south half
     - 50%
   * - ``ctx_`` from the entropy coder
     - east, middle
     - 65%
   * - ``rb_`` register port
     - south
     - 50% of the register clock

The context port leaves 330 ps on our side of each direction. Its flops stand at the east edge, and the entropy coder's flops must do the same on its side.

Software sequence
-----------------

1. Release both resets.
2. Load the scale tables of both banks. For each word, write the eight staging slots of the table and then SCALE_COMMIT.
3. Load both snapshot sets through SNAP4 and SNAP8, writing every word of a set and ending with its last word. A set with a word left out is not committed.
4. Write SCALE_BANK, then set the enable bit in CONTROL.
5. To change tables in traffic, load the bank that is not active and then write SCALE_BANK. A commit to a bank in use waits with ``rb_ack`` low until no macroblock holds it. A commit to the active bank also stops new macroblocks until it is written, so the source stalls while the macroblocks in flight pass their front end (about 550 cycles from request to acknowledge in the bench run ``banks``).

After a register reset alone, enable is clear and SCALE_BANK is 0, and the macroblock being received is still taken to its end. Reload what the sequence above loads, then set enable.

Power
-----

The partition is fed over its M9 straps. Static IR drop inside the partition must stay within 2% of the supply on each rail, with 1.5 mW assumed for each memory. The top's own drop comes on top of that, so the chip's budget must leave room for both.
