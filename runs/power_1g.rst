Power at 1 GHz (release 1.3)
============================

Release 1.3 recovers the power of the 1 GHz grade and mends the top's setup
at SS, which fell from +61.3 ps (release 1.1) to +17.7 ps (release 1.2).
Trial layouts were built from the release 1.2 placement of each level and
judged by sign-off's own checks, ``signoff run --only power`` (with
``clocks`` or ``slack`` where the tree or the top changed) on each routed
and extracted database, each in a folder of its own. The kept changes were
then built by ``make engine-1g gds-demapper-1g eco-engine-1g eco-demapper-1g``
at commit 0ef8178 and given whole sign-off runs of ``engine_1g`` and
``demapper_1g``. The release 1.3 record (``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit 0dcc97f, runs/release.rst)
rebuilt the same layouts and gave the same figures.

What sign-off's power figure holds
----------------------------------

Sign-off's ``power_mw`` is the sum of the instance power of the final
netlist at TT, the memories' Liberty power included, plus the limits' fixed
figure for every memory (15.0 mW in an engine). Its ``macro_power_mw`` holds
both memory parts, 41.55 mW of Liberty power and the 15.0 mW, so the logic
power, ``power_mw`` less ``macro_power_mw``, is 11.54 mW in the release 1.2
engine and 12.13 mW in the top, not 53.1 mW and about 29 mW. The memory
models' Liberty power does not follow their accesses (5.38 mW for every
64x64 or 32x46 register file), so the memories are counted twice. A 5% cut
of the engine's logic is therefore 0.58 mW an engine, 2.3 mW at the top.
``make power-breakdown-1g`` splits each whole run by unit and checks that
the units, the kinds and the groups add up to sign-off's figures.

Most of the engine's logic power cannot move with the layout. Of 11.54 mW,
6.29 mW is the internal power of the 4,764 SDFHx1 registers, almost all of
it at their clock pins, and 1.48 mW is the charge of the registers' and
memories' clock pins. The rest is the clock tree's own buffers (0.96 mW
internal), the clock wires (about 0.55 mW) and the logic.

Levers on the engine
--------------------

Each row is a trial engine from the release 1.2 placement, read by
sign-off's power check. Logic is ``power_mw`` less ``macro_power_mw``.

=================================================  ===========  =========  ==========  ============
trial                                              logic (mW)   clock      registers   kept
=================================================  ===========  =========  ==========  ============
release 1.2 flow (rebuilt, byte for byte)          11.541       3.036      7.009
tree of BUFx4 and BUFx6f only                      11.597       3.094      7.004       no
leaves BUFx4, root BUFx8                           11.592       3.063      7.027       no
leaves of up to 48 registers                       11.387       2.857      7.029       no
leaves of up to 64, 45 ps edge                     11.327       2.774      7.049       no
leaves of up to 64, 52 ps edge                     11.203       2.660      7.051       no
leaves of up to 64, 60 ps edge                     11.186       2.613      7.081       yes
leaves of up to 64, 70 ps edge                     11.250       2.582      7.169       no
hold kept to its margin (route stage)              11.540       3.037      7.008       no
router's recovery on global routes, 60 ps kept     11.547       3.035      7.009       no
own downsizing on global routes (927 cells)        11.541       3.036      7.001       no
=================================================  ===========  =========  ==========  ============

The tree builder sizes each leaf by its load. With clusters of up to 64
registers and an aim of 60 ps at the registers, most leaves became BUFx6f
where BUFx12f stood (189 of 228 tree buffers in the 45 ps trial, 130 of 207
BUFx12f before), and the clock network's power fell by 0.42 mW. The
registers' internal power rises with the slower edges, by 0.07 mW at 60 ps
and 0.16 mW at 70 ps, so 60 ps was kept. Sign-off's clock slew reads
40.6 ps (limit 60 ps), and the port registers stay within 10.5 ps of their
mean.

