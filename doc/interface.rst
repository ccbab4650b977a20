Hvar-TSD interface
==================

Hvar-TSD takes the original and motion-compensated luma of one inter macroblock at a time, tries the 4x4 and the 8x8 transform, and returns the chosen levels to the entropy coder and the chosen reconstruction to the deblocking filter. This note gives what is seen at the ports and registers. The algorithm behind the outputs is in the specification (Hvar-TSD specification, sections Arithmetic and Rate estimation).

The note covers releases 1.0 to 1.4.1, which the specification lists in its section Releases. Ports, streams and port shares are the same in all of them, and releases 1.3 to 1.4.1 run ``clk`` at 800 ps in place of 943 ps. Release 1.1 adds the TSIZE_BIAS register, and releases 1.2 to 1.4 have the same function as 1.1. Release 1.4.1 mends two faults of the context port against a register reset, which the release notes list with the releases that carry them. A part marked "release 1.1 and later" therefore applies to 1.1 to 1.4.1 but not to 1.0, and a part marked "release 1.4.1" to that release only.

Ports
-----

Port delays are shares of the period of the port's clock, counted from the mean clock arrival at the port registers. Minimum delays are 0. Every port is driven by a BUFx2_ASAP7_75t_R and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - delay
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - core clock, 943 ps (800 ps in releases 1.3 and later)
   * - ``rst_n``
     - in
     - 1
     -
     - south
     -
     - core reset, active low, asynchronous at the pin
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     -
     - register clock, 4000 ps, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - south
     -
     - register reset, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 1
     -
     - south
     -
     - 0 in operation; 1 opens every clock gate and takes resets from the pins
   * - ``scan_en``
     - in
     - 1
     -
     - south
     -
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - 50%
     - scan chain inputs (shift mode)
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - 50%
     - scan chain outputs (shift mode)
   * - ``mb_valid``
     - in
     - 1
     - clk
     - west
     - 45%
     - macroblock beat valid
   * - ``mb_ready``
     - out
     - 1
     - clk
     - west
     - 45%
     - beat accepted when both are high
   * - ``mb_first``
     - in
     - 1
     - clk
     - west
     - 45%
     - first beat of a macroblock
   * - ``mb_orig``
     - in
     - 64
     - clk
     - west
     - 45%
     - eight original samples
   * - ``mb_pred``
     - in
     - 64
     - clk
     - west
     - 45%
     - eight predicted samples
   * - ``mb_header``
     - in
     - 32
     - clk
     - west
     - 45%
     - macroblock header, read on the first beat
   * - ``lev_valid``
     - out
     - 1
     - clk
     - east, north half
     - 40%
     - level beat valid
   * - ``lev_ready``
     - in
     - 1
     - clk
     - east, north half
     - 40%
     - entropy coder ready
   * - ``lev_first``
     - out
     - 1
     - clk
     - east, north half
     - 40%
     - decision beat of a macroblock
   * - ``lev_data``
     - out
     - 64
     - clk
     - east, north half
     - 40%
     - decision or four levels
   * - ``rec_valid``
     - out
     - 1
     - clk
     - east, south half
     - 50%
     - reconstruction beat valid
   * - ``rec_ready``
     - in
     - 1
     - clk
     - east, south half
     - 50%
     - deblocking filter ready
   * - ``rec_first``
     - out
     - 1
     - clk
     - east, south half
     - 50%
     - first beat of a macroblock
   * - ``rec_data``
     - out
     - 64
     - clk
     - east, south half
     - 50%
     - eight reconstructed samples
   * - ``ctx_valid``
     - in
     - 1
     - clk
     - east, middle
     - 65%
     - context word valid
   * - ``ctx_ready``
     - out
     - 1
     - clk
     - east, middle
     - 65%
     - context word accepted when both are high
   * - ``ctx_data``
     - in
     - 35
     - clk
     - east, middle
     - 65%
     - context-state return word
   * - ``rb_req``
     - in
     - 1
     - reg_clk
     - south
     - 50%
     - register request (four-phase)
   * - ``rb_we``
     - in
     - 1
     - reg_clk
     - south
     - 50%
     - 1 for a write
   * - ``rb_addr``
     - in
     - 12
     - reg_clk
     - south
     - 50%
     - byte address, bits 1:0 ignored
   * - ``rb_wdata``
     - in
     - 32
     - reg_clk
     - south
     - 50%
     - write data
   * - ``rb_ack``
     - out
     - 1
     - reg_clk
     - south
     - 50%
     - register acknowledge
   * - ``rb_rdata``
     - out
     - 32
     - reg_clk
     - south
     - 50%
     - read data, valid while ``rb_ack`` is high

