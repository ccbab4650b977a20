Integration notes
=================

Hvar-TSD is delivered as one hardened partition. The chip holds four copies, one for each encoder pipeline. These notes are for the integrator. What is seen at the ports and registers is specified in the interface note.

Views
-----

``make gds views`` builds the hand-off views under ``build/layout/``:

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - ``6_final.gds``
     - layout, with the fake memories left as empty cells to be replaced by the real macros
   * - ``views/tsd.lef``
     - abstract of the partition, signal pins on M4 and M5, supply pins on M9
   * - ``views/tsd_slow.lib``, ``tsd_typical.lib``, ``tsd_fast.lib``
     - timing models of the ports, each corner written in a session of its own from an SDC without driving cells
   * - ``6_final.v``
     - final gate netlist with scan
   * - ``views/tsd_*.spef``
     - extracted parasitics at each corner
   * - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the partition's constraints by mode

Timing views rest on the memories' typical-only models, so every figure that goes through a memory is an estimate.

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
