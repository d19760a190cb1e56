Release run of release 1.5
==========================

Release 1.5 repairs four faults of release 1.4's function and its test-mode assertions, and lays the group
out again with the same flow, outline and tile size. The release run started at 08:41 from a clean clone of
commit 8e002c3 on an empty build folder (``/var/cache/spp-build-rel18``), as one
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``. It built both levels from the RTL, signed them off
and ran the project checks, and ended at 10:14 (1 h 33 min) with make's exit status 2, because the spine
check fails, as the pending list says. Its tile and top DEF files equal those of the development build of
the same RTL byte for byte.

Faults and repairs
------------------

Each fault was shown by a bench case on release 1.4's RTL before the repair. The case stays in the bench.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault of release 1.4
     - Cause and repair
     - Bench case and its failure on release 1.4
   * - A one-cycle low of ``lnk_peer_up`` leaves the partner one credit too many, and a flit is lost
     - The pulse loaded in the cycle of the fall leaves in the next cycle, when the tile has just cleared
       its count. The tile now adds it, from the registered up signal, when the partner is up again in
       that cycle, and counts it in its committed credits in that cycle.
     - ``link_down``: ``port 0: partner holds 8 credits on VC 0`` on every port, ``FRAMING_ERRORS``
       reads 1, and the dropped flit is missing on its column
   * - At ``CONTROL.timeout`` 1, backpressure closes good packets of a partner that registers
       ``lnk_credit``
     - The idle timer left out only the pulses of the current and the previous cycle. It now counts only
       credits whose pulse came three or more cycles earlier (``credit_aged``).
     - ``single_vc``: generated poisoned tails from cycle 4413 on every column
   * - One-flit packets on a contended output VC starve a waiting tile
     - A tile granted since another began to wait rejoined the waiting set at its next refusal. Each
       output VC now keeps a served set, and a served tile does not rejoin while others wait.
     - ``allocation``: 240 packets of tile 3 during one wait of tile 2
   * - A tile outside a non-empty waiting set is locked out
     - ``xb_ready`` showed a free output VC only to waiting tiles. It now also shows it to tiles that
       are not served, which ask and join.
     - ``allocation``: the late tile gets 4 packets against 203 and 202
   * - The design's assertions fire in scan shift and capture
     - They were qualified by reset alone. A flag that test mode clears and the next core reset sets now
       qualifies them, and synthesis removes it, since only the checks read it.
     - ``test_mode``: ``spp_tile_request.sv:237`` fires in shift

The new allocator rules were model-checked before the RTL changed (Protocol models) and reviewed from the
plan and Interface while the first layout run was under way (design review rows R15-1 to R15-6). The
review found that a served tile can see three packets of another tile from its head's arrival, and that
two tiles streaming one-flit packets share an output VC 1 to 2 at 0.75 flits a cycle. Both are stated in
Interface, Fairness and measured by the bench. Release 1.4 gave 0.666 flits a cycle there.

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
    ss: skew 96.6 ps against 100 ps, pass
    ff: skew 65.2 ps against 100 ps, pass
    flat phases: PASS, see build/checks/scan_phases.txt
    spp_tile: 710 hold buffers, 60.0 um2, 1.05% of cell area against under 8%, pass
    spp_top: 827 hold buffers, 57.5 um2, 0.87% of cell area against under 8%, pass
    tile: utilization 51.1% against 52 +/- 1%, pass
    congestion: FAIL, gcell edges over capacity in the top 4, total overflow 4 in the log
    power: peak VDD drop of spp_tile + spp_top 2.187%, limit 3%: PASS
    power: peak VSS drop of spp_tile + spp_top 2.160%, limit 3%: PASS

The reset state check and the scan shift of the tile's 8 chains and the group's 68 chains pass. The
sign-off lines are in ``spp_tile_signoff_1.5.txt`` and ``spp_top_signoff_1.5.txt``, and the figures in
``signoff.csv`` at commit 2110199.

Before and after
----------------

Release 1.4's figures come from its own release run (commit 554ae43), those of release 1.5 from this one.
Times are in ps, areas in um².

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - tile outline, die area
     - 114.156 × 102.87, 11,743
     - unchanged (373 rows kept)
   * - tile cell area, routed utilization
     - 5,743.8, 51.4%
     - 5,717.0, 51.1%
   * - top cell area
     - 6,191.6
     - 6,617.2
   * - tile setup at SS, hold (sign-off)
     - +37.0, +7.8
     - +27.3, +8.0
   * - top setup at SS, hold (sign-off)
     - +6.8, +11.8
     - +15.9, +13.2
   * - flat setup (func, SS), hold (capture and shift, FF)
     - +16.3, +9.7
     - +15.2, +12.6
   * - request, grant (flat, func, SS)
     - +17.5, +50.8
     - +15.2, +34.9
   * - flat skew SS, FF
     - 88.4, 80.8
     - 96.6, 65.2
   * - scan phase gaps
     - ≥ 909.7
     - ≥ 905.1
   * - SLVT, tile / top
     - 6.1% / 7.0%
     - 5.6% / 7.3%
   * - hold buffers, tile / top
     - 1.36% / 0.53%
     - 1.05% / 0.87%
   * - idle against full load, tile / top
     - 10.05% / 9.16%
     - 9.52% / 8.93%
   * - drop at 1.25 × peak, tile + top, VDD / VSS
     - 2.242% / 2.320%
     - 2.187% / 2.160%
   * - tile drop at the peak, VDD / VSS (share 0.5%)
     - 0.479% / 0.450%
     - 0.435% / 0.414%
   * - drop in shift, tile + top
     - 0.573% / 0.564%
     - 0.579% / 0.564%
   * - tile power at the workload (sign-off)
     - 5.324 mW
     - 5.144 mW
   * - spine: gcell edges over capacity at the final global route
     - 4 H, one track each
     - 4 H (1 on M2, 2 on M4, 1 on M6), one track each
   * - spine: nets across the centre, usable tracks
     - 3,481, 4,023
     - 3,238, 4,023
   * - spine: mean guides per gcell edge at x 251.9 um, share at 26 or more
     - 22.6, 40%
     - 21.9, 40.7%
   * - head latency, flits per port per cycle
     - 7, 1
     - 7, 1
   * - bench runs in the sign-off (top)
     - 41 s
     - 48 s
   * - mutants, tile / top
     - 29/30 18/20, 30/30 19/20
     - 29/30 18/20 (survivors 29, 90, 98), 29/30 19/20 (survivors 30; 96)

