Release run of release 1.6
==========================

Release 1.6 repairs two faults of release 1.5's allocation and lays the group out again with the same flow,
outline and tile size. The release run started at 13:47 from a clean clone of commit cb3ebf2 on an empty
build folder (``/var/cache/spp-build-rel19``), as one ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8``. It built both levels from the RTL, signed them off and ran the project checks, and ended
at 15:12 (1 h 26 min) with make's exit status 2, because the spine check fails, as the pending list says.
Its tile and top DEF files equal those of the development build of the same RTL byte for byte.

Faults and repairs
------------------

Each fault was shown by a bench case on release 1.5's RTL before the repair. The case stays in the bench.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault of release 1.5
     - Cause and repair
     - Bench case and its failure on release 1.5
   * - A waiting tile sees two packets of another tile, and one-flit streams are split 1 to 2
     - A served tile that was refused held no place in the round, and when the round ended the free output
       VC was open to every tile, so the granted tile's speculative head took it again. Each output VC now
       keeps its waiting tiles in the order in which they joined, only the oldest may take the free output
       VC, and a tile that has just been granted joins behind the others.
     - ``allocation``: in the four-flit pair 2 packets of the other tile in 167 of 168 waits, one-flit
       shares 750 to 1,500 (0.75 flits a cycle) and 1,000, 500 and 500 (0.667)
   * - A tile whose VCs go to two output VCs never serves one of its VCs on the contended one
     - After a refusal the pick started at the refused VC, but a VC of the other output VC picked while the
       refused one was not ready moved the pointer past it. The tile now picks the ready VC granted least
       recently, and after a refusal from the order of the real grants, in which the refused VC keeps its
       place.
     - ``allocation``: tile 0's VCs 1, 2 and 3 get 188, 62 and 0 packets on column 0 VC 0, and VC 3's head
       waits 3,000 cycles

The repaired rules were model-checked before the RTL changed (Protocol models): release 1.5's rules fail
the one-packet bound, the alternation of streaming tiles and, with its pointer, the own-VC bound, and the
repaired rules pass all 16 runs with exact bounds. The stall bound at a switch core depth of two is now
proven at 5 cycles. The plan review (design review rows R16-1 to R16-6) kept the free output VC hidden
from waiting tiles other than the oldest, because showing it to them deadlocks two tiles that wait on each
other's output VC. It left two costs. Streaming tiles leave one cycle without a grant between packets,
so one-flit streams alternate at 0.5 flits a cycle (release 1.4 gave 0.67 for two tiles), as Interface,
Fairness states, and crossed waiting sets can stall a channel for up to three cycles (row R16-3).

Before the layout, the two simulators disagreed on the repaired arbiter. Each tile's second waiting
member read the first-member bits of the higher tiles before the same loop had written them, so the
simulator, which follows the language's order, left the oldest tile unregistered after some grants
(2,034 failures of ``a_front_is_oldest`` in the allocation run and one-flit pairs at 0.40 flits a
cycle), while the Verilator build, which had no assertions, showed the intended 0.50. Commit 038b685
forms all first members before any second one. Synthesis gave the same netlist before and after, so the
development layout stands. A random-stimulus run of the arbiter alone, outside the repository, then gave
the same trace in both simulators for 20,000 cycles.

The starve run's check with the time-out off stopped one packet per port, on one VC each. The sign-off's
mutant check drew tile 5's time-out enable stuck at 1 on VC 3, which that check did not reach. The run
now stops a packet on every VC of every port, and the top's mutant check of the working tree caught
30 of 30 (1 more proved equivalent) and 19 of 20.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
   * - ``spp_tile``
     - SIGNOFF PASS
     - 27 passed, the tile's die area goal among them
   * - ``spp_top``
     - SIGNOFF PASS
     - 29 passed

