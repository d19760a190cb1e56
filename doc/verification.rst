Neston-SPP verification plan
============================

The group is verified at ``spp_top`` by one self-checking testbench, written
from Interface and not from the RTL. It contains eight link partner models,
eight switch core models, a ring master and a scoreboard that predicts each
output from the rules of Interface. The same bench runs on the RTL, on the
synthesized netlist and on the routed netlist. The credit and VC rules are
model-checked before their RTL in Protocol models, and the project's own
scripts cover the targets that sign-off does not measure. Results will be added
from the runs as they come.

Testbench
---------

You run the bench once for each plusargs entry below. It drives ``core_clk``
at 0.943 ns and ``ring_clk`` at 5.0 ns, with a phase between them that drifts
during each run. It holds ``scan_mode``, ``scan_en`` and ``scan_in`` at 0,
except in the test mode run, which pulses the scan clocks at 4.0 ns and shifts
random data.
It does not reach inside the design, override its parameters, use DPI or write
files, and it runs in Verilator as well as in the simulator. Each run has a
watchdog, reports its progress as it goes, and ends with ``BENCH PASS`` or
``BENCH FAIL``. The sign-off command's bench check measured the twelve runs
together at 53 seconds in the continuous-integration run of commit eb02479
(48 seconds in the release run of commit 8e002c3), over its budget of 40,
which only slows its netlist runs and mutants.

The models follow Interface.

- A link partner model keeps the credit count of each VC and sends only with a
  credit. It can use a credit in the cycle after its pulse, or register
  ``lnk_credit`` first. It drops its credits when ``lnk_up`` falls and drives
  ``lnk_peer_up`` when it resets.
- A switch core model holds 15 entries for each VC and returns credits after a
  programmable delay, or holds them back. It fails when more than 15 credits
  and flits of one VC are outstanding, or when a flit arrives without a credit.
- The ring master keeps one request on the ring and checks each answer.

The scoreboard computes each expected column flit from the accepted link flit:
the patched header and link CRC, the output VC and the poison bit. It also keeps
the expected counters and route table of each tile. The reference model in
Python is the executable form of the flit, CRC and credit rules, and the CRC
vectors that it generates in the test cases are checked by the bench's own CRC
functions at the start of each run.

Five checks are on in every run.

- Each column flit is compared with the scoreboard, in the order of its input
  port and input VC.
- A framing checker on each column VC fails on interleaved packets, a head
  inside a packet or a body outside one.
- Link credits are conserved on each VC. A partner holds at most
  ``SKID_DEPTH`` credits, and all of them once traffic has drained.
- No transfer is accepted while its up signal is low.
- Each register is compared with the scoreboard when it is read, and all
  registers at the end of the run.

Two fairness checks from Interface, Fairness are switched on in the phases
that set up their case, because a tile whose other VCs are busy may rightly
leave a head unrequested. Both judge a head from the first cycle in which it
could have been requested, which is four cycles after it was accepted or the
cycle after the VC's previous grant.

- While a tile has a head waiting for an output VC, any one other tile may be
  granted a head there at most ``WAIT_PASS_LIMIT`` times (2). Interface,
  Fairness allows two packets each from the head's arrival, the packet in
  progress at the start included. The check counts heads, so it does not see a
  packet that was already in progress and is one looser than the table for
  such a tile. Its wait also goes on while the tile asks with its other VCs,
  where the table's ends.
- The bench cannot see the crossbar requests, which lie inside the design, so
  the first-request bound of Interface, Fairness (one packet each) is held by
  the same count with ``REQUEST_PASS_LIMIT`` (1), in the allocation run's
  phase in which the two counts must agree. There two tiles stream to one
  output VC, one of them always waits, and no packet of the other tile is in
  progress when a head becomes ready.
- While a tile has a head waiting for a free output VC, any one other tile may
  be granted at most ``REPEAT_LIMIT`` flits (2) on the other output VCs of the
  channel. Grants on the head's own output VC are left to the first check.
  Interface allows four grants on the channel in general and two where a
  channel carries two output VCs, none of them on the waiting tile's own
  output VC.