Hold buffers and sizing gained nothing that sign-off can see. The engine's
2,889 hold buffers draw 0.07 mW in all, because they sit on paths that
toggle little; keeping hold to its margin alone took out 950 of them and
0.001 mW. The router's recovery on global routes sized 492 cells down and
166 to another threshold voltage (which is not a lever of this release) and
read 0.006 mW more. Its recovery on the routed engine gave no area and was
taken back by the router. An own script that sized 927 cells one step down
where every pin kept 100 ps of setup, 138 SDFHx2 registers among them, read
the same logic power; the registers that had been sized up are those on
the lanes' busiest paths. Keeping hold to its margin in the clock-tree
stage as well left two shorts after detailed routing, so that trial was not
read.

Result: the engine's logic power is 11.186 mW, 3.1% below release 1.2. The
target of 5% (10.964 mW) is missed by 0.22 mW after three kinds of lever.

=================  ===========  ============  ===========
unit (engine)      before (mW)  after (mW)    difference
=================  ===========  ============  ===========
lane loops         2.469        2.484         +0.015
branch metrics     1.212        1.225         +0.013
combiner           2.431        2.448         +0.016
level lookup       1.643        1.663         +0.020
lane control       0.487        0.491         +0.004
engine control     0.254        0.254         0.000
clock network      3.036        2.613         -0.423
SRAM macros        56.547       56.548        0.000
spares             0.009        0.009         0.000
total              68.088       67.734        -0.354
=================  ===========  ============  ===========

The units hold the registers and the logic that feeds them, so the units'
small rises are the registers' slower clock edges.

The top's setup at SS
---------------------

The worst path of the release 1.2 top ran from ``m_axis_tready`` into the
egress buffer address (``u_egress.u_output.mem_address``). In the router's
reading it carried six hold buffers (129 ps) where release 1.1's carried two
(52 ps). Tops that differ from release 1.2 in one factor were routed from
its clock-tree database or its placement, and read with ``make
class-paths-1g``'s script (the router's extraction, read back as SPEF):

=============================================================  =============  =============
top                                                            input ports    sign-off SS
=============================================================  =============  =============
release 1.1 (its own build)                                    +41.5 ps       +61.3 ps
release 1.2                                                    +20.7 ps       +17.7 ps
hold 10 ps clear everywhere                                    +24.1 ps
hold 10 ps clear, 20 ps into ctrl_clk registers                +24.7 ps
no spare groups in the egress                                  +34.8 ps
egress spares clear of the cone, ctrl_clk hold margin          +44.6 ps       +49.8 ps
the same, setup repaired to 50 ps on global routes             +68.1 ps       +75.5 ps
the same, top clusters of 48 registers                         +44.4 ps
=============================================================  =============  =============

The egress spare group ``spare_egress1`` stood at (353, 16) um, inside the
cone of ``m_axis_tready`` under the output buffer memory, and spread it.
Removing the egress spares gained 14 ps, and the wider hold margin 4 ps, so
the spares were the larger cause. The mend places each spare group at the
nearest cell of its share of the unit that is 15 um clear of every cell the
port reaches (the group moved to (324, 16) um), repairs hold 10 ps clear
with 20 ps only into ctrl_clk registers (as extra hold uncertainty of
ctrl_clk during the repair), and lets setup repair on global routes aim at
the 50 ps bar, which it had left at 0 ps. Sign-off's timing of that top
gave +75.5 ps at SS and +7.6 ps of hold at FF, and its power check read
318.011 mW, logic 12.041 mW against 12.134 mW, with the release 1.2 engine.

The search for a clear site stops the place stage, naming the group, when
no candidate of a group's share lies 15 um clear of the cone, where it
placed the group at its last candidate before; so a later floorplan cannot
bring the loss back unseen. ``make spare-clearance-fault-1g`` runs the place
stage with a clearance of 100,000 um, which no site can meet, and sees it
stop on the first group (``spares: ERROR: no candidate site of group
ingress0 in u_ingress lies 100000 um clear of the m_axis_tready cone``). At
15 um every group finds a clear site, and the placement came out byte for
byte as before the change (a place stage run beside the commit 0ef8178
build).

