# Daisywheel-SDM

Daisywheel-SDM is the soft mixed-radix symbol demapper of a fractional-bit NAND SSD controller. It takes the soft-read region index of every cell from the flash channel fabric on a 128-bit AXI4-Stream port, runs max-log forward and backward recursions over a three-state trellis for each eight-cell group, and sends 4-bit LLRs to the LDPC decoder cluster on a 256-bit AXI4-Stream port. Cells hold 3.5 or 4.5 bits. The block is built in ASAP7 as a top level `demapper` with four copies of a hardened partition `engine`, three lanes each, and 42 SRAMs, in two speed grades: 900 MHz, and 1 GHz in the same outlines and pins. Each grade comes in two revisions: the base, and the ECO revision, which scales the high-bit LLRs by 3/4 before the clip. An eight-channel derivative of the 1 GHz grade, for a controller that needs half the throughput, has two of the 1 GHz engines around a top of its own, in both revisions (`demapper_8ch` and `demapper_8ch_eco`).

![routed top level with its four engines](runs/demapper_routed.png)

The routed 900 MHz top level, 705.13 x 140.99 um, with the four engines as placed (picture from `make images-demapper`, scaled down; the 1 GHz top is [runs/demapper_1g_routed.png](runs/demapper_1g_routed.png), from `make images-demapper-1g`, and the eight-channel derivative's top [runs/demapper_8ch_routed.png](runs/demapper_8ch_routed.png), from `make images-demapper-8ch`). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the recursion loop is described in [doc/loop.rst](doc/loop.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Status

Release 1.5, which is to add the eight-channel derivative `demapper_8ch` and `demapper_8ch_eco` (two release 1.4 engines of the 1 GHz grade around a new top of 432.97 x 140.99 um; [runs/derivative_8ch.rst](runs/derivative_8ch.rst); the Daisywheel-SDM Specification, section Eight-channel derivative; design review DR45 to DR47), has not been made yet, and release 1.4 below is the signed-off release. In a development build of the files of commit 5c9b378 both derivative configurations gave SIGNOFF PASS in whole sign-off runs and every own check of the derivative passed; the derivative column of the table below comes from that build. The one clean build of 5c9b378 (`make signoff SIGNOFF_FLAGS=--record`, runs/release.rst, Release 1.5) gave SIGNOFF PASS in nine of the ten record runs with the same figures and the same layouts, the eight released configurations' routed layouts byte for byte as in release 1.4, but it failed `demapper_8ch_eco`, whose sign-off reads a source copy that `make signoff` did not make (mended in 09cbb6d), and the fault case `frozen-layouts-fault`, whose folder name commit 4e1b71f had dropped (mended in 1cd8e08). In that build, once the copy was made, `demapper_8ch_eco` passed with `--record` too, and the ten release runs (`signoff run --release`, each with its own `--out`) all gave SIGNOFF PASS. A clean build of the mended commit in one sequence, and the ten release runs from it, are still to come, so the derivative is not signed off as released. CI (`make ci`, 36 steps) passed on a clean clone of 1cd8e08 in 1,481 s, beside that build's runs.

Since then the Interface, the Specification and the Integration notes say what the ports do where they had been wrong or silent (commits d2a6a13 and b23573a: `STATUS.loaded_valid` and `loaded_set` set one `clk` cycle after `STATUS.broadcast` rises, the built engine chain lengths, the 255-beat ingress limit, the set-change rate, and the edges of several rules), and the engine's utilization checks hold both grades below 54.5% placed and routed, each with a crowded-engine fault case (commit 7724c58, [runs/utilization_bound.rst](runs/utilization_bound.rst)). Neither touches RTL, constraints or layouts, and `make signoff` has not been run on them. CI (`make ci`, 36 steps) passed on clean clones of 7724c58 in 1,378 s and of b23573a in 1,354 s.

Release 1.4 (idle clock gating and a wider `ctrl_clk` window in the 1 GHz grade) is commit 27d8aec, and release 1.3 (commit 6b467e0) the one before it. Its RTL change is a patch of the 1 GHz grade alone, `idle/clock_gating.patch`, applied to copies of the sources (`make sources-1g`), so `rtl/`, the 900 MHz layouts and the 900 MHz ECO copy stay as released ([runs/idle_1g.rst](runs/idle_1g.rst); the Daisywheel-SDM Specification, section Idle clock gating at 1 GHz; design review DR39 to DR44). A lane's clock runs only while the lane holds work, the table memory's clock only for its own lookups, broadcast writes and reset, and the broadcast row and data registers and each egress slot's parts load behind gates of their own. The patched RTL matches release 1.3's at every output in every cycle of the bursty side-by-side bench (`make idle-bench`, `idle-bench-long`, and `idle-bench-netlist-1g` on the final netlists), passes the locked testbench in sign-off, proves equal to release 1.3's RTL with registers paired but at the 105 named gate enables (`make equiv-idle-1g`), and its loops prove equal to the RTL freeze with the new holds-a-cell output as the only difference (`make loop-proof-1g`).

Release 1.4 was built and signed off from one commit: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 956d104 rebuilt every level of both revisions of both grades and gave SIGNOFF PASS in all eight configurations, with the figures in [runs/signoff.csv](runs/signoff.csv), and the eight release runs (`signoff run --release`, each with its own `--out`) from that build passed (runs/release.rst, Release 1.4). Every own check of both grades in the same sequence passed: both grades' lists, the bursty benches on RTL and on the final 1 GHz netlists with their fault cases (the table gate's intent assertion now has one), flat timing (1 GHz: +74.5 ps setup at SS, +7.3 ps hold at FF), the scan flush of every chain, the targets, the hand-off read-back, the ECO targets and the power breakdown, with `make frozen-layouts` finding the nine 900 MHz files as in release 1.0.1. The build's 18 routed DEFs and GDS are the same as those of an earlier record build of release 1.4 (a clone of 85ca858 whose 1 GHz levels were rebuilt twice after sign-off found an ECO slew fault and a memory clock leaf 2 ps over its slew limit, fixed in e8c4ed8 and 7411271), and so are its sign-off figures.

