Neston-SPP interface
====================

Neston-SPP receives flits from eight link partners, checks and routes them, and
sends them to the switch core on eight column channels. This page gives what you
see at the ports of the group top (``spp_top``) and of the port tile
(``spp_tile``), the register map, and the outcome wherever two requests meet on
one resource. It is written to verify from: every number that a check needs is
stated here once.

All times are in core clock cycles unless a port is on another clock. Cycle *n*
is the cycle that ends at rising edge *n* of its clock. A signal "in cycle *n*"
is sampled at edge *n*.

Flit format
-----------

A flit is 256 bits: a 224-bit body in ``flit[223:0]`` and its link CRC in
``flit[255:224]``. The 16-bit sideband travels beside it.

.. list-table:: Sideband
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 1:0
     - vc
     - virtual channel of the flit on this hop
   * - 2
     - head
     - first flit of a packet
   * - 3
     - tail
     - last flit of a packet (a one-flit packet has head and tail set)
   * - 4
     - poison
     - the packet is damaged; it is set by the sender or by the tile and never cleared
   * - 15:5
     - reserved
     - carried unchanged from the link to the column channel

A packet holds 1 to 8 flits on one VC. The head flit carries the header in its
body.

.. list-table:: Header fields in the head flit body
   :header-rows: 1

   * - Bits
     - Field
     - Changed by the tile
   * - 5:0
     - destination group, the index into the route table
     - no
   * - 11:8
     - hop count, modulo 16
     - incremented by one
   * - 13:12
     - VC on the next hop
     - replaced by the route entry's output VC
   * - 223:14, 7:6
     - payload
     - no

The tail flit carries the end-to-end CRC in ``body[223:192]``. A one-flit
packet carries header and end-to-end CRC in the same flit.

CRC definitions
~~~~~~~~~~~~~~~

Both CRCs use the CRC-32 polynomial 0x04C11DB7 without reflection and without a
final XOR. Bits enter the 32-bit state most significant first, body bit 223
first. For each bit *b*, the feedback is ``state[31] ^ b`` and the state becomes
``(state << 1) ^ (feedback ? 0x04C11DB7 : 0)``.

- The link CRC of a flit is the CRC of its 224-bit body from an initial state of
  0xFFFFFFFF. It is stored in ``flit[255:224]``.
- The end-to-end CRC of a packet starts at 0xFFFFFFFF at the head and runs over
  the 224-bit body of every flit in order. Before a flit enters it, the head's
  bits 13:8 and the tail's bits 223:192 are replaced by zeros, so the CRC covers
  only fields that no hop changes. The final state must equal the tail's
  ``body[223:192]``.

Because both CRCs are linear in the data, the tile patches a head's link CRC
instead of computing it again: the new CRC is the received CRC XOR the zero-start
CRC of the 224-bit word that holds ``old ^ new`` in bits 13:8 and zeros elsewhere.
A head that arrived with a bad link CRC therefore still leaves with a bad one.

Link interface
--------------

Each tile has one link. At the top its ports carry the prefix ``lnk<p>_`` for
port *p* = 0 to 7, which is tile *p*. All link ports are synchronous to
``core_clk``. The link layer abuts, with 330 ps outside the group on each input
and output.

.. list-table:: Link ports (tile names; top names add the port number)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``lnk_valid``
     - in
     - 1
     - a flit is presented in this cycle
   * - ``lnk_flit``
     - in
     - 256
     - body and link CRC
   * - ``lnk_side``
     - in
     - 16
     - sideband
   * - ``lnk_peer_up``
     - in
     - 1
     - the link partner is out of reset and holds its credit count
   * - ``lnk_credit``
     - out
     - 4
     - one credit for VC *v* when bit *v* is high in a cycle
   * - ``lnk_up``
     - out
     - 1
     - the tile is out of core reset and counts credits

Credits
~~~~~~~

Each VC has ``SKID_DEPTH`` buffer entries (7 in this design) and the same
number of credits. A flit needs one credit of its VC.
The tile keeps, for each VC, the number of credits that the partner holds. It
rises with each pulse on ``lnk_credit`` and falls with each accepted flit.

