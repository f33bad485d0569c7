# Daisywheel-SDM

Daisywheel-SDM is the soft mixed-radix symbol demapper of a fractional-bit NAND SSD controller. It takes the soft-read region index of every cell from the flash channel fabric on a 128-bit AXI4-Stream port, runs max-log forward and backward recursions over a three-state trellis for each eight-cell group, and sends 4-bit LLRs to the LDPC decoder cluster on a 256-bit AXI4-Stream port. Cells hold 3.5 or 4.5 bits. The block is built in ASAP7 at 900 MHz as a top level `demapper` with four copies of a hardened partition `engine`, three lanes each, and 42 SRAMs.

![engine placement](runs/engine_placement.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Status

The block is **not signed off**. The engine partition passes the whole sign-off run (SIGNOFF PASS, recorded in [runs/signoff.csv](runs/signoff.csv)). The top level is routed and its whole sign-off run passes every check but static IR drop (3.57% and 4.10% against its 1.5% share), recorded in the same file. The RTL is frozen at commit c203f3a ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), and the ECO has not been started. Open items stand in [signoff/pending](signoff/pending), and the runs and their records are in [runs/](runs/).

| target (requirements sheet) | measured | source |
|---|---|---|
| core clock 900 MHz at SS, 5% OCV, 33/8 ps uncertainty | engine: setup +151 ps at SS, hold +7.4 ps at FF; top: +97 ps and +5.4 ps | sign-off runs, runs/engine_signoff.rst and runs/demapper_signoff.rst |
| control clock 450 MHz, scan shift 100 MHz | timed in both modes at SS and FF at both levels, no violation | sign-off runs |
| port budgets 500 / 445 / 1,100 ps | constraints accepted by sign-off's sdc check at both levels | early sign-off in CI |
| throughput 4.41 LLRs per lane-cycle | 4.504 (54.04 LLRs a cycle, 16-group 4.5-bit codewords) | bench run workload, top sign-off run |
| SLVT at most 35% of cells | engine 0.5%, top 6.4% (first top pass) | runs/flat_timing.rst |
| utilization 54% per partition | engine 55.3% routed, 54.1% placed (open) | engine sign-off run |
| channels between partitions at most 10 um | 7.56 um | top second pass, doc/plan.rst |
| IR drop 1.5% per level (3% per rail) | engine 0.81%; top 3.57% VDD, 4.10% VSS (open) | sign-off runs |
| layers: partition M1 to M5, top M1 to M7 | engine routed on M2 to M5; top on M2 to M7 | sign-off routing check |
| about 24,000 cells per partition, 12,000 top cells | engine 19,327 synthesized, 24,077 placed; top 28,275 synthesized; 105,556 at all levels | sign-off runs |
| full scan with clock gating | engine 2 chains of 2,481 flops; top 12 chains, each flushed in simulation | make scan-shift-engine, scan-shift-demapper |

The engine's figures come from its sign-off run on the scripts and RTL of commit dcf458c, the top's from its run on those of commit 9190f94. Figures that involve the SRAMs rest on their typical-only timing view and the specification's power figures, so they are estimates.

## Building

The project needs the machine's sign-off command `signoff`, Verilator, OpenROAD, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is never committed.

The test command is `make ci`. It runs the reference-model check and its fault case, sign-off's lock, design, bench and mutant checks, engine synthesis through placement and global route, the own floorplan and placement checks with their fault cases, equivalence of the placed engine with the RTL, the early sign-off of both levels, the four-state reset check, the random-start runs and the engine scan flush, with their fault cases.

| command | what it does |
|---|---|
| `make ci` | the test command |
| `make engine` | the engine from RTL to routed database, GDS and views |
| `make route-demapper gds-demapper` | the top level to routed database and merged GDS |
| `make model-check` | the reference model against full-precision max-log (DR2) |
| `make function` | sign-off's lock, design, bench and mutant checks |
| `make images-engine` | floorplan, placement and congestion pictures |
| `make signoff` | every level from a clean checkout to GDS, both whole sign-off runs and the project's own checks |
| `signoff run signoff/engine.toml` | the engine's whole sign-off run |
