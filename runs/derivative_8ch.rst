Eight-channel derivative (release 1.5)
======================================

The derivative has two 1 GHz engines of three lanes each around a top of its
own, in two configurations: ``demapper_8ch`` around ``engine_1g`` and
``demapper_8ch_eco`` with the same top layout around ``engine_1g_eco``
(the Daisywheel-SDM Specification, section Eight-channel derivative). The
figures below come from a development build of the files committed as
5c9b378, in which the 1 GHz engines were copies of those of the release 1.4
build (a clean clone of 956d104) and only the derivative's top was built,
unless a row names another run. The release 1.5 build, a clean clone of
5c9b378 that built every level, gave the same routed DEFs and netlist of the
derivative's top, byte for byte (runs/release.rst, Release 1.5).

Function before layout
----------------------

Sign-off's function checks ran on the derivative's sources before any layout
(``make function-8ch function-8ch-eco``: lock, design, bench, mutants and
coverage). Both revisions passed every item. The bench copy differs from the
locked bench in the lane total alone, and at six lanes it measured 27.03 LLRs
a cycle, 4.506 per lane-cycle (goal 4.41), and 27.02 after backpressure.

===================  ======  ========  ==========  ========  =========
draw                 caught  survived  equivalent  set aside  bar
===================  ======  ========  ==========  ========  =========
all modules          26      4         2           1          26 of 30
control logic        18      2         3           0          14 of 20
===================  ======  ========  ==========  ========  =========

The ECO revision drew the same mutants with the same verdicts. The survivors
are:

- 9, in the combiner of an engine lane: bit 0 of the negative spread term
  inverted in the low-bit zero metric. Engine text, which the derivative
  does not change; the 1 GHz engine's own runs did not draw it.
- 10, a lookup's fetch tag bit inverted. The tag feeds only the group-tag
  check of the random-start runs, which sign-off's bench cannot reach
  (runs/llr_tag_removal.rst).
- 24, one egress cell gate's clock inverted, as in release 1.4's 1 GHz top
  (runs/idle_1g.rst, Mutants).
- 27, the ingress's second head valid held at 0, new with six lanes. The
  dispatch then issues one group a cycle, more than the 0.75 a cycle that six
  lanes take, so every group still reaches its lane in order and only some
  issue cycles move. The bench checks data, order, rate and status; no
  specified output fixes the cycle of an issue, so no check in the bench copy
  could be written from the specification.
- 96 (control), the reset value of the egress output's fetch-valid register
  inverted. By a reading of the RTL (not a simulation of the mutant), one
  read-valid cycle follows the reset and lands the buffer memory's word 0 in
  the low half of ``m_axis_tdata`` while ``m_axis_tvalid`` is low, and the
  first beat overwrites the whole register before it is sent. The
  specification leaves ``m_axis_tdata`` free while ``m_axis_tvalid`` is low.
- 100 (control), the combiner's holds-a-cell output without its path and best
  stages, as in release 1.4's 1 GHz engine.

No better test was added to the bench copy: both bars hold, and for 27 and
96, the two survivors in top text, the difference lies in issue cycles and in
data while not valid, which the specification does not fix, so a check on
them would hold the block to a rule of its own. The survivors stay listed
here and in the README.

Floorplan
---------

The strip is 432.97 by 140.99 um (61,046 um2, limit 62,000 um2): the west
strip, ``u_engine_0`` at x 9.72 um, the centre region of 165.12 um with the
six memories, and ``u_engine_1`` mirrored at x 303.37 um. Ingress pins stand
in the middle third of the north edge, egress pins in that of the south edge,
and everything else on the west edge.

.. image:: demapper_8ch_floorplan.png

The first floorplan kept the memories where the released top has them, 31.86
um above the core's south edge, and global routing of its first placement
(the place script as carried over from the 1 GHz top) ended with six gcell
edges one track over the reserved capacity, none short of physical tracks,
all on M6 around the west pair's pin edges between 87 and 110 um. The nets
there were the table broadcast to ``u_engine_0`` and the table sets' write
data. Every engine pin lies between 51 and 115 um, and the memories block M1
to M4, so only M6 runs east to west across them. Moving the memories 16.2 um
south, into the half of the south band that the six-lane egress does not
need, opens the band above them to the engines' upper pins.

=========================================  =============  ============
global route after the first placement     memories at    memories at
                                           31.86 um       15.66 um
=========================================  =============  ============
edges over the reserved capacity           6              0
edges short of physical tracks             0              0
tightest window                            94%            99%
wiring demand, all layers (tracks)         666,374        648,473
M6 usage                                   19.3%          17.2%
worst setup slack at placement (router)    +45.2 ps       +86.1 ps
=========================================  =============  ============

Nearby trials at the released band, with a wider channel on either side of
the centre or a placement keepout in front of the memories' pins, ended
between 0 and 11 edges over; they were not kept, because they left the cause,
the single layer across the memories, in place.

Closure
-------

The top was laid out once, with the place, clock-tree and route scripts of
the 1 GHz top adapted to two engines (no channel buffers, one trunk repeater,
chains 4 to 11 at the top). Detailed routing left no violation, and the route
stage's global route ended with no edge over. Both configurations then passed
every check of a whole sign-off run.