- After ``lnk_up`` rises, and while ``lnk_peer_up`` is high, the tile sends one
  pulse for each free entry of each VC, at most one pulse a cycle on each VC.
- A credit is owed when its entry is granted to the crossbar or its flit is
  dropped. Owed credits are counted, so a credit can lag its grant but is never
  lost or merged.
- The partner samples ``lnk_credit`` at an edge and may present a flit of that
  VC in the cycle that begins at that edge. The credit loop is then 7 cycles
  (see Head latency), and a depth of 7 lets one VC alone run at one flit a
  cycle.
- A partner that registers ``lnk_credit`` before use adds one cycle to the loop.
  One VC alone then reaches 7/8 of a flit a cycle. Two or more VCs whose
  packets go to different output VCs together still reach one flit a cycle.

Up signals and link resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``lnk_up`` is low during core reset and rises in the first cycle after it. The
tile accepts a flit only in a cycle in which ``lnk_up`` and ``lnk_peer_up`` are
both high, ``lnk_valid`` is high, and the partner holds a credit of the flit's
VC. A flit without a credit is a protocol error: it is dropped and counted in
``FRAMING_ERRORS``.

When ``lnk_up`` falls, the partner must drop all its credits and any packet in
progress. It sends again only on credits returned after ``lnk_up`` rises.

When ``lnk_peer_up`` falls, the tile counts the partner as holding no credits,
cancels the pulses still owed, and closes each open packet with a generated
poisoned tail placed after the flits already received. While it is low, the
tile ignores ``lnk_valid`` and sends no credits, except that ``lnk_credit`` is
registered and can still pulse in the cycle of the fall and the cycle after.
The partner ignores ``lnk_credit`` while it holds ``lnk_peer_up`` low, and
the tile does not count a pulse in the cycle of the fall as held. A pulse in
the cycle after the fall is counted as held when ``lnk_peer_up`` is high again
in that cycle (a low of one cycle), because the partner then takes it, and is
not counted otherwise. When it rises, the tile returns
one credit for every free entry of each VC that is not already counted as
held, and one more as each older flit leaves. The partner must hold ``lnk_peer_up`` low for at least one cycle when
it resets, and it starts with no credits.

Packet rules
------------

The tile processes each VC's flits in order. Every rule below acts on one VC.

.. list-table:: Outcome by case
   :header-rows: 1

   * - Case
     - Outcome
   * - flit fails its link check
     - sent on, poisoned, and counted in ``LINK_CRC_ERRORS``
   * - tail whose end-to-end CRC differs
     - tail sent poisoned, counted in ``PACKET_CRC_ERRORS``
   * - head whose route entry is invalid
     - the head and the rest of its packet up to its tail are dropped, each with its credit returned, and its tail is not compared with the end-to-end CRC; counted once in ``ROUTE_DROPS``
   * - head inside an open packet, or a ninth flit of one packet
     - that flit is sent as the open packet's tail, with head cleared and tail and poison set; counted in ``FRAMING_ERRORS``
   * - body or tail outside a packet
     - dropped with its credit returned; counted in ``FRAMING_ERRORS``
   * - head, ninth flit or time-out in a packet that is being dropped
     - the flit is dropped and the VC is idle again; a head or ninth flit is counted in ``FRAMING_ERRORS``
   * - open packet idle for the programmed time
     - closed by a generated poisoned tail; counted in ``TIMEOUT_CLOSES``
   * - ``lnk_peer_up`` falls with a packet open
     - closed by a generated poisoned tail; counted in ``TIMEOUT_CLOSES``

A generated tail needs no buffer entry. It follows the VC's buffered flits and
has a zero body and CRC, and sideband with the output VC, tail and poison set and
every other bit zero. Its link CRC is therefore wrong as well, so the next hop
also counts it as a link error.

A flit that is sent as the tail of an open packet (a head inside the packet, or
a ninth flit) is neither patched nor compared with the end-to-end CRC. It
counts in ``FRAMING_ERRORS``, and in ``LINK_CRC_ERRORS`` as well when it fails
its link check. The later flits of the packet that such a
head began are bodies or a tail outside a packet, so each is dropped and
counted.

