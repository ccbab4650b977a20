Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. Each finding below has its failing case, its severity, what changed in the plan (or why nothing did) and the test or run that covers it. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - At 2 lanes the front end waited for both estimators to finish the previous macroblock, and the 8x8 estimator cannot start a block before it is quantized. Fill and walk then ran in series, 8 + 64 + 3 + 256 = 331 cycles before any overhead, over the 320-cycle budget.
     - serious
     - The front end starts macroblock n+2 once its input is complete, the lanes have finished n+1 and the output stage has released the halves of n. Estimators wait only for the blocks they need. Per-macroblock sums and selections are kept for each macroblock in flight. The slot budget is written down with the 2-lane schedule (specification, Slot budget).
     - ``workload`` (``FIGURE cycles_per_mb``, at most 320) and the throughput script at 2 and 8 lanes
   * - R2
     - A context return of 11 words was cut by a snapshot load, which has priority. A macroblock then used words 0 to 5 of one return and 6 to 10 of the one before, depending on cycle alignment, so no bench could predict it.
     - serious
     - Two banks per set. Returns write the bank that is not committed, the last word commits it, and a commit that arrives during a load waits for the load to end. The decision beat reports the generation of each set used.
     - ``contexts``: returns in traffic checked by reported generation, with a return whose last word arrives during a load
   * - R3
     - The scale memories have no write mask, so a 32-bit register write into a 256-bit word overwrote the other 224 bits.
     - serious
     - A 256-bit staging register per scale memory, filled by eight writes and committed to one word by a separate write in a cycle without lane reads.
     - ``registers``: full tables loaded through staging, levels checked at every position and QP remainder
   * - R4
     - After a core reset alone with beats 0 to 10 of a macroblock delivered, the source held beat 11 valid across the reset and the input took it as beat 0, misframing every later macroblock. Receivers had no way to drop the partial macroblock.
     - serious
     - ``mb_first``, ``lev_first`` and ``rec_first``. After a core reset the input drops beats until ``mb_first``. Receivers drop a partial macroblock at a new first beat.
     - ``core_reset``: a reset in mid-macroblock on each stream, with a beat in the first cycle after the reset
   * - R5
     - The core raised the register acknowledge with read data, and a core reset three cycles later cleared both. A ``reg_clk`` edge in that window returned an acknowledge with zero or torn data.
     - serious
     - The core half of the handshake is reset by the register reset synchronized into ``clk``, not by the core reset, and starts an access that needs the datapath only while the datapath is out of reset.
     - ``core_reset``: a core reset during a register read at several phases, checking ``rb_rdata``
   * - R6
     - A core reset returned the active scale bank to 0 after software had loaded bank 1 and switched to it, so the next macroblock was quantized from an unwritten bank.
     - serious
     - All register-written configuration is reset only by the register reset synchronized into ``clk``. A core reset alone keeps it.
     - ``core_reset``: a core reset after a bank switch, then traffic without reloading tables
   * - R7
     - A bank switch stayed pending under long backpressure, and the next table update, sent to the bank thought idle, overwrote the bank about to become active.
     - serious
     - Each macroblock takes the active bank at its first accepted beat and keeps it until its front end has finished. A commit to a bank that a macroblock holds waits with ``rb_ack`` low.
     - ``banks``: a bank switch and commits under long ``lev_ready`` backpressure
   * - R8
     - A clock gate closed at power-up blocked the synchronous reset, so a unit kept random state and a control output could be unknown after reset.
     - minor
     - Every clock-gate enable is ORed with its domain's synchronized reset.
     - the four-state run (no control output unknown after reset) and gate-level simulation from random starts
   * - R9
     - A register reset cleared the held address and data while the synchronized request still lagged in the core, so a late capture wrote 0 to address 0.
     - minor
     - The register reset clears only the request flop. An access in flight at a register reset may complete or not, as the interface note says.
     - ``register_reset``: a reset in mid-access, then read-back of the targeted and neighbouring registers
   * - R10
     - With a source pacing one beat every 10 cycles, processing could start on a macroblock whose beat 31 had not arrived.
     - minor
     - Input complete is a start condition of the front end. The interface note gives the source budget.
     - ``backpressure``: paced source
   * - R11
     - The cell estimate did not add up, and about 3,000 BUFx2 hold buffers at the memory inputs were missing, since the approved list has no fractional-drive delay cell. The frozen outline would have started near 55%.
     - serious
     - Sums corrected, hold-buffer allowance added, core sized from the first synthesis.
     - cell counts at synthesis and after placement (runs table), utilization in the floorplan check
   * - R12
     - The memories' pins lie on their west edge, so R0 faces west, and the western memory of each side-by-side pair faced its pins into a 4 um slot.
     - minor
     - R0 is pins west, MY pins east. Every memory is MY, with at least 10 um between the memories of a pair.
     - floorplan check in CI (orientation and spacing), congestion map at global route
   * - R13
     - The 760 ps logic budget assumed LVT flops, and an RVT SDFH costs about 40 ps more.
     - minor
     - Flops and clock buffers are LVT, and the logic budget is 750 ps.
     - placed timing at the slow corner (runs table)
   * - R14
     - One count of the macro area gave 5,254 um2. The kit's LEF sizes give 4,786 um2 (4 x 234.1 + 2 x 280.9 + 2 x 87.8 + 2 x 1,556.1).
     - none
     - No change.
     - floorplan script, which reads the LEF sizes

