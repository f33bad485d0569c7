==============================
Daisywheel-SDM Specification
==============================

Daisywheel-SDM is the soft symbol demapper of a fractional-bit NAND SSD controller.
It takes the soft-read region index of every NAND cell from the flash channel fabric and gives 4-bit log-likelihood ratios (LLRs) to the LDPC decoder cluster.
A cell stores 3.5 or 4.5 bits, and eight cells carry one word of 28 or 36 bits.
The controller has one such block, sized for soft-read retries across 16 channels.

The block is built in ASAP7 for a 900 MHz core clock.
It is a top level ``demapper`` with four copies of one hardened partition ``engine``.
It sits in a strip between the flash channel fabric to the north and the LDPC cluster to the south, and takes its control port, clocks, resets and scan on the west edge.
Ingress is a 128-bit AXI4-Stream slave, egress a 256-bit AXI4-Stream master, and control an AXI4-Lite slave at half the core clock.
Ports and registers are specified in the Daisywheel-SDM Interface.

Code
====

Levels and digits
-----------------

A cell has 12 levels in 3.5-bit mode and 24 levels in 4.5-bit mode.
Its level index ``L`` splits into ``k`` low bits (``k = 2`` at 3.5 bits, ``k = 3`` at 4.5 bits) and one radix-3 digit ``d``::

    L = (d << k) | low        d in {0, 1, 2}, low in [0, 2^k)

The low bits of each cell are bits of the word as they stand.
The eight digits of a group (cells ``c = 0..7``) carry the word's 12 high bits ``H[11:0]``.

Pair code
---------

The digits form four pairs, cells ``(2p, 2p+1)`` for ``p = 0..3``.
A pair with first digit ``a`` and second digit ``b`` gives the value ``v = 3a + b``, and ``H[3p+2 : 3p] = v[2:0]``.
The pair ``(2, 2)`` would give 8 and is excluded.

=====  =====  =====  ========
a      b = 0  b = 1  b = 2
=====  =====  =====  ========
0      0      1      2
1      3      4      5
2      6      7      excluded
=====  =====  =====  ========

Each pair has eight valid digit combinations, and ``v`` maps them one to one onto 0..7.
Four independent pairs give ``8^4 = 4,096 = 2^12`` digit paths, so the paths and the 12-bit high words are in bijection.

Word bits are labelled as follows.

=====================  ============================
word bit               content
=====================  ============================
``k*c + j``            low bit ``j`` of cell ``c``
``8k + 3p + j``        ``H[3p+j]``, bit ``j`` of ``v`` of pair ``p``
=====================  ============================

A word has ``8k + 12`` bits, 28 at 3.5 bits and 36 at 4.5 bits.

Trellis
-------

The state after step ``c`` is the digit of cell ``c``, so there are three states.
The start state ``S`` is fixed and the end state is free.
Every state takes the best of at most three incoming branches.

=======================  ===============  ===============  ===============
step ``c``               into state 0     into state 1     into state 2
=======================  ===============  ===============  ===============
0                        S                S                S
2, 4, 6 (first digit)    0, 1, 2          0, 1, 2          0, 1, 2
1, 3, 5, 7 (second)      0, 1, 2          0, 1, 2          0, 1
=======================  ===============  ===============  ===============

Each high bit depends on one branch only, the second-digit branch ``a -> b`` of its pair.
The excluded branch ``2 -> 2`` and the states other than ``S`` at the start boundary are left out by construction.
The select at such a state and step has fewer inputs, chosen from the step counter outside the loop path.
No penalty value is ever used in their place, because a penalty wraps in a modulo compare.

Metrics
-------

The level-metric table gives an 8-bit metric ``m(r, L)`` in 0..255 for each region ``r`` and level ``L``, where a larger metric means a more likely level.
The branch metric of digit ``d`` at cell ``c`` is the best of that digit's levels::

    gamma[c][d] = max over low of m(r_c, (d << k) | low)

The forward and backward recursions are max-log, over valid branches only::

    alpha[-1][S] = 0
    alpha[c][d]  = gamma[c][d] + max over predecessors s of alpha[c-1][s]
    beta[7][s]   = 0
    beta[c-1][s] = max over successors d of (gamma[c][d] + beta[c][d])

Metric width
------------

State metrics are kept modulo ``2^W`` and compared by the sign of their ``W``-bit difference, so no normalization is needed.
The compare is correct while the true difference stays below ``2^(W-1)``.

The spread of the forward metrics at one boundary is at most 510.
After a first-digit step every state has the same predecessor maximum, so the spread is that of the branch metrics, at most 255.
A second-digit step adds at most another 255, because state 2 sees only predecessors 0 and 1.
The backward metrics have the same structure and the same bound.
The widest compare is in the combiner, where a forward metric, a branch metric and a backward metric are summed, so the spread there is at most::

    510 + 255 + 510 = 1,275 < 2,048 = 2^11

An 11-bit metric (half range 1,024) is too narrow, so ``W = 12``.
The same bound limits every wide LLR to ``|x| <= 1,275``, so the 12-bit difference that forms it is exact.

LLRs
----

The LLR of a bit is the best path metric with the bit at 0 minus the best with the bit at 1, so a positive LLR favours 0.
The reference is full-precision max-log over all 4,096 digit paths, with low bits maximized cell by cell.
High-bit LLRs of pair ``p`` are formed at its second cell ``c = 2p + 1``::

    P(a, b)        = alpha[c-1][a] + gamma[c][b] + beta[c][b]     for the 8 valid (a, b)
    LLR(H[3p+j])   = max P over v with bit j = 0  -  max P over v with bit j = 1

Low-bit LLRs of cell ``c`` use ``diff[d][j]``, the best metric of digit ``d`` with low bit ``j`` at 0 minus the best with it at 1::

    T[d]           = max over predecessors s of alpha[c-1][s] + gamma[c][d] + beta[c][d]
    LLR(low j)     = max over d of (T[d] + min(0, diff[d][j]))
                   - max over d of (T[d] - max(0, diff[d][j]))

Every LLR is then clipped to ``[-7, +7]`` and sent as 4-bit two's complement.
The code ``4'b1000`` never appears.

Branch record
-------------

The backward pass does not repeat the table lookup.
The forward side stores one 63-bit record per cell in the lane's 64x64 register file, and the backward pass and the combiner work from it.

=========  ========================================================
bits       field
=========  ========================================================
1:0        best digit (ties go to the lowest digit)
9:2        the lower-numbered other digit, as an offset below the best
17:10      the higher-numbered other digit, as an offset below the best
62:18      nine 5-bit signed fields ``diff[d][j]`` saturated to ``[-15, +15]``, field ``n = 3d + j`` at ``[18+5n +: 5]``
63         0
=========  ========================================================

Fields with ``j >= k`` are 0.
The offsets are exact (0..255), and the recursions work with the normalized branch metrics (best digit 0, the others minus their offset).
This shifts every path through a cell by the same amount and leaves every LLR unchanged.

Saturating ``diff`` at 15 changes no clipped LLR.
Take ``diff[d][j] = D >= 15`` stored as 15 (the negative case is symmetric).
Only the term ``T[d] - D`` on the bit-1 side changes, and it rises to ``T[d] - 15``.
If that term is not the bit-1 maximum, the LLR is unchanged.
If it is, the bit-1 maximum is ``T[d] - 15`` while the bit-0 maximum is at least ``T[d]``, so the LLR is at least 15 before and after saturation.
A saturated field therefore matters only where the LLR magnitude is at least 15, and the clip at 7 hides it.
The reference model's own check compares the record-based LLRs with full-precision max-log after the clip on at least 20,000 random cells in each mode, with flat and extreme cells added.
It also shows that saturating at 7 would already give the same clipped LLRs, and the design keeps 15.

LLR order and beat packing
--------------------------

Within a group, LLRs are in cell order.
Cell ``c`` gives its ``k`` low-bit LLRs (low bit 0 first), and an odd cell ``c = 2p + 1`` then gives ``H[3p]``, ``H[3p+1]`` and ``H[3p+2]``.
A group has ``8k + 12`` LLRs, 36 at 4.5 bits and 28 at 3.5 bits.

A codeword is the groups between two ingress ``tlast`` beats, and its LLRs are numbered in group order.
LLR ``i`` is sent in ``m_axis_tdata[4*(i mod 64) +: 4]`` of beat ``floor(i / 64)``, and every codeword starts on a new beat.
LLR counts are always even, so the last beat ends on a whole byte.
The framing of the last beat is given in the Daisywheel-SDM Interface, section Egress stream.

Architecture
============

Levels and lanes
----------------

The engine has ``LANES`` lanes, and the top derives the lane total ``4 * LANES`` from it.
``LANES`` is planned at 3 and may be 2 to 4.
It was set once, after the first synthesis, to 3.
Three lanes synthesize to 19,336 cells and place at 22,847 with taps, near the 24,000 placed cells that the partition is sized for.
By the synthesized count alone four lanes (about 26,400) would be nearer, but four lanes would need a fourth 42 um column in each partition, about 170 um more than the 700 um outline holds.
They would also carry 72 LLRs a cycle at 4.5 bits against the egress's 64, which limits a lane to 4.0 LLRs a cycle, below the throughput limit.
The run record of the lane count gives the figures.