The bench learns ``SKID_DEPTH`` from the credits that each VC returns after
``lnk_up`` rises, and fails unless it is 7 and the same on every VC.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Stimulus
     - What it checks
   * - ``+test=workload``
     - all eight ports at line rate, random payloads and packet lengths,
       permutation traffic on all four VCs, prompt column credits
     - throughput over a window of fixed permutation, and the head latency of
       the first head on each port into an idle group. The window is the peak
       for power.
   * - ``+test=idle``
     - links and partners up, route tables written, no traffic
     - no credit, flit or counter change beyond the start-up credits. Gives
       the idle activity for the idle power check. After the idle window,
       every route entry of tile 0 and eight of each other tile are read back,
       written and unwritten.
   * - ``+test=single_vc``
     - permutation traffic with each port on one VC, then the same with
       partners that register ``lnk_credit``. Last, at a ``CONTROL.timeout``
       of 1, registered partners send 8-flit packets while the switch core
       models withhold column credits for 150 cycles and then return them with
       random gaps for 300, three times.
     - one flit per port per cycle with the 7-cycle credit loop. With a
       registered credit, 7/8 of a flit at a depth of 7. No
       ``TIMEOUT_CLOSES`` and no poisoned tail on the columns while the
       partners wait only for credits that the tiles owe.
   * - ``+test=contention``
     - the model starvation phase (see Protocol models), three and five tiles
       on one channel, two VCs of each port to one output VC, every channel
       shared by two tiles, four single-VC tiles on each of two channels, and
       two tiles sending two-flit packets back to back to one output VC. Last,
       the model starvation phase runs for 800 cycles on each other channel
       *c*, with tile *c* + 1 waiting for output VC (*c* + 1) mod 4.
     - no interleaving on an output VC, shares of the channel, bodies granted
       within 16 cycles, and the waiting head limit
   * - ``+test=errors``
     - bad link CRCs, bad end-to-end CRCs, invalid routes, a route made invalid
       in mid-stream, framing faults, flits without credit, a link stopped in
       mid-packet with credits held
     - poison, drops and generated tails as in Interface, Packet rules, all
       counters, and ``SKID_DEPTH`` credits after the drops
   * - ``+test=starve``
     - column credits held back for eight times ``CONTROL.timeout``, a link
       stopped in mid-packet while other tiles wait for its output VC, every
       VC stopped in mid-packet, with ``CONTROL.timeout`` at 1 and then at 2
       a head and its tail sent 1 to 6 cycles apart on each VC of every port,
       and with ``CONTROL.timeout`` at 0 one packet on each VC of each port
       stopped for 66,000 cycles, past the range of the 16-bit idle timer
     - no ``TIMEOUT_CLOSES`` under backpressure, generated tails after the
       time-out and none with it off, the other tiles' packets delivered, and
       the tail sent on after a gap of up to ``CONTROL.timeout`` cycles and
       dropped behind a generated tail after a longer gap
   * - ``+test=ring``
     - reads and writes of each register of each node, unknown nodes and
       addresses, writes to ``STATUS``, writes that meet a count, route writes
       next to a head, and 40 answer words behind a read of each tile, which
       every node passes on
     - each answer and status, the register values, the passing words back
       unchanged and in order, and each answer in the first empty slot after
       them
   * - ``+test=core_reset``
     - core reset alone at idle and at line rate, after an odd and an even
       number of ring writes and with a write outstanding, with switch core
       models holding flits across the reset
     - ``lnk<p>_up`` and ``col<c>_up``, status 1 during reset, credit
       conservation, at most 15 per column VC, and a head and a ring access in
       the first cycle allowed after the reset
   * -
     - partners leaving their own reset at 13 offsets around the end of a core
       reset, and a core reset started at every second core cycle around the
       moment a read of ``FLITS_IN`` reaches its node, on each tile
     - a flit in the cycle after the first credit and all credits returned,
       and a read that meets the reset answered with status 1, or done with
       the count from before or after the reset
   * - ``+test=ring_reset``
     - ring reset alone at idle and at line rate, after an odd and an even
       number of ring writes and with a write outstanding
     - traffic unaffected, no access replayed or invented, ``ring_up``, and a
       ring word in the first ring cycle with ``ring_up`` high
   * - ``+test=link_down``
     - ``lnk<p>_peer_up`` falls at idle and in mid-packet on each port, and
       rises with old flits still buffered. Last, every partner holds it low
       for one cycle alone, the cycle before the credit pulse of its one-flit
       packet, and then sends on every credit it holds while the columns are
       blocked.
     - generated poisoned tails, owed credits cancelled, other tiles' packets
       to the same output VC delivered, and credits returned one for each free
       entry and then as older flits leave. After the one-cycle reset the
       partner holds at most ``SKID_DEPTH`` credits, and no flit of the stream
       is dropped or counted in ``FRAMING_ERRORS``.
   * - ``+test=allocation``
     - every tile on all four VCs to one channel, each channel in turn. On
       every channel, tile *w* is granted alone, and then *w* and *w* + 1
       present heads in one cycle, on two output VCs and on one. One VC of
       every tile stops in mid-packet holding output VC 3, first on a channel
       of its own and then against a tile that shares the channel, with a head
       of another VC queued behind it. VC pairs send to one output VC on
       shared channels. Last, tiles send packets back to back to column 0
       VC 0, with each column credit returned in the cycle after its flit:
       one-flit against three-flit packets, seven tiles with packets of 7, 1
       and 3 flits, a tile that starts while two and then four others stream,
       a tile whose VC round robin turns between that output VC and another
       channel, two tiles with four-flit packets, streams of equal packets
       (two and three tiles with one-flit packets for 3,000 cycles, and for
       1,000 cycles eight tiles with one-flit packets, and two tiles with
       two-flit and four-flit packets and eight with four-flit packets on all
       four VCs of each tile), packets of one and two flits on each of the 32
       output VCs in turn for 150 cycles, from three tiles and then from all
       eight, one-flit packets from all eight tiles with links stalled nine
       cycles in ten on each output VC in turn, and tile 0 with
       its VC 0 on column 1 and its VCs 1 to 3 on column 0 VC 0 against tiles
       1 to 3.
     - every VC delivers, *w* + 1 leaves before *w*, the other VCs of a tile
       deliver while one VC is stopped, and the repeat limit. In the last
       phases every tile delivers, and no tile whose head waits sees more than
       ``WAIT_PASS_LIMIT`` heads of another tile on the output VC, and in the
       four-flit pair and the streams no more than ``REQUEST_PASS_LIMIT``.
       Streams get shares within 2% or one packet of each other, and the
       output VC carries at least 0.75 flits a cycle for two one-flit
       streams, 0.7 for three, 0.95 for eight, 0.65 for two-flit packets and
       0.78 for four-flit packets, just under the rates of Interface,
       Fairness, and 0.65 for the short packets on every output VC. With
       stalled links, no head is granted while a head that could be
       requested ``ORDER_SLACK`` (4) cycles or more before it still waits. Each of tile 0's VCs 1 to 3 gets a
       quarter of its packets on column 0 VC 0 or more, and no head of theirs
       waits at the front of its VC longer than 100 cycles. When tiles 1 and 2
       present heads on column 1 in
       one cycle, so that tile 2 is refused as the only candidate for output
       VC 2, the head of another tile for that output VC that arrives a cycle
       later leaves after tile 2's, 24 times with a different late tile in turn.
   * - ``+test=test_mode``
     - ``scan_mode`` high with ``scan_en`` low and the functional clocks held
       high, a core reset through all four scan phases released one phase at
       a time, and a word walked through the ring one node a pulse, then
       functional traffic after a new reset. Last, the functional clocks stop
       low in mid-traffic, and 40 shift cycles with random ``scan_in`` on all
       four phases, three capture pulses of one phase each and 40 more shift
       cycles are followed by a core reset and traffic.
     - ``lnk<p>_up`` rises for tiles *k* and *k* + 4 on phase *k* alone,
       ``col<c>_up`` on phase 0, and the word leaves ``ring_out`` on the last
       of nine pulses and not before. No assertion of the design fires in
       shift or capture, or before the reset that follows, and the traffic
       after it is delivered.

