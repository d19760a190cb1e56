Supply grid, tile outline and spine
===================================

These runs took the routed group from the layouts of commit 8fffd47 to the layout of the release. Each
idea was judged at placement or at the first global route before the group was routed in detail.

Static drop
-----------

The drop maps of the earlier layout (Static drop of the routed group at peak) showed the tile's drop in
dense spots between feed points. The tile was fed only where the top's M7 straps, 10.8 um apart for each
net, crossed its M6 pins, its cells bunched in the middle of a core placed at a density of 0.62, and its
link pins covered only the middle of the north edge. The top's drop formed a dome over the spine's
centre, where the allocator and the column multiplexers stood together.

The fixes, each from that cause:

- The top's M7 straps stand 5.4 um apart for each net, the pitch of the tile's M6 pins, so the tile is
  fed on a square mesh.
- The tile's M5 straps stand 2.7 um apart, so a row rail carries its cells' current at most 1.35 um
  to a via stack. The same change at the top doubled the via stacks through M3 and M4 in the spine and
  took global route from 362 to 593 gcell edges over capacity (446 on M4), so the top keeps 5.4 um.
- The tile places at a density of 0.55 in its 52% core, and its pins are cut into slices of four bits
  along each group's span, so cells and pins cover the whole tile.

.. list-table::
   :header-rows: 1

   * - Static drop (tile + top)
     - Layout of 8fffd47
     - Tile alone, new top mesh at the floorplan
     - Group of commit be87471
   * - tile, 1.25 x peak, VDD / VSS
     - 1.26% / 1.16%
     - 0.556% / 0.523%
     - 0.556% / 0.523%
   * - top, 1.25 x peak, VDD / VSS
     - 2.03% / 2.09%
     -
     - 1.786% / 1.743%
   * - summed, 1.25 x peak, VDD / VSS
     - 3.29% / 3.25%
     -
     - 2.341% / 2.266%
   * - summed, shift, VDD / VSS
     - 0.77% / 0.79%
     -
     - 0.559% / 0.564%

Each level is within the plan's share at the workload's peak: the tile 0.445% against 0.5%, the top
1.429% against 1.9%.

Tile outline
------------

The routed tile was at 53.8% because the core was sized for a growth of 1.098 over the synthesized
logic, and the routed tile grew by 1.135. The core is now sized with the measured growth and an aspect
that makes the group 1.60 to 1. The routed tile is at 51.8% (107.9 by 109.1 um core, 110.05 by 111.24 um
die), and the group is 500.3 by 312.7 um (156,410 um², 1.600 to 1) with channels of 9.6 to 10.0 um.

Spine
-----

The wires that cross the spine's centre were counted again on the placed netlist. Every tile's bus
feeds columns in both halves, so all 8 × 272 bus wires cross, wherever the multiplexers stand; with the
allocator's own nets across the centre line, the requests, the ring and the scan wires the count is
about 3,120, not the plan's 2,450, whose table left out the allocator. The spine was raised to 80 um,
which the outline's area goal still allows.

The congestion lay elsewhere. At 75 um global route left 374 gcell edges over capacity at x 270 to 300
um, and at 80 um with no other change 533 after the repair at global route. The cells showed why. The
column multiplexers (about 1,120 cells a column) had gathered with the allocator in the middle 160 um of
the spine, at 30 to 39% cell density against 1 to 5% in the rest of it, and every tile bus and every
column output ran into that area.

.. list-table:: Runs judged at placement or global route (spine of 80 um)
   :header-rows: 1

   * - Run
     - Worst setup after the tree, then after global route
     - Gcell edges over capacity at the first global route
     - Result
   * - no regions, top M5 straps at 2.7 um
     -
     - 593 (446 on M4)
     - M5 via stacks through M4, top M5 back to 5.4 um
   * - no regions
     - −4.7 ps, −4.5 ps
     - 362 (533 after the repair at global route)
     - cones in the middle of the spine
   * - soft blockage 16 um tall along the spine's middle
     -
     - 324
     - small gain
   * - column cones held to the whole halves of the spine
     - −819 ps at placement
     -
     - allocator pushed into the channels between tiles, stopped
   * - cones held to a 10 um band in each half
     - −23.4 ps, −135.1 ps
     - 53
     -
   * - cones held to a 20 um band in each half
     - −12.1 ps, −97.8 ps
     - 46
     -
   * - cones held to a 30 um band in each half, 20 um free on each side of the centre
     - −5.9 ps, −91.8 ps
     - 35 (32 after the repair at global route, none over the free tracks)
     - routed clean, −3.8 ps after detailed route and its repair; skew 109.3 ps
   * - 30 um band, placement density 0.38
     - −34.6 ps, −51.0 ps
     - 5 (618 after the repair at global route)
     - repair buffers filled the spine
   * - 30 um band, 30 um free on each side of the centre
     - −21.8 ps, −82.7 ps
     - 3 (441 after the repair at global route)
     - repair buffers filled the spine
   * - 30 um bands that meet at the centre
     - −18.3 ps, −15.8 ps
     - 2 (425 after the repair at global route)
     - taken, with a full route after the repairs

