========================
Daisywheel-SDM Interface
========================

Daisywheel-SDM takes region indices on a 128-bit AXI4-Stream slave from the flash channel fabric and sends 4-bit LLRs on a 256-bit AXI4-Stream master to the LDPC decoder cluster.
Both streams run on ``clk``.
Software programs the table sets and reads status through an AXI4-Lite slave on ``ctrl_clk``.
Inside the block, each of the four ``engine`` partitions takes groups, a table broadcast and a stall from the top and returns LLRs per lane.
The code, the LLR order and the architecture are given in the Daisywheel-SDM Specification.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 10 46

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``ctrl_clk``
     - in
     - 1
     -
     - control clock, ``clk`` divided by two, rising with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - 16 cells, byte ``i`` is cell ``i`` with the region index in bits 5:0
   * - ``s_axis_tkeep``
     - in
     - 16
     - ``clk``
     - read on a ``tlast`` beat only, ``16'h00FF`` marks a beat with one group
   * - ``s_axis_tuser``
     - in
     - 4
     - ``clk``
     - read on a codeword's first beat only, bits 1:0 select the table set, bits 3:2 are reserved
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - 64 LLRs, LLR ``i`` of the beat in bits ``4i +: 4``
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``clk``
     - bytes in use
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - ``ctrl_clk``
     - byte address, bits 1:0 ignored
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``, ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - ``ctrl_clk``
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - ``ctrl_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``ctrl_clk``
     - byte strobes, honoured on control registers and table words
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - ``ctrl_clk``
     -
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``ctrl_clk``
     - OKAY or SLVERR
   * - ``s_axil_rdata``
     - out
     - 32
     - ``ctrl_clk``
     -
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     -
     - chain ``k`` of engine ``e`` is chain ``2e + k``, chains 8 to 10 are the top's ``clk`` domain, chain 11 its ``ctrl_clk`` domain

The AXI4-Lite port has no ``awprot`` or ``arprot``.

The eight-channel derivative (``demapper_8ch`` and ``demapper_8ch_eco``) has every port of this table with the same width.
Its two engines keep scan ports 0 to 3 (chain ``k`` of engine ``e`` is still chain ``2e + k``), chains 4 to 10 are the top's ``clk`` domain, and chain 11 is its ``ctrl_clk`` domain.

Ingress stream
==============

A beat is transferred at a ``clk`` edge where ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
A codeword is the beats from a first beat up to and including the next ``tlast`` beat.
The first beat after reset and every beat after a ``tlast`` beat is a first beat.

Every beat carries two whole groups, cells 0..7 and cells 8..15, except that a ``tlast`` beat with ``tkeep = 16'h00FF`` carries one group in cells 0..7.
A codeword can therefore hold any number of groups, and a group is never split.
``tuser[1:0]`` of the first beat selects the codeword's table set, and its mode is ``CONTROL.mode`` of that set at the same edge.
Both are kept for the whole codeword.

``s_axis_tready`` is low while the core is in reset, while ``CONTROL.enable`` is 0 and the next beat is a first beat, and while the ingress buffer is full (255 beats) or draining, and high otherwise.
The buffer drains whenever its macro holds data and the lanes can take groups, and it takes no new beat until it is empty.
When ``enable`` is cleared during a codeword, that codeword is still taken to its ``tlast`` beat.

Malformed input
---------------

No input is rejected.
A beat with any of the faults below is taken as shown, and ``MALFORMED`` counts it once however many faults it has.

.. list-table::
   :header-rows: 1
   :widths: 45 45 10

   * - input
     - outcome
     - counted
   * - a cell index with bit 7 or 6 set
     - bits 5:0 are used
     - yes
   * - ``tkeep`` on a ``tlast`` beat other than ``16'hFFFF`` or ``16'h00FF``
     - one group if ``tkeep[8]`` is 0, two groups otherwise
     - yes
   * - ``tkeep`` other than ``16'hFFFF`` on a beat without ``tlast``
     - ignored, two groups
     - yes
   * - ``tuser[3:2]`` not 0 on a first beat
     - ignored
     - yes
   * - ``tuser`` on a beat that is not a first beat
     - ignored
     - no