Every valid, ready and data output comes from a flop. Every valid and data input is captured by a flop before any logic. ``lev_ready`` and ``rec_ready`` only enable the output flops of their stream, because a beat moves at the edge at which they are sampled. A ready output never depends combinationally on another port.

Streams
-------

All three streams use valid/ready. A beat moves on the rising edge of ``clk`` at which valid and ready are both high. Our outputs hold data and first flag stable while valid is high and ready is low. Our ready outputs may fall without a transfer.

Macroblock input
~~~~~~~~~~~~~~~~

A macroblock is 32 beats in raster order. Beat ``k`` carries row ``k >> 1`` and columns ``8 * (k & 1)`` to ``8 * (k & 1) + 7``. Sample ``j`` of the beat (column ``8 * (k & 1) + j``) is in bits ``8j+7:8j`` of ``mb_orig`` and ``mb_pred``. ``mb_first`` is set on beat 0 only, and ``mb_header`` is read on that beat.

.. list-table:: ``mb_header``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - qp
     - quantization parameter. Values above 51 are taken as 51.
   * - 21:6
     - lambda
     - Lagrange multiplier, unsigned, four fraction bits
   * - 22
     - allow_8x8
     - 1 allows the 8x8 transform (cleared for partitions below 8x8)
   * - 23
     - reserved
     - ignored
   * - 31:24
     - tag
     - returned in the decision beat

A beat with ``mb_first`` set always starts a new macroblock. If it arrives while a macroblock is incomplete, the incomplete one is dropped and produces no output. After a core reset the input stage accepts and drops beats until one has ``mb_first`` set. A beat without ``mb_first`` outside a macroblock is dropped. ``mb_ready`` is low while the core is in reset and once both input buffer halves are in use. Because it comes from a flop, up to two beats of the next macroblock can be accepted first, and they wait at the port until a half is free.

New macroblocks are taken only while the enable bit is set and no SCALE_COMMIT waits for the bank that SCALE_BANK selects (see Meeting requests). Once a first beat has been accepted, the unit accepts the rest of that macroblock whatever the enable bit does, so a macroblock that has started always completes its input and releases its scale bank. While new macroblocks are stopped, ``mb_ready`` is high only while the macroblock that started last still needs beats. It can fall for a cycle before the last beat, because ``mb_ready`` comes from a flop and counts a beat that may be on its way. No beat after the 32nd is accepted until new macroblocks are taken again. A beat with ``mb_first`` accepted in that window restarts the macroblock as above and takes the bank that SCALE_BANK selects at that moment, so a waiting commit waits until the source completes a macroblock. A core reset closes the macroblock, and after it a first beat is taken only once new macroblocks are taken again.

Source budget. With every output ready, the unit needs macroblock n+2 complete by about 130 cycles after it finished estimating macroblock n to keep the rate of one macroblock per 320 cycles. A slower source or a stalled output only slows the pipeline. Nothing is lost.

Level stream
~~~~~~~~~~~~

Each macroblock starts with one decision beat, marked by ``lev_first``. The level beats of the coded quadrants follow in quadrant order 0 to 3, 16 beats a quadrant, so a macroblock takes 1 to 65 beats. Quadrant ``q`` covers rows ``8 * (q >> 1)`` to ``+7`` and columns ``8 * (q & 1)`` to ``+7``.

