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
=====================  ========  ===========  =========  ==========  ========  ========  ===========  ============================

The lane count was chosen from the first synthesis (lane_count.rst).
