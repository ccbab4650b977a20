Hvar-TSD specification
======================

Hvar-TSD decides the luma transform size of one inter macroblock for an H.264 High-profile encoder. It forms the residual of the original and motion-compensated luma, transforms and quantizes it with both the 4x4 and the 8x8 transform, reconstructs both results exactly, estimates the CABAC rate of both level sets, and picks the transform size and the luma coded-block pattern with the lowest Lagrangian cost. The chosen levels go to the entropy coder and the chosen reconstruction to the deblocking filter. The ports, stream formats and registers are in the Hvar-TSD interface note.

The unit is one hardened partition on ASAP7, built flat, with ten SRAM macros. The core clock is 943 ps (1.06 GHz). The throughput target is one macroblock per 320 cycles on worst-case content, which is 3.31 M macroblocks/s against the 1.94 M that one 4Kp60 pipeline needs.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - function
     - layout
   * - 1.0
     - the base design
     - the outline of section Floorplan, laid out by the flow of section Layout flow
   * - 1.1
     - 1.0 with ECO 1, which adds the TSIZE_BIAS register at 0x010 and a bias on the transform-size choice
     - the routed layout of 1.0 with the ECO's cells added and nothing moved
   * - 1.2
     - exactly that of 1.1, with the same RTL, ports, registers and clocks
     - a compact outline
   * - 1.3
     - exactly that of 1.1, with the pipeline changes of the speed grade in the RTL and ``clk`` at 800 ps (1.25 GHz)
     - the outline and pins of releases 1.0 and 1.1, with a power grid of its own below M8
   * - 1.4
     - exactly that of 1.1, with the pipeline changes of release 1.3, memory and register clock gates, and ``clk`` at 800 ps
     - the outline, pins and power grid of release 1.3
   * - 1.4.1
     - that of 1.4, with the context port mended against the register reset (section Unit boundaries)
     - release 1.4's outline, pins, power grid and settings, laid out again

The RTL, reference model and testbench of releases 1.1 to 1.4.1 are the committed sources with the ECO's patches (``eco/``) applied. The RTL of release 1.3 has the speed grade's patches (``grade/``) applied on top of that, and the RTL of release 1.4 has the power patches (``lowpower/`` 1 to 6) on top of release 1.3's. Release 1.4.1 adds patch 7 of ``lowpower/`` to the RTL and patch 8 to the testbench. A part of this specification that names no release holds for all six. A part marked "release 1.1 and later" holds for 1.1 to 1.4.1, and 1.0 does not have it. A part marked "release 1.3" holds for releases 1.3 to 1.4.1, a part marked "release 1.4" for 1.4 and 1.4.1, and a part marked "release 1.4.1" for that release only. Where a marked part gives another figure for the same thing, such as the core period, a pipeline depth or a slot length, it replaces the unmarked text for its releases.

Arithmetic
----------

This section defines every output bit. The reference model (``model/``) follows it, and the testbench checks the RTL against the model. All values are integers. ``>>`` on a signed value is an arithmetic shift (floor), and no intermediate value wraps.

Positions and scans
~~~~~~~~~~~~~~~~~~~

A macroblock is 16 x 16 samples, ``x`` the column and ``y`` the row. Quadrant ``q = 2 * (y >> 3) + (x >> 3)``. The 4x4 block index is the standard's luma4x4BlkIdx, ``4q + 2 * ((y >> 2) & 1) + ((x >> 2) & 1)``, so blocks ``4q`` to ``4q+3`` lie in quadrant ``q``.

Coefficients are ordered by the frame zigzag scans of the standard (ITU-T H.264, clauses 8.5.6 and 8.5.7, tables 8-13 and 8-14). As raster index ``4v + u`` or ``8v + u`` (``u`` column, ``v`` row):

- 4x4: 0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15
- 8x8: 0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5, 12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28, 35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51, 58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63

Residual and forward transforms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The residual is ``e = orig - pred`` (9-bit signed). Both forward transforms are applied to each row first and then to each column of the result, with no rounding between the passes.

The 4x4 forward transform of ``p0..p3`` is the standard's core transform::

    a0 = p0 + p3    a1 = p1 + p2    a2 = p1 - p2    a3 = p0 - p3
    c0 = a0 + a1    c1 = 2*a3 + a2  c2 = a0 - a1    c3 = a3 - 2*a2

The 8x8 forward transform of ``p0..p7`` is the integer transform that the standard's inverse in clause 8.5.13 undoes, in the form of the reference encoder::

    a0 = p0 + p7    a1 = p1 + p6    a2 = p2 + p5    a3 = p3 + p4
    a4 = p0 - p7    a5 = p1 - p6    a6 = p2 - p5    a7 = p3 - p4
    b0 = a0 + a3    b1 = a1 + a2    b2 = a0 - a3    b3 = a1 - a2
    b4 = a5 + a6 + ((a4 >> 1) + a4)
    b5 = a4 - a7 - ((a6 >> 1) + a6)
    b6 = a4 + a7 - ((a5 >> 1) + a5)
    b7 = a5 - a6 + ((a7 >> 1) + a7)
    c0 = b0 + b1         c4 = b0 - b1
    c2 = b2 + (b3 >> 1)  c6 = (b2 >> 1) - b3
    c1 = b4 + (b7 >> 2)  c7 = (b4 >> 2) - b7
    c3 = b5 + (b6 >> 2)  c5 = b6 - (b5 >> 2)

Every coefficient of either transform fits in 16 bits signed.

Quantization
~~~~~~~~~~~~

For a coefficient ``c`` at scan position ``i`` with quantization multiplier ``m`` (16 bits unsigned, from the forward scale memory, word and slot as in the interface note)::

    qbits = 15 + qp / 6          (4x4)        16 + qp / 6     (8x8)
    f     = (1 << qbits) / 6     (integer division, the inter rounding offset)
    level = sign(c) * min((|c| * m + f) >> qbits, 32767)

Dequantization
~~~~~~~~~~~~~~

For a level ``l`` with dequantization scale ``s`` (16 bits unsigned, from the inverse scale memory)::

    4x4:  qp >= 24:  w = (l * s) << (qp / 6 - 4)
          qp <  24:  w = (l * s + (1 << (3 - qp / 6))) >> (4 - qp / 6)
    8x8:  qp >= 36:  w = (l * s) << (qp / 6 - 6)
          qp <  36:  w = (l * s + (1 << (5 - qp / 6))) >> (6 - qp / 6)
    w = min(max(w, -32768), 32767)

This is the scaling of the standard (clauses 8.5.12.1 and 8.5.13.1), with the result clipped to 16 bits.

Inverse transforms and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse transforms are those of the standard (clauses 8.5.12.2 and 8.5.13.2), rows first, then columns, at full precision. For the 4x4 transform of ``d0..d3``::

    e = d0 + d2    f = d0 - d2    g = (d1 >> 1) - d3    h = d1 + (d3 >> 1)
    r0 = e + h     r1 = f + g     r2 = f - g            r3 = e - h