A VC whose packet is being dropped counts as open in ``STATUS`` and for the
idle timer. Its time-out, or a fall of ``lnk_peer_up``, returns it to idle
with no tail and no count.

A flit that arrives poisoned stays poisoned. Only the head's hop count, VC field
and link CRC change. Every flit of a packet leaves with the output VC of its
head's route entry in ``side[1:0]``.

Idle time-out
~~~~~~~~~~~~~

Each VC has a 16-bit timer. It counts the cycles in which the VC has an open
packet, no flit of that VC is accepted, and the partner holds a credit of that
VC whose pulse on ``lnk_credit`` came three or more cycles earlier. An accepted
flit of the VC clears it, and so does any cycle in which the partner holds no
such credit. A partner that registers ``lnk_credit`` presents a flit two cycles
after its pulse, so a partner that is stalled because the tile owes it credits
(the switch core withholding column credits, say) never causes a time-out,
whether it registers ``lnk_credit`` or not. When the timer is at or above
``CONTROL.timeout`` the packet is closed, so a value written under a running
count closes it at once. The timer stops at 0xFFFF.
The generated tail enters the VC's
order within two cycles after that, and a flit accepted in those cycles follows
it. A value of 0 turns the time-out off.

Route table
~~~~~~~~~~~

The table has 64 entries in flops, indexed by the destination group. Core reset
clears every valid bit. A write from the ring takes effect for heads that are
looked up in the cycle after the write, so a head in the same cycle sees the old
entry.

Crossbar interface (tile to top)
--------------------------------

These ports exist only between the tiles and the top. All are on ``core_clk``.

.. list-table:: Crossbar ports of the tile
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``xb_req_valid``
     - out
     - 1
     - a request in this cycle
   * - ``xb_req_chan``
     - out
     - 3
     - output channel
   * - ``xb_req_vc``
     - out
     - 2
     - output VC
   * - ``xb_req_ivc``
     - out
     - 2
     - input VC of the flit
   * - ``xb_req_head``
     - out
     - 1
     - the flit is a head
   * - ``xb_req_tail``
     - out
     - 1
     - the flit is a tail
   * - ``xb_gnt``
     - in
     - 1
     - the request of the previous cycle was granted
   * - ``xb_flit``
     - out
     - 256
     - flit whose grant was seen in the previous cycle
   * - ``xb_side``
     - out
     - 16
     - its sideband, with the output VC in bits 1:0
   * - ``xb_ready``
     - in
     - 32
     - bit ``4*c + v``: output channel *c* VC *v* has a credit and is held by this tile, or is free and shown to this tile (see Allocator)

Every crossbar port is driven from a register on both sides, because the
request and grant cannot cross the tile edge, the spine and the allocator in
one cycle. The exchange runs as follows.

.. list-table:: Request and grant
   :header-rows: 1

   * - Cycle
     - Tile
     - Top
   * - *k*
     - presents request *R* from its request register
     - allocates among the requests of the cycle and registers the grants
   * - *k* + 1
     - sees ``xb_gnt``; if it is high, pops *R*'s entry, loads the flit into the edge register and owes its credit
     - ignores this cycle's request of a tile whose request *R* was refused
   * - *k* + 2
     - ``xb_flit`` and ``xb_side`` carry *R*'s flit
     - the crossbar multiplexer loads it into the column register
   * - *k* + 3
     -
     - the flit is on the column pins

The tile chooses the request of cycle *k* in cycle *k* − 1, from that cycle's
``xb_ready``. It computes the request of cycle *k* + 1 before it knows the
outcome of *R*, as if *R* were granted: *R*'s entry counts as gone, a head in
*R* counts as holding its output VC for its input VC, and a tail in *R* counts
as freeing it. When *R* is refused, the top ignores the request of cycle
*k* + 1 (the tile
knows this too), and the tile computes the request of cycle *k* + 2 from its
real state. A refused tile can therefore request at most every other cycle,
while a tile that is granted can request in every cycle.

