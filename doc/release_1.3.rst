Neston-SPP release 1.3
======================

Release 1.3 is release 1.2 with one functional change in the port tile, made as
an ECO on release 1.2's routed layouts (ECO plan of release 1.3). The five error
counters of each tile, ``LINK_CRC_ERRORS``, ``PACKET_CRC_ERRORS``,
``FRAMING_ERRORS``, ``ROUTE_DROPS`` and ``TIMEOUT_CLOSES``, hold at 0xFFFF_FFFF
instead of wrapping, and ``FLITS_IN`` still wraps (Interface, Tile registers).
Everything else at the group's pins and registers is release 1.2's.

The group's top keeps release 1.2's netlist, placement and wires. The tile keeps
release 1.2's pins, outline, clock tree and the place of every cell, and gains
58 cells on the enables of the five counters' clock gates. Its abstract is
unchanged. Its timing views are written again from the ECO layout, and the
group's sign-off reads the same slack from them as from release 1.2's, to within
0.01 ps. Release 1.2's commit still builds release 1.2, and the same
``make signoff`` then applies the ECO and signs off both.

Changes since release 1.2
-------------------------

These notes describe release 1.3 at its own commit (aeeba8a). From release 1.4
on, the patches below stand in the sources and ``eco/`` holds none.

The RTL, bench and reference model of release 1.2 stand unchanged in the
repository. The change is in three patches in ``eco/``, which the build applies
to a copy of the sources:

* ``rtl.patch`` holds each error counter when it reads all ones and a count
  comes without a write.
* ``tb.patch`` compares every counter read with the new rule in every run, and
  adds a saturation sequence to the errors run: each error counter through
  0xFFFF_FFFE into saturation in mid-traffic, a write at saturation and a count
  on from it, a write during errors in every cycle at 0xFFFF_FFFF,
  ``FLITS_IN`` from 0xFFFF_FFFF to 0, a ring reset alone with the counters
  saturated and a core reset that clears them.
* ``model.patch`` gives the reference model the same rule, with unit tests.

The layout change is derived from the difference between release 1.2's routed
netlist and the patched RTL's synthesis (``make eco-patch``), applied to the
routed tile with every existing cell locked (``make eco-tile``), and carried to
the group by merging its GDS and writing the views again (``make eco-top``).

What you must take
------------------

Take the tile's GDS, netlist, SPEF and timing views, and the group's GDS and
timing views of this release. The group's LEF, pins, bump map, grid and
constraints are those of release 1.2. Software must read an error counter at
0xFFFF_FFFF as "at least 0xFFFF_FFFF events" (Integration notes, Changes in
release 1.3).

Sign-off
--------

The figures of this release come from its release run, named in the run
record of release 1.3 in ``runs/``. The group is still not signed off: release
1.2's top layout, which this release keeps, leaves two horizontal gcell edges
over the router's capacity in the middle of the spine, and the spine check
fails on it as it did on release 1.2.
