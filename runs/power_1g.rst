Power at 1 GHz (release 1.3, in progress)
=========================================

Release 1.3 recovers the power of the 1 GHz grade and mends the top's setup
at SS, which fell from +61.3 ps (release 1.1) to +17.7 ps (release 1.2).
Trial layouts were built from the release 1.2 placement of each level and
judged by sign-off's own checks, ``signoff run --only power`` (with
``clocks`` or ``slack`` where the tree or the top changed) on each routed
and extracted database, each in a folder of its own. The kept changes were
then built by ``make engine-1g gds-demapper-1g eco-engine-1g eco-demapper-1g``
at commit 0ef8178 and given whole sign-off runs of ``engine_1g`` and
``demapper_1g``. No ``make signoff SIGNOFF_FLAGS=--record`` run on a clean
checkout has been made for this release yet, so none of these figures is a
recorded one.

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

Not done or not met
-------------------

- Engine logic power 11.186 mW against the 10.964 mW target (5%); missed.
- The issue's own figures (53.09 mW less 5%, 50.4 mW) take the memories'
  Liberty power for logic; read that way the target cannot be met by any
  layout change, since 41.55 mW of it is fixed by the memory models.
- No clean-checkout record run, no whole runs of the ECO configurations,
  no hand-off views, scan flush or whole targets check on the new layouts,
  and no release runs for 1.3.
- ``make power-reading`` was run on release 1.2's build only. The engines
  agree with sign-off's logic power (+1.43% at 1 GHz, +1.35% at 900 MHz);
  the tops read 2.59% and 2.35% low, all of it in combinational power
  behind the unused table sets, whose memory outputs the two simulators
  settle to different values when nothing is read. The target therefore
  stops at its agreement step, and its idle, shift and leakage figures are
  not yet in the integration notes. Its check of sign-off's difference
  between two steps has not been run.
