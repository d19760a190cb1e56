Neston-SPP release 1.2
======================

Release 1.2 is the eight-port ingress group of commit 6945fb3, on the outline derived in Plan,
Floorplan: a port tile of 114.156 by 107.19 um with its clock, reset and test pins at the middle of its
inner edge, 4.5 um channels, a spine of 93.69 um and the eastern tiles mirrored, in a die of 500.148 by
315.63 um (157,862 um²). Its RTL is that of release 1.1. Its figures come from the release run of that
commit, a build from a clean checkout on an empty build folder with an empty HOME, ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` (runs/release_1.2.rst).

Both levels give SIGNOFF PASS in functional, scan shift and scan capture modes on one routed group: the
tile with 26 checks passed (setup +40.5 ps, hold +8.5 ps) and the top with 29 (setup +7.2 ps, hold
+7.3 ps). Of the project's checks every one passes but the spine check, whose final global route
leaves two horizontal gcell edges over the router's capacity in the middle of the spine (run record
Release run of release 1.2). The group is therefore not signed off.

Release 1.2 replaces release 1.1 because its layout meets every target that release 1.1 meets and has
fewer gcell edges over capacity at the spine (2 horizontal against 3 horizontal and 1 vertical). It
meets some targets with less room than release 1.1, and the table below gives both.

Changes since release 1.1
-------------------------

Outline
~~~~~~~

The outline, pins, bumps and grid are new, so you must take the LEF, the bump map and the grid of this
release (Integration notes). The spine grew from 80 to 93.69 um for horizontal tracks, paid for by
channels of 4.21 to 4.75 um and margins of 3.75 um, and the eastern tiles are mirrored so that their
request pins face the allocator. The two nets' straps on M5 and M6 stand half a pitch apart, and in the
middle of the spine the vias above M3 are thinned. The trials are in runs/outline_1.2.rst.

Clock insertion of the tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With its clock pins at the middle of the inner edge, the tile's tree is shorter, and the top's tree
builder aligns a tile's latest register with the top's registers. On the outline's first release run
the tiles' registers were clocked 31 ps before the top's, and the top missed setup at SS by 12.9 ps on
the link inputs. The routed repair of the top now puts buffers before each tile's ``core_clk`` pin,
chosen on the extracted routes, until the tile's mean arrival is nearest the top's (Plan, Tile insertion
against the top). On the release layout four buffers leave the tiles 1.9 ps before the top at SS and
3.0 ps at FF. The nets into the tiles' clock pins route at the default spacing, which cleared the gcell
edge over capacity below tile 3's clock pins, and the tile's flow holds its link inputs and crossbar
data to 25 and 15 ps more than their sign-off budgets.

Supply of the spine
~~~~~~~~~~~~~~~~~~~

Fed at every fourth strap, the spine's rails dropped 3.6% at 1.25 times the peak where the allocator
draws its current. Every rail now keeps its M2 to M3 via under every M5 strap, and an M3 strap down each
strap column joins the rails to the remaining via stacks, so a rail's current runs at most 2.7 um along
it (Plan, Spine).

Checks
~~~~~~

The spine check now counts every gcell edge over capacity in the top, confirms a route without overflow
from the router's log, and fails on a missing or unread route. The flat timing check counts every port
from the top's own register, as the top's sign-off does, and its grant figure times ``xb_ready`` as
well as ``xb_gnt``.

Figures
-------

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2 (3948dc9)
     - Release 1.1 (71aba56)
   * - sign-off, tile; top
     - SIGNOFF PASS
     - PASS, 26 checks; SIGNOFF PASS, 29 checks
     - PASS, 26 checks; PASS, 29 checks
   * - setup at SS, tile; top
     - ≥ 0
     - +40.5 ps; +7.2 ps
     - +40.5 ps; +4.0 ps
   * - hold, tile; top
     - ≥ 0
     - +8.5 ps; +7.3 ps
     - +7.5 ps; +17.3 ps
   * - flat setup (func, SS); hold (FF)
     - ≥ 0
     - +10.5 ps; +8.5 ps
     - +1.2 ps; +8.0 ps
   * - request; grant
     - ≥ 0
     - +10.5 ps; +41.3 ps (through ``xb_gnt`` and ``xb_ready``)
     - +7.3 ps; +135.9 ps (through ``xb_gnt``)
   * - core skew, SS; FF
     - ≤ 100 ps
     - 87.9 ps; 59.0 ps
     - 93.1 ps; 76.8 ps
   * - narrowest scan phase gap
     - ≥ 0.8 ns
     - 878.5 ps
     - 878.4 ps
   * - static drop at 1.25 times peak, summed, VDD; VSS
     - ≤ 3%
     - 2.159%; 2.089% (top 1.686%, 1.600%)
     - 2.026%; 2.003% (top 1.429%, 1.443%)
   * - static drop in shift, summed, VDD; VSS
     - ≤ 3%
     - 0.571%; 0.555%
     - 0.524%; 0.509%
   * - hold buffers, tile; top
     - < 8%
     - 7.03%; 0.81%
     - 6.50%; 3.70%
   * - SLVT, tile; top
     - ≤ 35%
     - 3.6%; 4.4%
     - 3.2%; 6.9%
   * - idle against full load, tile; top
     - ≤ 15%
     - 9.03%; 8.32%
     - 9.85%; 8.94%
   * - tile utilization
     - 52% ± 1
     - 51.85%
     - 51.7%
   * - die
     - ≤ 158,000 um², about 1.6 to 1
     - 157,862 um², 1.58 to 1
     - 156,410 um², 1.60 to 1
   * - gcell edges over capacity at the final global route
     - none
     - 2 horizontal, in the spine
     - 3 horizontal and 1 vertical

The margins that are smaller than release 1.1's are the top's hold (+7.3 against +17.3 ps at
sign-off), the static drop (2.16% against 2.03% summed at 1.25 times the peak) and the tile's hold
buffers (7.03% against 6.50%). Each stays within its limit.

Contents
--------

You build every file of the release from the repository with ``make signoff`` and then ``make
handoff``, which writes them into ``build/handoff/`` with a manifest of sizes, SHA-256 sums, the commit
and the make target of each file. The files are those of release 1.1. ``make handoff`` ran on the release build of 1.2 after the release run's figures file had been
restored in the checkout, and listed 59 files. Its manifest names the commit as 3948dc9, with a clean
tree.

Open items
----------

The open items are listed in signoff/pending and the README.

- The top's final global route leaves two horizontal gcell edges over the router's capacity in the
  middle of the spine, one track each, so the spine check fails. Detailed routing ends with no
  violation.
- The tile's hold buffers take 7.03% of its cell area. Stitching the chains by clock gate would give
  back most of them, and needs a smaller tile core.
- Surviving mutants have no better test yet (README).