Whole runs of the kept changes
------------------------------

``engine_1g`` (whole run, commit 0ef8178 build): every check passes but
``record``, which compares the figures with the release 1.2 record::

    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 0.082763, recorded as 0.10286 (within 0.02)
    figures: ... power_mw=67.734 period_ns=1 setup_slack_ns=0.082763 hold_slack_ns=0.007955

``demapper_1g`` (whole run, same build): every check passes but ``record``
and ``levels``, which fails because the engine's run fails on its record::

    FAIL  levels       0 of 1 items passed, 0 s
            fail engine: build/signoff/engine_1g/report.json says FAIL
    FAIL  record       19 of 22 items passed, 0 s
            fail cell_area_um2: 6290.5, recorded as 6690.3 (within 134)
            fail setup_slack_ns: 0.083639, recorded as 0.0177 (within 0.02)
    figures: ... power_mw=316.66 period_ns=1 setup_slack_ns=0.083639 hold_slack_ns=0.008119

The top reads +83.6 ps of setup at SS and +8.1 ps of hold at FF, and
316.659 mW, of which 12.107 mW is its own logic (12.134 mW before). It fell
by 1.446 mW, against four times the engine's 0.354 mW. The power part of
``make check-targets-1g``, run on these two reports, gives::

    pass  setup at SS, engine                          +82.8 ps, at least +50 ps
    pass  setup at SS, demapper                        +83.6 ps, at least +50 ps
    FAIL  logic power, engine                          11.186 mW, at most 10.964 mW (5% below 11.541)
    pass  logic power, demapper                        12.107 mW, at most 12.134 mW
    pass  power saving, demapper against four engines  1.446 mW against 4 x 0.354 mW

``make flat-timing-1g`` on the same build passed in both modes: setup
+76.3 ps at SS and hold +8.3 ps at FF in func mode, hold +8.3 ps in shift.

The ECO engine rebuilt on the new base passes ``make eco-targets-1g``
(135 spares used, no cell added, removed, moved or resized).

Its first whole run, in the release 1.3 record, failed sign-off's routing
check on one shape::

    FAIL  routing      4 of 5 items passed, 228 s
            fail rules/Min_Area/M3: 1 in .../engine_1g_eco/routing/violations.txt: spare_lane1_tie1_net at 102.321 74.748 um

The ECO's cut takes the branch of a spare's tie net off where the spare
joins the cone. On the new base it left a via stack of V2 and V3 on
``spare_lane1_tie1_net`` with 3 nm of M3 between the vias, 18 x 34 nm of
metal against the 666 nm2 minimum; the router, which holds every net but
the rerouted ones, reported it and left it. The ECO's final stage now
lengthens such a shape along its layer's direction on its own track until
it meets the minimum area (here by 2 nm at each end, 18 x 38 nm) and
checks the wiring again (commit 083000f). Sign-off's routing check of the
patched layout passed in a run of its own, and the 1 GHz ECO levels,
rebuilt in the record build, then passed their whole runs with
``--record``: ``engine_1g_eco`` 29 passed, ``demapper_1g_eco`` 30 passed,
with the figures of the first runs.

The own power reading at the tops
---------------------------------

``make power-reading`` read both tops 2.59% (1 GHz) and 2.35% (900 MHz)
below sign-off's logic power on release 1.2's build, against a bar of 2%,
and that difference had been put down to the unused table sets' memory
outputs. ``make power-locate`` now sets the reading's power of every
instance beside sign-off's ``power/instances.tsv`` of the same build, and
splits the difference by the fan-out cones of the top's six memories (each
memory's read-data registers and the logic behind them, from
scripts/power_cone.tcl). On the 1 GHz top of the commit 0ef8178 build, with
the reading as it stood::

    own 11.8064 mW, sign-off 12.1071 mW, difference -0.3007 mW (-2.48%)
    cone of table set 3 (unused, 0.0003 accesses a cycle)   342 cells  -0.0118 mW   3.9%
    cone of table set 2 (unused, 0.0003 accesses a cycle)   284 cells  -0.0116 mW   3.9%
    cone of table set 0 (0.0774 accesses a cycle)           270 cells  -0.0113 mW   3.7%
    cone of the egress buffer                               924 cells  -0.0108 mW   3.6%
    cone of the ingress buffer                             1257 cells  -0.0100 mW   3.3%
    cone of table set 1 (0.0430 accesses a cycle)           209 cells  -0.0085 mW   2.8%