Egress stream
=============

Codewords leave in the order in which they arrived, each starting on a new beat, with the LLRs of its groups in group order.
A codeword of ``G`` groups has ``n = G (8k + 12)`` LLRs (``k = 3`` at 4.5 bits, 2 at 3.5 bits) and takes ``ceil(n / 64)`` beats.
Their order and their place in a beat are given in the Daisywheel-SDM Specification, section LLR order and beat packing.

``m_axis_tlast`` is high on the last beat of a codeword only.
``m_axis_tkeep`` is all ones except on the last beat, where bits ``0`` to ``(n mod 64) / 2 - 1`` are set (all ones when ``n mod 64`` is 0).
Every beat carries at least 4 LLRs, so bits 1:0 of ``m_axis_tkeep`` are always 1.
Unused nibbles of the last beat are 0.
For example, a 9-group codeword at 4.5 bits has 324 LLRs in six beats, and its last beat has ``tkeep = 32'h0000_0003``.
At 3.5 bits it has 252 LLRs in four beats, and its last beat has ``tkeep = 32'h3FFF_FFFF``.

The stream follows the AXI4-Stream rules.
Once ``m_axis_tvalid`` is high, the beat is held until it is taken.
``m_axis_tready`` may be low for any number of cycles, and no LLR is lost.
The block stalls its lanes and holds off ingress instead.

Control port
============

The AXI4-Lite slave serves one transaction at a time.
The order in which it raises ``awready`` and ``wready`` is free.
If a read and a write are both waiting in the same cycle, the write is served first, unless a core reset holds it off, so a read of the register being written returns the new value.
Address bits 1:0 are ignored.
A write's ``wstrb`` selects the bytes written, in control registers and in table words alike.

Accesses to core-domain resources (``STATUS``, the counters and the table window) are passed to the core as a request that is held until the core acknowledges it.
They are not accepted (``awready`` or ``arready`` stays low) while the core is in reset.
A write's ``bvalid`` follows the core's write.
Reads and writes of an unmapped offset, and of window words 6 and 7, get SLVERR with read data 0 and change nothing.
A write to a read-only register also gets SLVERR and changes nothing.
The read-only registers are at core-domain addresses, so such a write is held off during a core reset like any other core-domain access.
Reserved bits read as 0 and ignore writes.

``awready``, ``wready`` and ``arready`` rise one cycle after the slave sees the request, which for a write means both ``awvalid`` and ``wvalid``, so the handshake is at the second edge.
The response follows the handshake edge by the number of ``ctrl_clk`` cycles below.
Window accesses also wait while a broadcast runs, and window writes while their set is busy.
The other rows always hold.

========================================================================  ======
access                                                                    cycles
========================================================================  ======
``CONTROL``, ``TABLE_SELECT``, an unmapped offset, a read-only write      1
``STATUS`` or counter read                                                3
window word 6 or 7, read or write                                         3
window read                                                               4
window write                                                              5
========================================================================  ======

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 8 54

   * - offset
     - name
     - access
     - domain
     - content
   * - 0x000
     - ``CONTROL``
     - RW
     - control
     - enable and table-set modes
   * - 0x004
     - ``TABLE_SELECT``
     - RW
     - control
     - the table set that the window writes and reads
   * - 0x008
     - ``STATUS``
     - RO
     - core
     - loaded set, broadcast, busy bits, buffer state
   * - 0x010
     - ``GROUPS_IN``
     - RO
     - core
     - groups accepted at ingress
   * - 0x014
     - ``CODEWORDS_OUT``
     - RO
     - core
     - codewords sent at egress (``tlast`` beats taken)
   * - 0x018
     - ``MALFORMED``
     - RO
     - core
     - malformed ingress beats
   * - 0x01C
     - ``SET_CHANGES``
     - RO
     - core
     - table broadcasts started
   * - 0x800 to 0xFFF
     - ``TABLE_WINDOW``
     - RW
     - core
     - rows of the selected table set

