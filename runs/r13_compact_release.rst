r13: compact derivative, release 1.2
====================================

Release 1.2 lays out release 1.1's function, the release sources with the ECO's patches synthesized from scratch at two lanes (51,552 cells at synthesis), on the floorplan that run r12 settled: a core of 185.544 x 123.120 um at 65.0% starting utilization and a die of 189.864 x 127.440 um, 24,196 um2. The layout ran the release's stages in ``build/compact`` with ``compact/config.mk``, and the whole sign-off of ``signoff/tsd_compact.toml`` ran on its final DEF and GDS. The layout's settings are those of commit 3982b71, and release 1.2 is commit bb588db, which changes only how the own checks call make. The final DEF's checksum is 13dafe97d47833aa5ccb2771a112f3c5; it was first written down in run r15, where a build folder that started empty rebuilt it.

Layout
------

- Pins: the 451 signal pins on release 1.x's edges and layers and in its order, 33 of the macroblock pins south of the input memories (7 in release 1.x).
- Clock tree: 2,726 hold buffers, setup +17.1 ps after the tree's repair.
- Global route: no gcell edge over capacity after the first routes or after repair, tightest area 103% of what detailed routing can fill at the north scale memory's south-east corner. 876 hold buffers, setup +37.6 ps at SS, hold +10.0 ps at FF.
- Detailed route: 0 violations, 0 after fill. The 20 pin edge strips were removed after routing.
- ECO stage: on the extracted routes hold at FF missed by 6.2 ps (TNS -8.1 ps), against the 10 ps margin of the derivative's settings. The stage added 659 hold buffers, rerouted the touched nets with 0 violations, and left setup +41.3 ps at SS and hold +11.4 ps at FF in the flow's own timing.

Sign-off
--------

The whole run (36 minutes on 8 threads) gave SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record are not applicable. Both goals passed: ``bench_cycles_per_mb`` 303 (at most 320) and ``die_area_um2`` 24,196 (at most 24,200). The run recorded its figures in ``runs/signoff.csv`` under ``tsd-compact``.

Figures against release 1.0 (run r10), sign-off's own unless stated:

.. list-table::
   :header-rows: 1

   * -
     - release 1.0 (r10)
     - release 1.2 (r13)
   * - die, core (um2)
     - 29,310, 27,821
     - 24,196, 22,844
   * - starting utilization
     - 53.26%
     - 65.0%
   * - cell area (um2)
     - 11,005
     - 10,997
   * - placed instances
     - 59,495
     - 60,175
   * - wire (um)
     - 468,700
     - 450,579
   * - setup at SS, TT, FF (ps)
     - +24.7, +155.2, +193.4
     - +46.9, +136.6, +181.5
   * - hold at FF (ps)
     - +8.5
     - +11.5
   * - shift setup at SS, hold at FF (ps)
     - +224.8, +9.0
     - +242.6, +11.5
   * - power (mW)
     - 75.1
     - 74.7
   * - drop, sign-off (VDD, VSS)
     - 1.75%, 1.73%
     - 1.72%, 1.68%
   * - drop, 1.5 mW a memory (VDD, VSS)
     - 0.76%, 0.69%
     - 0.85%, 0.71%
   * - gcell edges over capacity at global route
     - 31
     - 0

Lines from the reports::

    setup/func/SS | 0.046865 ns (at least 0), ctx_data[11] to u_ctx_port.capture_data[11]$_DFF_P_/D
    hold/func/FF | 0.011535 ns (at least 0), u_regs.fwd_stage[3][10]$_DFFE_PP_/QN to u_scale_inv_ram.g_bits256.u_macro/wd_in[106]
    setup/shift/SS | 0.24258 ns (at least 0), u_regs.held_word[7]$_DFFE_PP_/QN to u_regs.fwd_stage[6][22]$_DFFE_PP_/D
    port_skew/func/SS/clk | 0.012615 ns (at most 0.04715), mb_pred_in[9]$_DFF_P_/CLK at 0.3056, mean 0.293; 0 of 333 port registers over
    drop/VDD | 1.7181 % (at most 2), 12 mV at u_snap8_ram.g_bits28.u_macro (163.375, 44.496)
    drop/VSS | 1.6806 % (at most 2), 11.8 mV at u_snap4_ram.g_bits28.u_macro (163.375, 82.752)
    die_area_um2 | 24196 (at most 24200)
    rules | 0 violations
    SIGNOFF PASS tsd-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

``make compact-signoff-own`` passed on the signed-off files: the cell list on the patched synthesis and the placed, clock-tree, routed and final DEFs, the SLVT share (6.6% of 60,175, every register LVT), the floorplan, pin-order and scan target check (65.00% within 1.11 points, 16 chains of 81, 1,129 and 1,130 flops), scan shift through all 16 chains, equivalence of the final netlist with the patched RTL (exit 0, with ``scan_en`` and ``test_mode`` held at 0), the four-state run, throughput at 2 and 8 lanes (303 and 274 cycles a macroblock), and the views with their read-back at a top level. The read-back in ps::

    interface       corner   setup block    views    diff  hold block    views    diff
    context         slow           42.68    79.57  +36.89       66.71    80.18  +13.47
    context         fast          180.14   201.37  +21.23       17.51    23.07   +5.56
    macroblock      slow          201.34   220.99  +19.65       44.82    62.24  +17.42
    macroblock      fast          351.41   345.46   -5.95       11.43    19.43   +8.00
    register        fast         1750.09  1750.55   +0.46       13.95    16.93   +2.98

Our own IR stage gave 0.85% on VDD and 0.71% on VSS with 1.5 mW a memory.

The own checks ran with make told to take the routed files and the patched synthesis as they are. A first run of them had reached the release's synthesis rule through the view check's own make call, which the options protecting those files did not reach, and it synthesized the release sources into the patched synthesis folder before it was stopped. The patched synthesis was made again, and its checksum equals that of the netlist the sign-off run read (cb84ec62...). The Makefile now passes the options on (commit bb588db).

What failed on the way
----------------------

- The first whole sign-off run of the derivative, on an earlier layout, failed bench, mutants and gate simulation: the patched copy of the sources under ``build/eco/src`` was made again while the run read it, because a new file in ``tests/cases`` changed that copy's inputs. The layout's own checks passed in that run. Nothing that a sign-off run reads may be rebuilt while it runs.
- The second run failed the drop on VDD, 2.63% at ``u_recon4_ram``, because the pin edge strips of that layout had kept the grid's M5 straps off the memories' pin edges (run r12, c26). With the strips made after the grid, an ``--only ir`` run on the next layout gave 1.72%.
