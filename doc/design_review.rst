============================
Daisywheel-SDM Design Review
============================

The plan was reviewed against the requirements before design work, and each fault below was shown with a case that fails.
The table keeps each case, the fix now in the Daisywheel-SDM Specification, and the bench run or run record that must show the fix.
Cases DR14 to DR18 were found on a second reading of the plan, and DR19 in the design of the egress.
Cases DR20 to DR23 were found on a reading, against the requirements and the plan, of the changes made after the routed freeze: the loop restructure, the removal of ``llr_tag``, the top grid, the ECO and the hand-off views.
The same reading found these to hold: both loops equal the frozen RTL by the modular identity, with the reference taken from the RTL freeze and registers paired; the ECO's arithmetic fits its widths; the ECO's cone copy matches 119 gates added, 72 removed and none moved; the grid derivation's currents, resistances and 4.25 mV total recompute; and every README figure traces to a run record.
Cases DR24 to DR27 were found on a reading of the plan for the 1 GHz speed grade, its locked limits and release 1.0.1.
That reading found these to hold: the absolute port budgets, the 111 ps and 222 ps lost on the port paths, the scaled macro power, the throughput goal and the locked limits agree with the plan, static IR drop should rise only slightly, and utilization may reach about 56% in the release 1.0 outline if cells are upsized.
Cases DR28 to DR32 were found on a reading of the plan for spare cells in the 1 GHz base and a metal-only ECO on them, together with sign-off's frozen checks and the released ECO record and configuration.
That reading left two questions to the layout, since it read none: whether the clusters have the sites and pin access for the mapped cone, and the cone's setup and hold at 1 GHz on spares.
The layout answers both in the Daisywheel-SDM Specification, section Metal-only change at 1 GHz.
Cases DR33 to DR37 were found on a reading of the plan for power recovery at 1 GHz, sign-off's notes on power, the 1 GHz constraints, stage scripts, locked limits and run records.
Case DR38 was found after that reading, in the run record of the power levers.
Cases DR39 to DR44 were found on a reading of the plan for idle clock gating at 1 GHz, the RTL, the design descriptions and the release 1.3 records.
That reading found these to hold: the targets' arithmetic, the first cell of a group (the holding register runs on the free clock a cycle before the take), the forward metric left frozen at idle (only cell 0 stores it, and no output reads that value), the register files' enables (valid registers), the clock-gating check with every enable from a register, and the ``ctrl_clk`` window, which hold limits.
It left two questions to the runs: whether sign-off's proof that a gate-enable mutant changes no output is decided, and whether the enables fit the engine's area.
Cases DR45 to DR47 were found on a reading of the plan for the eight-channel derivative, the top's dispatch and egress RTL, the locked testbench and model, the sign-off configurations and design files, the 1 GHz top's floorplan script and the ECO make rules.
That reading found these to hold: the outline (432.97 by 140.99 um, 61,044 um2, under the 62,000 um2 limit), the egress pins at about 0.5 um in the middle third of the south edge, the throughput goal, which reads the testbench's lane total, the egress packer and group-last FIFO, which do not depend on the lane count, the limits, which differ from the 1 GHz top's in die area alone, the port budgets, and scan with the engines' chains on ports 0 to 3 and the top's on ports 4 to 11.
Bench runs are named by their ``+test`` plusarg, and runs and run records that do not exist yet are marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR1
     - An excluded branch given a large negative metric wraps in an 11-bit modulo compare. With both predecessors at 100 and a branch metric of 3, the difference of 1,027 reads as -1,021 and a non-codeword path wins. No finite penalty works once the spread reaches 384.
     - high
     - Excluded branches and unreachable states are left out of the select by construction, with fewer inputs chosen from the step counter. The metric width is derived from the spread bound (1,275), which gives 12 bits.
     - model check, ``test=mode35`` (flat and extreme cells)
   * - DR2
     - A 64-bit word per cell cannot hold three branch metrics and 18 low-bit maxima, so the backward pass cannot form max-log low-bit LLRs.
     - high
     - A 63-bit branch record of best digit, two 8-bit offsets and nine differences saturated to 15, with the argument that the clip at 7 hides any saturation.
     - model check on at least 20,000 random cells per mode, every bench run against the model
   * - DR3
     - Table sets chosen by number alone. A rewrite of the loaded set is never broadcast again, the loaded-set register is trusted after reset, a write during a broadcast mixes rows, and a mode change alters a queued codeword.
     - high
     - A valid bit beside the loaded-set number, cleared by reset and by any write to the set. Set and mode latched at the first beat. Writes held during a broadcast. ``bvalid`` after the macro write.
     - ``test=tables``
   * - DR4
     - A partial last egress beat that passes through the egress macro loses ``tlast`` and ``tkeep``, so two codewords merge.
     - medium
     - A flop FIFO of codeword ends beside the egress macro.
     - ``test=backpressure`` (9-group codeword, ``tready`` low as its last beat forms)
   * - DR5
     - A codeword with an odd number of groups cannot be sent, since a 9-group codeword becomes 10 groups.
     - medium
     - ``s_axis_tkeep`` marks a one-group last beat, and the outcome of every other ``tkeep``, of index bits 7:6 and of ``tuser[3:2]`` is specified.
     - ``test=malformed``
   * - DR6
     - The stall freezes the lane tables during a broadcast, so a single low ``tready`` cycle loses a row and the next codeword uses a mixed table.
     - high
     - The table write path is never stalled.
     - ``test=tables`` (``tready`` toggling through a set change)
   * - DR7
     - The top leaves core reset two cycles before the engines, accepts a beat while the lanes are still in reset, and can lose group 0, which hangs the egress.
     - high
     - The top's core logic leaves reset from the last stage of the engines' reset pipeline, and the minimum reset lengths are derived from that path.
     - ``test=core_reset``, ``test=reset_min``
   * - DR8
     - With ``m_axis_tready`` held low, the stall gates stay closed through a core reset, the lane registers never see it, and old groups appear afterwards.
     - high
     - Both stall flops reset to 0, and every stall-driven gate enable is forced on during reset.
     - ``test=stall_reset``
   * - DR9
     - A one-cycle ``clk`` event on the wrong phase is missed by ``ctrl_clk``, a ``ctrl_clk`` strobe acts twice on ``clk``, and a core reset drops a pending table write so ``bvalid`` never comes.
     - medium
     - Crossing requests are levels held until acknowledged, and event counters run on ``clk`` and are read through the core request.
     - ``test=axil``, ``test=core_reset``
   * - DR10
     - The 393 signal nets of a 64x256 table cannot leave the 8 um strip beside it in a 41 um column, so all twelve lanes fail to route.
     - high
     - Tables staggered or mirrored so that each pin edge faces at least 12.6 um of open logic, and the floorplan proved by a global route before placement tuning.
     - run record of the engine global route (planned)
   * - DR11
     - The macro Liberty is a typical view, and the kit's cells slow by 1.4 to 1.5 at SS, so a macro path closed with a 10% derate can fail by 65 to 87 ps.
     - medium
     - Macro outputs registered and inputs driven from flops, a 1.5 derate on macro arcs at the slow corner, and figures on the typical view marked as estimates.
     - run record of the first engine timing at SS (planned)
   * - DR12
     - The lane-count rule can choose four lanes, which need a longer strip and are egress-bound at 4.0 LLRs per lane-cycle.
     - medium
     - Rule kept. Four lanes are taken only if the cell count calls for them, with the plan redrawn and the costs stated.
     - run record Lane count from the first synthesis, ``test=workload``
   * - DR13
     - A table-set change idles every lane for about 123 cycles (96 reads for 64 rows and a full drain), 73% throughput when codewords alternate sets.
     - medium
     - Rows stored so that one cycle reads a whole row (64-cycle broadcast), and the cost of a change stated.
     - ``test=tables`` (prints the cost)
   * - DR14
     - A window write to set ``s ^ 1`` meets the broadcast of set ``s`` on the single-port macro that holds both, so either the write or a broadcast row is lost.
     - high
     - Every table write is held while any broadcast runs.
     - ``test=table_race``
   * - DR15
     - After one backpressure event an overflow buffer may never empty, because shared reads and writes of its single port carry at most 128 bits a cycle, below the full-rate need.
     - high
     - While the macro holds data and the downstream side is ready, reads have priority, and new data is held off by ``s_axis_tready`` at ingress and by the stall at egress until the macro is empty.
     - ``test=backpressure`` (throughput after backpressure)
   * - DR16
     - A codeword accepted before a table rewrite reaches its lookups after the first rows are rewritten and is decoded with a half-written table.
     - high
     - A busy bit per set in ``STATUS``, a write to a busy set waits, and software stops a set's codewords and waits for its busy bit before rewriting it.
     - ``test=table_race``
   * - DR17
     - The engine boundary does not say when frozen LLR outputs stop being new data or in which cycles the ``cell_`` inputs are sampled.
     - medium
     - The boundary contract: ``cell_valid`` captured in every cycle with one waiting group per lane, ``llr_valid`` one pulse per cell and 0 whenever the stall pin was high two cycles earlier, and the stall timing.
     - ``test=backpressure``, ``test=soak`` with random stall
   * - DR18
     - The ECO's "x minus x/4, rounding half up" has two readings. Rounding the result gives 5 for ``x = 6``, while rounding ``x/4`` first gives ``6 - 2 = 4``.
     - medium
     - One integer formula, ``floor((3x + 2) / 4)``, the specification's reading, with worked values in the specification. Halves round toward plus infinity, so the result is not odd-symmetric (``x`` = 2, 6, -2, -6 give 2, 5, -1, -4). The drive maker's qualification of scaled LLRs is pending and must confirm this reading.
     - ``make model-check-eco`` and its fault case ``make model-check-eco-fault`` (half-down copy), in CI and in ``make signoff``; the bench runs of the ECO revision in its sign-off runs
   * - DR19
     - An egress stall raised on the occupancy of the four-beat skid does not cover codewords of one to three groups. The packer, not the output, is the bottleneck, so the skid never fills, no stall is raised, and a lane's next group overwrites a completed group in its reorder slot before the packer reads it.
     - high
     - Every lane is stalled once a completed group has waited 3 cycles unread, which freezes the lane one cycle before it could overwrite the slot. The skid covers output backpressure only.
     - ``test=malformed``, ``test=soak``, slot-overwrite assertion in the egress
   * - DR20
     - In shift mode ``scan_en`` is held at 1, so every clock gate's test enable is 1. The kit's gate models the rising clock edge only in its default arc, which an open timer disables once a conditional arc's condition (enable or test enable at 1) is true, so the registers behind every lane gate go unclocked with the handed-off shift constraints, while the read-back compared only two sessions of the router's timer and passed.
     - high
     - The shift branch of both constraint files holds at 1 every load of ``scan_en`` behind its buffer and inverter tree and leaves the clock gates' test enables free, with no false path, and ``scan_en`` gets the scan ports' driver and input budget so that the test enables are timed. The read-back fails on a register clock pin that misses a clock edge, on anything that ``check_setup`` lists as untimed, and on an open-timer worst slack more than 1.0 ps from the writer's.
     - ``make handoff-check`` in both modes at the three corners, both levels and revisions, with the port-held and slack-apart fault cases in ``handoff-check-fault``; sign-off's shift-mode timing; run record Hand-off timing in both modes
   * - DR21
     - The scan flush simulated the placed netlists. Hold repair at clock tree, route and finish then buffers the shift paths, and the ECO rewires the ``llr_high`` registers' inputs, so no delivered netlist, and no netlist of the ECO revision, was ever shifted through.
     - high
     - Every chain of the final netlists of the engine, the top with its four engines, the ECO engine and the ECO top is flushed in ``make signoff``, and each link is traced back from its flop's scan input, through buffers, to the flop before it in the chain table. CI keeps its flush of the placed engine.
     - ``make scan-flush`` and ``make scan-flush-fault`` (a cut link and two exchanged stages in the final ECO engine), own checks of ``make signoff``; run record Scan flush of the final netlists
   * - DR22
     - ``make model-check-eco``, the only check of the ECO model against the worked values, ran in neither CI nor ``make signoff``, and its fault was an inline substitution in a make file.
     - medium
     - The check and its fault case are CI steps and own checks of ``make signoff``, with the fault input in tests/cases. The reading is stated in the integration notes beside the pending qualification (DR18).
     - ``make model-check-eco``, ``make model-check-eco-fault``
   * - DR23
     - "Top unchanged" compared the base and ECO tops' routed DEFs, which are copies of one file, and the engine abstracts by size and pin names only.
     - low
     - The ECO engine's and top's LEF are compared with the base ones section by section, byte for byte but for comment lines, and the pin names, directions and bus widths of their timing views at each corner. The shared top DEF is kept, but is no longer taken as the evidence.
     - ``make handoff-check`` (the ECO comparison of both levels), with the moved-pin and turned-pin fault cases in ``handoff-check-fault``
   * - DR24
     - A 1 GHz fix in a file that the 900 MHz revisions share (the combiner RTL, the constraint files' period of 1,111 ps and engine budget of 667 ps, the 667 ps ``scan_en`` delay of five stage scripts) rebuilds the 900 MHz base. Its routed DEF is the frozen start of the released ECO revision, so the ECO would be redone on a new base and its patch might no longer apply.
     - high
     - The 900 MHz revisions are frozen. The 1 GHz grade has design descriptions, constraints and stage scripts of its own, selected by ``GRADE=1g`` and built in build/1g. An RTL change for it would be a patch on a copy, proved equivalent to the frozen RTL; none was needed.
     - ``make frozen-layouts`` in ``make signoff`` (routed DEFs and GDS against release 1.0.1's digests), with the moved-cell and shifted-shape fault cases in ``make frozen-layouts-fault``
   * - DR25
     - Closing 1 GHz by sizing and placement inside the lanes can use up the combiner's room for the ECO's gates, and the grade would ship with no ECO revision.
     - high
     - ``engine_1g_eco`` and ``demapper_1g_eco`` are built with the same patches and ECO script on the routed 1 GHz base. The 1 GHz closure leaves the combiner's clip stage and density alone.
     - whole sign-off of both, ``make eco-targets-1g``
   * - DR26
     - The top's estimated 13 ps shortfall at 1 GHz is read through engine timing models written with the router's joint-input timing, while flat timing gives about +28 ps, so sizing the top or changing RTL against those models would fix a path that is not short.
     - medium
     - The 1 GHz engine models are written with single-input timing, and the top's tree allows for the insertion delay of the routed 1 GHz engine's models. Hold is judged flat at FF.
     - ``make flat-timing-1g`` against the top's sign-off figure, run record Speed grade at 1 GHz
   * - DR27
     - Figures derived from 1,111 ps stay in place at 1 GHz: the reset inputs' 1,111 ps bound, the 100 ps port-register skew budget derived from a 667 ps top share, and the flow's 30 ps margin against sign-off's port-register bar (55.5 ps at 900 MHz, 50 ps at 1 GHz).
     - medium
     - Each is derived again in the specification's section Speed grade at 1 GHz: 1,000 ps, 90 ps and 25 ps, with the engine budget at 600 ps.
     - ``make check-targets-1g`` with the 90 ps skew bound, ``make own-targets-faults-1g``
   * - DR28
     - The changed nets are routed incrementally on the routed database, as the 900 MHz ECO does (379 nets routed again). The router then moves neighbouring wires and clock trunks whatever their wire type, so M4 and M5 change and a frozen check that holds them fails. A hold miss from a moved neighbour (the 900 MHz ECO engine has +7.0 ps at FF) could only be mended with reserve buffers, which a rule of cluster cells alone forbids.
     - high
     - The changed nets are routed in a session of their own, started from the cut layout with every other net made special and held, and their wiring is spliced into the base. M5 and V4 are held, chosen from trial routes with M3, M4 and M5 as the top layer. Buffers and inverters of the general reserve may mend hold, and this change needs none.
     - whole sign-off run of ``engine_1g_eco`` with the base layers and M5 and V4 in its frozen table (pass, every frozen figure zero, setup +103.0 ps, hold +5.6 ps); the layer count of ``make eco-engine-1g`` (M1 to M4 and V1 to V3 changed, V4 and M5 held); ``make eco-trial-1g``
   * - DR29
     - With its frozen table keeping only ports, pins, pin order, outline and clock tree, ``engine_1g_eco`` would pass an ECO that adds cells as metal-only. The ECO targets check requires between 1 and 180 added gates, so a correct metal-only ECO fails it.
     - medium
     - The frozen table of ``engine_1g_eco`` also holds the base layers and M5 and V4. The targets check has a metal-only mode for the 1 GHz grade alone: no cell added, removed, moved, turned or resized, pin shapes and clock nets unchanged, used spares in every lane cluster and only reserve buffers and inverters outside them, and every unused spare tied. The 900 MHz ECO keeps its gate count targets.
     - whole sign-off run of ``engine_1g_eco``; ``make eco-targets-1g``; ``make eco-targets-fault-1g`` (one buffer added and one spare moved a site, tests/cases/eco_metal_fault.awk, and the base taken as its own ECO, with no spare used)
   * - DR30
     - Spare flops kept out of the chains are unscanned flops in a full-scan design, and the first change that uses one breaks the rule that a new flop joins an existing chain.
     - medium
     - The seven spare flops are scan flops with ``CLK`` on ``clk``, ``SE`` on ``scan_en`` and ``D`` tied low, stitched into the engine's two chains by location. They are made ``dont_touch`` only after the clock tree is built, because the tree builder stops at a flop that it may not change.
     - ``make scan-flush-1g`` on the final 1 GHz netlists, with the spare flops in both engine chains; the spare-flop check of ``make check-targets-1g`` (clock net, scan enable, ``SI`` and ``QN`` in a chain)
   * - DR31
     - About 415 spares at 0.13 to 0.15 um2 add about 0.35 points, not 0.2, to the engine's 54.15% on its 17,127 um2 core.
     - medium
     - The engine must still read 54% from its routed DEF, below 54.5%, in the released outline. Area recovery on paths with slack freed no area, so the general reserve was sized to fit, on a 22 um grid of 19 groups. The engine's spares are 417 cells with their ties, 40.2 um2, and the routed engine reads 54.43% in the targets check (54.32% in sign-off's report).
     - ``make check-targets-1g`` with the spare table and the 54.5% bound, and its fault cases in ``make own-targets-faults-1g`` (a cluster short of a type, an untied spare) and ``make own-targets-crowded-1g`` (a crowded core); whole sign-off run of ``engine_1g`` with the spares (pass, setup +102.9 ps at SS, hold +5.5 ps at FF, IR drop 0.89%)
   * - DR32
     - Spares at the top cannot be used by this ECO, which keeps the top unchanged, and they force the top with the grade's thinnest margins (+3.9 ps hold at FF, 35.9 ps port-register skew against 50 ps) to be closed again.
     - low
     - No change of plan. The top is placed and routed again in any case, because the engine's timing models change, and once its masks are released it can take later fixes only on spares. Its reserve is 11 groups of 77 spares without flops, smaller than the engine's reserve of 140.
     - whole sign-off run of ``demapper_1g`` (pass, setup +17.7 ps at SS and hold +4.9 ps at FF, after the top's hold repair was raised to 20 ps clear, which 10 ps left 0.8 ps short); ``make flat-timing-1g`` (+28.2 ps, +5.1 ps); the top-reserve check of ``make check-targets-1g``
   * - DR33
     - Each lever was to be judged by sign-off's power check at clock tree or global route, but sign-off reads power only from the final netlist with extracted parasitics, and its early run has no power check. A tree-built database lacks the signal wire and the clock nets' load that the clock lever changes.
     - high
     - Each lever is judged by sign-off's power check on a routed and extracted database. Earlier stages only rank candidates.
     - runs/power_1g.rst, the table of trials read by ``signoff run --only power`` on routed engines, and the breakdown by unit of ``make power-breakdown-1g``
   * - DR34
     - Tree changes were bounded by the 90 ps port-register budget across the levels, but sign-off fails a port register more than 50 ps from its level's mean and a clock pin with more than 60 ps of slew.
     - high
     - Tree changes are bounded by 50 ps per level at the port registers and 60 ps of clock slew, with the port-clock step and flat hold at FF run again after each change.
     - ``signoff run --only power,clocks`` on each trial tree (kept tree: clock slew 40.6 ps, port registers within 10.5 ps); the whole run of ``engine_1g``; ``make flat-timing-1g``
   * - DR35
     - A 5% agreement on the total is larger than the recovery aimed at, and the fixed SRAM figure hides an error in logic power. Carried into idle and shift, the fixed SRAM figures add power that the SRAMs do not draw.
     - medium
     - The own reading agrees with sign-off's logic power within 2% and with its differences in sign. The own idle and shift figures scale SRAM power by accesses and clock.
     - the integration notes' power table (Power by load), ``make power-reading``, ``make power-locate`` and ``make power-sign``
   * - DR36
     - Leakage at the typical corner is too small for a threshold-voltage swap to show, and new RVT libraries in the shared list would let the 900 MHz repairs pick new masters.
     - medium
     - Threshold voltage is not a lever. Leakage is reported at the slow corner. Any setting of the recovery is read by the 1 GHz stages alone (the clustered tree hook is named only by the 1 GHz engine).
     - ``make frozen-layouts`` in the release 1.3 record; the integration notes' leakage figures at SS (Power by load)
   * - DR37
     - Release 1.2 changed the top's placement and its hold margin at once, so a fix of either alone may not be the cause, and useful skew or fewer hold buffers on inputs timed from the clock's mean arrival only trade hold for setup.
     - medium
     - Tops that differ in one factor were routed and read. The spares in the egress were the larger cause. The mend keeps the egress spares clear of the ``m_axis_tready`` cone, widens the hold margin on ctrl_clk registers alone, and repairs setup on global routes to the 50 ps bar.
     - runs/power_1g.rst, section The top's setup at SS; the whole run of ``demapper_1g``
   * - DR38
     - The plan took ``macro_power_mw`` for the limits' fixed SRAM figures alone (15.0 mW an engine), so it put the engine's logic at 53.1 mW and the 5% target at 50.4 mW. Sign-off's ``macro_power_mw`` also holds the SRAM models' Liberty power (41.55 mW an engine), which no layout change moves, so 50.4 mW cannot be reached and the lever sizes were five times too large.
     - high
     - Logic power is ``power_mw`` less ``macro_power_mw``: 11.54 mW in the release 1.2 engine and 12.13 mW at the top; the 5% target is 10.96 mW an engine. The integration figures give logic and memories apart, the memories by the specification's per-macro figures scaled by accesses and clock.
     - ``make check-targets-1g`` with the power targets as defined; the integration notes' power table
   * - DR39
     - The table gate was to open for a lookup of its own lane or a broadcast write, without its stall term. Under a stall in mid-group with the fetch stage frozen, the macro clock keeps running, reads the next cell's row and overwrites the held read before ``row_metrics`` takes it, so cell k carries cell k+1's metrics after the stall.
     - high
     - The table gate keeps its stall term: it opens for a broadcast write, during reset, and for a lookup of its own lane when the lane is not stalled.
     - the bursty side-by-side bench (``make idle-bench``) with stalls while cells sit in the lookup; the locked testbench in sign-off's bench of ``demapper_1g``
   * - DR40
     - The 1 GHz configurations read ``rtl/``, and both ECO grades read the one patched copy built from ``eco/*.patch``, which also feeds the spare cone. An idle patch in ``eco/`` puts gated RTL under the frozen 900 MHz ECO; kept out, the 1 GHz base and ECO are checked against ungated RTL.
     - high
     - The 1 GHz grade reads copies of its own (``make sources-1g``): ``rtl/`` with ``idle/*.patch`` for the base, and with the idle patches then the ECO patches for the ECO, applied without fuzz. The four 1 GHz configurations and the spare cone read them, and the 900 MHz ECO copy is built as before.
     - whole sign-off of the eight configurations; ``make frozen-layouts``; ``make spare-mix-check-1g``
   * - DR41
     - The lane enable needs the valid registers of every stage, but several are internal to their units, so an enable built from the units' ports closes while the last two cells of a group sit in the combiner, and they leave only when the next group reopens the gate. The loop proof reads ``rtl/``, never the patched copy.
     - high
     - Each unit of the lane gives one "holds a cell" output from its own valid registers. The loop proof is run on the patched copy with that output as the only difference.
     - the bursty bench's cycle-for-cycle comparison; ``make loop-proof-1g``
   * - DR42
     - The intent assertion (no work for a few cycles means the gates are closed) fires on a broadcast to an idle lane, which opens the table gate for 64 cycles, and on a core reset, which forces the lane gate open for 8 cycles or more, so the locked testbench's table and reset runs would fail.
     - medium
     - The assertions read: after 64 cycles with no group at the pins, no stall, no reset and no broadcast write the lane gate's enable is low, and after 64 cycles with no lookup, no reset and no broadcast write the table gate's enable is low.
     - the locked testbench in sign-off's bench of both 1 GHz levels; ``make idle-intent-fault`` (lane enable forced open) and ``make idle-table-intent-fault`` (table enable forced open)
   * - DR43
     - The 1% bar for the enables' cost was set on sign-off's workload, on which every lane is thought busy. That workload is light (own reading 11.34 mW, against 18.22 mW at full load and 9.86 mW idle), so gating lowers it and the bar cannot show what the enables cost.
     - medium
     - The 1% bar is set on the own reading's full load (18.40 mW an engine, 21.10 mW for the top's own logic). Sign-off's logic power must not rise at either level, and the release 1.3 engine target is read again.
     - ``make check-targets-1g``; ``make power-reading`` rows for full load
   * - DR44
     - The plan allowed a data enable in place of a clock gate on the broadcast fan-out, which changes those registers' next-state functions and breaks the claim that only gate enables differ from the frozen RTL.
     - medium
     - New gating goes through the ``clock_gate`` wrapper only.
     - ``make equiv-idle-1g``: the patched copy against ``rtl/`` with registers matched, differing only at the named gate enables
   * - DR45
     - The dispatch took its lanes per engine as the lane total over four and held eight group registers. At six lanes that is one lane per engine, and lanes 4 and 5 select group registers 8 and 11, which do not exist, so the fifth group of every stream reaches lane 4 as X or as a stale group. The plan's list of what follows the lane count left out the distribution.
     - high
     - The derivative patch gives ``dispatch`` a parameter ``ENGINES`` (2 in the derivative, 4 by default), lanes per engine of ``LANES_TOTAL / ENGINES`` and ``2 * ENGINES`` group registers. It edits ``demapper`` and ``dispatch`` in the derivative's copies alone, and the package and every engine file stay equal to the 1 GHz copies.
     - ``make lint-8ch``, with a constant index out of range as an error, and ``make lint-8ch-fault`` (the four-engine rule fails at index 11 outside ``[0:7]``); ``make sources-8ch-check`` and ``make sources-8ch-fault``; sign-off's bench on the derivative's RTL, whose ``test=workload`` and other runs reach all six lanes; the eight released configurations' 18 routed DEFs and GDS equal to release 1.4's build's in the first release 1.5 build (``scripts/frozen_layouts.py compare``, as ``make layouts-compare`` runs it; runs/release.rst)
   * - DR46
     - The plan built the derivative around ``engine_1g_eco`` alone, so it would ship the scaling before the drive maker's qualification and leave the base revision out of the hand-off. It was also checked against the locked model, which does not scale. For a high-bit LLR of 6 the model gives 6 and the RTL 5, and every unclipped high-bit LLR from 3 to 8 or from -8 to -2 differs.
     - high
     - Two configurations, as ``demapper_1g_eco`` is to ``demapper_1g``. ``demapper_8ch`` holds ``engine_1g`` and is checked against the locked model, and ``demapper_8ch_eco`` is the same top layout with ``engine_1g_eco``, checked against the model with the ECO patch. The release has ten configurations.
     - whole sign-off of ``demapper_8ch`` and ``demapper_8ch_eco`` (both SIGNOFF PASS, runs/derivative_8ch.rst); ``make eco-targets-8ch``, which finds the ECO revision's top DEF equal to the base's and its engine metal-only, with its fault case ``eco-targets-fault-8ch``; sign-off's bench of each revision against its own model (pass in both)
   * - DR47
     - The derivative brings a new draw of mutants (new dispatch and top text, six lanes), and the 1 GHz top caught 26 of 30, exactly at the bar. The plan let the bench copy change only the lane total and allowed a check that cannot apply to six lanes to stand as a listed miss. A pending row gives SIGNOFF OPEN and a release run accepts nothing open, so one survivor or one listed miss would have made the release unreachable, with no way to add the better test.
     - medium
     - Sign-off's function checks run on the derivative's sources before any layout. A survivor gets a better test in the bench patch, which may add checks but never removes or loosens one and gives the reason for each line that it changes beyond the lane total. A miss left after three well-founded attempts leaves the derivative not signed off, and the README says so.
     - ``make function-8ch`` and ``make function-8ch-eco`` (lock, design, bench, mutants, coverage) before any layout, with the mutant table summarised in runs/derivative_8ch.rst (26 of 30 and 18 of 20 caught in both revisions)
