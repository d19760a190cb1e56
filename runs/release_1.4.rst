Release run of release 1.4
==========================

The release run started at 21:25 from a clean clone of commit 554ae43 on an empty build folder
(``/var/cache/spp-build-rel17``), as one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``. It built
both levels from the RTL, signed them off and ran the project checks, and ended at 23:04 (1 h 39 min) with
make's exit status 2, because the spine check fails, as the pending list says. Its tile and top DEF files
equal those of the development build of the same commit byte for byte.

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
    flat: ss: skew 88.4 ps against 100 ps, pass
    flat: ff: skew 80.8 ps against 100 ps, pass
    flat phases: PASS, see build/checks/scan_phases.txt
    spp_tile: 891 hold buffers, 78.1 um2, 1.36% of cell area against under 8%, pass
    spp_top: 466 hold buffers, 32.9 um2, 0.53% of cell area against under 8%, pass
    tile: utilization 51.4% against 52 +/- 1%, pass
    congestion: FAIL, gcell edges over capacity in the top 4, total overflow 4 in the log
    power: peak VDD drop of spp_tile + spp_top 2.242%, limit 3%: PASS
    power: peak VSS drop of spp_tile + spp_top 2.320%, limit 3%: PASS

The reset state check and the scan shift of the tile's 8 chains and the group's 68 chains pass. The
sign-off lines are in ``spp_tile_signoff_1.4.txt`` and ``spp_top_signoff_1.4.txt``, and the figures in
``signoff.csv`` at commit e652ea2.

Before and after
----------------

Release 1.3's figures come from its own release run (commit aeeba8a), those of release 1.4 from this one.
Times are in ps, areas in um².

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - tile hold buffers, share of cell area
     - 5,764, 7.03%
     - 891, 1.36%
   * - tile scan hops between two clock gates
     - 8,722 of 10,371
     - 52 of 10,371
   * - tile outline, die area
     - 114.156 × 107.19, 12,236
     - 114.156 × 102.87, 11,743
   * - tile cell area, routed utilization
     - 6,053.7, 51.9%
     - 5,743.8, 51.4%
   * - group outline
     - 500.148 × 315.63, 157,862
     - unchanged
   * - spine height on the rows
     - 93.69 um
     - 102.33 um
   * - spine: usable tracks at the centre, nets across it
     - 3,684, 3,331
     - 4,023, 3,481
   * - spine: gcell edges over capacity at the final global route
     - 2 H
     - 4 H (3 on M4, 1 on M6), one track each
   * - spine: mean guides per gcell edge at x 251.9 um, share at 26 or more (``make top-spine-map``)
     - 23.7, 51%
     - 22.6, 40%
   * - tile setup at SS, hold (sign-off)
     - +40.3, +8.5
     - +37.0, +7.8
   * - top setup at SS, hold (sign-off)
     - +7.2, +7.3
     - +6.8, +11.8
   * - flat setup (func, SS), hold (FF)
     - +10.5, +8.5
     - +16.3, +9.7
   * - request, grant (flat)
     - +10.5, +41.3
     - +17.5, +50.8
   * - flat skew SS, FF
     - 88.2, 59.1
     - 88.4, 80.8
   * - scan phase gaps
     - ≥ 878.2
     - ≥ 909.7
   * - SLVT, tile / top
     - 3.6% / 4.4%
     - 6.1% / 7.0%
   * - hold buffers, top
     - 0.81%
     - 0.53%
   * - idle against full load, tile / top
     - 9.03% / 8.32%
     - 10.05% / 9.16%
   * - drop at 1.25 × peak, tile + top, VDD / VSS
     - 2.159% / 2.089%
     - 2.242% / 2.320%
   * - tile drop at the peak, VDD / VSS (share 0.5%)
     - about 0.378% / 0.391%
     - 0.479% / 0.450%
   * - drop in shift, tile + top
     - 0.571% / 0.555%
     - 0.573% / 0.564%
   * - tile power at the workload (sign-off)
     - 5.285 mW
     - 5.324 mW
   * - head latency, flits per port per cycle
     - 7, 1
     - 7, 1
   * - mutants, tile / top
     - 29/30 18/20, 30/30 19/20
     - 29/30 18/20, 30/30 19/20 (survivors 27, 90, 98; 96)

