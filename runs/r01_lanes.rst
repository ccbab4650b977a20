r01: quantizer lanes
====================

The first synthesis of the whole design (restricted slow-corner library, 943 ps, registers kept, inferred clock gates on banks of 32 bits or more) was run at the three lane counts that the front end accepts.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - registers
     - area (um2)
     - clock estimate
   * - 2
     - 54,436
     - 16,417
     - 13,642
     - missed by 16 ps
   * - 4
     - 58,948
     - 16,950
     - 14,254
     - missed by 18 ps
   * - 8
     - 68,706
     - 18,573
     - 15,675
     - missed by 18 ps

A lane costs about 2,250 cells. The front end holds 12,271 of the 16,950 registers at 4 lanes, mostly the transpose and reordering buffers of the 8x8 transforms (``u_inv8`` 3,299, ``u_fwd8`` 2,962, ``u_fwd4`` 1,873). Scan, taps, hold buffers and the clock tree come on top of the synthesis count, so even 2 lanes lands above the planned 50,000 placed instances. We set ``QUANT_LANES`` to 2, the count nearest the plan, and moved the lane count into the RTL alone, so that synthesis and the RTL can never differ by a parameter.

The missed estimate was the path from the ``ctx_ready`` flop to its port, which has 330 ps on our side. Placement (r02) met it, so no RTL change followed.

Throughput at 2 lanes is set by the front end (300 cycles from start to done), not by the estimators (272 and 270). The workload run gives 304 cycles a macroblock at 2 lanes and 274 at 8, both within 320 (``tools/throughput.sh``).
