Setup of the top on the request paths into the ready registers
================================================================

The first release run of release 1.1 (commit 81a1a13, whose layout flow is that of commit da35b73)
built both levels from a clean checkout on an empty build folder. The tile gave SIGNOFF PASS. The
top's sign-off failed on three checks:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
           fail other/u_ring_reset.rst*: u_ring_reset.rst*: matches no crossing that an earlier entry has not taken
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: col7_credit[0]
   FAIL  slack        47 of 48 items passed
           fail setup/func/SS: -0.017658 ns (at least 0), u_tile7/xb_req_valid to u_alloc.g_chan[1].u_arbiter.ready[31]$_SDFF_PP0_/D; 32 of 11126 endpoints miss, by 0.1819 ns in all
   SIGNOFF FAIL spp_top (not signed off): 26 passed; failed: crossings, slack, electrical

The flow's own final report read setup −15.9 ps at SS on 34 endpoints, all of them ready registers of
the allocator's channel arbiters, and the routed repair had stopped at −15.7 ps (RSZ-9933, further
steps gained less than they cost).

Crossings
---------

The entry for chains that end on ring-domain registers listed ``u_ring_reset.rst*``. The top's four
chains are stitched by place, and in this layout they end on ``u_col3``, ``u_col7`` and
``u_alloc.g_chan[6].u_arbiter.ready[23]``, all in the core domain (``build/spp_top/scan_chains.txt``),
so the pattern matched nothing. The entry now lists the tiles' chain ends alone (commit c8decdd). A
later layout whose top chain ends on a ring register would show up in the same check as an unlisted
crossing.

Port buffer on col7_credit[0]
-----------------------------

After the placement repair the port was served by ``rebuffer5014`` (HB1xp67), a repeater of that
repair, which the port buffer pass counts as a buffer. The repair after the clock trees took it out,
and from there on the port met ``_46831_`` (AND2x2) directly. With ``set_opt_config
-keep_port_buffers 1`` the repeater stays (a BUFx3 in the final layout of run D6).

Request paths
-------------

The worst path of the first run, read on the final database with the extracted SPEF at SS:

.. code-block:: text

   launch 361.1  logic 589.9  buffers 67.1  wire 108.1  setup 18.8  uncertainty 28.0  skew 214.1
   distance 326.1 um, wire length 378.5 um, 24 gates and 5 repeaters after the tile's pin

The tile's view gives 361 ps from its clock pin to ``xb_req_valid``: the request register sits 259 ps
down the tile's tree, its clock to QN takes 65 ps, and an inverter and the output buffer take 39 ps.
In the top the request fans out to the arbiters of all eight channels, and the arbiter of channel 1
stood at x 204 um, while the crossbar pins of the tiles stand at the east end of each tile's spine
edge (x 122, 242, 362 and 482 um), so tile 7's request crossed 350 um of the spine. The ready
registers were clocked 449 to 472 ps down the top's tree at SS (late), against the group's latest
register at 473.3 ps, and the flat skew check read 98.7 ps against 100 ps at SS, so the capture clock
had no room to move later.

Runs
----

Each run starts from the build of the first run and redoes the top from the stage that its change
touches. The tile is unchanged. Slack is setup at SS by the flow's final report unless the row says
sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - D1
     - region over the spine's upper and lower parts, x 262 to 343 um, holding the fan-in cones of
       the 256 ready registers (10,059 cells, 1,012 um²) during global placement
     - placed −35.8 ps on 102 ends (−5.1 ps on 12 before); global route stopped with 19,818 tracks
       over capacity on 17,586 gcell edges (GRT-0116). Dropped: the cones reach far beyond the
       arbiters and packing them crowds both the wires and the other ends.
   * - D2
     - the router's clock tree repair with 25 ps of useful skew and the top's present skew as bound,
       on the routed first run, in a session outside the flow
     - its round on ``core_clk`` read −41.5 ps and was undone; no change
   * - D3
     - ``set_effort high`` for the top's repairs
     - placed −5.1 ps, as before; the routed functional repair went from −0.6 ps to +2.7 ps in three rounds;
       the hold repair in capture then inserted 634 buffers and rerouted, and the final report read
       −17.2 ps on 2 ends: ``u_tile1/xb_req_chan`` to ``g_chan[0].u_arbiter.ready[21]``, 7.3 um apart
       with 90.8 um of wire
   * - D4
     - D3 and ``set_opt_config -keep_port_buffers 1``
     - placed −5.0 ps on 3 ends; routed functional repair +7.6 ps; final −21.1 ps on 6 ends, after the repairs in test
   * - D5
     - D3, and a last functional repair after the repairs in test, in a mode of its own with a
       scene at each corner
     - final +2.3 ps, FF hold +17.5 ps; sign-off (``--only slack,electrical``) setup +0.12 ps,
       hold +17.2 ps, electrical failed on ``col7_credit[0]``; the last repair inserted 1,519 hold
       buffers
   * - D6
     - D4 and the last functional repair (commit 71aba56)
     - the last repair started at −20.6 ps, inserted 189 hold buffers and ended at +7.4 ps by its
       extraction; final +2.5 ps, FF hold +17.8 ps; sign-off (``--only slack,electrical``) setup
       +4.0 ps, hold +17.3 ps, electrical pass

In D5 the setup was met by sign-off with 0.12 ps to spare, and with the port buffers kept (D6) by
4.0 ps. Both are narrow. The cause stays in the layout: the request paths have about 22 levels of
logic after the tile's register and cross most of the spine, and the repairs meet them by sizing and
rerouting at high effort rather than by a shorter path. The release run of commit 71aba56 (release
1.1) rebuilds this layout from a clean checkout; its figures are in the README and in the release
note.