Second review
-------------

A second reading of the plan after RTL freeze worked three more cases through it. Two held for the design as built and were fixed. The third was already answered by the specification. The directed checks named below failed on the RTL before the fix, except the one for S3, which passed on it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Under sustained traffic a SCALE_COMMIT to the bank that SCALE_BANK selects never ended, because every new macroblock took that bank before the one ahead of it released it. ``rb_ack`` stayed low, so software could not switch the bank or clear enable. In a second form, a register reset after beat 10 cleared enable, ``mb_ready`` fell, and the cut macroblock held its bank while software reloaded that bank before setting enable. Only a core reset ended either.
     - serious
     - A macroblock whose first beat was accepted always completes its input, whatever enable does. While a commit waits for the selected bank, no new macroblock is taken, so the wait ends once the macroblocks in flight have passed their front end.
     - ``banks``: a commit to the selected bank in sustained traffic, acknowledged while queued macroblocks wait. ``register_reset``: a register reset after beat 10, then a commit to the held bank with enable clear.
   * - S2
     - A core reset during a context return lost the words in the input buffer. The return went on, and its last word committed a bank that mixed two returns, so later rates were wrong with no error. The committed bank and the generations were already kept by a core reset, as register-written state.
     - serious
     - A set commits only if every word has been written since the last write of its last word. Otherwise it is discarded, and macroblocks keep loading the last complete set. No return word is written while the core is in reset.
     - ``contexts``: a 4x4 return cut by a core reset during a load. ``registers`` and ``core_reset``: SNAPn writes that leave a word out.
   * - S3
     - A return writes the 4x4 set and then the 8x8 set, so a macroblock that loads between the two commits uses contexts from two returns. The plan named one generation in the decision beat, so the result could not be predicted.
     - minor
     - No change. The decision beat carries the generation of each set, and the bench checks every macroblock against both. The two sets hold disjoint contexts, so each estimator uses the newest complete state of its own contexts.
     - ``contexts``: paired returns swept across the loads, with at least one macroblock whose generations come from different returns

Third review
------------

A reading of the landed design after the second review found three more points. None changes what is seen at the ports in operation.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - Both modes held ``scan_en`` by case analysis, so the delay of its buffer tree to the SE pins and the clock gates was timed nowhere, although the change from shift to capture depends on it. The tree's fanout was a fixed 16.
     - minor
     - Shift mode times the tree. The specification's limits give ``scan_en`` no port budget in shift mode, and an input delay failed the early sign-off run for that reason, so ``scan_en`` is bounded like the asynchronous inputs, to 943 ps from the pin. The tree takes each level's fanout from the slew at its loads and must meet that bound (specification, section Scan).
     - sign-off ``slack``, ``sdc`` and ``constrained`` in mode ``shift`` (r09, r10)
   * - T2
     - Three mutants survived the sign-off's mutant check: the front end's clock gate with its test enable inverted (22), context 33 of the 8x8 estimator loaded from every snapshot word (27), and the input stage's complete-half condition inverted (100). A test-mode bench step was proposed for the test enable.
     - minor
     - No bench step can catch them. Test mode opens every gate through its functional enable whatever the test enable does, the context port always sends word 8 of a load last, and the scheduler reads the complete half only with complete, when it holds the same half. With each mutant the eleven bench runs gave the RTL's port trace cycle for cycle. Mutant 100 is proved equal to the RTL at the unit's boundary. The proofs for 22 and 27 ended without an answer, so both stay listed as surviving.
     - ``tools/mutant_equiv.sh`` (proof of 100, seen failing on a changed mutant), sign-off ``mutants`` (28 of 30, 19 of 20)
   * - T3
     - The sign-off's IR figure charges each memory the power of its model plus 1.5 mW, 62.0 mW for the ten, where the specification assumes 1.5 mW each (15 mW). The measured drop is therefore higher than the specification's case, not lower.
     - none
     - No change to the design. The README and the integration notes say how the figure is formed, and our own IR stage gives the drop with the specification's 1.5 mW.
     - sign-off ``ir`` and ``make ir`` (r10)