The counters are 32 bits wide, wrap, and reset to 0 with the core.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 10 44

   * - register
     - bits
     - field
     - reset
     - meaning
   * - ``CONTROL``
     - 0
     - ``enable``
     - 0
     - 1 lets the ingress take new codewords
   * - ``CONTROL``
     - 7:4
     - ``mode``
     - 0
     - bit ``4 + s`` is the mode of table set ``s``, 1 for 4.5 bits and 0 for 3.5 bits
   * - ``TABLE_SELECT``
     - 1:0
     - ``set``
     - 0
     - table set of the window
   * - ``STATUS``
     - 0
     - ``loaded_valid``
     - 0
     - ``loaded_set`` is current and its codewords need no broadcast: set, together with ``loaded_set``, one ``clk`` cycle after ``broadcast`` rises for the set's broadcast, and cleared by a core reset and by a write to the set. The lanes hold the whole set once ``broadcast`` is 0
   * - ``STATUS``
     - 2:1
     - ``loaded_set``
     - 0
     - the set last broadcast to the lanes
   * - ``STATUS``
     - 3
     - ``broadcast``
     - 0
     - a broadcast is running
   * - ``STATUS``
     - 7:4
     - ``busy``
     - 0
     - bit ``4 + s`` is set while an accepted codeword of set ``s`` (a codeword is accepted at its first beat) has groups still to issue, or while ``s`` is loaded and any lane has lookups left
   * - ``STATUS``
     - 8
     - ``ingress_pending``
     - 0
     - the ingress buffer macro holds data
   * - ``STATUS``
     - 9
     - ``egress_pending``
     - 0
     - the egress buffer macro holds beats not yet moved to the output register

Table window
------------

Row ``r`` and word ``w`` of the selected set are at offset ``0x800 + 32r + 4w``.
Word ``w`` (0 to 5) holds row bits ``[32w + 31 : 32w]``, so the metric of level ``L`` is byte ``L mod 4`` of word ``L div 4``.
At 3.5 bits only words 0 to 2 are used.
The set is ``TABLE_SELECT.set`` as it was when the access was accepted.

A window write is a read-modify-write of one 128-bit macro word and changes only the strobed bytes.
Any write to a set clears ``loaded_valid`` if that set is loaded, so the next codeword of the set starts a new broadcast.
The table macros are not cleared by either reset, and their contents are unknown after power-up.

