Releases
========

Release 1.5 (not made yet)
--------------------------

Release 1.5 is to add the eight-channel derivative, ``demapper_8ch`` and
``demapper_8ch_eco`` (run record derivative_8ch.rst; design review DR45 to
DR47), beside the eight released configurations, which do not change. It
has not been made: the one clean build of commit 5c9b378 did not pass in one
sequence, and the two faults that it found are mended in 09cbb6d and 1cd8e08,
after which no clean build has run.

The build: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
5c9b378, started at 09:41 UTC, rebuilt every level of both revisions of both
grades and the derivative's tops, and ran the ten whole sign-off runs with
``--record`` from 09:50 to 12:01 UTC, one at a time::

    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS demapper_8ch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL demapper_8ch_eco (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, rtl, macros, power, ir, levels, goals; not applicable: antenna, rebuilt, faults, record

``demapper_8ch_eco`` found none of its design files: its sign-off reads the
derivative's ECO source copy, ``build/8ch/src/eco``, which no layout reads,
and ``make signoff`` made only the layouts, so in a clean build the copy was
never made. The development build had made it for the function checks.
Commit 09cbb6d makes ``make signoff`` make both source copies.

The nine runs that passed wrote their rows of runs/signoff.csv byte for byte
as committed in 5c9b378, ``demapper_8ch``'s rows included, which came from
the development build. The 18 routed DEFs and GDS of both grades are those of
release 1.4's build (``scripts/frozen_layouts.py compare`` on this build and
the release 1.4 build's folder, as ``make layouts-compare`` runs it)::

    COMPARE PASS 18 layouts the same in build and (release 1.4 build)/build

and the derivative's routed DEF, final DEF and netlist, and its ECO revision's
DEF, are those of the development build, byte for byte.

The own checks of both grades and of the derivative then ran in the same
``make signoff`` sequence (``make -k``), from 12:01 UTC. Every one passed
but one: ``frozen-layouts-fault`` stopped at its first line, ``rm -rf  &&
mkdir -p`` with no folder, because commit 4e1b71f had dropped the line that
names its folder (``FROZEN_FAULTS``) together with the layouts-compare rules;
release 1.4's build, of 956d104, came before that commit. Commit 1cd8e08
puts the line back; in the same build, ``make frozen-layouts-fault
FROZEN_FAULTS=build/frozen/faults`` then failed on the moved cell and on the
shifted shape, as it must. ``make signoff`` therefore ended with the failed record
run and the failed fault case. The checks that passed include, for both
grades, as in release 1.4: the frozen layouts (``FROZEN PASS 9 layouts as in
release 1.0.1``), flat timing, the targets, their fault cases and the folder
lock's, the scan flush of every chain with its fault cases, the loop proofs,
the ECO model and targets, the hand-off and read-back with their fault
cases, the power breakdown, the equivalence of the idle gating, the bursty
benches with their fault cases, and for the derivative: the source and lint
checks with their fault cases, flat timing, ``check-targets-8ch`` and its
fault cases, the scan flush, the hand-off and read-back, the ECO targets and
the derivative's ECO targets and their fault case. The derivative's power
reading in this build was still running when this record was written; in the
development build it passed, 0.39% from sign-off (runs/derivative_8ch.rst).

In the same build, after ``make build/8ch/src/eco/patched`` made the missing
copy, ``signoff run signoff/demapper_8ch_eco.toml -j 12 --record`` passed, from
13:59 to 14:11 UTC, and wrote its rows of runs/signoff.csv byte for byte as
committed from the development build::

    SIGNOFF PASS demapper_8ch_eco: 30 passed; not applicable: antenna, rebuilt, faults, record


``signoff run signoff/NAME.toml -j 12 --release --out build/release/NAME``
ran on each of the ten configurations in that build, one at a time beside
the own checks, from 12:01 to 13:58 UTC, each top reading its engine's
release verdict (``-D engine_report=build/release/ENGINE/report.json``, the
derivative's tops that of ``engine_1g`` or ``engine_1g_eco``). The release run
of ``demapper_8ch_eco`` came after the ECO copy was made, and before it the
clone's runs/signoff.csv, which the failed record run had left without that
configuration's bench and power rows, was checked out as committed::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS engine_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_1g_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS demapper_8ch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS demapper_8ch_eco: 31 passed; not applicable: antenna, rebuilt, faults

What remains for release 1.5 is one clean build of a commit with both mends,
``make signoff SIGNOFF_FLAGS=--record`` in one sequence and the ten release
runs from it, and the records that name it. CI (``make ci``, 36 steps) passed
on clean clones of 5c9b378 (1,536 s) and 1cd8e08 (1,481 s), each beside this
build's runs; the later commits change only records.

Release 1.4
-----------

Release 1.4 is commit 27d8aec, which added this record. Its RTL, scripts and constraints are those
of commit 956d104, from which one clean clone rebuilt both levels of both
revisions of both grades, signed them off with ``--record``, ran every own
check of both grades in the same sequence, and gave the eight release runs.
The commits after 956d104 add ``make layouts-compare`` (4e1b71f), records and
documents, which no layout or sign-off run reads. CI (``make ci``, 29 steps) passed
on a clean clone of 27d8aec in 955 s.

Release 1.4 gates idle lanes in the 1 GHz grade and widens the window for
``ctrl_clk`` at 1 GHz (design review DR39 to DR44, run record idle_1g.rst).
The 1 GHz RTL (a patch of copies of the sources) and the 1 GHz layouts
changed; the 900 MHz RTL, layouts and ECO copy did not (``make
frozen-layouts`` found the nine frozen files as in release 1.0.1).

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 956d104
rebuilt every level of both revisions of both grades from RTL to GDS and ran
the eight whole sign-off runs with ``--record`` from 04:07 to 05:40 UTC, in
one sequence and with no other layout or sign-off run on the machine::

    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The runs wrote runs/signoff.csv in the clone, and the file came out byte for
byte as committed from the earlier record build below, every row of both
grades; the figures lines of the eight runs' verdicts are the same as that
build's too (runs/excerpts/, now this build's). The layouts repeat at the
pinned thread count: ``make layouts-compare`` (scripts/frozen_layouts.py
compare, run from commit 4e1b71f on the two build folders) found the 18
routed DEFs and GDS of both grades the same as those of the earlier record
build, the GDS with the writer's date fields zeroed::

    COMPARE PASS 18 layouts the same in (release 1.4 build)/build and (earlier record build)/build

The comparison's fault case (``make layouts-compare-fault``, run in the
earlier record build) failed on a cell moved in a copy of the 1 GHz engine's
DEF and passed a GDS written again with new dates.

