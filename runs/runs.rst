Runs
====

Each row is a flow run that decided something. Figures are at the slow
corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5%
OCV and the macros' typical view derated, so every slack that depends on a
macro path is an estimate. A blank cell was not measured at that stage.

=====================  ========  ===========  =========  ==========  ========  ========  ===========  ============================
run                    stage     WNS (ps)     TNS (ps)   hold (ps)   overflow  DRC       area (um2)   record
=====================  ========  ===========  =========  ==========  ========  ========  ===========  ============================
engine, first          placed    +90.0        0          -7.7        24        -         9,073        engine_groute.rst
engine, table fences   global    +113         0                      0         -         9,016        engine_groute.rst
engine, routed         signoff   +151         0          +7.4        0         0         9,332        engine_signoff.rst
top, first pass        placed    -95.6        -1,974     -14.4       0         -                      top_first_pass.rst
top, first pass        routed    +50          0          +9.6        0         0                      top_first_pass.rst
=====================  ========  ===========  =========  ==========  ========  ========  ===========  ============================

The lane count was chosen from the first synthesis (lane_count.rst).
