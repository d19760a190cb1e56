Clock and supply of release 1.2
===============================

The outline of release 1.2 (runs/outline_1.2.rst) missed in four places on its release run (commit
4f565f2): the top's setup at SS by 12.9 ps on the link inputs, the flat skew at SS (115.9 ps), the
static drop at 1.25 times the peak (top 3.61% and 3.83%), and one vertical gcell edge over capacity
below tile 3's clock pins. The trials below fix each at its cause. Every trial ran the top at six
threads from the stage that its change touched to the final layout, and its figures come from the
flow's reports on the extracted routes, the project checks and, where a row says so, the sign-off's
own slack. The flow is deterministic at a fixed thread count: a trial run again from its floorplan in
another build folder gave a bit-identical final database.

Clock insertion
---------------

On the outline's routed top the tiles' registers were clocked 31.3 ps before the top's at SS and
26.2 ps at FF (top's mean 432.2 ps, tiles' 400.9 ps). The tree builder aligns a tile's latest
register, not its mean, with the top's registers, and each port budget into a tile counts from the
top's mean. Two readings made it worse than it looked:

- The flow's final report read the constraints before the parasitics, so the budgets' reference was
  picked on wires without resistance. On the outline's layout that report gave the link inputs
  +0.5 ps, where the same layout read with the parasitics first gave −7.6 ps and sign-off −12.9 ps
  (trial C1). The report, the tree step and the routed repair now read the constraints on parasitics.
- The flat timing check counted the link ports from the register nearest the group's mean, a tile
  register, which moved with the tiles. It now counts every port from the top's own register, as the
  top's sign-off does. On the outline's layout it now fails where it passed before:

.. code-block:: text

   func     ss  4725 ports of the top moved to the top's registers
   func     ss  setup  WNS      -7.5 ps  TNS      -366.7 ps  FAIL
        -7.5  lnk5_valid -> u_tile5/u_front.t0_flit[122]$_DFFE_PP_/D

Estimates of the two trees could not serve for the balance: the tree step's placed estimate at the
tree builder's M5 wires put the top's registers 64 ps earlier than routed, the platform's clock wire
resistance put the tile pins 18 ps and the top's registers 6 ps later than routed, and estimates on
global routes were off by 40 ps or more. The routed repair therefore balances the tiles on the
extracted routes (``flow/spp_top/balance_tiles.tcl``). The arrivals are read scene by scene, since in
the flow's sessions a pin's arrival properties mix the fast corner's early arrival with the slow
corner's late one; the first version read them that way and found the tiles 8 ps late where they were
20 ps early. Each tile's ``core_clk`` pin gets buffers, each of the size and threshold voltage that
brings the tile's mean nearest the top's, while one more brings it nearer, and the new nets are routed
in the same step. Run on the outline's routed top outside the flow, it put one buffer before each tile
and took the tiles from −31.3 to +1.4 ps on average.

The tree builder's rule of double spacing also took the nets into the tiles' clock pins, because the
tiles cover over a quarter of the core. The vertical edge below tile 3 carried the core clock leaf to
tiles 3 and 7, the scan clock balance net of tile 3 and two scan inputs. Those nets now route at the
default spacing, and the edge cleared in every trial since. Giving the rule to the root nets alone
(trial C7) moved the overflow elsewhere and was taken back.

Once the tiles were clocked with the top, the tile's own paths bound: flat timing, still counted from
a register at the group's mean, missed by 2.6 ps on ``lnk_valid`` inside tiles 1 and 5, and the top's
sign-off met the crossbar bus from tile 3 to column 0 by 0.0 ps (C2). The tile's flow now holds its link
inputs to 355 ps outside and its crossbar data to 715 ps, against 330 and 700 ps at sign-off. The tile
so built meets its own timing at +30.1 ps setup at SS in the flow's final report.

Supply of the spine
-------------------

The drop map of the outline showed the whole of the drop in a band along the middle of the spine,
where the allocator draws its peak current and each rail reached a via stack only at every fourth
strap of its net, up to 10.8 um away along M1 and M2 rails of 0.018 um. Each rail now keeps its M2 to
M3 via under every M5 strap, and an M3 strap of 0.09 um down each strap column in the thinned band
joins the rails to the column's remaining stacks. Only the vias from M3 to M5, whose M4 pads cost the
horizontal tracks, are thinned. A rail's current then runs at most 2.7 um along the rail, and the M3
straps take vertical tracks only (3 of 75 in each 2.7 um). The number of straps whose upper vias each
rail keeps was taken from three trials (C2, C5 and C6 below): every fourth gave the lowest drop at
the same count of edges over capacity as every eighth.

Trials
------

