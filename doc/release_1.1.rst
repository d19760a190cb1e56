Neston-SPP release 1.1
======================

Release 1.1 is the eight-port ingress group of commit 71aba56. Its RTL is that of commit 36cb649, which
is the RTL frozen at commit f7574b4 with one change to the tile's framing. The port tile is hardened
once and placed eight times, and the group top holds the crossbar, allocator, column channels and
register ring, laid out in ASAP7 for a core clock of 1.06 GHz. Its figures come from the release run of
that commit, a build from a clean checkout with ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``.
Both levels give SIGNOFF PASS in functional, scan shift and scan capture modes on one routed group: the
tile with 26 checks passed (setup +40.5 ps, hold +7.5 ps) and the top with 29 (setup +4.0 ps, hold
+17.3 ps). Of the project's checks every one passes but the spine check, whose global route leaves
four gcell edges over the router's capacity (run record Release run of release 1.1).

The group keeps the outline, bumps and grid of release 1.0. The tile's core stays at 1,998 sites by
404 rows (a die of 110.052 by 111.240 um), and the group's die is 500.256 by 312.660 um with the same
60 bumps and 180 feed points for each net. The pin regions and the spans of the link pins, of
``col1_*``, ``col2_*``, ``col4_*`` and ``col7_*`` and of the test group are those of release 1.0. The
pins of ``col0_*``, ``col3_*``, ``col5_*`` and ``col6_*`` were placed anew within their regions, so you
must take the LEF of this release. Integration notes give the new spans.

Changes since release 1.0
-------------------------

Time-out of one cycle
~~~~~~~~~~~~~~~~~~~~~

Interface, Idle time-out closes a packet once its VC has been idle for ``CONTROL.timeout`` cycles, and
a tail accepted after the close must follow a generated tail. The starve run's time-out gap phase had
run at a time-out of 2 only. Run at 1 as well (bench of commit 68ee2c9), it failed on the frozen RTL on
every port at a gap of two cycles between a head and its tail:

.. code-block:: text

   ERROR cycle 6800: column 0: port 1 VC 0 packet 13: expected channel 0 side 001a, got channel 0 side 804a, first differing flit bit 1
   BENCH FAIL: stopped after 24 errors

The close waited while the VC's last flit was in T2, and at a time-out of 1 the tail's acceptance then
cleared the timer, so the tail was passed on as the packet's own. Commit 36cb649 removes that wait,
which adds no gate or flop. A time-out of 1 now places the generated tail in the cycle in which the
timer reaches 1, and time-outs of 2 and more behave as before. With the change the starve run passes
in 81,656 cycles, and all twelve runs pass in the simulator and in Verilator (Neston-SPP verification
plan, Time-out of one cycle). Plan, RTL freeze records the change and its reason.

The change made the tile a little smaller, and the tile's sizing would then have narrowed its core by
two sites and moved every bump of the group. The floorplan script now keeps the core of release 1.0
while the sized core's routed utilization stays within half a point of 52%, and stops otherwise. In
the release run the tile's final report gives 51.7% utilization with taps.

Threshold voltage and hold repair of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the top missed two budgets of Plan, Cell mix and idle power. SLVT was 42.6% of its cells
against 35%, because the setup repair at global route swapped cells to faster flavours on paths that
ended with far more slack than they needed. Hold buffers took 8.58% of its cell area against 8%,
because the hold repair at global route read hold on estimated routes and inserted 6,914 buffers,
most of them on paths that met hold by far on the routed layout.

The top now gives each SLVT data cell back to RVT or LVT while the setup slack through it stays over a
floor, once after the setup repair at global route (40 ps, 80 ps for RVT) and once on the extracted
routes ahead of the routed repair (20 ps and 50 ps). Hold is no longer repaired at global route. The
repair after the clock trees holds 10 ps, and the routed repair holds 15 ps in every mode on the
extracted wires (see Port buffers below for the functional margin). The run record SLVT share and hold
buffers of the top gives the runs that led there. In the table, run B is the last run of that record
with hold repaired at global route (commit 765ae6e, to no margin), 49580fd is the layout of a first
release run of that commit, which was stopped during the tile's sign-off, 81a1a13 is the first release
run of release 1.1 (the layout flow of commit da35b73), and release 1.1 is the release run of commit
71aba56, with the changes of Request paths below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, eab0d8d
     - Run B, 765ae6e
     - First run, 49580fd
     - First run of 1.1, 81a1a13
     - Release 1.1, 71aba56
   * - hold margin at global route
     - 10 ps
     - 0
     - not repaired
     - not repaired
     - not repaired
   * - cells to RVT / LVT, global route
     - 0 / 0
     - 9,515 / 8,492
     - 2,172 / 2,996
     - 11,931 / 5,233
     - 5,411 / 5,188
   * - cells to RVT / LVT, routed
     - not run
     - 285 / 798
     - 755 / 467
     - 301 / 1,045
     - 198 / 909
   * - hold buffers inserted, routed
     - not recorded
     - 213
     - 262
     - 3,040
     - 3,533
   * - routed setup before repair
     - −18.9 ps
     - −22.9 ps
     - −134.8 ps
     - −19.8 ps
     - −31.5 ps
   * - final setup, SS, by the flow
     - −4.5 ps, 7 ends
     - +4.1 ps
     - +7.6 ps
     - −15.9 ps, 34 ends
     - +2.5 ps
   * - final hold, FF, by the flow
     - +8.4 ps
     - +12.3 ps
     - +9.9 ps
     - +17.9 ps
     - +17.8 ps
   * - SLVT share
     - 42.6%
     - 8.4%
     - not measured
     - 7.57%
     - 6.94%
   * - hold buffers
     - 7,299, 8.58% of cell area
     - 3,811, 4.69%
     - not measured
     - 3.15% of cell area
     - 3,848, 3.70%

