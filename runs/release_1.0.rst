Release run
===========

The release run builds both levels from a clean checkout into an empty build folder with
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, which runs the tile's and the top's flows, the
tile's sign-off, the top's sign-off and the project's checks, and writes the runs' figures to
``runs/signoff.csv``.

First run, commit deb5a74
-------------------------

The run took 42 minutes until it was stopped: the flows of both levels, the tile's sign-off (1,000 s)
and the first part of the top's.

.. code-block:: text

   SIGNOFF PASS spp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=23458 die_area_um2=12242 core_area_um2=11769 cell_area_um2=6063.1 power_mw=5.2935
            setup_slack_ns=0.035271 hold_slack_ns=0.009501

The top's sign-off failed on setup, hold and slew:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 2 pins over; worst rebuffer45713/A 0.3344 ns (at most 0.32)
   FAIL  slack        43 of 48 items passed
           fail setup/func/SS: -0.23429 ns (at least 0), u_tile7/xb_req_valid to u_alloc.g_chan[1].u_arbiter.ready[18]$_SDFF_PP0_/D; 3106 of 11126 endpoints miss
           fail hold/func/FF: -0.12595 ns (at least 0), lnk7_valid to u_tile7/lnk_valid; 2239 of 10957 endpoints miss

The cause was in the top's makefile, which chose between the routed tile's views and views written from
the placed tile when make read it. From a clean checkout ``make signoff`` reads it before the tile is
routed, so the top's flow took the placed tile's views (``layout: tile views from
build/spp_tile/orfs/results/asap7/spp_tile/base/3_5_place_dp.odb``), which carry no clock tree inside
the tile. The top's tree then balanced the tile pins with the top's own registers (latency 388 to 402 ps,
against 230 to 485 ps with the routed tile's views), and sign-off, which reads the routed tile's views,
found each tile's registers about 150 ps late. Every earlier build had found the tile's views already
written. The run was stopped during the top's sign-off.

Commit eab0d8d makes the choice when the step runs. The top was then built again in the same build
folder from its tile views on, and signed off; the tile's flow, views and sign-off were not redone,
because none of their inputs changed between the two commits.

Second run, commit eab0d8d
--------------------------

``make top-gds top-views`` rebuilt the top from its tile views on (11 minutes), then the top's sign-off
ran with ``--record`` and ``-j 10`` (1,940 s), and then ``make -k project-checks``. The top's flow
reported setup −4.5 ps at SS on 7 endpoints and hold +8.4 ps at FF.

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 385 s
           fail setup/func/SS: -0.002956 ns (at least 0), u_tile3/xb_req_valid to u_alloc.g_chan[1].u_arbiter.ready[24]$_SDFF_PP0_/D; 1 of 11126 endpoints miss, by 0.002956 ns in all
   PASS  drc          3 of 3 items passed, 1940 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL spp_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=25235 die_area_um2=1.5641e+05 core_area_um2=1.5466e+05 cell_area_um2=6864.7
            power_mw=64.731 setup_slack_ns=-0.002956 hold_slack_ns=0.003957 group_raw_tbps=2.1718

The full lines of both levels are in spp_tile_signoff.txt and spp_top_signoff.txt, and the figures in
signoff.csv. The slack miss and its cause stand in the record Supply grid, tile outline and spine.

The project's checks stopped after their first group, because three of its checks failed and the
target ran its groups one after another. The remaining groups were run by hand with the same targets on
the same build folder, and the target now runs every group and fails at the end.

.. list-table:: Project checks on the release layout
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - flat timing, every mode, SS and FF
     - FAIL
     - setup −4.4 ps in func at SS on the request path, request −4.4 ps, grant +132.5 ps, hold +10.3 ps at FF
   * - core skew
     - pass
     - 92.3 ps SS, 64.0 ps FF
   * - scan phase gaps
     - pass
     - 0.887 ns or more
   * - cell mix
     - FAIL
     - SLVT tile 5.1%, top 42.6%; hold buffers tile 6.67%, top 8.58%
   * - utilization and outline
     - pass
     - tile 52.0%, channels 9.6 to 10.0 um, outline 1.60 to 1
   * - spine
     - FAIL
     - cut 3,120 nets against 3,142 usable tracks; 11 gcell edges over capacity
   * - reset state (four-state)
     - pass
     - both levels
   * - scan shift, from the chain definition files
     - pass
     - tile 8 chains, group 68 chains (1,363-bit pattern), no bit wrong
   * - idle against full-load power
     - pass
     - tile 9.13%, group 8.39%
   * - static drop, 1.25 x peak, tile + top
     - pass
     - VDD 2.149%, VSS 2.120% (tile 0.534% / 0.549%, top 1.614% / 1.571%)
   * - static drop, shift, tile + top
     - pass
     - VDD 0.512%, VSS 0.523%

Further draws of DRC, hand-off and CI
-------------------------------------

The DRC check samples the die's windows, so it was run twice more on the release layouts with other
draws (``signoff run ... --only drc --seed N``, each with its own ``--out``).

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
   * - spp_tile
     - default, 2, 3
     - 36 of 144 each
     - pass, pass, pass
   * - spp_top
     - default, 2, 3
     - 327 of 1,632 each
     - pass, pass, not finished when this record was written (about 220 of 327 windows done)

``make handoff`` on the release build listed 59 files in ``build/handoff/MANIFEST.txt``. Continuous
integration (``.ci/run``) on a clean clone with an empty HOME passed in 10 min 58 s at commit 721f4c8,
and in 11 min 7 s at commit d856a4e.
