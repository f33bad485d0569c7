Hand-off timing in both modes
=============================

Runs
----

The hand-off's constraint, plain and read-back sessions of both revisions
and levels (``flow/handoff_sdc.tcl`` and ``flow/handoff_check.tcl``, with
the environment that ``flow/handoff.mk`` gives them) were run again on the
release 1.0 layouts and views of commit f6abf1d, which were not rebuilt.
Sign-off ran its timing group on the same layouts with the changed
constraints, and flat timing ran both shift-mode sessions.

Unclocked registers in shift mode
---------------------------------

Shift mode held ``scan_en`` at 1 on its port. The constant reaches every
clock gate's test enable (``SE``), and the gate's Liberty has two
conditional ``CLK`` to ``GCLK`` arcs, ``(ENA) + (!ENA * SE)`` and
``(!ENA * !SE)``, both falling only, next to the unconditional arc that
carries the rising edge. Once a case value settles one of the conditions,
the open timer disables the unconditional arc, so only the falling edge
reaches ``GCLK``::

    g_lane[0].u_lane.u_lane_gate.u_cell CLK GCLK constant SE=1
    g_lane[0].u_lane.u_lane_gate.u_cell CLK GCLK when: !ENA*!SE constant SE=1

The registers behind the gates were left untimed, while the read-back
compared only two sessions of the router's timer, which does time through
the gates, and passed. A case value on ``ENA`` as well settles the same
condition and does not help.

