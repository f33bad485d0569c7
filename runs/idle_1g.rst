Idle clock gating at 1 GHz (release 1.4)
========================================

Release 1.4 gates idle lanes in the 1 GHz grade and widens the window in
which ``ctrl_clk`` may reach the top's pin. The 900 MHz grade, ``rtl/`` and
the 900 MHz ECO copy are unchanged. The figures below come from the release
1.4 record (``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 85ca858, with its 1 GHz levels rebuilt in the same build at commit
7411271; runs/release.rst) unless they name a trial build. The release 1.4
build, one clean clone of commit 956d104, gave the same 18 routed layouts
and the same sign-off figures (runs/release.rst, Release 1.4).

Cause
-----

Release 1.3's integration power table put an idle 1 GHz engine at 9.86 mW of
logic power, 54% of its 18.22 mW at full load, and the block at 50.0 mW with
nothing in flight. Each lane's lane gate and table gate were stall gates,
open whenever the lane was not stalled, so an idle lane clocked its 1,302
gated registers, both register files and its table memory every cycle. The
broadcast fan-out of each lane (576 data and 18 row registers) loaded every
cycle, and at the top each egress slot's 277 assembly and group registers
did too.

The change
----------

The patch ``idle/clock_gating.patch`` is applied without fuzz to copies of
the sources (``make sources-1g``; the Daisywheel-SDM Specification, section
Idle clock gating at 1 GHz): ``build/1g/src/base`` for the base, and
``build/1g/src/eco``, with the ECO patches after it, for the ECO. Every new
or changed enable is the input of a gate behind the ``clock_gate`` wrapper:

- lane gate: ``(lane_work & ~stall_q) | rst_q``, where ``lane_work`` is the
  holding register, the lookup's busy and valid registers and one "holds a
  cell" output of each unit of the lane;
- table gate: ``(lookup_valid_q & ~stall_q) | rst_q | write_q``, so the stall
  term stays (DR39);
- a new write gate over each lane's broadcast row and data registers, open
  in the cycle of a broadcast write (``table_write_q``);
- at the top, eight new gates in each egress slot, one for each cell of the
  group, open when that cell of the slot's lane arrives.

A first top had one gate over each slot's 277 registers, enabled by the
lane's ``llr_valid``. In a trial build its full load read 21.768 mW, over
the 21.10 mW bar. A busy lane's slot registers load in almost every cycle
anyway, and the gated branches added 4,700 hold buffers (11,831 against
7,132), most on scan hops between slots behind different gates: 1,531 of
the 3,358 hops into slot registers came from another slot. Copies of the
gates made by the tree builder took 2,200 of the hold buffers out but added
369 gates, and read 21.834 mW. A gate for each cell loads each part of a
slot once per group, and the top's full load fell to 17.27 mW.

Layout
------

``engine_1g`` and ``demapper_1g`` were rebuilt from the patched copy with
release 1.3's levers. The engine needed one change and the top four
(``flow/1g/engine_place.tcl``, ``flow/1g/demapper_place.tcl``, ``demapper_cts.tcl`` and
``demapper_route.tcl``), found on trial builds and in the record build:

- The idle gating's placement put lane 1's ``high_wide_q`` registers, where
  the ECO's scaling cone starts, 90 um from its ``llr_high`` registers, and
  the spare cluster stood beside the latter. The ECO's inputs then missed
  the slew limit at SS (357 ps against 320 ps) and its route left three
  corner-spacing faults on M4 in the record. Each cluster now sits halfway
  between the two groups of registers.
- A spare group's candidate site came to lie on a table memory after global
  placement, where the group found no row, so a candidate's group box must
  now lie off the macros and their halos as well as 15 um clear of the
  ``m_axis_tready`` cone.
- Two table memories took their clock from one leaf, whose registers then
  saw an 85 ps clock edge at TT in sign-off (limit 60 ps). A leaf now takes
  one memory at most, and in the record a leaf with one memory still read
  62.0 ps, so each memory's leaf is driven by the tree's largest buffer.