.. list-table:: Decision beat
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag from the header
   * - 13:8
     - qp as used (at most 51)
   * - 14
     - transform_size_8x8_flag
   * - 15
     - 0
   * - 19:16
     - coded-block pattern, bit ``q`` for quadrant ``q``
   * - 23:20
     - 0
   * - 31:24
     - generation of the 4x4 context snapshot that the 4x4 estimator used
   * - 39:32
     - generation of the 8x8 context snapshot that the 8x8 estimator used
   * - 63:40
     - 0

A level beat carries four 16-bit two's-complement levels at consecutive scan positions ``4w`` to ``4w+3``, the lowest in bits 15:0. With the 4x4 transform a quadrant sends its blocks ``4q`` to ``4q+3`` (the standard's luma4x4BlkIdx order), four beats a block, ``w`` = 0 to 3 each, in the frame zigzag scan of a 4x4 block. With the 8x8 transform a quadrant sends 16 beats, ``w`` = 0 to 15, in the frame zigzag scan of an 8x8 block.

A receiver drops a partial macroblock when a decision beat arrives, since the unit ends a stream early only at a core reset.

Reconstruction stream
~~~~~~~~~~~~~~~~~~~~~

Each macroblock is 32 beats in the order and bit layout of the input, with ``rec_first`` on beat 0. A quadrant whose coded-block pattern bit is set carries the reconstruction of the chosen transform size. Any other quadrant carries the prediction. A receiver drops a partial macroblock when a first beat arrives.

The level and reconstruction streams run independently. Each keeps macroblock order.

Context return
~~~~~~~~~~~~~~

The entropy coder returns context states one snapshot word a beat.

.. list-table:: ``ctx_data``
   :header-rows: 1

   * - bits
     - field
   * - 34
     - set: 0 for the 4x4 set, 1 for the 8x8 set
   * - 33:28
     - word index within the set
   * - 27:0
     - four states, state ``i`` in bits ``7i+6:7i``, each {valMPS, pStateIdx[5:0]}

The 4x4 set has 11 words (index 0 to 10) and the 8x8 set 9 words (0 to 8). The context held in each state is listed in the specification (section Context sets). A word with a larger index is accepted and dropped.

Each set has two banks in its snapshot memory. The committed bank is the one that macroblocks load. A word is written into the other bank. A write of the last word of a set (index 10 or 8) commits that bank and adds one to the set's 8-bit generation, but only if every word of the set has been written since the previous write of the last word (or since the register reset). A return must therefore send the whole set in any order that ends with the last word. A set that is not complete when its last word arrives is discarded: the committed bank and the generation stay as they were, and the next return starts afresh. Macroblocks therefore always load the last complete set, and a return cut by a core reset is either complete or discarded.

``ctx_ready`` comes from a flop, so it counts a word that may be on its way while it is high. It is low while the core is in reset and, in release 1.4.1, while the register reset holds the context port. It falls when the words in the two-entry input buffer and such a word would fill the buffer. Words wait in the buffer while an estimator reads the snapshot of their set (11 cycles for the 4x4 set, 9 for the 8x8 set) and, in release 1.4.1, while the register reset holds the port.

A load takes the committed bank and its generation with its first word and reads the whole set from that bank (release 1.4.1). A register reset during a load therefore leaves the load on the set it started with, and the decision beat reports that set's generation.

Register port
-------------

The register port runs on ``reg_clk`` and uses a four-phase handshake.

1. The host drives ``rb_addr``, ``rb_we`` and ``rb_wdata`` and raises ``rb_req``. It holds all three stable while ``rb_req`` is high.
2. The unit performs the access in the core clock domain and raises ``rb_ack``. For a read, ``rb_rdata`` is valid while ``rb_ack`` is high.
3. The host lowers ``rb_req``, and the unit then lowers ``rb_ack``.
4. The host raises ``rb_req`` again only after ``rb_ack`` is low.