Release 1.1 keeps both budgets with room (cell mix check: top 55,166 cells, 31,600 RVT, 19,740 LVT and
3,826 SLVT; hold buffers 234.5 um²).

Port buffers
~~~~~~~~~~~~

The first run's tile failed the sign-off's electrical check, because ``lnk_side[0]`` and
``lnk_side[3]`` met logic with no buffer between. The placement repairs had taken out the repeaters
that stood there. The port buffer pass now serves both levels and runs once more after the top's
placement repair (commit e1163e3). In the release run it added 2 buffers in the tile and 10 in the
top. The top's repairs now also keep a buffer behind every port (commit 71aba56): in the first run of
1.1, ``col7_credit[0]`` was served by a repeater of the placement repair alone, which the repair after
the trees took out, and the top failed the electrical check.

The top's placement changed with the new buffers, and its routed repair then left setup short at the
allocator's ready registers. Left to the repair in capture, hold buffers went onto the request paths
and made setup worse (1,114 buffers, setup from −15.7 ps to −25.2 ps), so commit da35b73 holds the
routed repair in functional mode to the test modes' hold margin of 15 ps. In the release run that
repair inserted 2,398 hold buffers in functional mode and 642 in capture, and it ended at −15.7 ps by
its own extraction. The first run of 1.1 (commit 81a1a13, the same layout flow) ended the same way, and
its top failed sign-off by −17.7 ps at SS on 32 endpoints.

Request paths
~~~~~~~~~~~~~

The failing paths run from a tile's request register through about 22 levels of the channel arbiters
into the allocator's ready registers, across most of the spine, and the group's skew of 98.7 ps at SS
(against 100 ps) left the capture clock no room. Run record Setup of the top on the request paths into
the ready registers gives the six runs that followed. A region for the allocator's cones broke both
placement timing and global route, and the router's useful skew changed nothing. The top's repairs
now run at high effort, and the routed repair ends with one more functional repair after the hold
repair in capture, which had rerouted a request wire into a 91 um detour. In the release run the last
repair started at −20.6 ps and ended at +7.4 ps by its extraction; sign-off reads +4.0 ps and flat
timing of the group +1.2 ps. The margin is narrow.

Crossings
~~~~~~~~~

The top's four scan chains are stitched by place. In release 1.0 one of them ended on a ring-domain
register of the reset synchronizer, and the crossings entry for chains that end on ring-domain
registers named it. Since 1.1 they end on core-domain registers, the pattern matched nothing, and the
check failed in the first run of 1.1. The entry now names the tiles' chain ends alone (commit
c8decdd).

Contents
--------

You build every file of the release from the repository with ``make signoff`` and then ``make
handoff``, which writes them into ``build/handoff/`` with a manifest of sizes, SHA-256 sums, the commit
and the make target of each file. None of them is committed. The hand-off is made as in release 1.0.

.. list-table::
   :header-rows: 1

   * - File (for ``spp_tile`` and ``spp_top``)
     - Made by
   * - ``NAME.gds``: the routed layout; the group's holds the eight tiles and the kit's cells
     - the layout flow's final stage, and the GDS merge for the group
   * - ``NAME.v``: the final netlist with its scan chains; ``NAME.synth.v``: the synthesized netlist
     - the layout flow, and synthesis
   * - ``NAME.lef``: the abstract
     - the router, from the level's own routed layout
   * - ``NAME.ss.lib``, ``NAME.tt.lib``, ``NAME.ff.lib``: timing views
     - the router, one corner in each session, from the functional constraints
   * - ``NAME.spef``: parasitics
     - the flow's extraction of the routed layout
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``, ``NAME.capture.sdc``
     - the committed constraints
   * - ``NAME.chains`` and ``NAME.def`` with its ``SCANCHAINS`` section
     - the chain definition script, from the netlist and the stitch's lists (Neston-SPP scan chains)
   * - ``ir/``: static drop at 1.25 times peak and in shift, per level and rail, with the worst
       instances, the feed points, drop maps and a summary
     - ``make check-ir`` and ``make ir-maps``

Integration notes describe the pins, clocks, resets, test modes, power and grid that the chip must
meet. ``make handoff`` ran on the release build of 1.1 and listed 59 files. Its manifest names the
commit as 71aba56-dirty, because the release run had written its figures and pictures into the
checkout's runs folder.

Open items
----------

The open items are listed in signoff/pending and the README.

The release run also leaves the following open.

- The top's final global route leaves 3 horizontal and 1 vertical gcell edges over the router's
  capacity in the spine, and 3,142 nets cross the spine's centre against 3,142 usable tracks, so the
  spine check fails. Detailed routing ends with no violation.
- The top's setup margin is narrow: +4.0 ps by sign-off and +1.2 ps by flat timing of the group.
- Surviving mutants have no better test yet (README).
