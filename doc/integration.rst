================================
Daisywheel-SDM Integration Notes
================================

Daisywheel-SDM is placed as one hard block, ``demapper``, in a strip between the flash channel fabric to the north and the LDPC decoder cluster to the south.
It holds four copies of the hardened partition ``engine`` and six 256x128 SRAMs, and the chip sees only the ``demapper`` abstract.
The ``engine`` views are delivered so that the block can be timed flat and verified with its partitions.
Ports, registers and ordering rules are specified in the Daisywheel-SDM Interface, and the clocking and floorplan in the Daisywheel-SDM Specification.

Outline and pins
================

The figures below are read from the base revision's hand-off abstracts, written by ``make handoff`` at commit f6abf1d from the final layouts of both levels.
The ECO revision's abstracts are the same files byte for byte.
The strip keeps the 5:1 aspect ratio of the specification.

==============  ================  ===============  ======================  ==========================
level           outline (um)      layers used      signal pins             supply pins
==============  ================  ===============  ======================  ==========================
``demapper``    705.13 x 140.99   M1 to M7         M4 west, M5 north       ``VDD``, ``VSS`` on M7
                                                   and south               straps
``engine``      128.52 x 137.70   M1 to M5         M4 east                 ``VDD``, ``VSS`` on M5
                                                                           straps
==============  ================  ===============  ======================  ==========================

The abstracts block each layer that the level uses over its whole outline, so chip wiring may cross ``demapper`` on M8 and above only.

=============================================  =========  =====  =====  =====================================
``demapper`` pins                              edge       layer  pins   position (um)
=============================================  =========  =====  =====  =====================================
``s_axis_`` (ingress)                          north      M5     151    276.3 to 341.1 from the west edge
``m_axis_`` (egress)                           south      M5     291    276.4 to 417.0 from the west edge
``s_axil_`` (control)                          west       M4     106    57.1 to 140.2 from the south edge
``clk``, ``ctrl_clk``, ``rst_n``,              west       M4     4      60.8 to 129.1 from the south edge
``ctrl_rst_n``
``scan_en``, ``scan_in``, ``scan_out``         west       M4     25     0.7 to 139.4 from the south edge
=============================================  =========  =====  =====  =====================================

Positions are pin centres.
Both stream interfaces lie inside the middle third of their edge (235.0 to 470.1 um).
The ``engine`` pins are all on the east edge of the partition, on M4, between 50.0 and 126.3 um from its south edge.
The east pair of engines is placed mirrored, so that its pins face the centre of the strip as well.

Clocks
======

===============  ===============  =================================================================
clock            frequency        relation
===============  ===============  =================================================================
``clk``          900 MHz          core clock of the streams and the engines
``ctrl_clk``     450 MHz          ``clk`` divided by two outside the block, rising with every other
                                  rising edge of ``clk``
===============  ===============  =================================================================

The block times ``clk`` and ``ctrl_clk`` as synchronous clocks, with no synchronizer between them, so both must come from one source and their rising edges must coincide at the block's pins.
The paths between the two domains have the worst slacks below, with both clocks ideal at the pins.
A late ``ctrl_clk`` eats into the hold slack from ``clk`` to ``ctrl_clk``, and an early one into the hold slack from ``ctrl_clk`` to ``clk``.
``ctrl_clk`` must therefore reach its pin no more than 13 ps after the ``clk`` edge that it rises with, and no more than 46 ps before it.

==========================  ==============  ==============  ==============  ==============
crossing                    setup, SS (ps)  hold, SS (ps)   setup, FF (ps)  hold, FF (ps)
==========================  ==============  ==============  ==============  ==============
``clk`` to ``ctrl_clk``     607.7           13.2            789.1           18.4
``ctrl_clk`` to ``clk``     235.4           117.3           632.6           46.3
==========================  ==============  ==============  ==============  ==============

These figures come from the read-back of the hand-off views in functional mode (``make handoff-check`` at commit f6abf1d), and both revisions give the same values.
The insertion delay of both clocks is carried in the timing models.
In shift mode both clocks run at 100 MHz.

Resets
======

================  ============  ==========================  =====================================
reset             polarity      synchronized to             minimum low time
================  ============  ==========================  =====================================
``rst_n``         active low    ``clk``, two flops          8 ``clk`` cycles
``ctrl_rst_n``    active low    ``ctrl_clk``, two flops     4 ``ctrl_clk`` cycles
================  ============  ==========================  =====================================

Both resets may be asserted and released at any time, and either can be asserted alone.
They are timed from the pin to their synchronizer within one ``clk`` period (1,111 ps), and no hold check applies to them.
The derivation of the minimum lengths is given in the Daisywheel-SDM Specification, section Minimum reset lengths.

A core reset cuts short a codeword on either stream.
The cycles in which each port is certainly in reset are given in the Daisywheel-SDM Interface, section Resets in mid-transfer.
The flash channel fabric must send its next codeword from the first beat, and the LDPC cluster must drop a codeword that ends without ``tlast``, or be reset with the block's core.

Port budgets
============

Each neighbour takes the budget below in both directions, counted from the mean clock arrival at the block's port registers.

