SLVT share and hold buffers of the top
======================================

On the release layout of commit eab0d8d the project's cell mix check failed at the top on both of its
counts, and the top's sign-off missed setup by 2.96 ps at one endpoint.

.. code-block:: text

   spp_top: 56872 cells, 23470 RVT, 9196 LVT, 24206 SLVT, 6864.7 um2
   spp_top: SLVT 42.6% of cells against at most 35%, FAIL
   spp_top: 7299 hold buffers, 588.8 um2, 8.58% of cell area against under 8%, FAIL

SLVT
----

The setup repair at global route starts from −241 ps over 1,794 endpoints (the column registers and
the allocator's ready registers) and ends at −21 ps. On the way it swaps 11,929 cells to a faster
threshold voltage, and most of these end on paths that met by far: on the routed layout 15,013 of the
24,206 SLVT cells lie on paths with 100 ps of setup slack or more at SS. The flow's power recovery
(``repair_timing -recover_power 100 -match_cell_footprint``) changed no cell, because the R, L and SL
flavours of an ASAP7 cell have different footprints in its libraries although they share one layout.

The recovery is now a script of the project's own (``flow/spp_top/recover_power.tcl``). It swaps each
SLVT data cell to RVT, or else to LVT, reading the setup slack through the cell's outputs after each swap
and taking the swap back when that slack is under a floor. Cells are taken in order of slack, most
first. Flops, clock gates and cells on a clock network stay, so a swap can only slow a data path and
add hold slack. It runs after the repair at global route (floor 40 ps, 80 ps for RVT) and on the
extracted routes ahead of the routed repair (20 ps and 50 ps).

Hold buffers
------------

On the release layout, 5,349 of the top's 7,299 hold buffers (431 um²) stood on paths with at least
100 ps of hold slack in every mode and corner read (func at SS, TT and FF, shift at SS and FF, capture
at FF, one corner per session). An example is the allocator's ``lock_owner`` registers, whose
hold path returns to the same flop: four buffers stand in it, and without them it would still meet hold
by about 50 ps at FF.

The buffers come from the hold repair at global route, which inserted 6,914 of them at the margin of
10 ps that the tree's repair also uses. Its table shows the worst slack at +9.5 ps from its eleventh
pass on, while 5,800 more buffers went in.

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          11 |      59 |    1070 |            0 |    +0.1% |   9.499 |   0.000 | u_node.out_data\[13\]$_DFF_P_/D
          24 |     180 |    6257 |            0 |    +0.5% |   9.499 |   0.000 | u_node.out_data\[13\]$_DFF_P_/D
       final |     411 |    6914 |            0 |    +0.5% |  10.078 |   0.000 | ...

Run B ran that repair at a margin of 0 (``TOP_GRT_HOLD_MARGIN``). It still padded ends that met, and
inserted 3,407 buffers. The routed repair keeps its margins (4 ps in func, 15 ps in test), and added
213.

Runs
----

Both runs start from the placed and clock-built top of the release (the tile unchanged) and go through
global route, detailed route, the routed repair, and the final report.

.. list-table::
   :header-rows: 1

   * - Run
     - Release, eab0d8d
     - A
     - B, 765ae6e
   * - hold margin at global route
     - 10 ps
     - 0
     - 0
   * - recovery floors, global route
     - none
     - 25 / 60 ps
     - 40 / 80 ps
   * - recovery floors, routed
     - none
     - 25 / 60 ps, unextracted
     - 20 / 50 ps, extracted
   * - cells to RVT / LVT, global route
     - 0 / 0
     - 11,331 / 7,847
     - 9,515 / 8,492
   * - cells to RVT / LVT, routed
     - not run
     - 674 / 951
     - 285 / 798
   * - routed setup before repair
     - −18.9 ps
     - −127.0 ps
     - −22.9 ps
   * - final setup, SS
     - −4.5 ps, 7 ends
     - −12.4 ps, 174 ends
     - +4.1 ps
   * - final hold, FF
     - +8.4 ps
     - +9.1 ps
     - +12.3 ps
   * - SLVT share
     - 42.6%
     - 7.8%
     - 8.4%
   * - hold buffers
     - 7,299, 8.58%
     - 3,800, 4.65%
     - 3,811, 4.69%
   * - cell area
     - 6,864.7 um²
     - 6,638.1 um²
     - 6,592.3 um²

Run A's routed recovery read its slack before the extraction had been read into timing, which takes
it only from a SPEF file, so it swapped on the parasitics that the session held before, and the repair
did not recover.
Run B writes the extraction as SPEF and reads it back first.

On run B, ``signoff run signoff/spp_top.toml --only slack,electrical`` passed both checks (setup
+3.5 ps, hold +7.0 ps; 48 and 19 items). Flat timing of the group passed in every mode at SS and FF
(func at SS +4.2 ps setup, hold at FF +10.3 ps), with core-clock skew 91.6 ps at SS and 61.8 ps at FF.

``make project-checks`` on run B passed every check but the spine's: SLVT 8.4% and hold buffers 4.69%
of the top's cell area, flat timing, skew, scan phase gaps (at least 901 ps), utilization and outline,
xprop, scan shift, idle power (8.39% of full load for the group) and static drop (2.063% per rail at
1.25 times peak). The final global route leaves three gcell edges over capacity by one track each, two
of them in the spine (11 on the release layout).

Tile of the time-out change
---------------------------

The RTL change of commit 36cb649 took 84 cells out of the tile. Rebuilt from it, the tile's core-clock
insertion at SS rose from 230.9 ps to 246.5 ps (mean), and its sizing narrowed the core by two sites,
which moved the group's outline and bumps. The core is now kept at the release's 1,998 sites by 404
rows (commit 8f66d91), since chip integration takes the outline, pins and bumps from the release.

On that tile the hold repair at global route, still at a margin of 0, read −181.5 ps at
``u_alloc.ignore[1]`` over 2,237 endpoints and added 11,923 buffers (run C0). Setup on the link inputs
then missed by 136 ps at the routed repair's start, which closed it after six rounds, and hold buffers
took 13.92% of the top's cell area. On the routed layout the top's registers' clock arrivals spread over 80.9 ps at SS (86.8 ps on the
release layout), so the miss was one of the estimated routes. Run C1
turns the repair at global route off (a margin of −1000 ps, commit 778d2d6). The tree's repair (10 ps)
and the routed repair then put in 483 hold buffers in all.

