Neston-SPP plan
===============

Neston-SPP is the ingress group of a 64-port scale-up switch. The chip carries
eight of these groups. Each group has eight identical port tiles, and each tile
takes one 256-bit flit a cycle from a credit-based link, checks its link CRC,
looks up its route, patches the head's header and link CRC, checks the packet's
end-to-end CRC and holds the flit in a skid buffer with four VCs. The group top
arbitrates the tiles onto eight column channels to the switch core through an
8x8 crossbar. A register ring on a separate clock programs and reads the tiles.
The design is built in ASAP7 for a core clock of 1.06 GHz (0.943 ns), and at
one flit per port per cycle the group carries 8 × 256 bits × 1.06 GHz =
2.17 Tb/s raw.

You will find the ports, formats, registers and the outcome of each case at
the ports in Interface, and they are not repeated here. Where a figure will come
from a run, this page gives only its budget.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Synthesized cells
     - Registers
   * - tile
     - ``spp_tile``
     - ``u_tile0`` to ``u_tile7``
     - 27,000
     - 23,458
     - 10,379
   * - top
     - ``spp_top``
     - one
     - 20,000 of its own
     - 25,766 of its own
     - 4,031

The tile is hardened once and placed eight times. There are no macros. The
synthesized counts come from ``make tile-synth`` and ``make top-synth`` at SS
with ``SKID_DEPTH`` at 7, and the top's synthesis reports 25,774 cells because
it counts the eight tile instances as well. The group synthesizes to
8 × 23,458 + 25,766 = 213,430 cells against the 236,000 planned, of which
49,224 are unique against 47,000. The sign-off configurations are ``spp_tile``
and ``spp_top``.

The tile is 13% under its estimate. Its registers are close to it (10,379
against 9,908 at a depth of 7), but its logic came to about 13,100 cells
against the 18,200 assumed. Nearly half of the tile's cells are flops, and three
quarters of those are in the skid buffer.

.. list-table:: Tile flops by block (synthesized, depth 7)
   :header-rows: 1

   * - Block
     - Flops
   * - skid buffer entries, 4 VCs × 7 entries × 275 bits (flit, sideband bits
       15:2, output channel and VC)
     - 7,700
   * - skid buffer order and write pointers
     - 192
   * - pipeline T0 to T3 (flit, sideband, route, VC select, valid bits, head patch)
     - 843
   * - link check partial sums and data term
     - 129
   * - end-to-end CRC state, 4 × 32 bits
     - 128
   * - packet state and idle timers
     - 122
   * - route table, 64 entries × 6 bits
     - 384
   * - crossbar edge register
     - 272
   * - request and link credit state
     - 168
   * - ring node and register agent
     - 230
   * - event counters and ``CONTROL``
     - 209
   * - peer and link up state
     - 2
   * - total
     - 10,379

The top is 29% over its estimate, and the allocator holds more than half of
its cells. The table splits the top's own cells by fan-in cone. A logic cell
counts for the block whose registers or outputs it feeds, and a cell that feeds
two blocks is counted apart. ``python3 scripts/top_cells.py build/spp_top/synth/spp_top.v``
gives the split.

.. list-table:: Top cells by block (synthesized)
   :header-rows: 1

   * - Block
     - Registers
     - Other cells
     - Total
   * - crossbar multiplexers, 8 channels × 272 bits × 8 tiles
     - 0
     - 8,975
     - 8,975
   * - column registers, credit registers and their 8 clock gates
     - 2,288
     - 144
     - 2,432
   * - allocator, 8 channel arbiters over 32 output VCs
     - 1,552
     - 12,198
     - 13,750
   * - select inverters shared by the allocator and the columns
     - 0
     - 15
     - 15
   * - top ring node
     - 158
     - 373
     - 531
   * - reset synchronizers and copies
     - 33
     - 20
     - 53
   * - clock multiplexers
     - 0
     - 4
     - 4
   * - scan output drivers and tie cells
     - 0
     - 6
     - 6
   * - port buffers
     - 0
     - 0
     - 0
   * - total
     - 4,031
     - 21,735
     - 25,766

The estimate counted about 700 allocator flops (locks, credit counts and
pointers of the 32 output VCs, and the registered ``xb_ready``). The
allocator holds 2,928: ``xb_ready`` (256), the locks (352), the waiting sets
(256), their turns (256), the open bits for heads (256) and the order in
which their members joined (896, one bit per pair of tiles), the round robin
masks (280), the refusal counts (128), the credit counts (128), and the
select and grant registers (120). Each column holds 286
flops: the 272-bit flit and sideband register, the delayed select (9) and the
credit and valid registers (5).

Synthesis buffers no port, because the layout places the port buffers. In the
layout of commit 8fffd47 the top holds 2,297 input and 1,087 output buffers,
and 3 more on inputs that reach logic directly.

The modules synthesized alone
(``make -f Makefile -f scripts/top_parts.mk top-parts``) add up to 25,442
cells, 1.3% less than the top as a whole: the allocator 13,645, each column
1,404, the ring node 497, the two reset synchronizers 64 and the clock
multiplexers 4.

Skid depth
~~~~~~~~~~

The depth of each VC's skid buffer is the parameter ``SKID_DEPTH``, and it is 7.
The requirements accept 4 to 7, and the rule was to take 6 or 7, whichever
brings the first synthesized tile nearer 27,000 cells. The first synthesis at
SS gave 22,276 cells at 6 and 24,203 at 7, so 7 is the nearer one. The link
credit loop became 7 cycles when the grant was registered (see Latency and the
credit loop below), and one VC alone needs 7 entries to run at line rate, so
the two reasons agree.

Data flow
---------

A flit enters tile *p* at its link pins, on the north edge for tiles 0 to 3 and
on the south edge for tiles 4 to 7. It passes the pipeline stages T0 to T3 and
is written into the skid buffer of its VC. The tile requests the crossbar for
the oldest flit of one VC a cycle. A granted flit is loaded into the crossbar
register at the inner edge of the tile and driven onto the tile's 272-bit bus in
the next cycle. Each bus runs the length of the spine, because every channel
multiplexer takes all eight of them. The channel's AND-OR multiplexer selects
the granted bus, the column output register takes the flit, and it leaves on
the column pins, on the west edge for channels 0 to 3 and on the east edge for
4 to 7.

Credits travel the other way. The tile returns a link credit on ``lnk_credit``
when an entry is granted or its flit is dropped. The switch core returns column
credits on ``col<c>_credit``, and the top counts them for each output VC.

The ring word enters on the west, passes the top's node and then tiles 0, 1, 2,
3, 7, 6, 5 and 4, and returns to ``ring_out`` on the west.

Tile pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - T0
     - link input register (flit, sideband, valid) at the pins
   * - T1
     - link check reduced to 64 partial XORs, route table read by destination
       group, first half of the end-to-end data term
   * - T2
     - link check folded to one pass bit, new header fields (hop count plus
       one, output VC), delta of old and new fields, end-to-end data term
       complete
   * - T3
     - patched link CRC, end-to-end state update for the flit's VC, packet
       rules, skid buffer write
   * - T4
     - request and grant across the tile edge, crossbar register load