In the test mode run the functional clocks are stopped low while
``scan_mode`` changes, because the clock multiplexers are not glitch-free.
Holding them high in between shows a multiplexer that still passes the
functional clock.

The workload run prints its measured figures for sign-off's goals.

.. list-table::
   :header-rows: 1

   * - Line printed
     - Goal
   * - ``FIGURE flits_per_port_cycle``
     - at least 1.0, which is 2.17 Tb/s for the group
   * - ``FIGURE head_latency_cycles``
     - at most 8, with 6 planned

Netlists
~~~~~~~~

Each run must also pass on the synthesized and the routed netlist, from three
random start states and from all ones, with ``scan_en`` and ``scan_in`` held
at 0. The bench judges no output before reset has acted, so a random start does
not fail it.

Time-out of one cycle
~~~~~~~~~~~~~~~~~~~~~

The time-out gap phase of the starve run first ran at a ``CONTROL.timeout`` of
2 alone. Run at 1 as well (bench of commit 68ee2c9), it failed on the frozen
RTL in the simulator and in Verilator on every port, at a gap of two cycles on
each VC::

    ERROR cycle 6800: column 0: port 1 VC 0 packet 13: expected channel 0 side 001a, got channel 0 side 804a, first differing flit bit 1
    BENCH FAIL: stopped after 24 errors

Interface, Idle time-out closes the packet after one idle cycle, so a tail
accepted two cycles after its head must follow a generated tail and is then
dropped as a tail outside a packet. The frozen RTL passed it on as the packet's
tail. The table follows VC 0 of tile 0 in that case, with the head accepted in
cycle 0 and its tail in cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 26 26

   * - Cycle
     - Pipeline
     - Timer
     - Frozen RTL
     - RTL of commit 36cb649
   * - 0
     - head accepted
     - 0
     - timer held at 0
     - timer held at 0
   * - 1
     - head in T1
     - 0
     - timer counts
     - timer counts
   * - 2
     - head in T2 and written, tail accepted
     - 1
     - expired, but the close waits for the head in T2, and the tail's
       acceptance clears the timer
     - packet closed, generated tail placed behind the head
   * - 3
     - tail in T1
     - 0
     - tail classified as the open packet's tail and passed on
     - tail dropped and counted in ``FRAMING_ERRORS``

The close waited for any flit of its VC in T1 or T2. A flit in T1 was accepted
in the cycle before, so its VC's timer is 0, and a flit in T2 leaves the timer
at 1 at most. The wait could therefore act only at a time-out of 1, while the
VC's last flit is in T2. That flit is written in the cycle of the close, and the
buffer places a generated tail of the same cycle behind the written flit, so
the close need not wait for it. Commit 36cb649 removes the wait from the close,
which adds no gate or flop. At a time-out of 1 the generated tail now enters the
VC's order in the cycle in which the timer reaches 1. Time-outs of 2 and more
behave exactly as before. The table gives the generated tail's cycle for the
first gaps, counted from the head's acceptance.