=========================  ==============  ============  ================================================
neighbour                  ports           clock         budget
=========================  ==============  ============  ================================================
flash channel fabric       ``s_axis_``     ``clk``       500 ps
LDPC decoder cluster       ``m_axis_``     ``clk``       445 ps
control                    ``s_axil_``     ``ctrl_clk``  1.1 ns
scan access                ``scan_``       ``clk``       100 ps in functional mode, 500 ps in shift mode
=========================  ==============  ============  ================================================

The hand-off SDC expresses each budget as an input or output delay against the clock pin of one port register near the mean arrival (``-reference_pin``).
In the block's constraints the inputs are driven by a ``BUFx4_ASAP7_75t_L`` and the outputs carry 10 fF.

Power
=====

The static IR-drop limit is 3% per rail.
The drops of the top grid and of a partition add, so the limit is divided into 1.5% for the top grid and 1.5% for each partition, and the block uses the whole 3% inside itself.
Any drop in the chip grid up to the block's M7 supply pins must be budgeted at chip level.

==============  ================  ===========  ==============  =====================  ================================
level           power on the      of it, in    IR-drop share   static IR drop         run
                workload, TT      macros
==============  ================  ===========  ==============  =====================  ================================
``engine``      61.37 mW each     51.0 mW      1.5%            0.81% (VDD),           the engine's whole sign-off run
                                                               0.72% (VSS)            from ``make signoff`` at commit
                                                                                      f6abf1d
``demapper``    286.7 mW in all   30.3 mW in   1.5%            0.38% (VDD),           the top's whole sign-off run
                                  its own                      0.40% (VSS)            from ``make signoff`` at commit
                                  SRAMs                                               f6abf1d
==============  ================  ===========  ==============  =====================  ================================

Both levels meet their share, and the drops of the top and of an engine add to at most 1.19% on ``VDD`` and 1.12% on ``VSS``.
The block total counts each engine at the 61.37 mW of the engine's run, so the top's logic and SRAMs draw about 41 mW.
Both figures are estimates, because the SRAM power rests on the macros' typical Liberty views and the specification's per-macro figures, and the activity comes from a simulation without cell delays.
The sign-off runs are recorded in ``runs/signoff.csv``.
Sign-off's ``power_mw`` counts each memory twice: the instance power of its Liberty model, which follows the memory's clock but not its accesses, and the specification's per-macro figure added to every instance.
Its ``macro_power_mw`` holds both, and at the top also the four engines' own power, so the logic power of a level is ``power_mw`` less ``macro_power_mw``.

Power by load
-------------

The table gives each level of both grades under five loads at TT, as read by the project's own power reading (``make power-reading``).
The 1 GHz rows come from the final layouts of the release 1.4 record build (a clean clone of commit 85ca858, its 1 GHz levels rebuilt at commit 7411271), read with the scripts of commit 7dbc4be; the release 1.4 build (a clean clone of commit 956d104) has the same routed layouts, and its ``make check-targets-1g`` read the same idle and full-load figures; the 900 MHz rows are those of the release 1.3 record build (scripts at commit 7e90672), whose 900 MHz layouts are release 1.0.1's, and have not changed.
The activity is a gate-level simulation of the final netlists of the grade, all four engines in the top, and the power is read with the layouts' parasitics at TT, 0.7 V.

- Workload run: sign-off's own workload, read whole (7,446 cycles).
- Full load: codewords pushed back to back with the output always ready, every lane busy, over 2,000 cycles after the table is loaded (1,662 egress beats).
- Half load: each codeword followed by a pause as long as its own transfer, over 2,000 cycles (990 egress beats; 1 GHz only).
- Idle: clocks running, the table loaded and ``enable`` set, no groups, over 2,000 cycles.
- Scan shift: ``scan_en`` at 1 and random data into every chain, both clocks at 100 MHz, over 2,000 cycles after 3,000 cycles that fill the chains.

Logic is every standard cell of the level, clock tree included; a top's figure leaves out its engines, which the engine rows give for each one.
Memories are the specification's per-macro figures (2.5 mW for a 64x256 or 256x128 macro and 1 mW for a 64x64 or 32x46 macro, given at 900 MHz) scaled by each macro's accesses per cycle and its clock, so an idle memory draws nothing in this column.
The supply is one rail pair, ``VDD`` at 0.7 V and ``VSS``, and the current is the same in both.
Leakage is read at SS on the workload's activity: logic from the cells' slow views, memories from their models' leakage.

=============== ============ ========== ============= ========== ================== ===================== ======================
Level           Load         Logic (mW) Memories (mW) Total (mW) VDD, VSS (mA each) Logic leakage SS (mW) Memory leakage SS (mW)
=============== ============ ========== ============= ========== ================== ===================== ======================
``engine_1g``   Workload run 3.19       0.32          3.51       5.0                0.313                 1.160
``engine_1g``   Full load    17.23      14.82         32.05      45.8
``engine_1g``   Half load    14.01      6.82          20.82      29.7
``engine_1g``   Idle         0.77       0.00          0.77       1.1
``engine_1g``   Scan shift   2.33       0.96          3.30       4.7
``demapper_1g`` Workload run 6.66       0.41          7.06       10.1               0.882                 0.773
``demapper_1g`` Full load    17.27      0.34          17.60      25.1
``demapper_1g`` Half load    12.20      0.00          12.20      17.4
``demapper_1g`` Idle         4.67       0.00          4.67       6.7
``demapper_1g`` Scan shift   4.93       0.83          5.76       8.2
``engine``      Workload run 10.52      1.94          12.45      17.8               0.271                 1.160
``engine``      Full load    16.68      13.35         30.03      42.9
``engine``      Idle         9.17       0.00          9.17       13.1
``engine``      Scan shift   2.36       0.95          3.31       4.7
``demapper``    Workload run 10.90      0.37          11.26      16.1               0.637                 0.773
``demapper``    Full load    18.55      0.30          18.85      26.9
``demapper``    Idle         9.53       0.00          9.53       13.6
``demapper``    Scan shift   4.59       0.82          5.41       7.7
=============== ============ ========== ============= ========== ================== ===================== ======================

