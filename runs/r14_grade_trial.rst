r14: speed grade, trial at 800 ps and the placement gate
========================================================

The speed grade (release 1.3) closes release 1.1's function with ``clk`` at 800 ps on release 1.x's outline. This record covers the trial that chose its RTL changes and the placements that led to the gate of the plan: placed slack of +20 ps or better at SS, with scan flops, clock gates, OCV and uncertainty in, on the grade's own grid. Every placement ran synthesis, floorplan and placement in ``build/grade`` (or a second folder of the same rules) on 8 threads, in about seven minutes. The failing endpoints were counted with ``make endpoint-classes``, which times the placed database in func mode at the slow corner with ideal clocks and placement wires, and sorts each endpoint's worst path into a unit and a path class (``flow/endpoint_classes.py``).

Trial on release 1.1's RTL
--------------------------

Release 1.1's RTL, synthesized at 800 ps and placed with scan on the release floorplan and grid, had a worst slack of -10.2 ps and a TNS of -17.1 ps. Eighteen endpoints were under +20 ps: twelve in the quantizer lanes, four in the decision's cost multiply and two in the input's distortion squares. The table counts the endpoints under +120 ps, to show how far each class stands from the clock.

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints under +120 ps
     - worst slack (ps)
     - worst path
   * - memory read data
     - 0
     -
     -
   * - memory address and write data
     - 2
     - +78.7
     - to the scale memories
   * - context loop
     - 3
     - +119.7
     - ``u_rate4`` context state
   * - quantizer and dequantizer
     - 184
     - -10.2
     - ``g_lane[1].u_lane.magnitude_0[7]`` to ``product_low_1[23]``
   * - transform butterflies and transposes
     - 2,120
     - +44.1
     - ``u_inv8``, ``u_fwd8``, ``u_inv4``, ``u_fwd4``
   * - cost multiply and compare
     - 100
     - +7.9
     - ``u_sched.decide_half`` to ``u_decide.partial_high[19]``
   * - distortion squares and sums
     - 204
     - +1.4
     - ``u_input.diff_magnitude[7]`` to ``square[7][15]``
   * - port paths
     - 1
     - +86.9
     - ``u_ctx_port``
   * - register staging
     - 65
     - +50.3
     -

The estimators' context loop and the memory read data, which the plan named as the risks, stood more than 75 ps clear. The transforms hold most endpoints but had 44 ps in hand. The changes therefore went, hardest first, to the multiply and sum classes, each without a cycle in the front end where it could be done (commits bf51f11 to 6fc2d86):

