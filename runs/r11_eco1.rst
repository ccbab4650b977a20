r11: ECO 1, transform-size bias, release 1.1
============================================

ECO 1 adds the TSIZE_BIAS register at 0x010 and biases the size choice to ``J8 + b < J4`` (specification, section Decision, as patched). It goes in as a functional ECO on the routed database of release 1.0, which ``make`` still rebuilds with the same DEF checksum (650802d7...). The planned size was 16 flops, a 31-bit adder and comparator and the read-data bit slices, about 150 to 300 cells, so the ECO's goal allows at most 600 added cells.

Netlist change
--------------

No tool works out a functional patch, so ``eco/derive_change.py`` does it from the synthesized patched RTL:

- Both netlists are simulated without clocks on the same random values at every register output, memory output and input port, 16,384 patterns, a quarter of them with ``test_mode`` high and ``scan_en`` low.
- Nets of the new netlist are matched to nets of the routed netlist by equal simulation signature. A match is then proved over all combinations of its inputs where those are at most 16 signals, and a match that rests on the signature alone needs at least 32 ones and 32 zeros. Complement matches cost one inverter.
- A register whose data input no longer matches the routed register of the same name has changed, and the new registers are those the routed netlist lacks.
- The patch is the cone of each changed data input, copied from the new netlist back to the first matched nets. Each changed register's D pin is moved onto it, and the new flops become SDFHx1.
- The routed netlist with the patch applied is simulated again on 32,768 other patterns, and every register's data, clock and enable, every output but ``scan_out`` and every memory input must equal the new netlist's. The script stops on any difference, and it refuses the bad case in ``tests/cases/eco_derive_bad`` (a register that needs an input the old netlist lacks).

