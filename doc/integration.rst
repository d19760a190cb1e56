Neston-SPP integration notes
============================

Neston-SPP is delivered as one hard block, ``spp_top``, with its eight port
tiles placed inside it. The chip carries eight such groups. A group takes its
eight links from the link layer on the north and south edges, drives its eight
column channels to the switch core from the west and east edges, and has its
ring, clock, reset and test pins on the west edge. It runs on one supply, VDD
and VSS, and is fed from bumps over its whole outline. The ports, formats and
registers are specified in Interface. These notes give what you must provide
around the block and what was checked before it was handed over.

Figures that come from the layout (pin positions, die size, insertion, power
and drop) will change with the floorplan, and each table that holds them names
its layout in its title. Where a table names release 1.2 (commit 3948dc9), its
figures come from that layout. Release 1.4's figures of timing, clock
insertion and skew, power and drop are in the run record of release 1.4, and
its pins in its LEF (Changes in release 1.4). Release 1.5's are in the run
record of release 1.5, release 1.6's in the run record of release 1.6, and
release 1.7's in the run record of release 1.7.

Changes in release 1.7
----------------------

Release 1.7 keeps release 1.6's outline, tile size, bumps, supply grid,
clocks, modes, registers and timing budgets at the group's pins. It changes
only how a contended output VC passes from one tile to the next (Interface,
Crossbar interface, Allocator and Fairness).

- A contended output VC has a turn, which ``xb_ready`` shows to one waiting
  tile at a time and which passes to the next waiting tile one cycle ahead of
  the grant. Two tiles that stream one-flit packets to one output VC make it
  carry 0.8 flits a cycle in equal shares (release 1.6: 0.5), three tiles
  0.75 and eight 1.0. Packets of *n* flits still fill *n* of every *n* + 1
  cycles, and the packet bounds of Interface, Fairness are unchanged.
- A tile requests the flit after a head of a longer packet in the next
  cycle without waiting for ``xb_ready``; the top grants it only with the lock
  and a credit.
- The scan chains keep their ports, clocks and phases, and their register
  orders change with the new layout. Take the chain definitions, the LEF and
  the timing views of release 1.7.

Changes in release 1.6
----------------------

Release 1.6 keeps release 1.5's outline, tile size, bumps, supply grid,
clocks, modes, registers and timing budgets at the group's pins. It changes
only how the crossbar is shared (Interface, Crossbar interface, Allocator and
Fairness).

- Each output VC serves the tiles that want it in the order in which they
  first asked, one packet each. From a tile's first request, every other tile
  is granted at most one packet there. Tiles that stream packets of equal
  length to one output VC get equal shares, with one cycle without a grant
  between packets (0.5 flits a cycle for one-flit packets).
- Each tile picks among its ready VCs the one granted least recently, so
  VCs that go to a contended output VC take turns there while the tile also
  serves other output VCs.
- The scan chains keep their ports, clocks and phases, and their register
  orders change with the new layout. Take the chain definitions, the LEF and
  the timing views of release 1.6.

Changes in release 1.5
----------------------

Release 1.5 keeps release 1.4's outline, tile size, bumps, supply grid,
clocks, modes, registers and timing budgets at the group's pins, and changes
the behaviour below (Interface).

- After ``lnk<p>_peer_up`` is low for one cycle, a credit pulse in the cycle
  in which it is high again counts as held, so a partner that counts it never
  holds more than ``SKID_DEPTH`` credits of a VC.
- The idle timer counts only credits whose pulse came three or more cycles
  earlier, so a partner that registers ``lnk<p>_credit`` is not timed out
  while the tile owes it credits, at any ``CONTROL.timeout``.
- The allocator no longer starves a tile on a contended output VC. Release
  1.6 replaces its rules.
- The design's assertions are off in test mode and until the next core
  reset. Netlists are not affected.
- The scan chains keep their ports, clocks and phases, and their register
  orders change with the new layout. Take the chain definitions, the LEF and
  the timing views of release 1.5.

Changes in release 1.4
----------------------