- quantizer lanes: four partial products of 16 by 4 bits, in the quantizer and the dequantizer, added in the next stage with the rounding offset;
- input ``D0``: the squares in nibble parts and a pair-sum stage, then the differences from the registered write data instead of the skid buffer select (two cycles to the input's complete, none to the front end);
- decision: ``lambda`` copied one cycle after its select;
- reconstruction: a stage of its own for the row sum of eight squares (one cycle to the front end's done).

The workload gives 304 cycles a macroblock at 2 lanes and 274 at 8 (release 1.1: 303 and 274), and the specification's release 1.3 slot budget has the measured figures.

Placements up to the gate
-------------------------

.. list-table::
   :header-rows: 1

   * - placement
     - change
     - WNS (ps)
     - TNS (ps)
     - limiting endpoints
   * - t0
     - release 1.1's RTL, release grid, the flow's own pins
     - -10.2
     - -17.1
     - quantizer lanes, 18 under +20 ps
   * - t1
     - lanes, decision, reconstruction, ``D0`` squares
     - -28.1
     - -95.2
     - ``skid_count[0]`` to ``u_input.diff_magnitude[4][7]``, the skid select ahead of the subtraction
   * - t2
     - ``D0`` differences from the registered write data
     - +7.8
     - 0
     - ``u_input`` pair sums, a chain of 12 full adders
   * - t3
     - the grade's grid (below)
     - +6.8
     - 0
     - ``u_input`` pair sums
   * - t4
     - synthesis keeps 50 ps of the period for the layout (54,331 cells at synthesis)
     - +26.0
     - 0
     - ``u_input`` pair to beat sum
   * - t5
     - every pin at release 1.0's position
     - +16.7
     - 0
     - ``u_input.square_low[4][0]`` to ``pair_sum[2][16]``, six endpoints under +20 ps
   * - t6
     - ``D0`` pair sums of four parts instead of six
     - +10.4
     - 0
     - ``u_input`` pair to beat sum and differences
   * - t7
     - synthesis keeps 100 ps (56,696 cells at synthesis)
     - +24.1
     - 0
     - no endpoint under +20 ps, 33 under +40 ps

Synthesis sizes its sums by its own estimate of the layout, and it built the input's sums as ripple chains of full adders that it timed with room to spare. Placed, each full adder of such a chain took 35 to 45 ps, and the chain came out 50 to 100 ps longer than synthesis had it::

    u_input.square_low[4][0]$_DFF_P_/QN (SDFHx1)           67.2
    12 x FAx1 CI to CON, with inverters between            36.2 ... 44.7 each
    u_input.pair_sum[2][16]$_DFF_P_/D                      731.0 arrival, 742.5 required

RTL changes to the same sums (t2, t6) moved the worst endpoint around the input unit without curing it, because synthesis again filled the time that it saw. A synthesis margin (``grade/synthesis.sdc``, 100 ps more setup uncertainty on ``clk`` in synthesis only) gave those sums a faster carry for 4% more cells, and t7 passed the gate with +24.1 ps. The grade's RTL is frozen from t7 on.

Grid
----

The grade draws about 18% more than release 1.x, and the drop peaks at the memories' pins. The grid was designed on release 1.0's routed database, with the grid rebuilt by the same script and the drop computed by the flow's own analysis at the grade's period, the memories at 8.7 mW (register files) and 5.3 mW (single port), and the logic at a toggle rate of 0.1. With the release grid this gave 2.02% on VDD, against 1.75% that sign-off measured for release 1.0 at 75.1 mW.

.. list-table::
   :header-rows: 1

   * - grid below M8
     - VDD (%)
     - VSS (%)
   * - release 1.x: M5 0.12 um every 2.7 um, M6 0.288 um every 5.4 um, M7 0.544 um every 10.8 um
     - 2.02
     - 1.95
   * - M6 every 2.7 um
     - 1.37
     - 1.30
   * - M5 every 1.35 um
     - 1.44
     - 1.31
   * - M7 every 5.4 um, 0.544 um
     - 1.63
     - 1.55
   * - M7 every 5.4 um, 0.288 um
     - 1.59
     - 1.57
   * - M5 0.216 um
     - 1.60
     - 1.55
   * - M5 0.216 um and M6 0.416 um
     - 1.37
     - 1.31
   * - M5 0.216 um and M7 every 5.4 um, 0.544 um
     - 1.18
     - 1.09
   * - M5 0.216 um and M7 every 5.4 um, 0.288 um (taken)
     - 1.13
     - 1.12

The grade takes the last row: M7 straps every 5.4 um at half width, which keeps M7's share of tracks, and M5 straps widened to 0.216 um, which leaves M6 to the signals. M8 and M9 are release 1.x's, so the abstract's supply pins stay where they were. A macro grid of M6 over the memories was tried too and cut the memories off the core grid (52% drop), so it was dropped. Placed on this grid the trial lost 1 ps against the release grid (t2 to t3).

What was not run
----------------

- The figures in the grid table rest on the flow's own analysis with a fixed toggle rate and memory powers scaled from release 1.0's sign-off, not on sign-off's own run. The routed grade gives both drop figures in its sign-off record.
- The trial table counts endpoints at placement with ideal clocks. Paths that the clock tree or the routes make worse show in the later stages' records.