A flit written into the skid buffer at the end of cycle *n* can be requested in
cycle *n* + 1, so the tile's request register takes the write into account
when that VC has nothing older waiting.

The tile picks one VC a cycle among its ready VCs, the one whose last grant is
the oldest. A VC is ready when it has a flit or a generated tail waiting, the
``xb_ready`` bit of that flit's output channel and VC is set, and, for a head,
no other VC of the same tile holds that output VC. The flit after a head of a
longer packet is also ready in the cycle after that head's request, whatever
``xb_ready`` shows: it is picked from the view that counts the head as
granted, and in that cycle ``xb_ready`` shows the output VC to the next
waiting tile's turn (see Allocator). The top grants it only if its input VC
holds the lock and the output VC has a credit, as for any other body flit. Each grant makes its VC the
most recent, so the VCs take turns in the order of their last grants, and a
VC that stays ready is picked after at most three grants of the tile's other
VCs. After reset
VC 0 counts as the oldest, then VCs 1, 2 and 3. The request of the next cycle
counts the current one as granted. When a request is refused, the tile picks
the request two cycles later from the order of the real grants, in which the
refused VC keeps its place. A VC of another output VC that is picked while the
refused VC is not ready therefore takes nothing from the refused VC, which
comes first again once it is ready.

Allocator
~~~~~~~~~

For each output channel *c* and VC *v* the top keeps a lock (free, or held by one
input tile and input VC), a credit count and a queue of waiting tiles, the
waiting set, whose members are kept in the order in which they joined. A
request of a tile counts in a cycle unless the top ignores it (see above). In
each cycle and for each channel:

1. A body or tail request is eligible when its (tile, input VC) holds the lock
   of its output VC and that VC has a credit.
2. A head request is a candidate when its output VC is free and has a credit,
   and either no tile waits for it or the tile had the turn in the previous
   cycle (see below), unless that output VC's head winner was refused in the
   previous cycle. Candidates for one output VC, which can be several only
   while none waits, compete by a round robin of their own. Its pointer moves past the winner
   only when a head is granted on that output VC. The winner is eligible.
3. Among the eligible requests, the channel grants the one whose tile has the
   highest refusal count, and among equal counts the first by round robin over
   the eight tiles. The round robin pointer moves past the winner at each grant.
   A counted request that is eligible and refused adds one to its tile's count
   on that channel, up to three. Any other counted request on the channel
   clears the count.
4. A tile whose head request for an output VC is refused joins that VC's
   waiting set behind every member, unless it is a member already. Tiles that
   join in the same cycle are ordered by the output VC's round robin, the
   first from its pointer being the oldest. A tile leaves the set when a head
   of that tile is granted on that output VC, and the other members keep their
   order.

A granted head takes the lock unless it is also a tail. A granted tail frees it.
Each grant uses one credit. ``xb_ready`` is registered from the locks, waiting
sets, turns and credits as they stand after the cycle's grants, joins and
credit returns. It shows a locked output VC with a credit to its owner alone,
and a free one with a credit to every tile while no tile waits for it, and
otherwise to the tiles that are not waiting and to the one waiting tile whose
turn it is. The turn is registered with ``xb_ready``. On a free output VC with
waiting tiles and a credit it goes to the oldest waiting tile other than the
tile whose turn it was in the cycle before, because that tile's request
arrives in the next cycle and is expected to take the output VC. A head
winner that the channel refuses keeps the turn instead, and no head is
granted on its output VC in its ignored cycle. A locked output VC, or one
without a credit, has no turn, so after a tail the turn goes to the oldest
waiting tile. Core reset frees every lock and clears the refusal counts, the
waiting sets and the turns, and every round robin then starts at tile 0. The
credit counts start at zero (see Column channels).