Release 1.4 keeps release 1.3's function, registers, outline, bumps, supply
grid above the tiles, clocks, modes and timing budgets at the group's pins.
Inside the block each port tile is 4.32 um lower (114.156 by 102.87 um), its
scan chains run by clock gate, and the spine between the rows of tiles is
8.64 um taller. At the block's edge:

- The die stays 500.148 by 315.630 um, the bumps stay at ten by six on the
  50 um pitch, and the M8 and M9 straps and feed points are unchanged.
- Every pin stays in its region and on its layer, and the placed spans of the
  pin groups are those of release 1.2 to within 2.1 um (``col5_*`` now ends at
  y 185.148 and ``col6_*`` begins at y 129.180). The pin placer put 1,831 of
  the 4,733 pins on other tracks within their regions, so take every pin from
  the LEF of release 1.4.
- The 68 scan chains keep their ports, scan clocks and phases. Their lengths
  and register orders change, and every chain now begins and ends on a
  register of the core clock's domain, so take the chain definitions of
  release 1.4 (Neston-SPP scan chains).
- Release 1.3's saturating error counters stand in the sources, with nothing
  else changed at the ports and registers.

Changes in release 1.3
----------------------

Release 1.3 changes only the port tile's error counters, as an ECO on the
routed layout of release 1.2. ``LINK_CRC_ERRORS``, ``PACKET_CRC_ERRORS``,
``FRAMING_ERRORS``, ``ROUTE_DROPS`` and ``TIMEOUT_CLOSES`` now hold at
0xFFFF_FFFF instead of wrapping to 0, so a counter that reads 0xFFFF_FFFF has
counted at least that many events since it was last written or reset. Software
that took an error rate from the difference of two reads must treat 0xFFFF_FFFF
as "at least", and can clear or preset a counter by writing it, as before.
``FLITS_IN`` still wraps, so rates taken from its differences are unchanged.
Addresses, reset values, pins, outline, clocks and timing budgets at the
group's pins are those of release 1.2 (Interface, Tile registers).

Outline and pins
----------------

The die is 500.148 by 315.630 um (157,862 um²) in the layout of release 1.2,
against 500.256 by 312.660 um in release 1.1. Coordinates below are in um from
its south-west corner.

.. list-table:: Pins by edge (layout of release 1.2, commit 3948dc9)
   :header-rows: 1
   :widths: 8 30 8 7 24 23

   * - Edge
     - Pin groups, in order
     - Pins
     - Layer
     - Regions of the floorplan
     - Placed spans
   * - north
     - ``lnk0_*`` to ``lnk3_*``, west to east, each over its tile
     - 1,116
     - M5
     - x 16.120 to 128.276, 134.488 to 246.644, 253.396 to 365.552,
       371.764 to 483.920
     - x 18.300 to 126.300, 136.668 to 244.668, 255.324 to 363.324,
       373.692 to 481.692
   * - south
     - ``lnk4_*`` to ``lnk7_*``, west to east, each under its tile
     - 1,116
     - M5
     - as on the north edge
     - as on the north edge
   * - west
     - ``col0_*``, ``col1_*``, ring, clocks, resets and test, ``col2_*``,
       ``col3_*``, north to south
     - 1,389
     - M4
     - y 250.659 to 312.630, 188.689 to 250.659, 126.941 to 188.689,
       64.971 to 126.941, 3.000 to 64.971
     - y 250.716 to 277.308, 188.700 to 215.292, 126.972 to 188.604,
       100.284 to 126.876, 38.364 to 64.956
   * - east
     - ``col4_*`` to ``col7_*``, north to south
     - 1,112
     - M4
     - y 235.223 to 312.630, 157.815 to 235.223, 80.407 to 157.815,
       3.000 to 80.407
     - y 235.260 to 261.852, 157.884 to 184.476, 131.196 to 157.788,
       53.724 to 80.316