The setup paths at global route run from the allocator's ready registers to the tiles' ``xb_ready``
pins, which the router detours around the busy rows, and the repair after detailed routing recovers
them.

Each run's first global route was far better than what the flow's incremental routes left after the
repairs at global route (2 against 425 edges with the bands meeting). The flow now routes every net again
after those repairs, with 100 passes of congestion repair, and the spine check reads that route. With the
20 um gap the full route still left 271 edges, where the allocator filled the gap at the band's height;
with the bands meeting it left 11.

The regions hold each column's cone to a band along the middle of its half of the spine during global
placement only, and are removed after it, so that repair buffers and detailed placement are free.

Clock skew
----------

With the 20 um gap, core-clock skew across the group read 109.3 ps at SS (flat, 5% derates), the top's
registers ending at 497 ps and tile 4's first registers at 388 ps. Most of the spread is the 5% derate
on an insertion of about 500 ps. Delaying the tile pins that the estimate at the tree found early (tiles
1, 2, 5 and 6) left 110.7 ps, and delaying tiles 0 and 4, as the routed layout showed, left 107.6 ps once
the tree was built again; both were taken out. With the bands meeting at the centre the skew fell to
92.3 ps at SS and 64.0 ps at FF.

Setup into the allocator
------------------------

After detailed routing the request paths from the tiles into the allocator's ready registers (about 20
levels of the channel arbiters) ended 18.9 ps short at SS, and the routed repair brought them to −4.8 ps
and stopped: it priced the remaining gain above the area it allowed (RSZ-9933), and it counted the ends
that missed most as met (RCX-0998), a setting that the database kept from the repair after the tree. The
routed repair now works on every end at a higher area price with a setup margin of 8 ps; the flow's final
report then read −4.5 ps on 7 endpoints, and a sign-off run of the slack alone on that layout read
−2.96 ps at one endpoint (``u_tile3/xb_req_valid`` to ``u_alloc.g_chan[1].u_arbiter.ready[24]``).

Two fixes were tried on top of that layout and not taken:

.. list-table::
   :header-rows: 1

   * - Change
     - Flow's final setup at SS
     - Core skew SS / FF
     - Gcell edges over capacity
   * - none (the released layout)
     - −4.5 ps
     - 92.3 / 64.0 ps
     - 11
   * - every end worked on in the repair after the tree
     - −62.8 ps at global route
     - not reached
     - not reached
   * - tile's request outputs budgeted 50 ps tighter in its flow
     - +9.1 ps
     - 114.5 / 103.4 ps
     - 59

The tighter request budget closes the top's setup, but the layout that follows from the new tile views
misses skew at both corners, so the released group keeps the 3 ps setup miss open.

Spine of 83 um on the layout of release 1.1
-------------------------------------------

The release run of release 1.1 (commit 71aba56) ends its final global route with 3 horizontal gcell
edges over the router's capacity in the spine, each by one track, at x 276 to 282 um and y 128 to
141 um, under the allocator's lower part, and one vertical edge beside tile 1. The spine check counts
3,142 nets across the centre (2,044 crossbar bus wires, 779 of the top's own logic, 131 ring, 112
request, 64 scan and 12 others) against 3,142 usable tracks, against the plan's 2,450 nets.

A spine of 83 um, the most that the die area goal of 158,000 um² leaves (157,896 um², 1.585 to 1),
gives 5,172 tracks across the centre against 4,986. The top was rebuilt on it from the floorplan, with
the bump feed points written anew, and judged at global route:

.. list-table::
   :header-rows: 1

   * - Spine
     - Placed setup at SS
     - Global route setup at SS
     - Gcell edges over capacity in the spine
   * - 80 um (release 1.1)
     - −5.0 ps
     - −21.0 ps
     - 3 horizontal, 1 vertical
   * - 83 um
     - +20.9 ps
     - −43.2 ps
     - 25 horizontal

