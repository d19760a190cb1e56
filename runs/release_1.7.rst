Release run of release 1.7
==========================

Release 1.7 gives a contended output VC back the rate that the ordered waiting sets of release 1.6 had
halved for short packets, and lays the group out again with the same flow, outline, tile size and limits.
The release run started at 19:58 from a clean clone of commit c59a9fb on an empty build folder
(``/var/cache/spp-build-rel20``), as one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``. It built
both levels from the RTL, signed them off and ran the project checks, and ended at 21:25 (1 h 27 min) with
make's exit status 2, because the spine check fails, as the pending list says. Its tile and top DEF files
and netlists equal those of the development build of the same RTL byte for byte.

Fault and repair
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault of release 1.6
     - Cause and repair
     - Bench case and its failure on release 1.6
   * - Tiles that stream one-flit packets to one output VC are granted in alternate cycles, 0.5 flits a
       cycle
     - Only the oldest waiting tile could take the free output VC, and ``xb_ready`` showed it to the next
       oldest only from the register loaded after the grant ahead of it, so that tile asked two cycles
       after that grant, and the cycle between carried the granted tile's refused speculative head. Each
       output VC now registers a turn: ``xb_ready`` shows the free output VC to one waiting tile, which
       alone can take it in the next cycle, and in the cycle in which it asks the turn moves to the oldest
       other waiting tile. The flit after a head of a longer packet follows it without ``xb_ready``, and
       a head winner that the channel refuses keeps the turn.
     - ``allocation``: one-flit pair 750 to 750 packets in 3,000 cycles, 0.500 flits a cycle, against a
       floor of 0.75; one-flit trio 500, 500 and 500, 0.500, against 0.7 (Verilator, release 1.6's RTL
       with this release's bench before its last rate phases)

The repaired rules were model-checked before the RTL changed (Protocol models, commit 4aae7b7): two
streaming tiles are granted in 4 of every 5 cycles and three in 3 of 4, release 1.6's rules fail that
check, and every packet, repeat, own-VC, alternation and stall bound holds as before. The wait bound of
the model is now 3, because a tile whose turn comes while the packet ahead is asked for is refused once
when that packet is longer than one flit. The plan review (design review rows R17-1 to R17-6) found that
the turn alone would leave a longer packet's second flit a cycle behind (R17-2, hence the flit that
follows its head), and that the turn must stay with a refused head winner (R17-4, which the model's
``pipeline_turn_without_hold`` confirms). Row R16-2 is fixed, and R16-1 and R16-3 are replaced.

The bench measures every stream rate of Interface, Fairness in the sign-off's bench check of this run:

.. list-table::
   :header-rows: 1

   * - Streams to one output VC
     - Release 1.6 (Interface of release 1.6)
     - Release 1.7 (this run's bench)
   * - 2 tiles, one-flit packets
     - 0.50, equal
     - 0.800 (1,200 and 1,200 packets in 3,000 cycles)
   * - 3 tiles, one-flit packets
     - 0.50, equal
     - 0.750 (750 each)
   * - 8 tiles, one-flit packets
     - 0.50, equal
     - 1.000 (125 each in 1,000 cycles)
   * - 2 tiles, two-flit packets, four VCs each
     - 0.67
     - 0.667 (167 and 166)
   * - 2 tiles, four-flit packets, four VCs each
     - 0.80
     - 0.800 (100 each)
   * - 8 tiles, four-flit packets, four VCs each
     - 0.80
     - 0.800 (25 each)

In this release's bench every stream also holds each waiting head to one packet of every other tile from
the head's arrival, and short packets stream to each of the 32 output VCs in turn, from three tiles
(0.705 to 0.740 flits a cycle over 150 cycles in the development runs) and from all eight. A last phase
sends short packets from all eight tiles with links stalled between packets and checks that no head is
granted while a head that could be requested four or more cycles earlier waits. These phases were written
for three mutants of the new logic that the first mutant checks left (Verification plan, Mutants of the
turns), and all three are caught now.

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

    flat timing: func ss setup WNS 10.9 ps, ff hold WNS 12.6 ps, pass
    flat: ss: skew 90.9 ps against 100 ps, pass
    flat: ff: skew 75.1 ps against 100 ps, pass
    ss: gap from phase 2 to phase 3 898.7 ps against 800 ps, pass
    spp_tile: 1118 hold buffers, 95.9 um2, 1.67% of cell area against under 8%, pass
    spp_top: 2592 hold buffers, 158.0 um2, 2.05% of cell area against under 8%, pass
    tile: utilization 51.4% against 52 +/- 1%, pass
    congestion: FAIL, gcell edges over capacity in the top 2, total overflow 2 in the log
    power: peak VDD drop of spp_tile + spp_top 2.128%, limit 3%: PASS
    power: peak VSS drop of spp_tile + spp_top 2.207%, limit 3%: PASS

The reset state check and the scan shift of the tile's 8 chains and the group's 68 chains pass. The
sign-off lines are in ``spp_tile_signoff.txt`` and ``spp_top_signoff.txt``, and the figures in
``signoff.csv``. The flat timing line is condensed from ``build/checks/flat_timing.txt``.

Before and after
----------------

Release 1.6's figures come from its own release run (commit cb3ebf2), those of release 1.7 from this one.
Times are in ps, areas in um².

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - tile outline, die area
     - 114.156 × 102.87, 11,743
     - unchanged (373 rows kept)
   * - tile cell area, routed utilization
     - 5,766.4, 51.6%
     - 5,747.3, 51.4%
   * - top cell area
     - 7,252.6
     - 7,709.0
   * - tile setup at SS, hold (sign-off)
     - +35.2, +10.9
     - +21.3, +7.4
   * - top setup at SS, hold (sign-off)
     - +23.1, +13.3
     - +15.1, +16.7
   * - flat setup (func, SS), hold (FF)
     - +17.7, +12.0
     - +10.9, +12.6
   * - request, grant (flat, func, SS)
     - +17.7, +52.4
     - +17.6, +40.6
   * - flat skew SS, FF
     - 89.8, 62.7
     - 90.9, 75.1
   * - scan phase gaps
     - ≥ 894.2
     - ≥ 898.7
   * - SLVT, tile / top
     - 5.7% / 5.6%
     - 3.3% / 5.5%
   * - hold buffers, tile / top
     - 1.50% / 0.55%
     - 1.67% / 2.05%
   * - idle against full load, tile / top
     - 10.00% / 10.12%
     - 9.48% / 9.92%
   * - drop at 1.25 × peak, tile + top, VDD / VSS
     - 2.149% / 2.164%
     - 2.128% / 2.207%
   * - tile drop at the peak, VDD / VSS (share 0.5%)
     - 0.439% / 0.429%
     - 0.457% / 0.451%
   * - drop in shift, tile + top
     - 0.560% / 0.542%
     - 0.573% / 0.572%
   * - tile power at the workload (sign-off)
     - 5.358 mW
     - 5.239 mW
   * - spine: gcell edges over capacity at the final global route
     - 2 H (both on M4), one track each
     - 2 H (both on M4), one track each
   * - spine: nets across the centre, usable tracks
     - 3,442, 4,023
     - 3,212, 4,023
   * - spine: mean guides per gcell edge at x 251.9 um, share at 26 or more
     - 20.8, 39.7%
     - 22.0, 38.2%
   * - head latency, flits per port per cycle
     - 7, 1
     - 7, 1
   * - bench runs in the sign-off (top)
     - 44 s
     - 55 s
   * - mutants, tile / top
     - 29/30 19/20 (survivors 29; 90), 30/30 19/20 (survivor 96)
     - 29/30 19/20 (survivors 29; 90), 30/30 19/20 (survivor 96)

The tile holds 10,395 registers and 23,579 cells after the sign-off's synthesis, the top 5,407 and 36,280
(release 1.6: 10,395 and 23,537; 5,151 and 33,862). The top's turns and open bits add 512 registers and
the registered oldest tiles that they replace take 256 away (Plan, Allocator). Tile setup fell by 13.9 ps
and flat setup by 6.8 ps with the clock scripts unchanged; both pass. The top's hold buffers rose from 0.55%
to 2.05% of its cell area, inside the specification's 8%.

In the tile's mutant check the sign-off set aside two control mutants by its rule, without proof, and drew
others in their place: 96 (``flit_in_t3`` stuck at 1, which release 1.6's run proved equivalent) and 101
(``lnk_valid`` stuck at 1 as the condition in ``spp_tile_front.sv`` line 93). The top's check proved
mutant 6 equivalent and drew another. The bench took 55 s of runs against the sign-off's note of 40 s, and
the whole run took one minute more than release 1.6's.

The spine
---------

The two gcell edges over capacity stand at the spine's centre beside the allocator (x 241.4 um, y 159.3 um,
capacity 27, and x 241.4 um, y 169.0 um, capacity 21), one track each on M4. Release 1.6 left two as
well. Fewer nets cross the centre (3,212 against 3,442), and the mean use at x 251.9 um rose to 22.0 guides
per gcell edge with 38.2% of edges at 26 or more (``spp_top_spine_use.png``). The spine row stays in
``signoff/pending``.

Development run
---------------

The development build of commit 1ba72d9 (the RTL of c59a9fb) was laid out from the tile's synthesis on,
passed ``--only slack,electrical`` at both levels (tile setup +21.3, hold +7.4; top setup +15.1, hold
+16.7), and became the release run's layout without change. Its bench, coverage and mutant checks of the
working tree found the three mutants of Mutants of the turns.

DRC on more draws
-----------------

Each level ran the sign-off's DRC on two more draws of windows, each with its own ``--out``, on the
development build, whose layouts equal the release run's:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
   * - ``spp_tile``
     - default, seed 2, seed 3
     - 36 of 132 each
     - pass (default in the full run; seeds 2 and 3 in 600 s each on two cores)
   * - ``spp_top``
     - default, seed 2, seed 3
     - 327 of 1,632 each
     - pass (default in the full run; seeds 2 and 3 in 3,347 s and 3,408 s on three cores each)

Databases
---------

SHA-256 (first 16 characters) of the run's main files, so that a rebuild of commit c59a9fb can be compared:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``spp_tile/orfs/results/asap7/spp_tile/base/6_final.odb``
     - bb5c01c563aa7263
   * - ``spp_tile/final/spp_tile.def``, ``spp_tile.v``
     - eed1d0b4b38ac387, 2e551732308a405a
   * - ``spp_top/orfs/results/asap7/spp_top/base/6_final.odb``
     - 64c5e6f6d35db764
   * - ``spp_top/final/spp_top.def``, ``spp_top.v``, ``spp_top.spef``
     - 3ee671f8eb7a1bd8, 4c26cfccac4f7d52, 5dcf6378b31b92d5
   * - ``spp_tile/final/spp_tile.gds``, ``spp_top/final/spp_top.gds``, without dates (``scripts/gds_digest.py``)
     - 9917c98f196291ec, 47f376f9be5e0a43

Hand-off
--------

After the run, ``runs/signoff.csv`` was copied out and restored in the clone, and ``make handoff`` ran from
the clean tree of c59a9fb in 1 min 28 s. Its manifest names commit c59a9fb and lists 59 files. ``make
pictures`` and ``make top-spine-map`` then drew the committed pictures from the release run's layouts and
drop runs.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 1a583bd (the sources of c59a9fb, with later documents) with an
empty HOME and an empty build folder passed in about 834 s. The commits after it change only documents
and run records.