For the 8x8 transform of ``d0..d7``::

    a0 = d0 + d4            a4 = d0 - d4
    a2 = (d2 >> 1) - d6     a6 = d2 + (d6 >> 1)
    b0 = a0 + a6    b2 = a4 + a2    b4 = a4 - a2    b6 = a0 - a6
    a1 = -d3 + d5 - d7 - (d7 >> 1)
    a3 = d1 + d7 - d3 - (d3 >> 1)
    a5 = -d1 + d7 + d5 + (d5 >> 1)
    a7 = d3 + d5 + d1 + (d1 >> 1)
    b1 = a1 + (a7 >> 2)    b7 = a7 - (a1 >> 2)
    b3 = a3 + (a5 >> 2)    b5 = (a3 >> 2) - a5
    r0 = b0 + b7    r1 = b2 + b5    r2 = b4 + b3    r3 = b6 + b1
    r4 = b6 - b1    r5 = b4 - b3    r6 = b2 - b5    r7 = b0 - b7

With 16-bit inputs a row pass grows a 4x4 value by at most 3.5 times and an 8x8 value by at most 7.375 times, so the 4x4 result fits in 21 bits and the 8x8 result in 23 bits, signed. The reconstructed sample is ``clip(0, 255, pred + ((r + 32) >> 6))``.

Distortion
~~~~~~~~~~

Distortions are sums of squared differences over one quadrant (64 samples, at most 22 bits):

- ``D0[q]``: original against prediction (the cost of coding nothing)
- ``D4[q]``, ``D8[q]``: original against the 4x4 and the 8x8 reconstruction

Rate estimation
---------------

Each transform size has its own estimator. It walks the coefficients of its level memory one per cycle and sums the estimated CABAC bits of each quadrant in units of 1/16 bit. Bins of a regular context are costed from the context's current state and then advance it. Bypass bins cost 16.

Bit table
~~~~~~~~~

A bin equal to the state's valMPS costs ``MPS[pStateIdx]``, any other ``LPS[pStateIdx]``. The table is ``round(-16 * log2(p))`` with ``pLPS = 0.5 * (0.01875 / 0.5) ^ (pStateIdx / 63)``::

    LPS: 16 17 18 20 21 22 23 24 26 27 28 29 30 32 33 34 35 36 38 39 40 41 42 44 45 46 47 48 50 51 52 53
         54 56 57 58 59 61 62 63 64 65 67 68 69 70 71 73 74 75 76 77 79 80 81 82 83 85 86 87 88 89 91 92
    MPS: 16 15 14 13 12 11 11 10  9  9  8  8  7  7  6  6  6  5  5  5  4  4  4  4  4  3  3  3  3  3  3  2
          2  2  2  2  2  2  2  2  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  0  0  0

State transition
~~~~~~~~~~~~~~~~

After a bin ``b`` on a context with state ``(pStateIdx, valMPS)``: if ``b == valMPS``, ``pStateIdx = transIdxMPS[pStateIdx]``. Otherwise, if ``pStateIdx == 0``, ``valMPS = 1 - valMPS``, and then ``pStateIdx = transIdxLPS[pStateIdx]``. The tables are those of the standard (clause 9.3.3.2.1.1, table 9-45): ``transIdxMPS[s] = min(s + 1, 62)`` for ``s < 63`` and 63 for 63, and::

    transIdxLPS: 0 0 1 2 2 4 4 5 6 7 8 9 9 11 11 12 13 13 15 15 16 16 18 18 19 19 21 21 22 22 23 24
                 24 25 26 26 27 27 28 29 29 30 30 30 31 32 32 33 33 33 34 34 35 35 35 36 36 36 37 37 37 38 38 63

A context used by consecutive coefficients is read in each cycle with the update of the previous cycle already applied.

Context sets
~~~~~~~~~~~~

Each size has its own set of working contexts, loaded from its snapshot at the start of a macroblock. Context ``n`` of a set is state ``n & 3`` of snapshot word ``n >> 2``.

.. list-table::
   :header-rows: 1

   * - set
     - contexts
     - use
   * - 4x4 (11 words)
     - 0 to 3
     - coded_block_flag, index ``condTermA + 2 * condTermB``
   * -
     - 4 to 18
     - significant_coeff_flag at scan position 0 to 14
   * -
     - 19 to 33
     - last_significant_coeff_flag at scan position 0 to 14
   * -
     - 34 to 43
     - coeff_abs_level_minus1, ctxIdxInc 0 to 9
   * - 8x8 (9 words)
     - 0 to 14
     - significant_coeff_flag, ctxIdxInc of table 9-43 (frame)
   * -
     - 15 to 23
     - last_significant_coeff_flag, ctxIdxInc of table 9-43
   * -
     - 24 to 33
     - coeff_abs_level_minus1, ctxIdxInc 0 to 9
   * -
     - 34, 35
     - unused

The 8x8 significance and last increments by scan position 0 to 62 (ITU-T H.264, clause 9.3.3.1.3, table 9-43, frame coded blocks) are::

    sig:  0 1 2 3 4 5 5 4 4 3 3 4 4 4 5 5 4 4 4 4 3 3 6 7 7 7 8 9 10 9 8 7
          7 6 11 12 13 11 6 7 8 9 14 10 9 8 6 11 12 13 11 6 9 14 10 9 11 12 13 11 14 10 12
    last: 0 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2
          3 3 3 3 3 3 3 3 4 4 4 4 4 4 4 4 5 5 5 5 6 6 6 6 7 7 7 7 8 8 8 8

Block walk
~~~~~~~~~~

A block of ``N`` coefficients (16 or 64) is walked in reverse scan order, from position ``N-1`` down to 0, one position a cycle, whatever its content. Let ``L`` be the highest scan position with a non-zero level. Positions above ``L`` cost nothing. At a position ``i <= L``, with level ``l``:

1. Significance and last. If ``i < N-1``: a significance bin ``(l != 0)`` on the significance context of ``i``. If ``l != 0`` and ``i < N-1``, a last bin ``(i == L)`` on the last context of ``i``.
2. Level, if ``l != 0``. With ``a = |l|`` and the counters ``gt1`` and ``eq1`` of the block (0 at its start):

   - the prefix value is ``min(a - 1, 14)``. Its first bin, ``(a > 1)``, is costed on abs context ``(gt1 != 0) ? 0 : min(4, 1 + eq1)``. Its other bins, ``min(a - 1, 14) - 1`` ones and a closing zero if ``a - 1 < 14``, are all costed on abs context ``5 + min(4, gt1)`` at that context's state before this coefficient.
   - The first-bin context is then updated once with bin ``(a > 1)``. If ``a > 1``, the other context is updated once with the value of its first bin, ``(a > 2)``.
   - If ``a - 1 >= 14``, the suffix ``a - 15`` costs ``16 * (2 * floor(log2(a - 14)) + 1)`` (Exp-Golomb of order 0, bypass).
   - The sign costs 16.
   - Then ``gt1 += (a > 1)`` and ``eq1 += (a == 1)``.

Within a coefficient, the significance bin is costed and applied before the last bin, and both before the level bins. The prefix is costed at the current state with one update for each context it uses, as the rate model of the reference software does.

A 4x4 block that has a non-zero level is coded. After its walk, the 4x4 estimator costs its coded_block_flag bin (1 if coded) on context ``condTermA + 2 * condTermB``. ``condTermA`` is 1 if the block to the left lies in the macroblock and is coded, and ``condTermB`` likewise for the block above. Blocks outside the macroblock count as not coded. The walk visits blocks in luma4x4BlkIdx order, so both neighbours within the macroblock are known. The 8x8 estimator has no coded-block flag.