The waiting set serves the tiles that want a contended output VC in the order
in which they first asked, one packet each. A tile that has just been granted
is outside the set, so its next head joins behind the tiles that were already
waiting. A tile that is not waiting sees the free output VC, so a tile that
starts to ask, or comes back from its other VCs, joins at its first refusal.
A waiting tile sees the output VC only in its turn, so it serves its other VCs
meanwhile. Its turn comes in the cycle in which the tile ahead of it asks,
which is one cycle before the output VC is free again when that tile's packet
is one flit long. When the packet is longer, the waiting tile's head is
refused once, while the lock is held, and the tile asks again when its turn
comes after the tail. A turn that is not taken passes on, so a tile that asks
for another output VC in its turn lets the next waiting tile go first. A head
winner that the channel refuses had the turn or, while none waited, joined
first among that cycle's requesters, so it keeps the turn and asks again
after its ignored cycle.

Fairness
~~~~~~~~

A refused tile is ignored for one cycle and then repeats its request, so its
requests fall in every other cycle. A refused head winner keeps the turn, and
the output VC stays closed to every other head through the cycle in which it
cannot ask. The refusal count of rule 3 does the same for the
channel. A single priority bit would let tiles granted in the cycles between
move the channel's round robin so that the refused tile is always behind
another refused tile.

An eligible request stays eligible while it is refused, because the lock or the
waiting set keeps its output VC and credits for it. Each output VC gives at
most one eligible request per cycle, and a tile refused later has a lower
count, so a tile refused with an eligible request in cycle *n* meets at most
two older or equal requests and is granted at the latest in cycle *n* + 6.

.. list-table:: Grants to other tiles while a tile waits
   :header-rows: 1

   * - The waiting tile
     - From and to
     - Other tiles granted at most
   * - asks with a head for an output VC
     - from that first request until a head of the tile is granted there or
       the tile asks for another output VC
     - one packet each on that output VC, the packet in progress at the start
       included
   * - has a head at the front of its chosen VC
     - from the first cycle in which the head can be requested, whether or not
       ``xb_ready`` shows the output VC to the tile, until a head of the tile
       is granted there or the tile asks for another output VC
     - two packets each on that output VC, the packet in progress at the start
       included
   * - has an eligible request
     - from the cycle of the first refusal of that request until its grant
     - four grants each on the channel (one in the cycles of its own requests,
       three in the cycles in which it is ignored), none on its output VC

With two output VCs per channel the last bound becomes two grants, one of
them in the cycle that refused the waiting tile, and the tile is granted at its
first repeat.

The second row allows one more packet than the first because ``xb_ready``
lags the lock by a cycle. A tile that streams packets to a free output VC that
no tile waits for requests its next head in the cycle after its tail, before
``xb_ready`` has shown the free output VC to any other tile, so a head that
arrives during the packet can first be refused in the packet that follows.

Tiles that stream packets of equal length to one output VC take turns, one
packet each. The turn passes to the next waiting tile in the cycle in which
the tile ahead of it asks, so one-flit packets of different tiles can follow
each other without a cycle between them. The set empties for a moment when
two or three tiles stream, and a head of the tile granted last then meets a
head of another tile in the same cycle, which costs one cycle. Two tiles that
stream one-flit packets to one output VC make it carry 0.8 flits a cycle
(four packets in every five cycles), three tiles 0.75 and eight tiles
1.0, in equal shares. A packet of two flits or more holds the lock past
the turn, so the next tile asks again after the tail, and packets of *n* flits
fill *n* of every *n* + 1 cycles.

Column channels
---------------

Channels 0 to 3 leave on the west edge and 4 to 7 on the east edge. All ports
are on ``core_clk``, with 470 ps outside the group.

.. list-table:: Column ports of the top (*c* = 0 to 7)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``col<c>_valid``
     - out
     - 1
     - a flit in this cycle
   * - ``col<c>_flit``
     - out
     - 256
     - the flit, with the head patched
   * - ``col<c>_side``
     - out
     - 16
     - sideband, output VC in bits 1:0
   * - ``col<c>_credit``
     - in
     - 4
     - one credit for VC *v* when bit *v* is high in a cycle
   * - ``col<c>_up``
     - out
     - 1
     - the top is out of core reset and counts credits