Each link has 279 pins (274 inputs and 5 outputs), and each column channel has
278 (274 outputs and 4 inputs). The west test group has 277: the ring (131),
the six clocks, the two resets, ``scan_mode``, ``scan_en``, and
``scan_in[67:0]`` and ``scan_out[67:0]``. Every pin is a 0.024 by 0.084 um
shape at the die edge, and pins are at least 0.096 um (two tracks) apart. Each
column group is packed at that pitch in one run. The test group is split into
seven runs along its region. The ring data and the scan ports fill a run at
each end, and the clocks, ``scan_mode``, ``scan_en``, ``core_rst_n``,
``ring_out_valid`` and ``ring_up`` stand in short runs between them. Each link
pin lies over the matching pin of the tile below it, within 0.05 um, and the
link pins are 0.388 um apart on average. Over the mirrored tiles 2, 3, 6 and 7
they therefore run in the reverse order. The spans above run from the centre
of the first pin to that of the last. The outline, the tiles and every pin
region have changed since release 1.1, so you must take the pins from the LEF
of release 1.2. The LEF gives the exact place of each pin. Its obstructions
cover M1 to M9 over the whole outline, so the chip's wires cannot cross the
block.

If a port is not used, tie ``lnk<p>_valid`` and ``lnk<p>_peer_up`` low. The tile
then sends no credits and accepts nothing. If a column channel is not used, tie
its ``col<c>_credit`` low and keep every route entry off that channel, because a
packet routed there waits for credits that never come.

Supply and bumps
----------------

The group has one supply domain with no power switches or level shifters.
Timing is signed off at the SS corner (0.63 V) and at FF, and power and static
drop are measured at the typical corner (0.7 V). Signals route up to M7. M8 and M9 carry only
the top's grid, and its M9 straps are the block's supply pins.

.. list-table:: Grid of the top (layout of release 1.2, commit 3948dc9)
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails of the top's own rows
   * - M3
     - 0.09 um
     - 5.4 um
     - in the spine only, one strap down each M5 strap, on the M2 to M3 via
       of every rail of its net
   * - M5, M6
     - 0.12 um, 0.288 um
     - 5.4 um, VSS 2.7 um from VDD
     - straps for the top's own cells. In the spine a rail keeps its vias
       above M3 at every fourth M5 strap of its net, and at every strap near
       its ends and in the rows beside the tiles
   * - M7
     - 0.544 um
     - 5.4 um, VSS 2.7 um from VDD
     - straps over tiles and spine, with vias onto the tiles' M6 supply pins
   * - M8
     - 1.6 um
     - 10 um, VDD and VSS 5 um apart
     - along the bump rows
   * - M9
     - 1.6 um
     - 10 um, VDD and VSS 5 um apart
     - along the bump columns, and the block's supply pins

The chip must place its bumps on the block's bump grid. The floorplan places
the M8 and M9 straps from the bump positions, so that each 16 um pad covers
two M9 straps of its own net, whichever net it carries. The bump grid of
release 1.2 lies 0.054 um west and 1.485 um north of that of release 1.1, and
the straps and feed points moved with it.

.. list-table:: Bumps (layout of release 1.2, commit 3948dc9)
   :header-rows: 1

   * - Item
     - Value
   * - grid
     - 10 columns by 6 rows at 50 um, 60 bumps
   * - centre of bump (*i*, *j*)
     - x = 25.074 + 50 *i*, y = 32.815 + 50 *j*
   * - net
     - VDD where *i* + *j* is even, VSS where it is odd
   * - M9 straps
     - VDD at x = 2.574 + 10 *k*, VSS 5 um east of each, 50 of each net
   * - M8 straps
     - VDD at y = 10.315 + 10 *k* (31), VSS 5 um north of each but the
       northmost (30)
   * - feed points
     - 3 points 5 um apart on each strap under a pad, 180 for each net,
       listed in ``signoff/spp_top.power.toml``

The drop figures take these feed points as ideal sources. The drop in the
package, the bumps and the chip above M9 is therefore not part of the group's
3%, and you must budget it at chip level. The group's own 3% is shared between
the tile and the top as Plan, IR drop gives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Modes
     - Source
   * - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - func
     - the chip's core clock, which also clocks the link layer and the switch core
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - func
     - the ring master's clock, asynchronous to ``core_clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 4.0 ns (250 MHz)
     - shift, capture
     - the tester, one pin for each phase

Hold the scan clocks low in functional mode, and ``core_clk`` and ``ring_clk``
low in both test modes. Each tile and the top select their clocks with
AND-OR cells, which are not glitch-free, so every clock must be stopped low
while ``scan_mode`` changes. Phase *k* clocks tiles *k* and *k* + 4 (both
their domains), and phase 0 also clocks the top's own registers.

