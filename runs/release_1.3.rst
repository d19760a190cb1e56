Release run of release 1.3
==========================

The release run started at 14:42 from a clean clone of commit aeeba8a on an empty build folder
(``/var/cache/spp-build-rel16``), as one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``. It rebuilt
release 1.2, signed off both of its levels, ran its project checks, applied the ECO, signed off both ECO
levels and ran the project checks on the ECO group. It ended at 17:08 (2 h 25 min) with make's exit
status 2, because the spine check fails on both groups, as the pending list says. The flow's thread counts
are fixed in the Makefile, so the run repeats exactly.

An earlier release run, from commit 09247b2, stopped at the ECO's sign-off: the patch that it derived for
``TIMEOUT_CLOSES`` differed from the development build's, because the derivation's choice among literals
of equal worth followed the order of Python's sets of names. Commit f4c93c0 fixes the hash seed. The patch
of this run (``patch.json``, SHA-256 781217ccd4a979c1) and the ECO tile's DEF (7ab1e679dc02f15f) equal
those of the development build.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
   * - ``spp_tile``
     - SIGNOFF PASS
     - 26 passed
   * - ``spp_top``
     - SIGNOFF PASS
     - 29 passed
   * - ``spp_tile_eco``
     - SIGNOFF PASS
     - 28 passed, frozen and goals among them
   * - ``spp_top_eco``
     - SIGNOFF OPEN
     - 28 passed; frozen and goals open on their ``tool:`` rows

The ECO top's frozen check stops with "frozen.start is the final layout itself", since the top's DEF is
release 1.2's byte for byte, and so it measures none of the three figures that the top's goals bound. The
check was tried again with sign-off 1.6d and stopped the same way. Release 1.2's routed database can't be
its start either: the sign-off's OpenROAD refuses it ("incompatible database schema revision 0.139 >
0.129"). ``make check-eco-top-unchanged`` stands in, and found the top's DEF, netlist and SPEF equal to
release 1.2's::

    unchanged: spp_top.def equals release 1.2's (376eb2f77997266e against 376eb2f77997266e)
    unchanged: spp_top.v equals release 1.2's (8c41091550cb69a3 against 8c41091550cb69a3)
    unchanged: spp_top.spef equals release 1.2's (0fe656be5a0f214c against 0fe656be5a0f214c)
    unchanged: PASS, the top's netlist, placement and wires are release 1.2's

The sign-off lines of both ECO levels are in ``spp_tile_eco_signoff.txt`` and ``spp_top_eco_signoff.txt``,
and the figures of all four runs in ``signoff.csv``. Release 1.2's lines from this run equal those of its
own release run (``spp_tile_signoff_1.2.txt``, ``spp_top_signoff_1.2.txt``) in every verdict and figure.

Release 1.2 rebuilt
-------------------

The rebuilt databases of both levels equal those of release 1.2's own release run (commit 3948dc9). The
GDS files differ only in the dates that their headers carry: ``scripts/gds_digest.py`` zeroes those and
gives equal digests.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16), release 1.2
     - This run
   * - ``spp_tile/orfs/results/asap7/spp_tile/base/5_route.odb``
     - 1a4222b67128403c
     - 1a4222b67128403c
   * - ``spp_tile/orfs/results/asap7/spp_tile/base/6_final.odb``
     - 26c535a72da2746f
     - 26c535a72da2746f
   * - ``spp_tile/final/spp_tile.def``
     - 70b9d36a9fefa251
     - 70b9d36a9fefa251
   * - ``spp_tile/final/spp_tile.v``
     - 988999482616567a
     - 988999482616567a
   * - ``spp_top/orfs/results/asap7/spp_top/base/5_route.odb``
     - bf61c1c2bfd75727
     - bf61c1c2bfd75727
   * - ``spp_top/orfs/results/asap7/spp_top/base/6_final.odb``
     - f1223b0f62f7eb13
     - f1223b0f62f7eb13
   * - ``spp_top/final/spp_top.def``
     - 376eb2f77997266e
     - 376eb2f77997266e
   * - ``spp_top/final/spp_top.v``, ``spp_top.spef``
     - 8c41091550cb69a3, 0fe656be5a0f214c
     - 8c41091550cb69a3, 0fe656be5a0f214c
   * - ``spp_tile/final/spp_tile.gds``, without dates
     - c903ef315ee03f51
     - c903ef315ee03f51
   * - ``spp_top/final/spp_top.gds``, without dates
     - ab43058453c47be6
     - ab43058453c47be6