Link check and CRC patch
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 32 link check bits is an XOR tree over about 110 body bits. T1
splits each tree into two halves and registers the 64 partial results, and T2
folds them, compares them with the received CRC and keeps one pass bit. The
trees are wire-bound and dense in power, so they are placed next to the T0
registers along the outer edge of the tile. A flit that fails is poisoned
before the buffer write and counted.

T2 forms the head's new hop count and output VC from the route entry, and the
6-bit delta of old and new header bits 13:8. T3 multiplies the delta by the
CRC matrix of those six bit positions (each CRC bit is an XOR of at most six
delta bits) and adds the result into the received link CRC. Nothing is
recomputed, so a head that arrived with a bad link CRC leaves with a bad one
(see Interface, CRC definitions).

End-to-end CRC
~~~~~~~~~~~~~~

Each VC has one 32-bit state register. T1 and T2 compute the data term of the
masked 224-bit body through the 224-by-32 CRC matrix, split in two halves like
the link check. T3 advances the old state over 224 bits with a 32-by-32 matrix
and adds the data term. The loop that must close in one cycle therefore holds
only that matrix and one XOR. A tail
compares the new state with its ``body[223:192]``. The head has left by then,
so a mismatch poisons the tail.

Routing and packet rules
~~~~~~~~~~~~~~~~~~~~~~~~

T1 reads the route entry indexed by ``body[5:0]`` of the T0 register. Core reset
clears all valid bits. T3 applies the packet rules of each VC (see Interface,
Packet rules). A head that hits an invalid entry drops its packet up to the
tail, and each dropped flit owes its credit. A flit that breaks the framing of
its VC closes the open packet as a poisoned tail, or is dropped when no packet
is open.

A packet is also closed by a generated poisoned tail when its VC stays idle for
``CONTROL.timeout`` cycles or when ``lnk_peer_up`` falls. The generated tail
needs no buffer entry. It is kept as a flag behind the VC's buffered flits, so
an output VC lock is always released.

The idle timer of a VC counts only while a packet is open, no flit of the VC
arrives, and the partner holds at least one credit of that VC. When the switch
core holds back column credits, the tile's buffer fills and the partner runs
out of credits, which stops the timer. Backpressure therefore never closes a
good packet (see Interface, Idle time-out).

Skid buffer and link credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each VC has a FIFO of ``SKID_DEPTH`` entries of 275 bits: the flit, the
sideband, and the route's output channel and VC. Sideband bits 1:0 equal the
output VC and are not stored twice. Each entry is written through
its own clock gate, so the buffer needs no write-enable multiplexers. The read
side selects the oldest entry of the granted VC into the crossbar register.

For each VC the tile counts the credits that the partner holds and the credits
that it owes. A credit is owed when its entry is granted or its flit is
dropped, and at most one pulse a cycle leaves on each VC. A credit can lag its
grant this way but is not lost.

``lnk_peer_up`` tells the tile whether the link partner is out of reset. When
it falls, the tile counts the partner as holding no credits, cancels the pulses
it owes and closes each open packet with a generated poisoned tail. While it is
low, the tile ignores ``lnk_valid``. When it rises, the tile returns one credit
for each free entry of each VC, and one more as each older flit leaves (see
Interface, Up signals and link resets).

Crossbar request
~~~~~~~~~~~~~~~~

The tile presents one request a cycle from a register at its edge, for the
oldest flit of a VC that it picks among its ready VCs, the one granted least
recently. The tile keeps the order of the last grants of its four VCs in six
bits, once counting each request as granted and once counting only the grants.
After a refusal it picks from the second, so a VC that is refused keeps its
turn while the tile serves a VC of another output VC. Without that, the VC
after the one on the other output VC would win every time that the contended
output VC became free. The request carries the input VC, and a head is not picked while another VC of the
same tile holds its output VC. The grant comes back from a register at the top
in the next cycle. The tile computes each request before it knows the outcome
of the one before, as if that one had been granted. When it was refused, the
top ignores the speculative request and the tile asks again from its real
state. A granted flit is loaded through a clock gate into the crossbar register,
which drives ``xb_flit`` and ``xb_side`` in the cycle after the grant is seen.
The request and grant pins sit at the end of the inner edge nearest the spine's
centre.

Top
---

Allocator
~~~~~~~~~

The allocator sits at the centre of the spine. For each output channel and VC
it keeps a lock (free, or held by one tile and input VC) and a 4-bit credit
count. Heads that want a free output VC with a credit compete by a round robin
over the eight tiles that belongs to that output VC and moves only when a head
is granted on it. Each channel then grants one eligible request, first by the
number of times in a row that its tile was refused while eligible and then by
a round robin over the tiles, which moves past the winner at each grant. A body
or tail is eligible only for the owner of the lock. A head winner that the
channel refuses keeps the turn (see below), and the free output VC stays
closed to other heads until it can ask again.
The rules and their order are given in Interface, Allocator, and the bounds
that follow from them in Interface, Fairness.

Each output VC also keeps a queue of waiting tiles, a set whose members are
ordered by the cycle in which they joined, with one bit for each pair of
tiles. A tile whose head is refused joins behind the members, and tiles that
join in one cycle are ordered by the output VC's round robin. While tiles
wait, the free output VC has a turn, registered with ``xb_ready``: one waiting
tile to which ``xb_ready`` shows it, besides the tiles that are not waiting,
which can then ask and join. A tile asks in the cycle after ``xb_ready`` shows
it the output VC, so a head of the tile whose turn it was is the only head
that can be granted there while tiles wait, and the turn then moves on to the
oldest other waiting tile, one cycle ahead of the grant. After a one-flit
packet the next waiting tile asks in the very next cycle. A longer packet
takes the lock, the next tile's head is refused once, and the turn comes
back to the oldest waiting tile after the tail. A tile that streams packets
to one output VC takes it with its speculative head in the cycle after its
own tail while no tile waits, and joins behind the waiting tiles when some
do, so tiles that want one output VC are served one packet each in the order
in which they first asked. A waiting tile sees the output VC only in its
turn, and a turn that it does not take passes on, so no tile holds its
requests on an output VC that it cannot be granted.

Because ``xb_ready`` shows the turn to the next tile in the cycle in which a
head is asked for, it cannot show the same output VC to that head's own
tile for its next flit. The tile therefore requests the flit after a head of
a longer packet without ``xb_ready``, and the top checks the lock and credit
as for any body flit (Interface, Crossbar interface).

``xb_ready``, the turns and the open bits that admit heads in the next cycle
are registered from the locks, waiting sets, join orders and credits as they
stand after the cycle's grants, joins and credit returns. The allocator and
credit rules are model-checked in Protocol models.

Crossbar and column registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output channel has an AND-OR multiplexer over the eight tile buses,
steered by a one-hot select that is registered at the grant and delayed one
more cycle, to meet the flit that the tile loads after it sees its grant. Channels 0 to 3
have their multiplexers and column output registers in the west half of the
spine, and channels 4 to 7 in the east half. The flit and sideband registers
of a channel load through a clock gate enabled by the registered grant, and
``col<c>_valid`` is on the ungated clock.