.. list-table::
   :header-rows: 1

   * - Time-out
     - Gap
     - Interface
     - Frozen RTL
     - RTL of commit 36cb649
   * - 1
     - 1
     - tail passed on
     - tail passed on
     - tail passed on
   * - 1
     - 2
     - generated tail ahead of the tail
     - tail passed on
     - generated tail in cycle 2
   * - 1
     - 3
     - generated tail ahead of the tail
     - generated tail in cycle 3
     - generated tail in cycle 2
   * - 2
     - 1 or 2
     - tail passed on
     - tail passed on
     - tail passed on
   * - 2
     - 3
     - generated tail ahead of the tail
     - generated tail in cycle 3
     - generated tail in cycle 3

With the change the starve run passes in the simulator in 81,656 cycles, and
all twelve runs pass in the simulator and in Verilator. Results gives the
coverage and mutants.

Mutants and coverage
--------------------

Mutants count from the first landing whose bench passes. Sign-off draws 30
mutants over all modules and 20 more in control logic, and the runs must catch
26 and 14 of them. The bench catches a mutant when a run fails or hangs, so
its checks reach each output in each cycle. Credit pulses are counted as they
come, the up signals and ``col<c>_valid`` are held to their rules in each
cycle, and each column flit is compared with the scoreboard. Interface leaves
``col<c>_flit`` and ``col<c>_side`` undefined while ``col<c>_valid`` is low, so a
mutant that changes only those pins in those cycles can survive. A survivor is
answered by a better run or a stricter check, never by removing the mutant.
Long counters and timers are reached by writing values near their wrap over the
ring and by setting a short ``CONTROL.timeout``.

Line and branch coverage counts from RTL freeze. All runs together must reach
90% of the lines and of the branches. An exclusion carries a written reason and
must match code that no input reaches. The list of uncovered lines is read
after each change of the bench.

Results
~~~~~~~

The figures below come from the release run of release 1.7 (commit c59a9fb),
in which the full sign-off of each level ran the bench, coverage and mutants.
The tile is tested through the same bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants
     - Control mutants
     - Lines
     - Branches
   * - ``spp_top``
     - 30 of 30 (1 more proved equivalent)
     - 19 of 20
     - 100% (771)
     - 99.6% (273 of 274)
   * - ``spp_tile``
     - 29 of 30
     - 19 of 20 (2 more set aside)
     - 100% (510)
     - 99.5% (192 of 193)