The switch core holds at most 15 entries for each VC of a channel. Its credit
count in the top starts at zero when core reset ends. Credits are ignored while
``col<c>_up`` is low. After ``col<c>_up`` rises, the switch core returns one
credit for each free entry of each VC, and then one as each older flit leaves,
so the credits in the top plus the flits in flight and in the core never exceed
its depth. While ``col<c>_up`` is low the switch core discards the partial
packet of each VC on that channel.

A credit on ``col<c>_credit`` in cycle *n* can be used by a grant in cycle
*n* + 2.

Head latency
~~~~~~~~~~~~

Without contention, a head on the link pins in cycle 0 is on the column pins in
cycle 7: T0 register at the end of cycle 0, T1 to T3 in cycles 1 to 3 with the
buffer written at the end of cycle 3, request and allocation in cycle 4, grant
seen and edge register loaded in cycle 5, crossbar multiplexer in cycle 6.

The same entry's credit pulse is on ``lnk_credit`` in cycle 6, so the partner
can send the next flit for that entry in cycle 7. The credit loop is 7 cycles.

Register ring
-------------

The ring runs on ``ring_clk`` (200 MHz, asynchronous to the core clock), with
2.0 ns outside the group on its ports. It enters on the west, passes the top's
node and tiles 0, 1, 2, 3, 7, 6, 5 and 4, and leaves on ``ring_out`` on the west.
Each node registers the word once.

.. list-table:: Ring ports of the top
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - a word in this cycle
   * - ``ring_in_data``
     - in
     - 64
     - the word
   * - ``ring_out_valid``
     - out
     - 1
     - a word in this cycle
   * - ``ring_out_data``
     - out
     - 64
     - the word
   * - ``ring_up``
     - out
     - 1
     - the ring domain is out of reset

The tile has the same ``ring_in_*`` and ``ring_out_*`` ports and gets its node
number from ``tile_id[2:0]``, which the top ties.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - answer
     - 0 in a request from the master, 1 in a node's answer
   * - 62
     - write
     - 1 for a write, 0 for a read
   * - 61:60
     - status
     - in an answer: 0 done, 1 core domain in reset, 2 no such register; 0 in a request
   * - 59:56
     - node
     - 0 to 7 for the tile of that ``tile_id``, 8 for the top's node
   * - 55:48
     - reserved
     - returned as sent
   * - 47:32
     - address
     - register address
   * - 31:0
     - data
     - write data, or read data in the answer of a read; a write's answer returns the data written

An answer carries the write bit, node, reserved bits and address of its request.

The master keeps at most one request on the ring. A node passes every word that
is not a request for its own number to the next node unchanged. A node that
takes a request puts an empty slot (valid low) in its place, performs the
access, and sends its answer in the first empty slot after the access is
complete. A request for a node that does not exist comes back on ``ring_out``
unchanged, with bit 63 clear. Words are accepted only while ``ring_up`` is high.

A tile's node hands each access to the tile's register agent in the core domain
through a four-phase handshake (request and acknowledge both low at idle), with
address, data and direction held stable until the acknowledge has fallen again.
The answer leaves after the acknowledge falls.

.. list-table:: Tile registers (node 0 to 7)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00 to 0x3F
     - ``ROUTE[g]``
     - read, write
     - 0
     - bit 0 valid, bits 3:1 output channel, bits 5:4 output VC; upper bits read 0
   * - 0x40
     - ``CONTROL``
     - read, write
     - 0x400
     - bits 15:0 idle time-out in cycles, 0 for none; bits 31:16 read 0
   * - 0x41
     - ``LINK_CRC_ERRORS``
     - read, write
     - 0
     - accepted flits that failed the link check, dropped ones included (a body
       outside a packet, a flit of a packet dropped for its route, a head in a
       packet that is being dropped)
   * - 0x42
     - ``PACKET_CRC_ERRORS``
     - read, write
     - 0
     - tails whose end-to-end CRC differed
   * - 0x43
     - ``FRAMING_ERRORS``
     - read, write
     - 0
     - flits that broke the framing rules, and flits without a credit
   * - 0x44
     - ``ROUTE_DROPS``
     - read, write
     - 0
     - packets dropped for an invalid route
   * - 0x45
     - ``TIMEOUT_CLOSES``
     - read, write
     - 0
     - packets closed by a generated tail
   * - 0x46
     - ``FLITS_IN``
     - read, write
     - 0
     - flits accepted from the link
   * - 0x47
     - ``STATUS``
     - read
     - 0
     - bits 3:0 a packet open on each VC, bit 4 ``lnk_peer_up`` one cycle after the pin, bits 7:5 ``tile_id``

