r15: speed grade, release 1.3
=============================

Release 1.3 lays out the speed grade's frozen RTL (run r14, t7: release 1.1's function with the grade's four patches, 56,696 cells at synthesis, two lanes) with ``clk`` at 800 ps on release 1.x's outline, pins and M8 and M9 straps, and signs it off with ``signoff/tsd_1g25.toml``. Every layout ran the release's stages in ``build/grade`` with ``grade/config.mk`` on 8 threads. The layout of the sign-off was made in a build folder that started empty: synthesis to the IR stages took 10 minutes.

Layouts
-------

Four layouts of the same netlist led to the signed-off one. Slack and hold are the flow's own timing (slow corner for setup, fast for hold, func mode), hold buffers are counted by ``flow/hold_classes.py`` (``make grade-hold-classes``), and the gcell edges are those that global routing left over the adjusted capacity, each by one track with free tracks beside it.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - gcell edges, first routes / end of stage
     - setup at global route (ps)
     - hold buffers after the tree / final
     - result
   * - L1
     - release grid replaced by the grade's, pins by the order-keeping script, the release's clock-tree settings
     - 10 / 4
     - +12.7
     - 3,290 / 4,260
     - whole sign-off run passed all checks but the record (setup +17.4 ps at SS on ``ctx_data[10]``, hold +5.8 ps at FF on ``rb_wdata[0]``); not recorded
   * - E1
     - screens over the three places of L1's tight edges, clock-tree skew bound 15 ps
     - 7 / 4
     - +22.5
     - 3,144 / 4,031
     - final +20.6 ps at SS and +7.6 ps at FF; taken (commit 3159559)
   * - E2
     - denser screens over the same places
     - 24 / 15
     -
     -
     - dropped at global route
   * - L2
     - E1 with every pin at release 1.0's exact position (commit 59a3f7d)
     - 13 / 7
     - +8.3
     - 2,956 / 3,504
     - final +11.6 ps at SS and +6.8 ps at FF, 0 router violations; signed off

The pin-position target check failed on E1: the order-keeping script (``flow/pin_order.tcl``) spreads each edge's pins over the shares that they had in release 1.0's pieces of the edge, which on the same outline left 148 pins (64 of ``lev_data``, 39 of ``rec_data``, 28 of ``mb_header``, 12 of ``mb_orig`` and 5 others) 0.048 um or more off their release positions. L2 places each pin exactly where release 1.0's list gives it (``flow/pin_positions.tcl``). The move of those pins by a track or two changed the placement enough that global routing left 13 edges after its first routes and 7 at the end of the stage, against E1's 7 and 4, and setup fell by 9 ps; hold buffers fell by 527. Of the 13 edges of the first routes, 8 lie on M6 at the pin edge of the south reconstruction memory of the 8x8 size, some of them outside the screen there, and 5 (4 on M3, 1 on M6) at the pin edges of the two scale memories, at about x = 76 um; the stage's report does not place the 7 left at its end. Detailed routing ended with 0 violations.

Hold buffers by class in L2 (``make grade-hold-classes``):

.. list-table::
   :header-rows: 1

   * - stage
     - memory inputs
     - scan hops
     - input ports
     - functional
     - total
   * - after the clock tree
     - 192
     - 516
     - 639
     - 1,609
     - 2,956
   * - after routing, and final
     - 207
     - 665
     - 691
     - 1,941
     - 3,504

Against E1's final 4,031 (225, 652, 777 and 2,377), the functional class fell by 436 and the input ports by 86. The input-port class makes up for the derate on two whole clock paths, the capture flop's offset from the mean arrival, the hold uncertainty and the flop's hold time, which the driving cell, the port wire and the input buffer alone do not cover (see Correction: input-port hold below). The functional class is mostly register-to-register paths with little logic, which take the tree's skew as hold.

Sign-off
--------

``signoff run signoff/tsd_1g25.toml -j 8`` ran twice on the final DEF (checksum c7504f08...). The first run, without ``--record``, passed every check but the record, which fails until the figures are recorded (23.7 minutes). The second, with ``--record`` (25.8 minutes, beside the own checks), gave the same verdict on every other check and the same figures, and wrote the grade's 14 rows into ``runs/signoff.csv``::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsd-1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures against release 1.1 (run r11), sign-off's own unless stated:

.. list-table::
   :header-rows: 1

   * -
     - release 1.1 (r11)
     - release 1.3 (r15)
   * - ``clk`` period
     - 943 ps
     - 800 ps
   * - setup at SS, TT, FF (ps)
     - +24.6, +156.0, +194.7
     - +16.8, +102.6, +141.6
   * - worst setup path at SS
     - ``ctx_data[11]`` to its capture flop (release 1.0 and 1.1)
     - ``u_decide.select_rate[11]`` to ``u_decide.partial_high[13]``
   * - hold at FF, TT, SS (ps)
     - +8.4, +17.4, +27.1
     - +6.8, +15.4, +18.6
   * - shift setup at SS, hold at FF (ps)
     - +171.8, +9.0
     - +182.8, +6.7
   * - placed cells (synthesis)
     - 59,823 (51,552)
     - 64,323 (56,696)
   * - SLVT share
     - 8.5%
     - 6.7%, every register LVT
   * - cell area, wire length
     - 11,051 um2, 475,018 um
     - 11,494 um2, 478,622 um
   * - power at the workload (memories)
     - 75.1 mW (62.0 mW)
     - 85.4 mW (70.2 mW)
   * - drop, sign-off (VDD, VSS)
     - 1.75%, 1.73%
     - 1.30%, 1.54%
   * - drop, own IR stage, 1.5 mW a memory (VDD, VSS)
     - 0.76%, 0.69%
     - 0.68%, 0.81% at 70.8 mW
   * - drop, own IR stage, memories at Liberty power (VDD, VSS)
     - not run
     - 0.91%, 0.89% at 111 mW
   * - ``clk`` mean arrival at SS, TT, FF (ps)
     - 296.2, 217.8, 173.4
     - 331.3, 243.5, 193.7
   * - ``clk`` port registers from the mean, SS
     - 11.2 ps of 47 ps
     - 18.9 ps of 40 ps
   * - hold buffers, final
     - 3,623 (release 1.0)
     - 3,504
   * - gcell edges over the adjusted capacity
     - 31 (release 1.0)
     - 7
   * - throughput at 2 and 8 lanes (cycles a macroblock)
     - 303, 274
     - 304, 274
   * - coverage, lines and branches
     - 99.85%, 99.60%
     - 99.86%, 99.60%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20

The setup at TT and FF and the hold at SS fall with the period, as they should; the drop falls though the power rises, since the grid below M8 is the grade's. The clock tree is deeper (331 ps at SS against 296 ps), with the grade's 17,333 registers on it, and the port registers spread to 18.9 ps of the mean, within the 40 ps that 5% of 800 ps allows.

Lines from the first run's report::

    setup/func/SS | 0.016777 ns (at least 0), u_decide.select_rate[11]$_DFF_P_/QN to u_decide.partial_high[13]$_DFF_P_/D
    setup/func/TT | 0.10259 ns (at least 0), ctx_data[10] to u_ctx_port.capture_data[10]$_DFF_P_/D
    hold/func/FF | 0.006802 ns (at least 0), mb_header[5] to mb_header_in[5]$_DFF_P_/D
    setup/shift/SS | 0.18282 ns (at least 0), u_regs.held_word[2]$_DFFE_PP_/QN to u_regs.read_data[28]$_DFFE_PP_/D
    hold/shift/FF | 0.006702 ns (at least 0), scan_in[15] to u_regs.held_data[29]$_DFFE_PP_/SI
    port_skew/func/SS/clk | 0.018889 ns (at most 0.04), u_ctx_port.capture_data[15]$_DFF_P_/CLK at 0.3502, mean 0.3313; 0 of 333 port registers over
    drop/VDD | 1.3023 % (at most 2), 9.12 mV at u_snap4_ram.g_bits28.u_macro (178.819, 90.912)
    drop/VSS | 1.537 % (at most 2), 10.8 mV at u_pred_ram.g_words64.u_macro (6.34, 54.096)
    total | 85.41 mW on the run test=workload,case=workload,cases=cases, mode func, corner TT
    bench_cycles_per_mb | 304 (at most 320)
    mutants/control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    rtl | note: not a full proof: 125 of 53686 compare points rest on 20000 random cycles (u_decide.partial_high[10], ...)