The shift branch of both constraint files now holds at 1 every load of
``scan_en`` behind its buffer and inverter tree, through the engine
instances where the top is read with their netlists, and leaves the gates'
test enables free. ``scan_en`` gets the driver and the input budget of the
other control inputs in shift mode, so the test enables are timed (the
engine's worst shift setup path at SS now ends at a gate's ``SE``). The
written shift SDC lists the held pins: 4,941 in the engine, whose 9 clock
gates stay free, and 8,180 at the top (its own scan flops and the four
engines' ``scan_en`` pins), whose 124 clock gates stay free. The functional
SDC of every corner is byte for byte the one written before.

The read-back now fails when a register clock pin sees no clock or only one
of its edges, when check_setup lists anything that no path times, and when the open
timer's worst setup or hold slack is more than 1.0 ps from the one that the
router's timer logged with the project's constraints. The top's two reset
inputs and their synchronizer stages are listed by check_setup and timed by
their set_max_delay, which the check accepts.

Slack between the timers
------------------------

The base engine's worst setup slack at SS read 120.1 ps in the router's
timer, 145.7 ps in the open timer and 151.2 ps in sign-off. In all three
the worst path starts at ``u_backward.gamma_q[8]`` of lane 0 and runs down
the same carry chain, ending at ``beta_q[33]`` in the open timer and
sign-off and at ``beta_q[34]`` in the router's timer. Both timers were
compared on the router's path, with ``-format full_clock_expanded``, on the
hand-off SPEF. Clock latencies, the clock port's driver and wire, loads,
derates and the reconvergence credit (19.9 and 20.0 ps) agree, and each
session had the slow corner alone loaded.

The data arrival differs by 32.7 ps. The router's timer times the inputs of
one gate that carry the same signal as switching together, and the carry
chain's majority gates and the ``OAI22`` after it each came out 3 to 11 ps
slower than in the open timer. With that turned off
(``tools/hooks/plain_timing.tcl``, sourced by the constraint sessions) the
writer reads 145.6 ps.

The rest is extraction. The hand-off SPEF is the router's, and its nets on
the path carry 1 to 2% more capacitance than sign-off's own extraction
(10.43 against 10.25 fF at ``_25901_/Y``). The open timer with sign-off's
SPEF, the hand-off netlist and the plain SDC reads 151.19 ps and 17.38 ps,
exactly sign-off's figures. None of the router's extraction versions
reached it (145.7 ps with two of them, 147.2 ps with the other three).

=========================================  ==============  ==============  ==========
session (base engine, func, SS)            parasitics      setup (ps)      hold (ps)
=========================================  ==============  ==============  ==========
router's timer, inputs switching together  hand-off SPEF   120.076         16.076
router's timer, inputs one at a time       hand-off SPEF   145.643         16.076
open timer, plain SDC (read-back)          hand-off SPEF   145.736         16.091
open timer, plain SDC                      sign-off's      151.189         17.383
sign-off                                   its own         151.189         17.383
=========================================  ==============  ==============  ==========

Before and after
----------------

Worst slacks in ps, setup and hold at each corner, of the writer's session
(router's timer, project's constraints) and of the read-back (open timer,
plain SDC). Untimed counts the endpoints and ports that check_setup lists
and no path times, and unclocked the register clock pins that miss a clock
edge. The "before" read-back columns are the new read-back run on the
release 1.0 SDC files. The functional SDC did not change, so its counts
were 0 before as well.

=========  ========  =====  ========  ===================  ===================  ===================  ===================  ============  ============
level      revision  mode   corner    writer before        writer after         read-back before     read-back after      untimed       unclocked
=========  ========  =====  ========  ===================  ===================  ===================  ===================  ============  ============
engine     base      func   slow      120.076 / 16.076     145.643 / 16.076     145.736 / 16.091     145.736 / 16.091     0             0
engine     base      func   typical   230.024 / 11.809     230.264 / 11.809     230.276 / 11.804     230.276 / 11.804     0             0
engine     base      func   fast      267.116 / 8.041      267.268 / 8.041      267.345 / 8.050      267.345 / 8.050      0             0
engine     base      shift  slow      9034.394 / 16.076    8886.393 / 16.076    9235.453 / 28.963    8886.336 / 16.091    8,268 to 0    3,999 to 0
engine     base      shift  typical   9119.024 / 11.809    8997.216 / 11.809    9453.620 / 15.118    8997.232 / 11.804    8,268 to 0    3,999 to 0
engine     base      shift  fast      9156.117 / 8.041     9057.925 / 8.041     9574.937 / 8.091     9058.002 / 8.050     8,268 to 0    3,999 to 0
engine     ECO       func   slow      120.076 / 16.115     145.643 / 16.115     145.736 / 16.130     145.736 / 16.130     0             0
engine     ECO       func   typical   230.354 / 11.920     230.593 / 11.920     230.492 / 11.916     230.492 / 11.916     0             0
engine     ECO       func   fast      267.968 / 7.840      268.120 / 7.840      268.146 / 7.850      268.146 / 7.850      0             0
engine     ECO       shift  slow      9034.394 / 16.115    8887.403 / 16.115    9045.964 / 19.578    8887.335 / 16.130    8,067 to 0    3,999 to 0
engine     ECO       shift  typical   9119.354 / 11.920    8996.394 / 11.920    9450.735 / 15.118    8996.293 / 11.916    8,268 to 0    3,999 to 0
engine     ECO       shift  fast      9156.969 / 7.840     9057.902 / 7.840     9157.146 / 8.091     9057.924 / 7.850     8,067 to 0    3,999 to 0
demapper   both      func   slow      96.163 / 8.434       96.163 / 8.434       96.315 / 8.411       96.315 / 8.411       0             0
demapper   both      func   typical   241.113 / 5.517      241.170 / 5.517      241.126 / 5.481      241.126 / 5.481      0             0
demapper   both      func   fast      317.935 / 1.119      318.144 / 1.119      318.223 / 1.109      318.223 / 1.109      0             0
demapper   both      shift  slow      1055.542 / 8.434     1055.542 / 8.434     1055.578 / 13.151    1055.578 / 8.411     5,539 to 0    3,229 to 0
demapper   both      shift  typical   1072.227 / 5.517     1072.227 / 5.517     1072.211 / 15.435    1072.211 / 5.481     5,649 to 0    3,229 to 0
demapper   both      shift  fast      1081.609 / 1.119     1081.609 / 1.119     1081.607 / 9.071     1081.607 / 1.109     5,539 to 0    3,229 to 0
=========  ========  =====  ========  ===================  ===================  ===================  ===================  ============  ============

The two top revisions give the same figures to the last digit. Before the
change the open timer's shift-mode hold slacks were up to 12.9 ps too good
(engine at SS) and 4.7 to 10.0 ps too good at the top, because the
registers behind the gates were untimed. Every one of the 24 read-back
sessions now passes, and every open-timer slack lies within 0.16 ps of the
writer's. The tolerance of 1.0 ps is six times the largest difference seen,
and far below the 25 ps that the router's default timing of gate inputs
made.

Flat timing in shift mode (``scripts/flat_timing.tcl`` with the top and
engine netlists and SPEF) passed: setup at SS 1,056.4 ps as before, hold at
FF 5.4 ps against 8.1 ps before, now equal to the functional mode's, and
25.3 ps across an engine boundary against 28.7 ps.

Sign-off
--------

``signoff run signoff/engine.toml --only timing -j 4`` on the final engine
layout with the changed constraints of commit c191414::

    PASS  slack        36 of 36 items passed, 97 s
    PASS  constrained  19 of 19 items passed, 196 s
    PASS  clocks       10 of 10 items passed, 196 s
    PASS  exceptions   3 of 3 items passed, 196 s
    PASS  sdc          20 of 20 items passed, 197 s
    figures: period_ns=1.111 setup_slack_ns=0.15119 hold_slack_ns=0.007631 timed_endpoints=21901 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL engine (not signed off): 8 passed; not run: lock, design, bench, ...

Parasitics, electrical and corners passed as well. The worst shift setup
path is ``scan_en`` to ``g_lane[1].u_lane.u_lane_gate.u_cell/SE``, at
8.888 ns. Sign-off raised nothing about the new form of the case analysis.

``signoff run signoff/demapper.toml --only timing -j 4`` on the final top
layout, with the engines by their Liberty views, after the engine's run::

    PASS  slack        36 of 36 items passed, 143 s
    PASS  clocks       16 of 16 items passed, 274 s
    PASS  constrained  19 of 19 items passed, 274 s
            note: timed by set_max_delay alone, with no port budget: ctrl_rst_n, rst_n
    PASS  exceptions   3 of 3 items passed, 274 s
    PASS  sdc          21 of 21 items passed, 275 s
    figures: period_ns=1.111 setup_slack_ns=0.097713 hold_slack_ns=0.005997 timed_endpoints=38176 exceptions=4 excepted_endpoints=8 max_delays_ns=1.111
    SIGNOFF PARTIAL demapper (not signed off): 8 passed; not run: lock, design, bench, ...

Parasitics, electrical and corners passed as well. Shift-mode slacks at SS
are 1,056.2 ps of setup and 12.7 ps of hold, the same hold as in the
functional mode. The levels check, which reads the engine's verdict, was
not among those run.

Faults
------

``handoff-check-fault`` now also runs two faults on the base engine's
views (``tests/cases/handoff_port_case.sed`` and
``tests/cases/handoff_slack_apart.sed``), and each failed for its reason::

    FAIL 3999 of 4950 register clock pins see no clock or only one of its edges, first g_lane[0].u_lane.busy_q$_SDFFE_PP0P_/CLK
    FAIL endpoint llr_cell[0] is not timed (unconstrained endpoints)
    FAIL 8263 more ports and endpoints are not timed
    FAIL worst slack max is 9235.453 ps in the open timer and 8886.393 ps in the writer's session, more than 1.0 ps apart
    FAIL worst slack max is 145.736 ps in the open timer and 120.076 ps in the writer's session, more than 1.0 ps apart

The first case is the shift SDC in its old form, ``scan_en`` held at its
port in place of the pin list, and the make rule greps the unclocked and
the untimed lines. The second is the writer's log with the setup slack that
the router's timer gave before the change, and the rule greps the
difference. The earlier faults of the same target (a procedure call in the
SDC, a renamed abstract pin) still fail, now also on 4,950 register clock
pins without a clock.

Not run
-------

Neither layout was rebuilt, and ``make handoff handoff-check`` did not run
as a whole, because the engine's constraints are among its flow's inputs
and a plain ``make`` would rebuild it from synthesis. The constraint, plain
and read-back sessions were started one by one with the make rules'
environment, and ``handoff-check-fault`` ran through make with ``-o`` on
the layouts, the engine's constraints and its views. The timing views,
SPEF, abstracts and netlists were not written again, so the timing models
still come from the router's default timing of gate inputs, as do the views
that the top's sign-off reads. The abstract sessions, the ECO pin
comparison, the functional flat sessions and the whole sign-off runs were
not repeated.