.. image:: demapper_8ch_routed.png

=========================================  ==================  ==================  ==================
figure                                     release 1.4,        ``demapper_8ch``    ``demapper_8ch_eco``
                                           ``demapper_1g``
=========================================  ==================  ==================  ==================
setup at SS, func                          +61.6 ps            +92.8 ps            +92.8 ps
hold at FF, func and shift                 +7.8 ps             +4.1 ps             +4.1 ps
setup at SS, shift                                             +952.5 ps           +952.5 ps
flat timing, setup at SS / hold at FF      +74.5 / +7.3 ps     +88.9 / +0.6 ps     same top
port-register skew, SS / FF (at most 90)   33.8 / 31.3 ps      40.8 / 25.7 ps      same top
IR drop at the top, VDD / VSS              0.38 / 0.39%        0.44 / 0.37%        0.44 / 0.37%
clock slew                                                     39.3 ps             39.3 ps
synthesized cells of the top               28,969              22,383              22,383
placed cells of the top                                        32,960              32,960
logic power, sign-off's workload           6.69 mW             5.75 mW             5.75 mW
=========================================  ==================  ==================  ==================

The worst flat hold path, +0.6 ps at FF, runs from ``s_axis_tuser[0]`` to the
ingress's codeword set register: the port's zero minimum input delay counts
from the mean clock arrival at the port registers of both levels, and that
register sits on a late leaf of the top's tree. Sign-off, which times the
engines by their views, reads +4.1 ps.

The own checks of the derivative passed in the same build:

- ``make check-targets-8ch``: every target of the table, with the port
  registers of both levels within 40.8 ps at SS and 25.7 ps at FF (at most
  90 ps), SLVT 1.3% at the top and 1.4% over all levels, pins in their
  middle thirds and on the west edge, IR drop 0.72% and 0.62% per rail with
  the engine's share, setup at SS +102.2 ps (engine) and +92.8 ps (top),
  70 top spares in 10 groups (2.13 a thousand of the top's own cells,
  against 1.65 in release 1.4's 1 GHz top), and a ``ctrl_clk`` window of
  34.9 ps late and 66.4 ps early at FF, 50.7 and 170.6 ps at SS, in the
  read-back of the hand-off views;
- ``make own-targets-faults-8ch``: the flat timing refused the top with four
  engines expected, and the targets failed on a late ``u_engine_1``, on the
  egress spare groups taken out, on a top setup slack of +31.2 ps and on a
  narrowed ``ctrl_clk`` window;
- ``make scan-flush-8ch``: 13 loads through all twelve chains (engines 2,474
  flops a chain, top 879, 879, 879, 879, 879, 879, 877 and 101) in both
  revisions, and ``scan-flush-fault-8ch`` failed on a cut link of chain 4;
- ``make handoff-8ch handoff-check-8ch``: 30 files a revision, 14 read-back
  sessions passed in each, the ECO abstracts and models equal to the base's,
  and every fault case of the read-back failed as it must;
- ``make eco-targets-8ch``: the ECO revision's top DEF is the base's byte for
  byte and the ECO engine is metal-only on 135 spares, and the check failed
  on a changed top (``eco-targets-fault-8ch``).

Power and size
--------------

Sign-off counted 22,383 synthesized cells in the derivative's top, against
28,969 in release 1.4's 1 GHz top: the egress has six slots instead of
twelve and the dispatch four group registers instead of eight. The own
reading at TT (``make power-reading-8ch``) put the top's logic at 5.727 mW
on sign-off's workload, 0.39% below sign-off's 5.750 mW, and at 9.32 mW at
full load, against 17.27 mW in release 1.4's 1 GHz top; the table by load is
in the integration notes (section Eight-channel derivative). The power
bench takes ``+lanes=6`` for the derivative, which scales the egress beats
that a load must give and lengthens the half load's pause to three
transfers, because the ingress takes a codeword as fast as at twelve lanes;
the first half-load run without it kept the block near full load and failed
its own beat count (834 beats in 2,000 cycles). Its first table came out
with no rows, because the table script knew only the two grades; the script
now names the derivative's rows and fails on readings of no known grade.

What was not done
-----------------

- No survivor got a better test (see Function before layout); 27 and 96 are
  new with the derivative's top text.
- The flat hold slack at FF is +0.6 ps, from ``s_axis_tuser[0]`` to a late
  leaf of the top's tree; it meets the bar, with less room than release 1.4's
  1 GHz top (+7.3 ps). The route stage repaired hold 10 ps clear in the
  router's timing, with the engines as timing views; why the flat session,
  with the engines' netlists and parasitics, finds less than that margin on this path
  was not traced.
- The ECO revision's power rows were not read apart from the base's: its top
  is the base's, and sign-off puts both tops' logic at 5.750 mW.
- The half-load stimulus at six lanes is a pause of three transfers after
  each codeword, chosen to give the block the same share of its lanes' rate
  as at twelve; it is not a figure of the specification.
- The idle and full-load targets of the 1 GHz grade (architecture notes, Idle
  power at 1 GHz) were not made targets of the derivative; its readings are
  recorded only.