Both levels pass the bars. The top's run leaves mutant 96 in the control
draw, and the tile's run leaves mutant 29 in the draw over all modules and
mutant 90 in the control draw. The tile's control draw also held
``flit_in_t3`` stuck at 1 (mutant 96 of this draw, proved equivalent in
release 1.6's run) and ``lnk_valid`` stuck at 1 as the condition in
``spp_tile_front.sv`` line 93 (mutant 101), which the sign-off set aside by its
rule, without proof, and replaced. Mutants 96 of the top, 29 and 90 are rows of
the table of survivors below, with the reason why no run can catch them. The
mutants that the first checks of this release's RTL left in the new logic
are described next.

Mutants of the turns
~~~~~~~~~~~~~~~~~~~~

The first mutant checks of this release's RTL, with the bench that measured
only column 0 VC 0, left three survivors in the new logic. Each is now caught
by a phase written for it, in the mutant checks of the working tree before
commit c59a9fb.

Tile mutant 109 holds ``follow`` at 0 for one input VC
(``spp_tile_request.sv`` line 154, ``~front_head[v][ISSUE]``), so the flit
after a head on that VC waits for ``xb_ready`` and each of its packets loses a
cycle. The rate phases streamed from VC 0 alone. Two-flit and four-flit
streams now use all four VCs of each tile, and the run fails with::

    ERROR cycle 64955: two-flit pair: column 0 VC 0 carries 0.616 flits a cycle, less than 0.65
    ERROR cycle 66281: four-flit pair rate: column 0 VC 0 carries 0.762 flits a cycle, less than 0.78

Top mutant 29 holds bit 6 of ``~vc_winner`` at 0 where column 3's arbiter
decides whether a one-flit grant empties the waiting set
(``spp_channel_arbiter.sv`` line 248), so with tile 6 the only other member
the output VC opens to every head in the next cycle and a newcomer can go
before tile 6. Short packets now stream to every output VC, and every stream
holds a waiting head to one packet of each other tile from its arrival::

    ERROR cycle 84510: port 6 waits for column 3 VC 0 from cycle 84504 while port 3 wins it 2 times, last in cycle 84507

Top mutant 30 holds tile 6's bit at 1 in column 1 VC 0's choice of the next
turn (``spp_channel_arbiter.sv`` line 216, ``others_kept``). Tile 6, outside
the set, then sorts ahead of every member and shares the turn after a tail
or an idle cycle, so a head of tile 6 that arrives just then is granted ahead
of the waiting tiles. In streams tile 6 is in its ignored cycle whenever that
happens, so only heads that arrive at idle tiles show it. The phase with
links that stall between packets compares every waiting head with each
granted one and fails with::

    ERROR cycle 117375: column 1 VC 0: port 6's head, requestable from cycle 117372, is granted in cycle 117372 before port 5's, requestable from cycle 117365

The order check itself failed on its first draft, which let the links stall
inside packets: a stalled tail holds the lock, heads that arrive meanwhile
are not shown the output VC, and they ask together when it frees, so a later
head can rightly go first. That draft reported 20 errors in the correct RTL,
and the phase now stalls links only between packets.

One-flit streams on release 1.6's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocation run checks the rate of two tiles that stream one-flit packets
to one output VC against 0.75 flits a cycle, and of three tiles against 0.7.
Built in Verilator from release 1.6's RTL (commit db7a48f) with the bench of
this release before its last four rate phases were added, the allocation run
fails in both phases with these lines::

    [58930] one-flit pair: packets by tile 1:750 2:750 in 3000 cycles, 0.500 flits a cycle on column 0 VC 0, at most 1 heads of one other tile while a head waited
    ERROR cycle 58930: one-flit pair: column 0 VC 0 carries 0.500 flits a cycle, less than 0.75
    [62217] one-flit trio: packets by tile 1:500 2:500 3:500 in 3000 cycles, 0.500 flits a cycle on column 0 VC 0, at most 1 heads of one other tile while a head waited
    ERROR cycle 62217: one-flit trio: column 0 VC 0 carries 0.500 flits a cycle, less than 0.70
    BENCH FAIL: 2 errors

On this release's RTL the sign-off's bench check measured, in its allocation
run, 0.800 flits a cycle for the pair (1,200 packets each), 0.750 for the trio
(750 each), 1.000 for eight one-flit streams, 0.667 for two two-flit streams
and 0.800 for two and for eight four-flit streams, all with equal shares and
with 3,000-cycle windows in every phase; the last four phases now run for
1,000 cycles.

Mutant 99 of the top
~~~~~~~~~~~~~~~~~~~~

Mutant 99 holds bit 15 of the next value of tile 7's ``LINK_CRC_ERRORS`` at 0
(``spp_tile_regs.sv`` line 112). The multiplexer of the reset branch drives the
counter's register, so the counter can no longer hold bit 15, whether by
counting or by a write. The bench before commit ee4c631 wrote random values
only into the counters of tile 5, and no run counts 32,768 link CRC errors.
The errors run now ends by writing every counter of every tile with bits 11
to 31 set and the low bits random, and reads each one back. A counter bit from
11 up that is held at 0 then reads wrong. The run fails on the mutant with
this line::

    mutant 99, test=errors
    ERROR cycle 20160: tile 7 LINK_CRC_ERRORS reads 4294933388, expected 4294966156 to 4294966156

With the change all twelve runs pass in the simulator and in Verilator. In the
sign-off's bench check the errors run takes 2.0 s of the 26.2 s of all runs.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Bench of commit 68ee2c9
     - Bench of commit ee4c631
   * - Mutants caught
     - 30 of 30
     - 30 of 30
   * - Control mutants caught
     - 18 of 20
     - 19 of 20
   * - Cycles of the errors run
     - 12,210
     - 20,663

Mutants 14 and 30 of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench before commit 5ea06f2 left two more survivors in the top's draw. Each
is now caught by a phase written for it.

Mutant 14 inverts the clock of the gate of tile 3's idle timer for VC 0
(``spp_clock_gate.sv`` line 10, at the gate of
``u_tile3.u_front.u_framing.timer_clock[0]``). The timer register then moves on
the falling edge, half a cycle ahead of the framing state that reads it. With a
time-out of 3 or more, the packet closes and its generated tail leaves one
cycle early. That is inside the two cycles that Interface, Idle time-out
allows, so no check can fail it there. This part is an argument, not a test. At
a time-out of 1, a tail accepted one cycle after its head is in T1 while the
head is in T2. The timer counts that cycle at its falling edge, and the close
goes high before the tail has been classified, so the generated tail goes
between the head and its own tail. The time-out gap phase of the starve run
sends exactly that on every VC of every port. Before commit 36cb649 the close
waited for the head, and the same phase caught the mutant at a time-out of 2.
The close then went high after a rising edge and cleared the timer at the
falling edge, so a tail sent 3 to 5 cycles behind its head was passed on.

Mutant 30 holds tile 2's head candidate at 0 where column 1's arbiter chooses
between the hold and the waiting set for output VC 2
(``spp_channel_arbiter.sv`` line 176, ``|head_candidate[vc]``). When tile 2's
head is the only candidate and the channel grants another output VC, the
output VC is then opened to every waiting tile instead of being held for
tile 2. A tile that streams to the same output VC asks again while tile 2 is
ignored, and takes the VC a second time. The contention run now repeats the
model starvation phase on every channel, and on column 1 tile 2 waits for
output VC 2.

The mutant runs fail with these lines::

    mutant 14, test=starve
    ERROR cycle 6749: column 7: port 3 VC 0 packet 42: expected channel 7 side 970a, got channel 7 side 001a, first differing flit bit 3
    mutant 30, test=contention
    ERROR cycle 22972: port 2 waits for column 1 VC 2 from cycle 22942 while port 3 wins it 2 times, last in cycle 22969

Both phases were also run on copies of the RTL with the change made by hand,
mutant 14 on VC 0 of every tile and mutant 30 on output VC 2 of every channel,
in Verilator and in the simulator. The copies fail and the frozen RTL passes,
in both.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Bench before commit 5ea06f2
     - Bench of commit 5f178b2
   * - Mutants caught
     - 28 of 30
     - 30 of 30
   * - Control mutants caught
     - 18 of 20
     - 18 of 20
   * - Cycles of the contention run
     - 20,499
     - 31,048
   * - Cycles of the starve run
     - 74,400
     - 78,039

The first version of the contention run put the new phases at its start. The
later phases then saw other random traffic, and control mutant 104 survived.
It stops the refusal count of tile 4 on column 5 from rising, and was caught
only by a body that waited 17 cycles against the limit of 16 in the phase of
four single-VC tiles. With the new phases at the end of the run it is caught
again, but by a margin of one cycle.

No run can catch the survivors below. Each row is an argument, not a test,
except the row of the tile's mutant 98, which rests on a proof (Proof of tile
mutant 98, below). Mutants 29 and 90 of the tile's draw change outputs of the
tile that the bench reaches only through the group, and the group's ports do
not show them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run can catch it
   * - ``spp_tile_front``: reset value of ``peer_up_q`` inverted (top, 96)
     - The register holds its reset value only up to the first edge after
       core reset ends, and takes ``lnk_peer_up`` at that edge. In the cycle
       before it ``lnk_up`` is still low, so no credit is sent, the T0 flit
       register is empty, so nothing is accepted, and the register agent is
       idle, so no access reads ``STATUS``. What remains is a peer fall that
       reaches the framing two cycles later, when no packet is open and every
       idle timer is at zero, so it closes nothing and counts nothing. On the
       top the proof stops at its time limit before a verdict.
   * - ``spp_tile_reg_agent``: ``answer_data`` loaded in every cycle, or in
       every cycle but the access
     - The answer then carries the register's value from one or two ring
       cycles after the access. Interface does not fix when in the handshake
       the access takes place, and a core reset in between makes the answer
       status 1, whose data Interface leaves open.
   * - ``spp_tile_request``: ``xb_req_ivc[0]`` stuck at 1 (tile, 29)
     - The change is on the tile's ``xb_req_ivc`` pins. The top reads the
       input VC only to match a body or tail request with the input VC that
       holds the lock of its output VC. With bit 0 at 1, input VCs 0 and 1,
       and 2 and 3, share one identity, so a grant can change only when the
       tile requests a body or tail on an output VC that another of its own
       VCs holds. The tile never does, because a VC's body and tail follow its
       own head, and in both views of its requests the tile picks no head for
       an output VC that another of its VCs holds. The lock's input VC is a
       second guard of that rule (Design review, DR-1).
   * - ``spp_tile_ring_node``: ``ring_out_data`` loaded with the answer while
       no word passes (tile, 90)
     - It changes the tile's ``ring_out_data`` only while ``ring_out_valid`` is
       low. The next node reads ``ring_in_data`` only while ``ring_in_valid``
       is high, so the change never reaches the ring ports of the group.
   * - ``spp_tile_regs``: ``flit_in_t3`` stuck at 1 (tile, 98)
     - The clock gate of ``PACKET_CRC_ERRORS`` then opens in every cycle. The
       counter still moves only on its event, a write or reset. The event
       (``count_packet_crc``) is high only in a cycle in which ``flit_in_t3``
       is high, because the framing's ``t2_compare`` and ``flit_in_t3`` both
       load ``t1_valid`` at the same edge and both reset to 0. This is proved
       on the whole tile, with every input free and a core reset first, by
       k-induction (Yices) and by PDR (ABC) in ``make prove-mutants``. The
       proof covers the register block's assertion that ``count_packet_crc``
       comes only with ``flit_in_t3``, and that while ``flit_in_t3`` is low and
       no reset or write opens the gate, the counter's next value equals its
       value. A copy of the counter clocked on every edge is proved equal to
       it in every cycle, so the mutant is equivalent. The sign-off's proof,
       which starts from zeros with instances cut out, reports a difference in
       its first frame, which the connected tile cannot produce.

