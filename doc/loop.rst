Recursion loop
==============

Each lane runs two one-cycle loops over the three carry states: the forward
recursion in ``forward_recursion`` (state register ``alpha_q``) and the
backward recursion in ``backward_recursion`` (state register ``beta_q``). A
loop takes one digit step per cycle per lane and cannot be pipelined or
interleaved, so its whole step (branch-metric add, three-way compare, select)
must fit in one 1,111 ps cycle at SS. The metrics are 12 bits wide and wrap,
so a compare is the sign of the 12-bit difference and no normalization stage
is needed.

Structure
---------

Forward loop. The branch metric of a step depends only on the target state,
and adding the same value to both sides of a modular compare does not change
its result. The loop therefore selects first and adds after:

============================  ==============================================
stage                         logic
============================  ==============================================
start                         ``alpha_q``, or 0 at the group's first cell
compare and select            one three-way compare over the three previous
                              metrics (``metric_select`` order, lowest index
                              on a tie) and its two-way form for states 0 and
                              1, sharing the 0-against-1 compare
add                           three adders, one branch metric each; state 2
                              takes the two-way result at odd steps, because
                              the pair (2, 2) is no codeword
============================  ==============================================

The frozen form used nine adders and three three-way compares.

Backward loop. Each digit has its own sum, so the select cannot move ahead of
the add. The three sums (``beta_q`` plus the branch metric) are formed side by
side with the three pairwise compares, each taken as the sign of the metric
difference plus the branch-metric difference. The branch-metric differences
come from registers outside the loop. The free end at cell 7 (every metric 0)
is applied after the compare, where the compares reduce to the branch-metric
differences, so the step flag does not fan out into the loop's head. The
select then takes the best sum with the same tie-breaks; states 0 and 1 get
the same value, and state 2 the two-way result at odd steps.

Every register of the frozen RTL is kept with its name.

Equivalence
-----------

``make loop-proof`` takes each unit's RTL from the first frozen commit
(c203f3a) out of the repository's history, synthesizes the restructured unit,
and proves the netlist equal to the frozen RTL with every register paired by
name. It runs in CI, and ``make loop-proof-fault`` shows the proof failing on a
restructured unit with one select priority swapped
(``tests/cases/loop_tie_break.sed``). Both units were proved in about 4 s
each; the proofs and their logs are described in the tools' notes.

Slack
-----

Worst setup slack at SS into each loop's state registers, from any start
(``make loop-paths``: ``scripts/loop_paths.tcl`` on the routed engine with the
flow's own extraction, the engine's constraints and derates), in ps:

=========  ====  =====================  ======================
loop       lane  base (commit 08b5143)  ECO (commit 08b5143)
=========  ====  =====================  ======================
forward    0     +168.5                 +168.5
forward    1     +177.4                 +177.4
forward    2     +175.4                 +175.3
backward   0     +145.7                 +145.7
backward   1     +148.6                 +148.6
backward   2     +165.8                 +165.1
=========  ====  =====================  ======================

The worst backward paths start at the branch-metric registers (``gamma_q``),
and the worst forward paths at the state registers or the first-cell flag.
The ECO does not touch either loop and moved no cell, so its figures differ
only by extraction. Sign-off's whole-engine setup slack is given with the
other targets in the README. Before the restructure the loops had between
+168 and +179 ps (``runs/loop_timing.rst``): with this much slack, synthesis
maps the adders for area, so the routed slack follows the slack that
synthesis sees rather than the form of the loop. Synthesized alone to its
limit, the forward form is 90 ps slower than the frozen one and 26% smaller,
and the backward form 20 ps faster.

At 1 GHz the same RTL and loop forms give, from the routed 1 GHz engine of
commit 924d0fb (``make loop-paths-1g``), in ps:

=========  ====  ===========  ===========
loop       lane  base, 1 GHz  ECO, 1 GHz
=========  ====  ===========  ===========
forward    0     +110.1       +110.1
forward    1     +101.8       +101.8
forward    2     +107.3       +107.3
backward   0     +112.9       +112.9
backward   1     +102.4       +102.4
backward   2     +101.3       +100.0
=========  ====  ===========  ===========

The 111 ps shorter period takes only 33 to 76 ps off each loop's slack, because
synthesis maps the adders faster against the tighter clock. The loops keep
one digit step per cycle at 1 GHz, and sign-off's worst engine path at that
grade lies in the combiner's input stage, not in a loop.

No timing exception touches either loop.