Each set has a busy bit in ``STATUS``.
A write to a busy set waits until its busy bit clears, so a codeword accepted before the write reached the core is decoded with the table as it was.
Software must stop sending codewords of a set and wait for its busy bit to clear before it rewrites the set.
While a write waits, the slave serves no other access, so ``STATUS`` must be polled before the write and not during it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - resource
     - requests that can meet
     - outcome
   * - table-set macros
     - a window write to any set, and a broadcast
     - the write waits until the broadcast ends, because sets ``s`` and ``s ^ 1`` share macros
   * - table-set macros
     - a window read, and a broadcast
     - the read waits until the broadcast ends
   * - table set ``s``
     - a window write, and codewords of set ``s`` in flight
     - the write waits until ``busy[s]`` is clear
   * - table set ``s``
     - a window read, and codewords of set ``s`` in flight
     - the read is served, since busy bits hold writes only
   * - table set ``s``
     - a window write, and the first beat of a codeword of set ``s`` while the write is pending
     - the order is free, and the codeword may see the old or the new word
   * - table set ``s``
     - a codeword whose first beat is accepted at or after the first ``ctrl_clk`` edge at which the write's ``bvalid`` is high
     - the codeword uses the new data
   * - loaded set
     - a window write to the set that is loaded in the lanes
     - ``loaded_valid`` is cleared, and the next codeword of the set is preceded by a broadcast
   * - lane table (64x256, single port)
     - a lookup, and a broadcast write
     - cannot meet, since a broadcast starts only after every lane's last lookup of the old set
   * - register files (64x64 and 32x46, one read and one write port)
     - a read and a write of the same row in one cycle
     - cannot happen, since the backward pass reads a group from at least two cycles after the forward pass's last write of it, and the two passes use different ring slots
   * - ingress and egress buffer macros (single port)
     - a read of stored data, and a write of new data
     - the read is served first, and new data is held off until the macro is empty
   * - one control register
     - a read and a write in the same cycle
     - the write is served first, and the read returns the new value
   * - ``CONTROL.mode`` or ``CONTROL.enable``
     - a register write, and a codeword's first beat at the same time
     - the order is free, and the codeword takes the old or the new value
   * - ``CONTROL.mode`` or ``CONTROL.enable``
     - a register write, and a codeword whose first beat is accepted at or after the first ``ctrl_clk`` edge at which the write's ``bvalid`` is high
     - the codeword takes the new value
   * - ``TABLE_SELECT``
     - a write, and a later window access
     - the window access uses the new set, because the write has completed before the next access is accepted
   * - counters
     - increments, and a read
     - the read returns the value at one ``clk`` cycle between its acceptance and ``rvalid``

Resets in mid-transfer
======================

Each reset must be held for its minimum length, given in the Daisywheel-SDM Specification, section Minimum reset lengths.
No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - port
     - core reset alone
     - control reset alone
     - both
   * - ingress
     - ``tready`` low, the partly received codeword is dropped, and the next beat taken is a first beat
     - the codeword in progress is taken to its end, then ``tready`` stays low at first beats because ``enable`` is 0; a codeword that starts before then takes its set's mode or 0
     - as for a core reset
   * - egress
     - ``tvalid`` and ``tlast`` low, ``tkeep`` all ones, and a codeword being sent ends without ``tlast``
     - the codewords already accepted are sent
     - as for a core reset
   * - AXI4-Lite
     - control registers keep their values, core-domain accesses are not accepted, and one already accepted completes after the core leaves reset
     - every ready low, and a transaction in progress gets no response. A core request that the reset withdraws is dropped unless its macro access has started, and is never acknowledged
     - every ready low
   * - state
     - groups in flight, buffers, ``loaded_valid`` and the rest of ``STATUS`` and counters cleared, table contents kept
     - ``CONTROL`` and ``TABLE_SELECT`` return to 0, counters kept
     - all of these

An access can be made in the first cycle after a reset ends, and it is served once the logic behind it has left reset.
A core reset clears the egress buffer's pointers but not its contents.

The windows below hold whatever the phase of the reset edges, and outside them a port may or may not be in reset.
Edges are rising edges of the clock named, counted from the edge of the reset input, and no transfer takes place at any edge of a window, the first and the last included.

==================================================  ============================================  ============================================
behaviour                                           from                                          to
==================================================  ============================================  ============================================
``s_axis_tready`` and ``m_axis_tvalid`` low         7th ``clk`` edge after ``rst_n`` falls        5th ``clk`` edge after ``rst_n`` rises
no core-domain access accepted                      9th ``clk`` edge after ``rst_n`` falls        5th ``clk`` edge after ``rst_n`` rises
every AXI4-Lite ready low                           5th ``ctrl_clk`` edge after ``ctrl_rst_n``    2nd ``ctrl_clk`` edge after ``ctrl_rst_n``
                                                    falls                                         rises
no first beat taken                                 5th ``ctrl_clk`` edge after ``ctrl_rst_n``    until ``enable`` is written to 1
                                                    falls
==================================================  ============================================  ============================================