``R4[q]`` is the sum over blocks ``4q`` to ``4q+3``, and ``R8[q]`` the cost of 8x8 block ``q``. A quadrant with all levels zero has ``R = 0`` in the 8x8 case, and only its four flag bins in the 4x4 case. Rates are 18 bits unsigned.

Decision
~~~~~~~~

With ``lambda`` from the header (four fraction bits), for each size ``s`` and quadrant ``q``::

    Jc      = Ds[q] + ((lambda * Rs[q]) >> 8)
    cbp_s[q] = nz_s[q] and Jc < D0[q]          (nz: the quadrant has a non-zero level)
    J_s     = sum over q of (cbp_s[q] ? Jc : D0[q])

The 8x8 transform is chosen if ``allow_8x8`` is set and ``J8 + b < J4``, where ``b`` is the transform-size bias, the two's-complement value in TSIZE_BIAS bits 15:0 (release 1.1 and later). A tie keeps the 4x4 transform. The sum and the comparison are formed at 31 bits with ``b`` sign-extended, so they never wrap. The bias moves only the size choice, and each ``cbp_s[q]`` and ``J_s`` is formed as above without it. Release 1.0 has no bias and chooses by ``J8 < J4``, which is the same rule with ``b`` = 0, the reset value of TSIZE_BIAS.

The coded-block pattern is that of the chosen size. transform_size_8x8_flag is 1 only if the 8x8 transform is chosen and its pattern is not zero.

Pipeline
--------

The unit is a macroblock pipeline. Every buffer memory has two halves, and macroblock ``n`` uses half ``n % 2`` of each. Stages:

- Input stage. Writes one beat a cycle into the original and prediction memories and accumulates ``D0``.
- Front end. Reads original and prediction quadrant by quadrant, forms the residual and runs both forward transforms. The quantizer lanes quantize and dequantize both sizes and write the level memories. The inverse transforms add the prediction back, clip, write the reconstruction memories and accumulate ``D4`` and ``D8``.
- Rate estimators. Each walks its size's level memory, a block at a time, once the block has been written.
- Decision and output. Forms the costs, picks size and pattern, and streams the levels and the reconstruction.

The front end starts macroblock n+2 when its input is complete, the front end has finished n+1, and the output stage has released the level and reconstruction halves of n. It does not wait for the estimators. The estimators start n+2 when both have finished n+1 and the front end has started n+2, and they wait for each block until the front end has written it. The input of n+2 starts when the output stage has finished reading the prediction of n. Per-macroblock headers, sums, rates and bank selections are kept for every macroblock in flight, so no two stages share a register.

Slot budget
~~~~~~~~~~~

The 4x4 estimator sets the rate. Its slot is 11 snapshot words loaded (12 cycles with the read latency), 256 walk cycles and at most one extra cycle a block for the coded-block flag, so at most 284 cycles. The 8x8 estimator needs at most 12 + 256 + 4. The decision takes a few cycles after both finish, so the workload's steady state is below 300 cycles a macroblock.

The lanes process groups of 16 coefficients that share one scale word: a 4x4 block, or a quarter of an 8x8 block in scan order. Groups alternate between the sizes. With ``QUANT_LANES`` lanes a group takes ``16 / QUANT_LANES`` cycles, so a macroblock takes 256 lane cycles at 2 lanes, 128 at 4 and 64 at 8. ``QUANT_LANES`` must be 2, 4 or 8 so that a group fills whole cycles and whole four-level memory words.

With 2 lanes and ready outputs the output stage of n releases its halves about 80 cycles into the slot of n+1, and the front end of n+2 then needs about 256 + 30 cycles, so it writes its last 8x8 block about 45 cycles into the slot of n+2. The 8x8 estimator needs that block at cycle 12 + 192 = 204 of that slot, so the lanes never hold up the walk.

Release 1.3 pipeline and slot budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection holds for releases 1.3 to 1.4.1. The speed grade shortens four paths for the 800 ps clock, and each change keeps the results of release 1.1.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - cycles added
   * - quantizer lanes (``tsd_quant_lane``)
     - The quantizer and the dequantizer each form four partial products, one for each four bits of the scale, and add them with the rounding offset in the following stage.
     - none
   * - input stage, ``D0`` (``tsd_input``)
     - The differences are taken from the registered memory write data instead of the skid buffer select. Each square is formed in nibble parts, which a new pair-sum stage adds ahead of the beat sum.
     - two, to the input's complete
   * - decision (``tsd_decide``)
     - ``lambda`` is copied one cycle after its select and is used from the partial products on, two cycles after start.
     - none
   * - reconstruction (``tsd_recon``)
     - The sum of the eight squares of a row gets a stage of its own ahead of the quadrant accumulators.
     - one, to the front end's done

The two input cycles do not reach the front end. In the workload the input of a macroblock is complete 158 cycles before its front end starts at 2 lanes, and 45 or 46 cycles before at 8 lanes.

The slot figures below were measured in the workload run of the testbench (``+test=workload +case=workload``) on the grade's RTL, and on release 1.1's RTL for comparison. Every macroblock after the first takes exactly these counts. The first starts its estimators together with the front end and waits for its first blocks, which lengthens its estimator slots.

.. list-table:: Workload cycles
   :header-rows: 1

   * - count
     - release 1.1, 2 lanes
     - release 1.3, 2 lanes
     - release 1.3, 8 lanes
   * - input, start to complete
     - 34
     - 36
     - 36
   * - front end, start to done
     - 301
     - 302
     - 165
   * - 4x4 estimator, start to done
     - 272
     - 272
     - 272
   * - 8x8 estimator, start to done
     - 301
     - 302
     - 270
   * - decision, start to done
     - 14
     - 14
     - 14
   * - cycles a macroblock
     - 303
     - 304
     - 274
   * - margin under 320
     - 17
     - 16
     - 46

These counts do not depend on the content of the macroblocks.

At 2 lanes the front end sets the rate, with 302 cycles and two more before its next start. The estimators start 44 cycles after the front end, and the 8x8 estimator waits until cycle 39 of its slot for the first 8x8 block. From then on it walks at the lanes' pace of one 8x8 block every 64 cycles and reaches the last block at cycle 231, the cycle in which that block is written. The lanes therefore hold up the 8x8 walk by 32 cycles (31 in release 1.1), which makes its slot as long as the front end's.

At 8 lanes the front end writes the last 8x8 block 7 or 8 cycles into the estimators' slot, and the 8x8 estimator needs it at cycle 7 + 192 = 199. The lanes never hold up the walk, and the 4x4 estimator sets the rate at 272 cycles and two more.

Memories
--------

All ten memories are the kit's fake SRAMs, behind ``tsd_ram_1r1w`` (fakeregfile, one read and one write port, write mask) and ``tsd_ram_sp`` (fakeram7, single port). Read data appears at the clock edge after the read. SRAM contents are not reset. Their timing views are typical only, so timing derates them by 10%, and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - address map
   * - ``u_orig_ram``, ``u_pred_ram``
     - fakeregfile_64x64
     - ``32h + k``: beat ``k`` of the macroblock in half ``h``, in the input's bit layout
   * - ``u_level4_ram``
     - fakeregfile_128x64
     - ``64h + 4b + w``: levels at scan positions ``4w`` to ``4w+3`` of 4x4 block ``b``, in the level beat layout
   * - ``u_level8_ram``
     - fakeregfile_128x64
     - ``64h + 16q + w``: levels at scan positions ``4w`` to ``4w+3`` of 8x8 block ``q``
   * - ``u_recon4_ram``, ``u_recon8_ram``
     - fakeregfile_64x64
     - ``32h + k``: reconstruction beat ``k``, in the input's bit layout
   * - ``u_snap4_ram``, ``u_snap8_ram``
     - fakeram7_64x28
     - ``32b + w``: snapshot word ``w`` of bank ``b``
   * - ``u_scale_fwd_ram``, ``u_scale_inv_ram``
     - fakeram7_64x256
     - ``32b + r`` and ``32b + 6 + 4r + k``: see the interface note, section Register port