Each output VC's credit counter starts at zero when core reset ends and
ignores ``col<c>_credit`` while ``col<c>_up`` is low. After ``col<c>_up`` rises,
the switch core returns one credit for each free entry and then one as each
older flit leaves, and a counter cannot exceed the core's 15 entries.
The credit inputs are registered at the pins, and a credit can be used by a
grant two cycles after its pulse.

Register ring
~~~~~~~~~~~~~

The top's node (node 8) holds ``GROUP_STATUS`` and ``SCRATCH`` in the ring
domain. The ring threads tiles 0, 1, 2, 3, 7, 6, 5 and 4, so it crosses the
spine's centre only twice, and each node registers the 64-bit word once. A
tile's node hands each access to its register agent in the core domain through
a four-phase handshake, idle with request and acknowledge low, over two-flop
synchronizers. Address, data and direction stay stable until the acknowledge
has fallen. The agent ignores requests while the ring domain is in reset, and
the node answers status 1 while the core domain is in reset.

Reset and test control
~~~~~~~~~~~~~~~~~~~~~~

The west end of the spine holds the reset synchronizers, the clock multiplexers
for the top's own registers and the root of the ``scan_en`` buffer tree.

Release 1.4: chains by clock gate and a lower tile
--------------------------------------------------

Release 1.4 keeps release 1.3's function and changes the tile's scan stitch,
the tile's height and the spine's height, inside the same outline. The
sections below (Tile size, Spine, Die outline, Scan and test, Paths across the
tile edge) give the figures of release 1.4, and this section gives how they
were derived.

Scan stitch
~~~~~~~~~~~

In release 1.3 the tile's chains ran by place, and 8,722 of its 10,371 scan
shift hops joined registers under two different clock gates. Each such hop
loses the common clock path's credit and sits at the flow's hold margin, and
the hold buffers on them were most of the tile's 7.03% of cell area in hold
buffers (Hold buffers of the tile in the run records of release 1.2).

The tile's chains now run by clock gate first and then by place. The stitch
groups the scan flops by the cell that drives their clock pin after global
placement (one of the tile's 50 clock gates, or the core or ring clock
multiplexer for ungated registers, 52 groups in all). It walks the groups from the core's
south-west corner: each group is one run, entered at the flop nearest to where
the last run ended and followed from flop to nearest flop, and the next group
is the one with a flop nearest to that end. The whole order is then cut into 8
chains of equal flop count (1,297 or 1,298 registers each, as in release 1.3),
with the same ``scan_in`` and ``scan_out`` ports and the tile's one scan phase.
A flop that alone feeds another flop's data pin under the same clock gate,
such as a synchronizer's first stage, keeps that flop next in its chain. On
the tile of release 1.3, this order leaves about 50 hops between two clock
gates (one at each change of run and chain), against 743 in the trial of
release 1.2 that kept pipeline pairs together across gates.

No chain begins or ends on a register outside the core clock's domain. Where
the cut leaves a chain's first or last register on the ring clock's
multiplexer, the stitch moves the nearest segment of the core's domain to that
end, and it stops the flow if a chain still begins or ends outside the core
domain. The top keeps its stitch by place (4 chains), since its hold buffers
are 0.81% of its cell area, with the same rule at the ends.

The scan crossing entries of the sign-off that followed the chain order follow
from this rule:

- The tile's entry for chains that end on ring node registers
  (``u_ring_node.ring_out_data`` to ``scan_out``) is dropped: no chain ends on
  a ring-domain register.
- The top's entry for ``scan_in`` into the tiles' chains that begin on
  ring-domain registers is dropped: every tile chain begins on a core-domain
  register.
- The top's entry for the tiles' ``scan_out`` that leave ring-domain
  registers is dropped for the same reason.
- The top's entry for its own chain that ended on a ring reset register
  (``u_ring_reset.rst[7]``, after release 1.2's placement) is dropped: the
  top's chains end on core-domain registers whatever the placement.

A new placement can no longer need an entry of this kind, because the stitch
refuses the order that would.
The top's functional constraints also lose their two ``set_max_delay``
bounds from ``scan_in`` to ``ring_clk`` and from ``ring_clk`` to
``scan_out``, which bounded the same ports at ring-domain registers and now
match no path.

The four shift phases stay as they are: a tile's chains all run on its
``scan_clk``, and no chain leaves its phase group.

Tile sizing
~~~~~~~~~~~

The tile's core was sized at a growth of 1.135 over the synthesized logic,
which included 7.03% of cell area in hold buffers. The trial of release 1.2
that stitched by clock gate routed at 49.5% in the core where the release's
tile routed at 51.9%, with its hold buffers at 2.60%. The growth with chains
by clock gate is therefore 1.135 × 49.5 / 51.9 = 1.083. The core keeps its
2,074 sites (111.996 um), so that the pin order and pitch on the outer and
inner edges and the group's width stay, and its height is sized for 52%
routed at that growth:

- logic: 4,526.0 um² of synthesized cells, 756.6 um² of scan swap for 10,379
  flops and 54.7 um² of port buffers, 5,337.3 um² in all
- rows = ⌈5,337.3 × 1.083 / (0.52 × 111.996 × 0.27 − taps of a row)⌉ = 373
- core 111.996 by 100.71 um (11,279 um²), 49.1% placed and 51.9% routed as
  sized; tile 114.156 by 102.87 um with the margins of 20 sites and 4 rows

The tile is 4.32 um lower than release 1.3's 107.19 um, and 4.1% smaller in
area (11,743 against 12,236 um²). The outer and inner edges keep their pin
groups, order and span (110.156 um), so the mean pin pitches stay 0.395 and
0.234 um. The outline goes into the tile's sign-off configuration as its
``die_area_um2`` goal (114.156 × 102.87 = 11,743 um²). The floorplan script
derives the rows from the synthesized netlist and stops nowhere on the
release's old height.

The core is sized again if the growth comes out above 1.106, where the tile
routes above 53%, or below 1.064, where it routes under 51%.

Group outline, grid and bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline stays 500.148 by 315.63 um (157,862 um², 1.585 to 1, within the
goal of 158,000 um² and the range of 1.55 to 1.65). The two tile rows free
2 × 4.32 = 8.64 um, which the spine takes whole:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3
     - Release 1.4
   * - north and south margins
     - 3.75 um (3.78 on the rows)
     - same
   * - tile rows
     - 2 × 107.19 um
     - 2 × 102.87 um
   * - spine
     - 93.5 um (93.69 on the rows, y 110.97 to 204.66)
     - 102.14 um (102.33 on the rows, y 106.65 to 208.98)
   * - channels
     - 4.212, 4.752, 4.212 um
     - same
   * - die
     - 500.148 × 315.63 um
     - same

At about 39.3 usable horizontal tracks a micron, the spine's centre gains
about 340 tracks, from about 3,680 to about 4,020 for the same 3,378 nets.

The bumps stay at ten by six on the 50 um pitch, centred on the unchanged
outline, and the M8 and M9 straps and the feed points stay where they are
(the floorplan script writes the same 360 feed points as release 1.3). The
top's grid is laid from the unchanged core, so its
straps keep their positions, and only the pieces that the tiles' halos cut
move with the tiles' edges. The tiles' lower edges move: the
south row's top edge from y 110.97 to 106.65 um and the north row's bottom edge
from y 204.66 to 208.98 um. The thinned band of rail vias in the middle of the
spine (Spine) is found from the tiles' edges and grows with the spine; the
five rows beside each tile row keep every stack as before.

For chip integration the outline, the bumps and every pin on the west and east
edges stay. The link pins on the north and south edges keep their x positions.
Only the tiles' inner pins, which stand inside the die, move with the tiles.

Request, grant and crossbar paths across the taller spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile's inner edge stands 4.32 um further from the spine's centre line.
Every path between a tile's inner edge and the centre gains that wire once,
about 4.0 ps at the 0.93 ps/um that the loop budget assumes for buffered
wire (4.2 ps with 5% derate):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3 margin
     - Added wire and delay
     - Expected margin
   * - request, tile register to allocator (top sign-off)
     - +7.2 ps
     - 4.32 um, about 4.2 ps
     - about +3 ps
   * - request, flat timing
     - +10.5 ps
     - 4.32 um, about 4.2 ps
     - about +6 ps
   * - grant, top register to tile (flat)
     - +41.3 ps
     - 4.32 um, about 4.2 ps
     - about +37 ps
   * - farthest crossbar buses, tile 3 to column 0 and tile 4 to column 7
     - met at the top's sign-off
     - 4.32 um, about 4.2 ps
     - the top's own slack less 4.2 ps

The tile's flow holds its crossbar data to 715 ps against the 700 ps budget,
but the top's sign-off already counts that reserve in its slack, so the added
wire comes out of the top's own margin on the two diagonal buses. The
request, the grant and both diagonals are read on the layout.

The request's expected margin is thin. The layout therefore keeps every
measure that set it: the eastern tiles mirrored so that all request pins lie
within 125 um of the centre, the allocator placed at the spine's centre above
and below the column bands, and the 30 um column bands centred on the spine's
middle, so that the bands and the allocator keep their distances to each other
and each gains the same 4.32 um to the tiles. The request and grant pins stay
at the ends of the tile's inner edge that face the centre. The top's repairs
at high effort stay, and the margin is judged on the layout.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

- Tile: hold buffers at most 3% of the tile's cell area (release 1.3:
  7.03%), routed utilization 52 ± 1%, and every tile target of release 1.3:
  setup and hold in func, shift and capture at SS and FF, SLVT under its
  share, idle power, drop at 1.25 times peak and in shift within the tile's
  share, and DRC on three draws.
