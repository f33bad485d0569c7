Scan flush of the final netlists
================================

Cause
-----

The scan flush (``make scan-shift-engine scan-shift-demapper``) simulates the
placed netlists. After placement the flow frees ``scan_en``, so that clock
tree, route and finish repair hold on the shift paths, and that repair puts
buffers into the chains. The ECO then rewires the inputs of the ``llr_high``
registers. No delivered netlist, and no netlist of the ECO revision, had been
shifted through.

Fix
---

``make scan-flush`` shifts through the netlists that are written with the
final layouts, and ``make scan-flush-fault`` runs its fault cases. Both are in
``checks.mk``, and a clean checkout builds the final layouts before them.

=========================== ==========================================================
target                      netlists
=========================== ==========================================================
``scan-flush-engine``       ``build/engine/final/engine.v``
``scan-flush-demapper``     ``build/demapper/7_route.v`` and ``build/engine/final/engine.v``
``scan-flush-engine-eco``   ``build/eco/engine/final/engine.v``
``scan-flush-demapper-eco`` ``build/demapper/7_route.v`` and ``build/eco/engine/final/engine.v``
``scan-flush-fault``        copies of ``build/eco/engine/final/engine.v`` with one link
                            cut and with two stages exchanged
=========================== ==========================================================

Each target waits for the databases that are written with its netlists
(``final/engine.odb`` of the engine revision, ``7_route.odb`` of the top).

The chain tables are the ones written by the stitch at placement
(``build/engine/scan_chains.tsv``, ``build/demapper/scan_chains.tsv``). With
``--trace``, ``scripts/scan_shift.py`` follows every link of a table back
from the flop's SI pin, through buffers, inverters and the engine's ports, to
the flop or ``scan_in`` bit that drives it, and fails when that is not the
stage before it in the table. A reordered chain is then named link by link,
and the buffers of every chain are counted. The shift runs even when a link
fails, so both show in the log. The ECO adds no flop, so the base engine's
table holds for the ECO engine.

The final netlists contain some 204,000 fill and tap cells per engine and
72,500 fill, decap and tap cells in the top, none of them connected. With
``--drop-physical`` they are left out of the simulated copies, which took the
top's run from 250 s to about 50 s. The clock tree stages size clock gates
up (``ICGx2`` to ``ICGx5``), and the placed netlists use none of those. Every
clock gate of the kit has the same state table and ``GCLK`` function in its
Liberty, so ``build/checks/clock_gates.v`` gives each of them the model of
``macros/ICGx1_ASAP7_75t_L.sv`` under its own name.

The first run on the final engine stopped before the simulation::

    scan shift: no model for ICGx2_ASAP7_75t_L

Delivered netlists
------------------

The flushed netlists describe the layouts that sign-off checks, and they are
the netlists that are handed off. They were compared once, by a short script outside the repository that reads both
netlists cell by cell and pin by pin.

============== =========================================== ==============================================
level          against the signed-off layout               against the handed-off netlist
============== =========================================== ==============================================
engine         written in one session with                 ``build/handoff/base/engine/engine.v`` has the
               ``final/engine.def``, the same 227,807      same ports, cells and connections, less the
               components by name and cell                 204,256 cells that connect nothing
ECO engine     the same with its ``final/engine.def``,     ``build/handoff/eco/engine/engine.v``, the same,
               227,671 components                          less 204,073
top            ``final/demapper.def`` is a copy of         both revisions' ``demapper.v`` (which are
               ``7_route.def`` (byte for byte, also the    identical), the same, less 72,515
               ECO top's), 112,857 components
============== =========================================== ==============================================

The simulated copies, with the unconnected cells left out, are equal to the
handed-off netlists. The DEF's nets were not compared with the netlists.

Result
------