A write of part of a word uses the write mask. At 2 lanes a step of the lanes gives two levels of each size, half a level word, and releases 1.0 to 1.3 write each half with the mask, two writes a word. In release 1.4 the levels of an even step are held one step and written together with those of the odd step, one whole-word write a word in the cycle of the second half-word write of release 1.3. A word is therefore complete in its memory in the same cycle as before, and every level and reconstruction write mask of release 1.4 is all ones. No memory is read and written at the same address in one cycle.

Units
-----

Every unit is one module in ``rtl/``. Clock-gated units get their gated clock from the top. In release 1.4 gates also stand inside the memory wrappers and some units (section Release 1.4 memory clock gates).

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``tsd``
     - top. Port flops and skid buffers, reset synchronizers, clock gates, memories, read-port arbitration
   * - ``tsd_sched``
     - macroblock records in flight, stage start conditions, half and bank bookkeeping
   * - ``tsd_input``
     - beat capture, framing, original and prediction writes, ``D0``
   * - ``tsd_frontend``
     - front-end sequencing. Holds the two forward transforms, the lanes, the two inverse transforms and the reconstruction
   * - ``tsd_fwd4``, ``tsd_fwd8``
     - forward transforms with transpose buffers
   * - ``tsd_quant_lane``
     - quantizer and dequantizer of one coefficient a cycle, ``QUANT_LANES`` copies
   * - ``tsd_inv4``, ``tsd_inv8``
     - inverse transforms with transpose buffers
   * - ``tsd_recon``
     - prediction add, clip, reconstruction writes, ``D4`` and ``D8``
   * - ``tsd_rate4``, ``tsd_rate8``
     - rate estimators
   * - ``tsd_ctx_port``
     - context return buffer, snapshot writes, snapshot loads, generations
   * - ``tsd_decide``
     - Lagrangian costs, size and pattern choice
   * - ``tsd_output``
     - level and reconstruction streams
   * - ``tsd_regs``
     - register port, handshake crossing, configuration, staging registers, commits
   * - ``tsd_ram_1r1w``, ``tsd_ram_sp``
     - memory wrappers
   * - ``tsd_clock_gate``
     - ICG wrapper
   * - ``tsd_sync``, ``tsd_reset_sync``
     - two-flop synchronizers for levels and for resets

Unit boundaries
~~~~~~~~~~~~~~~

Signals between units are in the ``clk`` domain and active high. A start is a one-cycle pulse that is given only while the unit is not busy. A done is a one-cycle pulse, and the results that it qualifies stay stable until the next start.

``tsd_frontend``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``start``, ``half``, ``qp``, ``scale_bank``
     - in
     - 1, 1, 6, 1
     - process the macroblock in ``half``
   * - ``busy``, ``done``
     - out
     - 1, 1
     - busy from start to done. Done after the last level and reconstruction write
   * - ``blocks4_written``, ``blocks8_written``
     - out
     - 5, 3
     - 4x4 blocks (in luma4x4BlkIdx order) and 8x8 blocks whose levels are all written, for the current macroblock. Reset to 0 at start and held after done
   * - ``dist4``, ``dist8``
     - out
     - 4 x 22 each
     - ``D4[q]`` and ``D8[q]``, valid at done
   * - ``orig_ren``, ``orig_raddr``, ``orig_rdata``
     - out, out, in
     - 1, 6, 64
     - original read port (the front end is its only reader)
   * - ``pred_ren``, ``pred_raddr``, ``pred_rdata``
     - out, out, in
     - 1, 6, 64
     - prediction read port. The front end always wins it
   * - ``scale_ren``, ``scale_raddr``, ``scale_fwd_rdata``, ``scale_inv_rdata``
     - out, out, in, in
     - 1, 6, 256, 256
     - both scale memories read together at one address
   * - ``level4_wen``, ``level4_waddr``, ``level4_wdata``, ``level4_wmask``
     - out
     - 1, 7, 64, 64
     - 4x4 level memory write port. ``level8_*`` likewise. The mask selects half a word at 2 lanes and is all ones at 4 and 8 lanes, and all ones at every lane count in release 1.4
   * - ``recon4_wen``, ``recon4_waddr``, ``recon4_wdata``, ``recon4_wmask``
     - out
     - 1, 6, 64, 64
     - 4x4 reconstruction write port. ``recon8_*`` likewise

``tsd_rate4`` and ``tsd_rate8``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``start``, ``half``
     - in
     - 1, 1
     - estimate the macroblock in ``half``
   * - ``busy``, ``done``
     - out
     - 1, 1
     -
   * - ``blocks_written``
     - in
     - 5 or 3
     - blocks of this macroblock that the front end has written. A block is walked only when its index is below this count
   * - ``level_ren``, ``level_raddr``, ``level_rdata``
     - out, out, in
     - 1, 7, 64
     - level memory read port, which the estimator always wins
   * - ``load_req``, ``load_word``, ``load_valid``, ``load_data``, ``load_done``, ``load_gen``
     - out, in, in, in, in, in
     - 1, 4, 1, 28, 1, 8
     - snapshot load from ``tsd_ctx_port``. The estimator raises ``load_req`` and holds it. Words come with ``load_valid`` in any order, and ``load_done`` ends the load with the bank's generation
   * - ``rate``
     - out
     - 4 x 18
     - ``R[q]``, valid at done
   * - ``nonzero``
     - out
     - 4
     - ``nz[q]``, valid at done
   * - ``gen``
     - out
     - 8
     - generation of the snapshot used, valid at done

``tsd_ctx_port`` holds the ``ctx_`` port flops and the two-entry return buffer, owns both snapshot memories, and serves loads, returns and register writes in that order of priority. Each set also keeps a mask of the words written into the uncommitted bank since the last write of its last word. The last word commits only with a full mask, and clears the mask in either case. Bank pointers, generations and masks are reset by the register reset synchronized into ``clk``, so a core reset keeps them. In release 1.4.1 a load takes its bank and generation with its first word and keeps them to its last, ``ctx_ready`` is low while that reset is high, and return words wait in the buffer until it ends, because the reset moves the bank pointer and clears the masks that would count them. Toward ``tsd_regs`` it has ``snap_req``, ``snap_set``, ``snap_word`` (6), ``snap_data`` (28) and ``snap_ack`` (a pulse when written), and it gives ``gen4`` and ``gen8`` for STATUS.

The top counts the beats of the macroblock that started last as they are accepted at the port. ``mb_ready`` opens for new macroblocks only while the enable bit is set and ``tsd_regs`` does not hold a SCALE_COMMIT for the bank that SCALE_BANK selects (``stop_new``). Otherwise it opens only while that count, plus one for a beat that may be on its way, is below 32. A started macroblock therefore completes its input and releases its scale bank, and a waiting commit cannot be held off for good by new macroblocks.

