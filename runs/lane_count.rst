Lane count from the first synthesis
===================================

The plan sets ``LANES`` once, from the first synthesis count, to the value
nearest 24,000 cells per partition, and takes four lanes only if the count
calls for them (DR12). The engine was synthesized at the slow corner with
LVT cells, a 1,111 ps clock, registers kept and same polarity, at two, three
and four lanes. The three-lane figures come from the committed synthesis
script on the RTL of commit de04fe2; the two- and four-lane figures come
from a scratch synthesis of the same RTL with only ``LANES`` changed.

======  ==================  ================  =========
LANES   scratch synthesis   committed script  registers
======  ==================  ================  =========
2       13,373                                3,375
3       19,720              19,336            4,962
4       26,410                                6,549
======  ==================  ================  =========

The scratch synthesis is flat, without the automatic clock gating of the
committed script. At three lanes the committed flow places 22,847 cells,
taps included.

By the synthesized count alone, four lanes are nearer 24,000 (2,410 over
against 4,280 under in the scratch runs). Three lanes are kept, for three reasons:

* The plan's 24,000 is a placed figure (the sheet counts about 108,000
  placed cells for the block). Three lanes place at 22,847 cells with taps,
  and repair and the clock tree will add more. Four lanes would place at
  about 30,000.
* Sixteen lanes at 4.5 bits would offer 72 LLRs a cycle to an egress that
  carries 64, so the block would be egress-bound at 4.0 LLRs per
  lane-cycle, below the specification's goal of 4.41.
* Four 33 um tables need a partition about 165 um wide, and four such
  partitions do not fit the 700 um strip whose edges the neighbours fixed.

About 5,700 of the synthesized cells are inverters in front of the
QN-only flip-flops, because the flops keep their polarity for equivalence
and scan. The mean cell area is 0.137 um2, near the plan's 0.13 um2.