- Setup repair joined logic straight to ``m_axis_tready``, which sign-off's
  electrical check fails. Such a load gets its buffer back, and setup is
  repaired again with the input nets held.
- Hold on the crossings between ``clk`` and ``ctrl_clk`` is repaired 40 ps
  clear, by a hold uncertainty of 38 ps between the two clocks during that
  repair alone.

=============================================  ==================  ==================
whole sign-off run, release 1.4 record         engine_1g           demapper_1g
=============================================  ==================  ==================
setup at SS (release 1.3)                      +102.2 ps (+82.8)   +61.6 ps (+83.6)
hold at FF (release 1.3)                       +6.8 ps (+8.0)      +7.8 ps (+8.1)
cells synthesized (release 1.3)                18,947 (18,796)     28,969 (28,292)
cells placed                                   23,829              46,757
power_mw less macro_power_mw (release 1.3)     3.191 mW (11.186)   6.690 mW (12.107)
=============================================  ==================  ==================

The top's setup at SS fell by 22 ps, on the ``m_axis_tready`` paths into
the egress buffer address as before, and stays above the 50 ps bar.
``make check-targets-1g`` in the record build read the engine's utilization
from its routed DEF at 54.33% with 40 um2 of spares (at most 54.5%), the
SLVT share at 1.5% (engine), 3.0% (top) and 2.0% over all levels, static
IR drop at 0.65% per rail over both levels, and the port registers' clock
skew across the levels at 33.8 ps at SS and 31.3 ps at FF (at most 90 ps).
Flat timing across the levels read +74.5 ps of setup at SS and +7.3 ps of
hold at FF, the scan flush shifted every chain of the final netlists, and
the worst loop slack at SS is +97.2 ps in both revisions (+79.4 ps in
release 1.3).

The ctrl_clk window
-------------------

Release 1.3 kept 2.0 ps of hold at SS on a ``clk`` to ``ctrl_clk`` path in
the hand-off read-back, so a divided ``ctrl_clk`` could arrive at most 2 ps
late. The flow had repaired paths into ``ctrl_clk`` registers 20 ps clear,
but its repair reads hold at the fast corner, where that path kept 20.5 ps.
The worst hold slacks of the crossings in the read-back of the 1 GHz
hand-off views, both clocks ideal at the pins (``make handoff-check-1g``):

==========================  ===============  ===============  ===============  ===============
crossing                    hold SS, 1.3     hold SS, 1.4     hold FF, 1.3     hold FF, 1.4
==========================  ===============  ===============  ===============  ===============
``clk`` to ``ctrl_clk``     2.0 ps           25.4 ps          20.5 ps          26.4 ps
``ctrl_clk`` to ``clk``     129.1 ps         172.9 ps         52.9 ps          69.4 ps
==========================  ===============  ===============  ===============  ===============

``ctrl_clk`` may therefore reach its pin 25.4 ps after the ``clk`` edge that
it rises with and 69.4 ps before it. The crossings' setup slacks at SS,
443.7 ps and 120.1 ps, bound the window further out. The repair aims 40 ps
clear, and the routed top keeps 25.4 ps at SS, so the detailed wiring and
the slow corner take back about 15 ps of it. ``make check-targets-1g`` holds
the window to 20 ps each way at SS and FF.

Function
--------

- The bursty side-by-side bench (``tests/idle_bench.sv``) runs the patched
  copy and release 1.3's ``rtl/``, its module names prefixed, in one
  simulation and compares every output in every cycle. Its short run (``make
  idle-bench``, seed 1) covered 840,380 cycles, 67,003 groups into lanes in
  both cell modes, 1,385 stalls (333 with cells in a lane's lookup, 307 with
  the table read in flight, 687 with cells in a combiner), 174 core and 169
  control resets in and out of bursts and 1,578 broadcasts, 1,117,462 of
  whose row writes reached idle lanes. Four long runs (``make
  idle-bench-long``, seeds 2 to 5) covered 5.7 million cycles each. No output
  differed. The largest drain of a lane, from a group's ``cell_valid`` to
  the lane enable falling, was 37 unstalled cycles in every run.