Clocks and resets
-----------------

``clk`` drives everything but the register port front end. ``reg_clk`` drives only the register capture, the handshake and the read data return, in ``tsd_regs``. All configuration lives in the core domain. The register request crosses by a four-phase handshake through two-flop synchronizers, and address, write data and read data are held stable while they cross.

There are three synchronized resets, each made by ``tsd_reset_sync`` (two flops, asynchronous assertion is not used, every flop has a synchronous reset because no scan flop of the kit has an asynchronous one):

.. list-table::
   :header-rows: 1

   * - reset
     - from
     - into
     - resets
   * - core
     - ``rst_n``
     - ``clk``
     - the datapath, the stages, the port flops of the streams
   * - register
     - ``reg_rst_n``
     - ``reg_clk``
     - the register front end
   * - configuration
     - ``reg_rst_n``
     - ``clk``
     - the core half of the handshake, CONTROL, SCALE_BANK, TSIZE_BIAS (release 1.1 and later), staging control, snapshot banks, generations and write masks

In test mode each synchronized reset is replaced by its pin, so that resets are controlled from the pins.

Clock gating
~~~~~~~~~~~~

The front end, both estimators, the decision and the output stage each run on a clock from their own ``tsd_clock_gate``. A gate's enable is ``start | busy`` of its unit, ORed with the domain's synchronized reset and with ``test_mode``, so that a synchronous reset reaches every flop and test mode opens every gate. The gate's test enable is ``scan_en``. Synthesis may add gates for wide register banks such as the transpose buffers. Release 1.4 adds explicit gates on 21 register banks inside the units, given in section Release 1.4 register clock gates.

Release 1.4 memory clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection holds for releases 1.4 and 1.4.1. Every memory clock pin has a clock gate of its own inside the memory wrapper, so that a memory is clocked only in cycles in which it may be read or written. The macros' enable pins keep the enables of release 1.3, so a macro whose clock runs behaves as in release 1.3, and the results and cycle counts are those of release 1.3. The level memories' write enables at 2 lanes are the exception, with one write a word in place of two, and each word is complete in the same cycle as in release 1.3 (section Memories).

.. list-table::
   :header-rows: 1

   * - wrapper
     - gate (``tsd_clock_gate``)
     - clock pin
   * - ``tsd_ram_1r1w``
     - ``u_read_gate``
     - ``rclk``
   * -
     - ``u_write_gate``
     - ``wclk``
   * - ``tsd_ram_sp``
     - ``u_gate``
     - ``clk``

The cell of each gate is ``u_icg`` below it, so the read gate of the original memory is ``u_orig_ram.u_read_gate.u_icg``. A gate enable is the OR of the terms in its row below. Each term is a signal of the top or of a unit below it, named as it stands in the RTL, and is built from flops. A gate enable is high in every cycle in which its macro's enable can be high, and in a few more only where a term is wider than the request it covers. For the register files the terms are the same requests that drive the macro enable, so those gates are exact. The snapshot and scale memories serve one of several requests, chosen late in the cycle by a priority between loads, returns and register writes, or by a commit that gives way to the lanes' read. Their gates take the requests themselves. A registered copy of the served request must never drive a gate, because it is low in the cycle in which a request is first served, and the write would be lost while the register port acknowledges it.

.. list-table:: Memory clock gates
   :header-rows: 1

   * - memory
     - pin
     - macro enable
     - superset terms
   * - ``u_orig_ram``
     - ``rclk``
     - ``orig_ren``
     - ``u_frontend.forward_req``, ``u_frontend.recon_req``
   * - ``u_orig_ram``
     - ``wclk``
     - ``input_write_enable``
     - ``u_input.write_enable``
   * - ``u_pred_ram``
     - ``rclk``
     - ``pred_ren``
     - ``u_frontend.forward_req``, ``u_frontend.recon_req``, ``u_output.pred_ren``
   * - ``u_pred_ram``
     - ``wclk``
     - ``input_write_enable``
     - ``u_input.write_enable``
   * - ``u_level4_ram``
     - ``rclk``
     - ``level4_ren``
     - ``u_rate4.level_ren``, ``u_output.level4_ren``
   * - ``u_level4_ram``
     - ``wclk``
     - ``level4_wen``
     - ``u_frontend.level4_wen``
   * - ``u_level8_ram``
     - ``rclk``
     - ``level8_ren``
     - ``u_rate8.level_ren``, ``u_output.level8_ren``
   * - ``u_level8_ram``
     - ``wclk``
     - ``level8_wen``
     - ``u_frontend.level8_wen``
   * - ``u_recon4_ram``
     - ``rclk``
     - ``recon4_ren``
     - ``u_output.recon4_ren``
   * - ``u_recon4_ram``
     - ``wclk``
     - ``recon4_wen``
     - ``u_frontend.recon4_wen``
   * - ``u_recon8_ram``
     - ``rclk``
     - ``recon8_ren``
     - ``u_output.recon8_ren``
   * - ``u_recon8_ram``
     - ``wclk``
     - ``recon8_wen``
     - ``u_frontend.recon8_wen``
   * - ``u_snap4_ram``
     - ``clk``
     - ``snap4_enable``
     - ``u_ctx_port.load4_req``, ``u_ctx_port.return4_valid``, ``u_ctx_port.snap_req``
   * - ``u_snap8_ram``
     - ``clk``
     - ``snap8_enable``
     - ``u_ctx_port.load8_req``, ``u_ctx_port.return8_valid``, ``u_ctx_port.snap_req``
   * - ``u_scale_fwd_ram``
     - ``clk``
     - ``scale_ren || fwd_commit``
     - ``u_frontend.launch``, ``fwd_commit_request``
   * - ``u_scale_inv_ram``
     - ``clk``
     - ``scale_ren || inv_commit``
     - ``u_frontend.launch``, ``inv_commit_request``

.. list-table::
   :header-rows: 1

   * - signal
     - high when
   * - ``u_frontend.forward_req``
     - the front end reads a row for the forward transforms
   * - ``u_frontend.recon_req``
     - an inverse transform offers a row to the reconstruction, whether or not it wins the port
   * - ``u_output.pred_ren``, ``recon4_ren``, ``recon8_ren``
     - the output stage requests a reconstruction beat, only while the ``rec_`` skid buffer has room for it
   * - ``u_output.level4_ren``, ``level8_ren``
     - the output stage requests a level word, only while the ``lev_`` skid buffer has room for it
   * - ``u_rate4.level_ren``, ``u_rate8.level_ren``
     - the estimator steps onto a new level word
   * - ``u_input.write_enable``, ``u_frontend.level4_wen``, ``level8_wen``, ``recon4_wen``, ``recon8_wen``
     - the flop that drives the macro's write enable is set
   * - ``u_ctx_port.load4_req``, ``load8_req``
     - the estimator's load is open, from the cycle after its start to the cycle after its last snapshot word is read
   * - ``u_ctx_port.return4_valid``, ``return8_valid``
     - a return word of that set is in the capture flops, taken with ``ctx_ready`` high, or at the head of the return buffer
   * - ``u_ctx_port.snap_req``
     - a register write into either snapshot set is pending, from the start of the access to its acknowledge
   * - ``u_frontend.launch``
     - the front end launches a group and reads its scale words
   * - ``fwd_commit_request``, ``inv_commit_request``
     - a SCALE_COMMIT to that memory is pending in ``tsd_regs``, no macroblock holds its bank, and the core is not in reset