.. list-table::
   :header-rows: 1

   * - Run
     - C0, hold at global route to 0
     - C1, no hold repair at global route
   * - hold buffers at global route / routed
     - 11,923 / 233
     - 0 / 262
   * - routed setup before repair
     - −181.2 ps
     - −134.8 ps
   * - final setup, SS / hold, FF
     - +9.3 ps / +10.6 ps
     - +7.6 ps / +9.9 ps
   * - SLVT share
     - 13.7%
     - 10.4%
   * - hold buffers
     - 12,377, 13.92%
     - 483, 0.57%
   * - cell area
     - 7,153.1 um²
     - 6,084.6 um²
   * - spine, gcell edges over capacity
     - 122 horizontal, 1 vertical
     - 31 horizontal, 1 vertical

Port buffers and the routed repair's hold margin
------------------------------------------------

On run C1 the top's slack and electrical checks of sign-off passed slack (setup +11.2 ps, hold +8.0 ps)
and failed electrical: ``col1_credit[0]`` and ``col1_credit[2]`` drove logic with no buffer. The tile of
the time-out change had the same fault at ``lnk_side[0]`` and ``lnk_side[3]``. The placement repairs had
taken out repeaters that the top's pass after resizing had counted as port buffers, and the tile had no
such pass. The pass (``flow/port_buffers.tcl``) now serves both levels, counts buffers, inverters and
delay cells as port buffers, and runs once more after the top's placement repair (commit e1163e3). It
added 2 buffers in the tile and 10 and 8 in the top.

The new placement then missed setup. In run C3 the routed repair stopped at −15.7 ps, where no step
gained what it cost (RSZ-9933), and the hold repair in capture that follows put 1,114 buffers onto the
request paths, among them ``hold65591`` at ``u_alloc.g_chan[0].u_arbiter.ready[23]/D``, so the final
setup was −25.2 ps. Run C4 holds the functional repair to the test modes' hold margin of 15 ps, where
it watches functional setup (commit da35b73). Run C5 also raised the area price per period from 30 to
81, which changed nothing, and was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - C3, func hold 4 ps
     - C4, func hold 15 ps
     - C5, C4 at price 81
   * - hold buffers, routed func / capture
     - 466 / 1,114
     - 2,398 / 642
     - 2,400 / 643
   * - routed repair's setup
     - −15.7 ps
     - −15.7 ps
     - −15.7 ps
   * - final setup, SS
     - −25.2 ps, 36 ends
     - −15.9 ps, 34 ends
     - −15.9 ps
   * - final hold, FF
     - +16.9 ps
     - +17.9 ps
     - +17.9 ps
   * - SLVT / hold buffers
     - 7.8% / 1.90%
     - 7.6% / 3.15%
     - 7.6% / 3.15%

Every failing end of C4 is an allocator ready register fed from a tile's request outputs. The ready
registers already take their clock 455 to 464 ps after the edge at SS, near the latest of the top's
registers (473 ps), so a later clock for them would cost core skew, which stands near its 100 ps limit.
