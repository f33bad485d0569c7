Engine utilization bound
========================

The requirements set utilization at 54% in each partition, and CI is to hold
the placed design to it. Two own checks held the engine to 56.0%: the targets
check (``scripts/check_targets.py``) for the 900 MHz grade, and the
floorplan check (``scripts/check_floorplan.tcl``, run by ``check-engine`` and
``check-engine-1g`` in CI) on the placed engine of both grades. Only the 1 GHz
grade's targets check was held below 54.5%, by an option that the make files
passed. Commit 7724c58 holds the engine of both grades below 54.5%, which
rounds to the target, set once in each script, and gives each check a fault
case on an engine between the bound and 56%.

What was run
------------

All figures below are from a development build of commit 7724c58 on one
machine: the engine and top layouts of both grades and the 900 MHz ECO
revision were built from a clean build folder (``make engine gds-demapper
eco-engine eco-demapper``, ``make engine-1g gds-demapper-1g``), and
``make frozen-layouts`` found the nine 900 MHz files as in release 1.0.1.

===========================================  ==========  ==========  =====================================
check, layout                                900 MHz     1 GHz       outcome
===========================================  ==========  ==========  =====================================
floorplan check, placed engine (CI)          52.79%      53.18%      pass, below 54.5%
floorplan check, placed engine and four      55.18%      55.57%      fails, as it must
32x46 register files (fault case)
targets check, routed engine                 54.25%      54.33%      pass, below 54.5% (1 GHz with its
                                                                     40 um2 of spares)
targets check, routed engine and one         54.85%      54.92%      fails, as it must
32x46 register file
(``own-targets-crowded``)
===========================================  ==========  ==========  =====================================

Both checks measure cells, taps and macros over the core; the floorplan check
takes the core from the database (17,127 um2) and the targets check from the
DEF's rows (17,093 um2), so their figures differ by about 0.1 point on the
same layout. The fault cases' window check
(``tests/cases/utilization_window.py``) passed on all four crowded engines,
each between its check's bound and 56%, so the old bound would have let each
through, and it failed, as it must, on a window that ends at 54.5%.

CI (``make ci``, 36 steps) passed on a clean clone of commit 7724c58 in
1,378 s, and its floorplan checks and their fault cases gave the same four
placed figures as the table.

The placed engines of both grades read below the bound, so no item is
pending.

What was not run
----------------

The targets check was read for its utilization line only. The 900 MHz run
(``make check-targets``) failed as a whole, because this build had no whole
sign-off runs and no flat timing, so the IR drops and clock arrivals were not
measured. The 1 GHz figure comes from ``scripts/check_targets.py`` run by hand
with the spare table and without the power, reading and window options, since
``make check-targets-1g`` needs sign-off reports to build its own reading. The
derivative's targets check (``make check-targets-8ch``) reads the same 1 GHz
engine DEF with the same bound and was not run. No sign-off run and no
``make signoff`` sequence was made for this change.