Each lane runs at one cell a cycle.
Twelve lanes give 12 cells a cycle, which is 54 LLRs at 4.5 bits and 42 at 3.5 bits.
That needs 0.75 ingress beats a cycle (16 cells a beat) and 0.84 egress beats (64 LLRs a beat) at 4.5 bits.
The sustained 4.5-bit workload must reach at least 4.41 LLRs per lane-cycle (98% of the 4.5 peak).
The goal is measured with codewords of 16 groups, because short codewords are limited by the egress (section Throughput).

=======================  =====  =========================================================
unit                     level  function
=======================  =====  =========================================================
``control_registers``    top    AXI4-Lite slave on ``ctrl_clk``, control registers, table window, core request
``ingress``              top    AXI4-Stream slave, ingress codeword buffer, group assembly
``dispatch``             top    group issue to lanes, stall, drain before a table broadcast, table-set check
``table_store``          top    four table-set macros, broadcast, core side of control accesses, counters
``egress``               top    LLR collection and reorder, packing, egress codeword buffer, AXI4-Stream master
``level_lookup``         lane   64x256 table macro, one read a cycle, written by the broadcast
``branch_metric``        lane   three branch metrics and the branch record of each cell
``forward_recursion``    lane   forward loop, writes forward metrics and branch records to the register files
``backward_recursion``   lane   backward loop, reads both register files in reverse cell order
``llr_combiner``         lane   wide LLRs, a clip stage of its own, output register
=======================  =====  =========================================================

Group distribution
------------------

Groups are numbered from reset across codewords in stream order.
Group ``g`` goes to lane ``g mod (4 * LANES)``, which is ``g mod 12`` at three lanes, and lane ``l`` is in partition ``l div LANES``.
The top hands a lane a whole group (eight 6-bit indices) in one transfer, together with the group's mode.
Because groups arrive 1.5 a cycle and each lane takes one every eight cycles, lane starts are spread over the eight cycles of a group, and so is the egress traffic.

A lane has one holding register for a waiting group.
The top never sends a lane a group while that register is full.
Dispatch issues at most two groups a cycle, and a second group only together with the first.
A lane is given a group only if its holding register is empty or is being taken in that cycle, and no group is already on its way to it.
Dispatch follows the engine's take rule cycle for cycle for this, counting only stall-free cycles (cycles in which the ``stall`` pin is low).
Groups to one lane are therefore at least 8 stall-free cycles apart.
Lanes of the same parity within one engine share one 48-bit group register at the top, and each lane captures ``cell_group`` only with its own ``cell_valid``.

Lane pipeline
-------------

A lane takes the waiting group when its forward pass starts a new group and serializes it at one cell a cycle.
Each cell is looked up in the lane's table, and the branch-metric unit forms the three branch metrics and the branch record.
The forward recursion takes one digit step a cycle.
At step ``c`` it writes ``alpha[c-1]`` to the 32x46 register file and the record of cell ``c`` to the 64x64 register file.
The backward recursion runs over the previous group in reverse cell order, reading both register files.
The combiner forms the wide LLRs, a stage of its own clips them, and the output register drives the ``llr_`` pins.
For the low-bit LLRs the combiner saturates the differences between the best paths through each digit at 31 either way.
Beyond that, a record difference of at most 15 on either side changes neither the order of the terms nor the saturated LLR, so the saturation is exact.
The wide LLRs enter the clip stage saturated to 5 bits (``[-15, +15]``), which changes no clipped value.

The forward pass of group ``n`` overlaps the backward pass of group ``n - 1``, so a lane that is fed without gaps gives one cell of LLRs a cycle.
The backward pass of a group starts at least two cycles after the forward pass's last write of that group.
With ``cell_valid`` at the engine pin in cycle ``t`` on an idle lane, the forward step of cell ``c`` is in cycle ``t + 6 + c``, the record of cell ``c`` is written at the end of ``t + 7 + c``, and the backward pass reads cell 7 in ``t + 15``.
The first ``llr_valid`` (cell 7) is at the pin in cycle ``t + 23`` and the last (cell 0) in ``t + 30``.

Each recursion is a one-cycle loop of state register, branch add, three-way compare, select and modulo wrap.
One digit step a cycle with no interleaving of groups means the loop cannot be pipelined.
The first RTL writes it plainly.
The restructured loop computes the compares from the operands in parallel with the adds and keeps every register.
It must be proved equivalent to the first frozen RTL with registers matched, and must meet setup with no timing exception.
A mask zeroes the state register at step 0 of the forward pass and at cell 7 of the backward pass, so an unknown value from a table that was never written cannot carry into the next group.
The backward pass rebuilds the branch metrics from the record as 255 minus each offset.
This shifts every path through a cell by the same amount and leaves the LLRs unchanged.

Every macro output is registered before any logic, and every macro input comes from a flop through at most one multiplexer.

Ring buffers
------------

Both register files are rings indexed by group slot and cell.

============  =======  ====================  =====================================
macro         slots    address               word
============  =======  ====================  =====================================
32x46         4        ``{slot[1:0], c}``    ``alpha[c-1]`` of three states, 36 bits (45:36 zero)
64x64         8        ``{slot[2:0], c}``    branch record of cell ``c``
============  =======  ====================  =====================================

A slot is read by the backward pass of its group while the forward pass writes the next group's slot, so at most two slots are live and neither ring is overrun.
The stall freezes both passes together and keeps that distance.

Stall and partition boundary
----------------------------

