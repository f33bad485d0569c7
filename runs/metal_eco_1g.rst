Spare cells and the metal-only ECO at 1 GHz
===========================================

Runs
----

Release 1.2 gives the 1 GHz base levels spare cells and builds the 1 GHz ECO
revision on them as a change of metal and via layers alone. The base levels
were placed and routed again with ``make engine-1g gds-demapper-1g``, the ECO
with ``make eco-engine-1g eco-demapper-1g``, and sign-off's whole runs followed
on each level. The figures below come from the builds of this release's
commits on the working machine, read with the commands named beside them; the
recorded sign-off figures are those of ``make signoff SIGNOFF_FLAGS=--record``
(section Sign-off below).

Spare mix
---------

The patched combiner of one lane was synthesized onto the spare types alone
(inverter, buffer, two-input NAND, NOR, AND, OR, XOR and XNOR, AOI21, OAI21,
majority and full adder, LVT, drive 1 where the kit has it), and the cone of
its ``llr_high`` registers counted (``make spare-mix-1g``, which writes
flow/1g/spare_mix.tsv). The mapped combiner is proved equal to the patched
RTL (``make spare-cone-proof-1g``).

=========  ====  =======
type       cone  cluster
=========  ====  =======
INVx1      9     14
NOR2x1     9     14
AOI21x1    9     14
AND2x2     3     5
OR2x2      3     5
MAJx2      6     9
FAx1       6     9
BUFx2      0     1
NAND2x1    0     1
XOR2x1     0     1
XNOR2x1    0     1
OAI21x1    0     1
=========  ====  =======

The cone takes 45 cells a lane. No subset of the types did better: without
the full adder it took 54 cells, without majority and full adder 59, and
with simple gates alone 73. Each cluster holds 1.5 times the cone's count of
each type, rounded up, and one of each type the cone does not use, 75 spares
and 11 tie cells a lane, 8.0 um2.

The general reserve of the engine is 19 groups on a 22 um grid, each of two
BUFx2, INVx1, NAND2x1, NOR2x1, AOI21x1 and OAI21x1 with a tie cell, and a
SDFHx1 scan flop in every third group (7 flops, in the two chains by
location). The top has 11 groups of the same seven cells in its ingress (2),
dispatch (2), table store (2) and egress (5) units, 88 cells.

Utilization
-----------

The spares add 40.2 um2 to the engine (417 cells with their ties). The
reserve was sized to what the 54.5% bound leaves:

=============================  ==============  ============
reserve                        spares (um2)    utilization
=============================  ==============  ============
none (release 1.1)             0               54.24%
16 um grid, 25 groups          46.2            54.48%
20 um grid, 17 groups          38.5            54.55%
22 um grid, 19 groups          40.2            54.43%
=============================  ==============  ============

Utilization is cells and macros over the core from the routed DEF, as
``make check-targets-1g`` reads it. The repair steps add 10 to 25 um2 more or
less from one placement to the next, which is why the 20 um grid read higher
than the 16 um one. Area recovery on paths with slack (``repair_timing
-recover_power`` behind the tree, with 20, 40 and 80 ps kept) gained nothing:
the engine's cells grew by 13 to 46 um2, because the repair sized up the
paths below the kept margin more than it sized down the rest. The recovery
was left out, and the reserve sized to fit.

Class paths before and after the spares
---------------------------------------

Worst setup slack of each class at SS, read by ``make class-paths-1g`` on the
routed layouts of release 1.1 (before) and of this release (after). Both
columns were read with the corrected script (section Path-class readings).

===================  ==========  ==========
engine class         before      after
===================  ==========  ==========
lane loops           +64.8 ps    +70.5 ps
branch metrics       +88.2 ps    +91.8 ps
combiner             +89.0 ps    +99.1 ps
input ports          +98.8 ps    +116.2 ps
lane control         +109.8 ps   +116.6 ps
output ports         +134.6 ps   +127.5 ps
level lookup         +307.7 ps   +356.5 ps
===================  ==========  ==========

