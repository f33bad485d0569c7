Top level, first pass on scratch engine views
=============================================

The top was synthesized with the engines as black boxes, floorplanned as a
strip, placed, given a clock tree and routed on M2 to M7 before the engine's
own views existed. Its engine views were written from a scratch engine run
with a clock tree, one corner per session. Every figure here rests on those
views and on the macros' typical view, so all of them are estimates.

Floorplan
---------

The die came to 709.45 x 142.56 um: a 17.28 um west strip, four engines of
126.36 um (their core without the ring), two pair channels of 9.72 um, the
165.12 um centre and 1.08 um margins. That is taller than the 140 um strip
whose long edges the neighbours fixed, and the real engine abstract is
128.52 x 135.54 um, so the second pass redraws the strip at 140 um.

Timing and routing
------------------

=====================================  =========  =========  =========  ===========
stage                                  WNS (ps)   TNS (ps)   hold (ps)  congestion
=====================================  =========  =========  =========  ===========
placement, ideal clocks                -95.6      -1,974     -14.4
global route of the placement          +7.7       0                     0 overflow
after the clock tree (slow and fast)   -121.6     -813       -9.8
routed, global-route estimate          +1.3       0          +10.0      0 overflow
routed, extracted, SS only             +50        0          +9.6
=====================================  =========  =========  =========  ===========

The worst placed paths were the control request from the west strip to the
table store in the centre, about 270 um across two engines, and the outputs
of ``u_engine_0`` into the egress. Both were repaired at global route.

The detailed route ended with no router violation and the GDS was merged,
but three faults stay open for the second pass:

* register skew of about 300 ps, which the tree builder did not bound and
  which brought 11,114 hold buffers;
* 239 slew and capacitance violations on the outputs of ``u_engine_0`` and
  ``u_engine_3``, which drive about 30 fF of channel and M6 crossing before
  the first top cell;
* the automatic clock gating of synthesis split enables into groups of seven
  flops (490 gates); groups of 8 to 32 flops gave 123 gates and less area
  in a trial synthesis.

The top synthesized to 28,818 cells (egress 20,433), about 2.4 times the
plan's estimate of 12,000, with 8,181 flops and 490 clock gates.