The flop-built terms cover these cases, each taken alone.

.. list-table::
   :header-rows: 1

   * - case
     - what happens
     - the gate
   * - register write into a snapshot memory
     - ``tsd_regs`` holds the request until ``snap_ack``. The port writes the word in the first cycle in which it serves no load and no return of that set, which no single flop predicts.
     - ``snap_req`` is high in every cycle up to and including the write, so both snapshot gates are open.
   * - register write into a scale memory
     - The commit waits while a macroblock holds its bank. The request rises in the cycle in which the bank is released, and the commit is granted at once unless the front end launches a group in that cycle.
     - The commit request itself opens the gate, so the gate is open in the first grantable cycle. ``tsd_regs`` acknowledges the commit on its grant.
   * - return word that finds the buffer empty
     - The word taken with ``ctx_ready`` high is written from the capture flops in the next cycle, unless its set is loading, in which case it enters the buffer.
     - ``return4_valid`` or ``return8_valid`` is high from the capture flops in that cycle, and from the buffer's head while the word waits, when the load keeps the gate open as well.
   * - first cycle after a core reset
     - The port flops, the return buffer, the loads and the units restart, so no read and no return is pending. A register write or a commit that was pending stays in flops of the configuration reset, which the core reset leaves alone, and can be served in this cycle, because the port's priority and the commit request are qualified by the core reset itself.
     - ``snap_req`` and the commit requests are high in this cycle. They come from flops that the core reset does not clear, so the gates are open for the first served write.
   * - first cycle after a register reset
     - The configuration reset clears the pending register write or commit, the write masks, bank pointers and generations. Loads go on, and an access in flight may complete or not, as the interface note says. In release 1.4 returns go on too. In release 1.4.1 a load keeps the bank it took at its first word, and return words wait in the buffer until the reset ends.
     - Only loads and returns open the snapshot gates and only launches the scale gates, until the next access. No gate depends on the ``reg_clk`` side of the register port.
   * - back-pressure on ``lev_`` or ``rec_``
     - The output stage requests a read only while its skid buffer can take the beat, so no read is requested while the port holds it back. The front end and the estimators stop later, at their start conditions.
     - The read gates of the level, reconstruction and prediction memories stay closed, and each macro keeps its last read data at its outputs, as with the enable low in release 1.3.
   * - back-pressure on ``mb_ready`` or ``ctx_ready``
     - With ``mb_ready`` low no beat is accepted and the input stage writes nothing. With ``ctx_ready`` low no word is taken, and the two buffered words are written as their sets allow.
     - The write gates of ``u_orig_ram`` and ``u_pred_ram`` stay closed, and the snapshot gates open only for the buffered words.

A gate samples its enable at its own clock pin. The gated branch behind it, to the macro's clock pin, is balanced with the leaf registers, so the gate's pin sees the clock about 75 ps before the leaves, and the gate adds its setup of 45 to 50 ps. An enable launched at a leaf register must therefore reach the gate 800 - 28 - 75 - 50 = 647 ps after its clock edge, where a release 1.3 macro enable had 800 - 28 - 50 = 722 ps at a macro clock pin balanced with the leaves. Each gate enable thus has about 70 ps less than its macro enable had. The layout places each gate beside its macro's clock pins. The write enables are single flops, the read enables are the macro enables themselves, and the snapshot and scale enables are at least one gate shallower than their macro enables.

.. list-table:: Gate enable budgets at 800 ps, SS
   :header-rows: 1

   * - clock pins
     - enable
     - macro enable slack, release 1.3 routed
     - left for the gate enable
   * - ``wclk`` of all six register files
     - one flop
     - 412 to 512 ps
     - 340 ps or more
   * - ``rclk`` of ``u_orig_ram``, ``u_pred_ram``
     - forward and reconstruction requests, output request
     - 216, 235 ps
     - about 145 ps
   * - ``rclk`` of ``u_level4_ram``, ``u_level8_ram``
     - estimator step, output request
     - 183, 254 ps
     - about 110 ps
   * - ``rclk`` of ``u_recon4_ram``, ``u_recon8_ram``
     - output request
     - 329, 273 ps
     - about 200 ps
   * - ``clk`` of ``u_snap4_ram``, ``u_snap8_ram``
     - load, return and register requests
     - 308, 237 ps
     - about 165 ps
   * - ``clk`` of ``u_scale_fwd_ram``, ``u_scale_inv_ram``
     - launch, commit request
     - 172, 162 ps
     - about 90 ps

In synthesis of release 1.4, with ideal clocks and no wires, every gate enable has more than 300 ps of slack, and each snapshot gate enable arrives about 190 ps before its macro enable.

The memory gates take their functional enables in shift mode. Their test enable is tied low in the wrappers and ``test_mode`` is not in their enables, so they are the exception to the rule that test mode opens every clock gate. The memories are outside the scan chains and their contents are undefined after a shift, so no test needs them clocked while the chains shift.

Accesses and clock pulses a macroblock in the workload run of the testbench (48 macroblocks, from the first beat accepted to the last beat sent) are given below. In release 1.3 every memory clock pin pulses in every cycle, 16 pins for 308.1 cycles a macroblock at 2 lanes and 278.0 at 8 lanes. Releases 1.0 to 1.3 write the level memories in half words at 2 lanes, 128 writes a macroblock each, where release 1.4 writes 64 whole words at both lane counts.

.. list-table:: Memory activity a macroblock, workload
   :header-rows: 1

   * - memory
     - pin
     - accesses, 2 lanes
     - pulses, 2 lanes
     - accesses, 8 lanes
     - pulses, 8 lanes
   * - ``u_orig_ram``, ``u_pred_ram``
     - ``rclk``
     - 96 reads
     - 96
     - 96 reads
     - 96
   * - ``u_orig_ram``, ``u_pred_ram``
     - ``wclk``
     - 32 writes
     - 32
     - 32 writes
     - 32
   * - ``u_level4_ram``
     - ``rclk``
     - 65.33 reads
     - 65.33
     - 65.33 reads
     - 65.33
   * - ``u_level8_ram``
     - ``rclk``
     - 126.67 reads
     - 126.67
     - 126.67 reads
     - 126.67
   * - ``u_level4_ram``, ``u_level8_ram``
     - ``wclk``
     - 64 writes
     - 64
     - 64 writes
     - 64
   * - ``u_recon4_ram``
     - ``rclk``
     - 0.67 reads
     - 0.67
     - 0.67 reads
     - 0.67
   * - ``u_recon8_ram``
     - ``rclk``
     - 31.33 reads
     - 31.33
     - 31.33 reads
     - 31.33
   * - ``u_recon4_ram``, ``u_recon8_ram``
     - ``wclk``
     - 32 writes
     - 32
     - 32 writes
     - 32
   * - ``u_snap4_ram``
     - ``clk``
     - 11 reads
     - 12
     - 11 reads
     - 12
   * - ``u_snap8_ram``
     - ``clk``
     - 9 reads
     - 10
     - 9 reads
     - 10
   * - ``u_scale_fwd_ram``, ``u_scale_inv_ram``
     - ``clk``
     - 32 reads
     - 32
     - 32 reads
     - 32
   * - all 16 pins
     -
     - 756
     - 758
     - 756
     - 758