The tile holds 10,387 registers and the top 4,287 after synthesis. The allocator's served sets add 256
registers to the top (Plan, Allocator). Flat skew at SS rose to 96.6 ps, 3.4 ps inside the specification's 100 ps, on a clock
structure and balance that are unchanged, so the margin on skew is now the smallest of the group's
targets. The request path lost 2.3 ps of flat slack to the served sets' logic.

The spine
---------

The four gcell edges over capacity stand beside tile 0 at the spine's west end (x 14.5 um, y 208.9 um,
capacity 16) and at the spine's mid-height (x 145.1 um and twice at x 257.9 um, y 157.6 to 161.0 um),
one track each. Release 1.4 also left four, three of them in the column bands (``spp_top_spine_use.png``). The spine row stays in ``signoff/pending``.

Development run
---------------

The first tile floorplan of the repaired RTL asked for 374 rows, because the tile's logic crossed a row at
the plan's growth, and that took the group's die to 158,132 um², over the specification's 158,000. Commit
9c9ce02 keeps the 373 rows of release 1.4 (52.0% routed by the plan's estimate, 51.1% routed in fact) and
stops the floorplan when the estimate leaves 52 ± 1%. The same layout then passed ``--only
slack,electrical`` at both levels and every project check but the spine's, and became the release run's
layout without change.

DRC on more draws
-----------------

Each level ran the sign-off's DRC on two more draws of windows, each with its own ``--out``, on the
development build, whose DEF files equal the release run's:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
   * - ``spp_tile``
     - default, seed 2, seed 3
     - 36 of 132 each
     - pass (default in the full run; 360 s and 369 s on three cores)
   * - ``spp_top``
     - default, seed 2, seed 3
     - 327 of 1,632 each
     - pass (2,925 s in the full run; 2,810 s on four cores and 4,039 s on three)

Databases
---------

SHA-256 (first 16 characters) of the run's main files, so that a rebuild of commit 8e002c3 can be compared:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``spp_tile/orfs/results/asap7/spp_tile/base/6_final.odb``
     - c4caab218952f0ab
   * - ``spp_tile/final/spp_tile.def``, ``spp_tile.v``
     - 451b91e946475866, a7cce03f47795732
   * - ``spp_top/orfs/results/asap7/spp_top/base/6_final.odb``
     - 89364380a8101928
   * - ``spp_top/final/spp_top.def``, ``spp_top.v``, ``spp_top.spef``
     - 9ae835ae045247c8, 0d5ec77460c23498, 23cc0ccf291d544d
   * - ``spp_tile/final/spp_tile.gds``, ``spp_top/final/spp_top.gds``, without dates (``scripts/gds_digest.py``)
     - e8c25027bfdbbc6b, c7578ad677868929

Hand-off
--------

After the run, ``runs/signoff.csv`` was copied out and restored in the clone, and ``make handoff`` ran from
the clean tree of 8e002c3 in 2 min 5 s. Its manifest names commit 8e002c3 with no ``-dirty`` mark and
lists 59 files. ``make pictures`` and ``make top-spine-map`` drew the committed pictures from the
development build's layouts and drop runs, which equal the release run's.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit 8e002c3 with an empty HOME and an empty build folder, in
810 s.

Mutant 30 of the top
--------------------

The top's draw over all modules left mutant 30 in this run: bit 18 of channel 1's head candidates (output
VC 2, tile 2) stuck at 0 in the choice of the next ``xb_ready`` after a cycle without a grant, so a refused
head winner's hold opens the output VC to other tiles. Commit eb02479 adds a phase to the allocation run in
which that head is refused behind tile 1 while another tile asks in its ignored cycle. On a copy of the RTL
with that bit held at 0 the phase fails in its first trial, in Verilator and in the simulator::

    ERROR cycle 56907: refused head winner, trial 0: port 3's head on column 1 VC 2 left in cycle 56906, before refused port 2's in cycle 56907

``.ci/run`` on a clean clone of eb02479 then passed, and its run of the top's bench, coverage and mutants
caught 30 of 30 (1 more proved equivalent) and 19 of 20, with mutant 96 left. The commit changes only the
bench, so the layouts of this run stand.

Not checked
-----------

The pipeline model's stall bound at a switch core depth of two did not finish within five minutes and is
not proven (Protocol models). Fault coverage in scan capture is not measured for this release. The ECO
flow was not run, since ``eco/`` holds no patch. The depth-4 tile of the first fault was not simulated,
because the bench may not override parameters.
