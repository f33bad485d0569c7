# Daisywheel-SDM

Daisywheel-SDM is the soft mixed-radix symbol demapper of a fractional-bit NAND SSD controller. It takes the soft-read region index of every cell from the flash channel fabric on a 128-bit AXI4-Stream port, runs max-log forward and backward recursions over a three-state trellis for each eight-cell group, and sends 4-bit LLRs to the LDPC decoder cluster on a 256-bit AXI4-Stream port. Cells hold 3.5 or 4.5 bits. The block is built in ASAP7 at 900 MHz as a top level `demapper` with four copies of a hardened partition `engine`, three lanes each, and 42 SRAMs. It comes in two revisions: the base, and the ECO revision, which scales the high-bit LLRs by 3/4 before the clip.

![routed top level with its four engines](runs/demapper_routed.png)

The routed top level, 705.13 x 140.99 um, with the four engines as placed (picture from `make images-demapper`, scaled down). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the recursion loop is described in [doc/loop.rst](doc/loop.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Status

Both levels of both revisions pass their whole sign-off runs: `engine`, `demapper`, `engine_eco` and `demapper_eco` each gave SIGNOFF PASS in `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 1dd117f, and every own check of that run passed, the scan flush of the final netlists, the ECO model check and the hand-off read-back with its fault cases among them. The figures are recorded in [runs/signoff.csv](runs/signoff.csv), and signoff/pending is empty. The layouts are those of release 1.0 (a7c1b64): the rebuild gave the same routed DEFs byte for byte, and the figures differ only in the count of timed endpoints, which grew by the clock gates' test enables that shift mode now times. Release 1.0.1 is commit 3165dac: `signoff run --release` passed on all four configurations from that build ([runs/release.rst](runs/release.rst)). Release 1.0 was commit a7c1b64.

| target (requirements sheet) | base revision | ECO revision | source |
|---|---|---|---|
| core clock 900 MHz at SS, 5% OCV, 33/8 ps uncertainty | engine setup +151.2 ps, hold +7.6 ps; top +97.7 ps, +6.0 ps | engine +151.2 ps, +7.4 ps; top +97.7 ps, +6.0 ps | whole sign-off runs, 1dd117f |
| control clock 450 MHz, scan shift 100 MHz | timed in both modes at SS and FF, no violation | same | whole sign-off runs, 1dd117f |
| port budgets 500 / 445 / 1,100 ps | accepted by sign-off's sdc check; flat timing across the levels +138.8 ps setup at SS, +5.4 ps hold at FF | top unchanged | sign-off runs; `make flat-timing`, 1dd117f |
| throughput 4.41 LLRs per lane-cycle | 4.504 (54.04 LLRs a cycle) | 4.504 | bench run workload in the top's whole runs |
| SLVT at most 35% of cells | engine 0.5%, top 0.6%, all levels 0.5% (707 of 134,500 placed cells) | same cells outside the combiner | `make check-targets`, 1dd117f |
| utilization 54% per partition | 54.1% routed | 54.2% | engine whole runs, 1dd117f |
| die area at most 18,000 / 101,000 um2 | engine 17,697 um2 (128.52 x 137.70 um); top 99,419 um2 (705.13 x 140.99 um, 5:1) | same outline | sign-off goals, 1dd117f |
| plain channels between partitions at most 10 um | 7.56 um | same | `make check-targets` |
| static IR drop 3% per rail (1.5% per level) | engine 0.81%; top 0.38% VDD, 0.40% VSS | engine 0.81%; top 0.38% VDD, 0.40% VSS | whole sign-off runs, 1dd117f |
| layers: partition M1 to M5, top M1 to M7 | engine routed on M2 to M5, top on M2 to M7 | same | sign-off routing check |
| about 24,000 cells per partition, 12,000 top cells | engine 18,814 synthesized, 23,542 placed; top 28,377 synthesized | engine 18,948 synthesized, 23,589 placed | whole sign-off runs, 1dd117f |
| full scan with clock gating | engine 2 chains (2,471 and 2,470 flops), top 12 chains, each flushed in simulation on the final netlists | no new flop, every chain flushed on the final netlists | `make scan-flush` ([runs/scan_flush.rst](runs/scan_flush.rst)) |
| loop restructured, proved, no exception | both loops proved equal to c203f3a with registers paired; worst loop slack +145.7 ps at SS | +145.7 ps | `make loop-proof`, `make loop-paths` ([doc/loop.rst](doc/loop.rst)) |
| ECO: about 120 gates, at most 400 cells moved, no new port, top unchanged | | 119 gates added, 72 removed, none moved, ports, clock tree and macros unchanged; the ECO engine's abstract equal to the base one but for comments, and its timing models' pins the same | `make eco-targets`, sign-off's frozen check, `make handoff-check` |

Figures that involve the SRAMs rest on their typical-only timing view and the specification's power figures, so they are estimates. The runs and their records are in [runs/](runs/) ([runs/runs.rst](runs/runs.rst) lists them).

Open, or noticed and left alone:

- The floorplan's own global route of the engine ends one track over on one gcell edge at the lane 1 table's read corner, with free physical tracks; the routed engine has no violation ([runs/engine_margin.rst](runs/engine_margin.rst)).
- Mutants: the recorded runs of release 1.0.1 caught 27 of 30 in the engine (90%) and 28 of 30 in the top (93.3%), with every control mutant of the engine and 19 of 20 of the top's caught. The engine's three survivors (10, 18, 26) and the top's (14, 20, 94) cannot be shown at any specified output and are recorded with their reasons ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). The one-cycle core resets that catch five lost-reset mutants are shorter than the specified minimum.
- In isolation the requested forward loop form is about 90 ps slower at its limit than the frozen form ([runs/loop_timing.rst](runs/loop_timing.rst)); it meets timing with about 150 ps to spare.
- The moved group-tag check runs with the random-start runs, because sign-off's bench may not reach inside the design ([runs/llr_tag_removal.rst](runs/llr_tag_removal.rst)). Its fault case runs in CI with the other simulation fault cases.
- The ECO revision sends `floor((3x + 2) / 4)` for a high-bit LLR `x`, the specification's reading of "x minus x/4, rounding half up". Halves round toward plus infinity, so the scaling is not odd-symmetric (`x` = 2, 6, -2, -6 give 2, 5, -1, -4). The drive maker's qualification of scaled LLRs is pending and must confirm this reading ([doc/integration.rst](doc/integration.rst), Scaled high-bit LLRs in the ECO revision).
- The hand-off SPEF is the router's extraction, so the hand-off's figures differ from sign-off's: the engine reads setup at SS 5.5 ps worse and hold at FF 0.4 ps better, and the top reads setup at SS 1.4 ps and hold at FF 4.9 ps worse, a difference that has not been traced ([runs/handoff_timing.rst](runs/handoff_timing.rst)). The engine's timing models are still written with the router's default, which times the inputs of a gate that carry one signal as switching together and read the engine's worst internal path 25 ps slower at SS. How much that moves the models' port arcs was not measured. The models were kept as they are, because the top's layout is built from them.
- The scan flush is a simulation without delays. It shows that every chain is connected and in order, and the hold of the buffered shift paths rests on sign-off's shift-mode timing.

## Building

The project needs the machine's sign-off command `signoff`, Verilator, OpenROAD with `sta`, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is never committed.

The test command is `make ci`. It runs the reference-model check and its fault case, sign-off's lock, design, bench, mutant and coverage checks, engine synthesis through placement and global route, the own floorplan and placement checks with their fault cases, equivalence of the placed engine with the RTL, the early sign-off of both levels, the four-state reset check, the random-start runs with the group-tag check, the scan flush of the placed engine, the loop proof and the ECO model check, with their fault cases.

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
| `make signoff` | every level of both revisions from a clean checkout to GDS, the four whole sign-off runs and the project's own checks (`SIGNOFF_FLAGS=--record` to record) |
| `signoff run signoff/engine.toml` | one whole sign-off run (also `demapper`, `engine_eco`, `demapper_eco`) |