Every project check passes except the spine check::

    flat timing: PASS, see build/checks/flat_timing.txt
    flat: ss: skew 89.8 ps against 100 ps, pass
    flat: ff: skew 62.7 ps against 100 ps, pass
    flat phases: PASS, see build/checks/scan_phases.txt
    spp_tile: 992 hold buffers, 86.6 um2, 1.50% of cell area against under 8%, pass
    spp_top: 546 hold buffers, 39.6 um2, 0.55% of cell area against under 8%, pass
    tile: utilization 51.6% against 52 +/- 1%, pass
    congestion: FAIL, gcell edges over capacity in the top 2, total overflow 2 in the log
    power: peak VDD drop of spp_tile + spp_top 2.149%, limit 3%: PASS
    power: peak VSS drop of spp_tile + spp_top 2.164%, limit 3%: PASS

The reset state check and the scan shift of the tile's 8 chains and the group's 68 chains pass. The
sign-off lines are in ``spp_tile_signoff_1.6.txt`` and ``spp_top_signoff_1.6.txt``, and the figures in
``signoff.csv`` at commit db7a48f.

Before and after
----------------

Release 1.5's figures come from its own release run (commit 8e002c3), those of release 1.6 from this one.
Times are in ps, areas in um².

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - tile outline, die area
     - 114.156 × 102.87, 11,743
     - unchanged (373 rows kept)
   * - tile cell area, routed utilization
     - 5,717.0, 51.1%
     - 5,766.4, 51.6%
   * - top cell area
     - 6,617.2
     - 7,252.6
   * - tile setup at SS, hold (sign-off)
     - +27.3, +8.0
     - +35.2, +10.9
   * - top setup at SS, hold (sign-off)
     - +15.9, +13.2
     - +23.1, +13.3
   * - flat setup (func, SS), hold (FF)
     - +15.2, +12.6
     - +17.7, +12.0
   * - request, grant (flat, func, SS)
     - +15.2, +34.9
     - +17.7, +52.4
   * - flat skew SS, FF
     - 96.6, 65.2
     - 89.8, 62.7
   * - scan phase gaps
     - ≥ 905.1
     - ≥ 894.2
   * - SLVT, tile / top
     - 5.6% / 7.3%
     - 5.7% / 5.6%
   * - hold buffers, tile / top
     - 1.05% / 0.87%
     - 1.50% / 0.55%
   * - idle against full load, tile / top
     - 9.52% / 8.93%
     - 10.00% / 10.12%
   * - drop at 1.25 × peak, tile + top, VDD / VSS
     - 2.187% / 2.160%
     - 2.149% / 2.164%
   * - tile drop at the peak, VDD / VSS (share 0.5%)
     - 0.435% / 0.414%
     - 0.439% / 0.429%
   * - drop in shift, tile + top
     - 0.579% / 0.564%
     - 0.560% / 0.542%
   * - tile power at the workload (sign-off)
     - 5.144 mW
     - 5.358 mW
   * - spine: gcell edges over capacity at the final global route
     - 4 H (1 on M2, 2 on M4, 1 on M6), one track each
     - 2 H (both on M4), one track each
   * - spine: nets across the centre, usable tracks
     - 3,238, 4,023
     - 3,442, 4,023
   * - spine: mean guides per gcell edge at x 251.9 um, share at 26 or more
     - 21.9, 40.7%
     - 20.8, 39.7%
   * - head latency, flits per port per cycle
     - 7, 1
     - 7, 1
   * - bench runs in the sign-off (top)
     - 48 s
     - 44 s
   * - mutants, tile / top
     - 29/30 18/20 (survivors 29, 90, 98), 29/30 19/20 (survivors 30; 96)
     - 29/30 19/20 (survivors 29; 90), 30/30 19/20 (survivor 96)

The tile holds 10,395 registers and 23,537 cells after the sign-off's synthesis, the top 5,151 and
33,862 (release 1.5: 10,387 and 23,691; 4,287 and 26,852). The top's join orders and registered oldest
tiles add 1,152 registers and the served sets and holds that they replace take 288 away (Plan, Allocator).
The tile's least-recent VC pick holds 12 order bits where the pointer held 4. Setup met with more margin
than in release 1.5 at every level, and flat skew fell to 89.8 ps, with the clock scripts unchanged. Flat
hold at FF lost 0.6 ps, and the scan phase gap from phase 2 to phase 3 at SS fell to 894.2 ps, against
800 ps.