It found 26 changed registers (``use_8x8``, ``cbp``, five bits of ``decision``, and bits 15:0 of the register unit's ``read_data``) and the 16 new ``size_bias`` flops. The patch holds 305 cells and the 16 flops, 76 of the cells in the adder and comparator, 174 in the read-data slices, 48 in the load of the new register and 7 in the decision and pattern muxes. The read-data slices are the larger part because the new synthesis groups the staging-register read multiplexers differently, so the copy runs back to the staging registers. The 182 release cells that lose all their loads stay in place, since no release cell may be removed.

By kind, the netlist change adds 28 full adders and 6 majority gates for the sum and compare, 169 AO, OA, AOI and OAI gates, 44 AND gates, 17 OR, NAND and NOR gates, 41 inverters (9 of them for complement matches) and 16 SDFHx1 flops, and repair adds 7 buffers.

Layout stage
------------

``eco/eco_layout.tcl`` reads the release's final database and applies the change file. The 321 cells go into runs of fill in their rows, each as near as it fits to the centre of the pins it connects to (at most 3.1 um away). Only the fill of the runs that take a cell comes out, and every release cell is locked while the new ones are legalized. The 16 flops are split evenly between the two ungated leaves of ``clk`` that clock CONTROL and SCALE_BANK (``clknet_leaf_70_clk`` and ``clknet_leaf_74_clk``, 42 and 43 loads before, 50 and 51 after), since either leaf alone would have taken 58. Each takes the scan enable of the nearest flop on its leaf.

The 15 ``clk`` chains are cut again along the leaf walk of the clock-tree stage (``eco/eco_scan.tcl``). The release walk is kept, each new flop goes in beside the flops of its own leaf where it adds the least distance, and the walk is cut into 15 equal pieces by the rule of the clock-tree stage, each chain keeping its end flop. The chains hold 1,129 or 1,130 flops, chain 15 on ``reg_clk`` is unchanged, and 61 scan inputs changed net.

Repair works on new cells only. Release cells are dont_touch and locked, and so are the release nets that the edit did not touch. At SS the new compare first missed by 32.6 ps on global routes, and repair resized 38 new cells and added 7 buffers to meet it. Touched nets (new nets, release nets with new loads, moved D pins and scan inputs at moved cut points) lost their wires and were routed again incrementally. The router ended with 0 violations, and fill went back into every row (630 fill cells out, 563 in). The whole stage takes under a minute on 8 threads, and the flow's final stage then writes the ECO's database, DEF, netlist, SPEF and GDS in ``build/eco/layout``. Two runs give the same database.

Lines from the stage's report::

    cells added by master ... total     328
    pins reconnected             26
    cells left dead              182
    SI connections changed       61
    release cells changed        0
    router violations            0

Sign-off
--------

The first whole run of ``signoff/tsd_eco.toml`` passed 27 checks and failed two::

    ERROR frozen       0 of 1 items passed, 302 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
    ERROR goals        3 of 5 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...

Sign-off's database reader is older than the router that wrote the release database, so it cannot read it. The frozen table now starts from the release's final DEF, which the same database writes and which holds every cell, place and pin that the kept items compare. ``frozen`` then passed alone, 5 of 5, with 328 cells added and 0 moved, removed or resized, and 903 nets rerouted, and the goals have their figures.

The build folder of this run started empty. ``make`` rebuilt the release layout from scratch, with the same DEF checksum (650802d7...), and the ECO layout from its own rules, and ``make signoff`` at commit 5edd884 then found both layouts up to date by their content stamps, wrote the views of both again and ran both configurations and our own checks on both layouts::

    SIGNOFF PASS tsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-own: all own checks passed
    SIGNOFF PASS tsd-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       5 of 5 items passed
    PASS  goals        5 of 5 items passed
    eco-signoff-own: all own checks passed on the ECO layout

That commit is release 1.1. The frozen check's figures are 328 cells added and 0 moved, removed or resized, with 903 nets rerouted.

The new loads on the held address bits slow the crossing from ``u_regs.held_word[4]`` into ``read_data``, so the worst path of shift mode at SS is now that crossing against its 943 ps bound, with 171.8 ps of slack (224.8 ps in the release, on another path). Nothing else moved by more than 2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - ECO 1 (r11)
   * - setup slack, func, SS / TT / FF
     - +24.7 / +155.2 / +193.4 ps
     - +24.6 / +156.0 / +194.7 ps
   * - hold slack, func, FF / TT / SS
     - +8.5 / +17.4 / +27.3 ps
     - +8.4 / +17.4 / +27.1 ps
   * - setup slack, shift, SS
     - +224.8 ps
     - +171.8 ps
   * - hold slack, shift, FF
     - +9.0 ps
     - +9.0 ps
   * - placed cells (synthesis)
     - 59,495 (51,507)
     - 59,823 (51,552)
   * - cell area
     - 11,005 um2
     - 11,051 um2
   * - wire length
     - 468,700 um
     - 475,018 um
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power at the workload (memories)
     - 75.1 mW (62.0 mW)
     - 75.1 mW (62.0 mW)
   * - static IR drop, worst rail
     - 1.75% (12.2 mV)
     - 1.75% (12.2 mV)
   * - clock latency and skew, SS
     - 296 ps, 28 ps
     - 296 ps, 28 ps
   * - coverage, lines and branches
     - 99.85%, 99.60%
     - 99.85%, 99.60%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Our own checks on the ECO layout (``make eco-signoff-own``) all passed: the cell list on the patched synthesis and the ECO's DEF, the SLVT share (8.5% of 59,823), the floorplan and scan targets against the release floorplan, the scan shift through all 16 chains, the equivalence of the ECO netlist with the patched RTL (proved), the four-state run, the throughput at 2 and 8 lanes (303 and 274 cycles), and the ECO's views with their read-back at a top level.

Not checked: the derivation's search for changed registers rests on simulation, and the scan shift of the new flops only on the shift simulation. Sign-off's equivalence (equiv, proved against the patched synthesis, and rtl against the patched RTL) is what shows the netlist right. The 182 dead release cells and nine release hold buffers that fed moved scan inputs stay in the layout without loads.

Bench
-----

The patched bench passes on the patched RTL (``make eco-ci``, 12 runs in 7.8 s of simulation). The thresholds run replays its last third with b = 2, -6, -32768 and 32767, written while no macroblock is in flight, and 1, 2, 2 and 5 of its 12 size choices turn over. The new run ``bias`` writes in traffic with three macroblocks in flight and checks each against either value, writes around a core reset alone and a register reset alone with an access in the first cycle after each, and writes with the unit idle before a picture. Copies of the patched RTL with the bias ignored, not sign-extended, cleared by a core reset, kept through a register reset, or with ``<=`` in the choice each failed at least one run. In this run all three macroblocks in flight took the new value, so a macroblock in flight that keeps the old one was allowed but not seen.

Context-load probe
------------------

The release bench's weakness for a wrong 8x8 context load was tried against the whole bench, apart from the ECO. ``tools/probe.sh`` runs every bench run on the RTL and on a copy with ``tests/cases/probes/ctx31_word8.patch``, which loads context 31 from snapshot word 8 instead of word 7. The workload run passes with the copy, as noted for release 1.0, but ``contexts`` and ``thresholds`` fail (2 of 11 runs), and the model gives the copy's decisions exactly when it takes context 31 from word 8. The bench therefore needs no new case for it. The probe fails (exit 1) on a patch that changes only a comment.
