# Daisywheel-SDM

Daisywheel-SDM is the soft mixed-radix symbol demapper of a fractional-bit NAND SSD controller. It takes the soft-read region index of every cell from the flash channel fabric on a 128-bit AXI4-Stream port, runs max-log forward and backward recursions over a three-state trellis for each eight-cell group, and sends 4-bit LLRs to the LDPC decoder cluster on a 256-bit AXI4-Stream port. Cells hold 3.5 or 4.5 bits. The block is built in ASAP7 as a top level `demapper` with four copies of a hardened partition `engine`, three lanes each, and 42 SRAMs, in two speed grades: 900 MHz, and 1 GHz in the same outlines and pins. Each grade comes in two revisions: the base, and the ECO revision, which scales the high-bit LLRs by 3/4 before the clip.

![routed top level with its four engines](runs/demapper_routed.png)

The routed 900 MHz top level, 705.13 x 140.99 um, with the four engines as placed (picture from `make images-demapper`, scaled down; the 1 GHz top is [runs/demapper_1g_routed.png](runs/demapper_1g_routed.png), from `make images-demapper-1g`). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the recursion loop is described in [doc/loop.rst](doc/loop.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Status

All eight configurations pass their whole sign-off runs: `engine`, `demapper`, `engine_eco` and `demapper_eco` at 900 MHz, and `engine_1g`, `demapper_1g`, `engine_1g_eco` and `demapper_1g_eco` at 1 GHz, each gave SIGNOFF PASS in `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 35c241c. Every own check of that run passed, the check that the 900 MHz layouts are those of release 1.0.1 among them, but for the 1 GHz targets-check fault cases, whose untied-spare generator looked for the tie nets by an old name; the generator was corrected in 362ecab and those fault cases were run again in the record build (runs/release.rst, Release 1.2). The figures are recorded in [runs/signoff.csv](runs/signoff.csv). The 900 MHz revisions are frozen at release 1.0.1: their routed DEFs came out byte for byte and their GDS byte for byte but for the writer's date fields. The 1 GHz layouts changed from release 1.1 for the spare cells: both 1 GHz base levels carry spares, and the 1 GHz ECO revision is a metal-only change on them, with no cell added, removed, moved or resized and M5 and V4 unchanged ([runs/metal_eco_1g.rst](runs/metal_eco_1g.rst)). The 1 GHz grade's first closure is described in [runs/speed_grade_1g.rst](runs/speed_grade_1g.rst). Release 1.2 is commit 9df38f2: `signoff run --release` passed on all eight configurations from that build ([runs/release.rst](runs/release.rst)). Release 1.1 was commit 8e4b2e3 and release 1.0.1 commit 3165dac.

Release 1.3 (power recovery of the 1 GHz grade and the top's setup at SS) is in progress, and its 1 GHz layouts are not signed off. The 1 GHz layouts on main have changed from release 1.2 for power and setup, while the 900 MHz ones have not. The 1 GHz engine's clock tree now sizes its leaves against a 60 ps edge, and the 1 GHz top keeps its egress spares clear of the `m_axis_tready` cone, repairs hold 10 ps clear (20 ps into ctrl_clk registers) and repairs setup to 50 ps on global routes ([runs/power_1g.rst](runs/power_1g.rst)). Whole sign-off runs of the new `engine_1g` and `demapper_1g` in the build of commit 0ef8178 passed every check but `record`, which still holds release 1.2's figures, and the top's `levels`, which reads the engine's verdict: engine setup +82.8 ps at SS, hold +8.0 ps at FF, 67.734 mW (logic 11.186 mW against 11.541 mW); top +83.6 ps, +8.1 ps, 316.659 mW (logic 12.107 mW against 12.134 mW, 1.446 mW less in all against four times the engine's 0.354 mW). The engine's logic power target (5% below release 1.2, 10.964 mW) is missed after three kinds of lever and stands in signoff/pending with the record rows. `make flat-timing-1g` on that build passed (+76.3 ps setup at SS, +8.3 ps hold at FF). No clean-checkout record run, ECO sign-off, scan flush, hand-off or release run has been made of release 1.3 yet, so the table below keeps release 1.2's figures (35c241c).

| target (requirements sheet; 1 GHz grade from the architecture notes) | 900 MHz base | 900 MHz ECO | 1 GHz base | 1 GHz ECO | source |
|---|---|---|---|---|---|
| core clock at SS, 5% OCV, 33/8 ps uncertainty: 1.111 ns, 1.000 ns | engine setup +151.2 ps, hold +7.6 ps; top +97.7 ps, +6.0 ps | engine +151.2 ps, +7.4 ps; top +97.7 ps, +6.0 ps | engine +102.9 ps, +5.5 ps; top +17.7 ps, +4.9 ps | engine +103.0 ps, +5.6 ps; top +17.7 ps, +4.9 ps | whole sign-off runs, 35c241c (900 MHz: 924d0fb, unchanged) |
| control clock at half the core clock, scan shift 100 MHz | timed in both modes at SS and FF, no violation | same | same | same | whole sign-off runs, 35c241c |
| port budgets 500 / 445 / 1,100 ps | accepted by sign-off's sdc check; flat timing across the levels +138.8 ps setup at SS, +5.4 ps hold at FF | top unchanged | accepted; flat timing +28.2 ps setup at SS, +5.1 ps hold at FF | top unchanged | sign-off runs; `make flat-timing`, `make flat-timing-1g` |
| engine pin budget, 60% of the period to the top | 667 ps | same | 600 ps | same | specification, Speed grade at 1 GHz |
| throughput 4.41 LLRs per lane-cycle | 4.504 (54.04 LLRs a cycle) | 4.504 | 4.504 | 4.504 | bench run workload in the top's whole runs |
| SLVT at most 35% of cells | engine 0.5%, top 0.6%, all levels 0.5% (707 of 134,500 placed cells) | same cells outside the combiner | engine 1.8%, top 0.3%, all levels 1.3% (1,885 of 143,518) | same cells outside the combiner | `make check-targets`, `make check-targets-1g` |
| utilization 54% per partition | 54.3% from the routed DEF | same | 54.43% from the routed DEF with 40.2 um2 of spares (at most 54.5%) | same cells | `make check-targets`, `make check-targets-1g` |
| die area at most 18,000 / 101,000 um2 | engine 17,697 um2 (128.52 x 137.70 um); top 99,419 um2 (705.13 x 140.99 um, 5:1) | same outline | same outlines | same outlines | sign-off goals, 35c241c |
| plain channels between partitions at most 10 um | 7.56 um | same | 7.56 um | same | `make check-targets` |
| static IR drop 3% per rail (1.5% per level) | engine 0.81%; top 0.38% VDD, 0.40% VSS | same | engine 0.89% VDD, 0.88% VSS; top 0.42%, 0.50%; 1.38% per rail at most | same | whole sign-off runs, 35c241c |
| port-register skew across the levels: 100 ps, 90 ps | 64.6 ps at SS, 32.2 ps at FF | top unchanged | 42.1 ps at SS, 22.2 ps at FF | top unchanged | `make check-targets`, `make check-targets-1g` |
| layers: partition M1 to M5, top M1 to M7 | engine routed on M2 to M5, top on M2 to M7 | same | same | same | sign-off routing check |
| about 24,000 cells per partition, 12,000 top cells | engine 18,814 synthesized, 23,542 placed; top 28,377 synthesized | engine 18,948 synthesized | engine 18,796 synthesized, 23,875 placed with 417 spare and tie cells; top 28,292 synthesized | engine 18,938 synthesized | whole sign-off runs, `make check-targets` |
| full scan with clock gating | engine 2 chains (2,471 and 2,470 flops), top 12 chains, each flushed in simulation on the final netlists | no new flop, every chain flushed | engine 2 chains of 2,474 flops with 7 spare flops, top 12 chains, flushed on the final netlists | no new flop, every chain flushed | `make scan-flush`, `make scan-flush-1g` |
| loop restructured, proved, no exception | both loops proved equal to c203f3a with registers paired; worst loop slack +145.7 ps at SS | +145.7 ps | same RTL; worst loop slack +98.3 ps | +98.2 ps | `make loop-proof`, `make loop-paths`, `make loop-paths-1g` |
| ECO: about 120 gates, at most 400 cells moved, no new port, top unchanged | | 119 gates added, 72 removed, none moved; ports, clock tree and macros unchanged; abstract and model pins equal to the base's | | metal-only on 135 spares: no cell added, removed, moved or resized; 7 layers changed (M1 to M4, V1 to V3), M5 and V4 held; abstract and model pins equal to the base's | `make eco-targets`, `make eco-targets-1g`, sign-off's frozen check, `make handoff-check` |
| spares (1 GHz, architecture notes) | | | a cluster of 75 beside each lane's `llr_high` registers (1.5 times the mapped cone of 45), 140 in 19 reserve groups on a 22 um grid with 7 scan flops, 77 in 11 top groups | 135 of the clusters' spares used, every other spare still tied | `make check-targets-1g`, `make eco-targets-1g` |
| power on sign-off's workload (logic = power less memories) | engine 61.37 mW (logic 10.39 mW); top 286.7 mW (logic 10.94 mW) | engine 61.38 mW; top 286.8 mW | release 1.2: engine 68.09 mW (logic 11.54 mW), top 318.1 mW (logic 12.13 mW); release 1.3 build of 0ef8178: engine 67.73 mW (logic 11.19 mW, target 10.96 mW not met), top 316.66 mW (logic 12.11 mW) | release 1.2: engine 68.11 mW, top 318.2 mW | whole sign-off runs; `make power-breakdown` |
| 900 MHz revisions frozen | routed DEFs and GDS as in release 1.0.1 (9 files) | same | | | `make frozen-layouts` |

Figures that involve the SRAMs rest on their typical-only timing view and the specification's power figures, so they are estimates. The runs and their records are in [runs/](runs/) ([runs/runs.rst](runs/runs.rst) lists them).

Open, or noticed and left alone:

- The floorplan's own global route of the engine ends one track over on one gcell edge at the lane 1 table's read corner, with free physical tracks; the routed engine has no violation ([runs/engine_margin.rst](runs/engine_margin.rst)).
- Mutants: the recorded runs caught, in both grades, 27 of 30 in the engine (90%) and 28 of 30 in the top (93.3%), with every control mutant of the engine and 19 of 20 of the top's caught. The engine's three survivors (10, 18, 26) and the top's (14, 20, 94) cannot be shown at any specified output and are recorded with their reasons ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). The one-cycle core resets that catch five lost-reset mutants are shorter than the specified minimum.
- In isolation the requested forward loop form is about 90 ps slower at its limit than the frozen form ([runs/loop_timing.rst](runs/loop_timing.rst)); it meets timing with about 150 ps to spare.
- The moved group-tag check runs with the random-start runs, because sign-off's bench may not reach inside the design ([runs/llr_tag_removal.rst](runs/llr_tag_removal.rst)). Its fault case runs in CI with the other simulation fault cases.
- The ECO revision sends `floor((3x + 2) / 4)` for a high-bit LLR `x`, the specification's reading of "x minus x/4, rounding half up". Halves round toward plus infinity, so the scaling is not odd-symmetric (`x` = 2, 6, -2, -6 give 2, 5, -1, -4). The drive maker's qualification of scaled LLRs is pending and must confirm this reading ([doc/integration.rst](doc/integration.rst), Scaled high-bit LLRs in the ECO revision).
- The hand-off SPEF is the router's extraction, so the hand-off's figures differ from sign-off's. At 900 MHz the engine reads setup at SS 5.5 ps worse and hold at FF 0.4 ps better, and the top reads setup at SS 1.4 ps and hold at FF 4.9 ps worse, a difference that has not been traced ([runs/handoff_timing.rst](runs/handoff_timing.rst)). The 900 MHz engine models stay written with the router's default joint-input timing, as released. The 1 GHz models are written with single-input timing, and the 1 GHz hand-off reads setup and hold 0.6 to 4.3 ps worse than sign-off in both levels, on the safe side ([doc/integration.rst](doc/integration.rst), Speed grade at 1 GHz).
- In release 1.2 the 1 GHz top kept +17.7 ps of setup at SS in sign-off (+61.3 ps in release 1.1). The cause was mostly an egress spare group inside the `m_axis_tready` cone, and partly the 20 ps hold margin on every path; the mend on main gave +75.5 ps in a trial top read by sign-off's timing check ([runs/power_1g.rst](runs/power_1g.rst)).
- The own power reading (`make power-reading`) agrees with sign-off's logic power in the engines (+1.43%, +1.35%) but reads the tops 2.59% and 2.35% low, against 2% allowed, because the two simulators settle the unread memory outputs of the unused table sets differently; it stops at that step, so the integration notes have no idle, shift or slow-corner leakage figures yet ([runs/power_1g.rst](runs/power_1g.rst)).
- Sign-off counts the memories' power twice, once from their Liberty models (5.38 mW for each register file, whatever its accesses) and once from the limits' fixed figures, so `power_mw` less `macro_power_mw` is the logic power (11.54 mW in the release 1.2 engine, not the 53.1 mW that the plan took for it).
- The routed path-class readings of release 1.1 timed no wires, because the router's timer takes extracted parasitics only when they are read back as SPEF; that made them up to 48 ps optimistic at the top's ports. `make class-paths-1g` now reads the SPEF back. Its figures are the router's extraction and rank the classes; they are not sign-off figures.
- The GDS writer stamps the library and each structure with the time of writing, so the frozen-layout check compares GDS with those date fields zeroed and every other byte counted.
- The 1 GHz engine reads 54.43% with its spares, 0.07 points under the 54.5% bound. Area recovery on paths with slack freed no area, so the reserve was sized to fit; the repair steps move the figure by 10 to 25 um2 from one placement to the next.
- In the 1 GHz ECO engine the old cone's last wires stay on their drivers as dead-ended stubs where they reach the held M5; sign-off's routing and DRC checks pass them. Routing the change on M2 and M3 alone, which would have held M4 and V3 too, left rule violations, so seven layers change.
- The ECO targets check accepts only the reserve's buffers and inverters outside the lane clusters, for hold; a later fix that takes other reserve cells needs it widened.
- The scan flush is a simulation without delays. It shows that every chain is connected and in order, and the hold of the buffered shift paths rests on sign-off's shift-mode timing.

## Building

The project needs the machine's sign-off command `signoff`, Verilator, OpenROAD with `sta`, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is never committed.

The test command is `make ci`. It runs the reference-model check and its fault case, sign-off's lock, design, bench, mutant and coverage checks, engine synthesis through placement and global route, the own floorplan and placement checks with their fault cases, equivalence of the placed engine with the RTL, the early sign-off of both levels, the four-state reset check, the random-start runs with the group-tag check, the scan flush of the placed engine, the loop proof and the ECO model check, with their fault cases, the own placement checks and early sign-off of the placed 1 GHz engine, and the check of the 1 GHz spare mix against its mapped cone with its fault case. It took 19 minutes on a clean clone of 924d0fb, beside a sign-off run, before the spare-mix check and its fault case joined it. On a clean clone of 9395b0c it passed its 22 steps in 17 minutes.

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
| `make frozen-layouts frozen-layouts-fault` | the 900 MHz routed DEFs and GDS against release 1.0.1's digests, and the check's fault cases |
| `make spare-mix-1g spare-mix-check-1g` | the 1 GHz ECO's scaling cone mapped onto the spare types, and the table of spares per lane (flow/1g/spare_mix.tsv) rebuilt from it or checked against it; `spare-mix-fault-1g`, `spare-cone-proof-1g` and `spare-cone-proof-fault-1g` are the check's fault case and the proof of the mapped combiner |
| `make eco-trial-1g` | a trial route of the 1 GHz metal-only ECO on every engine layer, with the count of changed shapes on each layer |
| `make power-breakdown-1g` | power by unit and group from the whole sign-off runs of both levels, checked against sign-off's figures; `power-breakdown-fault-1g` is its fault case |
| `make power-reading` | own power reading of the final layouts of both grades (workload, full-load stream, idle, 100 MHz shift, leakage at SS) and its agreement with sign-off; `power-reading-fault` is its fault case |
| `make images-spares-1g` | routed picture of the 1 GHz ECO engine with its spare groups marked ([runs/engine_1g_spares.png](runs/engine_1g_spares.png)) |
| `make class-paths-1g` | worst setup path of each class of path at placement and routed, both levels |
| `make signoff` | every level of both revisions of both grades from a clean checkout to GDS, the eight whole sign-off runs and the project's own checks (`SIGNOFF_FLAGS=--record` to record) |
| `signoff run signoff/engine.toml` | one whole sign-off run (also `demapper`, `engine_eco`, `demapper_eco` and each of them with `_1g`) |