.. list-table:: Clock insertion in ps after the pin (layout of release 1.2, commit 3948dc9)
   :header-rows: 1

   * - Clock and registers
     - SS, earliest to latest
     - SS mean
     - FF mean
   * - ``core_clk``, the top's registers
     - 441.1 to 520.2
     - 481.1
     - 310.4
   * - ``core_clk``, the registers of the eight tiles
     - 446.5 to 512.3
     - 479.1
     - 307.0
   * - ``ring_clk``, the top's registers
     - 259.1 to 323.3
     - 280.0
     - 185.5
   * - ``ring_clk``, the registers of the eight tiles
     - 261.2 to 302.2
     - 281.2
     - 185.9
   * - ``scan_clk0``, in shift
     - 314.7 to 506.2
     -
     -
   * - ``scan_clk1`` to ``scan_clk3``, in shift
     - 304.7 to 517.9
     -
     -

The figures come from the top's final clock reports, with the top's extracted
parasitics. A tile's registers count there as the arrival at the tile's clock
pin plus the earliest and latest insertion of the tile's timing view. The view
has no insertion for ``scan_clk``, so the report takes the earliest insertion
of ``ring_clk`` and the latest of ``core_clk``, and the tiles' shift windows
above are wider than their registers' own. The tile's own report puts its
registers 213.2 to 230.1 ps after its ``scan_clk`` pin at SS (127.8 to
142.3 ps at FF). The phase gaps that the top's shift reports work out from
these wider windows, down to 796.8 ps at SS, are therefore not the figures
that are judged.

The tiles' ``core_clk`` pins are balanced to the mean arrival of the top's own
registers, because every port budget counts from that mean (see Plan, Tile
insertion against the top). The routed layout has one buffer before the
``core_clk`` pin of each eastern tile (2, 3, 6 and 7) and none before the
western ones. The ring and scan clock pins of the tiles are not part of this
balance. In the flat check, the mean arrival at each tile's registers lies
from 5.6 ps before to 1.6 ps after the top's mean at SS, and from 4.1 to
0.1 ps before it at FF.

With the tiles counted as in the clock reports, ``core_clk`` spreads over
79.1 ps at SS and 53.6 ps at FF. The flat checks, which time the tile's
netlist in every instance, judge skew and phase gaps: over all registers of
the group the core skew is 87.9 ps at SS and 59.0 ps at FF, against 100 ps,
and the narrowest gap between two shift phases is 878.5 ps at SS and 910.9 ps
at FF, against 0.8 ns.

Port budgets
~~~~~~~~~~~~

The constraints give the outside of the block a fixed share of each cycle,
counted from the mean clock arrival at the top's own registers (the SS mean
above), not from the clock pin.

.. list-table:: Delay outside the block
   :header-rows: 1

   * - Ports
     - Mode and clock
     - Outside, max
     - Inside
   * - ``lnk<p>_*`` (link layer)
     - func, ``core_clk``
     - 330 ps
     - 943 − 330 − 28 = 585 ps
   * - ``col<c>_*`` (switch core)
     - func, ``core_clk``
     - 470 ps
     - 943 − 470 − 28 = 445 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_up`` (ring master)
     - func, ``ring_clk``
     - 2.0 ns
     - 5.0 − 2.0 − 0.028 = 2.97 ns
   * - ``scan_in``, ``scan_out`` (static)
     - func, ``core_clk``
     - 330 ps
     - 585 ps
   * - ``scan_in``, ``scan_out``
     - shift and capture, the chain's phase
     - 1.5 ns
     - 2.47 ns
   * - every other port
     - shift and capture, the port's phase
     - 1.0 ns
     - 2.97 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - none
     - 943 ps from the pin to the first synchronizer stage, no hold check

In test, the link ports of tile *t* and its chains are on phase *t* mod 4, and
the column ports, the ring ports and the top's chains 64 to 67 are on phase 0.
The minimum outside delay is 0 on every port.

