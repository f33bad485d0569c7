# Daisywheel-SDM

Daisywheel-SDM is the soft mixed-radix symbol demapper of a fractional-bit NAND SSD controller. It takes the soft-read region index of every cell from the flash channel fabric on a 128-bit AXI4-Stream port, runs max-log forward and backward recursions over a three-state trellis for each eight-cell group, and sends 4-bit LLRs to the LDPC decoder cluster on a 256-bit AXI4-Stream port. Cells hold 3.5 or 4.5 bits. The block is built in ASAP7 as a top level `demapper` with four copies of a hardened partition `engine`, three lanes each, and 42 SRAMs, in two speed grades: 900 MHz, and 1 GHz in the same outlines and pins. Each grade comes in two revisions: the base, and the ECO revision, which scales the high-bit LLRs by 3/4 before the clip.

![routed top level with its four engines](runs/demapper_routed.png)

The routed 900 MHz top level, 705.13 x 140.99 um, with the four engines as placed (picture from `make images-demapper`, scaled down; the 1 GHz top is [runs/demapper_1g_routed.png](runs/demapper_1g_routed.png), from `make images-demapper-1g`). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the recursion loop is described in [doc/loop.rst](doc/loop.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Status

Release 1.3 (power of the 1 GHz grade, the 1 GHz top's setup at SS and the integration power table) was recorded by `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 0dcc97f, which rebuilt every level of both grades and both revisions from RTL to GDS and ran the eight whole sign-off runs ([runs/release.rst](runs/release.rst), Release 1.3). The four 900 MHz configurations gave SIGNOFF PASS. `engine_1g` and `demapper_1g` passed every check but `record`, which failed only on their pending rows for the record, left with nothing to hold once the figures were written (the top's `levels` reads the engine's verdict). `engine_1g_eco` failed sign-off's routing check on one M3 shape under the minimum area that the ECO's cut of a tie net left, and `demapper_1g_eco` failed `levels` for that alone. The ECO's final stage now patches such a shape (083000f); the 1 GHz ECO levels were rebuilt in the record build and passed their whole runs with `--record` (same figures), and commit 1fae719 takes the recorded figures and drops the stale rows. `signoff run --release` then gave SIGNOFF PASS on all eight configurations in that build at commit 1fae719. Every configuration passes sign-off; the design is still not signed off as a whole, because one own check, the 1 GHz engine's power target, is missed (below). The project's own checks of that run all passed but `check-targets-1g`, whose only miss is the engine's power target: flat timing passed in both grades (1 GHz: +76.3 ps setup at SS, +8.3 ps hold at FF), every chain of the eight final netlists flushed, and the ECO targets, the hand-off views' read-back, the spare checks and the power breakdown passed, with every fault case failing as it must. The figures are recorded in [runs/signoff.csv](runs/signoff.csv). The 900 MHz revisions are frozen at release 1.0.1: `make frozen-layouts` found their routed DEFs byte for byte and their GDS byte for byte but for the writer's date fields. The 1 GHz layouts changed from release 1.2 for power and setup: the engine's clock tree sizes its leaves against a 60 ps edge, and the top keeps its egress spares clear of the `m_axis_tready` cone, repairs hold 10 ps clear (20 ps into ctrl_clk registers) and repairs setup to 50 ps on global routes ([runs/power_1g.rst](runs/power_1g.rst)). The 1 GHz ECO revision is still a metal-only change on the base's spares ([runs/metal_eco_1g.rst](runs/metal_eco_1g.rst)). Release 1.3 is commit 6b467e0. Release 1.2 was commit 9df38f2, release 1.1 commit 8e4b2e3 and release 1.0.1 commit 3165dac.

Not signed off as a target: the 1 GHz engine's logic power is 11.186 mW against the 10.964 mW target (5% below release 1.2's 11.541 mW), missed after clock-tree, hold-buffer and sizing levers and listed in signoff/pending. 3,990 of its 4,948 registers (80.6%) sit behind clock gates, but sign-off's workload holds the three lane gates (3,906 registers) enabled all the time and the three output gates (84 registers) 14.0% of it, 0.982 weighted by registers (`make clock-gating-1g`), beside 6.29 mW of register internal power; so gating could move it only on a workload with idle lanes. Logic power is sign-off's `power_mw` less its `macro_power_mw`, because `power_mw` counts each memory twice (its Liberty model and the specification's figure) and, at the top, the engines too. The table's 1 GHz figures are those of the release 1.3 record (clean clone of 0dcc97f, with the ECO rebuilt at 083000f); the 900 MHz ones are those of release 1.0.1, which the record gave again.

| target (requirements sheet; 1 GHz grade from the architecture notes) | 900 MHz base | 900 MHz ECO | 1 GHz base | 1 GHz ECO | source |
|---|---|---|---|---|---|
| core clock at SS, 5% OCV, 33/8 ps uncertainty: 1.111 ns, 1.000 ns | engine setup +151.2 ps, hold +7.6 ps; top +97.7 ps, +6.0 ps | engine +151.2 ps, +7.4 ps; top +97.7 ps, +6.0 ps | engine +82.8 ps, +8.0 ps; top +83.6 ps, +8.1 ps | engine +82.6 ps, +7.9 ps; top +83.6 ps, +8.1 ps | whole sign-off runs of the release 1.3 record (900 MHz unchanged since 924d0fb) |
| control clock at half the core clock, scan shift 100 MHz | timed in both modes at SS and FF, no violation | same | same | same | whole sign-off runs of the release 1.3 record |
| port budgets 500 / 445 / 1,100 ps | accepted by sign-off's sdc check; flat timing across the levels +138.8 ps setup at SS, +5.4 ps hold at FF | top unchanged | accepted; flat timing +76.3 ps setup at SS, +8.3 ps hold at FF | top unchanged | sign-off runs; `make flat-timing`, `make flat-timing-1g` |
| engine pin budget, 60% of the period to the top | 667 ps | same | 600 ps | same | specification, Speed grade at 1 GHz |
| throughput 4.41 LLRs per lane-cycle | 4.504 (54.04 LLRs a cycle) | 4.504 | 4.504 | 4.504 | bench run workload in the top's whole runs |
| SLVT at most 35% of cells | engine 0.5%, top 0.6%, all levels 0.5% (707 of 134,500 placed cells) | same cells outside the combiner | engine 1.7%, top 3.2%, all levels 2.2% (2,988 of 137,352) | same cells outside the combiner | `make check-targets`, `make check-targets-1g` |
| utilization 54% per partition | 54.3% from the routed DEF | same | 54.29% from the routed DEF with 40 um2 of spares (at most 54.5%) | same cells | `make check-targets`, `make check-targets-1g` |
| die area at most 18,000 / 101,000 um2 | engine 17,697 um2 (128.52 x 137.70 um); top 99,419 um2 (705.13 x 140.99 um, 5:1) | same outline | same outlines | same outlines | sign-off goals, release 1.3 record |
| plain channels between partitions at most 10 um | 7.56 um | same | 7.56 um | same | `make check-targets` |
| static IR drop 3% per rail (1.5% per level) | engine 0.81%; top 0.38% VDD, 0.40% VSS | same | engine 0.89% VDD, 0.80% VSS; top 0.46%, 0.56%; 1.37% per rail at most | same | whole sign-off runs (1 GHz: release 1.3 record) |
| port-register skew across the levels: 100 ps, 90 ps | 64.6 ps at SS, 32.2 ps at FF | top unchanged | 46.4 ps at SS, 39.2 ps at FF | top unchanged | `make check-targets`, `make check-targets-1g` |
| layers: partition M1 to M5, top M1 to M7 | engine routed on M2 to M5, top on M2 to M7 | same | same | same | sign-off routing check |
| about 24,000 cells per partition, 12,000 top cells | engine 18,814 synthesized, 23,542 placed; top 28,377 synthesized | engine 18,948 synthesized | engine 18,796 synthesized, 23,702 placed with 417 spare and tie cells; top 28,292 synthesized | engine 18,938 synthesized | whole sign-off runs, `make check-targets` |
| full scan with clock gating | engine 2 chains (2,471 and 2,470 flops), top 12 chains, each flushed in simulation on the final netlists | no new flop, every chain flushed | engine 2 chains of 2,474 flops with 7 spare flops, top 12 chains, flushed on the final netlists | no new flop, every chain flushed | `make scan-flush`, `make scan-flush-1g` |
| loop restructured, proved, no exception | both loops proved equal to c203f3a with registers paired; worst loop slack +145.7 ps at SS | +145.7 ps | same RTL; worst loop slack +79.4 ps (+98.3 ps in release 1.2, before the clock tree's larger leaves) | +79.3 ps | `make loop-proof`, `make loop-paths`, `make loop-paths-1g` |
| ECO: about 120 gates, at most 400 cells moved, no new port, top unchanged | | 119 gates added, 72 removed, none moved; ports, clock tree and macros unchanged; abstract and model pins equal to the base's | | metal-only on 135 spares: no cell added, removed, moved or resized; 7 layers changed (M1 to M4, V1 to V3), M5 and V4 held; abstract and model pins equal to the base's | `make eco-targets`, `make eco-targets-1g`, sign-off's frozen check, `make handoff-check` |
| spares (1 GHz, architecture notes) | | | a cluster of 75 beside each lane's `llr_high` registers (1.5 times the mapped cone of 45), 140 in 19 reserve groups on a 22 um grid with 7 scan flops, 77 in 11 top groups | 135 of the clusters' spares used, every other spare still tied | `make check-targets-1g`, `make eco-targets-1g` |
| power on sign-off's workload (logic = power less memories) | engine 61.37 mW (logic 10.39 mW); top 286.7 mW (logic 10.94 mW) | engine 61.38 mW; top 286.8 mW | engine 67.73 mW (logic 11.19 mW, target 10.96 mW not met; release 1.2: 11.54 mW), top 316.66 mW (logic 12.11 mW; release 1.2: 12.13 mW) | engine 67.76 mW, top 316.75 mW | whole sign-off runs; `make power-breakdown`; own reading within 2% of sign-off's logic power at every level, with idle, shift and SS leakage in the integration notes (`make power-reading`) |
| 900 MHz revisions frozen | routed DEFs and GDS as in release 1.0.1 (9 files) | same | | | `make frozen-layouts` |

Figures that involve the SRAMs rest on their typical-only timing view and the specification's power figures, so they are estimates. The runs and their records are in [runs/](runs/) ([runs/runs.rst](runs/runs.rst) lists them).

Open, or noticed and left alone:

- The floorplan's own global route of the engine ends one track over on one gcell edge at the lane 1 table's read corner, with free physical tracks; the routed engine has no violation ([runs/engine_margin.rst](runs/engine_margin.rst)).
- Mutants: the recorded runs caught, in both grades, 27 of 30 in the engine (90%) and 28 of 30 in the top (93.3%), with every control mutant of the engine and 19 of 20 of the top's caught. The engine's three survivors (10, 18, 26) and the top's (14, 20, 94) cannot be shown at any specified output and are recorded with their reasons ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). The one-cycle core resets that catch five lost-reset mutants are shorter than the specified minimum.
- In isolation the requested forward loop form is about 90 ps slower at its limit than the frozen form ([runs/loop_timing.rst](runs/loop_timing.rst)); it meets timing with about 150 ps to spare.
- The moved group-tag check runs with the random-start runs, because sign-off's bench may not reach inside the design ([runs/llr_tag_removal.rst](runs/llr_tag_removal.rst)). Its fault case runs in CI with the other simulation fault cases.
- The ECO revision sends `floor((3x + 2) / 4)` for a high-bit LLR `x`, the specification's reading of "x minus x/4, rounding half up". Halves round toward plus infinity, so the scaling is not odd-symmetric (`x` = 2, 6, -2, -6 give 2, 5, -1, -4). The drive maker's qualification of scaled LLRs is pending and must confirm this reading ([doc/integration.rst](doc/integration.rst), Scaled high-bit LLRs in the ECO revision).
- The hand-off SPEF is the router's extraction, so the hand-off's figures differ from sign-off's. At 900 MHz the engine reads setup at SS 5.5 ps worse and hold at FF 0.4 ps better, and the top reads setup at SS 1.4 ps and hold at FF 4.9 ps worse, a difference that has not been traced ([runs/handoff_timing.rst](runs/handoff_timing.rst)). The 900 MHz engine models stay written with the router's default joint-input timing, as released. The 1 GHz models are written with single-input timing. On the release 1.3 layouts the 1 GHz hand-off reads setup at SS 6.5 ps (engine) and 3.5 ps (top) worse than sign-off and the top's hold at FF 1.7 ps worse, but the engine's hold at FF 0.3 ps better (8.3 ps against 8.0 ps), not traced. Its crossing from `clk` to `ctrl_clk` keeps 2.0 ps of hold at SS with both clocks ideal at the pins (15.0 ps in release 1.2), so `ctrl_clk` may reach the block no more than 2 ps after `clk` ([doc/integration.rst](doc/integration.rst), Speed grade at 1 GHz).
- In release 1.2 the 1 GHz top kept +17.7 ps of setup at SS in sign-off (+61.3 ps in release 1.1). The cause was mostly an egress spare group inside the `m_axis_tready` cone, and partly the 20 ps hold margin on every path; release 1.3 reads +83.6 ps. The place stage now stops, naming the group, when a spare group finds no site 15 um clear of the cone (`make spare-clearance-fault-1g` sees it stop) ([runs/power_1g.rst](runs/power_1g.rst)).
- The own power reading (`make power-reading`) had read the tops 2.5% below sign-off. Set beside sign-off instance by instance (`make power-locate`), 87% of that lay in 1,031 cells fed by the clock-launched outputs of the engine's and the memories' timing models, which the timer left without activity, and under 8% behind the unused table sets. The reading now takes copies of those models with combinational output arcs and leaves the clocks to their simulated activity: engines +1.35% and +1.19%, tops +0.06% and -0.37% against sign-off's logic power, and its step from release 1.2 has sign-off's sign at both 1 GHz levels (`make power-sign`). Its figures are estimates from a simulation without delays ([runs/power_1g.rst](runs/power_1g.rst); table in [doc/integration.rst](doc/integration.rst), Power by load).
- Sign-off counts the memories' power twice, once from their Liberty models (5.38 mW for each register file, whatever its accesses) and once from the limits' fixed figures, so `power_mw` less `macro_power_mw` is the logic power (11.19 mW in the release 1.3 engine, not the 53.1 mW that the plan first took for it; design review DR38). No check fails on it.
- The routed path-class readings of release 1.1 timed no wires, because the router's timer takes extracted parasitics only when they are read back as SPEF; that made them up to 48 ps optimistic at the top's ports. `make class-paths-1g` now reads the SPEF back. Its figures are the router's extraction and rank the classes; they are not sign-off figures.
- The GDS writer stamps the library and each structure with the time of writing, so the frozen-layout check compares GDS with those date fields zeroed and every other byte counted.
- The 1 GHz engine reads 54.43% with its spares, 0.07 points under the 54.5% bound. Area recovery on paths with slack freed no area, so the reserve was sized to fit; the repair steps move the figure by 10 to 25 um2 from one placement to the next.
- In the 1 GHz ECO engine the old cone's last wires stay on their drivers as dead-ended stubs where they reach the held M5; sign-off's routing and DRC checks pass them. Routing the change on M2 and M3 alone, which would have held M4 and V3 too, left rule violations, so seven layers change.
- The 1 GHz ECO's cut of a tie net's branch left a via stack with 3 nm of M3 on the release 1.3 base, under the minimum area, which sign-off's routing check failed; the ECO's final stage now lengthens such a shape on its track (one patch, 2 nm at each end) and checks the wiring again. The router of the ECO holds every other net, so it reports such a shape but does not mend it ([runs/power_1g.rst](runs/power_1g.rst)).
- The ECO targets check accepts only the reserve's buffers and inverters outside the lane clusters, for hold; a later fix that takes other reserve cells needs it widened.
- The scan flush is a simulation without delays. It shows that every chain is connected and in order, and the hold of the buffered shift paths rests on sign-off's shift-mode timing.

## Building

The project needs the machine's sign-off command `signoff`, Verilator, OpenROAD with `sta`, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is never committed.

The test command is `make ci`. It runs the reference-model check and its fault case, sign-off's lock, design, bench, mutant and coverage checks, engine synthesis through placement and global route, the own floorplan and placement checks with their fault cases, equivalence of the placed engine with the RTL, the early sign-off of both levels, the four-state reset check, the random-start runs with the group-tag check, the scan flush of the placed engine, the loop proof and the ECO model check, with their fault cases, the own placement checks and early sign-off of the placed 1 GHz engine, and the check of the 1 GHz spare mix against its mapped cone with its fault case. It took 19 minutes on a clean clone of 924d0fb, beside a sign-off run, before the spare-mix check and its fault case joined it. On a clean clone of 9395b0c it passed its 22 steps in 17 minutes, and on a clean clone of 1fae719 in 22 minutes beside the release runs.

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
| `make power-locate` | the reading of each level set beside sign-off's power of every instance, split by the memories' fan-out cones and by unit |
| `make power-sign READING_BEFORE_BUILD=DIR` | the reading's step between an earlier build and this one against sign-off's, at each 1 GHz level; `power-sign-fault` is its fault case |
| `make clock-gating-1g` | the engine's registers behind clock gates and the gates' enable duty in sign-off's workload; `clock-gating-fault-1g` is its fault case |
| `make spare-clearance-fault-1g` | the 1 GHz top's place stage with a spare clearance from the `m_axis_tready` cone that no site can meet, which must stop it |
| `make images-spares-1g` | routed picture of the 1 GHz ECO engine with its spare groups marked ([runs/engine_1g_spares.png](runs/engine_1g_spares.png)) |
| `make class-paths-1g` | worst setup path of each class of path at placement and routed, both levels |
| `make signoff` | every level of both revisions of both grades from a clean checkout to GDS, the eight whole sign-off runs and the project's own checks (`SIGNOFF_FLAGS=--record` to record) |
| `signoff run signoff/engine.toml` | one whole sign-off run (also `demapper`, `engine_eco`, `demapper_eco` and each of them with `_1g`) |