Counters are 32 bits. From release 1.3, the five error counters
(``LINK_CRC_ERRORS``, ``PACKET_CRC_ERRORS``, ``FRAMING_ERRORS``,
``ROUTE_DROPS`` and ``TIMEOUT_CLOSES``) hold at 0xFFFF_FFFF: an event at
0xFFFF_FFFF leaves the counter at 0xFFFF_FFFF. ``FLITS_IN`` wraps from
0xFFFF_FFFF to 0. Up to release 1.2 every counter wraps. A write loads the
written value, and the counter counts on from it, so a written 0xFFFF_FFFF
holds. When a write and a count meet on one counter in the same cycle, the
write wins and that count is lost. A core reset clears every counter, and a
ring reset alone leaves them as they are. A write to ``STATUS`` is ignored and answered as done. Any other
address answers status 2.

.. list-table:: Top registers (node 8)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``GROUP_STATUS``
     - read
     - 0
     - bit 0 the core domain is out of reset
   * - 0x01
     - ``SCRATCH``
     - read, write
     - 0
     - 32 bits for the master's own use

The top's registers are in the ring domain and are reset by ring reset. A
write to ``GROUP_STATUS`` is ignored and answered as done. Any other address
answers status 2.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs of the top.
Each is synchronized at the top in its own domain and reaches every tile as a
registered synchronous reset (``core_rst``, ``ring_rst``, active high), so all
tiles leave reset in the same cycle. The link partners and the switch core are
not reset with the group.

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Seen at the ports
   * - core
     - pipelines, buffers, credit counts, route valid bits, ``CONTROL``, counters, locks, column credits
     - ring nodes and the top's registers
     - ``lnk<p>_up`` and ``col<c>_up`` low; ring accesses to tiles answer status 1
   * - ring
     - ring nodes, words on the ring, the top's registers
     - all core-domain state
     - ``ring_up`` low; the access in progress is lost and has no answer, and a write in it may or may not have taken effect

An access that meets a core reset answers status 1. A write in it may or may
not have taken effect before the reset cleared the register. The register
agent performs no access while the ring domain is in reset, and it starts none
on a request that was already high when its own reset ended.

No port accepts a transfer while its up signal is low.
``col<c>_valid``, ``lnk_credit`` and ``ring_out_valid`` are low while their up
signal is low. The first transfer is
accepted in the first cycle in which its up signal is high: a flit whose credit
was returned after ``lnk_up`` rose, and a ring word in the first ring cycle in
which ``ring_up`` is high.

Test ports
----------

.. list-table:: Test ports
   :header-rows: 1

   * - Port
     - Level
     - Meaning
   * - ``scan_mode``
     - both
     - 1 in both test modes; each tile's core and ring clocks then come from its ``scan_clk``
   * - ``scan_en``
     - both
     - 1 in shift
   * - ``scan_clk0`` to ``scan_clk3``
     - top
     - phase *k* clocks tiles *k* and *k* + 4; phase 0 also clocks the top's registers
   * - ``scan_clk``
     - tile
     - the tile's phase
   * - ``scan_in``, ``scan_out``
     - both
     - 8 chains in each tile, 64 at the top for the tiles (tile *t* uses bits ``8t`` to ``8t+7``) and 4 for the top's own registers (bits 67:64)

In shift the four phases run at 4.0 ns, staggered by 1.0 ns. In capture the
tester pulses one phase in each capture cycle and holds the other three low, so
data launched by another phase is static when a register captures.