Every release 1.4 target of the 1 GHz grade is met in the release 1.4 build (`make check-targets-1g`): an idle engine draws 0.77 mW of logic (at most 3.45 mW; release 1.3: 9.86 mW) and the idle block 7.76 mW (at most 25.0 mW; 50.0 mW), full load costs less than in release 1.3 (engine 17.23 mW against 18.22 mW, top's own 17.27 mW against 20.89 mW), sign-off's logic power fell to 3.19 mW an engine and 6.69 mW at the top, which also meets release 1.3's missed engine target of 10.96 mW (its pending row is gone), and `ctrl_clk` may arrive 25.4 ps late and 69.4 ps early (release 1.3: 2.0 ps late). The table's figures are those of the release 1.4 build, a clean clone of commit 956d104, whose 900 MHz figures are those of release 1.0.1 again. Release 1.4 is commit 27d8aec, release 1.3 commit 6b467e0, release 1.2 commit 9df38f2, release 1.1 commit 8e4b2e3 and release 1.0.1 commit 3165dac.

| target (requirements sheet; 1 GHz grade from the architecture notes) | 900 MHz base | 900 MHz ECO | 1 GHz base | 1 GHz ECO | 1 GHz eight-channel derivative (base and ECO) | source |
|---|---|---|---|---|---|---|
| core clock at SS, 5% OCV, 33/8 ps uncertainty: 1.111 ns, 1.000 ns | engine setup +151.2 ps, hold +7.6 ps; top +97.7 ps, +6.0 ps | engine +151.2 ps, +7.4 ps; top +97.7 ps, +6.0 ps | engine +102.2 ps, +6.8 ps; top +61.6 ps, +7.8 ps | engine +102.2 ps, +7.1 ps; top +61.6 ps, +7.8 ps | top setup +92.8 ps, hold +4.1 ps, in both revisions; engines as released | whole sign-off runs of the release 1.4 record (900 MHz unchanged since 924d0fb) |
| control clock at half the core clock, scan shift 100 MHz | timed in both modes at SS and FF, no violation | same | same | same | same | whole sign-off runs of the release 1.4 record |
| port budgets 500 / 445 / 1,100 ps | accepted by sign-off's sdc check; flat timing across the levels +138.8 ps setup at SS, +5.4 ps hold at FF | top unchanged | accepted; flat timing +74.5 ps setup at SS, +7.3 ps hold at FF | top unchanged | accepted; flat timing across the levels +88.9 ps setup at SS, +0.6 ps hold at FF | sign-off runs; `make flat-timing`, `make flat-timing-1g` |
| engine pin budget, 60% of the period to the top | 667 ps | same | 600 ps | same | 600 ps | specification, Speed grade at 1 GHz |
| throughput 4.41 LLRs per lane-cycle | 4.504 (54.04 LLRs a cycle) | 4.504 | 4.504 | 4.504 | 4.506 (27.03 LLRs a cycle, six lanes) | bench run workload in the top's whole runs |
| SLVT at most 35% of cells | engine 0.5%, top 0.6%, all levels 0.5% (707 of 134,500 placed cells) | same cells outside the combiner | engine 1.5%, top 3.0%, all levels 2.0% (2,821 of 142,073 placed cells) | same cells outside the combiner | top 1.3%, all levels 1.4% (1,133 of 80,618 placed cells) | `make check-targets`, `make check-targets-1g` |
| utilization 54% per partition, engine held below 54.5% | 54.3% from the routed DEF; placed 52.79% | same | 54.33% from the routed DEF with 40 um2 of spares; placed 53.18% | same cells | engines as released | `make check-targets`, `make check-targets-1g`; placed: the floorplan check in CI (7724c58, [runs/utilization_bound.rst](runs/utilization_bound.rst)) |
| die area at most 18,000 / 101,000 um2 | engine 17,697 um2 (128.52 x 137.70 um); top 99,419 um2 (705.13 x 140.99 um, 5:1) | same outline | same outlines | same outlines | top 61,046 um2 (432.97 x 140.99 um, 3.1:1; at most 62,000 um2) | sign-off goals, release 1.4 record |
| plain channels between partitions at most 10 um | 7.56 um | same | 7.56 um | same | none: the engines stand on both sides of the centre | `make check-targets` |
| static IR drop 3% per rail (1.5% per level) | engine 0.81%; top 0.38% VDD, 0.40% VSS | same | engine 0.27% VDD, 0.25% VSS; top 0.38%, 0.39%; 0.65% per rail at most | same | top 0.44% VDD, 0.37% VSS; 0.72% per rail at most with the engine | whole sign-off runs (1 GHz: release 1.4 record) |
| port-register skew across the levels: 100 ps, 90 ps | 64.6 ps at SS, 32.2 ps at FF | top unchanged | 33.8 ps at SS, 31.3 ps at FF | top unchanged | 40.8 ps at SS, 25.7 ps at FF | `make check-targets`, `make check-targets-1g` |
| layers: partition M1 to M5, top M1 to M7 | engine routed on M2 to M5, top on M2 to M7 | same | same | same | same | sign-off routing check |
| about 24,000 cells per partition, 12,000 top cells | engine 18,814 synthesized, 23,542 placed; top 28,377 synthesized | engine 18,948 synthesized | engine 18,947 synthesized, 23,829 placed with 417 spare and tie cells; top 28,969 synthesized | engine 18,925 synthesized | top 22,383 synthesized (release 1.4 1 GHz top: 28,969), 32,960 placed | whole sign-off runs, `make check-targets` |
| full scan with clock gating | engine 2 chains (2,471 and 2,470 flops), top 12 chains, each flushed in simulation on the final netlists | no new flop, every chain flushed | engine 2 chains, top 12 chains, flushed on the final netlists; 12 clock gates in each engine, 220 at the top | no new flop, every chain flushed | engines on ports 0 to 3, top 8 chains (seven of 877 or 879 flops on `clk`, one of 101 on `ctrl_clk`), every chain flushed on the final netlists of both revisions | `make scan-flush`, `make scan-flush-1g` |
| loop restructured, proved, no exception | both loops proved equal to c203f3a with registers paired; worst loop slack +145.7 ps at SS | +145.7 ps | loops proved again on the patched copy with `holds_cell` as the only difference; worst loop slack +97.2 ps (release 1.3: +79.4 ps) | +97.2 ps | engines as released | `make loop-proof`, `make loop-proof-1g`, `make loop-paths`, `make loop-paths-1g` |
| ECO: about 120 gates, at most 400 cells moved, no new port, top unchanged | | 119 gates added, 72 removed, none moved; ports, clock tree and macros unchanged; abstract and model pins equal to the base's |  | metal-only on 135 spares, rebuilt on the release 1.4 base: no cell added, removed, moved or resized; 7 layers changed (M1 to M4, V1 to V3), M5 and V4 held; abstract and model pins equal to the base's | top unchanged (`make eco-targets-8ch`); ECO engine as released | `make eco-targets`, `make eco-targets-1g`, sign-off's frozen check, `make handoff-check` |
| spares (1 GHz, architecture notes) | | | a cluster of 75 halfway between each lane's `llr_high` and `high_wide_q` registers (1.5 times the mapped cone of 45), 140 in 19 reserve groups on a 22 um grid with 7 scan flops, 77 in 11 top groups | 135 of the clusters' spares used, every other spare still tied | top 70 spares in 10 groups, 2.13 a thousand cells (release 1.4 1 GHz top: 1.65) | `make check-targets-1g`, `make eco-targets-1g` |
| power on sign-off's workload (logic = power less memories) | engine 61.37 mW (logic 10.39 mW); top 286.7 mW (logic 10.94 mW) | engine 61.38 mW; top 286.8 mW | engine 25.29 mW (logic 3.19 mW; release 1.3: 11.19 mW, so the 10.96 mW target of release 1.3 is met), top 141.46 mW (logic 6.69 mW; release 1.3: 12.11 mW) | engine 25.31 mW, top 141.53 mW | top 89.94 mW (logic 5.75 mW), ECO 89.98 mW; own reading within 0.4% | whole sign-off runs; `make power-breakdown`; own reading within 2% of sign-off's logic power at every level, with idle, shift and SS leakage in the integration notes (`make power-reading`) |
| idle power at 1 GHz, own reading at TT (architecture notes, Idle power at 1 GHz) | | | engine 0.77 mW of logic (at most 3.45 mW; release 1.3: 9.86 mW); block, the top's own logic and four engines, 7.76 mW (at most 25.0 mW; release 1.3: 50.0 mW) | same logic | top's own 4.39 mW, block with two engines 5.93 mW | `make check-targets-1g`; table by load in [doc/integration.rst](doc/integration.rst) |
| full load at 1 GHz, own reading at TT | | | engine 17.23 mW (at most 18.40 mW), top's own 17.27 mW (at most 21.10 mW) | same logic | top's own 9.32 mW (release 1.4 1 GHz top: 17.27 mW) | `make check-targets-1g` |
| `ctrl_clk` window at 1 GHz: at least 20 ps late and early at SS and FF | 13 ps late, 46 ps early (as released) | same | 25.4 ps late, 69.4 ps early at the worse corner (release 1.3: 2.0 ps late) | top unchanged | 34.9 ps late, 66.4 ps early at the worse corner | `make handoff-check-1g`, `make check-targets-1g` |
| 900 MHz revisions frozen | routed DEFs and GDS as in release 1.0.1 (9 files) | same | | | | `make frozen-layouts` |

Figures that involve the SRAMs rest on their typical-only timing view and the specification's power figures, so they are estimates. The runs and their records are in [runs/](runs/) ([runs/runs.rst](runs/runs.rst) lists them).

Open, or noticed and left alone:

- The eight-channel derivative's function checks caught 26 of 30 mutants and 18 of 20 control mutants in both revisions, the bars. Two survivors are new in its top text and have no better test in the bench copy: the ingress's second head valid held low (27), which moves issue cycles but no data at six lanes, and the egress output's fetch-valid reset inverted (96), which changes `m_axis_tdata` once while `m_axis_tvalid` is low; the other four are engine or gate survivors ([runs/derivative_8ch.rst](runs/derivative_8ch.rst)).
- The derivative's flat timing keeps +0.6 ps of hold at FF on `s_axis_tuser[0]` into the ingress (sign-off +4.1 ps), against +7.3 ps in release 1.4's 1 GHz top; why the router's 10 ps hold margin comes out lower in the flat session was not traced.
- `make -n signoff` in a clean checkout now stops at the derivative's GDS rule, because the 1 GHz engine's GDS that it merges is made by the grade's own make (`make engine-1g`), which a dry run does not run; the real run makes the grades' layouts first.
- The derivative's power was read for its base revision only; its ECO top is the same layout, and sign-off gives both 5.750 mW of logic.
- The floorplan's own global route of the engine ends one track over on one gcell edge at the lane 1 table's read corner, with free physical tracks; the routed engine has no violation ([runs/engine_margin.rst](runs/engine_margin.rst)).
- Mutants: the recorded runs caught 27 of 30 in the 900 MHz engine (90%) and 28 of 30 in its top (93.3%), with every control mutant of the engine and 19 of 20 of the top's caught; on the gated 1 GHz grade the release 1.4 record caught 27 of 30 in the engine and 26 of 30 in the top (the bar), with 19 of 20 and 18 of 20 control mutants. The survivors of release 1.3 (engine 10, 18, 26; top 14, 20, 94) cannot be shown at any specified output and are recorded with their reasons ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). The new 1 GHz survivors sit in the gating and change no output: the table gate's enable held open (engine 100), the combiner's path and best stages left out of its holds-a-cell output (top 26, 105), which the clip stage covers because a group's cells travel in consecutive cycles, and one egress cell gate's clock inverted (top 24) ([runs/idle_1g.rst](runs/idle_1g.rst), Mutants). The one-cycle core resets that catch five lost-reset mutants are shorter than the specified minimum.
- In isolation the requested forward loop form is about 90 ps slower at its limit than the frozen form ([runs/loop_timing.rst](runs/loop_timing.rst)); it meets timing with about 150 ps to spare.
- The moved group-tag check runs with the random-start runs, because sign-off's bench may not reach inside the design ([runs/llr_tag_removal.rst](runs/llr_tag_removal.rst)). Its fault case runs in CI with the other simulation fault cases.
- The ECO revision sends `floor((3x + 2) / 4)` for a high-bit LLR `x`, the specification's reading of "x minus x/4, rounding half up". Halves round toward plus infinity, so the scaling is not odd-symmetric (`x` = 2, 6, -2, -6 give 2, 5, -1, -4). The drive maker's qualification of scaled LLRs is pending and must confirm this reading ([doc/integration.rst](doc/integration.rst), Scaled high-bit LLRs in the ECO revision).
- The hand-off SPEF is the router's extraction, so the hand-off's figures differ from sign-off's. At 900 MHz the engine reads setup at SS 5.5 ps worse and hold at FF 0.4 ps better, and the top reads setup at SS 1.4 ps and hold at FF 4.9 ps worse, a difference that has not been traced ([runs/handoff_timing.rst](runs/handoff_timing.rst)). The 900 MHz engine models stay written with the router's default joint-input timing, as released. The 1 GHz models are written with single-input timing; on the release 1.4 layouts the 1 GHz hand-off reads the engine's setup at SS 5.0 ps worse than sign-off but its hold at FF 0.5 ps better, and the top 1.7 ps better in setup and 0.2 ps better in hold, not traced. The 1 GHz top's crossings now allow `ctrl_clk` to arrive 25.4 ps late and 69.4 ps early (release 1.3: 2.0 ps late), and `make check-targets-1g` holds the window to 20 ps each way at SS and FF ([doc/integration.rst](doc/integration.rst), Speed grade at 1 GHz).
- In release 1.2 the 1 GHz top kept +17.7 ps of setup at SS in sign-off (+61.3 ps in release 1.1). The cause was mostly an egress spare group inside the `m_axis_tready` cone, and partly the 20 ps hold margin on every path; release 1.3 reads +83.6 ps. The place stage now stops, naming the group, when a spare group finds no site 15 um clear of the cone (`make spare-clearance-fault-1g` sees it stop) ([runs/power_1g.rst](runs/power_1g.rst)).
- The own power reading (`make power-reading`) had read the tops 2.5% below sign-off. Set beside sign-off instance by instance (`make power-locate`), 87% of that lay in 1,031 cells fed by the clock-launched outputs of the engine's and the memories' timing models, which the timer left without activity, and under 8% behind the unused table sets. The reading now takes copies of those models with combinational output arcs and leaves the clocks to their simulated activity: engines +1.35% and +1.19%, tops +0.06% and -0.37% against sign-off's logic power, and its step from release 1.2 has sign-off's sign at both 1 GHz levels (`make power-sign`). Its figures are estimates from a simulation without delays ([runs/power_1g.rst](runs/power_1g.rst); table in [doc/integration.rst](doc/integration.rst), Power by load).
- Sign-off counts the memories' power twice, once from their Liberty models (5.38 mW for each register file, whatever its accesses) and once from the limits' fixed figures, so `power_mw` less `macro_power_mw` is the logic power (11.19 mW in the release 1.3 engine, not the 53.1 mW that the plan first took for it; design review DR38). No check fails on it.
- The routed path-class readings of release 1.1 timed no wires, because the router's timer takes extracted parasitics only when they are read back as SPEF; that made them up to 48 ps optimistic at the top's ports. `make class-paths-1g` now reads the SPEF back. Its figures are the router's extraction and rank the classes; they are not sign-off figures.
- The GDS writer stamps the library and each structure with the time of writing, so the frozen-layout check compares GDS with those date fields zeroed and every other byte counted.
- The 1 GHz engine reads 54.33% with its spares, against the 54.5% bound that both grades' engines are held below. Area recovery on paths with slack freed no area, so the reserve was sized to fit; the repair steps move the figure by 10 to 25 um2 from one placement to the next.
- In the 1 GHz ECO engine the old cone's last wires stay on their drivers as dead-ended stubs where they reach the held M5; sign-off's routing and DRC checks pass them. Routing the change on M2 and M3 alone, which would have held M4 and V3 too, left rule violations, so seven layers change.
- The 1 GHz ECO's cut of a tie net's branch left a via stack with 3 nm of M3 on the release 1.3 base, under the minimum area, which sign-off's routing check failed; the ECO's final stage now lengthens such a shape on its track (one patch, 2 nm at each end) and checks the wiring again. The router of the ECO holds every other net, so it reports such a shape but does not mend it ([runs/power_1g.rst](runs/power_1g.rst)).
- The ECO targets check accepts only the reserve's buffers and inverters outside the lane clusters, for hold; a later fix that takes other reserve cells needs it widened.
- Two runs of the own targets' fault cases in one build folder at once used to overwrite each other's logs, which once stopped a good run in the earlier record build; the target now holds its folder and refuses a second run (`make own-targets-busy-fault`). The other fault cases of the own checks write into fixed folders too and have no such lock, so the own checks are to be run one sequence at a time in a build.
- The idle engine keeps its group and table pin registers loading every cycle (0.26 mW), and the idle top its table store's and ingress's registers (about 1.25 mW), because their enables would come from a port or from a register that the RTL does not have ([runs/idle_1g.rst](runs/idle_1g.rst)).
- The equivalence jobs of the idle patch run with the checker's control rule off, so glitches on gated clocks are not judged there; sign-off's clock-gating checks time every new enable.
- The scan flush is a simulation without delays. It shows that every chain is connected and in order, and the hold of the buffered shift paths rests on sign-off's shift-mode timing.

## Building

The project needs the machine's sign-off command `signoff`, Verilator, OpenROAD with `sta`, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is never committed.

The test command is `make ci`. It runs the reference-model check and its fault case, sign-off's lock, design, bench, mutant and coverage checks, engine synthesis through placement and global route, the own floorplan and placement checks with their fault cases, equivalence of the placed engine with the RTL, the early sign-off of both levels, the four-state reset check, the random-start runs with the group-tag check, the scan flush of the placed engine, the loop proof and the ECO model check, with their fault cases, the own placement checks and early sign-off of the placed 1 GHz engine, the check of the 1 GHz spare mix against its mapped cone with its fault case, the loop proof of the 1 GHz patched copy, its equivalence with release 1.3's RTL at all but the named gate enables, the bursty side-by-side bench with its three fault cases, the fault case of the lock that keeps two runs of the own targets' fault cases out of one folder, and for the eight-channel derivative the check of its sources against the 1 GHz copies, its lint, each with its fault case, sign-off's lock, design and bench checks of both its revisions, and its flow through placement around the 1 GHz engine, which CI builds whole first. It took 19 minutes on a clean clone of 924d0fb, beside a sign-off run, before the spare-mix check and its fault case joined it. On a clean clone of e8c4ed8 it passed its 27 steps in 21 minutes beside the release 1.4 record run. On a clean clone of 27d8aec, release 1.4, it passed its 29 steps in 16 minutes (955 s), with nothing else running. On a clean clone of 5c9b378, the release 1.5 build commit, it passed its 36 steps in 26 minutes (1,536 s) beside the release 1.5 build's sign-off runs.

| command | what it does |
|---|---|
| `make ci` | the test command |
| `make engine` | the engine from RTL to routed database, GDS and views |
| `make gds-demapper` | the top level to routed database and merged GDS |
| `make eco-engine eco-demapper` | the ECO revision: the patches of eco/ applied to a copy, the ECO on the routed engine, the top with the ECO engine |
| `make handoff handoff-check` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and plain SDC of each level and revision, and their read-back |
| `make loop-proof` | the restructured loops against the RTL freeze |
| `make scan-flush` | every scan chain of the final netlists of both levels and revisions, shifted in simulation |
| `make model-check-eco` | the ECO revision's reference model against the specification's worked values |
| `make function function-eco` | sign-off's function checks on the base and ECO revisions |
| `make images-engine images-demapper` | floorplan, placement, congestion and routed pictures |
| `make NAME-1g` | the target NAME for the 1 GHz grade, in build/1g (for example `make engine-1g gds-demapper-1g eco-engine-1g eco-demapper-1g`) |
| `make sources-1g` | the 1 GHz grade's copies of the sources: `rtl/` with idle/*.patch (base), and then the patches of eco/ (ECO) |
| `make idle-bench idle-bench-long idle-bench-netlist-1g` | the bursty side-by-side bench of the 1 GHz idle gating against release 1.3's RTL, short, long, and on the final 1 GHz netlists; `idle-bench-fault`, `idle-intent-fault` (lane gate held open) and `idle-table-intent-fault` (table gate held open) are its fault cases |
| `make equiv-idle-1g loop-proof-1g` | the 1 GHz patched copy against release 1.3's RTL, differing only at the gate enables of idle/gate_enables.txt, and its loops against the RTL freeze; `equiv-idle-fault-1g` and `loop-proof-fault-1g` are their fault cases |
| `make layouts-compare COMPARE_BUILD=DIR` | the routed DEFs and GDS of both grades (18 files) against those of another build, GDS with the writer's date fields zeroed; `layouts-compare-fault` is its fault case |
| `make own-targets-faults own-targets-busy-fault own-targets-crowded` | the fault cases of the own targets and flat timing, each of which must fail on its bad input (`own-targets-crowded`: the engine's utilization, on layouts alone); the run holds its folder (scripts/folder_lock.sh) and refuses while another run holds it, and `own-targets-busy-fault` (and `folder-lock-fault` in CI) is that lock's fault case |
| `make frozen-layouts frozen-layouts-fault` | the 900 MHz routed DEFs and GDS against release 1.0.1's digests, and the check's fault cases |
| `make spare-mix-1g spare-mix-check-1g` | the 1 GHz ECO's scaling cone mapped onto the spare types, and the table of spares per lane (flow/1g/spare_mix.tsv) rebuilt from it or checked against it; `spare-mix-fault-1g`, `spare-cone-proof-1g` and `spare-cone-proof-fault-1g` are the check's fault case and the proof of the mapped combiner |
| `make eco-trial-1g` | a trial route of the 1 GHz metal-only ECO on every engine layer, with the count of changed shapes on each layer |
| `make power-breakdown-1g` | power by unit and group from the whole sign-off runs of both levels, checked against sign-off's figures; `power-breakdown-fault-1g` is its fault case |
| `make power-reading` | own power reading of the final layouts of both grades (workload, full-load stream, half load, idle, 100 MHz shift, leakage at SS) and its agreement with sign-off; `power-reading-fault` is its fault case |
| `make power-locate` | the reading of each level set beside sign-off's power of every instance, split by the memories' fan-out cones and by unit |
| `make power-sign READING_BEFORE_BUILD=DIR` | the reading's step between an earlier build and this one against sign-off's, at each 1 GHz level; `power-sign-fault` is its fault case |
| `make clock-gating-1g` | the engine's registers behind clock gates and the gates' enable duty in sign-off's workload; `clock-gating-fault-1g` is its fault case |
| `make spare-clearance-fault-1g` | the 1 GHz top's place stage with a spare clearance from the `m_axis_tready` cone that no site can meet, which must stop it |
| `make images-spares-1g` | routed picture of the 1 GHz ECO engine with its spare groups marked ([runs/engine_1g_spares.png](runs/engine_1g_spares.png)) |
| `make class-paths-1g` | worst setup path of each class of path at placement and routed, both levels |
| `make sources-8ch` | the eight-channel derivative's copies of the sources: the 1 GHz copies with derivative/eight_channel.patch and derivative/bench.patch last; `sources-8ch-check`, `lint-8ch` and their fault cases check them |
| `make function-8ch function-8ch-eco` | sign-off's function checks on both revisions of the derivative (`bench-8ch`: lock, design and bench only) |
| `make gds-demapper-8ch eco-demapper-8ch images-demapper-8ch` | the derivative's top to routed database and merged GDS around the 1 GHz engines of the same build, its ECO revision's GDS, and its pictures |
| `make flat-timing-8ch check-targets-8ch own-targets-faults-8ch` | the derivative's flat timing, its targets (skew, spares, setup, `ctrl_clk` window and the rest of the 1 GHz top's bars) and their fault cases |
| `make scan-flush-8ch handoff-8ch handoff-check-8ch eco-targets-8ch power-reading-8ch` | the derivative's scan flush, hand-off and read-back (`build/8ch/handoff_8ch`), ECO targets and own power reading, each with its fault case |
| `make signoff` | every level of both revisions of both grades and the derivative's tops from a clean checkout to GDS, the ten whole sign-off runs and the project's own checks (`SIGNOFF_FLAGS=--record` to record) |
| `signoff run signoff/engine.toml` | one whole sign-off run (also `demapper`, `engine_eco`, `demapper_eco`, each of them with `_1g`, and `demapper_8ch` and `demapper_8ch_eco`) |
