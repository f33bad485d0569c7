Runs
====

Each row is a flow run that decided something. Figures are at the slow
corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5%
OCV and the macros' typical view derated, so every slack that depends on a
macro path is an estimate. A blank cell was not measured at that stage. Area is the standard-cell area without the macros.

=====================  ========  ===========  =========  ==========  ========  ========  ===========  ============================
run                    stage     WNS (ps)     TNS (ps)   hold (ps)   overflow  DRC       area (um2)   record
=====================  ========  ===========  =========  ==========  ========  ========  ===========  ============================
engine, first          placed    +90.0        0          -7.7        24        -         3,396        engine_groute.rst
engine, table fences   global    +113         0                      0         -                      engine_groute.rst
engine, routed         signoff   +151         0          +7.4        0         0         3,577        engine_signoff.rst
top, first pass        placed    -95.6        -1,974     -14.4       0         -                      top_first_pass.rst
top, first pass        routed    +50          0          +9.6        0         0                      top_first_pass.rst
top, second pass       signoff   +97          0          +5.4        0         0         6,309        demapper_signoff.rst
engine, 502 rows       signoff   +151.2       0          +7.6        0         0         3,526        engine_closure.rst
top, third pass        signoff   +97.7        0          +6.0        0         0         6,074        demapper_third_pass.rst
engine, ECO            signoff   +151.2       0          +7.4        0         0         3,532        engine_eco.rst
top, ECO revision      signoff   +97.7        0          +6.0        0         0         6,074        engine_eco.rst
engine 1 GHz, first    placed    +41.0                                                                speed_grade_1g.rst
top 1 GHz, first       signoff   +61.4        0          +3.9        0                                speed_grade_1g.rst
engine 1 GHz           signoff   +95.2        0          +7.2        0         0         3,523        speed_grade_1g.rst
top 1 GHz              signoff   +61.3        0          +3.9        0         0         6,182        speed_grade_1g.rst
engine 1 GHz, ECO      signoff   +95.3        0          +7.0        0         0         3,529        speed_grade_1g.rst
top 1 GHz, ECO         signoff   +61.3        0          +3.9        0         0         6,182        speed_grade_1g.rst
engine 1 GHz, spares   signoff   +102.9       0          +5.5        0         0         3,556        metal_eco_1g.rst
top 1 GHz, spares 1    timing                 0          -0.8        0                                metal_eco_1g.rst
top 1 GHz, spares      signoff   +17.7        0          +4.9        0         0         6,690        metal_eco_1g.rst
engine 1 GHz, metal    signoff   +103.0       0          +5.6        0         0         3,556        metal_eco_1g.rst
top 1 GHz, metal ECO   signoff   +17.7        0          +4.9        0         0         6,690        metal_eco_1g.rst
top 1 GHz, mend 1      timing    +49.8        0          +5.5                                         power_1g.rst
top 1 GHz, mend 2      timing    +75.5        0          +7.6                                         power_1g.rst
engine 1 GHz, power    signoff   +82.8        0          +8.0        0         0         3,532        power_1g.rst
top 1 GHz, power       signoff   +83.6        0          +8.1        0         0         6,290        power_1g.rst
engine 1 GHz, ECO 1.3  signoff   +82.6        0          +7.9        0         1         3,532        power_1g.rst
engine 1 GHz, patched  signoff   +82.6        0          +7.9        0         0         3,532        power_1g.rst
top 1 GHz, ECO 1.3     signoff   +83.6        0          +8.1        0         0         6,290        power_1g.rst
top 1 GHz, slot gates  timing    +80.4        0          +5.3                                         idle_1g.rst
top 1 GHz, cell gates  timing    +72.1        0          +9.1                                         idle_1g.rst
engine 1 GHz, idle     signoff   +102.2       0          +6.8        0         0         3,539        idle_1g.rst
top 1 GHz, idle        signoff   +61.6        0          +7.8        0         0         6,683        idle_1g.rst
engine 1 GHz, ECO 1.4  signoff   +102.2       0          +7.1        0         0         3,539        idle_1g.rst
top 1 GHz, ECO 1.4     signoff   +61.6        0          +7.8        0         0         6,683        idle_1g.rst
top 8ch, first band    placed    +45.2        0          +11.3       6                               derivative_8ch.rst
top 8ch, lower band    placed    +86.1        0          +11.4       0                               derivative_8ch.rst
top 8ch                signoff   +92.8        0          +4.1        0         0         4,784        derivative_8ch.rst
top 8ch, ECO           signoff   +92.8        0          +4.1        0         0         4,784        derivative_8ch.rst
=====================  ========  ===========  =========  ==========  ========  ========  ===========  ============================

The lane count was chosen from the first synthesis (lane_count.rst). The
engine and top rows of the third pass and of the ECO come from ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit f6abf1d, and
overflow is that of the route after the clock tree, with a quarter of every
layer kept for detailed routing (the floorplan's own global route of the
engine ends one track over at the lane 1 table, see engine_margin.rst).
The 1 GHz rows come from ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of commit 924d0fb, which gave the same figures for the 900 MHz
rows, but for the first two 1 GHz rows: the engine's first placement is the
router's worst class slack with ideal clocks, and the first routed top is
sign-off's timing group before the late port register was moved (its clocks
check failed at 52.8 ps against 50 ps). The rows of the spares and the
metal-only ECO come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 35c241c, but for the first top row with spares, which is
sign-off's timing group on the top routed with hold repaired 10 ps clear.
The power rows come from the build of commit 0ef8178; the release 1.3
record (a clean clone of 0dcc97f) gave the same figures. The ECO 1.3
row of the engine is the record's run of the 1 GHz ECO engine, whose routing check failed
on one shape under the minimum area (counted under DRC); the patched row is the
same engine with that shape lengthened (083000f), run again with
``--record`` in the record build, as was the ECO top.
Release 1.0 and its runs: release.rst. Other records: repeatability.rst (repeatable runs), loop_timing.rst (loop
slack before and after the restructure), llr_tag_removal.rst,
mutant_survivors.rst, scan_flush.rst (scan flush of the final netlists) and
handoff_timing.rst (shift-mode constraints that the open timer times, and the
hand-off's slack against sign-off's) and utilization_bound.rst (the engine's
utilization checks at the 54.5% bound, placed and routed, with their fault
cases).

The idle rows of the 1 GHz grade (release 1.4) come from ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit 956d104, the release 1.4
build; an earlier record build (a clone of 85ca858 with its 1 GHz levels
rebuilt at commit 7411271) gave the same layouts and figures, and the 900
MHz rows again. The two trial tops are
sign-off's timing and clocks checks (``signoff run --only``) in the
development build: one gate over each egress slot (clocks failed on a
memory leaf at 74.9 ps against 60 ps at TT), and a gate for each cell
before the port buffer and memory leaf fixes (electrical failed on
``m_axis_tready``).

The rows of the eight-channel derivative (release 1.5) come from its
development build (runs/derivative_8ch.rst): the two placed rows are the
router's estimate at placement, with global routing after it, for the
memories at the released top's height and 16.2 um lower; the sign-off rows
are the whole runs of both configurations.