The snapshot gates open once more than their memories are read, in the cycle after the last word of a load, when the estimator's request is still high. Every read serves a use. The original and prediction rows are read once for the forward transforms and once for each reconstruction, whose reads of one row come 10 to 40 cycles apart. Each estimator reads each level word once, and the output stage reads the 16 words of each coded quadrant of the chosen size and one reconstruction or prediction word for each of its 32 beats. No unit reads a word that it still holds, so no read is cut.

Release 1.4 register clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection holds for releases 1.4 and 1.4.1. Twenty-one register banks that release 1.3 clocks in every cycle of their unit's clock have a ``tsd_clock_gate`` of their own in the unit that holds them. Five of them hold state that changes in few cycles, and sixteen are pipeline stages of the input stage, the transforms and the reconstruction (1,844 flops). Unlike the memory gates, they follow the rule of section Clock gating. Each enable is ORed with the synchronized reset of its bank's domain (``rst`` for the core reset, ``cfg_rst`` for the configuration reset) and with ``test_mode``, and each test enable is ``scan_en``.

A state bank's gate is open in every cycle in which the bank can change. The staging gate opens for every register access, not for staging writes alone, because the address decode is held in ``reg_clk`` flops and would put a clock crossing on the enable. A pipeline stage's gate takes the input of the stage's valid flop, so the stage loads only in the cycles that set its valid. In release 1.3 a stage also captured data in the other cycles, which no reader used, since every reader of a stage is qualified by the stage's valid. A gated stage holds its value in those cycles instead, so the results and cycle counts are those of release 1.3. The reconstruction's wait stage takes the read request, a superset of the grant that sets its valid, so a row that waits while the forward reads hold the port loads the stage without harm.

In the table, tags are the first, last, half, quadrant and size flags that travel with a stage's data. Flops are counted in the synthesized netlist, and the open share is that of the workload window's cycles at 2 lanes.

.. list-table:: Register clock gates
   :header-rows: 1

   * - gate (``tsd_clock_gate``)
     - bank
     - enable
     - flops
     - open, 2 lanes
   * - ``u_regs.u_stage_gate``
     - ``fwd_stage``, ``inv_stage``
     - ``start_access || cfg_rst || test_mode``
     - 512
     - never
   * - ``u_ctx_port.u_buffer_gate``
     - ``buffer_entry``
     - ``capture_taken || rst || test_mode``
     - 70
     - never
   * - ``u_ctx_port.u_commit_gate``
     - ``written``, ``generation``, ``committed_bank``
     - ``return_valid || snap_req || cfg_rst || test_mode``
     - 40
     - never
   * - ``u_input.u_sum_gate``
     - ``quadrant_sum``
     - ``sum_valid || rst || test_mode``
     - 88
     - 10.4%
   * - ``u_frontend.u_recon.u_sum_gate``
     - ``dist4``, ``dist8``, ``row_count``
     - ``sum_valid || start || rst || test_mode``
     - 183
     - 21%
   * - ``u_input.u_write_gate``
     - ``write_address``, ``orig_write_data``, ``pred_write_data``, tags
     - ``take_first || take_next || rst || test_mode``
     - 139
     - 10.4%
   * - ``u_input.u_diff_gate``
     - ``diff_magnitude``, tags
     - ``write_enable || rst || test_mode``
     - 69
     - 10.4%
   * - ``u_input.u_square_gate``
     - ``square_high``, ``square_cross``, ``square_low``, tags
     - ``diff_valid || rst || test_mode``
     - 197
     - 10.4%
   * - ``u_input.u_pair_gate``
     - ``pair_sum``, tags
     - ``square_valid || rst || test_mode``
     - 73
     - 10.4%
   * - ``u_input.u_beat_sum_gate``
     - ``beat_sum``, tags
     - ``pair_valid || rst || test_mode``
     - 24
     - 10.4%
   * - ``u_frontend.u_fwd4.u_column_gate``
     - ``column_block``, ``column_index``, ``column_data``
     - ``column_read || rst || test_mode``
     - 68
     - 20.8%
   * - ``u_frontend.u_fwd8.u_column_gate``
     - ``column_index``, ``column_data``
     - ``column_read || rst || test_mode``
     - 205
     - 10.4%
   * - ``u_frontend.u_inv4.u_row_gate``
     - ``row_index``, ``row_bank``, ``row_side``, ``row_data``
     - ``row_read || rst || test_mode``
     - 78
     - 20.8%
   * - ``u_frontend.u_inv4.u_column_gate``
     - ``column_index``, ``column_write_side``, ``column_data``
     - ``column_read || rst || test_mode``
     - 87
     - 20.8%
   * - ``u_frontend.u_inv8.u_row_gate``
     - ``row_index``, ``row_data``
     - ``row_read || rst || test_mode``
     - 163
     - 10.4%
   * - ``u_frontend.u_inv8.u_column_gate``
     - ``column_index``, ``column_data``
     - ``column_read || rst || test_mode``
     - 195
     - 10.4%
   * - ``u_frontend.u_recon.u_wait_gate``
     - ``wait_addr``, ``wait_residual``, tags
     - ``read_req || rst || test_mode``
     - 89
     - 20.8%
   * - ``u_frontend.u_recon.u_data_gate``
     - ``data_addr``, ``data_residual``, tags
     - ``wait_valid || rst || test_mode``
     - 89
     - 20.8%
   * - ``u_frontend.u_recon.u_write_gate``
     - ``recon4_waddr``, ``recon4_wdata``, ``recon8_waddr``, ``recon8_wdata``, ``write_difference``, tags
     - ``data_valid || rst || test_mode``
     - 215
     - 20.8%
   * - ``u_frontend.u_recon.u_square_gate``
     - ``square``, tags
     - ``recon4_wen || recon8_wen || rst || test_mode``
     - 131
     - 20.8%
   * - ``u_frontend.u_recon.u_row_sum_gate``
     - ``row_sum``, tags
     - ``square_valid || rst || test_mode``
     - 22
     - 20.8%
   * - all 21 gates
     -
     -
     - 2,737
     -

A register gate samples its enable at its own clock pin, as a memory gate does, so its enable has less of the period than the bank's data. In synthesis with ideal clocks the worst register gate enable has 279 ps of slack, at ``u_frontend.u_inv8.u_row_gate``.

Scan
~~~~

Every flop becomes an SDFH scan flop (LVT, QN only, so chains invert). The swap is made after the floorplan and the chains are stitched by placement after the first global placement. Once the clock tree is built, the chains of each clock are cut again from one walk over the leaves of the tree, so that the flops on one leaf clock net follow each other. Each chain keeps its length, its end flop and its ports. A hop between flops on different leaves sees the skew between them, and at the fast corner most such hops needed a hold buffer. There are 16 chains. Chains 0 to 14 hold the ``clk`` domain and chain 15 the ``reg_clk`` domain, so no chain crosses clocks and no lockup latch is needed. No chain ends on a synchronizer's first stage. The scan ports stand in the RTL with ``scan_out`` tied low and are rewired by the layout. In shift mode ``test_mode`` is 1, both clocks run at 5 ns, and the two domains are asynchronous.