The ECO
-------

``make eco-patch`` found 160 register next states that differ (the five error counters) among 10,731
compared points, and wrote a patch of 58 cells::

    derive_patch: patched netlist agrees at all 10731 points on 32768 other patterns
    derive_patch: no clock gate opens where release 1.2 kept it shut
    derive_patch: wrote build/eco/spp_tile/patch.json: 58 cells, 5 pins moved (173 s)

The ECO stage took the fill cells out, placed the 58 cells with every other cell locked, routed 198 nets
globally again and the touched nets in detail, filled, and wrote the views. The picture
``spp_tile_eco_cells.png`` (``make pictures-eco``) shows the new cells beside the five clock gates that
they drive, in the tile's lower left corner.

Before and after
----------------

Release 1.2's figures come from its sign-off and project checks in this run, the ECO's from the ECO
configurations and ``make eco-project-checks`` in the same run. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.2
     - Release 1.3
   * - tile setup at SS, func / shift and capture
     - ≥ 0
     - +40.5 / +261.9
     - +40.3 / +262.5
   * - tile hold at FF, every mode
     - ≥ 0
     - +8.5
     - +8.5
   * - top setup at SS, func / shift and capture
     - ≥ 0
     - +7.2 / +366.7
     - +7.2 / +366.7
   * - top hold at FF, func / shift and capture
     - ≥ 0
     - +11.4 / +7.3
     - +11.4 / +7.3
   * - flat setup at SS, func / shift / capture
     - ≥ 0
     - +10.5 / +251.2 / +377.3
     - +10.5 / +196.8 / +377.3
   * - flat hold, SS / FF, every mode
     - ≥ 0
     - +28.8 / +8.5
     - +29.1 / +8.5
   * - core skew across the group, SS / FF
     - ≤ 100
     - 87.9 / 59.0
     - 88.2 / 59.1
   * - smallest scan phase gap, SS / FF
     - ≥ 800
     - 878.5 / 910.9
     - 878.2 / 910.9
   * - tile cells, placed (synthesized)
     -
     - 32,339 (23,374)
     - 32,397 (23,504)
   * - tile cell area, um²
     -
     - 6,048.4
     - 6,053.7
   * - tile utilization, routed
     - 52% ± 1
     - 51.9%
     - 51.9%
   * - SLVT share, tile / top
     - ≤ 35%
     - 3.6% / 4.4%
     - 3.6% / 4.4%
   * - hold buffer area, tile / top
     - < 8%
     - 7.03% / 0.81%
     - 7.03% / 0.81%
   * - tile power at the workload, mW
     -
     - 5.285
     - 5.285
   * - idle against full load, tile / group
     - ≤ 15%
     - 9.03% / 8.32%
     - 9.03% / 8.32%
   * - summed drop at 1.25 times peak, VDD / VSS
     - ≤ 3%
     - 2.159% / 2.089%
     - 2.159% / 2.089%
   * - summed drop in shift, VDD / VSS
     - ≤ 3%
     - 0.571% / 0.555%
     - 0.571% / 0.555%
   * - tile wire length, um
     -
     - 221,564
     - 222,240
   * - tile mutants, all / control
     - 85% / 70%
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - top mutants, all / control
     - 85% / 70%
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - tile ECO: cells added, removed, moved, resized
     - ≤ 60, 0, 0, 0
     -
     - 58, 0, 0, 0
   * - tile ECO: nets routed again
     - ≤ 250
     -
     - 206
   * - top ECO: cells added or moved, nets routed again
     - 0
     -
     - no figure (tool row); DEF equal to release 1.2's
   * - spine: gcell edges over capacity
     - 0
     - 2
     - 2 (release 1.2's top)

The flat shift setup moved from +251.2 to +196.8 ps. In both groups the worst shift path runs from the
top's core reset register (``u_core_reset.rst[1]``) into a counter's gate enable in tile 1. The ECO's
enable logic joins the reset in its last cell, and the path to ``g_counter[1]``'s gate (``PACKET_CRC_ERRORS``)
goes from +297.7 to +196.8 ps. The scan clock's period leaves it far from its limit.

Project checks on the ECO group
-------------------------------

``make eco-project-checks`` ran every project check on release 1.2's top with the ECO tile. All passed but
the spine check:

- flat timing in func, shift and capture at SS and FF, request +10.5 ps and grant +41.3 ps;
- skew 88.2 ps at SS and 59.1 ps at FF;
- scan phase gaps of 878.2 ps or more;
- cell mix, utilization (51.9%), channels (4.21 to 4.75 um) and the outline (1.585 to 1);
- the four-state reset check of both levels on the patched RTL (``XPROP PASS``);
- scan shift through the tile's 8 chains and the group's 68 chains of the ECO netlists, 0 of 1,362 bits
  wrong on each;
- idle power (9.03% and 8.32%) and static drop at 1.25 times peak and in shift (above);
- ``spine: FAIL``, 2 horizontal gcell edges over capacity, as on release 1.2.

Fault coverage
--------------

``make eco-faults``, run on this build after the release run (55 s), found 496 of the 500 stuck-at faults
on the new cells detected in one capture cycle (99.20%, and 191 of 195 after collapsing). The four others
hold release 1.2's enable term of a counter's gate open, which only opens the gate in cycles where the
registers reload their own values.

DRC on more draws
-----------------

Each ECO level ran the sign-off's DRC on two more draws of windows, each with its own ``--out``, beside the
release run on the same layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
   * - ``spp_tile_eco``
     - default, seed 2, seed 3
     - 36 of 132 each
     - pass (1,320 s in the full run; 428 s and 423 s)
   * - ``spp_top_eco``
     - default, seed 2, seed 3
     - 327 of 1,632 each
     - pass (1,954 s in the full run; 2,415 s and 2,411 s)

Hand-off
--------

After the run, ``runs/signoff.csv`` was restored in the clone, and ``make handoff-eco`` and ``make
handoff`` ran from the clean tree of aeeba8a in 93 s and 102 s. Both manifests name commit aeeba8a with no
``-dirty`` mark. Release 1.3's hand-off (``build/eco/handoff/``) has 59 files, of which 39 differ from
release 1.2's: the tile's GDS, DEF, netlists, SPEF and timing views, the group's GDS and timing views, and
the drop results. The tile's LEF and chain definition, the constraints, and the group's LEF, DEF, netlists,
SPEF and chain definition are the same files.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit 32437c7, which holds this record, with an empty HOME and
an empty build folder, in 19 min 27 s. It ran the ECO's model tests, the bench of both ECO configurations
(lock, design and bench) and the formal proof on the patched copy, besides release 1.2's checks.

Checks that stopped a build
---------------------------

Each of these stopped an ECO build on the way to this run, and the derivation's own checks were seen to
fail once:

- The first derived patch opened the gates of ``FRAMING_ERRORS`` and ``ROUTE_DROPS`` in every idle cycle.
  With the bound switched off in a copy of the script, the check stops:
  ``derive_patch: the patch opens 2 clock gates where release 1.2 kept them shut, such as
  ['u_regs.g_counter[2].u_gate.u_icg', 'u_regs.g_counter[3].u_gate.u_icg']``.
- A patch that reused the incrementer's carry chain missed setup at SS by 184.7 ps at the packet CRC
  counter's gate enable, and one whose last cell was an AOI21x1 by 27.3 ps, both in the flow's report.
- A patch that took the ``core_rst`` port's own net failed the tile's sign-off:
  ``fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst``.
- ``make check-eco-top-unchanged`` failed on a copy of the top's DEF with one filler moved:
  ``unchanged: FAIL, the top's netlist, placement or wires changed``.
- Release 1.2's formal check of the packet CRC counter's gate fails on the patched RTL
  (``Assert failed in spp_tile: spp_tile_regs_formal.sv:57``), and its patched copy passes.

Not checked or open
-------------------

- The spine check fails on the top, which release 1.3 keeps from release 1.2 (``signoff/pending``).
- The ECO top's frozen table and goals have no figure from the sign-off (two ``tool:`` rows).
- The tile's mutants 27, 90 and 98 and the top's control mutant 96 survive, as in release 1.2.
- No ATPG patterns exist, and fault coverage was measured only for the 58 new cells.