The egress requests a stall (``stall_req``) when a lane's next group could overwrite one that the egress has not yet read, and while its buffer drains.
The request is registered at the top (``stall_top``, which drives every engine's ``stall`` pin) and again at the engine pin (``stall_q``).
The lane registers hold at every edge while ``stall_q`` is 1, by clock-gate enables.
If the ``stall`` pin rises in cycle ``n``, ``llr_valid`` can still be high in cycles ``n`` and ``n + 1`` and is 0 from ``n + 2`` until the stall ends.
If the pin is first low again in cycle ``m``, LLRs can resume in ``m + 2``.

Both register files run on the lane's stalled clock, so a read held by a stall is not overwritten.
The table macro has a clock gate of its own, open when the lane is not stalled, during reset and for broadcast writes, and a lane has three clock gates in all.
The table write path (``table_`` pin registers, fan-out stage and macro write) and the holding register are never stalled.
Both stall flops reset to 0, and every stall-driven gate enable is forced on during reset, because otherwise a core reset under a stall would never reach the lane registers.
The cycle-level rules of the engine boundary are given in the Daisywheel-SDM Interface, section Boundary contract.

Egress stall rule
-----------------

The egress has one slot per lane, with a register for cells 7 to 1 of the group being assembled and a register for the completed group, which the group enters when its cell 0 arrives.
``stall_req`` is high while any completed group has waited 3 cycles unread, or while the egress buffer drains (section Codeword buffers).
A lane delivers at most one group in eight cycles, and the rule freezes it one cycle before it could overwrite the slot.

=========  ======================================================================
cycle      event
=========  ======================================================================
``w``      cell 0 of a group arrives, and the completed register loads at the end of the cycle
``w + 1``  the packer normally reads the group
``w + 4``  the group has waited 3 cycles unread, and ``stall_req`` is high
``w + 5``  ``stall_top`` is high at the engine pins
``w + 6``  ``stall_q`` is high, and the lane's last ``llr_valid`` pulse can occur
``w + 7``  ``llr_valid`` is 0, which is the cycle of margin
``w + 8``  earliest cell 0 of the lane's next group
=========  ======================================================================

A stall on the occupancy of the four-beat output skid, as first planned, does not cover codewords of one to three groups.
Each codeword starts on a new beat and the packer takes one group or one pair of groups a beat, so for these the packer is the bottleneck, not the output.
The skid never fills, no stall is raised, and a lane's next group can overwrite a completed group that has not been read.
The four-beat skid therefore covers output backpressure only.
An assertion in every slot checks that no completed group is overwritten.
The lanes carry no group tag to the egress, because a tag pin would serve only a check.
Instead, a testbench check bound into every combiner asserts that the group tag of its clip stage alternates from 0 after a reset, one group at a time.

Codeword buffers
----------------

A single-port 256x128 macro moves 128 bits a cycle, read or write.
At full rate the ingress needs 72 bits a cycle in and 72 out (12 cells of 6 bits), and the egress 216 in and 216 out (54 LLRs of 4 bits).
Neither buffer can therefore sit in the full-rate path, and both are overflow buffers with a bypass.
Data bypasses the macro while it is empty.
When the downstream side stalls, data goes into the macro.

Once the macro holds data, reads have priority whenever the downstream side is ready, and new data is held off until the macro is empty.
The ingress holds it off with ``s_axis_tready`` low, and the egress with the lane stall.
Shared reads and writes would limit the flow to one 128-bit access a cycle, below the full-rate need, so without this rule a buffer that filled once might never empty.

The ingress macro stores one beat per word (96 index bits with first, last, one-group, set and mode bits), 256 beats in all.
The egress macro stores one 256-bit beat in two words, 128 beats in all.
It holds LLR nibbles only, so a flop FIFO of codeword ends (buffer address of the last beat and its byte count) stands beside it.
The FIFO has 8 entries, and the egress writes no further beat into the macro while it is full, so the macro never holds more codeword ends than the FIFO records.
Sizing the FIFO for the macro instead would take 128 entries, since every codeword takes at least one beat.

At the ingress, groups bypass the macro through an 8-group queue while the macro is empty.
When the queue is full, beats go into the macro with ``s_axis_tready`` still high, and ``s_axis_tready`` falls once 255 beats are held (the macro peaks at 256 with the beat already in flight).
As soon as the queue has room for a read, reads have priority, and ``s_axis_tready`` stays low until the macro and its 4-cycle read pipeline are empty.
The lanes take 0.75 beats a cycle at full rate, so a source that always has data sees ``s_axis_tready`` low about 25% of the time.
The mode and ``enable`` are read from ``CONTROL`` at the edge that accepts a codeword's first beat.

At the egress, the packer takes completed groups in stream order, one or two to a beat, guided by a 64-entry group-last FIFO that dispatch fills as it issues groups.
Dispatch may issue in a cycle in which the egress's registered room flag is high, which it is when the FIFO entries plus the previous cycle's pushes number at most 62, so two pushes always fit.
The flag is low during reset and in the first cycle after it.
Beats then pass a four-beat skid and the output register.
``m_axis_tvalid`` rises 3 cycles after the ``llr_valid`` pulse of cell 0 of the last group that a beat needs, and 4 cycles after it when the even group of a pair waits one cycle for its partner.

A beat goes into the egress macro only after ``m_axis_tvalid`` has been high with ``m_axis_tready`` low for 8 consecutive cycles while a beat waits in the skid.
This delay keeps short ``tready`` gaps out of the macro.
Without it a toggling ``tready`` gave 63% of the output bound in the egress's own runs, and with it 99%.
Once the buffer is in use, every beat passes through it in order as two macro words.
As soon as the output can move, only reads are made and ``stall_req`` is held until the macro is empty, at one beat every 2 cycles.
If word 0 of a beat finds the output register still full, it is dropped and read again.
The buffer holds at most 128 beats and 8 codeword ends, and at either limit no beat enters and the lanes stall through the slot rule.

Throughput
----------

Every codeword starts on a new beat, and the packer forms one beat from one group or from a pair, so short codewords are limited by the beat rate and not by the lanes.
The egress's own runs with ``m_axis_tready`` high give these rates in LLRs per lane-cycle.

=====================  =========  =========
groups per codeword    4.5 bits   3.5 bits
=====================  =========  =========
1                      2.45       1.91
3                      3.00       3.50
5                      4.19       3.50
6 or more              4.50       3.50
=====================  =========  =========

Codewords of fewer than six groups cannot reach the 4.41 goal at 4.5 bits.
The workload bench run sends 96 back-to-back codewords of 16 groups at 4.5 bits with ``m_axis_tready`` high.
It counts the LLRs after the first egress beat over the cycles between the first and the last beat, and measured 54.04 LLRs a cycle (4.504 per lane-cycle), and 53.99 after a period of backpressure.

Table sets
----------

A table set is one table of 64 rows (one per region) of 192 bits, with the metric of level ``L`` in row bits ``[8L +: 8]``.
At 3.5 bits only levels 0..11 (bits 95:0) are used.
The four sets are held in four 256x128 macros.
Row ``r`` of set ``s`` has bits 127:0 in macro ``s`` at address ``r`` and bits 191:128 in macro ``s ^ 1`` at address ``64 + r``, data bits 63:0.
A broadcast reads both macros in one cycle, so it sends a set in 64 cycles.
The broadcast writes every lane's table through the ``table_`` port, and all twelve lanes hold the same set.

The ``s_axis_tuser`` of a codeword's first beat selects its set, and the set and its mode (from ``CONTROL``) are latched there for the whole codeword.
The top keeps the number of the set loaded in the lanes with a valid bit, set one cycle after its broadcast starts and cleared by reset and by any write to that set.
Only a codeword's first group is checked against the loaded set and its valid bit.
A codeword whose set is not the loaded, valid one waits until every lane has done its last lookup of the old set, and the broadcast then rewrites every lane's table.
In each engine, ``table_write`` may rise at the pin from the 9th stall-free cycle after the last group sent to any of its lanes.
The engine takes a group from the cycle after the last table write, and dispatch resumes when the broadcast flag falls, 2 cycles after the last table write leaves the top.
The backward passes and the egress go on during the broadcast.

With idle lanes, the first group of a codeword that needs a new set is issued 76 cycles after its first beat is accepted, against 3 cycles with no change, so a change adds 73 cycles.
With busy lanes it also adds the drain of the last old-set lookups, at most 18 stall-free cycles, and any stalled cycles during the drain.
At 1.5 groups a cycle a change of ``C`` cycles costs about ``1.5 C`` group slots, so a stream that changes set every ``N`` groups runs at about ``N / (N + 1.5 C)`` of full rate.
The tables bench run alternates two sets with codewords of 8 groups and measures 81 cycles a change.
Codewords of 16 groups that alternate between two sets therefore run at about 0.12 of full rate (``N = 16``, ``C = 81``), 6.3 LLRs a cycle.

A window write is a read-modify-write of one 128-bit macro word, since the macro has no write mask.
Every table write is held while a broadcast runs, because a write to set ``s ^ 1`` would use macro ``s ^ 1``, which the broadcast of set ``s`` reads.
Each set has a busy bit, and a write to a busy set waits, so a codeword in flight never sees a half-written table.
A set is busy while any of its accepted codewords still has groups to issue, or while it is loaded and any lane still has lookups left.
The outcomes at the ports are given in the Daisywheel-SDM Interface, section Where requests meet.

Cell counts
-----------

The engine synthesizes to 19,336 cells at three lanes.
In the flat synthesis a lane is about 6,520 cells.

=======================  ======
unit                     cells
=======================  ======
``llr_combiner``         1,975
``branch_metric``        1,765
``backward_recursion``   985
``level_lookup``         828
``forward_recursion``    815
=======================  ======

The top synthesizes to about 26,000 to 28,800 cells, up to 2.4 times the 12,000 first counted for it, and the egress accounts for about 17,800 to 20,400 of them.
Most of the excess is egress storage.
In the egress's own synthesis the twelve slots take 7,440 cells, the packer 4,185, the output stage with skid and buffer control 5,036 and the group-last FIFO 550.
The flops keep their polarity for equivalence checking and scan, so every flop with only a QN output needs an inverter.
These inverters are about 5,400 of the egress cells and about 5,700 of the engine cells.

Memories
========

============================  =====  ======  =============  ===============================================  ===================  ====
macro                         count  place   size (um)      use                                              wrapper              mW
============================  =====  ======  =============  ===============================================  ===================  ====
``fakeram_256x128`` (1RW)     6      top     16.72 x 84.00  ingress buffer, egress buffer, four table sets   ``sram_256x128``     2.5
``fakeram7_64x256`` (1RW)     12     engine  33.25 x 46.80  level-metric table, one per lane                 ``sram_64x256``      2.5
``fakeregfile_64x64`` (1R1W)  12     engine  8.36 x 28.00   branch records, eight-group ring                 ``regfile_64x64``    1.0
``fakeregfile_32x46`` (1R1W)  12     engine  6.08 x 16.80   forward metrics, four-group ring                 ``regfile_32x46``    1.0
============================  =====  ======  =============  ===============================================  ===================  ====

Every macro is instantiated through its wrapper, whose ports mirror the macro's.
All reads are synchronous, with data after the edge that samples the address.
The kit ships no usable simulation model for the three engine macros, so the project has its own, written from their LEF and Liberty pins.

Every macro's Liberty is a single typical view (0.7 V, 25 C, 218 ps access).
Sign-off applies a 10% derate to it, and the constraints add the kit's SS/TT cell ratio of 1.5 on macro arcs at the slow corner as margin.
The access time at SS is then taken as ``218 x 1.5 x 1.1 = 360 ps``, which is an estimate, as is every figure that rests on these views.

Clocks and resets
=================

Clocks
------

============  ====================  ===============  ============================================
clock         source                frequency        domain
============  ====================  ===============  ============================================
``clk``       west-edge port        900 MHz          engines, ingress, dispatch, tables, egress
``ctrl_clk``  west-edge port        450 MHz          AXI4-Lite slave and control registers
============  ====================  ===============  ============================================

``ctrl_clk`` is divided by two from ``clk`` outside the block and rises with every other rising edge of ``clk``.
The two are timed as synchronous clocks, and no synchronizer stands between them.
Every request that crosses between them is a level held until the other side acknowledges it (a four-phase handshake), never a one-cycle pulse.
A level is seen by ``ctrl_clk`` whichever phase of ``clk`` it starts on, and it survives a reset of the receiving side.
Event counters run on ``clk`` and are read through the core request path, so no counter value crosses as a bus.
The AXI4-Lite port is timed against ``ctrl_clk``, which the block receives at its boundary.

Resets
------

Every register other than the synchronizer flops uses a synchronous reset, because ASAP7's scan flops have no asynchronous reset.
``rst_n`` and ``ctrl_rst_n`` are asynchronous and active low, and each passes a two-flop synchronizer (``sync_2ff``) in its own domain.
The core reset then runs through a distribution pipeline of two registers, whose second stage drives every engine's ``rst`` pin.
Each engine registers ``rst`` once at its pin (``rst_q``), and the top's own core logic takes its reset (``core_rst``) from one more register after the same stage.
The top and every engine therefore leave reset on the same ``clk`` edge.
``core_rst`` and every ``rst_q`` rise 5 ``clk`` edges after ``rst_n`` falls and fall 5 edges after it rises, or 6 when the synchronizer samples the edge late.
The flag that holds off control accesses to the core (``core_in_reset``) rises 2 cycles before ``core_rst`` and falls with it.
``ctrl_rst`` follows ``ctrl_rst_n`` by 2 ``ctrl_clk`` edges each way.

A core reset alone empties the engines and both codeword buffers, drops every group in flight and clears the loaded-set valid bit, the counters and ``STATUS``.
It holds ``s_axis_tready`` and ``m_axis_tvalid`` low.
The control registers keep their values, and the AXI4-Lite slave accepts no access to a core-domain resource until the core leaves reset.
An access that was accepted before the reset is completed after it.

A control reset alone returns the control registers to their reset values and holds every AXI4-Lite ready signal low.
The core then sees ``enable`` at 0, takes no new codeword, and finishes the groups already accepted.
A core request that a control reset withdraws is dropped unless its macro access has already started, and it is never acknowledged.
An acknowledge that came late would otherwise answer a new request made after the reset.

Neither reset changes the contents of a table-set macro.

Minimum reset lengths
---------------------

``rst_n`` must be low for at least 8 ``clk`` cycles and ``ctrl_rst_n`` for at least 4 ``ctrl_clk`` cycles.

The synchronizer and the distribution registers pass the reset level on, so a reset need not be long enough to flush them.
It must be sampled low by the synchronizer, and the reset it produces must then last one cycle, because one cycle of ``core_rst``, ``rst_q`` or ``ctrl_rst`` clears every register behind it.
A register added to either path delays the reset by a cycle but does not lengthen it.

=====================================================  ==============  ==============
cycles of the reset's own clock                        ``rst_n``       ``ctrl_rst_n``
=====================================================  ==============  ==============
edges from the input to the reset of the logic         5 or 6          2
reset that clears the logic                            1               1
low time that gives a certain sample and that reset    2 to 3          2
specified minimum                                      8               4
margin                                                 5               2
=====================================================  ==============  ==============

With one cycle of ``core_rst``, ``core_in_reset`` is high for at least 3 ``clk`` cycles, so ``ctrl_clk`` sees it on either phase.
``s_axis_tready`` rises at the 6th ``clk`` edge after ``rst_n`` rises, or the 7th with a late sample.
The bench, which drives inputs on falling edges, has its first beat after a core reset accepted at the 8th rising edge after ``rst_n`` rises.

Modes and scan
==============

The block has two sign-off modes, ``func`` with ``scan_en`` held at 0 and ``shift`` with ``scan_en`` held at 1 and every clock at 100 MHz.
Full scan is inserted after synthesis.
Each clock domain has chains of its own, so no chain needs a lockup latch.
Each engine has two chains, and the top joins them with four chains of its own at twelve scan ports, in the order given in the Daisywheel-SDM Interface, section Top ports.
Clock gates are integrated clock-gate cells behind the ``clock_gate`` wrapper, with their test enable on ``scan_en``.
The scan flop has only a QN output, so each stage inverts the shifted data.

=======================  =======================  =============================================
chain                    flops                    content
=======================  =======================  =============================================
engine 900 MHz, 0 and 1  2,471 and 2,470          south and north half, from and to the east edge
engine 1 GHz, 0 and 1    2,474 each               south and north half, from and to the east edge
top, 8, 9 and 10         2,692, 2,692 and 2,691   ``clk`` flops of the top
top, 11                  101                      ``ctrl_clk`` flops of the top
=======================  =======================  =============================================

Floorplan and clocking
======================

Strip
-----

The block is a strip with a 5:1 aspect ratio and its long edges east to west, between the flash channel fabric (north) and the LDPC cluster (south).
Its length follows from what stands in one row, and its height is a fifth of the length, rounded down to the site width, so the strip's area follows from the partitions' width.
The die as laid out is 705.13 by 140.99 um (99,418 um2, 5.00:1), inside the specification's 101,000 um2.
The partitions stand in one row, ``u_engine_0`` and ``u_engine_1`` west of the centre and ``u_engine_2`` and ``u_engine_3`` east of it.
The east pair is mirrored about the vertical axis, so the same partition pins face the centre on both sides.
The two partitions of each pair are separated by a channel of 7.56 um, which keeps 1.08 um clear of each partition and holds 5.4 um of rows for the buffers at the partition pins (one M5 strap pitch, so every row reaches a strap).

===============================  ======================================
item                             width (um)
===============================  ======================================
margins                          2 x 1.08 = 2.16
west-edge strip                  8.64
four partitions                  4 x 128.52 = 514.08
two channels                     2 x 7.56 = 15.12
centre region                    6 x 16.72 + 4 x 16.2 = 165.12
die, rounded to 13,058 sites     705.13
===============================  ======================================

A partition is 137.70 um tall with its ring, which leaves 1.63 um below it and 1.66 um above it in the 140.99 um die.
The partitions stand at y = 1.632 um, a whole number of M4 pitches (0.048 um), so that their pins stay on the top's tracks.
The top's rows start at 1.08 um, on the 0.27 um pattern of the M2 tracks, and 514 rows (138.78 um) end 1.13 um below the north edge, so every partition lies inside the core.
Rows are kept only in the west-edge strip, the channels and the centre region.

==============  ========  ===========  ===========
partition       x (um)    y (um)       orientation
==============  ========  ===========  ===========
``u_engine_0``  9.72      1.632        R0
``u_engine_1``  145.80    1.632        R0
``u_engine_2``  439.45    1.632        MY
``u_engine_3``  575.53    1.632        MY
==============  ========  ===========  ===========

Earlier layouts at 709.45 by 142.56 um and at 705.13 by 140.00 um are described in the run records.

The centre region runs from 274.33 to 439.45 um and holds the six 256x128 macros as three back-to-back pairs standing north to south, between four logic channels of 16.2 um.
From west to east they are table 0 (R0), table 1 (MY), the ingress buffer (MX), the egress buffer (MY), table 2 (R0) and table 3 (MY), all at y = 33.48 um, so every pin edge faces a logic channel.
The ingress buffer is flipped north to south to bring its read data up to the ingress band.
Ingress logic is placed in the north band next to the ingress pins, and egress logic in the wider south band next to the egress pins.

The ingress pins are on the north edge and the egress pins on the south edge, on M5.
That lies inside the middle third of each long edge (235.0 to 470.1 um).
The 151 ingress pins lie between 276.3 and 341.1 um and the 291 egress pins between 276.4 and 417.0 um.
Control, clocks, resets and scan enter on the west edge on M4, and the AXI4-Lite port registers and the reset synchronizers stand in the west-edge strip.
The top routes on M2 to M7, and over the partitions on M6 and M7 only.

Partition
---------

Utilization counts standard cells and macros over the core area, and its target is 54% in each partition.
The plan sized the partition from the expected cell count.

=========================================  ============================================
item                                       area (um2)
=========================================  ============================================
macros per lane                            1,556 + 234 + 102 = 1,892
macros, three lanes                        5,677
standard cells, 24,000 at 0.13 um2         3,120 (first synthesis: 0.137 um2 a cell)
total                                      8,797
core area at 54%                           8,797 / 0.54 = 16,290
=========================================  ============================================

The first routed engine came to 9,320 um2 of cells, taps and macros on a core of 2,340 sites by 494 rows (126.36 by 133.38 um), 55.3%.
With the restructured loops and without ``llr_tag`` the routed content is 9,274 um2, which needs 17,174 um2 of core at 54%.
The core was grown in height only, to 2,340 sites by 502 rows (126.36 by 135.54 um, 17,127 um2), because the strip's length, and with it its area, follows from the partition's width.
The routed engine is at 54.1% (the engine's whole sign-off run, commit 2671863), and the die with its 1.08 um ring is 128.52 by 137.70 um (17,697 um2), inside the specification's 18,000 um2.
Its lanes are columns of ``126.36 / 3 = 42.12`` um.
Each lane is walled in by its own macros, the table at one end and the two register files at the other.
The lane logic between them is placed from the data flow, with the forward loop at the forward-metric macro's write pins and the backward loop at both register files' read pins.
All macro pins are on one vertical edge on M4, and every macro faces its lane logic.

A table is 33.25 um wide and leaves a strip of under 9 um in its column, which cannot route its 393 signal nets.
The tables are therefore staggered between adjacent columns (or mirrored), so that each table pin edge faces open logic.

======  =========================================================  ================================================
lane    table (64x256)                                             register files
======  =========================================================  ================================================
0       south-west corner, R180, pins east                         north-west corner, MY
1       north, flush with the column's west side, MY, pins east    south centre, MX
2       south-east corner, MX, pins west                           north-east corner, 64x64 R0 facing west, 32x46 MY facing east
======  =========================================================  ================================================

Every macro pin edge faces at least 12.6 um of open logic.
Macros have a 2 um halo, and tap cells are placed every 25 um.
The floorplan must be proved by a global route with no overflow before any placement tuning.

The partition pins are all on the east edge of the partition's own frame, which faces the centre, on M4.
An engine has 355 input pins at three lanes (150 ``cell_``, 199 ``table_``, clock, reset, stall and scan) and 89 outputs, about 0.30 um of edge per pin on 135.54 um.
The inputs are registered at the pins, and the table row is fanned out to the lanes through one pipeline stage.

Power
-----

========  ===================================  ============  ===========  =======================================
level     layer                                width (um)    pitch (um)   use
========  ===================================  ============  ===========  =======================================
engine    M1, M2                                                          rails
engine    M3                                   0.09          10.8         straps
engine    M5                                   0.12          5.4          straps, supply pins
top       M1, M2, M3, M5                       as engine     as engine    rows of the west strip, channels, centre
top       M6                                   0.288         10.8         straps, two more pairs at the pin middle
top       M7 over an engine                    0.288         5.4          over the engine's straps, supply pins
top       M7 between the engines               0.288         10.8         straps, supply pins
========  ===================================  ============  ===========  =======================================

The macros bring their supply on M4 rails, which the M5 straps cross with vias.
The partitions join the top grid from their M5 straps to its M6 straps.
The static IR-drop limit of 3% per rail is shared out as 1.5% for the top grid and 1.5% for each partition, since the drops of the two levels add.
Macro power is 2.5 mW per 64x256 or 256x128 macro and 1 mW per 64x64 or 32x46 macro, which is 13.5 mW per partition at three lanes and 15 mW for the top.
Cell power comes from the activity of the sustained workload run.

Top grid
~~~~~~~~

The top's share is 1.5% of 0.7 V, or 10.5 mV on each rail.
Every M7 strap is a supply pin and sign-off feeds the rail over all of them, so M7 adds no drop, and the top's drop lies between M7 and the engine pins.
An engine takes 61.34 mW in its own sign-off run on the workload, which is 87.6 mA on each rail, carried by its 24 M5 straps at 3.65 mA each.
The top's own cells and memories take the remaining 41.3 mW of the block's 286.7 mW (59 mA).

The engine enters the top as its abstract, which has no grid inside, so sign-off's solver takes an engine's current at the middle of each M5 supply pin.
With M6 and M7 pairs every 10.8 um, the second layout pass dropped 25.0 mV (3.57%) on VDD and 28.7 mV (4.10%) on VSS at that point of ``u_engine_2``.
The currents of that run show where the 25.0 mV arose on one engine strap: 11.3 mV in the engine's own M5 pin, between the nearest M6 strap 1.01 um away and the pin's middle, 10.3 mV along M6 from an M7 strap 3.26 um to the side, and 3.3 mV in the two vias.
The grid therefore takes out both segments.
An M7 pair stands straight above every M5 pair of an engine, so that M7, M6 and M5 meet in one via stack.
A band of two M6 pairs crosses the middle of the engine pins, with the straps of each rail 0.19 um and 0.58 um from it on opposite sides, and the regular M6 pairs stand 5.4 um above and below the band and every 10.8 um from there.
The engine's own analysis feeds its pins over their whole length, and the regular pairs feed every engine strap every 10.8 um along it.
The grid script takes the strap positions and the pin middle from the engine abstract and the engine placement, so both follow a change of the engine outline.

The widths stay at 0.288 um because the kit's power via rules for M5 to M6 and M6 to M7 apply at that width only.
They make bars that count as eight cuts each, two bars over a 0.12 um engine strap and four at an M6 and M7 crossing.
The M6 to M7 bars are given a pitch of 0.08 um, because the grid generator otherwise packs them 0.034 um apart, closer than the 0.045 um that the kit's DRC deck requires.
The sheet and cut resistances below are those that sign-off sets for its static analysis.

===================================  ===============================  ==============
element                              sheet or cut resistance          resistance
===================================  ===============================  ==============
engine M5 pin, 0.12 um wide          0.463 ohm/sq                     3.86 ohm/um
M6 strap, 0.288 um wide              0.380 ohm/sq                     1.32 ohm/um
M7 strap, 0.288 um wide              0.401 ohm/sq                     supply pin
V5, two bars                         11.8 ohm a cut, 8 cuts a bar     0.74 ohm
V6, four bars                        8.2 ohm a cut, 8 cuts a bar      0.26 ohm
===================================  ===============================  ==============

The budget of one engine strap follows from a ladder of its M6 crossings, each reaching M7 through V5, 0.1 um of M6 and V6.
The nearer band strap carries 2.24 mA, the farther one 1.23 mA and the regular pairs 5.4 um away 0.18 mA together.
The table follows the path through the nearer strap, and VSS is the mirror image of VDD.

======================================  ==============  ============  ==========
segment                                 resistance      current (mA)  drop (mV)
======================================  ==============  ============  ==========
M7 strap                                supply pin      2.24          0
V6, four bars                           0.26 ohm        2.24          0.57
M6, 0.1 um                              0.13 ohm        2.24          0.28
V5, two bars                            0.74 ohm        2.24          1.65
engine M5 pin, 0.19 um to its middle    0.74 ohm        2.36          1.74
total                                                                 4.25
share                                                                 10.5
======================================  ==============  ============  ==========

The estimate is 0.61% of the supply, which leaves 6.2 mV of the share for a change in engine power or outline.
Sign-off's power and IR checks on a layout routed with this grid from the second pass's netlist read 2.67 mV (0.38%) on VDD at every engine and 3.26 mV (0.47%) on VSS at a clock buffer in the west strip, with 2.79 mV at the engines.

Over an engine M6 has 2,117 tracks of 0.064 um.
Its 14 pairs take about 13 tracks each (0.672 um and the 0.072 um wide-metal spacing on either side), 182 in all.
The routed top crosses the middle of ``u_engine_1`` with 424 signal wires on M6, the most over any engine, so about 1,500 tracks stay free.
M7 has 2,008 tracks over an engine, of which its 24 pairs take 312, and fewer than ten signal wires cross an engine on M7.

Clock
-----

``clk`` enters on the west edge, where a root buffer drives the branch of ``u_engine_0``.
A trunk runs from it across the west pair of partitions to a buffer at the centre, which drives the top's tree and the other three partitions.
The trunk is on M6, because M6 is the horizontal layer in ASAP7 and M7 the vertical one.
The top allows for the insertion delay given in each partition's timing view.
Every memory's clock pin is on the nearest register leaf, with no separate macro tree.
``ctrl_clk`` drives the west-edge strip and the control side of the core request, and it is balanced against ``clk`` at the crossing registers, because those paths are timed as synchronous.

Timing targets and budgets
==========================

===========================  ==================================================
item                         target
===========================  ==================================================
setup corner                 SS, 0.63 V, 100 C, 5% OCV
hold corners                 SS and FF, 5% OCV
``clk``                      1.111 ns (900 MHz)
``ctrl_clk``                 2.222 ns (450 MHz), high from 0 to 1.111 ns
shift mode                   10 ns on every clock
setup uncertainty            33 ps
hold uncertainty             8 ps
macro arcs                   late 1.65 (1.10 x 1.5) and early 0.90 at SS, 1.10 and 0.90 elsewhere
SLVT cells                   at most 35% of cells, LVT unrestricted
timing exceptions            none on the lane loops, a written reason for any other
===========================  ==================================================

Port budgets apply in both directions and count from the mean clock arrival at the port registers.

==================  ============  ===========  ==============================================
interface           clock         budget (ps)  left inside the block after uncertainty (ps)
==================  ============  ===========  ==============================================
``s_axis_``         ``clk``       500          578
``m_axis_``         ``clk``       445          633
``s_axil_``         ``ctrl_clk``  1,100        1,089
==================  ============  ===========  ==============================================

The scan ports have a budget of 100 ps outside the block in functional mode, where nothing samples them and the chains of the east partitions cross the strip, and 500 ps in shift mode.
``rst_n`` and ``ctrl_rst_n`` are timed to their synchronizers with a maximum delay of 1,111 ps that ignores clock latency, and are not checked for hold.

The partition budgets give the top 60% of the period on each side of an engine pin, so the engine's constraints carry an input and output delay of 667 ps (minimum 0), with a BUFx4 driving every input and 4 fF on every output.
The engine keeps 444 ps, which its pin registers need only in part.
The top's 667 ps covers the broadcast, group distribution, stall and reset wires of up to half the strip on M6 and M7.
Because both sides count from the mean clock arrival at their own port registers, any skew between a top port register and an engine port register comes straight out of the top's 667 ps.
An engine clocked later than the top shortens the engine-to-top legs and the hold margin of the top-to-engine legs, and an engine clocked earlier does the opposite.
The port-register skew across the levels is therefore budgeted at 100 ps at either corner, which leaves 667 - 33 - 100 = 534 ps at SS for the longest top leg, a broadcast or distribution wire over half the strip.
At FF the skew must also stay below the shortest top leg less the 8 ps hold uncertainty, and flat timing checks that leg directly as the hold slack of the paths that cross an engine boundary.
The project's targets check holds the skew, read from flat timing in the functional mode at SS and FF, to 100 ps.

Speed grade at 1 GHz
====================

A second speed grade runs ``clk`` at 1 GHz (1.000 ns) and ``ctrl_clk`` at 500 MHz (2.000 ns, high from 0 to 1.000 ns), with scan shift at 100 MHz as before.
Its function, RTL, outlines, pins, floorplan, corners, uncertainty, derates, SLVT share, utilization, channels, layers and IR-drop shares are the 900 MHz grade's, and it comes in both revisions.
The design, the constraints and the stage scripts of the 1 GHz grade are its own (``designs/*_1g*.json``, ``constraints/*_1g.sdc``, ``flow/1g/``), so that the 900 MHz grade's layouts are rebuilt exactly as released.
Its base levels also carry spare cells, and its ECO revision changes only metal and via layers, using those spares (section Late change), while the 900 MHz ECO revision adds and removes cells and may change every layer.

The neighbours' port budgets are absolute times, so the block's share of each port path shrinks by the whole 111 ps, and by 222 ps on AXI4-Lite.
Every other figure that this specification derives from the period is derived again below.

==============================================================  ============  ============
item                                                            900 MHz       1 GHz
==============================================================  ============  ============
``clk`` period                                                  1,111 ps      1,000 ps
``ctrl_clk`` period                                             2,222 ps      2,000 ps
``s_axis_`` left inside the block after uncertainty             578 ps        467 ps
``m_axis_`` left inside the block after uncertainty             633 ps        522 ps
``s_axil_`` left inside the block after uncertainty             1,089 ps      867 ps
engine pin budget, the top's 60% of the period                  667 ps        600 ps
left to the engine on a pin path                                444 ps        400 ps
reset inputs to their synchronizers, one ``clk`` period         1,111 ps      1,000 ps
port-register skew across the levels, 15% of the top's share    100 ps        90 ps
longest top leg at SS after uncertainty and skew                534 ps        477 ps
sign-off's port-register bar, 5% of the period                  55.5 ps       50 ps
flow's margin for a port register off the mean                  30 ps         25 ps
macro power, 64x256 and 256x128                                 2.50 mW       2.78 mW
macro power, 64x64 and 32x46                                    1.00 mW       1.11 mW
==============================================================  ============  ============

The top keeps 60% of the period on each side of an engine pin, as at 900 MHz, because its legs are wires of up to half the strip whose delay does not shrink with the period, while the engine's pin registers need only part of what is left to it.
The engine's constraints therefore carry input and output delays of 600 ps.
The skew budget stays at 15% of the top's share, which is 90 ps and leaves 600 - 33 - 90 = 477 ps at SS for the longest top leg.
The project's targets check holds the skew read from flat timing to 90 ps in the 1 GHz grade.

The reset inputs stay bounded to one ``clk`` period from the pin, now 1,000 ps, so that the minimum reset lengths, which are counted in cycles, still count from the pin.

Sign-off holds every port register's clock within 5% of the period of the mean arrival, which is 50 ps at 1 GHz.
The top's port-clock step works on global-route parasitics, which read a register's offset up to 17 ps smaller than sign-off's extraction in the first 1 GHz layout.
It therefore acts on any port register more than 25 ps off the mean, leaving 25 ps of the bar for that difference.
An early register gets delay buffers on its own clock pin, and a late one is moved up its branch of the tree, one buffer level at a time.

The engine's timing models are written with the inputs of each gate timed one at a time, as sign-off times them.
The router's default times inputs that carry one signal as switching together, and read the engine's worst path 25 ps slow.
The top's tree allows for each engine's insertion delay as given in the routed 1 GHz engine's own models.

Macro power is mostly dynamic, so it scales with the clock, to 2.78 mW for each 64x256 or 256x128 macro and 1.11 mW for each 64x64 or 32x46 macro.
The throughput per cycle is unchanged, so the 4.41 LLRs per lane-cycle goal holds at either grade.

Idle clock gating at 1 GHz
--------------------------

The block serves soft-read retries and is idle for most of its enabled time.
In the 900 MHz grade a lane's lane gate and table gate open whenever the lane is not stalled, so an idle lane clocks its gated registers, both register files and its table macro every cycle.
The 1 GHz grade gates idle lanes instead.
Its RTL is ``rtl/`` with the patch ``idle/clock_gating.patch``, applied without fuzz to a copy of its own (``make sources-1g``), and its ECO revision applies the ECO patches of ``eco/`` to that copy in turn.
``rtl/`` and the 900 MHz layouts do not change.

Every new or changed enable below is the input of a gate behind the ``clock_gate`` wrapper, and no register's next state changes.
Each enable is formed from registers, so its timing is the clock-gating check at the gate.

=====================  ===============================  =========================================================
gate                   registers behind it              enable
=====================  ===============================  =========================================================
lane gate              the lane's stalled registers     ``(lane_work & ~stall_q) | rst_q``
                       and both register files
table gate             the lane's table macro           ``(lookup_valid_q & ~stall_q) | rst_q | write_q``
write gate (new)       the lane's broadcast row and     ``table_write_q`` of the engine's pin registers
                       data registers
output gate            the lane's LLR output registers  as in the 900 MHz grade
cell gates (new), top  each egress slot's part of the   ``llr_valid & (llr_cell == c)``, one gate for each cell
                       group for cell ``c``             ``c`` of the slot's lane
=====================  ===============================  =========================================================

``lane_work`` is high while the lane holds work: a group in the holding register (``hold_full_q``), the lookup running through a group (``busy_q``), a cell in the lookup stage (``lookup_valid_q``), or a cell in any later stage up to the clip stage.
Each unit of the lane gives one output that says it holds a cell, formed from its own valid registers, because several of them are internal to the unit.

========================  ==========================================================================
unit                      holds a cell while
========================  ==========================================================================
``level_lookup``          ``fetch_valid_q`` or ``row_valid``
``branch_metric``         ``split_valid_q`` or ``branch_valid``
``forward_recursion``     ``record_write``
``backward_recursion``    ``read_valid_q``, ``fetch_valid_q``, ``decode_valid_q``, ``step_valid_q`` or ``combine_valid``
``llr_combiner``          ``path_valid_q``, ``best_valid_q`` or ``clip_valid_q``
========================  ==========================================================================

Every term of ``lane_work`` is set one cycle before its work reaches a register on the lane clock, so the first cell of a group is taken in the same cycle as in the 900 MHz grade, and latency and throughput do not change.
Registers without a valid bit, such as the forward metric, hold their value while the lane is idle instead of loading data that nothing reads.
The forward metric is written to the register file only at cell 0, whose stored value no output uses.
The table gate keeps its stall term, because a read held by a stall must wait in the macro, and it no longer opens on idle cycles.
The broadcast row and data registers load only in the cycle of a broadcast write, the only cycle in which the macro reads them.
At the top each egress slot loads its part of the group for cell ``c`` only when that cell arrives, so the slot's registers load once per group instead of every cycle.
The pin registers of the engine's group and table inputs and a few others still load every cycle, because an enable there would come from a port.

Two assertions state the intent.
After 64 cycles with no group at the lane's pins, no stall, no reset and no broadcast write, the lane gate's enable must be low, and after 64 cycles with no lookup, no reset and no broadcast write, the table gate's enable must be low.
In the bursty side-by-side bench (``make idle-bench``) a lane's enable fell at most 37 unstalled cycles after the group's ``cell_valid``, well inside the 64.

Late change
===========

A functional ECO after the routed freeze scales the LLR of every high bit by 3/4 before the 4-bit clip.
The base revision ships without it, and both revisions must meet the same targets.
For a wide high-bit LLR ``x``, the scaled value is ``x - x/4`` rounded half up::

    y = floor((3x + 2) / 4)

``y`` is then clipped to ``[-7, +7]`` like every other LLR.
In two's complement the division is an arithmetic shift right by two.
Low-bit LLRs are not scaled.
The wide LLRs reach the clip stage saturated to ``[-15, +15]``, and every ``x`` with ``|x| >= 9`` gives 7 or -7 after scaling and clipping, so the scaling is exact on the saturated values.

====  ===  ========
x     y    clipped
====  ===  ========
2     2    2
6     5    5
-2    -1   -1
-6    -4   -4
10    8    7
====  ===  ========

The ECO revision implements this reading, and the reference model's self-check holds the model to the values in the table.

The change is made in the combiner's clip stage.
Between the stage's input register and the clip, each of the three high-bit LLRs of a lane passes through ``3x + 2`` in 7 bits and an arithmetic shift right by two, and every register and signal of the base design is kept.
That stage is kept short in the base design so that the scaling logic fits in its slack without a new register, and the combiner is placed at no more than 50% local density.
The ECO is about 120 gates in each engine with no new ports, and the top is unchanged.
The clock tree and macros are frozen, at most 400 existing cells may move per partition, and any new flop joins an existing clock leaf and scan chain.

The base revision's RTL, reference model and testbench are not edited, so the build still makes the base database from them.
The ECO's changes to the combiner, to the model and to the model's self-check are patches in ``eco/``, which the build applies to a copy of the sources under ``build/eco/src`` (``make eco-sources``).
The copy is made again whenever a source or a patch changes, and a patch that does not apply exactly stops the build.
The testbench needs no patch, because it compares the design with the model.
The ECO revision has sign-off configurations of its own, with the same limits as the base, whose function checks run on the patched copy (``make function-eco``).
``make model-check-eco`` runs the model's self-check on the patched model, and ``make model-check-eco-fault`` runs it on a copy that rounds half down (tests/cases/eco_half_down.sed), which must fail. Both run in CI and in ``make signoff``.

Spare cells at 1 GHz
--------------------

The 1 GHz grade has no masks yet, and the drive maker's qualification of scaled LLRs is still pending.
Its base levels ``engine_1g`` and ``demapper_1g`` therefore carry spare cells, so that their base layers can be released first and the scaling added later by a change to metal and via layers alone.
The 900 MHz revisions are frozen and carry no spares.

A spare is a placed cell whose inputs are tied low and whose outputs are left open.
Spares come in groups, and a spare is named ``spare_GROUP_N`` after its group (``lane0``, ``grid7``, ``egress3``).
Each group has ``TIELOx1`` cells of its own, named ``spare_GROUP_tieN``, each of which drives at most 16 inputs of the group's spares.
Spares, their ties and the tie nets are ``dont_touch``, so the repair steps neither resize nor remove them.

Every spare is a drive-strength-1 LVT cell, or the x2 cell where the kit has no x1 of the function (``BUFx2``, ``AND2x2``, ``OR2x2``, ``MAJx2``).
A spare costs area and leakage whether or not it is ever used, and the smallest cell of each function keeps that cost low.
LVT is the flow's default threshold voltage, and SLVT is kept for the critical paths under its 35% share.
A metal-only change cannot resize a cell, so the drive of a used spare is fixed, and the cone's timing rests on that drive and on the short distance from the clusters to the registers.
The cone has over 500 ps of setup slack on spares at SS (section Metal-only change at 1 GHz), so drive strength 1 is enough.

Each engine lane has a cluster of spares for the scaling of its three high-bit LLRs, and the engine has a general reserve for other fixes.
The scaling cone of one lane is the patched clip stage, synthesized onto the twelve logic types of the table below alone (``make spare-cone-1g``) and proved equal to the patched RTL (``make spare-cone-proof-1g``).
It maps onto 45 cells.
A lane's cluster holds 1.5 times the cone's count of each type that the cone uses, rounded up, and one cell of each type that it does not use, which comes to 75 spares and 11 ties.
``make spare-mix-1g`` writes the counts to ``flow/1g/spare_mix.tsv``, which placement reads, and ``make spare-mix-check-1g`` fails if the table no longer matches the mapped cone.

=============  ==============  =================
type           cone, a lane    cluster, a lane
=============  ==============  =================
``INVx1``      9               14
``BUFx2``      0               1
``NAND2x1``    0               1
``NOR2x1``     9               14
``AND2x2``     3               5
``OR2x2``      3               5
``XOR2x1``     0               1
``XNOR2x1``    0               1
``AOI21x1``    9               14
``OAI21x1``    0               1
``MAJx2``      6               9
``FAx1``       6               9
``TIELOx1``                    11
total          45              86
=============  ==============  =================

A cluster is a box 4 um wide, centred on the line from the centre of the lane's ``llr_high`` registers to that of its ``high_wide_q`` registers, where the cone starts, halfway along it and at least 4 um from the former.
Its lower edge is set as if the box held its cells at about 60% density, and the cells take free sites row by row upward from there.
Up to release 1.3 the cluster stood 4 um from the ``llr_high`` registers, in the low-density area that the clip stage keeps beside them.
In the gated 1 GHz engine of release 1.4 the two groups of registers of lane 1 came 90 um apart, and the cone's inputs, carried that far from registers of the smallest drive, missed the slew limit, so the cluster moved halfway.

The general reserve is a grid of groups with a 22 um pitch over the engine's rows, starting half a pitch in from the lower left corner of the core.
A point is skipped where its group's 3 by 2 um box leaves the rows or overlaps a macro, its 2 um halo, a fixed cell or a placement blockage, which leaves 19 groups.
Each group holds two ``BUFx2``, an ``INVx1``, a ``NAND2x1``, a ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1`` and a ``TIELOx1``, and every third group also a ``SDFHx1`` scan flop.
The reserve thus holds 140 spares, 7 of them flops, and 19 ties.
Spare flops have ``CLK`` on ``clk``, ``SE`` on ``scan_en`` and ``D`` tied low, and are stitched into the engine's two chains by location like any other flop, so that full scan holds and a change that uses one need not touch the chains.
They are made ``dont_touch`` only after the clock tree is built, because the tree builder stops at a flop that it may not change.

The top has a smaller reserve of its own for later fixes at its level, with groups of the same seven cells and a tie and no flops.
Each of the top's units (ingress, dispatch, table store and egress) gets one group for every thousand of its cells and at least two.
The unit's cells are split into equal shares from west to east, and each group is placed at the middle cell of its share.
This gives 11 groups (ingress 2, dispatch 2, table store 2, egress 5), which are 88 cells with their ties and 7.1 um2.
The metal-only change of this release keeps the top unchanged and uses none of them.
The top is placed and routed again in any case, because the engine's timing models change.

Spares are created after global placement and before legalization and scan stitching, so that they have sites and the clock tree, the chains, repair and the router see them from the start.
They are legalized with the logic and then fixed in place.
While the engine is routed, M2 is kept clear over every output pin of the lane clusters, because wiring over an open output would leave a later change no way onto it.
The finishing stage removes these obstructions before the final database is written.

Spares count in utilization.
The engine's spares are 417 cells with their ties and take 40.2 um2, 0.23 points of the 17,127 um2 core.
The engine must still read 54% from its routed DEF, below 54.5%, with the outline, pins and die area as released.
Area recovery on paths with slack was tried at margins of 20, 40 and 80 ps and freed no area (the cell area grew by 13 to 46 um2), so the reserve's pitch was chosen from routed builds instead.
A 16 um grid (25 groups, 46.2 um2 of spares) read 54.48% and a 20 um grid 54.55%, against 54.43% for the 22 um grid (sign-off's report gives 54.32%), so the reading depends on repair as much as on the spares, and the 22 um grid leaves the most margin.
The release 1.1 engine read 54.24%.
The project's targets check (``make check-targets-1g``) holds the engine to that bound and checks every cluster's counts against 1.5 times the cone's, the ties of every spare and the clock and chain of every spare flop.

Metal-only change at 1 GHz
--------------------------

The 1 GHz ECO revision ``engine_1g_eco`` makes the scaling above with spares of the routed ``engine_1g`` base and changes only wires and vias.
Every cell of the base keeps its master, place and orientation, fill and tie cells included, and no cell is added or removed.
``demapper_1g_eco`` is the 1 GHz top with the ECO engine, and its own layout is unchanged.

Each gate of a lane's mapped cone takes the free spare of its type in the lane's cluster that is nearest to the registers at the ends of the gate's paths.
This uses 45 spares a lane and 135 in all, joined by 153 new nets.
On the build of release 1.2 every gate found a spare in its own lane's cluster, and the change routed with every pin reached on the first try.
The used spares leave their tie nets, and the ``D`` pins of the ``llr_high`` registers leave the old cone, whose gates stay in place, cut from those pins.
Unused spares stay tied.
The tie nets of the lane clusters and the base nets that lose or gain pins are routed again whole where their wiring lies on M1 to M4.
A net with wiring above M4 keeps it, and its new pins join it by a branch from its pin nearest the cluster.

M5 and V4 are held, and M1 to M4 and V1 to V3 may change, which is seven mask layers.
The held layers come from trial routes of the change.
With M2 to M5 open the router used M5 heavily, and with M2 to M3 it left 50 violations and the spliced layout failed the rule checks, so M4 is the lowest top layer on which the change routes clean.
The sign-off configuration of ``engine_1g_eco`` holds the base layers and M5 and V4 against the routed ``engine_1g``, besides its ports, pins, pin order, outline and clock tree.

On the router's extraction the cone's paths at 1 GHz have about +521 ps of setup slack at SS and +23 ps of hold slack at FF.
A hold fix would be made only with buffers or inverters of the general reserve, or with longer wires, and this change needs none.

For this revision alone the ECO targets are:

- no cell added, removed, moved, turned or resized,
- no new port, and every pin shape as in the base,
- the clock-tree cells and the connections of the clock nets unchanged, and the top's layout unchanged,
- used spares in every lane cluster, and outside the clusters only the reserve's buffers and inverters,
- every pin of a used spare connected, and every unused spare still tied.

``make eco-targets-1g`` checks them, and the 900 MHz ECO revision keeps its own targets above.

Eight-channel derivative
========================

A controller with eight flash channels needs half the block's throughput for its soft-read retries.
Its block is a derivative of the 1 GHz grade with two ``engine`` partitions of three lanes each and a top of its own.
The partitions are the routed 1 GHz engines of release 1.4, used as hard blocks: ``engine_1g`` in the base and ``engine_1g_eco`` in the ECO revision, with the GDS, abstract, timing views and netlist that the 1 GHz grade builds.
No engine file is built again for the derivative.
Only the top is designed and laid out, at 1 GHz with the constraints of the 1 GHz top (``constraints/demapper_1g.sdc``).
The sixteen-channel block, its four partitions and its eight configurations do not change.

=================  ============  ==================  ====================  ===========
level              module        instances           sign-off name         layers
=================  ============  ==================  ====================  ===========
top, base          ``demapper``  one                 ``demapper_8ch``      M1 to M7
top, ECO revision  ``demapper``  one                 ``demapper_8ch_eco``  M1 to M7
partition          ``engine``    ``u_engine_0``,     ``engine_1g``,        M1 to M5
                                 ``u_engine_1``      ``engine_1g_eco``
=================  ============  ==================  ====================  ===========

The ECO revision is the base's top layout with ``engine_1g_eco`` in place of ``engine_1g``, as ``demapper_1g_eco`` is to ``demapper_1g``.
The two engines have the same pins and abstract, so the top is laid out once.
Both configurations read ``signoff/demapper_8ch.limits.toml``, which holds the limits of the 1 GHz top with a die area of at most 62,000 um2.

Lanes and throughput
--------------------

The derivative has six lanes.
Group ``g`` goes to lane ``g mod 6``, and lane ``l`` is in partition ``l div 3``, which follows from the dispatch's round-robin lane pointer with the lane total set to six.
Lanes of the same parity within one engine share one group register, so the dispatch holds four.
Each lane still runs at one cell a cycle, so six lanes give 27 LLRs a cycle at 4.5 bits.
The sustained 4.5-bit workload must reach at least 4.41 LLRs per lane-cycle, as in the sixteen-channel block.
A first run of sign-off's bench on the base RTL measured 27.03 LLRs a cycle (4.506 per lane-cycle).

Sources
-------

``make sources-8ch`` builds two copies of the sources under ``build/8ch/src`` and applies the patches below to each, in that order and without fuzz.
The first patches make the 1 GHz copies, and the derivative's two patches come last.

========  ===========================================================================================
copy      patches
========  ===========================================================================================
``base``  ``idle/*.patch``, ``derivative/eight_channel.patch``, ``derivative/bench.patch``
``eco``   ``idle/*.patch``, ``eco/*.patch``, ``derivative/eight_channel.patch``, ``derivative/bench.patch``
========  ===========================================================================================

The derivative patch changes only top units.
In ``demapper`` the engine count ``ENGINES`` is 2, the lane total is ``ENGINES * LANES``, ``u_engine_2`` and ``u_engine_3`` are removed and ``scan_out[11:4]`` is tied off for scan insertion to stitch.
``dispatch`` gains the parameter ``ENGINES``, whose default of 4 leaves the sixteen-channel top as it is, derives its lanes per engine as ``LANES_TOTAL / ENGINES`` and holds ``2 * ENGINES`` group registers.
The egress, the table broadcast and the reset and stall distribution follow the lane total and the remaining engine instances without any change to their text.

The package and every engine file stay equal to the 1 GHz copies, so that sign-off finds the released engine's RTL in the top's design.
``make sources-8ch-check`` compares both copies with the 1 GHz copies and fails on any difference outside ``demapper`` and ``dispatch``, and ``make sources-8ch-fault`` shows it failing on an edited engine file and on an edited top unit outside that list.
``make lint-8ch`` elaborates both revisions with a constant index outside its vector or array as an error.
Its fault case ``make lint-8ch-fault`` puts back the four-engine rule for the lanes per engine, which gives one lane per engine and selects group registers 8 and 11 for lanes 4 and 5, and must fail at index 11 outside ``[0:7]``.

Synthesis gave the derivative's top 22,391 cells, 6,252 of them registers, against 28,969 cells for the 1 GHz top of release 1.4.

Function
--------

The function is that of the 1 GHz grade in each revision.
Each configuration holds its own engine and is checked against its own reference model.

========================  ===================  ==============================
configuration             engine               reference model
========================  ===================  ==============================
``demapper_8ch``          ``engine_1g``        locked model
``demapper_8ch_eco``      ``engine_1g_eco``    model with the ECO patch
========================  ===================  ==============================

The lane total is the testbench's only figure that names the lane count, so the derivative's testbench is the locked testbench with that figure set to six, made by ``derivative/bench.patch`` at build time.
Every test, seed and check is kept, so the throughput goal and the functional checks apply to six lanes.
The bench patch may add checks but never removes or loosens one, and each line that it changes beyond the lane total is listed with its reason in the patch's own description.
It changes no other line at present.

Sign-off's function checks (lock, design, bench, mutants and coverage) run on the derivative's sources before any layout, because its draw of mutants is new (``make function-8ch`` and ``make function-8ch-eco``).
A surviving mutant gets a better test in the bench patch, and the design is not changed to remove one.

Ports and scan
--------------

The derivative keeps every port, width and port budget of the 1 GHz top, scan ports included, so the neighbours and the chip's test see the same block at half the rate.
The engines' chains stay on scan ports 0 to 3, and the top's own flops are balanced again over ports 4 to 11.

========  =========================================================
ports     chains
========  =========================================================
0 and 1   ``u_engine_0``
2 and 3   ``u_engine_1``
4 to 10   the top's ``clk`` flops, seven chains
11        the top's ``ctrl_clk`` flops
========  =========================================================

Floorplan
---------

The derivative sits between the same neighbours, the flash channel fabric to the north and the LDPC cluster to the south, so its long edges run east to west.
The engine fixes the strip's height, and what stands in one row fixes its length: the west-edge strip, ``u_engine_0``, the centre region with the six 256x128 macros, and ``u_engine_1``.
The engines stand on either side of the centre with their pins facing it, and ``u_engine_1`` is mirrored about the vertical axis, as in the inner pair of the sixteen-channel top.

===============================  ======================================
item                             size
===============================  ======================================
engine, as released              128.52 x 137.70 um
margins                          2 x 1.08 = 2.16 um
west-edge strip                  8.64 um
two partitions                   2 x 128.52 = 257.04 um
centre region                    6 x 16.72 + 4 x 16.2 = 165.12 um
die width, 8,018 sites           432.97 um
die height, as released          140.99 um
die area                         61,046 um2 (3.07:1)
die area limit                   62,000 um2
===============================  ======================================

The limit is two engine limits of 18,000 um2 and 26,000 um2 for the centre, the west-edge strip and the rings.

The memories stand in the centre as in the sixteen-channel top, in three back-to-back pairs, but 16.2 um further south: their south edge is 15.66 um above the core's, against 31.86 um there.
The egress of six lanes holds half the slot registers, so it needs about half the south band.
Every engine pin lies between 51 and 115 um above the south edge, and across the memories, which block M1 to M4, only M6 runs east to west.
Standing lower, the memories leave the band above them, where every horizontal layer is free, to the engines' upper pins.
With the released south band, global routing of the first placement ended with six gcell edges one track over the reserved capacity, and with the lower memories it ends with none (runs/derivative_8ch.rst).

Ingress pins sit in the middle third of the north edge and egress pins in the middle third of the south edge, and control, clocks, resets and scan enter on the west edge.
The middle third (144.3 to 288.6 um) lies inside the centre region (138.2 to 303.4 um), so the pin regions are the middle thirds and not the centre's span.
The 291 egress pins then stand at about 0.5 um.

Clocking
--------

``clk`` enters on the west edge at the height of the clock trunk, which runs on M6 across ``u_engine_0`` to a repeater at the west edge of the centre and on to the root buffer at the middle of the strip.
Every sink of ``clk``, both engine pins included, hangs on the tree below the root, and ``ctrl_clk`` gets delay buffers at its port until its mean arrival at the slow corner is within 15 ps of that of ``clk``, as in the sixteen-channel top.
The ECO revision has the base's top layout, so its clock tree is the base's.

Hand-off
--------

The derivative ships another cell named ``demapper``, so its hand-off folders and view headers must name the derivative and its revision (``demapper_8ch``, ``demapper_8ch_eco``), as those of the 1 GHz grade name the grade.