- Group: setup and hold in every mode at SS and FF, flat timing, core skew
  at most 100 ps, scan phase windows at least 0.8 ns apart, SLVT and
  hold-buffer shares, idle power, drop at 1.25 times peak and in shift with
  the levels' shares, head latency at most 8 cycles, one flit per port per
  cycle, the 68 chains shifting, and the spine check (no gcell edge over
  capacity).
- Release 1.4 goes out only if its layouts meet every target that release 1.3
  met and the tile's hold buffers fall to 3% or less.

Floorplan
---------

The tiles sit in two rows of four on either side of a horizontal spine, with
each tile's link pins facing the die edge and its crossbar pins facing the
spine. The north row holds tiles 0 to 3 and the south row tiles 4 to 7. The
tiles of the western half (0, 1, 4 and 5) stand in R0 in the north row and MX
in the south row. The tiles of the eastern half (2, 3, 6 and 7) are mirrored
about the y axis as well, MY in the north row and R180 in the south row, so
that the request and grant pins, which end the inner edge, face the spine's
centre in every tile (Paths across the tile edge). The clock, reset and test
pins stand at the middle of the inner edge, so mirroring leaves them in place.

Tile size
~~~~~~~~~

The tile's core is sized from its synthesized netlist at 52% routed
utilization. The scan flops, one buffer for each port bit and the taps are
added to the synthesized cell area, and the sum is grown by 1.083 for the
clock trees, the scan enable tree, hold buffers and repair (Tile sizing above).
The core keeps the 2,074 sites of releases 1.2 and 1.3 and takes the rows that
this area needs: 373 rows (111.996 by 100.71 um, 11,279 um²), where releases
1.2 and 1.3 had 389 rows (105.03 um) at a growth of 1.135. With margins of 20
sites and 4 rows the tile is 114.156 by 102.87 um.

The pins of each group are cut into slices of four bits, each with its own
span of the edge, so that the pin placer spreads them along the whole edge.
The placement density is 0.55, close to the core's utilization, so the cells
cover the whole core.

.. list-table:: Tile edges
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Mean pitch (release 1.1)
     - Least pitch
   * - outer (link)
     - 279
     - 110.156 um
     - 0.395 um (0.380 um)
     - 0.096 um, two M5 tracks
   * - inner (control, ring, crossbar, request)
     - 471
     - 110.156 um
     - 0.234 um (0.225 um)
     - 0.096 um, two M5 tracks

Channels
~~~~~~~~

The channels between the tiles of a row carry no signal by design. A tile has
pins only on its outer and inner edges, and the link ports stand over their
own tile on the die edge, so no wire needs to pass between two tiles. No cell
stands in a channel either, because the tap script drops row pieces narrower
than 11 um, and a channel's row piece is the channel less the tiles' halos of
1.08 um on each side. A channel holds only the top's grid where it crosses:
the M5 and M7 straps (5.4 um apart for each net), the M6 straps and the M8 and
M9 straps. The channels are therefore cut from 10 um to 4.5 um (4.1 to 4.9 um
once each tile stands on the site and M5 track grid). The 16.5 um saved in
the width makes each tile 4.1 um wider, and the tile, at the same area, 4.05
um lower. In the routed layout of release 1.1 no cell stands in a channel,
and the router ran 13 nets along two of the six channels (on M3 to M7, such
as a net from the south margin to the spine on M3), while the other nets in a
channel reach at most 1 um into its mouth (Channels of release 1.1 in the run
records of release 1.2). A channel of 4.2 um still has about 115 M3 and 85 M5
tracks for such nets.

Spine
~~~~~

The spine carries the crossbar buses east and west on M2, M4 and M6. Every
tile's bus feeds columns in both halves, so every bus wire crosses the spine's
centre wherever the multiplexers stand.

.. list-table:: Nets at the spine's centre, routed layout of release 1.1
   :header-rows: 1

   * - Nets
     - Count
   * - crossbar buses
     - 2,044
   * - the top's own logic (allocator, credit and column control)
     - 779
   * - ring
     - 131
   * - requests and grants
     - 112
   * - scan chains of the eastern tiles
     - 64
   * - resets, test and clocks
     - 12
   * - total
     - 3,142

