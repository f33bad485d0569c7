Engine global route: overflow at the lane 1 table
=================================================

Run
---

The engine floorplan was taken through placement and global route
(``make groute-engine``) at 19,336 synthesized cells, LANES = 3, at the slow
corner. The first run left 24 tracks of overflow on 21 gcell edges, all of
them gcells with free physical tracks, so the floorplan did not yet prove the
fix for DR10.

Cause
-----

The overflow sat at the south-east corner of the lane 1 table, with smaller
spots at the read corners of the lane 0 and lane 2 tables and in the gap
between the lane 1 register files::

    violation type: Vertical congestion
        comment: capacity:21 usage:24 congestion:3
        bbox = (76.3800, 84.9300) - (76.9500, 85.5000)
    [INFO GRT-9011] Tightest area (78.7, 84.4) (80.9, 86.6) um: 104% of what detailed routing can fill

Every net listed on those edges is a read net of the lane 1 table
(``rd_out[*]`` to ``row_metrics[*]``). The 192 used read pins fill every M4
track of the bottom 9.2 um of the table's east pin edge, next to its
south-east corner. The placer put the read registers under the table, beside
the lane logic (x 53 to 78 um, y 70 to 83 um), so all 192 read nets turned
south round the corner within a few gcells. Two parts of the power grid made
that corner narrower:

* each M5 strap reaches the rails through a stack of vias whose M4 pad takes
  a track in every row, so a strap column keeps about half of the horizontal
  capacity of a gcell, and one stood 7 um in front of the read pins;
* an M3 strap pair stood 1 um past the table's halo, on the vertical tracks
  that the turning nets needed.

The gap between the lane 1 register files was a 2 um channel through the wall
that they form across the south band, and the write data of the lane 0 table
crossed it.

Fix
---

* The read registers of each table stand in an exclusive fence in front of
  its used read pins, at the placer's target density of 0.45, reaching 8 um
  past the pin band on the side away from the corner. Each read net now
  leaves on its own row, and only registered data turns the corner.
* Rows stop 4 um from the sides of a macro (2 um above and below), so the pin
  escapes spread over M2 to M5 before they enter the rows.
* From each table's pin edge to the far side of its fence, every strap keeps
  the via stacks of every other rail only, alternating from strap to strap,
  so that each rail is still fed every 10.8 um.
* The M3 strap offset is worked out from the tables' pin edges (8.955 um at
  this floorplan), so that no M3 pair lies within 8 um in front of one.
* The lane 1 register files stand 6 um apart, with the 2 um of rows between
  their halos kept free of cells.
* The core grows to 2340 sites by 494 rows (126.36 x 133.38 um, die 128.52 x
  135.54 um) for the 54% utilization target. Cells, taps and macros came to
  9,073 um2 at placement, so the plan's 124.2 x 131.22 um gave 55.7%.

Tried and dropped: a placement blockage in front of the read pins (a
blockage does not change routing capacity, 31 tracks over), a lower M5
reserve (0.15, 5 tracks), a uniform reserve of 0.20 (5 tracks), full M4
capacity in front of the macros by region (the overflow moved to the die edge
under the lane 1 wall) and taking all strap via stacks out in front of the
macros. The last gave zero overflow but failed static IR drop at sign-off:
rows between the lane 1 table and the lane 2 register files were left fed
through M3 alone (14.8%), and rails in front of the tables dropped 2%.

Two later changes for sign-off moved the placement as well: a buffer on every
port (electrical check) and the lane 0 and lane 2 forward-metric register
files moved by 4.0 and 1.1 um so that a strap pair crosses their middle
(static IR drop of 1.52% at their far side).

Result
------

=========================== =================== ===================
Figure                      before              after
=========================== =================== ===================
core (um)                   124.20 x 131.22     126.36 x 133.38
utilization at placement    55.7%               54.1%
overflow (tracks / edges)   24 / 21             0 / 0 or 1 / 1
hottest gcells              104%                100 to 101%
global route wire length    215,856 um          224,259 um
setup WNS at SS, placed     +90 ps              +110 ps
setup WNS at SS, global     +87 ps              +113 ps
=========================== =================== ===================

The 54.1% includes the 446 port buffers. The congestion maps are
``engine_congestion_before.png`` and ``engine_congestion_after.png`` beside this record
(made by ``make images-engine``).

Open
----

The route has about one track of margin. Placement is not repeatable bit for
bit (its repair adds 3 to 15 buffers from one run to the next), and of three
runs of the final scripts two gave zero overflow and one left 1 track on one
gcell edge, at a strap column inside the lane 2 fence, with free physical
tracks. Detailed routing of every run was clean. The picture's heat map comes
from OpenROAD's own global route of the placed DEF, not from the layout
tool's.