The run was stopped there and not taken. The edges over capacity moved with the new placement rather
than fall with the added tracks, so the overflow is local to where the allocator's cones and the
crossbar buses meet, not a shortage of tracks across the whole spine. It stays open.

Use of the spine's tracks
-------------------------

The spine check leaves the same kind of miss in every run: a few gcell edges over the router's capacity,
each by one track, at places that move from run to run. To see why, the global router's guides of the
release layout (commit 71aba56) were summed over the spine's horizontal gcell edges
(``make top-spine-map``, picture ``spp_top_spine_use_1.1.png``). White marks 26 guides on an edge, about the
router's capacity of an edge there (24 to 27 in its congestion report).

.. list-table:: Guides per horizontal gcell edge in the spine, release 1.1
   :header-rows: 1

   * - x (um)
     - Mean
     - Edges at 26 or more
   * - 9.7 to 106.6
     - 9.5 to 16.1
     - 0.7 to 5.5%
   * - 126.0
     - 17.1
     - 21.5%
   * - 184.1
     - 21.3
     - 37.3%
   * - 232.6
     - 26.2
     - 66.1%
   * - 251.9 (centre)
     - 24.2
     - 46.6%
   * - 271.3
     - 26.2
     - 66.6%
   * - 329.5
     - 21.0
     - 35.2%
   * - 426.4 to 494.2
     - 4.5 to 12.5
     - 0.0 to 0.1%

The middle 120 um of the spine runs at the router's capacity on average, and the spine's whole height is
full from x 130 to 380 um. The few edges over capacity are where the router's last passes stop in that
area, not a local cause. The peaks lie 20 to 30 um either side of the centre, where the buses of the
inner tiles turn into the column cones, and not on the centre line that the cut count reads.

Each of the following was judged at global route and not taken. The trials on the release layout reroute
its global-route database with one corner loaded, which reproduces the flow's route within one edge (5
edges against 4).

.. list-table::
   :header-rows: 1

   * - Change
     - Gcell edges over capacity
     - Global route setup at SS
   * - none (release 1.1, flow)
     - 3 horizontal, 1 vertical
     - −21.2 ps
   * - column bands of 36 um (flow from the floorplan)
     - 2 horizontal, 1 vertical
     - −73.6 ps
   * - column bands of 40 um, for the 2,044 bus wires at 90% of the band's tracks (flow from the floorplan)
     - 24 horizontal, 1 vertical
     - −107.0 ps
   * - route without timing weights (trial)
     - 4 horizontal, 1 vertical
     - not compared
   * - cells around each edge over capacity padded by one to three sites and legalised, then routed
       again, up to four rounds (trial)
     - 3 to 74 edges, no round at 0
     - not compared

The last rows show how little the result settles: the same placement with a few hundred cells moved by a
site or two ends anywhere between 3 and 74 edges.

The grid's share of the spine's tracks was measured in the same way. The spine's cells draw their supply
through stacked vias from the M1 and M2 rails to the M5 straps, whose M4 pads stand at every rail under
each strap, and the M6 straps take 0.67 um of every 5.4 um. Removing grid shapes from the spine's
database, which leaves its cells unfed, is a measurement and not a layout:

.. list-table::
   :header-rows: 1

   * - Grid shapes removed from the spine (trial)
     - Gcell edges over capacity
   * - none
     - 4 horizontal, 1 vertical
   * - M6 straps
     - 8 horizontal, 1 vertical
   * - stacked vias under every other M5 strap
     - 4 horizontal, 1 vertical
   * - stacked vias under three in four M5 straps, x 110 to 400 um
     - 3 horizontal, 1 vertical
   * - stacked vias under every other M5 strap, x 110 to 400 um
     - 1 vertical
   * - every stacked via from M2 to M5
     - 1 vertical
   * - every stacked via from M2 to M5, and the M6 straps
     - none

Only the last left no edge over capacity. It frees 127,813 horizontal gcell-edge tracks on M4 and M6,
2.6% of the die's horizontal resources and most of them in the spine, but the trials in between do not
fall steadily with the tracks freed, so a thinner grid is no cure that one route can show, and it would
raise the drop where the top's drop map already peaks. The one vertical edge, at x 138 um beside tile 1's
``ring_clk`` pin, where the clock net may use only M4 and above, stays in every run but the last.

The spine is short of horizontal tracks over its middle, not at one place, and the router's result moves
by several edges with any small change. No change within the outline goal and the layer plan was seen to
close it: the 83 um spine that the die area goal allows adds 3.7% of tracks and ended with 25 edges on its
new placement. It stays open with its cause in the pending list.