With ``enable`` at 1, ``s_axis_tready`` rises at the 6th ``clk`` edge after ``rst_n`` rises, or the 7th when the synchronizer samples late.

Engine partition
================

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 14 60

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     -
   * - ``rst``
     - in
     - 1
     - synchronous, active high, registered at the pin (``rst_q``)
   * - ``stall``
     - in
     - 1
     - registered at the pin (``stall_q``)
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - two chains
   * - ``cell_valid``
     - in
     - ``LANES``
     - one-cycle pulse per group
   * - ``cell_group``
     - in
     - ``48 * LANES``
     - lane ``l`` at ``[48l +: 48]``, index of cell ``c`` at ``[6c +: 6]``
   * - ``cell_mode``
     - in
     - ``LANES``
     - 1 for 4.5 bits, 0 for 3.5 bits
   * - ``table_write``
     - in
     - 1
     -
   * - ``table_row``
     - in
     - 6
     - region
   * - ``table_data``
     - in
     - 192
     - metric of level ``L`` at ``[8L +: 8]``
   * - ``llr_valid``
     - out
     - ``LANES``
     - one-cycle pulse per output cell
   * - ``llr_low``
     - out
     - ``12 * LANES``
     - lane ``l`` at ``[12l +: 12]``, low-bit LLR ``j`` at ``[4j +: 4]``, 0 for ``j >= k``
   * - ``llr_high``
     - out
     - ``12 * LANES``
     - lane ``l`` at ``[12l +: 12]``, ``H[3p + j]`` at ``[4j +: 4]`` on odd cells, 0 on even cells
   * - ``llr_cell``
     - out
     - ``3 * LANES``
     - cell index of the output, 7 down to 0 within a group
   * - ``llr_mode``
     - out
     - ``LANES``
     - the group's mode

Every input is registered by the first flop after its pin, and every output leaves straight from a flop.

Boundary contract
-----------------

``cell_valid`` is captured in every cycle, whether the lane is stalled or not, into a holding register that takes one waiting group per lane, and ``cell_group`` and ``cell_mode`` are captured with it.
The forward pass takes the waiting group when it starts its next group, in a cycle in which the lane is not frozen.
The holding register can take a group in a cycle in which it is empty or in which its group is being taken.
The top must not raise ``cell_valid`` for a lane whose holding register is full, and the lane checks this with an assertion.
Groups to one lane must be at least 8 stall-free cycles apart, counting cycles in which the ``stall`` pin is low.

A stall raised at the pin in cycle ``n`` sets ``stall_q`` in cycle ``n + 1``.
The lane registers hold at the end of every cycle in which ``stall_q`` is 1, and run again from the end of the first cycle in which it is 0.
``llr_valid`` is high for exactly one cycle per output cell.
It is 0 in every cycle in which the ``stall`` pin was high two cycles earlier, and it can still be high in the cycle in which the pin rises and in the next one.
If the pin is first low again in cycle ``m``, outputs can resume in cycle ``m + 2``.
A lane sends its groups one at a time in the order it received them, with cells 7 down to 0.
The output registers load only with a cell, so the other ``llr_`` outputs hold their value between cells and while the lane is frozen, and carry new data only with ``llr_valid``.

The ``table_`` inputs are captured in every cycle and are never stalled.
A row with ``table_write`` high is written to every lane's table.
``table_write`` may rise at the pin from the 9th stall-free cycle after the last group sent to any lane of the engine, which is after every lane's last lookup of the old set.
The first group may follow in the cycle after the last table write.

One cycle of ``rst`` at the pin clears the engine.
While ``rst_q`` is 1 every lane is emptied, its holding register is cleared, ``llr_valid`` is 0 and the output registers are 0.
A group or a table write in the first cycle in which ``rst`` is low at the pin is dropped, and both are taken from the next cycle.
Each lane's group count restarts at 0.
Every stall-driven clock-gate enable is forced on during reset, and ``stall_q`` resets to 0.
The lane tables keep their contents.