ECO 1 review
------------

The plan for the transform-size bias (TSIZE_BIAS, specification section Decision) was read against the released specification, the interface note and the routed release 1.0 before any change was made. Two findings are serious and four minor. Each was answered in the plan before the patches were written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - Stitching the 16 new flops into one ``clk`` chain makes it 16 flops longer than the others, and the scan target check requires the 15 ``clk`` chains within one flop of each other.
     - serious
     - The new flops join the walk over the clock leaves that the clock-tree stage made, and the 15 chains are cut again along it. Only scan-in connections at the moved cut points change, and each chain keeps its end flop.
     - floorplan and scan target check and scan shift simulation on the ECO layout
   * - E2
     - The nearest clock leaves to the new adder belong to the decision unit's clock gate, which is closed while the unit is idle. A write between pictures, or a register reset while idle, would then not reach the flops although ``rb_ack`` rises.
     - serious
     - The flops sit in the register unit beside CONTROL and SCALE_BANK, on their ungated leaves of ``clk``.
     - ``bias`` bench run: a write with the unit idle, then a picture. Equivalence of the ECO netlist with the patched RTL.
   * - E3
     - The released register run probes 0x010 as an unmapped address and expects 0, so it fails on the changed design.
     - minor
     - The bench patch takes 0x010 out of the unmapped probes and reads the register back instead.
     - ``registers`` run of the patched bench
   * - E4
     - The released bench already has a near-threshold run, and changes to the release's own bench are not part of the ECO patch.
     - minor
     - The ECO patch extends the near-threshold run with the bias. The release bench's blind spot for a wrong 8x8 context load is tried on its own, with a changed copy against the whole bench.
     - ``thresholds`` run of the patched bench, and the context-load probe on the release bench
   * - E5
     - Timing repair on the routed database may resize or move cells of release 1.0, which breaks the frozen placement and a goal of no moved cells.
     - minor
     - Every release 1.0 instance is dont_touch during the ECO's repair, and every one is locked while the new cells are legalized.
     - sign-off ``frozen`` (placement) and the ``cells_moved`` goal
   * - E6
     - Between pictures up to three macroblocks can still be in flight, and they take a new value written then.
     - minor
     - The interface note gives the exact switch: clear enable, wait for STATUS bit 1, write TSIZE_BIAS, set enable.
     - ``bias`` bench run: a write in mid-traffic, each macroblock checked against either value

Compact-outline review
----------------------

The plan for the compact derivative (release 1.2) was read against the requirements, the released specification and settings, and the run records of release 1.x. Nothing was run for it, and the grid script was not read, so the strap pitch and the drop were not judged. One finding is serious and two minor.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - The plan took the 65% outline as 18% less area, but the memories and their halos take about 6,420 um2 in either outline. The rows for logic shrink from about 21,400 to 16,300 um2, so the cells after scan insertion fill about 62% of them at the start and the release's final 11,005 um2 would fill 68%. The release's density of 0.62 with its 45% screen over the middle band cannot place that, and the first global route would never exist.
     - serious
     - The rows outside the memories and halos are budgeted. The first trial places at a density of 0.70 with the middle band at 55%, and the band, the pair spacing, the pin halos and the screens are set from the trials' congestion maps. Detailed routing starts only with no gcell edge over capacity. A floorplan that cannot route at 65% falls back to the next grid step as a listed miss.
     - run r12 (trials c1 to c25) and the derivative's sign-off
   * - C2
     - The locked goal ``die_area_um2`` at most 24,200 is a ceiling only. It does not pin the aspect, and it leaves no room for the next grid step (24,914 um2) if 65% does not route.
     - minor
     - Kept as a ceiling, which an area target is. The aspect and the utilization are held by our own floorplan and scan target check, and a fallback would be a listed miss, not a relaxed limit.
     - ``make compact-check-targets`` on the derivative's floorplan
   * - C3
     - The plan's base of 14,745 um2 is the 53% target applied to the release core, not a measured figure. Snapped to the site grid, exact 3:2 starts at 65.2% and 65.0% needs an aspect of 1.504, so a check of exactly 65% and 3:2 would reject both.
     - minor
     - The outline comes from the derivative's measured area: 65.30% on the exact 3:2 core of 184.680 x 123.120 um, and 65.0% on the widest core under the ceiling, 185.544 x 123.120 um (aspect 1.507, die 24,196 um2), which the derivative keeps. The check holds 65.0% and the aspect of 1.5 each within half of what one step of the 60-site by 8-row grid changes.
     - ``make compact-check-targets``, and ``make compact-check-targets-step-bad``, which needs the check to fail on an outline one step larger