===================  ==========  ==========
top class            before      after
===================  ==========  ==========
input ports          +41.5 ps    +9.6 ps
clock crossings      +109.5 ps   +104.4 ps
egress               +80.0 ps    +70.6 ps
ingress              +92.2 ps    +65.4 ps
dispatch             +94.0 ps    +135.2 ps
other                +141.7 ps   +93.1 ps
table broadcast      +205.6 ps   +136.6 ps
output ports         +233.7 ps   +263.6 ps
engine pins          +244.2 ps   +268.2 ps
AXI4-Lite            +1465.0 ps  +1451.3 ps
===================  ==========  ==========

No class lost its margin in the engine. At the top the input class fell to
+9.6 ps, on ``m_axis_tready`` into the egress buffer address, after the top
was placed again around its spares; sign-off's timing of the top is the
measure, and it passed at setup (section Sign-off).

Metal-only ECO
--------------

The ECO stage (flow/eco.mk) plans the change on the routed base
(``scripts/spare_eco.py plan``): each of the 45 gates of a lane's mapped cone
takes the free spare of its type in the lane's cluster nearest to the
registers that the gate connects, the spares' pins leave their tie nets for
the cone's nets, and each ``llr_high`` register's D pin leaves the old cone.
The old cone's gates stay where they are. The layout session makes the
connections, the wiring by which old nets still touch the pins that left
them is cut, and the nets that change are routed in a session of their own
with every other net special and held, then spliced into the base.

==========================================  =============
item                                        ECO engine
==========================================  =============
spares used (45 a lane, all in the lanes)   135
cells added, removed, moved, resized        0, 0, 0, 0
new nets                                    153
nets routed again or given a branch         270
reserve buffers used for hold               0
layers changed                              M1 V1 M2 V2 M3 V3 M4
layers held                                 M5 V4, and the base layers
==========================================  =============

The trial route (``make eco-trial-1g``, on M2 to M5) used M5 and V4 on many
of the cone's long nets, because the cone's inputs come from the
``high_wide_q`` registers up to 55 um away. Three top layers were tried:

=========  ===================================================================
top layer  result
=========  ===================================================================
M5         routes, nine layers changed
M4         clean: no rule violation or open in the spliced layout, M5 and V4 held
M3         the tie nets and the nets that gain pins reach M4 and cannot be routed
           again whole; the route left 50 violations, and the spliced layout
           had spacing and minimum-area faults
=========  ===================================================================

Four things had to be mended before the M4 route came out clean. Unused
spares' outputs lay under other nets' M2 wiring, so the full adders' sum pins
had no access point: M2 is now kept clear over the cluster outputs while the
base routes. Cuts left vias whose pads fell under the minimum area: wiring
that a held via lands on is now kept. Cuts could part a net that keeps two
pins: such a net is now routed again whole. And the router's minimum-area
patches are kept with their wires.

Cone timing at 1 GHz, from the ECO stage's own extraction
(build/1g/eco/engine/eco_setup.rpt and eco_hold.rpt):