The spine
---------

The two gcell edges over capacity stand at the spine's centre, where the allocator sits (x 236.3 um,
y 147.3 um, capacity 22, and x 238.5 um, y 152.5 um, capacity 25), one track each on M4. Release 1.5 left
four. The ordered waiting sets add 7,010 cells to the top's synthesis, most of them in the allocator,
and more nets cross the centre (3,442 against 3,238), yet the mean use at the centre fell to 20.8 guides per
gcell edge with 39.7% of edges at 26 or more (``spp_top_spine_use.png``). The spine row stays in
``signoff/pending``.

Development run
---------------

The development build of commit e623b3a (the same netlists as 038b685 and cb3ebf2) was laid out from the
tile's synthesis on, passed ``--only slack,electrical`` at both levels (tile setup +35.2, hold +10.9; top
setup +23.1, hold +13.3) and every project check but the spine's, and became the release run's layout
without change.

DRC on more draws
-----------------

Each level ran the sign-off's DRC on two more draws of windows, each with its own ``--out``, on the
development build:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
   * - ``spp_tile``
     - default, seed 2, seed 3
     - 36 of 132 each
     - pass (default in the full run; seeds 2 and 3 in 621 s and 631 s on two cores each)
   * - ``spp_top``
     - default, seed 2, seed 3
     - 327 of 1,632 each
     - pass (default in the full run; seeds 2 and 3 in 2,737 s and 2,758 s on four cores each)

Databases
---------

SHA-256 (first 16 characters) of the run's main files, so that a rebuild of commit cb3ebf2 can be compared:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``spp_tile/orfs/results/asap7/spp_tile/base/6_final.odb``
     - 5be07a2f5f2053b3
   * - ``spp_tile/final/spp_tile.def``, ``spp_tile.v``
     - 48f929e5663c13a8, 7f52ce63fa69a445
   * - ``spp_top/orfs/results/asap7/spp_top/base/6_final.odb``
     - bd48bc423c5faab5
   * - ``spp_top/final/spp_top.def``, ``spp_top.v``, ``spp_top.spef``
     - cb9080b6f48dc04f, 01e48f119528d557, 97c59a7d6082d763
   * - ``spp_tile/final/spp_tile.gds``, ``spp_top/final/spp_top.gds``, without dates (``scripts/gds_digest.py``)
     - 56deeb47f539c6be, f34b6f5a614d9486

Hand-off
--------

After the run, ``runs/signoff.csv`` was copied out and restored in the clone, and ``make handoff`` ran from
the clean tree of cb3ebf2 in 1 min 45 s. Its manifest names commit cb3ebf2 with no ``-dirty`` mark and
lists 59 files. ``make pictures`` and ``make top-spine-map`` drew the committed pictures from the
development build's layouts and drop runs, which equal the release run's.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit cb3ebf2 with an empty HOME and an empty build folder failed after
734 s in ``make prove-mutants``: the formal flow reads the tile with ``read_slang``, which rejects
``$onehot0`` in the immediate assertion that the new VC pick added, so the proof never elaborated. Every
step before it passed, among them the top's bench, coverage and mutants (30 of 30, 1 more proved
equivalent, and 19 of 20). Commit ca99fe1 writes that check as ``x & (x - 1) == 0``. Synthesis gives the
same tile netlist as this run, so the layouts stand, and ``.ci/run`` on a clean clone of ca99fe1 passed in
720 s.

Not checked
-----------

Fault coverage in scan capture is not measured for this release. The ECO flow was not run, since ``eco/``
holds no patch. The pipeline model checks the VC pick with two tiles of three VCs, and its packet bound
with one-flit packets from every tile on two output VCs did not finish within five minutes. The bench
judges the first-request bound by the count from a head's arrival, in the one phase where the two agree,
because the crossbar requests lie inside the design. The random-stimulus run of the arbiter alone is
not part of the repository.