- The same bench against the final ``demapper_1g`` netlists (``make
  idle-bench-netlist-1g``) passed; it compares from the 8th ``clk`` edge,
  before which the RTL reads an unknown reset as inactive and the gates give
  X, and leaves ``scan_out`` out.
- With ``combiner_holds`` dropped from ``lane_work`` the bench fails (``make
  idle-bench-fault``, first difference on ``m_axis_tdata``), and with the lane
  gate held open the intent assertion fires (``make idle-intent-fault``)
  while the ports still agree. With the table gate held open whenever the
  lane is not stalled (release 1.3's enable), the table gate's assertion
  fires and the lane gate's does not, while the ports still agree (``make
  idle-table-intent-fault``, added after the record; 230,511 firings in 40
  phases at commit 956d104).
- The locked testbench passed on the patched copies and their netlists in
  sign-off's bench and gate-level checks of the 1 GHz configurations.
- The loop proof of the patched copy (``make loop-proof-1g``) proved both
  loop units equal to the RTL freeze with registers paired and
  ``holds_cell`` as the only port taken off (344 and 886 compare points).
- The equivalence of the patched copy with release 1.3's RTL, registers
  paired and the gate wrapper kept as a box (``make equiv-idle-1g``), found
  exactly the 105 named enables of ``idle/gate_enables.txt`` to differ (9 in
  the engine, 96 at the top) and proved the other 11,543 and 19,142 compare
  points equal. Its fault cases fail on a changed next-state function and on
  a named gate that does not differ. These jobs run with the checker's
  control rule off, so glitches on clocks and resets are not judged.

The figures of the benches and proofs above come from the development
build on the same patch; the record build ran the same targets among its
own checks (runs/release.rst).

Power
-----

Logic power by the project's own reading at TT (``make power-reading``) on
the release 1.3 and release 1.4 record builds, split by
``scripts/power_reading.py units``. Logic cells other than registers and
clock cells carry no unit in the flat netlist.

===========================  ================  ================  ================  ================
engine_1g, mW                idle, 1.3         idle, 1.4         full load, 1.3    full load, 1.4
===========================  ================  ================  ================  ================
clock network                2.653             0.271             2.705             2.387
other cells                  0.656             0.023             5.798             5.849
registers, branch metrics    0.885             0.002             1.474             1.462
registers, combiner          1.403             0.007             2.169             2.151
registers, engine pins       0.265             0.266             0.265             0.266
registers, lane control      0.470             0.193             0.522             0.525
registers, lane loops        1.968             0.004             2.963             3.020
registers, level lookup      1.563             0.007             2.319             1.568
total                        9.864             0.773             18.216            17.229
===========================  ================  ================  ================  ================

=============================  ================  ================  ================  ================
demapper_1g (own logic), mW    idle, 1.3         idle, 1.4         full load, 1.3    full load, 1.4
=============================  ================  ================  ================  ================
clock network                  3.907             2.258             4.575             3.230
other cells                    0.259             0.192             7.863             8.906
registers, control and pins    0.043             0.041             0.043             0.041
registers, dispatch            0.161             0.162             0.491             0.505
registers, egress              4.930             0.764             6.219             2.918
registers, ingress             0.443             0.444             0.889             0.861
registers, table store         0.809             0.806             0.809             0.806
total                          10.552            4.667             20.889            17.266
=============================  ================  ================  ================  ================

An idle engine keeps its clock trunk to the gates, the pin registers of its
group and table inputs (an enable there would come from a port) and
leakage. The idle top keeps its clock tree to the ungated registers and the
table store's and ingress's registers that load every cycle with data valid
in one cycle only; gating them needs an enable register that the RTL does
not have, so they were left. At full load the top's other cells rise by
1.04 mW, the hold buffers and enable logic of the cell gates, and its
clock network and egress registers fall by 4.65 mW.