The mutants that survive are 22 (a clock gate's test enable) and 27 (a context reloaded before use), as in release 1.1, 100 (the input stage's half flag, proved equal at the unit's boundary in release 1.0), and 107, new: bit 16 of the third quadrant's 4x4 distortion sum in the grade's reconstruction takes a new value when another quadrant's row is added. That bit is set only when a quadrant's squared error reaches 65,536, which no case of the locked bench reaches (see the end of this record).

Own checks
----------

``make grade-signoff-own THREADS=4`` passed on the signed-off files (10.8 minutes): the cell list on the synthesis and the placed, clock-tree, routed and final DEFs (56,696, 63,742, 67,993, 146,238 and 146,238 instances, all approved), the SLVT share (6.7% of 64,323, every register LVT), the floorplan, pin-position, pin-order and scan target check (55.30%, 16 chains of 81, 1,150 and 1,151 flops), scan shift through all 16 chains, the equivalence of the final netlist with the grade's RTL (exit 0, ``scan_en`` and ``test_mode`` at 0), the four-state run, throughput at 2 and 8 lanes (304 and 274), the views with their read-back at a top level at 800 ps, the abstract's supply pins against release 1.0's abstract (19 shapes on each net, the same), and the drop target of 1.7% at both memory powers, with both bad cases failing as they must. The read-back in ps, at 800 ps with the specification's shares::

    interface       corner   setup block    views    diff  hold block    views    diff
    context         fast          141.60   162.77  +21.17       16.24    22.05   +5.81
    context         slow           17.80    56.44  +38.64       56.90    71.16  +14.26
    level           fast          302.69   323.87  +21.18       24.82    31.46   +6.64
    level           slow          157.04   192.59  +35.55       59.75    75.23  +15.48
    macroblock      fast          285.44   292.11   +6.67        7.87    16.42   +8.55
    macroblock      slow          143.02   176.33  +33.31       26.60    44.63  +18.03
    reconstruction  fast          233.88   255.09  +21.21       28.82    34.73   +5.91
    reconstruction  slow          109.73   134.95  +25.22       56.97    71.37  +14.40
    register        fast         1750.80  1752.30   +1.50        7.12    16.20   +9.08
    register        slow         1598.25  1603.44   +5.19       34.79    50.20  +15.41

Releases 1.0 to 1.2
-------------------

In the same build folder, which started empty, ``make`` rebuilt the final DEFs of release 1.0 (650802d7...), ECO 1 (371a7cd5...) and release 1.2 (13dafe97...). Release 1.2's checksum had not been recorded before; r13's layout is the one that this checksum names, as its settings and sources are unchanged since bb588db.

Whole sign-off of all four configurations
-----------------------------------------

``make signoff THREADS=8`` ran in a fresh clone of commit c96e43a (the release commit with the integration notes) with an empty build folder. It rebuilt the four layouts, release 1.0 with ECO 1 on it beside the compact derivative and the grade, with the final DEF checksums 650802d7..., 371a7cd5..., 13dafe97... and c7504f08..., the last equal to the signed-off grade's. It then ran the whole sign-off of each configuration with ``--record``, each followed by our own checks, and took 2 hours 13 minutes; a few short probe and lock runs of under ten minutes ran beside it. ``runs/signoff.csv`` came out unchanged::

    SIGNOFF PASS tsd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff-own: all own checks passed
    SIGNOFF PASS tsd-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    eco-signoff-own: all own checks passed on the ECO layout
    SIGNOFF PASS tsd-compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff-own: all own checks passed
    SIGNOFF PASS tsd-1g25: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff-own: all own checks passed
    grade-signoff-own: all own checks passed on the grade's layout

The lock check is not applicable in a checkout outside the project's workspace, where the locked limits have no reference to be compared with; in the workspace it passed in both of the grade's sign-off runs and in lock-only runs of ``signoff/tsd.toml`` and ``signoff/tsd_1g25.toml`` after the case for mutant 107 was added. The two CI clones below also sat outside the workspace, and their lock checks were not applicable either. The own checks of that commit do not yet hold the case for mutant 107 (below).

CI
--

``.ci/run`` with an empty HOME took 12 minutes 0 seconds on a fresh clone of a6c7770, with the grade's chain beside the others, and 11 minutes 2 seconds on a fresh clone of b715c73, before the grade's rules landed, one after the other on the same machine with nothing else running. Both passed. The placed DEFs of release 1.0, the compact derivative and the grade in the first clone equal those of the sign-off's build folder.

What was not run or stays open
------------------------------

- Global routing leaves 7 gcell edges one track over the adjusted capacity, none over the real one. E1 and E2 were two attempts at the tight places; the exact pins of L2 moved them. Detailed routing is clean.
- Hold at FF has +6.7 ps of slack in shift mode, on ``scan_in[15]``, and +6.8 ps in func mode on ``mb_header[5]``, both port inputs.
- Mutant 107 survives sign-off's mutant check, whose runs are the locked bench's. After the sign-off runs, an own case was written for it (``tests/cases/distortion.py``, 24 macroblocks that put quadrant 3's bit 16 in the way of a decision): the bench passes it on the grade's RTL and fails it on all 24 macroblocks with the RTL form of the mutant (``make grade-probe-distortion``, ``PROBE CAUGHT: 1 of 1 runs``). Sign-off's netlist form of the mutant was not run on it.

Correction: input-port hold
---------------------------

This record first gave the minimum input delay of 0 against a clock tree of about 190 ps at FF as the cause of the input-port class. That is wrong. The constraints set every port delay with sign-off's ``at_mean_arrival``, so the budget counts from the clock pin of the register nearest the mean arrival, and the tree's delay cancels between launch and capture.

We timed the hold path of ``ctx_data[9]``, which reaches its capture flop through five hold buffers, at FF in func mode with ``sta``. It read the FF libraries of the restricted library with the memories' typical models, the routed netlist and SPEF of the signed-off layout (DEF checksum c7504f08...), and the grade's func constraints with the clock tree built. The reference pin is ``u_frontend.u_fwd4.transpose[5][75]$_DFFE_PP_/CLK``, at 180.2 ps early and 206.6 ps late against a mean of 193.4 ps. Lines of ``report_checks -path_delay min -format full_clock_expanded -digits 1``::

      26.2   48.7 ^ clkbuf_leaf_0_clk/Y (BUFx12_ASAP7_75t_L)
       0.2  180.2 ^ u_frontend.u_fwd4.transpose[5][75]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.0  180.2 v input external delay
       2.6  182.8 v ctx_data[9] (in)
       8.6  191.5 v input749/Y (BUFx6f_ASAP7_75t_SL)
      12.2  203.6 v hold5330/Y (BUFx2_ASAP7_75t_R)
      11.4  215.0 v hold5331/Y (BUFx2_ASAP7_75t_R)
      11.4  226.4 v hold5332/Y (BUFx2_ASAP7_75t_R)
      11.5  237.9 v hold5333/Y (BUFx2_ASAP7_75t_R)
      11.6  249.5 v hold5334/Y (BUFx2_ASAP7_75t_R)
            249.5   data arrival time

      29.6   55.2 ^ clkbuf_leaf_0_clk/Y (BUFx12_ASAP7_75t_L)
       1.2  218.2 ^ u_ctx_port.capture_data[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.0  226.2   clock uncertainty
       0.0  226.2   clock reconvergence pessimism
       6.1  232.4   library hold time
            232.4   data required time
             17.2   slack (MET)

The terms that remain, in ps:

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - OCV derate, early, on the reference register's clock path (193.4 nominal, 180.2 early)
     - 13.2
   * - capture flop's clock arrival against the mean (204.4 nominal)
     - +11.0
   * - OCV derate, late, on the capture flop's clock path (218.2 late)
     - 13.8
   * - common path through ``clkbuf_leaf_0_clk``, not credited (48.7 early, 55.2 late)
     - 6.5 of the two derates
   * - hold uncertainty
     - 8.0
   * - hold time of the capture flop's D pin (SDFHx1)
     - 6.1
   * - driving cell (BUFx2) into the port wire, early derate
     - 2.6
   * - the flow's input buffer and its wire, early derate
     - 9.3
   * - slack without the hold buffers
     - -40.3
   * - five hold buffers
     - 57.4

So the clock side asks for 52.1 ps (38.0 of arrival difference, 8.0 and 6.1), and the data side gives 11.9 ps before the hold buffers. The repair aims at the flow's hold margin of 10 ps on its own wire estimates, and on the extracted wires the five buffers leave 7 ps above it. The derate on the two clock paths, 27.0 ps, is the largest term, so a port needs buffers even where its flop sits at the mean. Over the 177 ``mb_`` and ``ctx_`` inputs that have hold buffers, the capture flops lie between 4.1 ps before and 11.3 ps after the mean, and their hold slack at FF is +7.9 to +39.0 ps. This timing gives a worst func hold slack of +7.1 ps at FF, against sign-off's +6.8 ps, so it is close to sign-off's timing but not the same run.

The corrected sentence reads: the input-port class makes up for the 5% derate on both clock paths of about 27 ps, the common part of which is not credited, the capture flop's offset from the mean arrival of up to 11 ps, the 8 ps hold uncertainty and the flop's hold time of about 6 ps, against about 12 ps of driving cell, port wire and input buffer.
