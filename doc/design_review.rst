Neston-SPP design review
========================

The first plan was reviewed against the requirements before any design work,
and the later changes to the architecture were reviewed in the same way. Each
review worked concrete cases through the plan and recomputed its budgets, and
each fault below is shown by a failing case. The DR rows come from the first
review, the R2 rows from the second, the R3 row from the change to a
registered grant after the first placement, the R4 rows from the outline
of release 1.2, which was reviewed before its first run, the R5 rows from
the tiles' clock insertion of release 1.2, which was reviewed after its first
trials and before its release run, and the E13 rows from the plan of the
release 1.3 ECO, which was reviewed after the first trial runs of the ECO
script and before its release run. The fix of each row is now part of
Plan and Interface, and the last column tells you which bench run, model or
script covers it. The R14 rows come from the plan of release 1.4, which
was reviewed while the first layout runs of its new outline were under way,
and their fixes are now in the plan and the constraints. The R15 rows come
from the allocator's rounds of waiting and served tiles and the link credit
and idle timer rules of release 1.5, which were reviewed from the plan and
Interface while the first layout run of the new RTL was under way, and before
the release run. The R16 rows come from the allocator's ordered waiting sets
and the tiles' least-recent VC pick of release 1.6, which were reviewed from
the rules in Interface and the pipeline model before the first layout run of
the new RTL. Release 1.6 has neither served sets nor a separate hold, so its
rows replace the fixes of R15-1, R15-2, R15-4 and R15-5. The R17 rows come
from the turns of release 1.7, which pass a contended output VC to the next
waiting tile one cycle ahead of the grant, and were reviewed from the rules
in Interface and the pipeline model before the RTL was changed. They replace the fixes of R16-1, R16-2 and R16-3.