One branch is not reached. In ``spp_tile_ring_node``, state ``PENDING`` waits
while the synchronized acknowledge of an earlier access is still high. After a
normal access the node leaves ``RELEASE`` only once the acknowledge is low.
Only a ring reset can return the node to ``IDLE`` with the acknowledge high, and
the agent then drops it within four core cycles. The first request after the
reset reaches tile 0 two ring cycles after ``ring_up`` rises, when the
synchronized acknowledge is already low. No exclusion is written, so the branch
counts as missed.

Proof of tile mutant 98
~~~~~~~~~~~~~~~~~~~~~~~

``make prove-mutants`` runs SymbiYosys on ``spp_tile`` as synthesis reads it,
with Yosys's ``read_slang`` and the sources of ``rtl/common`` and ``rtl/tile``.
The clock gate, inverter and AO22 cells have formal models in ``tests/formal``,
and every clock is modeled, so each flop moves only at an edge of its own gated
clock. Every input of the tile is free in every step of the model, clocks, ring
reset, ``scan_mode`` and ``scan_en`` included, and so is the initial state. The
one constraint holds ``core_rst`` high up to the first rising edge of the core
clock. Because the state is free before it, that edge stands for the first
edge of any core reset. Free ring inputs cover any register access, a free
``scan_en`` only opens gates, and a free ``scan_mode`` only switches the core
clock between two free clocks, so the result holds in every environment of the
tile, the group's included.