Every chain of the four final netlists shifts 13 loads through and out
without a mismatch, and every link of the tables leads to the stage before
it. No link has an inverter. The ECO engine's chains carry the same buffers
as the base engine's, and the SI links of its rewired ``llr_high`` registers
lead to their table neighbours as before. From the top's flush::

    scan trace: chain 8, 2692 flops, 2693 links, 857 with buffers, 926 buffers, 0 inverters
    scan trace: buffers in the chains: BUFx10_ASAP7_75t_L 4, BUFx2_ASAP7_75t_L 2234, BUFx3_ASAP7_75t_L 15, BUFx4_ASAP7_75t_L 609, BUFx4f_ASAP7_75t_L 1, BUFx6f_ASAP7_75t_L 29, BUFx8_ASAP7_75t_L 19, HB1xp67_ASAP7_75t_L 3248, HB2xp67_ASAP7_75t_L 272
    SCAN PASS: 13 loads through chain 0 2471 flops, chain 1 2470 flops, ... chain 11 101 flops, 37688 shift cycles
    scan flush: 53 s, trace exit 0, shift exit 0

Buffers in the chains, placed against final:

=============== ====================== ============ ============= ============ ================
netlist         chains (flops)         placed       clock tree    final        longest link
=============== ====================== ============ ============= ============ ================
engine          2 (2,471, 2,470)       4            537           880          3 buffers
ECO engine      2 (2,471, 2,470)                                  880          3 buffers
top             12 (8 through the      174                        6,431        12 buffers
                engines, 2,692, 2,692,
                2,691, 101)
ECO top         12                                                6,431        12 buffers
=============== ====================== ============ ============= ============ ================

The engine's final chains hold 880 ``HB1xp67`` and ``HB2xp67`` cells on 756
of their 4,943 links. Four of them are the placed netlist's port buffers,
now ``HB1xp67`` cells. Of the top's 6,431, 3,520 sit inside the four engines
and 2,911 at the top level, 2,763 of those named as hold buffers by the
repair. The clock tree column is the engine's ``6_cts.v``, traced once with
the same script outside make.

============== ============== ============ ====================
netlist        shift cycles   run time     check
============== ============== ============ ====================
engine         34,594         3 s          pass
top            37,688         53 s         pass
ECO engine     34,594         4 s          pass
ECO top        37,688         50 s         pass
============== ============== ============ ====================

Run times are from ``make scan-flush scan-flush-fault`` in one call, which
took 120 s, with make and the simulator held to four CPUs by their affinity.
The simulator used one to two CPUs on average. The make targets set no
thread count of their own. A run of the top with every fill cell in it
took 250 s.

Fault cases
-----------

``make scan-flush-fault`` cuts the SI of chain 1, position 100, and exchanges
positions 50 and 51 of chain 0 in copies of the final ECO engine
(``tests/cases/scan_fault.py``). The flush fails on both, by the trace and by
the shift::

    SCAN FAIL link: chain 1 position 100 (g_lane[2].u_lane.u_combiner.high_zero_q[2][11]$_DFF_P_) SI is open
    SCAN FAIL edge 2470: scan_out[1] is x, expected 1
    SCAN FAIL link: chain 0 position 50 (g_lane[2].u_lane.u_level_lookup.row_metrics[36]$_DFF_P_) SI comes from g_lane[2].u_lane.u_level_lookup.row_metrics[47]$_DFF_P_, the table has g_lane[2].u_lane.u_level_lookup.row_metrics[34]$_DFF_P_
    SCAN FAIL edge 2471: chain 0 position 50 (g_lane[2].u_lane.u_level_lookup.row_metrics[36]$_DFF_P_) holds 1 after load 0, expected 0

Not run or not checked
----------------------

- ``make signoff`` was not run. The targets ran in a copy of a clean-clone
  build with the layout files held by ``make -o``, and no layout was rebuilt.
- The flush is a functional simulation without delays. It shows that the
  chains are connected and in order, not that the buffered shift paths meet
  hold, which sign-off times in its shift mode.
- The comparison with the signed-off DEFs and the handed-off netlists was run
  once by hand and is not repeated by make.
- The placed flushes, ``scan-shift-engine`` and ``own-sim-faults``, are
  unchanged and still pass, and CI still runs them.
