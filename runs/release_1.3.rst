Release run of release 1.3
==========================

The release run started at 08:30 from a clean clone of commit 09247b2 on an empty build folder
(``/var/cache/spp-build-rel15``) with an empty HOME, as ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8``. It rebuilt release 1.2, signed off both of its levels and ran its project checks.
The build before it had derived a different patch for ``TIMEOUT_CLOSES`` from the same netlists: the
derivation's choice among literals of equal worth followed the order of Python's sets of names, which
changes from process to process. The run was stopped when it reached the ECO's sign-off, the clone was
brought to commit f4c93c0, which fixes the hash seed and adds ``make signoff-eco``, and ``make signoff-eco
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran in the same clone and build folder from 10:26. Between the two
commits only the ECO's scripts, the patch of the formal check, the pending list and documents changed, so
release 1.2's part of the run stands.

Release 1.2 rebuilt
-------------------

The rebuilt databases of both levels equal release 1.2's, from its own release run
(``/var/cache/spp-build-rel14``, commit 3948dc9), byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16), release 1.2
     - Rebuilt
   * - ``spp_tile/orfs/results/asap7/spp_tile/base/5_route.odb``
     - 1a4222b67128403c
     - 1a4222b67128403c
   * - ``spp_tile/orfs/results/asap7/spp_tile/base/6_final.odb``
     - 26c535a72da2746f
     - 26c535a72da2746f
   * - ``spp_top/orfs/results/asap7/spp_top/base/5_route.odb``
     - bf61c1c2bfd75727
     - bf61c1c2bfd75727
   * - ``spp_top/orfs/results/asap7/spp_top/base/6_final.odb``
     - f1223b0f62f7eb13
     - f1223b0f62f7eb13
   * - ``spp_top/final/spp_top.def``
     - 376eb2f77997266e
     - 376eb2f77997266e

Release 1.2's sign-off in the run::

    SIGNOFF PASS spp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS spp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its project checks passed except the spine check (``spine: FAIL``, 2 gcell edges over capacity), with
the figures of release 1.2: flat setup +10.5 ps, request +10.5 ps, grant +41.3 ps, idle 9.03% and 8.32%,
summed drop 2.159% and 2.089% at 1.25 times peak, 0.571% and 0.555% in shift.

The ECO
-------

``make eco-patch`` found 160 register next states that differ (the five error counters) among 10,731
compared points, and wrote a patch of 58 cells and 5 moved pins::

    derive_patch: patched netlist agrees at all 10731 points on 32768 other patterns
    derive_patch: no clock gate opens where release 1.2 kept it shut
    derive_patch: wrote build/eco/spp_tile/patch.json: 58 cells, 5 pins moved

The patch of the run equals that of the development build (``patch.json`` 781217ccd4a979c1, ECO tile
DEF 7ab1e679dc02f15f in both). The router cleared its two violations of the first pass in the second.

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
