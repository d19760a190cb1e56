Runs
====

Each row is one run that decided something. Times are in ps at SS, areas in um².

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - tile, registered grant
     - 86efaa4
     - placed
     - +56.1
     - 0
     - not timed
     - not routed
     - not routed
     - not recorded
   * - tile, sign-off
     - 01cc8ee
     - routed GDS, SIGNOFF PASS
     - +37.8
     - 0
     - +7.8
     - 0
     - 0
     - die 12,074, cells 6,105
   * - top, ready registers fenced
     - 01cc8ee
     - placed
     - −91.0
     - −9,546
     - not timed
     - not routed
     - not routed
     - not recorded
   * - top, ready registers free
     - 63bf475
     - placed
     - +38.7
     - 0
     - not timed
     - not routed
     - not routed
     - not recorded
   * - top, density 0.60
     - 8ad99b0
     - detailed route stalled
     - −12.9 at global route
     - −118.7
     - not recorded
     - 0 edges short
     - 4,834
     - not recorded
   * - top, density 0.45
     - 53c6198 with density 0.45
     - detailed route stalled
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 2,118
     - not recorded
   * - top, noise cures off
     - 02fe2c6
     - routed GDS, SIGNOFF FAIL (10 checks)
     - −7.1 (sign-off)
     - not recorded
     - −46.0 in test
     - 1 edge
     - 0
     - die 152,900
   * - top, routed repair and merge fixed
     - 34271a2
     - routed GDS, SIGNOFF FAIL (4 checks)
     - +16.2 (sign-off)
     - 0
     - −3.2 at FF in test
     - 1 edge
     - 0
     - die 152,900
   * - tile, clock gates
     - 8a93a73
     - routed GDS, SIGNOFF PASS
     - +31.7
     - 0
     - +6.7
     - 0
     - 0
     - die 11,850, cells 6,070
   * - top, frozen RTL, first bench
     - 8fffd47
     - routed GDS, SIGNOFF FAIL (mutants and levels only)
     - +8.5 (sign-off)
     - 0
     - +10.9
     - 1 edge
     - 0
     - die 150,640
   * - top, frozen RTL, final bench
     - 8fffd47 layout, 7d3d1ff bench
     - routed GDS, SIGNOFF PASS
     - +8.5 (sign-off)
     - 0
     - +10.9
     - 1 edge
     - 0
     - die 150,640
   * - tile, resized for 52% and the new grid
     - 05d4410
     - routed (flow)
     - +16.8 (flow)
     - 0
     - +2.5 at FF (flow)
     - not counted
     - 0
     - die 12,242
   * - top, spine 80 um, no regions
     - 05d4410 with the top's new grid
     - global route
     - −4.5 (flow)
     - 
     - 
     - 533 edges
     - not routed
     - die 156,410
   * - top, column bands with 20 um gaps
     - be87471
     - routed (flow)
     - −3.8 (flow)
     - −4.3
     - +2.7 at FF (flow)
     - 32 edges
     - 0
     - die 156,410
   * - release 1.0, first run, tile
     - deb5a74
     - routed GDS, SIGNOFF PASS
     - +35.3 (sign-off)
     - 0
     - +9.5
     - not counted
     - 0
     - die 12,242, cells 6,063
   * - release 1.0, first run, top on the placed tile's views
     - deb5a74
     - routed GDS, SIGNOFF FAIL (slack, electrical), stopped
     - −234.3 (sign-off)
     - −357,000
     - −126.0 at FF
     - 11 edges
     - not run
     - die 156,410
   * - release 1.0, top
     - eab0d8d
     - routed GDS, SIGNOFF FAIL (slack)
     - −3.0 (sign-off)
     - −3.0
     - +4.0
     - 11 edges
     - pass, three draws
     - die 156,410

   * - release 1.1, first run, tile
     - 81a1a13
     - routed GDS, SIGNOFF PASS
     - +40.5 (sign-off)
     - 0
     - +7.5
     - not counted
     - 0
     - die 12,242, cells 6,032
   * - release 1.1, first run, top
     - 81a1a13
     - routed GDS, SIGNOFF FAIL (crossings, slack, electrical)
     - −17.7 (sign-off)
     - −181.9
     - +17.3
     - 43 edges
     - pass
     - die 156,410
   * - top D1, allocator region
     - 81a1a13 with a region
     - global route, stopped (GRT-0116)
     - −35.8 (placed)
     - 
     - 
     - 17,586 edges
     - not routed
     - die 156,410
   * - top D3, high effort
     - 81a1a13 with high effort
     - routed (flow)
     - −17.2 (flow)
     - −23.7
     - +17.5 at FF (flow)
     - not counted
     - 0
     - die 156,410
   * - top D5, high effort, last functional repair
     - 81a1a13 with both
     - routed, sign-off slack and electrical only
     - +0.1 (sign-off)
     - 0
     - +17.2
     - not counted
     - 0
     - die 156,410
   * - top D6, D5 with port buffers kept
     - 71aba56
     - routed, sign-off slack and electrical only
     - +4.0 (sign-off)
     - 0
     - +17.3
     - 4 edges
     - 0
     - die 156,410
   * - top, spine 83 um
     - 71aba56 with a spine of 83 um
     - global route
     - −43.2
     - not recorded
     - not timed
     - 25 edges
     - not routed
     - die 157,896
   * - top, column bands 36 um
     - 05fe0e7 with bands of 36 um
     - global route
     - −73.6
     - −7,945.5
     - not timed
     - 3 edges
     - not routed
     - die 156,410
   * - top, column bands 40 um
     - 05fe0e7 with bands of 40 um
     - global route
     - −107.0
     - −28,962.6
     - not timed
     - 25 edges
     - not routed
     - die 156,410
   * - release 1.1, tile
     - 71aba56
     - routed GDS, SIGNOFF PASS
     - +40.5 (sign-off)
     - 0
     - +7.5
     - not counted
     - pass, three draws
     - die 12,242, cells 6,032
   * - release 1.1, top
     - 71aba56
     - routed GDS, SIGNOFF PASS
     - +4.0 (sign-off)
     - 0
     - +17.3
     - 4 edges
     - pass, three draws
     - die 156,410, cells 6,335
   * - outline of 1.2, trial T21, top
     - 4f565f2 (layout)
     - global route
     - +49.6 (placed, flow)
     - not recorded
     - not timed
     - 0 H, 1 V
     - not routed
     - die 157,862
   * - outline of 1.2, first release run
     - e7c1821
     - routed GDS; tile fails electrical, top fails crossings, slack and ir
     - −1.2 (sign-off)
     - −1.2
     - not recorded
     - 0 H, 0 V
     - pass, default draw
     - die 157,862
   * - outline of 1.2, release run, tile
     - 4f565f2
     - routed GDS, SIGNOFF PASS
     - +24.4 (sign-off)
     - 0
     - +8.6
     - not counted
     - pass, three draws (seeds 2 and 3 on e7c1821's tile)
     - die 12,236, cells 6,070
   * - outline of 1.2, release run, top
     - 4f565f2
     - routed GDS, SIGNOFF FAIL (slack)
     - −12.9 (sign-off)
     - −77.5
     - +9.4
     - 0 H, 1 V
     - pass, default draw
     - die 157,862, cells 6,195
   * - clock and supply, trial C2, top
     - before 6fc2a00 (working tree)
     - routed GDS
     - 0.0 (sign-off)
     - not recorded
     - not recorded
     - 4 H, 1 V
     - not run
     - die 157,862
   * - clock and supply, trial C4, top
     - before 6fc2a00 (working tree)
     - routed GDS
     - +16.3 (sign-off)
     - 0
     - +13.4
     - 2 H, 0 V
     - not run
     - die 157,862
   * - clock and supply, trial C5, top
     - 19079e0 (layout)
     - routed GDS
     - +7.2 (sign-off)
     - 0
     - +7.3
     - 2 H, 0 V
     - seed 2 on the same layout (release run)
     - die 157,862
   * - release 1.2, tile
     - 3948dc9
     - routed GDS, SIGNOFF PASS
     - +40.5 (sign-off)
     - 0
     - +8.5
     - not counted
     - pass, three draws
     - die 12,236, cells 6,048
   * - release 1.2, top
     - 3948dc9
     - routed GDS, SIGNOFF PASS
     - +7.2 (sign-off)
     - 0
     - +7.3
     - 2 H, 0 V
     - pass, three draws
     - die 157,862, cells 6,152
   * - release 1.3, tile (ECO on release 1.2's routed tile)
     - aeeba8a
     - routed GDS, SIGNOFF PASS
     - +40.3 (sign-off)
     - 0
     - +8.5
     - not counted
     - pass, three draws
     - die 12,236, cells 6,054
   * - release 1.3, top (release 1.2's layout with the ECO tile)
     - aeeba8a
     - routed GDS, SIGNOFF OPEN (two tool rows)
     - +7.2 (sign-off)
     - 0
     - +7.3
     - 2 H, 0 V
     - pass, three draws
     - die 157,862, cells 6,152
   * - release 1.4 outline, tile (chains by clock gate, 373 rows)
     - 81db184
     - routed GDS, sign-off passes all but record
     - +37.0 (sign-off)
     - 0
     - +7.8
     - not counted
     - pass
     - die 11,743, cells 5,744, 51.4% routed, hold buffers 1.36%
   * - release 1.4 outline, top (102.33 um spine)
     - 81db184
     - routed GDS, sign-off fails exceptions
     - +10.1 (sign-off)
     - 0
     - +11.4
     - 1 H, 0 V
     - pass
     - flat skew 101.7 at SS (fail), the column registers earliest
   * - trial: column bands 38.64 um
     - 81db184 and the band's height
     - global route
     - not timed
     - not timed
     - not timed
     - 4 H, 0 V
     - not routed
     - not taken
   * - trial: the columns' load gates balanced
     - 81db184 and a gate balance
     - routed
     - +9.2 (router)
     - 0
     - +36.2 (router)
     - 4 H, 0 V
     - not run
     - flat skew 107.7 at SS; not taken
   * - top leaves balanced
     - 6011c5d
     - routed, sign-off slack fails
     - −3.1 (sign-off, tile 4 to column 7)
     - −3.1
     - not read
     - 4 H, 0 V
     - not run
     - flat skew 88.4 / 80.8
   * - routed setup margin 14 ps
     - 4914c87
     - routed, sign-off slack passes
     - +6.8 (sign-off)
     - 0
     - +11.8
     - 4 H, 0 V
     - not run
     - flat setup +16.3, request +17.5
   * - release 1.4, tile
     - 554ae43
     - routed GDS, SIGNOFF PASS
     - +37.0 (sign-off)
     - 0
     - +7.8
     - not counted
     - pass, three draws
     - die 11,743, cells 5,744, hold buffers 1.36%
   * - release 1.4, top
     - 554ae43
     - routed GDS, SIGNOFF PASS
     - +6.8 (sign-off)
     - 0
     - +11.8
     - 4 H, 0 V
     - pass, three draws
     - die 157,862, cells 6,192
   * - repaired RTL, tile at 374 rows
     - e7873ef
     - top floorplan stopped
     - not reached
     - not reached
     - not reached
     - not routed
     - not run
     - group die 158,132, over 158,000
   * - repaired RTL, tile at 373 rows
     - 9c9ce02
     - routed, sign-off slack passes
     - tile +27.3, top +15.9 (sign-off)
     - 0
     - tile +8.0, top +13.2
     - 4 H, 0 V
     - tile seeds 2 and 3, top seeds 2 and 3 pass
     - flat skew 96.6 / 65.2
   * - release 1.5, tile
     - 8e002c3
     - routed GDS, SIGNOFF PASS
     - +27.3 (sign-off)
     - 0
     - +8.0
     - not counted
     - pass, three draws
     - die 11,743, cells 5,717, hold buffers 1.05%
   * - release 1.5, top
     - 8e002c3
     - routed GDS, SIGNOFF PASS
     - +15.9 (sign-off)
     - 0
     - +13.2
     - 4 H, 0 V
     - pass, three draws
     - die 157,862, cells 6,617
   * - ordered waiting sets, development
     - e623b3a
     - routed, sign-off slack passes
     - tile +35.2, top +23.1 (sign-off)
     - 0
     - tile +10.9, top +13.3
     - 2 H, 0 V
     - tile seeds 2 and 3, top seeds 2 and 3 pass
     - flat skew 89.8 / 62.7
   * - release 1.6, tile
     - cb3ebf2
     - routed GDS, SIGNOFF PASS
     - +35.2 (sign-off)
     - 0
     - +10.9
     - not counted
     - pass, three draws
     - die 11,743, cells 5,766, hold buffers 1.50%
   * - release 1.6, top
     - cb3ebf2
     - routed GDS, SIGNOFF PASS
     - +23.1 (sign-off)
     - 0
     - +13.3
     - 2 H, 0 V
     - pass, three draws
     - die 157,862, cells 7,253
   * - turns, development
     - 1ba72d9
     - routed, sign-off slack passes
     - tile +21.3, top +15.1 (sign-off)
     - 0
     - tile +7.4, top +16.7
     - 2 H, 0 V
     - tile seeds 2 and 3, top seeds 2 and 3 pass
     - flat skew 90.9 / 75.1
   * - release 1.7, tile
     - c59a9fb
     - routed GDS, SIGNOFF PASS
     - +21.3 (sign-off)
     - 0
     - +7.4
     - not counted
     - pass, three draws
     - die 11,743, cells 5,747, hold buffers 1.67%
   * - release 1.7, top
     - c59a9fb
     - routed GDS, SIGNOFF PASS
     - +15.1 (sign-off)
     - 0
     - +16.7
     - 2 H, 0 V
     - pass, three draws
     - die 157,862, cells 7,709

Records: first_synthesis.rst, ir_before.rst, grid_and_spine.rst, flat_test_hold.rst, handoff.rst, release_1.0.rst, first_placement.rst, top_placement.rst, top_route.rst, project_checks.rst,
top_signoff.rst, vt_and_hold.rst, top_setup.rst, release_1.1.rst, outline_1.2.rst, clock_and_supply_1.2.rst,
release_1.2.rst, release_1.3.rst, release_1.4.rst, release_1.5.rst, release_1.6.rst and release_1.7.rst. The
sign-off lines of release 1.7's release run are in spp_tile_signoff.txt and spp_top_signoff.txt and its figures
in signoff.csv; those of release 1.6 are in spp_tile_signoff_1.6.txt and spp_top_signoff_1.6.txt, with its
figures in signoff.csv at commit db7a48f; those of release 1.5 are in spp_tile_signoff_1.5.txt and spp_top_signoff_1.5.txt, with its figures in
signoff.csv at commit 2110199; those of release 1.4 are in spp_tile_signoff_1.4.txt and spp_top_signoff_1.4.txt, with its figures in signoff.csv at
commit e652ea2; those of release 1.2 are in
spp_tile_signoff_1.2.txt and spp_top_signoff_1.2.txt, and those of the release 1.3 ECO in
spp_tile_eco_signoff.txt and spp_top_eco_signoff.txt (the figures of release 1.3's run are in signoff.csv at
commit aeeba8a's record, 32437c7). Those of the outline of release 1.2 are in outline_1.2_signoff.txt and
outline_1.2_signoff.csv. spp_tile_eco_cells.png shows release 1.3's ECO cells on its routed tile.
spp_top_spine_use.png is the spine map of release 1.7's final global route.
