# Daisywheel-SDM

Daisywheel-SDM is the soft mixed-radix symbol demapper of a fractional-bit NAND SSD controller. It takes the soft-read region index of every cell from the flash channel fabric on a 128-bit AXI4-Stream port, runs max-log forward and backward recursions over a three-state trellis for each eight-cell group, and sends 4-bit LLRs to the LDPC decoder cluster on a 256-bit AXI4-Stream port. Cells hold 3.5 or 4.5 bits. The block is built in ASAP7 as a top level `demapper` with four copies of a hardened partition `engine`, three lanes each, and 42 SRAMs, in two speed grades: 900 MHz, and 1 GHz in the same outlines and pins. Each grade comes in two revisions: the base, and the ECO revision, which scales the high-bit LLRs by 3/4 before the clip.

![routed top level with its four engines](runs/demapper_routed.png)

The routed 900 MHz top level, 705.13 x 140.99 um, with the four engines as placed (picture from `make images-demapper`, scaled down; the 1 GHz top is [runs/demapper_1g_routed.png](runs/demapper_1g_routed.png), from `make images-demapper-1g`). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the recursion loop is described in [doc/loop.rst](doc/loop.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Status

All eight configurations pass their whole sign-off runs: `engine`, `demapper`, `engine_eco` and `demapper_eco` at 900 MHz, and `engine_1g`, `demapper_1g`, `engine_1g_eco` and `demapper_1g_eco` at 1 GHz, each gave SIGNOFF PASS in `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 924d0fb, and every own check of that run passed, the check that the 900 MHz layouts are those of release 1.0.1 among them. The figures are recorded in [runs/signoff.csv](runs/signoff.csv), and signoff/pending is empty. The 900 MHz revisions are frozen at release 1.0.1: the rebuild gave their routed DEFs byte for byte and their GDS byte for byte but for the writer's date fields, and their figures are unchanged. The 1 GHz grade closed without an RTL change, sizing pass or SLVT pass of its own; its only closure step moved one late port register of the top up its clock branch ([runs/speed_grade_1g.rst](runs/speed_grade_1g.rst)). Release 1.1 is commit 8e4b2e3: `signoff run --release` passed on all eight configurations from that build ([runs/release.rst](runs/release.rst)). Release 1.0.1 was commit 3165dac.

| target (requirements sheet; 1 GHz grade from the architecture notes) | 900 MHz base | 900 MHz ECO | 1 GHz base | 1 GHz ECO | source |
|---|---|---|---|---|---|
| core clock at SS, 5% OCV, 33/8 ps uncertainty: 1.111 ns, 1.000 ns | engine setup +151.2 ps, hold +7.6 ps; top +97.7 ps, +6.0 ps | engine +151.2 ps, +7.4 ps; top +97.7 ps, +6.0 ps | engine +95.2 ps, +7.2 ps; top +61.3 ps, +3.9 ps | engine +95.3 ps, +7.0 ps; top +61.3 ps, +3.9 ps | whole sign-off runs, 924d0fb |
| control clock at half the core clock, scan shift 100 MHz | timed in both modes at SS and FF, no violation | same | same | same | whole sign-off runs, 924d0fb |
| port budgets 500 / 445 / 1,100 ps | accepted by sign-off's sdc check; flat timing across the levels +138.8 ps setup at SS, +5.4 ps hold at FF | top unchanged | accepted; flat timing +65.3 ps setup at SS, +3.5 ps hold at FF | top unchanged | sign-off runs; `make flat-timing`, `make flat-timing-1g` |
| engine pin budget, 60% of the period to the top | 667 ps | same | 600 ps | same | specification, Speed grade at 1 GHz |
| throughput 4.41 LLRs per lane-cycle | 4.504 (54.04 LLRs a cycle) | 4.504 | 4.504 | 4.504 | bench run workload in the top's whole runs |
| SLVT at most 35% of cells | engine 0.5%, top 0.6%, all levels 0.5% (707 of 134,500 placed cells) | same cells outside the combiner | engine 2.3%, top 0.9%, all levels 1.8% (2,488 of 135,690) | same cells outside the combiner | `make check-targets`, `make check-targets-1g` |
| utilization 54% per partition | 54.3% from the routed DEF | same | 54.2% from the routed DEF | same outline | `make check-targets`, `make check-targets-1g` |
| die area at most 18,000 / 101,000 um2 | engine 17,697 um2 (128.52 x 137.70 um); top 99,419 um2 (705.13 x 140.99 um, 5:1) | same outline | same outlines | same outlines | sign-off goals, 924d0fb |
| plain channels between partitions at most 10 um | 7.56 um | same | 7.56 um | same | `make check-targets` |
| static IR drop 3% per rail (1.5% per level) | engine 0.81%; top 0.38% VDD, 0.40% VSS | same | engine 0.89% VDD, 0.88% VSS; top 0.45%, 0.47%; 1.35% per rail | same | whole sign-off runs, 924d0fb |
| port-register skew across the levels: 100 ps, 90 ps | 64.6 ps at SS, 32.2 ps at FF | top unchanged | 32.2 ps at SS, 21.3 ps at FF | top unchanged | `make check-targets`, `make check-targets-1g` |
| layers: partition M1 to M5, top M1 to M7 | engine routed on M2 to M5, top on M2 to M7 | same | same | same | sign-off routing check |
| about 24,000 cells per partition, 12,000 top cells | engine 18,814 synthesized, 23,542 placed; top 28,377 synthesized | engine 18,948 synthesized | engine 18,796 synthesized, 23,544 placed; top 28,292 synthesized | engine 18,938 synthesized | whole sign-off runs, `make check-targets` |
| full scan with clock gating | engine 2 chains (2,471 and 2,470 flops), top 12 chains, each flushed in simulation on the final netlists | no new flop, every chain flushed | same chains, flushed on the final netlists | no new flop, every chain flushed | `make scan-flush`, `make scan-flush-1g` |
| loop restructured, proved, no exception | both loops proved equal to c203f3a with registers paired; worst loop slack +145.7 ps at SS | +145.7 ps | same RTL; worst loop slack +101.3 ps | +100.0 ps | `make loop-proof`, `make loop-paths`, `make loop-paths-1g` |
| ECO: about 120 gates, at most 400 cells moved, no new port, top unchanged | | 119 gates added, 72 removed, none moved; ports, clock tree and macros unchanged; abstract and model pins equal to the base's | | 119 added, 72 removed, none moved; same checks | `make eco-targets`, `make eco-targets-1g`, sign-off's frozen check, `make handoff-check` |
| 900 MHz revisions frozen | routed DEFs and GDS as in release 1.0.1 (9 files) | same | | | `make frozen-layouts` |

Figures that involve the SRAMs rest on their typical-only timing view and the specification's power figures, so they are estimates. The runs and their records are in [runs/](runs/) ([runs/runs.rst](runs/runs.rst) lists them).

Open, or noticed and left alone:

- The floorplan's own global route of the engine ends one track over on one gcell edge at the lane 1 table's read corner, with free physical tracks; the routed engine has no violation ([runs/engine_margin.rst](runs/engine_margin.rst)).
- Mutants: the recorded runs caught, in both grades, 27 of 30 in the engine (90%) and 28 of 30 in the top (93.3%), with every control mutant of the engine and 19 of 20 of the top's caught. The engine's three survivors (10, 18, 26) and the top's (14, 20, 94) cannot be shown at any specified output and are recorded with their reasons ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). The one-cycle core resets that catch five lost-reset mutants are shorter than the specified minimum.
- In isolation the requested forward loop form is about 90 ps slower at its limit than the frozen form ([runs/loop_timing.rst](runs/loop_timing.rst)); it meets timing with about 150 ps to spare.
- The moved group-tag check runs with the random-start runs, because sign-off's bench may not reach inside the design ([runs/llr_tag_removal.rst](runs/llr_tag_removal.rst)). Its fault case runs in CI with the other simulation fault cases.
- The ECO revision sends `floor((3x + 2) / 4)` for a high-bit LLR `x`, the specification's reading of "x minus x/4, rounding half up". Halves round toward plus infinity, so the scaling is not odd-symmetric (`x` = 2, 6, -2, -6 give 2, 5, -1, -4). The drive maker's qualification of scaled LLRs is pending and must confirm this reading ([doc/integration.rst](doc/integration.rst), Scaled high-bit LLRs in the ECO revision).
- The hand-off SPEF is the router's extraction, so the hand-off's figures differ from sign-off's. At 900 MHz the engine reads setup at SS 5.5 ps worse and hold at FF 0.4 ps better, and the top reads setup at SS 1.4 ps and hold at FF 4.9 ps worse, a difference that has not been traced ([runs/handoff_timing.rst](runs/handoff_timing.rst)). The 900 MHz engine models stay written with the router's default joint-input timing, as released. The 1 GHz models are written with single-input timing, and the 1 GHz hand-off reads setup and hold 0.6 to 4.3 ps worse than sign-off in both levels, on the safe side ([doc/integration.rst](doc/integration.rst), Speed grade at 1 GHz).
- Hold at FF is the thinnest margin of the 1 GHz grade: +3.9 ps at the top and +7.2 ps in the engine at sign-off, and +3.5 ps in flat timing.
- The path-class readings of the 1 GHz record come from the router's timer on its own extraction, up to 48 ps more optimistic than sign-off at the top's ports; they rank the classes and are not sign-off figures.
- The GDS writer stamps the library and each structure with the time of writing, so the frozen-layout check compares GDS with those date fields zeroed and every other byte counted.
- The engine at 1 GHz keeps its 900 MHz utilization (54.2% from the DEF against the 54% target, as checked for release 1.0 with a 56% bound in the targets check).
- The scan flush is a simulation without delays. It shows that every chain is connected and in order, and the hold of the buffered shift paths rests on sign-off's shift-mode timing.

## Building

The project needs the machine's sign-off command `signoff`, Verilator, OpenROAD with `sta`, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is never committed.

The test command is `make ci`. It runs the reference-model check and its fault case, sign-off's lock, design, bench, mutant and coverage checks, engine synthesis through placement and global route, the own floorplan and placement checks with their fault cases, equivalence of the placed engine with the RTL, the early sign-off of both levels, the four-state reset check, the random-start runs with the group-tag check, the scan flush of the placed engine, the loop proof and the ECO model check, with their fault cases, and the own placement checks and early sign-off of the placed 1 GHz engine. It took 19 minutes on a clean clone of 924d0fb, beside a sign-off run.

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
| `make class-paths-1g` | worst setup path of each class of path at placement and routed, both levels |
| `make signoff` | every level of both revisions of both grades from a clean checkout to GDS, the eight whole sign-off runs and the project's own checks (`SIGNOFF_FLAGS=--record` to record) |
| `signoff run signoff/engine.toml` | one whole sign-off run (also `demapper`, `engine_eco`, `demapper_eco` and each of them with `_1g`) |