Against the targets (``make check-targets-1g``, each with a fault case in
``make own-targets-faults-1g``):

================================================  ==============  ==============
target                                            bound           release 1.4
================================================  ==============  ==============
idle logic power, engine                          3.45 mW         0.773 mW
idle logic power, block (top's own + 4 engines)   25.0 mW         7.759 mW
full-load logic power, engine                     18.40 mW        17.229 mW
full-load logic power, top's own                  21.10 mW        17.266 mW
sign-off logic power, engine (release 1.3)        11.186 mW       3.191 mW
sign-off logic power, top (release 1.3)           12.107 mW       6.690 mW
release 1.3 engine target                         10.964 mW       3.191 mW
================================================  ==============  ==============

The reading agrees with sign-off's logic power within 2% (engine +0.05%,
top -0.52%), and its step from release 1.3 has sign-off's sign at both
levels (engine -8.144 mW against -7.995 mW, top -5.458 mW against
-5.417 mW; ``make power-sign`` with the release 1.3 record build). The
release 1.3 target met, its pending row ``power-logic-engine-1g`` left
signoff/pending. Sign-off's ``macro_power_mw`` fell with the gating too
(22.10 mW against 56.55 mW an engine), because the memories' Liberty power
follows their clocks.


Mutants
-------

Sign-off's mutant check passed at both 1 GHz levels in the record: the
engine caught 27 of 30 drawn over all modules and 19 of 20 in control
logic, the top 26 of 30 and 18 of 20 (release 1.3: engine 27 and 20, top 28 and 19). The
survivors of release 1.3 (engine 10, 18 and 26, top 14, 20 and 94) are
those of runs/mutant_survivors.rst. The new ones all sit in the gating and
change no output that a bench can show:

- engine 100 and its like: ``lookup_valid`` stuck at 1 in the table gate's
  enable opens the table clock whenever the lane is not stalled, as in
  release 1.3. The memory then reads nothing, and its output is read only in
  the cycle after a lookup.
- top 105 (``path_valid_q | best_valid_q`` stuck at 0 in the combiner's
  holds-a-cell output) and top 26 (``path_valid_q`` inverted there). The
  eight cells of a group reach the combiner in consecutive cycles, so a cell
  in the path or best stage always has its group's first cell, or the
  backward pass's next cell, in a later-counted stage, and the lane clock
  never stops early. The bursty bench with mutant 105 applied to every lane
  passed 1,500 phases (seed 1) in a trial, which agrees.
- top 24: the clock of one egress cell gate inverted, so that part of the
  slot loads half a cycle early. Its data hold for the whole cycle and are
  read only when cell 0 arrives, five cycles or more later, so only timing
  could show it.

The intent assertions would catch engine 100's kind in the simulator, but
the mutant check reads the RTL without assertions. The design was not
changed to remove any of them.

What failed or went unchecked
-----------------------------

- The top's mutant count fell from 28 to 26 of 30, the bar, with the three
  survivors above that no bench can show.
- The equivalence jobs of the idle patch run with the checker's control rule
  off, so glitches on gated clocks and resets are not judged there; the
  clock-gating checks of sign-off time every new enable.
- The fault case of the intent assertion runs in the bursty bench on the
  simulator, not in the locked testbench under Verilator; the table gate's
  assertion has no fault case, and the netlist comparison none of its own.
- The engine's pin registers of the group and table inputs, and the top's
  table store and ingress registers that load every cycle, were left
  ungated (0.27 mW an engine, about 1.25 mW at the top, at idle), because
  their enables would come from a port or from a register that the RTL does
  not have.
- A gate over each whole egress slot and copies of the gates by the tree
  builder were tried and not kept (section The change).
- Each trial top's figures come from ``signoff run --only`` runs and own
  readings in the development build; only the kept layout had whole runs.