The checks are bound into the RTL from ``tests/formal``, and the RTL is not
changed. The tile's other assertions (skid buffer, request and framing) are
left out of this run. The request's grant check assumes the top's grants, and
with ``xb_gnt`` free it fails within two core cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Result
   * - ``count_packet_crc`` only with ``flit_in_t3``, at each core edge out of
       reset (the assertion in ``spp_tile_regs``)
     - proved
   * - ``t2_compare`` only with ``flit_in_t3``, in every state after the first
       core edge
     - proved, and needed by k-induction because the first check is sampled
       only at edges
   * - next value of ``PACKET_CRC_ERRORS`` equals its value while reset,
       a write to it and ``flit_in_t3`` are low
     - proved
   * - a copy of the counter clocked on every core edge equals the counter
     - proved
   * - a packet CRC error is counted (cover)
     - reached in step 13 of the model, where a core cycle takes at least two
       steps

The checks are inductive at a depth of one step, and the target runs
k-induction to 24 steps, so that its base case reaches a register write. The
target takes 16 s with four jobs: 15 s for k-induction, 7 s for PDR and 9 s for
the cover. A task that fails, times out
or ends undecided fails the target, which is part of CI.

The same proof was run on copies of the RTL and of the checks made for the
purpose outside the repository, with the results below. Each copy that breaks
the rule gives a counterexample. The reset value of ``t1_valid`` does not
matter, since ``t2_compare`` and ``flit_in_t3`` still load the same value. On a
copy of the repository with ``t2_compare`` reset to 1, ``make prove-mutants``
stops with an error, and so it does on the frozen RTL with the time limit cut
to 5 s.

.. list-table::
   :header-rows: 1

   * - Copy
     - Engine
     - Result
   * - ``t2_compare`` reset to 1
     - k-induction, PDR
     - fails in step 1 (state invariant and next value)
   * - ``t2_compare`` reset to 1, formal checks removed
     - k-induction
     - the assertion in ``spp_tile_regs`` fails in step 3
   * - ``t1_valid`` reset to 1
     - k-induction
     - proved
   * - next value check without the write term
     - k-induction
     - fails in step 7
   * - gate of ``PACKET_CRC_ERRORS`` without the write term
     - k-induction
     - the counter copy fails in step 9 (undecided at a depth of 8)

Protocol models
---------------

Two Murphi models check the credit and VC rules at the smallest size at which
requests collide: a message model of two inputs, two outputs, two VCs and a
depth of two, and a cycle-by-cycle model of the request, grant and credit
pipeline with three inputs on one channel. They check ownership, data, order
and deadlock. ``make model`` runs them outside CI, each in less than five
minutes, and Protocol models states what each one leaves out. Each
counterexample becomes a directed case in one of the bench runs.

The pipeline model's starvation loop is the model starvation phase of the
contention run. Tiles 0 to 2 share column 5 with output VCs 0 and 1. Tile 0
sends two-flit packets to output VC 0 on two input VCs, tiles 1 and 2 send them
to both output VCs, and the switch core model returns three credits per VC, so
that credits run short as in the model. The waiting head check watches tile 0.

The RTL before commit f7574b4 failed the phase, and the RTL with the output VC hold and the
refusal counts passes it. Before the fix, in 1,500 cycles tile 0 waited four times
while tile 1 was granted output VC 0 twice. The first case, read from the column
pins, follows the model's loop:

.. list-table::
   :header-rows: 1

   * - Grant cycle
     - Granted
   * - 1700 to 1703
     - tile 0, a packet from VC 0, while its VC 1 head waits
   * - 1706, 1710
     - heads of tiles 1 and 2 on output VC 0
   * - 1715
     - tile 1's tail on output VC 1, passed over before, in the first cycle in
       which tile 0's head can ask for the free output VC 0
   * - 1716
     - tile 1's head on output VC 0, in the cycle in which tile 0's request is
       ignored

In the bench each case ends after one repeat, while in the model the loop goes
on without end.

Project checks
--------------

These scripts cover what sign-off does not measure. Each is run once on an
input made to fail it before its pass is counted, and a check that cannot run
fails.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - What it measures
     - Limit or source
   * - scan shift
     - a pattern shifted through each chain of the routed netlist with the four
       phases staggered, compared at ``scan_out`` with the chain's length and
       inversion
     - all 68 chains pass
   * - reset state
     - four-state simulation of the netlist from unknown state, with data
       inputs unknown and valid inputs low through reset
     - no unknown on ``lnk<p>_credit``, ``lnk<p>_up``, ``col<c>_valid``,
       ``col<c>_up``, ``ring_out_valid`` or ``ring_up`` after reset
   * - flat timing
     - the group timed flat with the routed tile in each instance and each
       level's parasitics, in each mode at SS and FF
     - no negative setup or hold slack
   * - skew
     - core clock arrival at all core registers of the group, flat
     - Plan, Clock insertion and skew
   * - scan phase gap
     - earliest and latest arrival of each phase in shift, at SS and FF
     - Plan, Scan phase gap
   * - spine cut count
     - wires crossing each vertical cut of the spine, from the pin and
       floorplan scripts, against the usable tracks
     - Plan, Spine
   * - floorplan and scan
     - the placed design and the flow settings: utilization, channel widths,
       keep-outs, pin sides, routing layers, chains per level and phase
     - as in Plan, Floorplan and Plan, Scan and test
   * - idle power
     - power of the idle run against the workload's peak window
     - Plan, Cell mix and idle power
   * - IR drop in shift
     - static drop on each rail with shift activity
     - Plan, IR drop
   * - SLVT share
     - SLVT cells against all cells, at each level
     - Plan, Cell mix and idle power
   * - hold buffers
     - area of the cells added for hold against cell area, at each level
     - Plan, Cell mix and idle power