Tiles against top: the mean of the tiles' registers less the mean of the top's, at SS and FF, from the
flow's final clock reports. Edges: gcell edges over capacity at the top's final global route,
horizontal and vertical, from the flow's spine count under its new rules. Drop: the top's static drop
at 1.25 times the workload's peak on VDD and VSS (``make check-ir``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 10 12 26

   * - Trial
     - Change
     - Tiles against top, SS / FF (ps)
     - Edges H / V
     - Drop VDD / VSS
     - Timing
   * - C1
     - the outline's release layout, constraints read on parasitics in the final report
     - −31.3 / −26.2
     - 0 / 1
     - 3.61 / 3.83%
     - final report −7.6 ps (was +0.5), sign-off −12.9 ps
   * - C2
     - M3 straps with every fourth upper via, tiles balanced on the extracted routes (12 buffers of one size)
     - +3.8 / −5.7
     - 4 / 1
     - 1.79 / 1.67%
     - sign-off setup 0.0 ps (tile 3 to ``u_col0``); flat −2.6 ps on ``lnk_valid`` (old reference); flat skew 94.6 / 71.2 ps
   * - C3
     - default spacing on the nets into the tiles' clock pins, balance picking the nearest of six cells
     - −
     - 6 / 1
     - −
     - the route stopped: a buffer that the balance tried and took out left its nets without wires (RCX-0577); fixed
   * - C4
     - tile built with link inputs at 355 ps and crossbar data at 715 ps; every eighth upper via
     - 0.0 / −9.0
     - 2 / 0
     - 1.93 / 1.83%
     - sign-off setup +16.3 ps, hold +13.4 ps; flat +13.8 ps, request +13.8 ps; flat skew 88.6 / 75.9 ps; scan gaps at least 909.5 ps
   * - C5
     - as C4, every fourth upper via
     - −2.0 / −3.4
     - 2 / 0
     - 1.69 / 1.60%
     - flow's final report +9.3 ps setup at SS, 4 balance buffers
   * - C6
     - as C4, every sixth upper via
     - −
     - 6 / 0
     - 1.71 / 1.74%
     - not read further
   * - C7
     - as C4, tree's double spacing on root nets alone
     - −
     - 2 / 1
     - −
     - taken back
   * - C8
     - as C4, signals up to M8
     - −0.2 / −
     - 1 / 0
     - −
     - flow's final report +2.1 ps; taken back, because M8 adds a layer that the kit's rules were never run on for signals here and relieved one edge

C5 was built again from the committed flow (with the balance's final rules and both corners reported)
as the release candidate, and reproduced C5's layout: 4 balance buffers, tiles −1.9 ps from the top's
mean at SS and −3.0 ps at FF on the extracted routes, sign-off setup +7.2 ps and hold +7.3 ps (``--only
slack,electrical``, which then failed only on the pending row of the old miss), flat setup +10.5 ps,
request +10.5 ps, grant +41.3 ps (now through ``xb_ready`` as well), flat skew 87.9 ps at SS and
59.0 ps at FF, narrowest scan phase gap 878.5 ps, and drops of 1.686% and 1.600%.

Spine check
-----------

The spine check (``scripts/check_spine.py``) and the flow's spine count
(``flow/spp_top/spine_crossings.py``) passed on horizontal edges inside the spine alone, took a missing
congestion report for a route without overflow, and passed on the cut alone without route guides. Both
now read the router's global route log as well: they count every edge over capacity in the top,
horizontal and vertical, inside the spine and outside it, confirm a route without overflow from the
log's final congestion table where no report was written, tie the guides and the report to the last
route by the digests that the log gives, and fail when the guides, the log or the report that the log
names are missing or unparsed. Each failed once on each bad input, on the outline's release build and on
edited copies of its log and report; the lines of the project's check are below (the flow's count gives
the same lines with a ``spine:`` prefix), and all 23 cases exited 1 except the two good ones.

.. code-block:: text

   overflow in the log:    router log: total overflow 1 (M7 1) in the final congestion table at line 1474
                           congestion: FAIL, gcell edges over capacity in the top 0, total overflow 1 in the log
   missing log:            cannot run: global route log not found: .../cases/missing/5_1_grt.log
   vertical edge:          vertical     430.065  204.345        7      8     1  spine
                           congestion: FAIL, gcell edges over capacity in the top 1, total overflow 1 in the log
   missing report:         cannot run: congestion report .../missing/congestion_final.rpt, named at line 1493 of .../5_1_grt.log, is missing
   unparsed report:        cannot run: unparsed line 3 in .../unparsed/congestion_final.rpt: comment: capacity:7 usage:8
   good (no overflow):     congestion: pass, gcell edges over capacity in the top 0, total overflow 0 in the log

The flow now goes on to detailed routing after a failed count, so that a trial's timing can be read,
and the project's check fails the layout (``TOP_SPINE_STOP=1`` stops the flow instead).

Hold buffers of the tile
------------------------

The tile's hold buffers rose from 6.50% of its cell area in release 1.1 to 7.60% on the outline. With
the clock pins at the middle of the inner edge, the tree builder put the root at the core's centre and
hung 31 of the 50 clock gates on one leaf below it, where release 1.1 fed them through a shared trunk.
Scan shift hops between two clock gates' registers, 84% of all hops (8,720 of 10,371), lost about
0.5 ps of clock reconvergence credit each and sit at the flow's 10 ps hold margin, so hops below the
margin rose from 2,918 to 3,606 before repair.

.. list-table:: Hold buffers of the tile by what they protect, final layouts
   :header-rows: 1

   * - Group
     - Release 1.1, count / um²
     - Outline, count / um²
   * - scan hops between two clock gates
     - 4,558 / 327.9
     - 5,249 / 377.9
   * - link inputs
     - 502 / 49.1
     - 653 / 58.7
   * - ``u_front`` between two clock gates
     - 8 / 0.6
     - 151 / 10.9
   * - the rest
     - 182 / 14.6
     - 177 / 13.9
   * - total, share of cell area
     - 5,250 / 392.2, 6.50%
     - 6,230 / 461.4, 7.60%

A trial stitched each chain by clock gate, then by place, on the outline's tile. It cut the hops
between clock gates from 8,722 to 743 and the hold buffers to 1,891 (2.60%), with sign-off setup
+39.6 ps and hold +9.4 ps (``--only slack,electrical``) and every chain shifting. The tile then routed
at 49.5%, outside its 52 ± 1% band, and the sign-off's crossings entry for chains that end on ring node
registers matched nothing, so the change is not taken: it needs a smaller tile core and a new outline.
The tile of this release, built with the tighter link and crossbar budgets, has 5,764 hold buffers,
7.03% of its cell area; the cause of that fall was not isolated.