The unused sets' cones hold 7.8% of the difference, no more than the used
sets' cones, so the memory outputs were not the cause. The largest share,
0.263 mW or 87% of it, lay in 1,031 cells that read no power at all in the
reading and up to 0.9 uW each in sign-off: 668 repair buffers
(``rebuffer*``), 164 slew buffers, 144 channel-mouth buffers, 5 ``remap*``
gates and 50 other gates. Their pins carried no activity in the timer
although the simulation's SAIF gives their toggles, and activity set on
them by hand did not hold either. They lie behind the clock-launched
outputs of the engine's timing model and of the memories' models (for
example ``u_engine_1/llr_cell[2]``, ``remap8297``, ``_35983_``): once the
outputs' arcs were made combinational in a copy of the model, the activity
of the SAIF held. With the clocks still defined, those arcs carried the
clock into the logic (24.18 mW), so the reading now leaves the clocks to
their simulated activity, like every other net. The stimulus is unchanged.

Readings of the workload against sign-off's whole runs, after the change:

===============================  ===============  ===============  ========
level, build                     own (mW)         sign-off (mW)    agree
===============================  ===============  ===============  ========
``engine_1g``, release 1.2       11.686           11.541           +1.26%
``demapper_1g``, release 1.2     12.138           12.134           +0.03%
``engine``, release 1.2          10.515           10.391           +1.19%
``demapper``, release 1.2        10.899           10.939           -0.37%
``engine_1g``, commit 0ef8178    11.337           11.186           +1.35%
``demapper_1g``, commit 0ef8178  12.114           12.107           +0.06%
===============================  ===============  ===============  ========

After the change the top's difference is +0.0069 mW, spread over the units
(largest, the egress, -0.023 mW).

Agreement in sign
-----------------

``make power-sign`` (with ``READING_BEFORE_BUILD`` naming release 1.2's
record build) compares the reading's step between two builds with
sign-off's, at each 1 GHz level. From release 1.2 to the commit 0ef8178
build::

    POWER SIGN engine 1g: own 11.686 -> 11.337 mW (-0.349), sign-off 11.541 -> 11.186 mW (-0.355)
    POWER SIGN demapper 1g: own 12.138 -> 12.114 mW (-0.024), sign-off 12.134 -> 12.107 mW (-0.027)

Both move the same way, by steps within 0.006 mW of each other. Its fault
case (``make power-sign-fault``, the two engine readings exchanged) fails
as it must.

Not done or not met
-------------------

- Engine logic power 11.186 mW against the 10.964 mW target (5%); missed
  and listed in signoff/pending. 3,990 of the engine's 4,948 registers
  (80.6%) sit behind clock gates, but sign-off's workload holds the three
  lane gates (3,906 registers) enabled all the time and the three output
  gates (84 registers) 14.0% of it, 0.982 weighted by registers (``make
  clock-gating-1g`` on the record build), so gating saves almost nothing on
  that workload, beside the 6.29 mW of register internal power.
- The plan's first figures (53.09 mW less 5%, 50.4 mW) took the memories'
  Liberty power for logic; read that way the target cannot be met by any
  layout change, since 41.55 mW of it is fixed by the memory models
  (design review DR38).
- The own reading's 1 GHz figures are of the commit 0ef8178 build and of
  the release 1.3 record build (the same layouts, the same figures); its
  900 MHz figures are of the frozen layouts.