An access with no wait takes 5 or 6 register clock cycles from request to acknowledge. Every address is acknowledged. An address that is not in the map reads 0 and ignores a write. So do the bits that the map does not list.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - CONTROL
     - read/write
     - bit 0 enable. New macroblocks are accepted only while it is set. A macroblock that has started is always accepted to its end.
   * - 0x004
     - STATUS
     - read
     - bit 0 core in reset, bit 1 no macroblock in flight: no beat is held in the unit, and every macroblock has sent its last level and reconstruction beat. Bits 15:8 4x4 snapshot generation, bits 23:16 8x8 snapshot generation
   * - 0x008
     - SCALE_BANK
     - read/write
     - bit 0 scale bank taken by new macroblocks
   * - 0x00C
     - ID
     - read
     - bits 31:8 0x545344, bits 3:0 the number of quantizer lanes
   * - 0x010
     - TSIZE_BIAS
     - read/write, release 1.1 and later
     - bits 15:0 two's-complement bias ``b`` added to the 8x8 cost in the transform-size choice (specification, section Decision). Bits 31:16 read 0 and ignore writes. Reset value 0. In release 1.0 the address is not in the map.
   * - 0x100 + 4i
     - FWD_STAGE[i], i = 0 to 7
     - read/write
     - bits ``32i+31:32i`` of the forward staging register
   * - 0x120 + 4i
     - INV_STAGE[i], i = 0 to 7
     - read/write
     - bits ``32i+31:32i`` of the inverse staging register
   * - 0x140
     - SCALE_COMMIT
     - write (reads 0)
     - bits 5:0 word address in the scale memory (bit 5 is the bank), bit 8 selects the table (0 forward, 1 inverse). Writes the staging register of that table into the word.
   * - 0x400 + 4w
     - SNAP4[w], w = 0 to 63
     - write (reads 0)
     - bits 27:0 write word ``w`` of the 4x4 set, as a context return would
   * - 0x500 + 4w
     - SNAP8[w], w = 0 to 63
     - write (reads 0)
     - bits 27:0 write word ``w`` of the 8x8 set, as a context return would