In release 1.1 the spine was 80 um tall and the spine check counted 3,142
usable horizontal tracks at its centre, the same as the nets that cross it.
The final global route left four gcell edges over the router's capacity, and
the router's guides over the middle 120 um of the spine reached its capacity
on average (Use of the spine's tracks in the run records). Column bands of 36
and 40 um, local spreading, a route without timing weights and an 83 um spine
each moved the edges over capacity without removing them. A cure needs
materially more horizontal tracks over the spine's middle, or fewer wires
across it.

The usable tracks grow with the spine's height at about 39.3 a micron. The
spine was 93.5 um (93.69 um once the tiles stand on the rows) in releases 1.2
and 1.3, which gave about 3,680 usable tracks at the centre, paid for by the
narrower channels (8.1 um of height), the north and south margins of 3.75 um
(2.5 um) and the rest of the margin to the area goal (2.9 um). In release 1.4
it also takes the 8.64 um that the two lower tile rows free, and is 102.14 um
(102.33 um on the rows, about 4,020 usable tracks).

Height alone did not close the spine. At 90 um the final global route still
left 24 to 32 gcell edges over capacity, and every one of them stood in a
gcell column that held an M5 strap (Trials in the run records of release
1.2). Each strap drops a via stack onto every rail of its net, and the M2 and
M4 pads of the stacks took 6 to 9 of the 26 horizontal tracks of each gcell
edge along the strap, so that every strap column was the narrowest cut across
the spine. Three changes to the top's grid open those columns:

- The VSS straps on M5 and M6 stand half a pitch (2.7 um) from the VDD
  straps, so that no gcell column holds the stacks of both nets, and no gcell
  row holds two M6 straps.
- In the spine, away from the five rows beside each row of tiles and the two
  straps at each end of a rail, a rail keeps the vias above M3 (M3 to M4 and
  M4 to M5) at every fourth strap of its net, staggered from rail to rail, so
  that a strap column keeps a quarter of its M4 pads.
- The rows beside the tiles keep every stack, since the tiles' halos cut their
  rails into short pieces.

Fed at every fourth strap alone, a rail carried its current up to 10.8 um along
rails of 0.018 um, and the project's analysis at 1.25 times the workload's peak
put the top at 3.6% to 3.8%, where the allocator draws its peak current in the
middle of the spine. Every rail therefore keeps its M2 to M3 via under every
strap, and an M3 strap of 0.09 um down each strap column joins the rails to the
column's remaining stacks. A rail's current then runs at most 2.7 um along the
rail, and the M3 straps take only vertical tracks (3 of 75 in each 2.7 um). On
the release layout the top dropped 1.69% and 1.60% at 1.25 times the peak
(1.35% and 1.28% at the peak, against its share of 1.9%). Keeping the vias above
M3 at every sixth or eighth strap raised the drop to 1.74% and 1.93% without
fewer edges over capacity (Clock and supply of release 1.2 in the run
records).

The final global route of the release layout leaves two horizontal gcell
edges over capacity in the middle of the spine, one track each, against three
horizontal and one vertical in release 1.1. The middle of the spine is filled
to the router's capacity over its whole height, and the trials moved one to
six such overflows among its gcells without clearing them all.

Two other ways to relieve the centre were weighed against the figures:

- Rows without followpins. The M1 and M2 rails of every row cross the spine
  and take one M2 track of about seven in each row. Only a part of the spine
  that holds bus wires alone could drop them. Across the middle of the spine
  the column bands hold the multiplexers and the allocator holds its upper
  and lower parts, so 281 of the 296 rows in the middle 120 um hold cells
  (13,589 cells in the placed layout of release 1.1, Rows of the spine in the
  run records of release 1.2), and no rows are dropped.
- Nets kept in one half. The analysis of the top's 779 nets at the centre is
  in Nets of the top at the centre in the run records of release 1.2. No logic is moved for
  release 1.2, because the allocator's placement decides the request paths,
  which hold the top's narrowest margin.

Die outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Size
     - Release 1.1
   * - width
     - 15 (west margin) + 4 × 114.156 (tiles) + 3 × 4.5 (channels) + 15 (east margin), rounded up to the site grid
     - 500.148 um
     - 15 + 4 × 110.05 + 3 × 10 + 15 = 500.3 um
   * - height
     - 3.75 (north margin) + 102.87 (tile) + 102.14 (spine) + 102.87 (tile) + 3.75 (south margin), rounded up to the row grid; release 1.3: 107.19 tiles and a 93.5 spine
     - 315.63 um
     - 5 + 111.24 + 80 + 111.24 + 5 = 312.7 um

The outline is 1.585 to 1 and 157,862 um², within the goal of 158,000 um². The
floorplan script stops if the outline leaves 1.55 to 1.65 or the goal, or a
channel exceeds 12 um. The west and east margins carry the column channel pins
beside the tiles, and the west margin also carries the ring, clock, reset and
test pins. The margins of 3.78 um on the north and south edges (3.75 um on
the row grid) hold the buffers of the link ports. The bumps stay at ten by six on the 50 um pitch, centred on
the outline. The pin count and pitch of each edge are given in Integration
notes.

For chip integration the outline changes from 500.256 by 312.66 um to
500.148 by 315.63 um. The bump grid moves by -0.054 um in x and +1.485 um in
y, and the M8 and M9 straps move with it. Every pin moves, and the link pins
of the mirrored tiles 2, 3, 6 and 7 stand over their tiles in the order that
the pin placer gives.

Placement
~~~~~~~~~

Inside the tile, the T0 registers and the link check trees lie along the outer
edge, the skid buffer fills the middle, and the crossbar register lies along
the inner edge. At the top, the allocator is placed at the spine's centre above and below the
column multiplexers, which lie in a band along each half, the column
registers beside the channel's pins, and the ring root, the reset
synchronizers and the test control lie at the west end. The floorplan, pin and
grid scripts find these objects by query.

Layers and power
~~~~~~~~~~~~~~~~

Tiles route on M1 to M6 and have their supply pins on M6. The top routes
signals up to M7, and its grid runs on M8 and M9 and reaches the tiles' M6 pins
through M7. The package feeds bumps at a 50 um pitch over the whole outline,
VDD and VSS alternating, and these bumps are the sources on M9 for the IR
analysis.

.. list-table:: Supply grid
   :header-rows: 1

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - rails on every row
     - rails on every row
   * - M3
     -
     - in the middle of the spine, a 0.09 um strap down each M5 strap column, on the M2 to M3 via of every rail of its net
   * - M5
     - 0.12 um straps, 2.7 um apart for each net
     - 0.12 um straps, 5.4 um apart for each net, VSS 2.7 um from VDD; in the middle of the spine a rail keeps the vias above M3 at every fourth strap of its net
   * - M6
     - 0.288 um straps, 5.4 um apart for each net (supply pins)
     - 0.288 um straps, 5.4 um apart for each net, VSS 2.7 um from VDD
   * - M7
     -
     - 0.544 um straps, 5.4 um apart for each net, over the tiles and the spine
   * - M8, M9
     -
     - 1.6 um straps, two of each net under each bump's pad

The tile's M5 straps at half the kit's pitch bring each row rail within 1.35 um
of a via stack. The top's M7 straps stand at the pitch of the tile's M6 pins,
so each tile is fed on a square mesh. The top keeps M5 at 5.4 um, because the
via stacks of denser straps block M3 and M4 in the spine, where global routing
needs them.

Clocking and modes
------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
     - Modes
   * - core
     - ``core_clk``
     - 0.943 ns (1.06 GHz)
     -
     - func
   * - ring
     - ``ring_clk``
     - 5.0 ns (200 MHz)
     - asynchronous to core
     - func
   * - scan phases
     - ``scan_clk0`` to ``scan_clk3`` at the top, ``scan_clk`` at the tile
     - 4.0 ns (250 MHz)
     - asynchronous to both
     - shift, capture

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk`` and ``ring_clk``
   * - shift
     - 1
     - 1
     - four scan phases, staggered by 1.0 ns
   * - capture
     - 1
     - 0
     - one scan phase pulsed in each capture cycle

Clock structure
~~~~~~~~~~~~~~~

``core_clk`` enters on the west. The top's trunk runs along the spine to the
clock pin at the inner edge of each tile and to the top's own registers. Each
tile has two clock multiplexers behind a wrapper, one for the core domain and
one for the ring domain, and with ``scan_mode`` high both select the tile's
``scan_clk``. The core multiplexer feeds the tile's root clock gate, which
drives the tile tree. Both trees of a tile run on ``scan_clk`` in test, so
the ring tree of each tile is balanced to its core tree. The trunks of
``scan_clk0`` to ``scan_clk3`` are balanced to the core trunk, and phase *k*
reaches tiles *k* and *k* + 4.

Clock gating
~~~~~~~~~~~~

Every large register bank of the tile that loads only on an enable has its
own clock gate, so that an idle tile clocks few registers. The gates and their
enables are listed below. Each gate takes ``scan_en`` on its test enable, so
shift runs ungated, and a gate whose registers have a synchronous reset also
opens during core reset, because the reset acts only on a running clock.

.. list-table:: Tile clock gates
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - skid buffer entries
     - one for each entry of each VC
     - write of that entry
   * - crossbar edge register
     - one
     - ``xb_gnt``
   * - T1 flit, side and route, and the link check sums
     - two
     - T0 valid
   * - T2 flit and side, the pass bit and the data term
     - two
     - T1 valid
   * - end-to-end CRC state
     - one for each VC
     - T2 select of that VC
   * - idle timer
     - one for each VC
     - counting, a timer not at zero, or reset
   * - route table
     - one
     - register write to the table, or reset
   * - event counters
     - one for each counter
     - its event, its register write, or reset
   * - register agent request copy and answer
     - two
     - start of an access, and the access cycle

The gate of the end-to-end CRC error counter opens for every flit in T3,
because the CRC comparison settles too late in the cycle for a gate enable.
The T0 flit register stays on the ungated clock with a load enable. A gate
there delays the clock of registers that the link pins feed directly, and the
hold repair on those pins then nearly doubled.

The tile has no root gate after its core multiplexer. The bank gates bring the
idle tile to about a tenth of its full load power (see Cell mix and idle
power), so the tile buses keep the insertion of the ungated tree. The column
channels of the top each have a gate on their flit and sideband registers.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is synchronized
at the top by two flops in its own domain, registered once more, and registered
again in one copy for each tile, which the tile uses as ``core_rst`` or
``ring_rst``, so all tiles leave reset in the same cycle. ASAP7's scan flops
have no asynchronous reset. All resets in the design are therefore synchronous
and need their clock running. Each domain's reset state is passed to the other
domain through a two-flop synchronizer.

The link partners and the switch core are not reset with the group. Each
interface has an up signal that is low in reset and rises only when the logic
behind it is ready, and no port accepts a transfer while its up signal is low.
The outcome at the ports is given in Interface, Resets. Inside the group, a
reset of one domain alone, or of a link partner, works as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the group
     - After it ends
   * - core alone
     - Pipelines, buffers, credit counts, route valid bits, ``CONTROL``,
       counters, locks and column credits are cleared. Ring nodes keep
       running and answer status 1 for tile registers.
     - ``lnk<p>_up`` rises and the tile returns ``SKID_DEPTH`` credits on
       each VC while ``lnk<p>_peer_up`` is high. ``col<c>_up`` rises and the
       column counters count from zero.
   * - ring alone
     - Ring nodes, words on the ring and the top's registers are cleared.
       Traffic goes on. Agents ignore requests, and the access in progress is
       lost.
     - ``ring_up`` rises. An agent starts no access on a request that was
       already high when its reset ended.
   * - link partner (``lnk<p>_peer_up`` low)
     - Open packets of that tile close with generated poisoned tails, owed
       credits are cancelled and ``lnk_valid`` is ignored.
     - The tile returns one credit for each free entry, then one as each
       older flit leaves.

The four-phase handshake between a tile's ring node and its register agent is
idle with both signals low. A reset of either side returns it to idle without
replaying or inventing an access, which a toggle handshake could not do.

The column channel has no up signal from the switch core toward the group. If
the switch core is reset, the group's core domain must be reset with it.

Scan and test
-------------

Full scan uses ASAP7's SDFH flops, which have only a QN output, so the chains
invert. A tile's chains run by clock gate and then by place, and the
top's by place, and every chain begins and ends on a core-domain register
(Scan stitch above). Each tile has 8 chains of about 1,100 flops (about 1,240 at a depth of
7), and the top has 4 chains of about 800. Phase group *k* holds tiles *k* and
*k* + 4, and the top's own registers are in phase group 0. No chain leaves its
phase group, so no scan path joins two phases.

In shift, the four phases rise at 0, 1.0, 2.0 and 3.0 ns in the 4.0 ns period,
which spreads the shift current over the cycle. Under this stagger a scan path
between phase groups would become a hold path, and the chains stay within their
groups to avoid it. The arrival windows must stay at least 0.8 ns apart
(see Scan phase gap below).

In capture, the tester pulses one phase in each capture cycle and holds the
other three low. A register of one phase then captures data that another phase
launched at least one capture cycle earlier and that is static. The capture
constraints define the four phases as separate clocks, time paths within a
phase normally, and bound each path between phases by ``set_max_delay`` of one
scan cycle (4.0 ns) with its hold check removed, with this reason written
beside the exception. Capture therefore does not rely on the four external
clocks being aligned.

Budgets
-------

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The 100 ps skew limit covers all core registers of the group at each corner.
It depends on insertion, because 5% OCV acts on the part of the tree that two
registers do not share, and in this group that part starts near the core clock
pin.

.. list-table:: Core insertion at SS
   :header-rows: 1

   * - Part
     - Budget
   * - top trunk to the tile clock pin
     - 150 ps
   * - tile clock multiplexer and root gate
     - 60 ps
   * - tile tree
     - 150 ps
   * - total, and the top's own registers balanced to it
     - 360 ps

.. list-table:: Core skew at SS
   :header-rows: 1

   * - Part
     - Budget
   * - OCV on 360 ps of unshared insertion, 2 × 5% × 360
     - 36 ps
   * - within one tile tree
     - 30 ps
   * - between the trunk's tile pins and the top's own registers
     - 20 ps
   * - reserve
     - 14 ps
   * - total
     - 100 ps

The tile's clock pins stand at the middle of its inner edge with the reset and test pins, so
mirroring the eastern tiles leaves them in place. The tile clock pins then lie from x 72 to 428 um,
against 18 to 375 um when they opened the inner edge, and the trunk keeps its length. The same holds
for the scan paths from the west edge, which are timed in functional mode against the port budget. In
a first release run with the test pins 32 to 38 um from the tile's west end, tile 3's ``scan_in``
pins stood at x 447 um once mirrored, and the path from ``scan_in[27]`` missed setup by 1.2 ps.

The insertion at FF is shorter, and so is its OCV share. Port budgets count
from the mean clock arrival, so insertion does not reduce them. Registers on
port paths must arrive within 30 ps of the mean.

Tile insertion against the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile's registers and the top's must be clocked together at both corners,
because every port budget of the top counts from the mean arrival of the top's
own registers, while the tile's paths behind its pins were closed against the
tile's own mean. A tile clocked early loses the difference on its link inputs
and gains it on its requests and crossbar data, and the group's skew grows by
it. The top's tree builder takes a tile's insertion from its timing view, and
it aligns the tile's latest register with the top's registers rather than its
mean. The figures of the outline's release run (routed, extracted, derated,
in ps from the clock edge) show what that left:

