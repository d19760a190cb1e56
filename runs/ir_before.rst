Static drop of the routed group at peak
=======================================

These maps show the static drop of the routed tile and group at 1.25 times the workload's peak, as it
stood before the supply straps over the tiles were changed. The voltages come from the layouts of commit
8fffd47 and the power and drop checks of commit 7d3d1ff (``make check-ir``), which wrote one table of
instance voltages per level, mode and rail. ``make ir-maps`` drew the maps from those tables. Each
coloured bin is 1 um square and shows the worst instance in it. Fill, decap and tap cells are drawn but
left out of the lists of worst instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - 1.25 x peak
     - Shift
     - Worst instance at peak
     - Position (um)
   * - tile
     - VDD
     - 1.26% (8.83 mV)
     - 0.31%
     - ``_35801_`` (FAx1)
     - 64.530, 95.850
   * - tile
     - VSS
     - 1.16% (8.12 mV)
     - 0.32%
     - ``_35776_`` (FAx1)
     - 63.990, 95.580
   * - top
     - VDD
     - 2.03% (14.19 mV)
     - 0.46%
     - ``clkbuf_leaf_10__04563_`` (BUFx12f)
     - 262.008, 150.390
   * - top
     - VSS
     - 2.09% (14.64 mV)
     - 0.47%
     - ``clkbuf_leaf_8__04564_`` (BUFx8)
     - 263.034, 156.060

Added, the two levels give 3.29% (VDD) and 3.25% (VSS) at peak against the specification's 3% per rail,
and 0.77% and 0.79% in shift.

.. image:: spp_tile_ir_peak.png

In the tile the drop gathers in three spots. Two lie at the north edge, around (36, 92) and (64, 96) um,
over the link check's XOR and full-adder trees (``u_front.u_link_check``), and they hold the ten worst
instances of both rails. The third lies in the middle, around (55, 64) um, among the registers of the
skid buffers and the end-to-end CRC, and it leads in shift. The tile is fed only at its feed points,
where the top's M7 straps cross its M6 pins every 10.8 um in x and 5.4 um in y for each rail, so each
spot is a dense cluster between feed points rather than a long run of grid.

.. code-block:: text

   VDD, report 1.2614%
   rank  instance  master                        x um      y um      mV       %
      1  _35801_   FAx1_ASAP7_75t_R            64.530    95.850   8.831   1.262
      2  _35778_   XOR2x1_ASAP7_75t_R          64.692    95.850   8.807   1.258
      3  _35776_   FAx1_ASAP7_75t_R            63.990    95.850   8.662   1.237
      8  _35460_   XOR2x2_ASAP7_75t_R          36.531    91.530   8.180   1.169

.. image:: spp_top_ir_peak.png

In the top the drop forms a broad dome over the centre of the spine, from about x = 200 um to 330 um. The
worst instances sit at x = 257 to 265 um and y = 149 to 156 um, among the crossbar's column output
registers (``u_col4`` to ``u_col6``) and the core clock's leaf buffers. That point lies about 25 um from
the bump rows at y = 123 um and 173 um, and no bump lies inside the spine between them. The top's own
drop where each tile draws its current is 5.9 to 7.5 mV (0.85% to 1.07%), and it is written inside each
tile's outline on the map.

.. code-block:: text

   VDD, report 2.0286%
   rank  instance                              master                        x um      y um      mV       %
      1  clkbuf_leaf_10__04563_                BUFx12f_ASAP7_75t_SL       262.008   150.390  14.195   2.028
      2  u_col4.flit_inverted\[128\]$_DFF_P_   SDFHx1_ASAP7_75t_L         261.927   150.390  14.080   2.011

The group figure adds the worst drop of each level, although the tile's worst spot and the top's worst
point are not at the same place, so it is an upper bound. Each tile takes its run's power at one point
of the top's grid, so the top's map does not show how a tile's current spreads over its own straps.