These budgets assume that the link layer, the switch core and the ring master
clock their registers at the mean arrival of the top's own registers, with
which the tiles are balanced. Balance the chip's tree to that insertion, or
take the difference out of the outside budgets. Because the minimum is 0, the
outside must cover its own hold requirement and its clock skew to the group
with its own minimum delay.

Resets and up signals
---------------------

``core_rst_n`` and ``ring_rst_n`` are active low and may change at any time.
Each is synchronized at the top in its own domain and reaches every register
as a synchronous reset, so a domain's clock must run while its reset is low.
Hold a reset low for at least 30 cycles of ``core_clk`` or 8 cycles of
``ring_clk``, the shortest pulses that the bench applies. After a release, wait
for the up signals rather than counting cycles.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - High means
   * - ``lnk<p>_up``
     - out
     - tile *p* is out of core reset and counts credits
   * - ``col<c>_up``
     - out
     - the top is out of core reset and counts column credits
   * - ``ring_up``
     - out
     - the ring domain is out of reset
   * - ``lnk<p>_peer_up``
     - in
     - the link partner is out of reset and holds its credit count

At power-on, hold both resets low while the clocks start, then release them in
either order. You can reset either domain alone at any time, in traffic too.
Interface, Resets gives the outcome at the ports. Each side must then follow
the order below.

Core domain (``core_rst_n``):

1. While ``lnk<p>_up`` is low, the link partner drops its credits and any
   packet in progress. When it rises, the tile returns 7 credits on each VC
   while ``lnk<p>_peer_up`` is high. The partner sends only on credits that
   arrive after the rise.
2. While ``col<c>_up`` is low, the switch core discards the partial packet of
   each VC of that channel. When it rises, the core returns one credit for
   each free entry of each VC, then one as each older flit leaves.
3. A core reset clears every route table and ``CONTROL``. The ring master sees
   the core domain up in ``GROUP_STATUS`` bit 0 and writes them again. Heads
   that arrive before their route is written are dropped and counted in
   ``ROUTE_DROPS``. If you cannot accept these drops, hold ``lnk<p>_peer_up``
   low until the table is written.

Ring domain (``ring_rst_n``):

1. While ``ring_up`` is low, the ring master sends nothing. The access in
   progress is lost without an answer, so the master needs its own time-out
   and retry.
2. The master may send its first word in the first ring cycle in which
   ``ring_up`` is high. Traffic is not disturbed by a ring reset.

Link partner reset (``lnk<p>_peer_up``):

1. The partner drives ``lnk<p>_peer_up`` low for at least one cycle when it
   resets. The tile closes each open packet with a generated poisoned tail and
   cancels the credits it owes.
2. The partner raises it holding no credits. After a low of one cycle, a pulse
   on ``lnk<p>_credit`` in the cycle in which it is high again is a credit
   that the partner holds, and the tile counts it. The tile returns one credit
   for each free entry not already counted as held, then one as each older
   flit leaves.

The column channels have no up signal from the switch core toward the group.
If the switch core is reset, reset the group's core domain with it.

Link partner, switch core and ring master
-----------------------------------------

The link partner presents a flit only with a credit of its VC, and may use a
credit from the cycle that begins at the edge where it samples the pulse on
``lnk<p>_credit``. It sends packets of 1 to 8 flits on one VC with the CRCs of
Interface, CRC definitions. A partner that registers ``lnk<p>_credit`` before
use adds one cycle to the credit loop, and one VC alone then reaches 7/8 of a
flit a cycle (see Plan, Latency and the credit loop). A partner that stops in
mid-packet for ``CONTROL.timeout`` cycles while it holds credits has its packet
closed with a poisoned tail.

The switch core holds at most 15 entries for each VC of a channel and accepts
every flit for which it returned a credit. It accepts poisoned packets and
generated tails, which have a zero body and CRC and tail and poison set in the
sideband. To keep one VC alone at line rate, it must pulse each credit no more
than 10 cycles after the flit was on the column pins.

The ring master keeps at most one request on the ring. An answer with status 1
means that the core domain is in reset, and the access can be repeated once
``GROUP_STATUS`` bit 0 is set.

Test
----

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``ring_clk``
   * - shift
     - 1
     - 1
     - all four scan phases, staggered
   * - capture
     - 1
     - 0
     - one scan phase in each capture cycle

