RTL freeze
==========

The RTL is frozen at commit c203f3a. From there on, an RTL change needs a
reason from a report, a review or a failing test, and the ECO of the late
change is a patch in ``eco/`` applied to a copy, not an edit of ``rtl/``.

At the freeze the RTL had passed the following on the commits named:

* the bench, twelve runs, with 54.04 LLRs a cycle (4.504 per lane-cycle)
  against the goal of 4.41;
* coverage of lines and branches above 90% and the mutant check (27 of 30
  overall, 19 of 20 in control logic), both in CI since commit 4721e71;
* the engine's whole sign-off run, SIGNOFF PASS (``engine_signoff.rst``);
* equivalence of the synthesized, placed and routed engine netlists with the
  RTL, and gate-level simulation of the routed top.

Both recursions are still the plain loops of the first RTL (register, add,
three-way compare, select, 12-bit wrap), and the engine meets setup at SS
with 151 ps to spare and no timing exception, so no restructured loop has
been written. Should a later layout call for one, it keeps every register
and is proved equal to this commit with registers matched before it lands.