.. list-table:: Register arrivals of the outline's release run
   :header-rows: 1

   * - Corner
     - Top's registers, earliest / mean / latest
     - Tiles' registers, earliest / mean / latest
     - Tiles against the top
   * - SS
     - 387.9 / 432.2 / 477.9
     - 372.1 / 400.9 / 430.2
     - −31.3
   * - FF
     - 255.8 / 286.7 / 320.8
     - 236.3 / 260.5 / 286.6
     - −26.2

The tiles' means spread over 2.6 ps at SS there, so each can be brought to the
top's mean by one delay. The flow balances them on the extracted routes, in
the routed repair, and not on estimates: the placed estimate at the platform's
clock wire resistance put the tile pins 18 ps later than routed and the top's
registers 6 ps later, and estimates on global routes were 40 ps or more off.
Each tile's clock pin gets buffers from a short list of sizes and threshold
voltages, one at a time, while one more brings the tile's mean (its pin's
arrival plus the mean insertion of its view) nearer the top's mean, and the new
nets are routed in the same step. No buffer is tried where the fastest one seen
so far would overshoot by more than it gains, and a tile that stands late stays
late, since the step only adds delay. The port budgets stay as they are,
counted from the top's mean, and the delay stands in the layout as cells and
wires.

The balance is made at SS, where setup binds. Wire delay does not scale with
the corner as cell delay does, so the tiles' offsets at FF differ from those
at SS by up to about 13 ps, and the step reports both. A tile early at FF
costs hold on the requests and crossbar data into the top, and a tile late at
FF costs hold on its link inputs, whose minimum input delay of 0 counts from
the top's mean. Sign-off's delays along the top's trunk also run 8 to 11 ps
longer than the router's extraction, so a tile can stand about 8 ps from where
the balance put it at sign-off. The sign-off's own slack at both corners
decides.

