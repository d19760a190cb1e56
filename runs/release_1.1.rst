Release run of release 1.1
==========================

Release 1.1 is commit 71aba56. Its release run started at 12:44 from a clean clone of that commit on
an empty build folder, with an empty HOME, as ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``.
The tile reached its views at 12:46 and the top at 12:56, the tile's sign-off and the top's followed,
and the project's checks ended at 13:50. The layout repeats the test run D6 of Setup of the top on the
request paths into the ready registers: the top's final report gives the same +2.5 ps at SS and
+17.8 ps of hold at FF.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS spp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS spp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack at SS +40.5 ps in the tile and +4.0 ps in the top; hold slack +7.5 ps and +17.3 ps. The
lines of both runs are in spp_tile_signoff_1.1.txt and spp_top_signoff_1.1.txt, and their figures in
signoff_1.1.csv.

DRC on other draws
------------------

The sign-off's drc check runs the deck on a sample of the die's windows (36 of 144 in the tile, 327
of 1,632 in the top). It ran twice more on the release layouts with other draws, each with its own
output folder (``signoff run signoff/LEVEL.toml -D build=build --out build/signoff/LEVEL.drc_seedN
--only drc --seed N``):

.. list-table::
   :header-rows: 1

   * - Level
     - Default draw
     - Seed 2
     - Seed 3
   * - spp_tile
     - pass
     - pass (490 s)
     - pass (501 s)
   * - spp_top
     - pass
     - pass (3,142 s)
     - pass (3,158 s)

Project checks
--------------

``make project-checks``, run by the same target, failed on the spine check alone:

.. code-block:: text

   flat timing: PASS          setup func SS +1.2 ps, hold FF +8.0 ps in every mode; request +7.3 ps, grant +135.9 ps
   flat skew: PASS            93.1 ps at SS, 76.8 ps at FF
   flat phases: PASS          narrowest gap 878.4 ps at SS, 916.4 ps at FF
   cell mix: PASS             SLVT 3.2% (tile), 6.9% (top); hold buffers 6.50% and 3.70% of cell area
   utilization: PASS          tile 51.71%, channels 9.61 to 10.04 um, outline 1.60 to 1
   spine: FAIL                cut 3,142 nets against 3,142 usable tracks (100.0%), pass;
                              3 horizontal and 1 vertical gcell edges over the router's capacity
   xprop, scan shift: PASS    68 chains, longest 1,298, 1,362-bit pattern
   power: PASS                idle 9.85% (tile) and 8.94% (top) of full load
   static drop: PASS          peak at 1.25 times: VDD 2.026%, VSS 2.003%; shift 0.524% and 0.509%

The pictures ``spp_top_routed_1.1.png``, ``spp_tile_routed_1.1.png``, ``spp_top_ir_peak_1.1.png`` and
``spp_tile_ir_peak_1.1.png`` (``make pictures``) are of this run.