A fault is high when it loses or corrupts packets, deadlocks or starves a port,
or misses a sign-off target. It is medium when it stalls or slows traffic, or
when the fix was adopted only in part.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Port 0 has packet A on VC0 and packet B on VC1, both routed to channel 3
       VC1. A's head locks that output VC to input 0 in cycle 4. In cycle 5
       B's head also qualifies, because the lock names only the input, and the
       channel carries A head, B head, A body.
     - high
     - The request carries its input VC (``xb_req_ivc``) and the lock holds
       tile and input VC. A head is granted only for a free output VC, and a
       tile does not pick a head whose output VC another of its VCs holds.
     - bench run contention with the framing checker on each column VC, and
       the message model in Protocol models
   * - DR-2
     - Tiles 1 and 2 stream to channel 0 while tile 0 alternates VC0 (channel
       0) and VC1 (channel 1). The channel's pointer and the tile's VC pointer
       move together, so tile 0 requests channel 0 only in cycles in which
       the channel favours another tile, and tile 0's VC0 is not granted.
     - high, found twice
     - The tile's pointer stays on the chosen VC until it is granted or stops
       being ready, so a requesting VC waits for at most seven other grants.
       A VC is not ready when its output VC has no credit or is held by
       another tile.
     - bench run starve, and the pipeline model with three inputs on one
       channel in Protocol models
   * - DR-3
     - VC0's partner holds 6 credits when ``core_rst_n`` pulses. The tile then
       returns 6 more, and the partner holds 12 for 6 entries. The column
       counters restart at zero with nothing to refill them, and a packet cut
       in flight leaves the switch core without a tail.
     - high
     - ``lnk<p>_up``, ``col<c>_up`` and ``ring_up`` are low in reset and rise
       when the logic behind them is ready. The partner drops its credits and
       open packet when ``lnk_up`` falls. The switch core discards the partial
       packet while ``col_up`` is low and returns credits after it rises (see
       R2-4).
     - bench run core_reset, at idle and at line rate, with credit
       conservation checked on each VC and a head and a ring access in the
       first cycle allowed
   * - DR-4
     - With a toggle handshake, request and acknowledge are both 1 after write
       A. A ring reset alone clears the request, and the agent performs a
       write of reset values. A core reset alone clears the acknowledge, and
       the agent replays A. With write B outstanding, the node reports B done
       and B is not performed.
     - high
     - A four-phase handshake, idle with both low. Each domain's reset state
       is synchronized to the other. The agent ignores requests during ring
       reset, and the node answers status 1 during core reset.
     - bench runs core_reset and ring_reset, after an odd and an even number
       of ring writes and with a write outstanding, with all registers
       compared to the reference model
   * - DR-5
     - Tile 0 sends a head and two bodies to channel 2 VC1, and its link
       stops. The framing rules act only on a later flit, so the output VC
       stays locked and packets from other tiles to it wait indefinitely.
     - medium
     - An open packet whose VC stays idle for ``CONTROL.timeout`` cycles, or
       whose link partner goes down, is closed by a generated poisoned tail
       that needs no buffer entry.
     - bench run errors (link stopped in mid-packet with credits held) and
       bench run link_down
   * - DR-6
     - Packet P1 streams on VC0 with credit pulses in cycles 5 to 12, and P2's
       head hits an invalid route and is dropped in cycle 11. Its credit falls
       in a cycle that already carries one of P1's and is lost. Six such drops
       stop the VC.
     - medium
     - Each VC counts the credits it owes and sends at most one pulse a cycle.
     - bench run errors, with a route entry made invalid over the ring in
       mid-stream and ``SKID_DEPTH`` credits held by each partner model after
       traffic drains
   * - DR-7
     - Distributions 0.15 ns apart, which the first plan allowed, plus a window
       width of 0.10 ns leave a gap of 0.75 ns. The ring and core trees of a
       tile both run on ``scan_clk`` in shift and were not balanced, and phase
       0 also holds the top's registers.
     - high, found twice
     - The budget runs from the latest arrival of phase *k* to the earliest of
       phase *k* + 1, phase 3 to the next phase 0 included, at most 0.2 ns at
       SS and FF. It is split into 100 ps of window width and 100 ps between
       distributions. Each tile's ring tree is balanced to its core tree.
     - scan phase gap check on the extracted shift timing at SS and FF (script
       to come)
   * - DR-8
     - A 65 um spine gives 2,405 tracks at the centre, but the centre carries
       2,176 crossbar wires, 260 ring wires (the ring crossing four times), 64
       scan wires and the allocator's wires, about 2,700 (112%).
     - high
     - The ring threads tiles 0, 1, 2, 3, 7, 6, 5 and 4 and crosses the centre
       twice. The spine is 75 um tall, and the die about 460 by 296 um.
     - spine cut count from the pin and floorplan scripts (script to come),
       and a global route of the top with no overflow on M2, M4 and M6 in the
       spine
   * - DR-9
     - One credit returns in 6 cycles. At a depth of 5, a port whose traffic is
       on one VC delivers 5/6 of a flit a cycle (1.81 Tb/s for the group), and
       a partner that registers ``lnk_credit`` adds a cycle.
     - medium, found twice
     - ``SKID_DEPTH`` is 6 or 7, whichever brings the first synthesized tile
       nearer 27,000 cells, and that gave 7. With the registered grant the
       loop is 7 cycles, so 7 is also the depth that keeps one VC at line
       rate. Interface states the partner's timing from credit to flit.
     - bench run single_vc, which measures one flit per port per cycle
   * - DR-10
     - A 430 um trunk, the tile's multiplexer and root gate and a tree of
       8,800 flops were counted as 410 to 460 ps of insertion, against about
       400 ps left by the 470 ps column output budget and 100 ps of skew.
     - medium, fix adopted in part
     - No fault as stated, because port budgets count from the mean clock
       arrival. The plan adds an insertion budget at SS (150 ps of trunk,
       60 ps of multiplexer and gate, 150 ps of tile tree), because the
       100 ps group skew depends on it, and holds port registers to within
       30 ps of the mean.
     - column and link port slack at SS from the top's timing with the tile's
       post-CTS view, the flat timing script and the skew script (scripts to
       come)
   * - R2-1
     - The switch core holds back the credits of channel 2 VC1 for 1,100
       cycles while tile 0 has a packet open to it. Tile 0's buffer for that
       VC fills, its partner runs out of credits and sends nothing, and after
       the reset value of ``CONTROL.timeout`` (1,024 cycles) the timer closes
       the good packet with a poisoned tail.
     - high
     - The idle timer counts only while the partner holds at least one credit
       of that VC, and a cycle in which it holds none clears the timer.
     - bench run contention, with column credits held back for longer than
       ``CONTROL.timeout`` while packets are open and no ``TIMEOUT_CLOSES``
       counted
   * - R2-2
     - Tile 0 sends packets back to back to channel 1 VC0 while tile 3 waits
       with a head for the same output VC. Tile 0's tail frees the lock in
       cycle *n*, but ``xb_ready`` for cycle *n* + 1 was registered from the
       state before that grant and shows the VC still held by tile 0. Only
       tile 0 sees it ready, its next head takes it again, and tile 3 waits
       indefinitely.
     - high
     - ``xb_ready`` is registered from the locks and credits after the cycle's
       grants. Each output VC has its own head round robin, moved only by head
       grants, and each channel keeps a round robin over the tiles.
     - bench run contention, and the pipeline model in Protocol models
   * - R2-3
     - The link partner of port 5 resets while the group runs and drops its 6
       credits of each VC. The tile still counts them as held and returns
       none, so the port stays silent until the group itself is reset, and a
       packet open at the partner's reset is closed only by the time-out.
     - high
     - The input ``lnk<p>_peer_up``. When it falls, open packets close with
       generated poisoned tails and owed credits are cancelled. When it rises,
       the tile returns one credit for each free entry and the rest as older
       flits leave.
     - bench run link_down, at idle and in mid-packet on each port
   * - R2-4
     - Channel 4 VC2 has 5 flits in the switch core's buffer when the group's
       core domain is reset. After ``col4_up`` rises the core returns its full
       15 credits, the top sends 15 flits, and the core's buffer overflows by
       5.
     - high
     - After ``col<c>_up`` rises, the switch core returns one credit for each
       free entry and then one as each older flit leaves, at most 15 for each
       VC. The top counts from zero.
     - bench run core_reset, whose switch core model fails on a sixteenth
       flit or credit held for one VC
   * - R2-5
     - The capture constraints gave the four phases one waveform, so each path
       between two phase groups was checked for hold as if the four scan clock
       pins switched within the 8 ps hold uncertainty of each other. Tester
       and package do not align four pins that closely, and a few tens of ps
       between two pins fail hold on those paths.
     - medium
     - The tester pulses one phase in each capture cycle and holds the others
       low. The capture constraints define four clocks and bound each path
       between phases by ``set_max_delay`` with its hold check removed, with
       the reason written beside it.
     - sign-off timing of the capture mode at SS and FF, including its check
       that each exception has a reason and matches paths

   * - R3-1
     - The first placement missed the one-cycle request and grant loop by
       860 ps, so the grant is registered and the tile requests one cycle
       ahead as if its last request had been granted. Tile 0 streams 2-flit
       packets to channel 0 VC0 while tile 1 waits for it. Tile 0's tail is
       granted in cycle *n*, and its speculative next head is granted in cycle
       *n* + 1, before tile 1 can see the VC free in its ``xb_ready``. Tile 1
       is refused at every try, and the fix of R2-2 no longer holds.
     - high
     - Each output VC keeps a set of waiting tiles. A tile whose head is
       refused joins it, and while the set is not empty only its tiles may
       take the free VC, by the head round robin. ``xb_ready`` shows a free VC
       as ready only to its waiting tiles while the set is not empty.
     - bench run contention with two tiles streaming 2-flit packets to one
       output VC and a bound on the wait, and the pipeline model in Protocol
       models

   * - R3-2
     - The pipeline model found a loop in the fix of R3-1. The head round robin
       picks tile 0 for a free output VC, but the channel grants a passed-over
       tile's tail on another output VC. In tile 0's ignored cycle another
       waiting tile takes the VC with its head, and the tiles take turns so
       that tile 0 is never granted. With one passed-over bit per tile, tiles
       granted between a refused tile's requests can also steer the channel's
       priority past it.
     - high
     - A free output VC stays reserved for its refused head winner through the
       ignored cycle and the repeated request, and the channel ranks tiles by a
       count of refusals in a row, up to three.
     - the pipeline model's wait, repeat and stall bounds in Protocol models,
       its counterexample on the earlier rules, and bench run contention,
       phase model starvation
   * - R4-1
     - Mirroring the eastern tiles moved their clock pins, which opened the
       inner edge, from x 257 and 377 um to x 364 and 483 um. At 0.93 ps/um
       the 106 um adds about 99 ps of unshared insertion, and 2 × 5% OCV on it
       adds about 10 ps of skew to the 93.1 ps of release 1.1, over the 100 ps
       limit.
     - medium
     - The tile's clock, reset and test pins stand at the middle of its inner
       edge, inside the crossbar data pins, so a mirrored tile keeps them in
       place.
     - ``make check-skew`` on the routed group, and the tile's floorplan check
   * - R4-2
     - The shorter request applies to the eastern tiles alone. Tile 7's
       request to channel 1 falls from 326 to about 222 um (28%, not a third),
       while the western tiles' request pins move by 4 um, and tile 1 to
       channel 0 missed by 17.2 ps before with its ends 7.3 um apart. The
       grant pins stand 8 to 10 um farther out than the request pins.
     - low
     - The plan claims no request margin before the layout is run, and the
       top's repairs at high effort stay.
     - request and grant paths at placement and global route of each trial,
       and ``make check-flat-timing`` on the routed group
   * - R4-3
     - The plan cited run records of the channels, the spine's rows and the
       top's nets at the centre that did not exist, and its claims that the
       channels carry no signal rested on them.
     - low
     - The records were written from the layout of release 1.1. They showed
       13 nets along two channels, and the plan now says so.
     - ``flow/spp_top/channel_use.py`` on the routed layouts, in the run
       records of release 1.2
   * - R4-4
     - The plan did not say what changes for chip integration: the die goes
       from 500.256 × 312.66 to 500.148 × 314.55 um, the bumps move by
       −0.054 um in x and +0.945 um in y with the M8 and M9 straps, and every
       pin moves.
     - low
     - The plan and Integration notes give the new outline, bumps and pins.
     - ``make handoff`` on the release layout
   * - R4-5
     - In the first script of the outline, the top's macro grid listed only R0
       and MX, so tiles in MY and R180 would have had no M6 to M7 vias, and
       every tile stood on a 0.432 um grid, which puts a mirrored tile's pins
       0.012 um off the M5 tracks.
     - high
     - The grid lists all four orientations, and a mirrored tile stands on the
       site from which its east edge turns the track offset onto the top's
       tracks. Both were fixed before the first run.
     - sign-off pins, grid and LVS checks of the top
   * - R5-1
     - The tiles are balanced at SS alone, and wire delay does not scale with
       the corner. In the trial with every eighth rail via, the tiles stood
       −5.3 to +3.5 ps from the top's mean at SS and −13.8 to −1.0 ps at FF,
       where a request into the allocator (tile 5 to ``u_alloc.ignore[5]``)
       kept 14.1 ps of hold at sign-off, under the routed repair's 15 ps.
     - medium
     - SS stays the corner of the balance, because setup binds there. The
       balance reports the tiles' offsets at both corners after the new routes
       are extracted, and the plan gives the offsets at FF and the hold that
       they cost.
     - the tile balance lines of the routed repair and the sign-off's hold at
       FF, in the release run
   * - R5-2
     - The flat timing check counted the link ports from the register nearest
       the group's mean, a tile register, so it moved with the tiles and could
       not see a tile clocked apart from the top. At FF that reference stood
       8 ps ahead of the top's mean (link hold 12.2 ps as checked, 20.2 ps from
       the top's register, 17.0 ps at sign-off).
     - medium
     - Every port whose paths reach a register now counts from the top's own
       register nearest the top's mean, as in the top's sign-off.
     - ``make check-flat-timing``
   * - R5-3
     - In the reviewed trial the tiles already stood at the top's mean, and the
       balance added no buffer, so its cell choice, its estimate on an unwired
       net, the legalization and the routing of a kept buffer were not
       exercised.
     - medium
     - The balance was run on the outline's routed top outside the flow (eight
       buffers, tiles from −31.3 to +1.4 ps on average) and inside the flow on
       the trial with every fourth rail via (four buffers, tiles 1.9 ps before
       the top after the routes were extracted again).
     - Clock and supply of release 1.2 in the run records, and the release run
   * - R5-4
     - The balance reads the router's extraction, and sign-off's delays along
       the top's trunk were 8 to 11 ps longer (top's mean 409.9 against
       401.4 ps, tile 3 and 7 pins +10.8 ps, tile 0 and 4 pins +1.1 ps), so at
       sign-off a tile can stand about 8 ps off where the balance put it.
     - low
     - The plan allows ±8 ps at sign-off, and the sign-off's own slack decides.
     - sign-off slack at SS and FF
   * - R5-5
     - A buffer that the balance tried and took out again left the shared nets
       into the tiles without wires, so they were routed again with nothing
       gained, and a tile late by more than half a buffer stays late.
     - low
     - No buffer is tried where the fastest one seen so far would overshoot by
       more than it gains. The balance only adds delay, and a late tile is
       reported with its offset.
     - the tile balance lines of the routed repair
   * - R5-6
     - The flat check's grant figure timed ``xb_gnt`` alone. At sign-off the
       worst path from the top into a tile ran through ``xb_ready[24]`` into
       tile 0 at 56.0 ps, against 133.1 ps through ``xb_gnt``.
     - low
     - The grant figure times ``xb_gnt`` and ``xb_ready``.
     - ``make check-flat-timing``
   * - R5-7
     - The nets into the tiles' ``scan_clk`` pins also lose the tree's rule of
       double spacing, which the plan did not say. The scan phase gaps passed
       (at least 909.5 ps at SS), but no run without the change was compared.
     - low
     - The plan states it, and the scan phase check guards the gaps.
     - ``make check-scan-phases``
   * - E13-1
     - The first derived patch met the function but not the plan. For
       ``FRAMING_ERRORS`` and ``ROUTE_DROPS`` it built enables such as
       ``AO21(en, not_all_ones, x)``, which are high in every idle cycle, so the
       two counters' 64 registers and two gates were clocked in idle. The idle
       power check takes gate activity from the RTL and could not see it.
     - medium
     - The derivation may not raise an enable where release 1.2's was low, and
       a check on other patterns stops the build if any gate opens more often.
       That check fails on the patch that an earlier version of the script
       derives ("the patch opens 2 clock gates").
     - ``make eco-patch``
   * - E13-2
     - Interface still said that every counter wraps, so software reading it
       would expect ``ROUTE_DROPS`` to go from 0xFFFF_FFFF to 0.
     - medium
     - Interface, Tile registers gives the rule and the release from which it
       holds, and the integration notes tell software what changed.
     - bench scoreboard, every run
   * - E13-3
     - No top configuration for the ECO existed, and ``make signoff`` judged
       only release 1.2, so the ECO's capture and shift timing, scan shift and
       idle power were judged by no run.
     - medium
     - ``signoff/spp_top_eco.toml`` was added, and ``make signoff`` runs both ECO
       configurations and the project checks on the ECO group.
     - ``make signoff``
   * - E13-4
     - The plan's bounds were configured nowhere, and its reason for
       ``nets_rerouted`` left out the existing nets that gain a new load.
     - medium
     - Each bound is a goal of the ECO configuration, and the reason counts
       the nets that the script routes again.
     - ``signoff run signoff/spp_tile_eco.toml``, goals
   * - E13-5
     - The plan's timing claims did not match the report. The worst endpoint was
       a release 1.2 path, and the tightest ECO path, from the ``core_rst`` port
       to a gate enable, has a shorter budget than the plan stated, because of
       the port's 330 ps input delay and the clock uncertainty.
     - medium
     - The plan gives that path with its budget. The derivation takes the
       reset from the port's buffer, joins it in the last cell and drives the
       enable with an x2 cell, and the tile's worst setup path is release 1.2's
       again (+30.0 ps at SS in the flow's report, +40.3 ps in sign-off).
     - tile sign-off, slack; flat timing of the group
   * - E13-6
     - The bench never reset a saturated counter, so a netlist whose patch left
       out the reset term would pass every run.
     - medium
     - The saturation sequence resets the ring domain alone and then the core
       domain with all five counters saturated. A counter that keeps all ones
       through the core reset fails it at cycle 11733.
     - bench, errors run
   * - E13-7
     - The plan said that the packet CRC counter's gate opens one cycle ahead
       of the CRC result. Both come in the same cycle, the enable early and the
       result late in it.
     - low
     - Reworded.
     - RTL assertion, every bench run
   * - E13-8
     - The plan said nothing about scan.
     - low
     - The plan states that the ECO adds no register, that shift forces every
       gate open, and that capture times the new logic. Scan shift runs on the
       ECO netlists. ``make eco-faults`` measures the stuck-at coverage of the
       new cells in capture (496 of 500 faults).
     - ``make eco-project-checks``, scan shift
   * - R14-1
     - Pins at the new height. The tile keeps 2,074 sites, so its outer and
       inner edges stay 114.156 um long with 2 um free at each end: 279 link
       pins over 110.156 um (0.395 um mean pitch) and 471 inner pins over the
       same span (0.234 um), in the same groups (ring 130, crossbar data 92
       and 180 around the 26 control pins at x 53.9 to 60.0 um, request 43 at
       the end), each at least two M5 tracks (0.096 um) apart. Only the east
       and west edges are shorter, and they hold no pin. The top places each
       tile at the same x on its M5 tracks, so the inner pins, the link pins
       over each tile and the crossbar pin pitch are unchanged, and the rows
       move only in y (106.65 and 208.98 um, both on the row grid). The die
       height stays, so the west and east pins stay.
     - none
     - The plan holds. The first tile floorplan of the new outline gives these
       spans and counts.
     - ``make check-floorplan``; ``make top-floorplan`` stops if no site puts
       the tile's pins on the M5 tracks
   * - R14-2
     - Scan phase windows with chains by clock gate. The stitch changes only
       the scan input and ``scan_out`` connections after global placement.
       The clock nets, the 50 clock gates, both multiplexers and every sink
       stay, and the trees are built after the stitch, so the chain order
       changes neither the trees nor the widths. The lower core shortens both
       trees of a tile alike, and each tile's ``scan_clk`` pin moves 4.32 um
       away from the spine, about 4 ps for both tiles of a phase, which the
       per-phase balance at the clock tree step takes up. Even unbalanced,
       4 ps against release 1.3's narrowest gap of 878.2 ps at SS leaves about
       874 ps against the 800 ps required.
     - none
     - The plan holds.
     - ``make check-scan-phases``
   * - R14-3
     - Chain ends with ``SCAN_END_ROOT``. By clock gate, the tile's ungated
       ring-domain registers form one run of about 140 flops, shorter than a
       chain of 1,297, so a cut splits it at most once: chain *i* then ends and
       chain *i* + 1 begins on a ring register. The stitch moves to the end of
       chain *i* its last segment whose last flop is clocked from the core
       multiplexer, and to the head of chain *i* + 1 its first segment whose
       first flop is, and it stops the flow if a chain has none. Segments move
       whole, chain lengths stay, and each move adds one or two hops between
       the ring and core trees. On the first tile layout the walk began in the
       ring node, and the stitch moved ``u_reg_agent.access_address[12]`` to
       the head of chain 0. At the top, stitched by place, chains 64, 65 and 67
       began on ring reset copies and chain 66 ended on one, and each got a
       core segment at that end. ``scan_in`` and ``scan_out`` then meet core
       registers alone at both levels.
     - none
     - The plan holds, and neither the tile's entry nor the top's three
       entries are needed. The tile's sign-off of its first layout found no
       crossing without an entry.
     - signoff check crossings (``make tile-signoff``, ``make top-signoff``);
       ``make scan-shift-tile``, ``make scan-shift-top``
   * - R14-4
     - The top's functional constraints still bound ``scan_in`` to
       ``ring_clk`` and ``ring_clk`` to ``scan_out`` by two ``set_max_delay``
       of 1,886 ps, with the written reason that some tile chains begin or end
       on ring-domain registers. After R14-3 no chain does, so both exceptions
       match no path, and the sign-off's exceptions check fails an exception
       that matches no path in any mode. The plan lists the dropped crossing
       entries but not these two.
     - high
     - Remove both exceptions and their comment from the top's functional
       constraints with the crossing entries, and name them in Plan, Scan
       stitch.
     - signoff check exceptions of ``spp_top`` (``make top-signoff``)
   * - R14-5
     - Request and farthest bus across the taller spine at SS. Each inner edge
       stands 4.32 um farther from the unchanged centre line at y 157.8 um
       (south row top edge 110.97 to 106.65 um, north row bottom edge 204.66
       to 208.98 um), while the allocator, the 30 um column bands and the
       column registers keep their places, so each path gains 4.32 um once,
       4.0 ps at 0.93 ps/um and 4.2 ps with derate. The request goes from
       +7.2 to about +3.0 ps at the top's sign-off and from +10.5 to about
       +6.3 ps flat, and the grant from +41.3 to about +37 ps. The farthest bus
       grows from 380 to 384 um, or 669 ps of 943 ps on the budget. The plan's
       expected margin for that bus ("within the tile's 15 ps reserve") is
       wrongly reasoned: the reserve lies inside the tile, and the top's
       sign-off already times the bus with the tile's own view, so the 4.2 ps
       comes from the top's own slack on the bus. Release 1.3 did not record
       that slack, but it was at least the top's worst of +7.2 ps. In the top's
       sign-off of the first layouts, read at SS while it ran, the request
       stood at +16.5 ps, the bus from tile 3 to column 0 at +54.9 ps, and the
       opposite diagonal, tile 4 to column 7, at +10.1 ps, the top's narrowest
       path.
     - low
     - The plan gives the bus margin as the top's own slack less 4.2 ps, and
       names both diagonals (tile 3 to column 0, tiles 0 and 4 to column 7)
       with the request as thin margins.
     - sign-off slack of ``spp_top`` (``make top-signoff``);
       ``make check-flat-timing``
   * - R14-6
     - Hold at FF in shift. No chain hop joins two phases. A tile's 8 chains
       run inside the tile on its one ``scan_clk``, the top's four chains hold
       only its own registers on phase 0, and the top's ``scan_in`` and
       ``scan_out`` bits reach the tiles' ports through port buffers with no
       register between. Within a phase, a hop under one clock gate shares the
       clock path to the gate's output, so only that gate's leaf skew acts on
       it. The 52 hops between two gates on the first tile layout and the one
       or two hops that R14-3 adds between the ring and core trees, which share
       only the path to the tile's ``scan_clk`` pin, take the hold buffers at
       the flow's margin.
     - none
     - The plan holds. The tile's sign-off of its first layout read +7.8 ps of
       hold at FF in every mode (release 1.3: +8.5 ps).
     - ``make check-flat-timing``; ``make scan-shift-top``
   * - R14-7
     - Drop of the denser tile. The tile draws the same power (5.285 mW at the
       workload in release 1.3, 5.324 mW on the first layout) in a core of
       11,279 instead of 11,763 um², 4.3% more per um², on a grid with the
       same pitches, so its drop grows by about 4.3%. Release 1.3's sums at
       1.25 times the peak (2.159% and 2.089%) less the top's 1.686% and
       1.600% leave the tile about 0.473% and 0.489%, or 0.378% and 0.391% at
       the peak. Scaled, the tile comes to about 0.394% and 0.408% of its
       0.5% share, and the sums to about 2.18% and 2.11% of 3%. The placement
       density of 0.55 still bounds the hot spots. In shift the sums (0.571%
       and 0.555%) stay far below 3%.
     - none
     - The plan holds. The tile's sign-off of its first layout read 0.129% and
       0.144% (0.13% in release 1.3). ``make check-ir-tile`` needs the straps
       of a top laid around the new tile, since release 1.3's top no longer
       matches the tile's outline.
     - ``make check-ir``; signoff check ir
   * - R14-8
     - The plan says that the tile routes above 53% at a growth over 1.093 and
       under 51% below 1.073. By its own sizing, each 0.01 of growth moves the
       routed utilization by 0.47 point (5,337.3 um² of logic in 11,279 um²),
       so 1.093 gives 52.4% and 1.073 gives 51.5%. The band of 51% to 53%
       spans a growth of 1.064 to 1.106.
     - low
     - Correct the bounds to 1.064 and 1.106. The first tile layout grew by
       about 1.076 (5,793 um² of cells and taps, 51.4% in the flow's report),
       inside either band.
     - ``make check-utilization``; ``make check-floorplan``
   * - R14-9
     - The release 1.4 section says that Tile size, Spine, Die outline and
       Scan and test give release 1.4's figures, but they still give release
       1.3's: 389 rows and a tile 107.19 um tall, a 93.5 um spine with about
       3,680 tracks, a height sum of 107.19 + 93.5 + 107.19 um, chains of about
       1,240 flops in a tile and 800 at the top, and no word of the stitch by
       clock gate or of the rule for chain ends. The section also names 52 clock
       gates where the tile has 50 (the stitch's 52 groups count the two
       multiplexers), and gives release 1.3's row edges as y 111.0 and
       204.63 um for 110.97 and 204.66 um. The chain definition's example in
       Scan chains begins chain 9 on a ring node register, which the stitch now
       refuses.
     - low
     - Give release 1.4's figures in those sections (373 rows, 114.156 by
       102.87 um, a 102.14 um spine with about 4,020 tracks, chains of 1,297 or
       1,298 flops and 1,007 or 1,008 at the top), describe the stitch and the
       end rule in Scan and test, and take the example from a new chain
       definition.
     - ``make tile-floorplan`` and ``make top-floorplan`` print the figures;
       ``make scan-chains-top`` writes the chain definition
   * - R14-10
     - Other targets. Hold buffers fall well under the plan's own 3% (the
       specification asks under 8%). The first tile layout holds 891 hold
       buffers of 78.1 um², 1.35% of its cell area. The outline stays 500.148
       by 315.63 um (157,862 um², 1.585 to 1), the channels 4.212, 4.752 and
       4.212 um, and the bumps ten by six at 50 um with the same 360 feed
       points, because the die is unchanged.
     - none
     - The plan holds.
     - ``make check-cell-mix``; ``make check-utilization``; the release run of
       release 1.4
   * - R15-1
     - Served tile shut out of a new round. Tile 0 ends a round on one output
       VC and stays served. Tile 2 is granted a three-flit packet there with
       no tile waiting, then its one-flit head wins but loses the channel and
       starts a round. Tile 0's head, at the front since cycle 11, is refused
       under the hold in cycle 15 and does not join, because it is still
       served. Tile 2 is granted in cycles 16 and 17 and tile 0 only in cycle
       20: three packets of tile 2 during tile 0's wait, where the table gave
       two.
     - medium
     - Replaced in release 1.6, which has no served set. The Fairness table
       counted from the head's arrival at the front (two packets, three for a
       served tile) and, separately, from the first request (one, two for a
       served tile).
       The pipeline model finds each bound exact. Three variants of the
       served set's lifetime were worked through the same cases and none
       removed the third packet.
     - bench, contention and allocation runs (wait count, limit three);
       pipeline model
   * - R15-2
     - Short packets. Two tiles that both stream one-flit packets to one output
       VC repeat a pattern of four cycles: one grant to the first tile, two to
       the second (at the end of the round and again before the first can
       ask) and one idle cycle. The output VC carries 0.75 flits a cycle,
       split 1 to 2.
     - medium
     - Replaced in release 1.6 by equal shares at 0.5 flits a cycle (R16-2).
     - bench, allocation run (shares and rate)
   * - R15-3
     - Credits after a one-cycle low. The pulse in the cycle after the fall is
       held by the partner, and "one credit for every free entry" would add
       seven more: eight credits for seven entries.
     - medium
     - Interface returns one credit for every free entry not already counted
       as held. The late pulse is counted in the tile's committed credits in
       the cycle in which it is added.
     - bench, link_down run
   * - R15-4
     - Same-cycle order. Rule 4's "the set has members" and rule 5's "takes
       the last tile out" leave the served set open when the last waiting
       tile is granted while another tile is refused and joins in the same
       cycle.
     - low
     - Replaced in release 1.6, which has no served set. Same-cycle joins
       are ordered by the round robin (R16-5).
     - RTL assertions on ``xb_ready`` and the served sets, every bench run
   * - R15-5
     - VC pointer after a refusal. If a grant moved the pointer past a VC that
       was chosen speculatively, another input VC of the same tile could take
       the hold of rule 6 from the refused head.
     - low
     - Replaced in release 1.6 by the order of real grants (R16-6).
     - bench, allocation run
   * - R15-6
     - Reset state. Only the two sets were said to clear at core reset.
     - low
     - Interface, Allocator gives the reset state of the locks, holds,
       refusal counts, sets, round robins and credit counts.
     - bench, core_reset run; ``make xprop``
   * - R16-1
     - Deadlock if every waiting tile saw the free output VC. Tile 0 is the
       oldest waiting tile of channel 0 VC 0 and waits behind tile 1 for
       channel 1 VC 0, and tile 1 the reverse. A refused VC keeps its place in
       its tile's order, so if both output VCs were shown to both tiles, tile 0
       could ask for channel 1 VC 0 in every other cycle and be refused, tile 1
       for channel 0 VC 0, and neither output VC would ever be granted.
     - high
     - Replaced in release 1.7: ``xb_ready`` shows a free output VC with
       waiting tiles to one of them, in its turn, and the turn passes on when
       it is not taken (R17-3).
     - pipeline model (stall bound); bench, allocation run (VC pairs with
       refusals); RTL assertion on ``xb_ready``
   * - R16-2
     - Idle cycle between packets. The next oldest tile learns that it is the
       oldest from ``xb_ready`` in the cycle after the grant ahead of it and
       asks one cycle later. Two or three tiles that stream one-flit packets
       to one output VC are granted in alternate cycles, 0.5 flits a cycle,
       where release 1.4 gave 0.67 for two tiles and 1.0 for three with
       unequal waits. Packets of *n* flits fill *n* of *n* + 1 cycles.
     - medium
     - Fixed in release 1.7 (R17-1): the turn passes to the next waiting tile
       in the cycle in which the tile ahead of it asks, and no other waiting
       tile is shown the output VC, so the deadlock of R16-1 stays closed. Two
       tiles that stream one-flit packets now make the output VC carry 0.8
       flits a cycle, three tiles 0.75 and eight 1.0, in equal shares; packets
       of *n* flits still fill *n* of *n* + 1 cycles.
     - bench, allocation run (stream rates); pipeline model
       (pipeline_stream_two_tiles, pipeline_stream_three_tiles,
       pipeline_stream_without_turns)
   * - R16-3
     - Output VC held for a busy tile. The oldest waiting tile may pick up to
       three of its other VCs before the one for the output VC, and no other
       tile may take the free output VC meanwhile.
     - medium
     - Replaced in release 1.7: a turn that the busy tile does not take passes
       to the next waiting tile (R17-3). In the pipeline model two tiles that
       each have the turn on one output VC and ask first for the other still
       stall the channel for up to three cycles with credits in time.
     - pipeline model (stall bounds, pipeline_short_stall_in_time)
   * - R16-4
     - Two VCs of one tile for one output VC. A tile leaves the waiting set
       when either head is granted, and the other head joins again behind the
       tiles that waited meanwhile, so another tile can be granted twice from
       that head's first request.
     - low
     - Interface, Fairness counts per tile: a wait ends at a grant of any head
       of the tile on that output VC, or when the tile asks for another
       output VC.
     - pipeline model (turning tile)
   * - R16-5
     - Refused winner among new tiles. When no tile waits and the head winner
       loses the channel, other tiles that asked in the same cycle also join.
       If they could be ordered before the winner, one of them would take the
       output VC in the winner's ignored cycle.
     - low
     - Tiles that join in one cycle are ordered by the output VC's round
       robin, whose first requester is the winner, so the winner is the
       oldest waiting tile.
     - RTL assertions on the oldest tile and head grants; bench, allocation
       run (refused head winner)
   * - R16-6
     - Speculative VC order after a refusal. The request after a refused one
       counts the refused VC as granted, so an order taken from the requests
       alone would move the refused VC to the back and lose its turn.
     - low
     - The tile keeps a second order from the real grants and picks from it
       after a refusal (Interface, Crossbar interface).
     - bench, allocation run (VCs of one tile on two output VCs)
   * - R17-1
     - Turn one cycle ahead. ``xb_ready`` that a tile reads in cycle *n* - 1
       is registered in cycle *n* - 2, before the request of cycle *n* - 1 is
       seen. If it showed the output VC to the oldest waiting tile only, as in
       release 1.6, tiles 0 and 1 streaming one-flit packets would be granted
       in alternate cycles, 0.5 flits a cycle, with the granted tile's
       speculative head refused in every cycle between.
     - medium
     - The output VC's turn is registered with ``xb_ready``. In the cycle in
       which the tile whose turn it was asks, the turn goes to the oldest
       other waiting tile, which asks in the next cycle. Only the tile whose
       turn it was can be granted a head while tiles wait.
     - pipeline model (pipeline_stream_two_tiles, rate and alternation;
       pipeline_stream_without_turns); bench, allocation run (one-flit pair,
       floor 0.75); RTL assertions on turns and head grants
   * - R17-2
     - First body after a head. Tile 0 asks for the head of a two-flit packet
       in cycle *n*, in its turn. ``xb_ready`` of cycle *n*, registered before
       the head was seen, shows the output VC to tile 1's turn and not to
       tile 0, so tile 0 cannot ask for its second flit in cycle *n* + 1, and
       each packet loses a cycle after its head as well as after its tail:
       two tiles streaming two-flit packets would carry 0.5 flits a cycle,
       not 0.67.
     - medium
     - In the view that counts the head as granted, the flit after it is
       ready without ``xb_ready``. The top grants it only with the lock and a
       credit, as any body flit (Interface, Crossbar interface).
     - bench, allocation run (two-flit and four-flit rates); pipeline model
       (every run with two-flit packets)
   * - R17-3
     - Crossed waiting sets with turns. Tile 0 waits on channel 0 VC 0 and tile
       1 on channel 1 VC 0, each behind the other, and both have the turn on
       both output VCs at once. Each tile asks for one of them, and the turn
       that it does not take would otherwise stay with it.
     - low
     - A turn passes on whether or not it is taken, so the other tile asks
       in the next cycle. The stall bounds of the pipeline model are the same
       as with release 1.6's rules (1, 2, 3, 5 and 6 cycles).
     - pipeline model (stall bounds)
   * - R17-4
     - Refused head winner. Tile 0 asks in its turn, wins the output VC and
       loses the channel to another output VC. The turn has moved to tile 1
       in that cycle, and tile 1 would take the output VC in tile 0's ignored
       cycle: tile 1, granted once already since tile 0's first request,
       would get a second packet.
     - medium
     - A head winner that the channel refuses keeps the turn, and no head is
       granted on that output VC in the next cycle.
     - pipeline model (pipeline_turn_without_hold finds the second packet);
       bench, allocation run (refused head winner)
   * - R17-5
     - Longer packet ahead. Tile 1's turn comes while tile 0's head of a
       two-flit packet is asked for, and tile 1's head is refused while the
       lock is held. Tile 1 loses two cycles of its other VCs, and in the
       pipeline model tiles 1 and 2 are granted three times, not two, while
       tile 0 asks or is ignored.
     - low
     - Kept. No turn is kept while the lock is held, so the turn goes to the
       oldest waiting tile after the tail and the packet bounds of Interface,
       Fairness hold. The pipeline model's wait bound is 3.
     - pipeline model (pipeline_wait; pipeline_short_wait finds 3)
   * - R17-6
     - Set emptied between two streams. When tiles 0 and 1 stream one-flit
       packets, tile 1 is granted as the last waiting tile while tile 0,
       granted one cycle before, is outside the set. ``xb_ready`` then shows
       the output VC to both, tile 0's speculative head and tile 1's head
       meet in one cycle, and the refused one costs a cycle: four packets in
       every five cycles, and three in every four for three tiles.
     - low
     - Kept. Two tiles still carry more than 0.75 flits a cycle, and eight
       tiles lose no cycle.
     - bench, allocation run (one-flit pair and trio rates)

Cases within budget
-------------------

The head latency of 6 cycles (7 with the registered grant), the link credit
loop of 6 cycles (7), the throughput
of 2.17 Tb/s, the die outline and the pins on each edge, the tile area at 52%,
the CRC stages, the crossbar path from the farthest tile, the link and ring port
budgets, the hold buffer share, idle power, the SLVT share and the IR split were
recomputed and found within budget.

One estimate put the request and grant loop at 800 to 1,150 ps, too close to
call. The plan budgeted it at 774 ps at SS and named a registered grant as the
fallback. The first placement missed it by 860 ps, and the fallback is now the
design (row R3-1).

The ECO plan's cases also work out as the specification asks. A count and a
write in one cycle at 0xFFFF_FFFF load the written value, and counting goes on
from it. The late packet CRC count at 0xFFFF_FFFE gives 0xFFFF_FFFF, and a
second error in the next cycle, or a flit with no error, holds it there. A core
reset keeps every gate open and loads 0, and a ring reset alone leaves the
counters as they are. In shift the gates are forced open, and capture at the
scan clock's 4.0 ns has ample room. ``FLITS_IN`` keeps release 1.2's enable.