Sign-off's whole runs of the same build, on its workload:

===============  ===========  ================  ===========
sign-off run     power_mw     macro_power_mw    logic (mW)
===============  ===========  ================  ===========
``engine_1g``    25.289       22.097            3.191
``demapper_1g``  141.461      134.771           6.690
``engine``       61.371       50.980            10.391
``demapper``     286.734      275.795           10.939
===============  ===========  ================  ===========

The 1 GHz sign-off runs are those of the release 1.4 record and the 900 MHz ones those of release 1.0.1, which every record since gave again.
At 1 GHz the memories' Liberty power in ``macro_power_mw`` now follows their gated clocks, so it fell with the idle gating (engine 22.10 mW against 56.55 mW in release 1.3); at the top it also holds the four engines' runs.
An idle 1 GHz block, the top's own logic and four engines, draws 7.8 mW of logic (50.0 mW in release 1.3), and at full load 86.2 mW (93.8 mW).
The reading agrees with sign-off's logic power within 2% at every level: at 1 GHz engine +0.05% and top -0.52% (release 1.4), at 900 MHz engine +1.19% and top -0.37% (release 1.3 record).
Between release 1.3 and release 1.4 it moves the 1 GHz levels the way sign-off does (engine -8.144 mW against -7.995 mW, top -5.458 mW against -5.417 mW; ``make power-sign``).
All these figures are estimates: the activity comes from a simulation without cell delays, and the memories' power from the specification's figures.

Scan
====

Full scan is inserted after synthesis.
Each clock domain has separate chains, and no chain holds a lockup latch.
``scan_en`` is held at 0 in functional mode and at 1 while the chains shift, at 100 MHz on both clocks.
The clock gates take their test enable from ``scan_en``.

In the shift-mode constraints ``scan_en`` is held at 1 on every load behind its buffer tree except the clock gates' test enables, which are timed from the port with the scan ports' budget instead.
A case value on a gate's test enable settles the conditions of the gate's clock arcs, and the open timer then passes only the falling edge of the clock through the gate and leaves every register behind it untimed.
The shift-mode hand-off SDC therefore names the held pins one by one (4,941 in ``engine``, 8,180 in ``demapper`` with the four ``scan_en`` pins of the engines), and chip-level shift constraints must leave the test enables of the 9 clock gates in each engine and the 124 in the top free in the same way.

==================  ==============  ================  ================================================
``scan_in`` and     chain           flops             content
``scan_out`` bit
==================  ==============  ================  ================================================
``2e``, ``2e + 1``  engine ``e``    2,471 and 2,470   south and north half of ``u_engine_e``
                    chains 0, 1
8, 9                top             2,692 each        ``clk`` flops of the top
10                  top             2,691             ``clk`` flops of the top
11                  top             101               ``ctrl_clk`` flops of the top
==================  ==============  ================  ================================================

The scan flop has only a QN output, so every stage inverts the shifted data.
A chain of odd length (engine chain 0 at bit ``2e``, and chains 10 and 11) delivers its data inverted at ``scan_out``.

Programming a table set
=======================

After power-up the table contents are unknown, so every set that will be used must be written before ``enable`` is set.
For table set ``s``:

1. Write ``s`` to ``TABLE_SELECT``.
2. For each region ``r`` from 0 to 63, write the six words of row ``r`` at ``0x800 + 32r + 4w`` (``w`` from 0 to 5), with the metric of level ``L`` in byte ``L mod 4`` of word ``L div 4``. At 3.5 bits only words 0 to 2 are needed.
3. Write ``CONTROL`` with bit ``4 + s`` at the set's mode (1 for 4.5 bits), the other sets' mode bits unchanged, and ``enable`` at 1.
4. Send codewords with ``s_axis_tuser[1:0] = s``. A codeword whose first beat is accepted at or after the first ``ctrl_clk`` edge at which the ``bvalid`` of the last table write is high uses the new table.

Rewriting a set
===============

A set must not be rewritten while codewords that use it are in flight.

1. Stop sending codewords of set ``s``.
2. Read ``STATUS`` until its busy bit ``4 + s`` is 0.
3. Write the set as above, then send its codewords again.

The block holds a single write to a busy set until the set is free, but only this sequence keeps a codeword from seeing a table in which some rows are old and some new.
While a write waits, the control port serves no other access, so the busy bit must be polled before the writes and not during them.
The other sets can be used while ``s`` is rewritten.
The first codeword of a set that is not loaded in the lanes costs a table broadcast, whose figure is in the Daisywheel-SDM Specification, section Table sets.

Scaled high-bit LLRs in the ECO revision
========================================

