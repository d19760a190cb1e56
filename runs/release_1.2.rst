Release run of release 1.2
==========================

Release 1.2 is commit 3948dc9. Its release run started at 04:05 from a clean clone of that commit on an
empty build folder, with an empty HOME, as ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, and
ended at 05:18 (71 min 38 s). Its layout is the release candidate of Clock and supply of release 1.2 (trial C5 built
again): the final databases of both levels are bit-identical to those of a run of commit 6945fb3 from
a clean clone, and the GDS files differ only in their time stamps.

A first release run of commit 6945fb3 gave SIGNOFF PASS for the tile and failed the top's crossings
check alone before it was stopped:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 117 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_reset.rst[7] (ring_clk) to scan_out[67] (core_clk)

The top's own chains are stitched by place, and on this placement chain 67 ends on a copy of the ring
domain's reset register. ``scan_out`` is read only while shifting, when every register runs on its scan
phase, so commit 3948dc9 lists the chain end with that reason, as the tiles' chain ends are listed.
Every other check of that run that had ended passed, the top's slack, clocks and drop among them.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS spp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS spp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack at SS is +40.5 ps in the tile and +7.2 ps in the top, and hold slack +8.5 ps and
+7.3 ps. The lines of both runs are in spp_tile_signoff_1.2.txt and spp_top_signoff_1.2.txt, and their
figures in signoff.csv.

DRC on other draws
------------------

The sign-off's drc check samples the die's windows (36 of 144 in the tile, 327 of 1,632 in the top).
It ran twice more with other draws, each with its own output folder (``signoff run
signoff/LEVEL.toml -D build=build --out build/signoff/LEVEL.drc_seedN --only drc --seed N``), on the
build of commit 6945fb3, whose layout is the release's:

.. list-table::
   :header-rows: 1

   * - Level
     - Default draw
     - Seed 2
     - Seed 3
   * - spp_tile
     - pass
     - pass (707 s)
     - pass (630 s)
   * - spp_top
     - pass
     - pass (2,812 s)
     - pass (2,602 s)

Project checks
--------------

``make project-checks``, run by the same target, failed on the spine check alone:

.. code-block:: text

   flat timing: PASS          setup func SS +10.5 ps, hold FF +8.5 ps in every mode; request +10.5 ps, grant +41.3 ps
   flat skew: PASS            87.9 ps at SS, 59.0 ps at FF
   flat phases: PASS          narrowest gap 878.5 ps at SS, 910.9 ps at FF
   cell mix: PASS             SLVT 3.6% (tile), 4.4% (top); hold buffers 7.03% and 0.81% of cell area
   utilization: PASS          tile 51.85%, channels 4.21 to 4.75 um, outline 1.58 to 1
   spine: FAIL                cut 3,331 nets against 3,684 usable tracks (90.4%), pass;
                              2 horizontal gcell edges over the router's capacity in the spine, none outside
   xprop, scan shift: PASS    68 chains, longest 1,298, 1,362-bit pattern
   power: PASS                idle 9.03% (tile) and 8.32% (top) of full load
   static drop: PASS          peak at 1.25 times: VDD 2.159%, VSS 2.089%; shift 0.571% and 0.555%

The spine's two edges stand at x 144.5 um, y 158.2 um (capacity 20, usage 21) and x 258.5 um, y
169.6 um (capacity 28, usage 29), one track each. The sign-off's own drop is 0.13% in the tile and
0.63% in the top, and the group draws 62.4 mW at the workload.

The pictures ``spp_top_routed.png``, ``spp_tile_routed.png``, ``spp_top_ir_peak.png``,
``spp_tile_ir_peak.png`` (``make pictures``) and ``spp_top_spine_use.png`` (``make top-spine-map``)
are of this layout, drawn from a build of the same flow whose final databases are bit-identical.

Hand-off
--------

``make handoff`` ran in the release clone after its ``runs/signoff.csv``, which ``--record`` had
written, was restored from the commit, so the tree was clean. It took 1 min 34 s and listed 59 files,
and its manifest names commit 3948dc9:

.. code-block:: text

   handoff: 59 files listed in build/handoff/MANIFEST.txt at commit 3948dc9

The figures file of the run is committed as ``signoff.csv``, and that of release 1.1 as
``signoff_1.1.csv``.
