# Daisywheel-SDM

Daisywheel-SDM is the soft mixed-radix symbol demapper of a fractional-bit NAND SSD controller. It takes the soft-read region index of every cell from the flash channel fabric on a 128-bit AXI4-Stream port, runs max-log forward and backward recursions over a three-state trellis for each eight-cell group, and sends 4-bit LLRs to the LDPC decoder cluster on a 256-bit AXI4-Stream port. Cells hold 3.5 or 4.5 bits. The block is built in ASAP7 at 900 MHz as a top level `demapper` with four copies of a hardened partition `engine`, three lanes each, and 42 SRAMs.

![engine placement](runs/engine_placement.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst). The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. The RTL, the reference model and the testbench are complete, and the engine is laid out through global placement and global route. The clock trees, detailed routing, GDS and the whole sign-off runs are open.

TARGETS_TABLE

## Building

The project needs the machine's sign-off command `signoff`, Verilator, OpenROAD, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model check, sign-off's lock, design and bench checks, engine synthesis through placement and global route, the own floorplan and placement checks with their fault cases, equivalence of the placed engine with the RTL, and the early sign-off of both levels |
| `make model-check` | the reference model against full-precision max-log (DR2) |
| `make function` | sign-off's lock, design and bench checks on both levels |
| `make place-engine`, `make groute-engine` | the engine flow up to the named stage |
| `make images-engine` | floorplan, placement and congestion pictures |

The test command is `make ci`.

## Open items

Open sign-off items stand in [signoff/pending](signoff/pending) with their figures. Runs and their records are in [runs/](runs/).