Speed-grade review
------------------

The plan for the 1.25 GHz speed grade (release 1.3) was read against the requirements, the whole plan, and the released specification, integration notes, README and run records. Nothing was run for it. Three findings are serious and two minor, and one figure of the plan was corrected: with a read of 240 ps, 25 ps of setup, 28 ps of uncertainty and about 30 ps of OCV, about 475 ps of an 800 ps cycle remain after a memory read, so the release's rule of at most one level of multiplexing ahead of the first flop stands.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The plan took the estimators as the limit of the throughput and the front-end stages as free. At 2 lanes the front end measured 300 cycles from start to done against 272 and 270 for the estimators, and the front end of n+2 starts only when the whole front end has finished n+1. About nine stages of fill and drain there give about 312 cycles, and a scale read that is not fetched a group ahead costs a cycle in each of the 32 groups (335). The lane analysis would still pass, since it checks only when the last 8x8 block is written.
     - serious
     - The slot budget of release 1.3 is measured stage by stage on the grade's RTL. The grade adds one cycle to the front end (the reconstruction's row sum) and none to the lanes or the estimators, so the front end takes 302 cycles and the workload 304 at 2 lanes, 16 under 320. The earlier start of the front end and the early scale fetch were therefore not needed, and more lanes were not either.
     - the throughput script at 2 and 8 lanes (304 and 274), the bench's ``cycles_per_mb`` goal, and the specification's release 1.3 slot budget
   * - G2
     - A trial gate of -40 ps at placement on the release grid leaves no room. Release 1.x went from +44 ps placed to +24.7 ps signed off, its M5 straps alone cost 18 ps, and the grade's grid is to be redesigned. A netlist that just meets -40 ps would sign off near -31 to -60 ps.
     - serious
     - The trial places on the grade's own grid, again after each grid change, and the gate is +20 ps or better at SS with scan, clock gates, OCV and uncertainty in. The grade passed it at +24.1 ps with release 1.0's pins, and its RTL was frozen there.
     - run r14 (placements t0 to t7)
   * - G3
     - The integration notes give the chip's top what is left of 2% after the partition's 1.75%, and each copy of the grade draws about 14% more. At the plan's 1.8% the partition and the top would sum to about 2.09%, and a redesigned grid might move the M8 and M9 straps, which are the abstract's supply pins.
     - serious
     - M8 and M9 stay exactly as in release 1.x. The grid below them is redesigned at the memories' pins (M5 straps widened, M7 every 5.4 um at half width), and the grade's drop is held to 1.7% on each rail by our own target beside sign-off's 2%. The integration notes give the new current of a copy.
     - sign-off's ``ir`` figures, ``make grade-signoff-own`` (the abstract's supply pins against release 1.0's, and the drop at 1.5 mW a memory and at the memories' Liberty power against 1.7%)
   * - G4
     - CI already takes 21 minutes, and the grade adds a synthesis, a placement and an early sign-off whose shift-mode audit alone took about 10 minutes on release 1.0.
     - minor
     - The grade's chain (locked bench with mutants and coverage on the grade's RTL, synthesis, placement, target checks, early sign-off) runs beside the other chains with a budget of its own, and a fresh clone was timed before and after its rules landed.
     - CI time on a fresh clone, in the README
   * - G5
     - The release's shift-mode constraints bound ``scan_en``, the idle functional ports, the crossings and the resets with a written 943 ps, so constraints that differ from the release's in the period only would keep 943 ps.
     - minor
     - The grade's constraints are written from the release's by ``flow/period_sdc.py``, which sets the core period in func mode and turns each written bound of shift mode into one variable, the func period of 800 ps. It fails if the release's files no longer have the expected lines.
     - sign-off's ``exceptions`` and ``sdc`` checks on the grade, and the grade's constraints in ``build/grade/constraints``

Power-recovery review
---------------------