::

   139.5  341.2 v g_lane[0].u_lane.u_combiner.high_wide_q[2][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    73.9  415.1 v spare_lane0_33/Y (AND2x2_ASAP7_75t_L)
    40.2  455.3 ^ spare_lane0_67/CON (FAx1_ASAP7_75t_L)
    73.5  528.7 v spare_lane0_71/SN (FAx1_ASAP7_75t_L)
    41.9  570.6 v spare_lane0_66/Y (MAJx2_ASAP7_75t_L)
    22.2  592.8 ^ spare_lane0_25/Y (NOR2x1_ASAP7_75t_L)
           521.6   slack (MET)        worst setup through the cone, SS

    34.7   96.8 ^ g_lane[1].u_lane.u_combiner.high_wide_q[1][4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     6.1  102.9 v spare_lane1_25/Y (NOR2x1_ASAP7_75t_L)
            23.3   slack (MET)        worst hold through the cone, FF

The cone keeps over half the period in hand on the spares' drive, and its
shortest path, the sign bit through one NOR2, holds 23 ps clear at FF, so no
reserve buffer was needed for hold.

Path-class readings
-------------------

The routed class readings of release 1.1 read up to 48 ps more slack than
sign-off at the top's ports. The cause was neither RC, via resistance, the
macro derates nor the corner: the router's timer takes extracted parasitics
only when they are read back as SPEF, so scripts/class_paths.tcl had timed
the routed layouts with no wires at all. The script now writes the SPEF and
reads it back, as the view and hand-off steps already did. The ECO stage's
own timing (flow/1g/engine_eco_final.tcl) reads its SPEF back the same way.

Sign-off
--------

The first top routed with spares missed hold at FF in sign-off's timing
group by 0.8 ps, on ``s_axil_wdata[22]`` into
``u_control_registers.wdata_q[22]``: the top repairs hold on global routes,
10 ps clear, and the detailed wiring of the ``ctrl_clk`` tree came later
than its estimate. With hold repaired 20 ps clear (flow/1g/demapper_route.tcl)
it passed at +4.9 ps, and setup at SS fell from +61.3 ps (release 1.1) to
+17.7 ps, on the top's inputs into the egress buffer address, the class that
read +9.6 ps in the router's timer above.

Whole runs from ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
35c241c:

===================  ==========  ========  =========  ==============  ======================
configuration        setup SS    hold FF   IR drop    frozen check    verdict
===================  ==========  ========  =========  ==============  ======================
``engine_1g``        +102.9 ps   +5.5 ps   0.89%      not applicable  SIGNOFF PASS
``demapper_1g``      +17.7 ps    +4.9 ps   0.50%      not applicable  SIGNOFF PASS
``engine_1g_eco``    +103.0 ps   +5.6 ps   0.89%      all zero        SIGNOFF PASS
``demapper_1g_eco``  +17.7 ps    +4.9 ps   0.50%      top unchanged   SIGNOFF PASS
===================  ==========  ========  =========  ==============  ======================

Sign-off's frozen check of ``engine_1g_eco`` against the routed base::

    PASS  ports, pins, pin_order, outline, clock_tree: 0 changes
    PASS  base_layers: 0 changes
    PASS  layer/M5: 0 changes
    PASS  layer/V4: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 270

The project's checks of the grade (``make check-targets-1g``,
``make flat-timing-1g``, ``make eco-targets-1g``) read:

==========================================  ==================================
check                                       result
==========================================  ==================================
engine utilization from the routed DEF      54.43%, spares 40 um2
lane clusters                               75 cells each, every type at 1.5 x the cone
reserve, engine and top                     140 cells in 19 groups, 7 flops; 77 in 11 groups
unused spares tied                          365 in the engine, 77 at the top
flat timing                                 +28.2 ps setup at SS, +5.1 ps hold at FF
port-register skew across the levels        42.1 ps at SS, 22.2 ps at FF (at most 90 ps)
ECO targets, metal-only                     ECO TARGETS PASS
==========================================  ==================================

The engine's two chains hold 2,474 flops each, the 7 spare flops among them,
and every chain of the four final netlists was flushed (``make
scan-flush-1g``).

What failed or went unchecked
-----------------------------

- Area recovery on paths with slack gained no area (section Utilization).
- The M3 top layer for the change did not route clean (section Metal-only ECO).
- The cone's timing above is the router's extraction. Sign-off times the
  whole ECO engine and gives only its worst paths, which lie outside the cone.
- The old cone's last wires stay as stubs on their drivers where they reach
  M5, so the ECO engine has dead-ended wires; sign-off's routing check passes
  them.
- A later fix that takes reserve cells other than buffers and inverters
  needs the ECO targets check widened.