The two revisions differ in one function and in nothing at the ports.
In the ECO revision the LLR of every high bit, the three sent at the second cell of each digit pair, is scaled by 3/4 before the clip, and low-bit LLRs are sent as in the base revision.
For a wide high-bit LLR ``x``, the ECO revision sends ``floor((3x + 2) / 4)`` clipped to ``[-7, +7]``, which is ``x - x/4`` rounded half up.
Halves are rounded toward plus infinity, so the scaling is not odd-symmetric: ``x = 6`` gives 5 where ``x = -6`` gives -4, and ``x = 2`` gives 2 where ``x = -2`` gives -1.
The base revision ships without the scaling because the drive maker's qualification of scaled LLRs is pending, and that qualification must confirm this reading of "rounding half up" before the ECO revision is used.
The values below are those of the Daisywheel-SDM Specification, section Late change, and ``make model-check-eco`` holds the ECO revision's reference model to them (a copy that rounds half down must fail, ``make model-check-eco-fault``).

===========  ==============  =============
wide ``x``   base revision   ECO revision
===========  ==============  =============
2            2               2
6            6               5
-2           -2              -1
-6           -6              -4
10           7               7
===========  ==============  =============

Hand-off views
==============

``make handoff`` writes the views of both revisions from the final layouts into ``build/handoff/REVISION/LEVEL/``, and ``make handoff HANDOFF_REVISIONS=base`` writes the base revision alone.
Each revision gets a manifest (``manifest.tsv``) with the size and SHA-256 of each file.
``make handoff-check`` reads each view back in fresh sessions of the open tools.

===============================  =======================================================================
file                             content
===============================  =======================================================================
``LEVEL.gds``                    layout, with the cells of the SRAMs left empty because the kit ships no
                                 layout for them
``LEVEL.lef``                    abstract with pins and supply straps, used layers blocked
``LEVEL.v``                      routed netlist without fill, decap and tap cells
``LEVEL_CORNER.lib``             timing model of the functional mode at ``slow``, ``typical`` or ``fast``
``LEVEL_CORNER.spef``            parasitics of the routed layout
``LEVEL_MODE_CORNER.sdc``        constraints of mode ``func`` or ``shift`` at each corner, as plain SDC
===============================  =======================================================================

Each timing model and SPEF is written in a separate session with one corner loaded, because with several corners the fast model took the slow clock-to-output.
The models are written from constraints without a driving cell on the clock port, so their arcs carry no delay of the port's driver, and they include the extracted wires.
The kit has one set of extraction rules, so the SPEF of the three corners agree to rounding.
The SDC of a corner differs from the others only in the SRAM derates (late 1.65 at ``slow``, 1.10 elsewhere) and in the reference pin of the port budgets.
Each SDC begins with ``set_units -time ps -capacitance fF`` and holds nothing but SDC commands and object queries.

=============  =====================================================  ================================================
revision       ``engine``                                             ``demapper``
=============  =====================================================  ================================================
base           final database of the engine's layout                  final routed DEF of the top, with the base
                                                                      engine's GDS and views
ECO            the ECO script's database, with the 3/4 scaling of     the base top's routed DEF, with the ECO engine's
               the high-bit LLRs                                      GDS and views
=============  =====================================================  ================================================

The ECO adds no port, and both revisions share the top's routed DEF.
That DEF holds for the ECO revision only if the ECO engine keeps the base engine's abstract and timing-model pins, so ``make handoff-check`` compares each level's ECO abstract with the base one byte for byte, leaving out only the comment lines, which name the writer's build.
It also compares the names, directions and bus widths of the timing models' pins at every corner.
A pin shape moved in a copy of the ECO engine's abstract fails this comparison in ``make handoff-check-fault``.

Each revision's manifest lists 30 files, 15 a level, and the two manifests show which files the ECO changes.

==============  ==========================================  ============================================
level           same in both revisions                      changed by the ECO
==============  ==========================================  ============================================
``engine``      abstract                                    GDS, netlist, SPEF, SDC and timing models
``demapper``    abstract, netlist, SPEF and SDC             GDS and timing models
==============  ==========================================  ============================================

The top's GDS and timing models differ between the revisions, because they contain the engine's.