CI runs sign-off's lock, design and bench checks, the mutants from the first
passing landing and the coverage from RTL freeze. It also runs the flow through
global placement with an equivalence check of its last netlist against the RTL,
the early sign-off check of each level, the floorplan and scan check, and the
proofs of ``make prove-mutants``.
``make signoff`` rebuilds each level from a clean checkout to GDS, runs the
full sign-off and the scripts above, and its misses are listed with their
figures until they are closed.

Release 1.3 ECO
---------------

The saturating error counters of release 1.3 are verified on a patched copy of
the RTL, bench and model (ECO plan of release 1.3). The bench's scoreboard
applies the new rule to every counter read in every run, so all twelve runs
check it. The errors run goes on into a saturation sequence, which keeps the
bench at its twelve runs:

.. list-table::
   :header-rows: 1

   * - Step
     - What is checked
   * - each error counter written to 0xFFFF_FFFE, then one error
     - reads 0xFFFF_FFFF, and again after three more errors
   * - a small value written at saturation, then two errors
     - reads the value plus two
   * - a write during errors in every cycle at 0xFFFF_FFFF (four counters)
     - the written value is never lost to a count in its cycle
   * - ``FLITS_IN`` written to 0xFFFF_FFFF, then one flit
     - reads 0
   * - the five error counters saturated, then a ring reset alone
     - all read 0xFFFF_FFFF from the first access after the ring comes up
   * - a core reset in mid-traffic with the counters saturated
     - every counter of those tiles reads 0, with an access in the first cycle
       after the reset

A write that meets a ``TIMEOUT_CLOSES`` count is not simulated, since a port
can't close a packet in every cycle, and rests on the equivalence proof. The
sequence fails on release 1.2's RTL (``ERROR cycle 3063: tile 0
LINK_CRC_ERRORS reads 2, expected 4294967295``), on an RTL whose ``FLITS_IN``
saturates too (``ERROR cycle 9371: tile 5 FLITS_IN reads 4294967295, expected
0``), on one whose saturated counters ignore the core reset (``ERROR cycle
11733: tile 0 LINK_CRC_ERRORS reads 4294967295, expected 0``) and on one whose
counters a ring reset clears (``ERROR cycle 11124: tile 0 LINK_CRC_ERRORS
reads 0, expected 4294967295``). These lines come from runs of the bench on
scratch copies of the patched sources; the first two were run before the reset
steps were added to the sequence.

Mutants drawn on the patched RTL leave the tile's survivors of release 1.2 (27,
90 and 98) and no survivor in the counters. The formal check that proves mutant
98 equivalent follows the packet CRC counter with its gate held open, and
``eco/formal.patch`` made it hold at all ones. ``make prove-mutants-eco`` then
passed by k-induction and PDR in 15 s, and the check of release 1.2 failed on the
patched RTL at its open-gate assertion. From release 1.4 the patch stands in
``tests/formal/``, and ``make prove-mutants`` runs the patched check on the
sources.

``make eco-faults`` measures the stuck-at coverage of the 58 new cells in scan
capture. Every pin of every new cell is stuck at 0 and at 1, and one capture
cycle on ``scan_clk`` (``scan_mode`` = 1, ``scan_en`` = 0) must make some
register capture a value other than the good circuit's. The check cuts the
combinational cone at the registers, models each gated counter register as
``ENA ? D : Q``, and proves each fault detected or undetectable with a SAT
miter. It then simulates every found pattern on the whole netlist, clock muxes
and gate latches included, with cell functions read from Liberty by a reader of
its own, and fails on an undecided fault or a pattern that shows nothing. On the
ECO tile of the release run:

.. list-table::
   :header-rows: 1

   * - Faults
     - Raw
     - Collapsed by equivalence
   * - in the list
     - 500
     - 195
   * - detected
     - 496
     - 191
   * - undetectable
     - 4
     - 4
   * - coverage
     - 99.20%
     - 97.95%

The four undetectable faults hold release 1.2's enable term of a counter's
gate open (``LINK_CRC_ERRORS``, ``FRAMING_ERRORS``, ``ROUTE_DROPS`` and
``TIMEOUT_CLOSES``). The gate then also opens in cycles with no event, no write
and no reset, where the registers reload their own values, so no captured bit
changes. Such a fault costs clock power only. The same fault on
``PACKET_CRC_ERRORS`` is detected, since that gate's old term is the flit's T3
stage and not the count. The check failed as it should on a patch that names a
cell missing from the netlist, on an empty patch, on a missing
Yosys and on a log that reads one proof as timed out. No ATPG patterns exist
for the rest of the tile.
