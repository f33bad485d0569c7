Speed grade at 1 GHz
====================

Runs
----

The 1 GHz grade was built with ``make engine-1g gds-demapper-1g eco-engine-1g
eco-demapper-1g`` from the release 1.0.1 RTL, with its own constraints and
stage scripts, from the present floorplans of both levels. Scan flops, clock
gates, OCV and uncertainty were in from the first placement. The worst
setup path of each class was read with ``make class-paths-1g`` at placement
and on the routed layouts, in the router's timer with ideal clocks and
placement parasitics at placement, and with the built trees and the router's
extraction once routed. Sign-off's timing group then ran on both levels, and
its whole runs on ``engine_1g`` and ``demapper_1g`` followed. The recorded
figures are those of ``make signoff SIGNOFF_FLAGS=--record`` (section
Recorded run below).

First placement and routed layout
---------------------------------

Worst setup slack of each class of path at SS in the engine. A scan input
captures nothing in the functional mode, so paths that end at one are left
out.

=================  ==========  ==========  ==================================================================
class              placed      routed      what limits it
=================  ==========  ==========  ==================================================================
lane loops         +41.0 ps    +115.1 ps   backward recursion, ``gamma_q`` through the add and three-way
                                           compare into ``beta_q``
branch metrics     +79.9 ps    +136.9 ps   ``alpha_q`` into the combine gap registers of the backward pass
combiner           +110.0 ps   +131.3 ps   backward combine sums into the combiner's ``pair_q`` and ``spread_q``
lane control       +119.2 ps   +174.8 ps   branch metric ``gamma`` into the forward record register
input ports        +159.8 ps   +129.8 ps   ``cell_valid`` into the group holding register, 600 ps outside
output ports       +195.3 ps   +185.4 ps   last stage of a scan chain to ``scan_out``, 600 ps outside
level lookup       +446.3 ps   +546.7 ps   table macro read into ``row_metrics``, macro arcs derated by 1.65
=================  ==========  ==========  ==================================================================

Worst setup slack of each class of path at SS at the top. The engines are
read as their 1 GHz timing models.

=================  ==========  ==========  ==================================================================
class              placed      routed      what limits it
=================  ==========  ==========  ==================================================================
input ports        +92.5 ps    +109.7 ps   ``m_axis_tready`` into the egress output registers, 445 ps outside
egress             +116.2 ps   +182.5 ps   room flag and beat counters of the egress
ingress            +144.2 ps   +190.2 ps   buffer and malformed-beat counters
dispatch           +187.5 ps   +168.2 ps   set-change counter
clock crossings    +193.1 ps   +127.8 ps   ``ctrl_clk`` request into the table store's ``clk`` registers
engine pins        +215.6 ps   +480.9 ps   reset distribution into an engine's ``rst``, 600 ps in the engine
table broadcast    +217.5 ps   +448.6 ps   table store's set and row registers
output ports       +178.8 ps   +290.3 ps   engine scan chain end, then ``s_axis_tready``
AXI4-Lite          +1,456.8    +1,565.3    ``ctrl_clk`` registers, 2 ns period
=================  ==========  ==========  ==================================================================

Sign-off reads the top's worst path in the same class, from
``m_axis_tready`` to ``u_egress.u_output.m_axis_tdata[120]``, at +61.3 ps,
48 ps below the router's reading on its own extraction. The engine's worst
path at sign-off is in the combiner, from the backward pass's
``combine_sum[24]`` of lane 0 into ``u_combiner.spread_q[1][0]``, at +95.2 ps,
and the worst loop path reads +101.3 ps in the open timer on the final SPEF
(``make loop-paths-1g``, backward recursion of lane 2). Neither is the
combiner's clip stage, which the ECO works in. No class was short at
placement, so the closure steps of placement, sizing and SLVT were not
needed, and no RTL change was made.

The top's figure from the engines' timing models was compared with flat
timing of the top with the four routed engines (``make flat-timing-1g``):

=========================  ==============  ==============
reading                    setup, SS       hold, FF
=========================  ==============  ==============
sign-off, engine models    +61.3 ps        +3.9 ps
flat timing                +65.3 ps        +3.5 ps
flat, across engine pins   +232.3 ps       +26.5 ps
=========================  ==============  ==============

The models are written with single-input timing for this grade, and the
model-based figure is now within 4 ps of flat timing in setup and 0.4 ps in
hold. The 13 ps shortfall that the plan read through the router's default
models does not appear.

Port-register clock of the top
------------------------------

The first routed top passed every timing item but one in sign-off's clocks
check::

    fail port_skew/func/SS/clk: 0.052809 ns (at most 0.05), u_table_store.ack_q$_SDFFE_PP0P_/CLK at 0.5749, mean 0.5221; 1 of 1219 port registers over

The table store's acknowledge register hangs on a leaf at the end of a chain
of thirteen buffer levels, which the tree builder laid to balance the branch.
The flow's port-clock step read it 35.8 ps after the mean on global-route
parasitics and acted only on early registers, and sign-off's extraction read
it 52.8 ps late against a bar of 50 ps, 5% of the period (55.5 ps at
900 MHz).

The 1 GHz port-clock step (``flow/1g/demapper_port_clocks.tcl``) now also
moves a register more than 25 ps after the mean up its branch, to the input
net of the buffer that drives it, one level at a time. One level was enough::

    port register u_table_store.ack_q$_SDFFE_PP0P_/CLK: 1 levels up to clknet_13_1__f_clock_root_net, 595.4 ps against a mean of 575.9 ps

====================================  ==========  ==========
``ack_q`` after the mean, func, SS    before      after
====================================  ==========  ==========
flow, global-route parasitics         35.8 ps     19.5 ps
sign-off                              52.8 ps     35.9 ps
====================================  ==========  ==========

A first attempt took the clock of the nearest leaf near the mean, which was
162 um away, and its wire made the register 68 ps late in the flow. It was
dropped for the move up the branch.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 924d0fb
rebuilt both grades from RTL to GDS, ran the eight whole sign-off runs and
then the own checks. The 1 GHz layouts came out byte for byte as in the runs
above, and the 900 MHz ones as in release 1.0.1::

    SIGNOFF PASS engine_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================  ================  ================  ================  ================
figure                 engine_1g         demapper_1g       engine_1g_eco     demapper_1g_eco
=====================  ================  ================  ================  ================
setup slack, SS        +95.2 ps          +61.3 ps          +95.3 ps          +61.3 ps
hold slack             +7.2 ps           +3.9 ps           +7.0 ps           +3.9 ps
IR drop VDD / VSS      0.89 / 0.88%      0.45 / 0.47%      0.89 / 0.88%      0.45 / 0.47%
power                  68.0 mW           317.7 mW          68.0 mW           317.7 mW
mutants caught         27 of 30          28 of 30          27 of 30          28 of 30
=====================  ================  ================  ================  ================

The ECO on the routed 1 GHz engine added 119 cells, removed 72 and moved
none, with ports, clock tree and macros unchanged (``make eco-targets-1g``).
Sign-off's verdict lines are in runs/excerpts/, and the figures in
runs/signoff.csv.

Not done or not checked
-----------------------

- The class readings come from the router's timer on its own extraction and
  differ from sign-off's by up to 48 ps at the top's ports. They rank the
  classes and do not replace sign-off's figures. Hold is judged by sign-off
  and flat timing only.
- Hold at FF is the thinnest margin of the grade: +3.9 ps at the top and
  +7.2 ps in the engine at sign-off.
- The top's hand-off hold at FF read 4.9 ps worse than sign-off's at
  900 MHz. That difference was not traced for either grade.