The read-back runs one session for each level, revision, mode and corner, in which the open timer reads the netlist (the top with the engine's timing models), the SPEF and the plain SDC.
Every register clock pin must see a clock and both of its edges, and check_setup must list nothing that no path times.
The top's two reset inputs and their synchronizer stages are listed by check_setup and timed by their ``set_max_delay``, which the read-back accepts.
The open timer's worst setup and hold slacks must lie within 1.0 ps of those that the router's timer gives with the project's constraints in the session that writes the SDC.

The read-back gives these worst slacks, from the hand-off sessions run on the layouts of commit f6abf1d with the shift-mode constraints above (run record Hand-off timing in both modes).
The router's timer agrees with them within 0.16 ps in every session.

==============  ==========  ======  ==============  ==============  ==============  ==============
level           revision    mode    setup, SS (ps)  hold, SS (ps)   setup, FF (ps)  hold, FF (ps)
==============  ==========  ======  ==============  ==============  ==============  ==============
``engine``      base        func    145.7           16.1            267.3           8.1
``engine``      ECO         func    145.7           16.1            268.1           7.9
``engine``      base        shift   8,886.3         16.1            9,058.0         8.1
``engine``      ECO         shift   8,887.3         16.1            9,057.9         7.9
``demapper``    base, ECO   func    96.3            8.4             318.2           1.1
``demapper``    base, ECO   shift   1,055.6         8.4             1,081.6         1.1
==============  ==========  ======  ==============  ==============  ==============  ==============

The whole sign-off runs of the base revision from ``make signoff`` at commit f6abf1d give a setup slack at SS of 151.2 ps for the engine and 97.7 ps for the top, and a hold slack at FF of 7.6 ps and 6.0 ps.
Sign-off extracts the layouts itself, and the hand-off SPEF is the router's extraction, whose nets on the engine's worst path carry 1 to 2% more capacitance.
With sign-off's SPEF in place of the hand-off SPEF, and the same netlist and plain SDC, the open timer reads exactly sign-off's figures for the engine at SS.
The last two rows of the table below come from a run of sign-off's timing checks alone on the same layout.

==========================================  ===================  ===============  ===============
``engine``, base, func, SS                  parasitics           setup (ps)       hold (ps)
==========================================  ===================  ===============  ===============
router's timer, project's constraints       hand-off SPEF        145.6            16.1
open timer, plain SDC (read-back)           hand-off SPEF        145.7            16.1
open timer, plain SDC                       sign-off's SPEF      151.2            17.4
sign-off                                    its own extraction   151.2            17.4
==========================================  ===================  ===============  ===============

The hand-off carries the router's extraction, so its figures cannot equal sign-off's.
Sign-off's own parasitics are not handed off, because the timing models are written from the router's extraction, and the top's layout and sign-off read those models, so the SPEF and the models of one hand-off come from the same extraction.
For the engine it reads setup at SS 5.5 ps and hold at SS 1.3 ps worse than sign-off, which is on the safe side, and hold at FF 0.4 ps better (8.1 ps against 7.6 ps).
For the top it reads setup at SS 1.4 ps and hold at FF 4.9 ps worse than sign-off, and that difference has not been traced.
Timing figures that involve an SRAM rest on the SRAMs' typical-only timing view and are estimates.

Speed grade at 1 GHz
====================

The 1 GHz grade is the same block at ``clk`` 1 GHz and ``ctrl_clk`` 500 MHz, in the same outlines, with the same pins, port budgets, supplies and scan.
Its views come from ``make handoff-1g`` in ``build/1g/handoff_1g/REVISION/LEVEL/``, with the same file names as the 900 MHz grade's.
Both grades ship cells named ``engine`` and ``demapper``, so every view of the 1 GHz grade names it: the timing models' libraries are ``engine_1g_CORNER`` and ``demapper_1g_CORNER``, and the abstract, the netlist and each SDC begin with a comment line that gives the grade and its clocks.
The 900 MHz views are unchanged from release 1.0.1.

The engine's timing models of this grade are written with the inputs of a gate timed one at a time, as sign-off times them.
The engine pins of the 1 GHz engine carry input and output delays of 600 ps inside the top, and the reset inputs are bounded to 1,000 ps from the pin (the Daisywheel-SDM Specification, section Speed grade at 1 GHz).
Macro power at 1 GHz is 2.78 mW for each 64x256 or 256x128 macro and 1.11 mW for each 64x64 or 32x46 macro.

The 1 GHz grade gates idle lanes (the Daisywheel-SDM Specification, section Idle clock gating at 1 GHz).
A lane's registers, register files and table memory are clocked only while the lane holds a group or a cell, during reset and, for the table memory, in the cycles of a broadcast write.
Each lane's broadcast row and data registers are clocked only in the cycle of a broadcast write, and each egress slot's part of a group only when that cell arrives.
Nothing changes at the ports: outputs, cycles, throughput and latency are those of the 900 MHz grade and of release 1.3.
An idle block therefore draws little more than its clock trunks, its port registers and leakage, and its power follows the load (Power by load).
Each 1 GHz engine has 12 clock gates and the 1 GHz top 220, whose test enables chip-level shift constraints must leave free as above.

The crossings between ``clk`` and ``ctrl_clk`` have the worst slacks below in the read-back of the 1 GHz hand-off views in functional mode, both clocks ideal at the pins (``make handoff-check-1g`` in the release 1.4 record build, and the same in the release 1.4 build of commit 956d104).
``ctrl_clk`` must therefore reach its pin no more than 25 ps after the ``clk`` edge that it rises with, and no more than 69 ps before it.
The top repairs hold on both crossings 40 ps clear, so that a divided ``ctrl_clk`` may come late, and ``make check-targets-1g`` holds the window to at least 20 ps each way at SS and FF.
Release 1.3 allowed 2 ps after and 52 ps before, release 1.2 15 ps after.
The 900 MHz grade's window is as released: 13 ps after and 46 ps before (section Clocks).

==========================  ==============  ==============  ==============  ==============
crossing                    setup, SS (ps)  hold, SS (ps)   setup, FF (ps)  hold, FF (ps)
==========================  ==============  ==============  ==============  ==============
``clk`` to ``ctrl_clk``     443.7           25.4            650.1           26.4
``ctrl_clk`` to ``clk``     120.1           172.9           517.4           69.4
==========================  ==============  ==============  ==============  ==============

The read-back of the 1 GHz base views of release 1.4 gives a worst setup slack at SS of 97.2 ps for the engine and 63.3 ps for the top, and a hold slack at FF of 7.3 ps and 8.0 ps.
Sign-off's whole runs read 102.2 ps and 61.6 ps in setup, and 6.8 ps and 7.8 ps in hold, on its own extraction, so the hand-off's router extraction reads the engine's setup 5.0 ps worse but its hold 0.5 ps better, and the top 1.7 ps better in setup and 0.2 ps better in hold, which has not been traced.
The ECO views read the same as the base views (``make handoff-check-1g``).

Spare cells of the 1 GHz grade
==============================

The 1 GHz base levels ``engine_1g`` and ``demapper_1g`` carry spare cells, so that a fix after their base layers are released can be made in metal and via layers alone.
The 1 GHz ECO revision is such a change, and the 900 MHz levels carry no spares.
The reasons for the mix and the sizing are given in the Daisywheel-SDM Specification, section Spare cells at 1 GHz.

Every spare is a drive-strength-1 LVT cell (``BUFx2``, ``AND2x2``, ``OR2x2`` and ``MAJx2`` where the kit has no x1) and is fixed in place and ``dont_touch``.
Its inputs are tied low by ``TIELOx1`` cells of its own group, and its outputs are open.
A spare is named ``spare_GROUP_N`` and a tie ``spare_GROUP_tieN``, and the group gives the kind.

==========================  ============  ==============================================================
groups                      level         content of each group
==========================  ============  ==============================================================
``lane0`` to ``lane2``      ``engine``    the lane's cluster for the scaling cone, 75 spares of twelve
                                          types and 11 ties
``grid0`` to ``grid18``     ``engine``    two ``BUFx2``, an ``INVx1``, ``NAND2x1``, ``NOR2x1``,
                                          ``AOI21x1`` and ``OAI21x1``, a tie, and in every third group a
                                          ``SDFHx1`` scan flop
``ingress0`` to             ``demapper``  the same seven cells and a tie, without a flop
``egress4``
==========================  ============  ==============================================================

The lane clusters lie beside their lanes' ``llr_high`` registers, and the ``grid`` groups on a 22 um grid over the engine's rows, away from the macros.
The top's groups are spread along its ingress, dispatch, table-store and egress units, one for every thousand of a unit's cells and at least two.

The tables below list every group with its box and its count of each type.
They were printed by ``scripts/spare_list.py`` from the routed DEFs of the build of this release::

    python3 scripts/spare_list.py build/1g/engine/final/engine.def --lef PLATFORM/lef/asap7sc7p5t_28_L_1x_220121a.lef
    python3 scripts/spare_list.py build/1g/demapper/final/demapper.def --lef PLATFORM/lef/asap7sc7p5t_28_L_1x_220121a.lef

``PLATFORM`` is the kit's platform folder, ``PLATFORM_DIR`` in the make files.
Boxes are in the level's own coordinates, from the lower left corner of its die, and span the cells' outlines.
The engines of the east pair are mirrored in the strip, so their boxes are mirrored with them.
The ECO revision leaves every box as it is.

======  ==============  ==============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =======  =====  ====  ======  =======  =====
group   x (um)          y (um)          INVx1  BUFx2  NAND2x1  NOR2x1  AND2x2  OR2x2  XOR2x1  XNOR2x1  AOI21x1  OAI21x1  MAJx2  FAx1  SDFHx1  TIELOx1  cells
======  ==============  ==============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =======  =====  ====  ======  =======  =====
lane0   89.5 to 94.2    78.6 to 82.1    14     1      1        14      5       5      1       1        14       1        9      9     0       11       86
lane1   100.7 to 105.7  74.2 to 78.0    14     1      1        14      5       5      1       1        14       1        9      9     0       11       86
lane2   118.9 to 124.3  90.2 to 94.0    14     1      1        14      5       5      1       1        14       1        9      9     0       11       86
grid0   55.9 to 58.8    11.3 to 12.4    1      2      1        1       0       0      0       0        1        1        0      0     1       1        9
grid1   77.9 to 80.7    11.6 to 12.4    1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid2   56.0 to 58.7    34.0 to 34.8    1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid3   78.1 to 80.6    34.0 to 34.6    1      2      1        1       0       0      0       0        1        1        0      0     1       1        9
grid4   12.1 to 14.7    55.9 to 56.4    1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid5   33.9 to 36.7    55.6 to 56.7    1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid6   56.1 to 58.8    55.6 to 56.4    1      2      1        1       0       0      0       0        1        1        0      0     1       1        9
grid7   78.0 to 80.7    55.9 to 56.4    1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid8   122.1 to 124.7  55.9 to 56.4    1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid9   12.1 to 14.7    78.0 to 78.6    1      2      1        1       0       0      0       0        1        1        0      0     1       1        9
grid10  34.2 to 36.7    77.8 to 78.6    1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid11  55.7 to 58.7    77.8 to 78.8    1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid12  78.1 to 81.2    78.0 to 78.8    1      2      1        1       0       0      0       0        1        1        0      0     1       1        9
grid13  122.1 to 124.7  77.8 to 78.6    1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid14  34.0 to 36.7    99.6 to 100.4   1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid15  100.0 to 102.7  99.6 to 100.4   1      2      1        1       0       0      0       0        1        1        0      0     1       1        9
grid16  122.1 to 124.7  99.9 to 100.4   1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid17  33.9 to 37.0    121.8 to 122.3  1      2      1        1       0       0      0       0        1        1        0      0     0       1        8
grid18  122.1 to 124.7  121.8 to 122.6  1      2      1        1       0       0      0       0        1        1        0      0     1       1        9
all                                     61     41     22       61      15      15     3       3        61       22       27     27    7       52       417
======  ==============  ==============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =======  =====  ====  ======  =======  =====

The engine holds 417 spare cells with their ties, which take 40.2 um2.

===========  ==============  ==============  =====  =====  =======  ======  =======  =======  =======  =====
group        x (um)          y (um)          INVx1  BUFx2  NAND2x1  NOR2x1  AOI21x1  OAI21x1  TIELOx1  cells
===========  ==============  ==============  =====  =====  =======  ======  =======  =======  =======  =====
ingress0     291.8 to 294.5  128.2 to 129.3  1      2      1        1       1        1        1        8
ingress1     346.1 to 349.2  125.5 to 126.4  1      2      1        1       1        1        1        8
dispatch0    278.6 to 281.3  110.7 to 111.5  1      2      1        1       1        1        1        8
dispatch1    434.1 to 436.7  58.9 to 59.7    1      2      1        1       1        1        1        8
tablestore0  326.0 to 328.2  92.9 to 94.2    1      2      1        1       1        1        1        8
tablestore1  425.0 to 428.5  54.3 to 55.1    1      2      1        1       1        1        1        8
egress0      312.3 to 314.9  21.6 to 22.7    1      2      1        1       1        1        1        8
egress1      352.7 to 355.5  16.5 to 17.3    1      2      1        1       1        1        1        8
egress2      379.2 to 381.9  76.4 to 77.5    1      2      1        1       1        1        1        8
egress3      382.5 to 385.4  76.4 to 77.2    1      2      1        1       1        1        1        8
egress4      407.6 to 410.5  29.7 to 30.8    1      2      1        1       1        1        1        8
all                                          11     22     11       11      11       11       11       88
===========  ==============  ==============  =====  =====  =======  ======  =======  =======  =======  =====

The top holds 88 spare cells with their ties, which take 7.1 um2.

Taking a spare into use
-----------------------

A change on spares is mapped onto the spare types first, and each mapped gate is then given a spare of its type, as the 1 GHz ECO revision does for the scaling of the high-bit LLRs.
``make eco-engine-1g`` runs the stages below on the routed ``engine_1g`` database, with the files of each stage in ``build/1g/eco/engine/``.

============  ===========================================================================================
stage         what it does
============  ===========================================================================================
plan          gives each gate of the lane's mapped cone the free spare of its type in the lane's cluster
              that is nearest to the registers at the ends of the gate's paths, and writes the
              connections, the cuts and the nets to route again (``scripts/spare_eco.py plan``)
connect       moves each pin of the plan from its old net to its new one in the base database
              (``flow/1g/engine_eco.tcl``)
cut           takes off the wiring by which an old net still reaches a pin that left it, and clears the
              nets that are routed again whole (``scripts/spare_eco.py cut``)
route         routes the new and cleared nets and the branches in a session of its own, with every other
              net held (``flow/1g/engine_eco_route.tcl``)
splice        puts the wiring of that session into the cut layout (``scripts/spare_eco.py splice``)
final         checks placement, routing rules and antennas without any repair, writes the final
              database and reports timing through the used spares (``flow/1g/engine_eco_final.tcl``)
layers        counts the shapes that each layer gains and loses against the base
              (``scripts/spare_eco.py layers``, ``layers.txt``)
============  ===========================================================================================

A used spare's inputs leave their tie net, whose wiring still runs past them.
Every tie net of a cluster that gives up spares is therefore routed again whole, so the tie pins are cut off the old wiring and reached anew.
A net of the base that loses or gains pins is routed again whole where all its wiring lies on M1 to M4.
Otherwise it keeps its wiring, and the new pins join it by a branch from its pin nearest the cluster.
The old cone's gates stay in place, cut from the registers that they drove.
If the router finds a spare's pin or a branch's start shut in by held wiring, that pin is left out of the next plan, for up to four tries (``ECO_TRIES``).
While the base was routed, M2 was kept clear over the outputs of the lane clusters' spares, but not over the reserve's, so a reserve spare is the more likely to need another try.

The change may use M1 to M4 and V1 to V3 (``ECO_TOP_LAYER``, M4 by default).
M5 and V4 are held, and sign-off's frozen check of ``engine_1g_eco`` compares them and the base layers with the routed ``engine_1g`` (``signoff/engine_1g_eco.toml``).
A later change that needs M5 must open it in both places and costs two more masks.
``make eco-trial-1g`` runs the same stages into ``build/1g/eco/trial/`` with M5 open and prints the layers that the trial changed, so that a change's layers can be seen before it is made.
``make eco-targets-1g`` then checks that no cell was added, removed, moved or resized and that the unused spares are still tied (the Daisywheel-SDM Specification, section Metal-only change at 1 GHz).
Outside the lane clusters it accepts only the reserve's buffers and inverters, which are meant for hold fixes, so a later fix that takes other cells of the reserve must widen that check.

The ECO revision of this release uses 45 spares in each lane's cluster, 135 in all, and none of the reserve.
Its layer count on the build of this release is below.

=======  ==============  ==============  ========
layer    shapes added    shapes removed  state
=======  ==============  ==============  ========
M1       450             325             changed
V1       450             325             changed
M2       2,049           1,433           changed
V2       817             507             changed
M3       3,535           1,369           changed
V3       1,415           306             changed
M4       2,203           540             changed
V4       0               0               held
M5       0               0               held
=======  ==============  ==============  ========

The seven spare flops of the reserve are already on ``clk``, with ``SE`` on ``scan_en``, and in the engine's chains.
A change that uses one connects its ``D`` pin and adds loads to its ``QN`` net, which still drives the next stage of its chain, so the chains need no change.
An unused spare flop has ``D`` tied low and captures 0.
With the spare flops the 1 GHz engine's chains 0 and 1 hold 2,474 flops each, three and four of them spares.
Both lengths are even, so unlike the 900 MHz engine's chain 0, neither engine chain of the 1 GHz grade inverts its data at ``scan_out``.
The top has no spare flops.

Eight-channel derivative
========================

The eight-channel part takes ``demapper_8ch`` (base) or ``demapper_8ch_eco`` (ECO revision), the 1 GHz block with two engines of three lanes each (the Daisywheel-SDM Specification, section Eight-channel derivative).
It has the ports, widths, port budgets, clocks and resets of the 1 GHz top, and it delivers 27 LLRs a cycle at 4.5 bits, half the block's rate.
The outline is 432.97 by 140.99 um, with the ingress pins in the middle third of the north edge, the egress pins in the middle third of the south edge and every other pin on the west edge.

Its hand-off is written by ``make handoff-8ch`` into ``build/8ch/handoff_8ch/REVISION/LEVEL/`` and read back by ``make handoff-check-8ch``, with the files of the table in section Hand-off views.
The engine views are those of the 1 GHz engine (library ``engine_1g_CORNER``).
The top's views name the derivative and its revision in their first line and in the timing model's library, ``demapper_8ch_CORNER`` in the base and ``demapper_8ch_eco_CORNER`` in the ECO revision, so that they cannot be taken for the sixteen-channel block's ``demapper``.

Scan keeps the twelve ports.
Ports 0 to 3 carry the engines' chains (chain ``2e + k`` is chain ``k`` of ``u_engine_e``, 2,474 flops each), ports 4 to 10 the top's ``clk`` flops (879 or 877 each) and port 11 its 101 ``ctrl_clk`` flops, so the longest chain is an engine's, as in the sixteen-channel block.

The crossings between ``clk`` and ``ctrl_clk`` in the read-back of the base views allow ``ctrl_clk`` to reach its pin up to 34.9 ps after the ``clk`` edge it rises with and up to 66.4 ps before it (worse corner, FF), inside the 20 ps each way that ``make check-targets-8ch`` holds.

The table gives the derivative's own power reading at TT (``make power-reading-8ch``), on the final layouts of the development build named in runs/derivative_8ch.rst, with the loads of section Power by load.
The full and half loads use the power bench with ``+lanes=6``: the full load keeps both engines' six lanes busy, and at half load each codeword is followed by a pause three transfers long, because the ingress takes a codeword as fast as at twelve lanes.
The engine rows are one engine as it runs in the derivative's top.

================================= ============ ========== ============= ========== ================== ===================== ======================
Level                             Load         Logic (mW) Memories (mW) Total (mW) VDD, VSS (mA each) Logic leakage SS (mW) Memory leakage SS (mW)
================================= ============ ========== ============= ========== ================== ===================== ======================
``engine_1g`` in ``demapper_8ch`` Workload run 4.89       0.93          5.82       8.3                0.295                 1.160
``engine_1g`` in ``demapper_8ch`` Full load    17.29      14.87         32.16      45.9
``engine_1g`` in ``demapper_8ch`` Half load    13.91      6.84          20.74      29.6
``engine_1g`` in ``demapper_8ch`` Idle         0.77       0.00          0.77       1.1
``engine_1g`` in ``demapper_8ch`` Scan shift   2.33       0.96          3.30       4.7
``demapper_8ch``                  Workload run 5.73       0.59          6.31       9.0                0.512                 0.773
``demapper_8ch``                  Full load    9.32       1.38          10.70      15.3
``demapper_8ch``                  Half load    7.28       0.00          7.28       10.4
``demapper_8ch``                  Idle         4.39       0.00          4.39       6.3
``demapper_8ch``                  Scan shift   3.45       0.84          4.28       6.1
================================= ============ ========== ============= ========== ================== ===================== ======================

The top's own workload reading, 5.727 mW, agrees with sign-off's logic power of ``demapper_8ch`` (89.943 mW less 84.194 mW of memories, 5.750 mW) within 0.4%.
At full load the top's own logic draws 9.32 mW, below the 17.27 mW of release 1.4's 1 GHz top, which has twice the egress slots and group registers and feeds four engines.
The idle block, the top's own logic and two engines, draws 5.93 mW.
The ECO revision has the same top and the 1 GHz ECO engine, whose logic differs only in the combiner's scaling, so its rows were not read apart.