The tile's drop rose with its density and stays under its share at the peak. Flat skew at FF rose
because the tiles now stand 9.6 to 19.3 ps before the top's mean at FF on the router's extraction,
where the balance is made at SS.

The spine
---------

The taller spine lowered the guides at the centre (``spp_top_spine_use.png``), but the column bands still
gather the crossbar buses into their 30 um, and the four edges over capacity stand in or beside them
(x 186.1, 275.0 and 381.6 um) and at the west end of the spine's top edge beside tile 0 (x 14.5 um,
y 208.9 um, capacity 16). The extra height went mostly to the allocator's parts above and below the bands,
which stay lightly used. The spine row stays in ``signoff/pending``.

Development runs
----------------

The first layouts of the new outline (commit 81db184) met the tile's targets at once: the tile's chains
left 52 shift hops between two clock gates, its hold buffers fell to 891 (1.36% of cell area) and it routed
at 51.4%. The top missed three things:

- The sign-off's exceptions check failed on two ``set_max_delay`` bounds of the idle scan ports at
  ``ring_clk``, which matched no path once no chain began or ended in the ring domain. Commit 6011c5d
  removes them (design review R14-4).
- Flat skew at SS read 101.7 ps. The columns' load gates hang on early leaves of the core tree, and on the
  routed top their registers, and the ungated registers on the same leaves, came out 8 to 30 ps ahead of
  the allocator's, although the placed estimate had every group within 3.5 ps. Balancing the eight load
  gates alone (a trial) lifted the gated registers but left the ungated ones early and pushed two columns
  late, 107.7 ps. The routed repair now delays each leaf of the top's registers that stands more than
  3 ps ahead of the top's mean (57 of 202 leaves), before the tiles are balanced: 88.4 ps at SS and
  80.8 ps at FF.
- With the leaves balanced, sign-off read setup −3.1 ps on the diagonal bus from ``u_tile4/xb_flit[99]`` to
  ``u_col7``, where the router's final report read +8.3 ps. Commit 4914c87 raises the routed repair's setup
  margin from 8 to 14 ps, and sign-off then read +6.8 ps.

Column bands of 38.64 um, which would have given the spine's extra height to the multiplexers and kept the
allocator's room of release 1.3, left 4 gcell edges over capacity at global route and were not taken.

DRC on more draws
-----------------

Each level ran the sign-off's DRC on two more draws of windows, each with its own ``--out``, beside the
release run on the same layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
   * - ``spp_tile``
     - default, seed 2, seed 3
     - 36 of 132 each
     - pass (default in the full run; 869 s and 919 s)
   * - ``spp_top``
     - default, seed 2, seed 3
     - 327 of 1,632 each
     - pass (3,301 s in the full run; 6,929 s and 6,857 s, each on two cores)

Databases
---------

SHA-256 (first 16 characters) of the run's main files, so that a rebuild of commit 554ae43 can be compared:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``spp_tile/orfs/results/asap7/spp_tile/base/6_final.odb``
     - 9b6ca7f8a6918811
   * - ``spp_tile/final/spp_tile.def``, ``spp_tile.v``
     - acb0d5b812367947, 1edc882dbbbf883c
   * - ``spp_top/orfs/results/asap7/spp_top/base/6_final.odb``
     - 009de6a553ddd3f8
   * - ``spp_top/final/spp_top.def``, ``spp_top.v``, ``spp_top.spef``
     - 01b572b88388591e, 62703ca565b0a04b, 421613069ad839bf
   * - ``spp_tile/final/spp_tile.gds``, ``spp_top/final/spp_top.gds``, without dates (``scripts/gds_digest.py``)
     - bf2249c879fdfc8a, 85862bd95f7fd861

Hand-off
--------

After the run, ``runs/signoff.csv`` was copied out and restored in the clone, and ``make handoff`` ran from
the clean tree of 554ae43 in 1 min 52 s. Its manifest names commit 554ae43 with no ``-dirty`` mark and
lists 59 files. ``make pictures`` and ``make top-spine-map`` then drew the committed pictures from the run's
layouts and drop runs.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit 554ae43 with an empty HOME and an empty build folder, in
14 min 45 s. A first attempt on commit a7124d0 was stopped by hand in its bench step and did not count.

Not checked
-----------

Fault coverage in scan capture is not measured for this release. The ECO flow was not run, since ``eco/``
holds no patch.
