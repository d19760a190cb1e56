Neston-SPP release 1.4
======================

Release 1.4 is release 1.3's group with the port tile's hold-buffer area
recovered and the spine made taller, inside the same outline (Plan, Release
1.4). Its function, registers, ports, clocks, modes, outline and bumps are
release 1.3's, and release 1.3's saturating error counters stand in the
sources.

Changes since release 1.3
-------------------------

* Each tile's eight scan chains run by clock gate first and then by place.
  Only 52 of the tile's 10,371 shift hops now join two clock gates, against
  8,722 before, and the tile's hold buffers fall from 7.03% to 1.36% of its
  cell area.
* The tile keeps its width and pin order and is sized for the smaller growth:
  2,074 sites by 373 rows, 114.156 by 102.87 um (107.19 um before).
* The spine takes the 8.64 um that the two tile rows free and is 102.33 um
  tall. The die, the bumps and the top's grid above the tiles stay.
* Every chain of the group begins and ends on a register of the core clock's
  domain, so the scan ports meet no crossing with the ring domain, and the
  sign-off entries and constraints that covered such crossings are gone.
* The routed top delays its own early clock leaves before the tiles are
  balanced to it, which holds the group's skew at SS under 100 ps on the
  taller spine.
* The ECO configurations of release 1.3 leave the build. The ECO flow stays
  for the next change to a routed tile.

What you must take
------------------

Take every hand-off file of this release: the GDS, LEF, netlists, SPEF,
timing views, constraints and scan chain definitions of the tile and the
group. The outline, pin regions, layers and bump map are release 1.3's, but
pins moved within their regions and the chains changed (Integration notes,
Changes in release 1.4).

Sign-off
--------

The figures of this release come from its release run, named in the run
record of release 1.4 in ``runs/``. Both levels give SIGNOFF PASS, and every
project check passes except the spine check: the top's final global route
leaves four gcell edges over the router's capacity in the spine, one track
each. The group is therefore still not signed off, and the spine stays an
open item. Release 1.4 meets every target that release 1.3 met, and its tile's
hold buffers take 1.36% of its cell area, under the 3% that the release set
out to reach.