In shift, phase *k* rises *k* × 1.0 ns into each 4.0 ns cycle and stays high
for 2.0 ns. The stagger spreads the shift current, and the arrival windows of
neighbouring phases must stay at least 0.8 ns apart.

In capture, pulse exactly one phase in each capture cycle and hold the other
three low, with at least 4.0 ns from one pulse to the next. Your patterns must
keep this rule, because the capture constraints depend on it. They time a path
between two phases only as a 4.0 ns maximum delay with no hold check, which is
safe only while the data that another phase launched is static when a register
captures. ATPG must therefore model the four phases as separate clocks of
which at most one pulses in a capture cycle.

``scan_mode`` and ``scan_en`` are held by case analysis in each mode, and
their changes are not timed. Change ``scan_en`` only while all four phases are
low, and leave a full 4.0 ns before the next pulse. Hold ``core_rst_n`` and
``ring_rst_n`` at the levels that the patterns give, since both synchronizers
run on phase 0 in test.

.. list-table:: Scan chains (layout of release 1.2, commit 3948dc9)
   :header-rows: 1

   * - Chains
     - Level
     - Phase
     - Flops
     - Inverting
   * - 8\ *t*, 8\ *t* + 2, 8\ *t* + 5
     - tile *t*
     - *t* mod 4
     - 1,298 each
     - no
   * - 8\ *t* + 1, 8\ *t* + 3, 8\ *t* + 4, 8\ *t* + 6, 8\ *t* + 7
     - tile *t*
     - *t* mod 4
     - 1,297 each
     - yes
   * - 64 to 66
     - top
     - 0
     - 1,008 each
     - no
   * - 67
     - top
     - 0
     - 1,007
     - yes

The 68 chains hold 87,063 flops. The kit's scan flops have only a QN output,
so a chain with an odd number of flops inverts. Scan chain definitions gives
the order of the flops in each chain. No chain leaves its phase group, so no
scan path joins two phases. A pattern takes 1,298 shift cycles, the length of
the longest chain (5.19 us at 4.0 ns), and the results of one pattern shift
out while the next shifts in.

To enter test mode, hold ``core_clk``, ``ring_clk`` and the four phases low,
set ``scan_mode`` to 1, then set ``scan_en`` for shift or capture as above. To
return to functional mode, hold every clock low, set ``scan_en`` and
``scan_mode`` to 0, start ``core_clk`` and ``ring_clk`` and reset both domains.

Power
-----

.. list-table:: Power at the typical corner, 0.7 V (layout of release 1.2, commit 3948dc9)
   :header-rows: 1

   * - Figure
     - Tile
     - Group
   * - full load, over the workload's peak window
     - 19.60 mW
     - 220.9 mW
   * - the whole workload run (sign-off)
     - 5.28 mW
     - 62.4 mW
   * - idle: links up, route tables written, no traffic
     - 1.77 mW
     - 18.37 mW
   * - idle against full load (limit 15%)
     - 9.03%
     - 8.32%
   * - 1.25 times the peak, as taken for the drop
     - 24.48 mW
     - 270.2 mW
   * - shift, every register toggling once in two shift cycles
     - 7.73 mW
     - 80.51 mW

The group's figures add the top's own power to eight tiles at the tile's
figures. The workload is all eight ports at line rate with random payloads and
permutation traffic.

.. list-table:: Static drop, percent of 0.7 V, VDD and VSS (layout of release 1.2, commit 3948dc9)
   :header-rows: 1

   * - Load
     - Tile, from its M6 pins
     - Top, from the bumps
     - Sum
     - Limit
   * - 1.25 times the peak
     - 0.47, 0.49
     - 1.69, 1.60
     - 2.16, 2.09
     - 3
   * - shift
     - 0.13, 0.13
     - 0.44, 0.42
     - 0.57, 0.55
     - 3
   * - the whole workload run (sign-off)
     - 0.13 on the worse rail
     - 0.63 on the worse rail
     -
     - 0.5 tile, 1.9 top

The tile is fed where the top's M7 straps, 5.4 um apart for each net, cross
its M6 supply pins, and its own M5 straps stand 2.7 um apart, as in release
1.1. Most of the drop at peak is the top's, and its worst cells lie in the
middle of the spine.