Scale tables. Each scale memory holds two banks of 30 words. Word ``r`` (``r`` = qp % 6) holds the 16 scales of the 4x4 transform, and word ``6 + 4r + k`` holds the scales of the 8x8 transform for scan positions ``16k`` to ``16k+15``. Scale ``i`` of a word sits in bits ``16i+15:16i`` and belongs to scan position ``i`` (4x4) or ``16k + i`` (8x8), in the frame zigzag scan. The forward memory holds the quantization multipliers and the inverse memory the dequantization scales (LevelScale4x4 and LevelScale8x8 in the standard's terms). Software loads a bank that no macroblock uses by eight staging writes and one commit a word, then writes SCALE_BANK. A commit takes one cycle in which the quantizer lanes do not read. Scale memories and snapshots are not reset, so software loads both sets of scales and both snapshot sets before it sets enable.

Transform-size bias (release 1.1 and later). A macroblock uses the value that TSIZE_BIAS holds in the cycle in which its decision is formed, so a write acknowledged before the first beat of a macroblock is accepted applies to that macroblock. A positive ``b`` leans the choice towards 4x4 and a negative one towards 8x8. A negative ``b`` never selects 8x8 for a macroblock whose header clears ``allow_8x8``. Up to three macroblocks can still be in flight after the last beat of a picture has been accepted, so a new value that must apply from a given macroblock on is written as follows:

1. Clear the enable bit in CONTROL.
2. Read STATUS until bit 1 (no macroblock in flight) is set.
3. Write TSIZE_BIAS.
4. Set the enable bit.

Meeting requests
----------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - level memory read port
     - estimator walk and output stage
     - the estimator goes first. The output stage reads in a later cycle.
   * - prediction read port
     - front end and output stage
     - the front end goes first. The output stage reads in a later cycle.
   * - snapshot memory
     - estimator load, context return, SNAPn write
     - the load goes first, then the return, then the register write. A commit that arrives during a load therefore waits until the load has ended, so a load never mixes two returns.
   * - scale memory
     - quantizer lanes and SCALE_COMMIT
     - the commit waits for a cycle in which the lanes do not read.
   * - scale bank
     - SCALE_COMMIT to a bank that a macroblock in flight holds
     - the commit waits, with ``rb_ack`` low, until no macroblock holds that bank. A macroblock holds the bank that SCALE_BANK gave when its first beat was accepted, until its front end has finished. While a commit waits for the bank that SCALE_BANK selects, no new macroblock is taken, so the wait ends once the macroblocks in flight have passed their front end. Macroblocks are then taken again. A commit to the other bank waits in the same way without stopping new macroblocks, since none can take that bank.
   * - SCALE_BANK
     - a write while macroblocks are in flight
     - those keep their bank. The next first beat takes the new one.
   * - TSIZE_BIAS (release 1.1 and later)
     - a write while macroblocks are in flight
     - each macroblock whose decision is formed after the write takes the new value, and each one decided before it the old value. Which of the macroblocks in flight fall on each side depends on their place in the pipeline and is not fixed.
   * - register access
     - core reset during an access
     - CONTROL, SCALE_BANK, TSIZE_BIAS (release 1.1 and later), staging, STATUS and ID accesses complete. SCALE_COMMIT and SNAPn writes wait until the core reset has ended and then complete. The read data of a read that completes is never cut short by a core reset.
   * - context return
     - core reset during a return
     - words still in the input buffer when the reset reaches the unit, two or three edges after ``rst_n`` falls, are lost. Words already written stay written, so a return that lost a word is discarded at its last word. Without a load in progress, whether a word is still in the buffer at that edge depends on timing.
   * - context return and snapshot load (release 1.4.1)
     - register reset during a return or a load
     - words in the input buffer wait and are written after the reset. The reset clears the record of words written, so a return that had words written before it is discarded at its last word, and the next whole return commits. A load keeps the bank and generation it took at its first word.

Resets
------

Each reset pin is synchronized into its clock by two flops. ``reg_rst_n`` is also synchronized into ``clk`` for the core half of the register handshake and for all register-written state. A reset must be held for at least 4 cycles of its clock.

.. list-table::
   :header-rows: 1

   * - state
     - core reset alone (``rst_n``)
     - register reset alone (``reg_rst_n``)
   * - macroblocks in flight, stream outputs
     - dropped. Valids low.
     - kept, and finished
   * - ``mb_ready``, ``ctx_ready``
     - low during the reset
     - the macroblock being received is taken to its end. No new macroblock until enable is set again. ``ctx_ready`` is low during the reset (release 1.4.1).
   * - context return buffer
     - words lost
     - words kept, written after the reset (release 1.4.1). A return that had words written before the reset is discarded at its last word.
   * - input framing
     - waits for a beat with ``mb_first``
     - kept
   * - CONTROL, SCALE_BANK, TSIZE_BIAS (release 1.1 and later), staging registers
     - kept
     - cleared (staging data is kept)
   * - snapshot committed banks, generations and words written toward the next commit
     - kept
     - bank 0 committed, generations 0, no words written
   * - memory contents
     - kept
     - kept
   * - register handshake
     - kept. See Meeting requests.
     - ``rb_ack`` low. An access in flight may complete or not.

While its logic is in reset a port accepts nothing: ``mb_ready`` and ``ctx_ready`` are low and ``rb_ack`` stays low. For ``ctx_ready`` in a register reset this holds from release 1.4.1 on. The synchronizers end a reset two or three clock edges after the pin is released, and the ready outputs rise one cycle later. A beat or a request presented in the first cycle after the pin is released is held by its source as usual and taken once the port is ready.