``scan_en`` falls before a capture edge and rises after it, so shift mode times the delay of its tree to the SE pins and the clock gates. The specification's limits give ``scan_en`` no budget at either shift clock, so it is bounded like the asynchronous inputs, to one func core period (943 ps) from the pin with no hold check. The functional paths are then timed at 5 ns in shift mode too. The tree is built when the chains are stitched. Sinks are grouped by location, and groups are buffered again until a root buffer drives the rest from their centre. Each level takes the largest fanout of 48, 32, 24, 16, 12, 8 and 4 whose nets keep every input they drive, the inputs of the tree's own buffers included, within 160 ps of slew at the slow corner (half the library's limit of 320 ps, which leaves room for the routed wires), and the tree must meet its bound in shift mode. Timing repair leaves the tree alone, because ``scan_en`` is a constant in function mode.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) an LVT SDFHx1 has about 84 ps clock to output and 25 ps setup. A 943 ps cycle keeps about 750 ps for logic after 28 ps of uncertainty and 5% of on-chip variation on clock and data. SRAM outputs arrive about 240 ps after the clock with the 10% derate, so read data is registered after at most one level of multiplexing. The quantizer, dequantizer and cost multipliers are pipelined over two or three stages.

.. list-table:: Port budgets at 943 ps
   :header-rows: 1

   * - interface
     - outside
     - our side
   * - ``mb_`` (45%)
     - 424 ps
     - 519 ps
   * - ``lev_`` (40%)
     - 377 ps
     - 566 ps
   * - ``rec_`` (50%)
     - 472 ps
     - 471 ps
   * - ``ctx_`` (65%)
     - 613 ps
     - 330 ps
   * - ``rb_`` (50% of 4000 ps)
     - 2000 ps
     - 2000 ps

The ``ctx_`` port has 330 ps on our side in each direction, so its flops stand within a few microns of the east edge and ``ctx_ready`` comes straight from a flop.

Release 1.3 keeps these shares at 800 ps, which leaves our side 440 ps of ``mb_``, 480 ps of ``lev_``, 400 ps of ``rec_`` and 280 ps of ``ctx_``, and ``rb_`` keeps its 2000 ps.

Flops and clock buffers are LVT. SLVT is used only where placed timing needs it and is at most 32% of cells.

Cell list
---------

The restricted library is derived at build time from the kit's Liberty and LEF. Off the list are every cell with a fractional drive suffix (``xp`` followed by digits) except the fillers, every AOI, OAI, AO or OA cell with a 3 among its group digits, and the DHL and DLL latches. ICG, filler, decap, tap and tie cells stay. Only the R, L and SL flavours are used. Our own check holds every netlist from synthesis to route, fill and ties included, to this list.

Floorplan
---------

This section gives the outline of releases 1.0 and 1.1. Release 1.1 keeps the outline, pins and placement of 1.0, and release 1.2 has a smaller outline of its own.

The outline is a 3:2 rectangle, long side east-west, at a starting utilization of 53% (standard cells after scan insertion plus macros, over the core). Data flows west to east. Every memory has its pins on M4 along its west edge, so each is placed MY (pins east) and never rotated.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west strip
     - input stage, ``mb_`` pins, ``u_orig_ram`` and ``u_pred_ram`` stacked about the centre line
   * - centre west
     - forward transforms, ``u_scale_fwd_ram`` on the north edge, ``u_scale_inv_ram`` on the south edge
   * - centre
     - quantizer lanes, inverse transforms
   * - centre east
     - ``u_level4_ram`` and ``u_level8_ram`` side by side on the north edge, ``u_recon4_ram`` and ``u_recon8_ram`` on the south edge, at least 10 um apart within a pair
   * - east
     - estimators with ``u_snap4_ram`` and ``u_snap8_ram``, decision, output skid buffers and ``ctx_`` flops at the east edge
   * - south
     - ``rb_`` pins and the register domain, clock, reset, test and scan pins

The core is sized from synthesis. With two lanes the netlist has 51,211 cells, which take 9,980 um2 once every flop is an SDFH. With the memories' 4,786 um2 (4 x 234.1 + 2 x 280.9 + 2 x 87.8 + 2 x 1,556.1) a utilization of 53% asks for 27,860 um2 of core. The width is rounded to the 0.054 um site and the height to steps of 2.16 um (8 rows of 0.27 um, which is also 45 M4 tracks, so that a memory flush with the north edge keeps its pins on track). A 3:2 core of that area is then 204.444 x 136.080 um, at 53.07%, and the die adds a margin of 2.16 um on each side, 208.764 x 140.400 um. These sizes were fixed when the RTL was frozen: a die of 208.764 x 140.400 um (29,311 um2) around a core of 204.444 x 136.080 um (27,821 um2). The floorplan takes them as settings. The RTL change made after the freeze (51,507 cells) keeps this outline at 53.21%, and 53.26% once the layout flow's floorplan stage has run its first repair (run r09).

Macros get a 2 um halo and stand flush with the core edge where they touch it. The middle band gets a lower placement density, because the transpose buffers, the lanes and the level memories meet there.

Power uses M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 straps for power only. Signals route on M2 to M7. The block is fed over its M9 straps, and static IR drop must stay within 2% of the supply on each rail with 1.5 mW for each memory.

The design has one level, so flat timing across a hierarchy does not apply.

Layout flow
-----------

The layout runs the stages of OpenROAD-flow-scripts from its own Makefile, with ``flow/config.mk`` as the design configuration and the synthesized netlist handed in. The block's own steps are hooked into the flow's stages.

.. list-table::
   :header-rows: 1

   * - stage
     - the flow's step
     - our hook or setting
   * - floorplan
     - outline from ``CORE_AREA`` and ``DIE_AREA``, tracks, tie cells
     - the frozen outline, scan swap after the floorplan (``scan_swap.tcl``)
   * - macros
     - macro placement
     - every memory placed by ``macros.tcl``, so the macro placer has nothing left to do
   * - taps, power
     - the platform's tap script, ``pdngen``
     - our grid (``pdn.tcl``), then a check that both supplies are connected
   * - first placement
     - global placement without pins
     - a lower density in the middle band, then stitching of the chains and the ``scan_en`` tree
   * - pins
     - pin placement
     - the pin sides and keep-outs of ``pins.tcl``
   * - placement
     - timing-driven placement, port buffers, repair, legalization
     - the middle band screen, removed before legalization
   * - clock tree
     - tree build and legalization
     - memory clock pins off the tree before it and back on the register tree after it, the chain order by leaf, then repair of both modes at both corners once the port budgets follow the tree
   * - global route
     - routing, repair of both corners
     - shift mode added to the repair
   * - detailed route, fill
     - routing, antenna repair, fill
     - a check that every row is filled and the rule check after fill
   * - ECO
     - (the flow's density fill step, unused)
     - ``eco.tcl`` repairs the routed database in place where extracted timing misses a margin
   * - final
     - extraction, final netlist and DEF
     - timing of both modes on the extracted parasitics

Repair at the clock tree runs in our hook, because the port budgets count from the mean register clock arrival and exist only once the tree is built. The flow writes the constraints of each stage with every value resolved, so later stages read them without the sign-off helper.

Release 1.1 was not laid out again. Its netlist change was derived from the synthesized patched RTL and placed and routed by an ECO stage of its own on a copy of the routed 1.0 database, with every release 1.0 cell locked and dont_touch (run r11).