What was checked
----------------

The release run of release 1.2 gave SIGNOFF PASS for the tile and for the top in functional, scan shift
and scan capture modes, and the project's own checks ran on the same layouts.
Of those, the spine check fails: the top's final global route leaves 2
horizontal gcell edges over the router's capacity in the middle of the spine,
and detailed routing ends with no violation. The table says what each check
covered and what it left out.

.. list-table:: Checks of the layout of release 1.2, commit 3948dc9
   :header-rows: 1
   :widths: 20 30 50

   * - Check
     - Run on
     - Not covered
   * - testbench
     - the group's RTL, with the tile inside it, 12 runs
     - The fairness bound of Interface, Fairness rests on an argument. The
       bench holds the allocator to tighter limits only in the cases it sets
       up, and the protocol models check the rules at their smallest size.
   * - gate-level simulation
     - synthesized and routed netlists of both levels, from three random
       starts and from all ones
     - Cells have no delay, and no simulation with back-annotated timing was
       run.
   * - equivalence
     - routed against synthesized netlist and RTL, both levels
     - ``scan_en`` is held at 0 and the scan outputs are not compared. In
       release 1.1, 65 of the tile's 31,489 compare points rested on 20,000
       random cycles; that count was not read for release 1.2.
   * - static timing
     - every mode at SS and FF, extracted parasitics, 5% derate, each level
     - The top is timed with the tile's Liberty views. One set of RC rules
       serves both corners, and crosstalk is not analysed.
   * - flat timing, skew, phase gaps
     - the group timed flat in every mode at SS and FF
     - Met in every mode. Every port counts from the top's own register, as
       in the top's sign-off. Setup at SS in func has 10.5 ps to spare, on the
       request path into the allocator's ready registers.
   * - clock-domain crossings
     - both levels
     - The structure is checked, not the data's stability. Shift is not
       searched, and the top does not see crossings inside the tile.
   * - DRC
     - the GDS of each level, the top's with its tiles merged, with the flow's
       KLayout deck
     - ASAP7 has no sign-off deck. The deck ran on 36 of the tile's 144
       windows of 10 um and on 327 of the top's 1,632, and on two more draws
       of each. Rules that stock blocks
       also break are not judged. Density rules were not run, and the GDS
       has no metal fill.
   * - LVS
     - both levels
     - The metal and vias of the GDS are traced to the cells' pins, and no
       device is extracted. At the top, each tile is traced to its pins only.
   * - antennas
     - not run
     - ASAP7 has no antenna rules.
   * - power
     - routed netlists with parasitics, typical corner
     - Activity comes from a simulation without cell delays, so glitch power
       is left out.
   * - static drop
     - both levels, at the workload, at 1.25 times the peak and in shift
     - Static only, with ideal sources at the feed points and no package
       model. Current density is not judged.
   * - scan
     - a shift simulation of all 68 chains in the routed netlists
     - No ATPG patterns were generated. Fault coverage was measured only for
       the release 1.3 ECO's new cells in capture (``make eco-faults``).
   * - reset state
     - four-state simulation of both netlists from an unknown state
     -
   * - spine congestion
     - global route of the top
     - 2 horizontal gcell edges exceed the router's capacity, in the middle
       of the spine. Detailed routing ends with no violation. This is open.

Hand-off files
--------------

``make handoff`` builds the files below from the routed layouts.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - GDS
     - the group merged with its eight tiles and the kit's cell layouts
   * - netlists
     - routed Verilog of the group and the tile, with scan
   * - LEF
     - abstracts of the group and the tile, with pins, obstructions and
       supply pins
   * - Liberty
     - timing views of the group and the tile at SS, TT and FF
   * - SPEF
     - parasitics of the group and the tile, extracted from the routed layout
   * - SDC
     - constraints of the group for the func, shift and capture modes
   * - scan chain definitions
     - order, length, phase and inversion of each of the 68 chains, in the
       format of Scan chain definitions
   * - IR results
     - static drop on each rail of each level, at 1.25 times the peak and in
       shift
   * - manifest
     - the list of the hand-off files