So the earlier build's two rebuilds at e8c4ed8 and 7411271 left the same
layouts that one build of 956d104 gives, and no figure of the record
changed.

The own checks of both grades then ran in the same ``make signoff``
sequence (``make -k`` of both grades' lists and the bursty benches), from
05:40 to 07:22 UTC, and all passed; ``make signoff`` ended with exit 0::

    FROZEN PASS 9 layouts as in release 1.0.1
    FLAT PASS func.slow / func.fast / shift.slow / shift.fast   (900 MHz +138.8 ps setup at SS, +5.4 ps hold at FF; 1 GHz +74.5 ps, +7.3 ps)
    TARGETS PASS                                                (each grade; the 56 lines of the 1 GHz targets equal the earlier record build's)
    own-targets-faults: each check failed on its bad input      (each grade)
    own-targets-busy-fault: the fault cases refused a folder that another run held, as they must   (each grade)
    SCAN PASS on every chain of the eight final netlists; scan-flush-fault failed as it must
    ECO TARGETS PASS                                            (each grade, metal-only at 1 GHz)
    base: 14 read-back sessions passed / eco: 14 read-back sessions passed   (each grade)
    POWER PASS engine: 61.37 mW; demapper: 286.73 mW; engine_1g: 25.29 mW; demapper_1g: 141.46 mW
    Named verdict: PASS, the 9 named enables differ and the other 11543 compare points are proved equal
    Named verdict: PASS, the 96 named enables differ and the other 19142 compare points are proved equal
    IDLE BENCH PASS   (final 1 GHz netlists; short; four long seeds of 10,000 phases)
    idle-bench-fault: the bench failed on the lane enable without combiner_holds, as it must
    idle-intent-fault: the intent assertion fired on the lane gate held open, as it must   (223,384 firings)
    idle-table-intent-fault: the intent assertion fired on the table gate held open, as it must   (230,511 firings)

and every other fault case (frozen layouts, scan flush, loop proofs,
ECO model, hand-off read-back, spare mix, spare clearance, spare cone,
power breakdown, equivalence) failed on its bad input, as it must. The 1 GHz
targets include the idle (0.773 mW engine, 7.759 mW block) and full-load
(17.229 and 17.266 mW) readings and the ``ctrl_clk`` window (25.4 ps late,
69.4 ps early), as in the earlier record build.

``signoff run signoff/NAME.toml -j 12 --release --out build/release/NAME``
then ran on each of the eight configurations in that build, one at a time
beside the own checks, from 05:40 to 07:04 UTC. Each top read the verdict
of its engine's release run (``-D engine_report=build/release/ENGINE/report.json``,
and its ``levels`` check found that report's PASS), so the release runs
left the record's reports, which the own checks read, as they were::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS engine_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_1g_eco: 31 passed; not applicable: antenna, rebuilt, faults

The verdict lines of the record's runs and of the release runs are in
runs/excerpts/ (NAME_signoff.txt and release.txt). One whole sign-off run
at a time, the eight took 84 minutes.

The short-period stop
~~~~~~~~~~~~~~~~~~~~~

In the earlier record build a hand-run of ``make own-targets-faults-1g``
stopped at the grep of its short-period case although the log held the
expected ``FLAT FAIL setup slack`` line afterwards. The target wrote each
fault case's log with ``>`` into one folder, ``build/1g/flat/faults``, and
the hand-run was started while the record's own sequence ran the same target
in the same build. The record's run wrote the folder's fault files from
02:58 to 03:04 UTC (their times), the hand-run's sequence, of which the
target was one step, ended at 02:59:58, and the hand-run's grep of the
unannotated case's log (a step that passed) already read "binary file
matches": zero bytes, which a file shows when one process truncates it and
another goes on writing at its old offset. Most likely the record's
short-period session truncated the log while the hand-run's session was
writing it or its grep reading it, so the hand-run read a log that the
other run had not finished; the line was there once the record's session
ended. The logs were not kept in a form that shows each step's time, so
this order is inferred from the file times and the zero bytes. A grep can thus be cut off from a good log by a
second run, and one run's check could read another run's log.

Commit 956d104 makes the target hold its folder for the whole run
(scripts/folder_lock.sh, by the make process's id) and refuse, with
``FOLDER BUSY``, while a live process holds it; the lock of a run that ended
without releasing it is taken over. ``make own-targets-busy-fault`` (in the
own checks of both grades) holds the folder from another process and sees
the target stop at its first line, running no timing session;
``folder-lock-fault`` in CI does the same for the script alone and sees a
stale lock taken over. The target still fails each check on its bad input:
in the earlier record build it passed with the lock (every fault case
failed as it must, 04:01 to 04:11 UTC), and in this build's own checks
(below).

Earlier record build of release 1.4 (85ca858)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~


The first record of release 1.4 was not one build of one commit, and its
release runs were not run; the build above replaced it. It stays here as
the record of the two faults it found.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 85ca858
rebuilt every level from RTL to GDS and ran the eight whole sign-off runs
with ``--record`` from 23:00 to about 00:55 UTC, beside other work on the
machine. The four 900 MHz configurations and ``engine_1g`` and
``demapper_1g`` passed; ``engine_1g_eco`` failed::

    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL engine_1g_eco (not signed off): 26 passed; failed: rtl, routing, electrical; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL demapper_1g_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The ECO's inputs in lane 1 missed the slew limit at SS (357 ps against
320 ps), its route left three corner-spacing faults on M4, and sign-off's
rtl check left five registers of lane 2 unpaired; ``demapper_1g_eco``
failed ``levels`` for the engine's verdict. The idle gating's placement had
put lane 1's ``high_wide_q`` registers 90 um from its ``llr_high``
registers, beside which the spare cluster stood. Commit e8c4ed8 puts each
cluster halfway between them; the record build was stopped during its own
checks (the 900 MHz ones were run again whole afterwards), brought to that
commit, and its 1 GHz levels rebuilt. The rebuilt ``engine_1g`` passed its
whole run with ``--record``; the rebuilt top failed sign-off's clocks check
on a table memory's clock leaf (62.0 ps at TT against 60 ps, two pins)::

    SIGNOFF PASS engine_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL demapper_1g (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Commit 7411271 drives each memory's clock leaf with the tree's largest
buffer; the top and the ECO top were rebuilt in the record build at that
commit and the three remaining 1 GHz configurations run again with
``--record``::

    SIGNOFF PASS demapper_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

With the ``engine_1g`` run above, all eight configurations passed their
whole runs with ``--record`` in the record build. runs/signoff.csv takes
the recorded figures: the 1 GHz rows changed, the 900 MHz rows did not.

The project's own checks of the record build: the 900 MHz list (``make -k``
of ``OWN_CHECKS``) passed whole on the record's layouts; the 1 GHz list and
the bursty benches ran on the rebuilt 1 GHz levels:

    FROZEN PASS 9 layouts as in release 1.0.1                    (900 MHz list, exit 0)
    FLAT PASS func.slow / func.fast / shift.slow / shift.fast     (1 GHz +74.5 ps setup at SS, +7.3 ps hold at FF)
    TARGETS PASS                                                  (1 GHz, with the release 1.4 power and ctrl_clk targets)
    own-targets-faults: each check failed on its bad input
    SCAN PASS on every chain; scan-flush-fault failed as it must
    ECO TARGETS PASS                                              (metal-only on the rebuilt base)
    base: 14 read-back sessions passed; eco: 14 read-back sessions passed
    POWER PASS engine_1g: 25.29 mW in 10 units; POWER PASS demapper_1g: 141.46 mW in 10 units
    loop-proof-1g, equiv-idle-1g and their fault cases, spare checks and faults: passed
    IDLE BENCH PASS (short, four long seeds, and the final 1 GHz netlists); idle-bench-fault and idle-intent-fault failed as they must

The 1 GHz list ran in three parts (engine-only checks at commit e8c4ed8,
the rest on the rebuilt top at commit 7411271), each exiting 0. An earlier
run of ``own-targets-faults-1g`` in the same build, made by hand beside the
last sign-off run, stopped at the short-period fault case although its log
held the expected ``FLAT FAIL setup slack`` line; the same target in the
record's own sequence passed. The cause is given above (The short-period
stop): the hand-run and the record's own sequence ran the same fault cases
into one folder at the same time.

The release runs (``signoff run --release`` on each configuration) were
not run in this build.

Release 1.3
-----------

Release 1.3 is commit 6b467e0; the release runs read the build at 1fae719, and the commits between change only records and documents. Its RTL, scripts and constraints are
those of commit 0dcc97f, from which both levels of both revisions of both
speed grades were rebuilt and signed off, but for the 1 GHz ECO's final
stage, which commit 083000f changed; the commits after it add the recorded
figures, records and documents, and the own power reading's scripts
(7e90672), which no layout or sign-off run reads. Release 1.3 recovers power
in the 1 GHz engine's clock tree, mends the 1 GHz top's setup at SS, and
gives the integration notes a power table by load (design review DR33 to
DR38, run record power_1g.rst).

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 0dcc97f rebuilt
every level from RTL to GDS and ran the eight whole sign-off runs with
``--record`` from 16:11 to 18:04 UTC, beside other work on the machine::

    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL engine_1g (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL demapper_1g (not signed off): 28 passed; failed: record; open: levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL engine_1g_eco (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL demapper_1g_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

``engine_1g`` and ``demapper_1g`` failed only on the pending rows
``engine_1g:record`` and ``demapper_1g:record``, which the run left with
nothing to hold once it had written the figures (``fail pending/*: nothing
fails under the pending row engine_1g:record: remove the row``); the top's
``levels`` was open because it reads the engine's verdict. ``engine_1g_eco``
failed sign-off's routing check on one M3 shape under the minimum area,
left by the ECO's cut of a tie net (power_1g.rst, Whole runs of the kept
changes), and ``demapper_1g_eco`` failed ``levels`` because it reads that
verdict. Commit 083000f makes the ECO's final stage lengthen such a shape;
``make eco-engine-1g eco-demapper-1g`` rebuilt the 1 GHz ECO levels in the
record build at that commit, and their whole runs with ``--record`` passed
with the same figures::

    SIGNOFF PASS engine_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Commit 1fae719 takes the recorded figures (runs/signoff.csv: the 1 GHz
rows changed, the 900 MHz rows did not) and drops the three stale pending
rows. The project's own checks of the record run (``make -k`` of both
grades' lists) ran from 18:04 to 19:38 UTC; the 1 GHz checks ran after the
ECO rebuild, on the patched ECO. All passed but one, ``check-targets-1g``,
whose only miss is the listed engine power target::

    FROZEN PASS 9 layouts as in release 1.0.1
    frozen-layouts-fault: the check failed on the moved cell and on the shifted shape, as it must
    FLAT PASS func.slow / func.fast / shift.slow / shift.fast   (each grade; 1 GHz +76.3 ps setup at SS, +8.3 ps hold at FF)
    TARGETS PASS                                                (900 MHz)
    FAIL  logic power, engine     11.186 mW, at most 10.964 mW (5% below 11.541)
    TARGETS FAIL: 1 of the targets missed or not measured      (1 GHz; the other 34 pass)
    SCAN PASS on every chain of the eight final netlists
    ECO TARGETS PASS                                            (each grade, metal-only at 1 GHz)
    base: 14 read-back sessions passed / eco: 14 read-back sessions passed   (each grade)
    spare-clearance-fault: the place stage stopped on the clearance no site can meet, as it must
    power-breakdown-fault: the breakdown failed on both faults, as it must   (each grade)

and every other fault case failed on its bad input, as it must. ``make
signoff`` therefore ended with exit 2.

The clone was then fast-forwarded to 1fae719 and ``signoff run
signoff/NAME.toml -j 12 --release`` ran on each configuration in that build,
the four ECO configurations beside the own checks and the four base ones
after them, from 18:59 to 20:40 UTC::

    SIGNOFF PASS engine_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_1g_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS engine_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The verdict lines of every run are in runs/excerpts/. The own power reading
(``make power-reading`` with scripts of 7e90672) was read from this build
for the integration notes' power table.

Release 1.2
-----------

Release 1.2 is commit 9df38f2. Its RTL, scripts and constraints are those of
commit 35c241c, from which both levels of both revisions of both speed
grades were rebuilt and signed off; the commit between the two adds only the
recorded figures, records and documents. Release 1.2 gives the 1 GHz base
levels spare cells and makes the 1 GHz ECO revision a metal-only change on
them (design review DR28 to DR32, run record metal_eco_1g.rst). The 1 GHz
layouts changed from release 1.1 for the spares, and the 900 MHz ones did
not: their routed DEFs and GDS are those of release 1.0.1.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 35c241c rebuilt
every level from RTL to GDS and ran the eight whole sign-off runs with
``--record`` from 05:16 to 06:57 UTC, with CI sharing the machine for part
of it::

    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``make signoff`` then ran the project's own checks of both grades and ended
at 08:19 UTC with exit 2, because one of them failed:
``own-targets-faults-1g`` stopped at its untied-spare case, whose generator
(tests/cases/target_faults.py) looked for the tie nets by names they had
before they were renamed apart from their tie cells. Every other own check
passed, among them::

    FROZEN PASS 9 layouts as in release 1.0.1
    frozen-layouts-fault: the check failed on the moved cell and on the shifted shape, as it must
    FLAT PASS func.slow / func.fast / shift.slow / shift.fast   (each grade)
    TARGETS PASS                                                (each grade)
    own-targets-faults: each check failed on its bad input      (900 MHz)
    SCAN PASS on every chain of the eight final netlists
    ECO TARGETS PASS                                            (each grade, metal-only at 1 GHz)
    eco-targets-fault: the check failed on each fault           (each grade)
    base: 14 read-back sessions passed / eco: 14 read-back sessions passed   (each grade)
    ECO model check failed on the half-down rounding, as it must

The generator was corrected in commit 362ecab, which changes nothing else,
and ``make own-targets-faults-1g`` was run again in the record build
from 08:25 to 08:35 UTC, where it passed (``own-targets-faults: each check failed on its bad input``, the untied spare failing the tie check).

The 900 MHz figures in runs/signoff.csv are unchanged, and the four 1 GHz
configurations' rows were written again. The clone was then fast-forwarded to
9df38f2, whose only change to the build's inputs is those figures, and
``signoff run signoff/NAME.toml -j 12 --release`` ran on each configuration
in that build, from 06:57 to 08:23 UTC, beside the own checks of the record run::

    SIGNOFF PASS engine_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_1g_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_eco: 31 passed; not applicable: antenna, rebuilt, faults

The verdict lines of every run are in runs/excerpts/.

Release 1.1
-----------

Release 1.1 is commit 8e4b2e3. Its RTL, scripts and constraints are those of
commit 924d0fb, from which both levels of both revisions of both speed
grades were rebuilt and signed off; the commit between the two adds only the
recorded figures, records and documents. Release 1.1 adds the 1 GHz speed
grade (``engine_1g``, ``demapper_1g``, ``engine_1g_eco``,
``demapper_1g_eco``) in the same outlines and pins, and keeps the 900 MHz
revisions exactly as in release 1.0.1 (design review DR24 to DR27, run
record speed_grade_1g.rst).

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 924d0fb rebuilt
every level from RTL to GDS, ran the eight whole sign-off runs with
``--record`` and then the project's own checks of both grades, in 3 hours
4 minutes (19:50 to 22:54 UTC), with CI and the checks of a second build
sharing the machine for part of it::

    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_1g_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``make signoff`` ended with exit 0, and every own check of both grades
passed, among them::

    FROZEN PASS 9 layouts as in release 1.0.1
    frozen-layouts-fault: the check failed on the moved cell and on the shifted shape, as it must
    FLAT PASS func.slow / func.fast / shift.slow / shift.fast   (each grade)
    TARGETS PASS                                                (each grade)
    own-targets-faults: each check failed on its bad input      (each grade)
    scan-flush-fault: the flush failed on the cut link and on the exchanged stages, as it must   (each grade)
    ECO TARGETS PASS                                            (each grade)
    base: 14 read-back sessions passed / eco: 14 read-back sessions passed   (each grade)
    ECO model check failed on the half-down rounding, as it must

The 900 MHz figures in runs/signoff.csv are unchanged, and the four 1 GHz
configurations gained their rows. The clone was then fast-forwarded to
8e4b2e3, whose only changes to the build's inputs are those figures, and
``signoff run signoff/NAME.toml -j 12 --release`` ran on each configuration
in that build, from 21:46 to 23:15 UTC, the first four beside the own checks
of the record run::

    SIGNOFF PASS engine_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_1g_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_eco: 31 passed; not applicable: antenna, rebuilt, faults

The verdict lines of every run are in runs/excerpts/.

Release 1.0.1
-------------

Release 1.0.1 is commit 3165dac. Its RTL, scripts and constraints are those
of commit 1dd117f, from which every level of both revisions was rebuilt and
signed off; the commit between the two adds only the recorded figures, the
README and documents. Release 1.0.1 keeps the design and layouts of release
1.0 and changes the checks and views of the hand-off:

- shift-mode constraints that an open timer times as written, and a
  read-back that compares the open timer's worst slacks with the writer's
  (design review DR20, run record handoff_timing.rst),
- the scan flush of the final netlists of both levels and revisions
  (DR21, scan_flush.rst),
- the ECO model check in CI and in ``make signoff`` (DR22),
- the comparison of the ECO engine's abstract and timing-model pins with the
  base ones (DR23), and a fault case for every read-back sub-check.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 1dd117f rebuilt
every level of both revisions from RTL to GDS, ran the four whole sign-off
runs with ``--record`` and then the project's own checks, in 80 minutes
(13:28 to 14:48 UTC)::

    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check passed, among them::

    FLAT PASS func.slow / func.fast / shift.slow / shift.fast
    TARGETS PASS
    scan-flush-fault: the flush failed on the cut link and on the exchanged stages, as it must
    ECO model check failed on the half-down rounding, as it must
    the read-back failed on scan_en held at its port and on a writer's slack out of tolerance, as it must
    CHECK PASS engine abstract and timing-model pins equal in both revisions
    base: 14 read-back sessions passed
    eco: 14 read-back sessions passed

The four scan flushes of the final netlists passed (engine and ECO engine 2
chains, 34,594 shift cycles; top and ECO top 12 chains, 37,688 cycles).
The routed DEFs of the engine, the top and the ECO engine are byte for
byte those of release 1.0. Against runs/signoff.csv of release 1.0 only the
count of timed endpoints changed (engine 21,892 to 21,901, top 38,052 to
38,176), because shift mode now times the clock gates' test enables (9 in
an engine, 124 at the top). Every slack, area, power, drop and cell count
is unchanged, so the figures of release 1.0 below hold for both releases.

``signoff run signoff/NAME.toml --release`` then ran in the same clone,
fast-forwarded to 3165dac, on the build of the run above, one configuration
at a time, engine before top (15:06 to 15:55 UTC)::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_eco: 31 passed; not applicable: antenna, rebuilt, faults

signoff/pending is empty, and the record check compared every run's figures
with runs/signoff.csv of 3165dac. CI (``make ci``, 18 steps) passed on a
clean clone of 3165dac in 14 minutes 21 seconds. The verdict lines of the
release runs are in ``excerpts/release.txt``.

Release 1.0
-----------

Release 1.0 is commit a7c1b64. Its RTL, constraints and scripts are those of
commit f6abf1d, from which every level of both revisions was rebuilt and
signed off; the commits between the two add only the recorded figures,
records and documents.

Runs of release 1.0
~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of f6abf1d rebuilt
every level of both revisions from RTL to GDS, ran the four whole sign-off
runs with ``--record`` and then the project's own checks, in 91 minutes::

    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks all passed: flat timing in both modes at SS and FF, the
targets check and its fault cases, the scan flush of every chain at both
levels, the four-state reset check, the random-start runs and the
simulation fault cases, the loop proof and its fault case, the loop path
report, the ECO's own targets and their fault case, and the hand-off views
of both revisions with their read-back and its fault case.

``signoff run signoff/NAME.toml --release`` then ran on a clean clone of
a7c1b64, with the layouts of the run above copied in, one configuration at a
time, engine before top::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS demapper_eco: 31 passed; not applicable: antenna, rebuilt, faults

At a release nothing may stand in signoff/pending, which is empty, and the
record check compares every run's figures with runs/signoff.csv.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

==============================  ==============  ==============  ==============  ==============
figure                          engine          demapper        engine_eco      demapper_eco
==============================  ==============  ==============  ==============  ==============
setup slack, SS                 +151.2 ps       +97.7 ps        +151.2 ps       +97.7 ps
hold slack, FF                  +7.6 ps         +6.0 ps         +7.4 ps         +6.0 ps
die area                        17,697 um2      99,419 um2      17,697 um2      99,419 um2
utilization                     54.1%                           54.2%
synthesized cells               18,814          28,377          18,948          28,377
static IR drop (worst rail)     0.81%           0.40%           0.81%           0.40%
power on the workload           61.4 mW         286.7 mW        61.4 mW         286.8 mW
throughput (bench)                              4.504                           4.504
==============================  ==============  ==============  ==============  ==============

Slack and power on paths through the SRAMs rest on their typical-only views
and the specification's power figures, so they are estimates. The verdict lines
of these runs were kept in ``excerpts/`` until release 1.0.1 replaced them.