.. list-table:: Tiles against the top's mean, release layout
   :header-rows: 1

   * - Corner
     - Before the balance
     - After, on the extracted routes
   * - SS
     - −9.8 ps (−16.5 to −4.0)
     - −1.9 ps (−5.5 to +1.7)
   * - FF
     - −7.6 ps (−13.8 to −3.1)
     - −3.0 ps (−4.3 to −0.6)

The nets into the tiles' ``core_clk``, ``ring_clk`` and ``scan_clk`` pins
are routed at the default spacing, without the tree's rule of double spacing,
so that the clock pins at the middle of the inner edge leave the gcells below
them within capacity. The scan phase check guards the scan pins' nets.

The skew budget then holds at both corners. With the tiles near the top's
mean, the group's skew is the top's own spread plus the tiles' offsets and the
late registers inside a tile, which the view's insertion rounds off by up to
about 10 ps. On the release layout the flat skew was 87.9 ps at SS and 59.0 ps
at FF, against 93.1 and 76.8 ps in release 1.1.

In release 1.4 the top's own clock leaves are balanced before the tiles. The
tree builder hangs each column's load gate on an early leaf of the core tree,
to make up for the gate's delay, and balances the gated branches on its own
wire estimate, which put every group of the top's registers within 3.5 ps of
the others on the placed estimate. On the routed top of the taller spine the
column registers under those gates, and the ungated registers that share
their leaves, came out 8 to 30 ps ahead of the allocator's registers, and the
flat skew at SS was 101.7 ps. Each leaf net of the top's registers whose mean
stands more than 3 ps ahead of the top's mean now gets buffers in front of its
registers' clock pins, one at a time, while one more brings it nearer, and the
tiles are then balanced to the top's new mean. Late leaves are left alone.

Scan phases are not touched by this balance. The tiles' ``scan_clk`` pins
and the top's clock multiplexers are balanced per phase at the clock tree
step. The tiles' ``core_clk`` pins branch off the core clock ahead of the
top's clock multiplexer, test holds ``core_clk`` at 0, and each tile's own
multiplexer selects ``scan_clk``, so the buffers before those pins carry no
clock in test.

The tile's own flow holds its link inputs to 355 ps outside and its crossbar
data to 715 ps outside, tighter than its sign-off's 330 and 700 ps. In the
group the top's port buffer and wire take about 20 ps of the link budget
before the tile's pin. Once the tiles were clocked with the top, flat timing
of the group, then counted from a register at the group's mean, missed by
2.6 ps on ``lnk_valid``, and the longest crossbar bus, from tile 3 to column 0,
met the top's sign-off by 0.0 ps (Clock and supply of release 1.2 in the run
records).

Port budgets
~~~~~~~~~~~~

Each budget inside the group is the period less the delay outside and the
28 ps setup uncertainty, counted from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
   * - link (``lnk<p>_*``)
     - 330 ps
     - 943 − 330 − 28 = 585 ps
   * - column (``col<c>_*``)
     - 470 ps
     - 943 − 470 − 28 = 445 ps
   * - ring (``ring_*``)
     - 2.0 ns
     - 5.0 − 2.0 − 0.028 = 2.97 ns

Paths across the tile edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture budgeted a request and grant that cross the tile edge in one
cycle at about 780 ps of 943 ps (70 ps clock to output and VC pick, 140 ps of
wire each way, 250 ps in the allocator, 80 ps in the tile and 60 ps of setup
and uncertainty, with 5% derate). The first placement of both levels missed it
by 860 ps at SS: 357 ps from ``xb_ready`` to the request pins in the tile,
880 ps of spine wire and allocator, and 371 ps from the grant to the credit
registers in the tile. The grant is therefore registered at the top, as the
architecture's fallback gives, and the loop is split into two paths of one
cycle each.

.. list-table:: Request and grant paths at SS
   :header-rows: 1

   * - Path
     - Budget
   * - tile request register, wire to the allocator
     - about 300 ps
   * - allocator and its state update, setup
     - about 550 ps
   * - top grant register, wire to the tile
     - about 300 ps
   * - pop, edge register gate and next request in the tile, setup
     - about 550 ps

Each path must fit in 943 ps less 28 ps of uncertainty, with 5% derate.

Every tile's request fans out to the arbiters of all eight channels, which
stand across the middle of the spine, so the longest request runs from the
tile farthest from the centre to the arbiter at the other side. In release 1.1
every tile stood in R0 or MX, and the request pins at the east end of each
inner edge lay at x 122, 242, 362 and 482 um. Tile 7's request to channel 1's
arbiter at x 204 um crossed 326 um of the spine (378 um of wire), and the
request paths held the top's narrowest margin (+4.0 ps at sign-off, +1.2 ps
in flat timing). With the eastern tiles mirrored about the y axis, their
request pins stand at the west end of their inner edge, at about x 256 and
374 um, and every request pin lies within 125 um of the centre. Tile 7's
request to channel 1 shortens from 326 um to about 222 um, about 28% of its
wire, against 5 um that the taller spine adds. Only the eastern tiles gain.
The western tiles' request pins move by 4 um, and their paths have missed
before (tile 1 to channel 0 by 17.2 ps with its ends 7.3 um apart), so the
repairs at high effort stay, and the margin is judged on the layout alone.
The grant pins of a tile stand 8 to 10 um farther from the centre than its
request pins.