The plan for release 1.4, memory clock gating of the speed grade, was read against the requirements, the whole plan, the released specification, the memory wrappers, the constraints, the clock-tree hooks, the run records and the kit's memory Liberty. Nothing was run for it. Two findings are serious and five minor.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - The clock-tree hook takes every memory clock pin off its net before the tree is built and puts each memory back on a buffer of its own, found by a walk that never passes a clock gate. With a gate in the wrapper the pins would come back straight onto the gate's output: a small gate driving a macro pin takes about 150 ps at SS with a 310 ps transition, past the 60 ps clock slew bound, read data would launch that much later (about 325 ps left after a read instead of 475), and about 70 ps more hold at FF on some 1,200 memory inputs would need thousands of buffers.
     - serious
     - Behind a release 1.4 setting, the gates' clock pins come off the tree instead, and after it each gate stands beside its memory's clock pins on a tap of the register tree, chosen to bring the pins to the mean register arrival, with a BUFx12 from the gate to the pins. Every gate enable is budgeted about 70 ps earlier than a release 1.3 macro enable (specification, Release 1.4 memory clock gates). Releases 1.0 to 1.3 run the hook as before.
     - run r18: each memory pin's arrival and slew at the tree stage against release 1.3's, the memory-input hold class, sign-off's ``slack``, ``electrical`` and ``clocks`` checks
   * - P2
     - "Computed a cycle earlier and registered" cannot hold for the snapshot and scale memories, whose enables arbitrate register-port writes against port traffic. A registered copy of the scale commit's grant is 0 in the first grantable cycle and in the first cycle after a core reset, so the macro would see its enables with no clock edge while ``rb_ack`` rises, and the table word would be lost. Deciding a context return a cycle earlier would put a gate on the ``ctx_`` input (17.8 ps of slack at SS) or halve the return rate.
     - serious
     - Each gate enable is a flop-built superset of its macro's enable: the load, return and register-write requests for the snapshot memories, the launch and the commit request for the scale memories, and the macros keep their exact enables. The specification works through register writes, an empty return buffer, the first cycle after each reset and back-pressure on every output. The context port keeps its ``ctx_`` paths and return rate.
     - the locked bench on release 1.4's RTL (``registers``, ``banks``, ``contexts``, ``core_reset``, ``register_reset``), and the gate probe (``make lowpower-probe-gates``), which catches a gate one cycle late and a gate held open
   * - P3
     - The plan's access counts were too low: about 884 memory clock pulses a macroblock at 2 lanes against the plan's 344, so about 9.8 mW for the memory clocks and about 41 mW in all.
     - minor
     - The counts come from the workload run on the RTL (``tools/memory_activity.sh``): 884 enable cycles of 4,930 pulses in release 1.3, 758 pulses in release 1.4 at 2 and 8 lanes. The estimate was made from them before any layout.
     - runs r16 and r17
   * - P4
     - ``power_mw`` averages the whole workload run, including about 16 us of resets and table set-up ahead of the macroblocks. With gating the set-up draws far less than the traffic, so the average would understate the steady power and the current a copy.
     - minor
     - The 50 mW goal is judged over the window in which macroblocks flow (16,243 to 28,075 ns of the run at 800 ps), release 1.3 is measured again over the same window (96.3 mW against 85.4 over the whole run), and both figures are reported.
     - sign-off's ``power`` check with the window of ``signoff/tsd_1g25_lp.toml``, run r16
   * - P5
     - A cap of 3,504 hold buffers is the best of release 1.3's three layouts of one netlist (4,260, 4,031, 3,504), and "64,323 plus the gates" left out the gates' buffers and any enable flops.
     - minor
     - Hold buffers are held within release 1.3's spread of 3,504 to 4,260, counted by class at each stage with the memory-input class on its own, and every added instance is counted.
     - ``make lowpower-hold-classes`` and run r18
   * - P6
     - "Taken in place of release 1.3 without a change" was held by no target, while the chip balances its tree to release 1.3's mean port-register arrivals and a rebuilt tree moved them by 35 ps before.
     - minor
     - Each mean arrival of ``clk`` within 10 ps of release 1.3's at SS, TT and FF, held by buffers in front of the root, and ``reg_clk`` brought to release 1.3's too. The views' read-back runs at 800 ps.
     - ``make lowpower-arrival-target`` and its failing case, the views' read-back, run r18
   * - P7
     - The plan allowed CI 25 minutes, while the requirements aim at 20 and a fresh clone took 12 minutes with the grade's chain.
     - minor
     - Release 1.4's chain runs beside the others, and a fresh clone was timed before and after its rules landed.
     - CI time on a fresh clone, in the README
