Top-level sign-off
==================

The second top pass (705.13 x 140.00 um, engines from the signed-off engine
run, flow scripts of commit 9190f94 with the synthesis script of 6a348aa)
was run whole by the sign-off command with ``--record``. 28 checks pass in
both modes at the slow and fast corners, including slack, clocks,
electrical, routing, DRC, LVS, gate-level simulation, equivalence, mutants,
coverage and levels. The one failure is static IR drop. The verdict lines are
in ``excerpts/demapper_signoff.txt`` and the figures in ``signoff.csv``.

=====================================  ==================
figure                                 value
=====================================  ==================
setup slack, SS                        +97 ps
hold slack, FF                         +5.4 ps
clock latency / skew                   485 ps / 47 ps
port-register skew                     24.5 ps
clock-pin slew, TT                     53.3 ps
cells, all levels                      105,556
throughput (bench)                     4.503 LLRs per lane-cycle
power on the workload                  287 mW
static IR drop                         3.57% VDD, 4.10% VSS (limit 1.5%)
=====================================  ==================

The drop peaks at ``u_engine_2``, where the engines draw their current
through the top's M6 and M7 straps of 0.288 um at a 10.8 um pitch from the
supply pins on M7. The straps are too thin for four engines' current, so the
next top pass widens them over the engines. The item stands in the pending
list with its figures.

A recheck on this database before the whole run also passed the items that
failed on the pass before it: two SRAM clock pins on gated leaves (gate-level
simulation, equivalence), eight trunk buffers without supply connections,
four clock pins over the slew limit, and the configuration entries for the
reset synchronizers, the fixed-phase clocks and the constant and unread
port bits.

Slack and power on paths through the SRAMs rest on their typical-only views
and are estimates. Flat timing and the targets check were not repeated on
this pass.