The crossbar bus from the farthest tile to the farthest channel register is
about 380 um long. At the 0.93 ps/um that the loop budget assumes for buffered
wire, it takes 50 ps from clock to output, 353 ps of wire and 80 ps in the
AND-OR multiplexer, or 483 ps and 507 ps with 5% derate. With 30 ps of setup,
28 ps of uncertainty and 100 ps of skew it comes to 665 ps of 943 ps.

Scan phase gap
~~~~~~~~~~~~~~

The gap between the windows of phase *k* and phase *k* + 1 is

    gap = 1.0 ns − (latest arrival of phase *k* − earliest arrival of phase *k* + 1)

with phase 3 followed by the next phase 0. A gap of at least 0.8 ns needs the
bracket to stay at or below 0.2 ns at SS and at FF. The budget splits it into
100 ps of window width within each phase and 100 ps between the four
distributions. The width counts both trees of both tiles of the phase, and in
phase 0 also the top's own registers. Distributions 0.15 ns apart with a
0.10 ns window would give a gap of only 0.75 ns.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the peak functional power, and in shift.
Static drop scales with power, so the drop at the workload's peak must stay
within 3% / 1.25 = 2.4%. The drops of the levels add, so the 2.4% is shared.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit at peak
     - At 0.63 V
   * - tile, from its M6 supply pins
     - 0.5%
     - 3.2 mV
   * - top, from the bumps to the tile pins and its cells
     - 1.9%
     - 12.0 mV
   * - sum, times 1.25
     - (0.5 + 1.9) × 1.25 = 3.0%
     - 18.9 mV

The same split holds in shift.

``make check-ir`` measures both levels at the typical corner, so each drop is
given as a share of the 0.7 V typical supply. Peak functional power is the
power of the bench's peak window (see Neston-SPP verification plan) times 1.25,
and shift power has every register toggling once in two shift cycles. The tile
is fed only where the top's M7 straps cross its M6 supply pins, and the top is
fed at its bumps, with each tile drawing its own measured power. A share holds
at the workload's own power, so the drop at 1.25 times peak is divided by 1.25
before it is compared with the level's share, and the sum of both levels is
compared with 3%. ``make check-ir-tile`` judges the tile alone. It takes the
top's straps from the routed top, or from an earlier layout of it that you name
with ``POWER_STRAP_DEF`` (such as ``build/spp_top/global_route.def``), because
the straps are laid at the floorplan. The outline that the top placed must
match the tile's own within ``POWER_OUTLINE_TOLERANCE`` (0.001 um unless you
set it).

Cell mix and idle power
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - SLVT cells
     - at most 35% of cells, at each level
   * - hold buffers
     - under 8% of cell area, at each level
   * - idle standard-cell power (links up, no traffic)
     - at most 15% of full load

The top's setup repair at global route takes SLVT cells freely on the request and column paths, most
of them on paths that end with far more slack than they need. After that repair, and again on the
extracted routes ahead of the routed repair, the top therefore gives each SLVT data cell back to RVT or
LVT while the slack through it stays over a floor (40 ps at global route, 20 ps on the routes). Hold is
not repaired at global route, whose estimated routes read hold far from what the routed layout gives,
so that repair padded thousands of paths that meet. The repair after the trees holds 10 ps, and the
routed repair holds 15 ps in every mode on the extracted wires.

The request paths from the tiles into the allocator's ready registers are the top's longest: about 22
levels of logic after the tile's request register, across most of the spine, with no room left to
clock the ready registers later within the group's 100 ps of skew. The top's repairs therefore run at
high effort, and the routed repair ends with one more functional pass after the hold repair in test,
since that repair reroutes nets that the functional pass had closed (Setup of the top on the request
paths into the ready registers, in the run records). Every port keeps a buffer through all repairs.

Idle power rests on the clock gates described in Clock gating above. You
measure it with ``make check-power-tile`` and ``make check-power-top``. Each
runs the bench's idle test (links up, routes written, no traffic) and its
workload test, takes the activity of every register, clock gate, block output
and input port in the idle window and in the peak window, and reports the
power of the routed layout with its parasitics at the typical corner. The
group figure adds the eight tiles at the tile's own figures. A source of
activity that the dump does not give, or a line that the check cannot read,
stops the check, and ``make check-power-faults`` shows each such stop on a
spoiled copy of the inputs.

Latency and the credit loop
---------------------------

A head without contention reaches the column pins 7 cycles after it is on the
link pins, against a limit of 8.

.. list-table:: Head latency
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - flit on the link pins, T0 register loads at the end of the cycle
   * - 1 to 3
     - T1, T2 and T3, buffer entry written at the end of cycle 3
   * - 4
     - request from the tile's request register, allocation and grant register
   * - 5
     - grant seen by the tile, crossbar register load
   * - 6
     - crossbar multiplexer and column output register
   * - 7
     - flit on the column pins

The link partner samples ``lnk_credit`` at an edge and may present a flit of
that VC in the cycle that begins at that edge. A credit then returns to its
entry in 7 cycles.

.. list-table:: Link credit loop
   :header-rows: 1

   * - Cycle
     - Event
   * - 4
     - entry requested and granted at the top
   * - 5
     - grant seen, entry popped, its credit owed
   * - 6
     - pulse on ``lnk_credit``, sampled by the partner at the end of the cycle
   * - 7
     - new flit on the link pins
   * - 8 to 10
     - T1 to T3, written to the freed entry at the end of cycle 10
   * - 11
     - requested again

Seven flits of one VC are in flight in each 7-cycle loop, and a depth of 7 lets
one VC alone run at one flit a cycle. A partner that registers ``lnk_credit``
adds a cycle, and one VC alone then reaches 7/8 of a flit a cycle. Two or more
VCs whose packets go to different output VCs together reach one flit a cycle
either way.

On a column channel, a grant in cycle *g* puts the flit on the column pins in
cycle *g* + 3. If the switch core pulses the credit *d* cycles after that, the
credit can be used by a grant in cycle *g* + 5 + *d*. The loop is 5 + *d*
cycles, so one output VC alone stays at line rate with the core's 15 entries
while *d* is at most 10.

RTL freeze
----------

The RTL is frozen at commit f7574b4, after the first pass of both levels through routing and sign-off
in every mode. From there on, an RTL change needs a reason from a report, a review finding or a failing
test, and the commit that makes it names that reason.

One change has been made since the freeze. Commit 36cb649 lets an idle packet close at a time-out of one
cycle while its last flit is in T2, because the time-out gap phase of the starve run failed at
``CONTROL.timeout`` = 1 against Interface, Idle time-out (see Neston-SPP verification plan, Time-out of
one cycle).
