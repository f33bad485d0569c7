Mutant survivors
================

The mutant check on the top level (``signoff run signoff/demapper.toml --only
mutants``, default draw) catches 27 of 30 mutants over all modules and 19 of
20 in control logic, so it passes. Each survivor was simulated against the
unmutated design over all twelve bench runs, with every top output compared
in every cycle, and with an extra scratch run that sweeps a one-cycle core
reset across a table broadcast. No test was added, because none of them can
be shown by a check drawn from the specification.

==========================================================  ==============================================================
survivor                                                    why no test shows it
==========================================================  ==============================================================
``level_lookup.sv:57`` ``fetch_tag_q[4]`` inverted          every later stage reads the same inverted slot, so the rings
                                                            still agree; only ``llr_tag`` changes, which only an
                                                            assertion reads
``forward_recursion.sv:69`` ``record_tag[6]`` stuck at 0    the eight-slot record ring becomes four slots, and at most two
                                                            are live at once
``engine.sv:37`` ``~rst_q`` stuck at 1 for ``table_write``  the top never drives a table write while the engine is in
                                                            reset, except with a reset shorter than the specified minimum
``egress_output.sv:274`` ``fetch_valid`` reset value        one spurious buffer read after a core reset changes
                                                            ``m_axis_tdata`` only while ``m_axis_tvalid`` is low, which
                                                            the interface does not define
==========================================================  ==============================================================

The engine's own run of the check (in its whole sign-off run) passed with
survivors in the branch-metric comparators and in lost resets of valid
registers; those have not been analysed yet. A weakness remains: the
``llr_tag`` output of the engine serves only an assertion in the egress.
