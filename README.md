# Neston-SPP

Neston-SPP is the eight-port ingress group of a 64-port scale-up switch, built in ASAP7 for a core clock of
1.06 GHz (943 ps). Eight identical port tiles (`spp_tile`) each take one 256-bit flit a cycle from a
credit-based link, check its link CRC, look up its route, patch the head's header and link CRC, check the
end-to-end CRC and hold the flit in a per-VC skid buffer. The group top (`spp_top`) arbitrates the tiles
onto eight column channels through an 8x8 crossbar, and a register ring on its own clock reaches every tile.
At one flit per port per cycle the group carries 2.17 Tb/s raw. It is signed off in functional, scan shift
and scan capture modes.

![Routed group](runs/spp_top_routed.png)

The routed group of commit 8fffd47, drawn by `make pictures`: eight tiles in two rows around the spine
that holds the top's logic (supply straps hidden).

## Status

The RTL is frozen at commit f7574b4. Both levels were built from commit 8fffd47 (the flow at that
commit, with the frozen RTL) through routing, GDS and views, and signed off in functional, scan shift
and scan capture modes: both levels give SIGNOFF PASS, the tile's run and then the top's, with the
bench of commit 7d3d1ff. The project's own checks still have four misses, which stand in
`signoff/pending` and below.

| Target (specification) | Limit | Tile | Top or group | Run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 26 checks | SIGNOFF PASS, 29 checks | `make signoff` (tile and top runs) |
| setup slack at SS, routed | ≥ 0 | +31.7 ps | +8.5 ps | sign-off |
| hold slack, every mode and corner | ≥ 0 | +6.7 ps | +10.9 ps | sign-off |
| flat timing of the group, every mode, SS and FF | ≥ 0 | | setup met; hold −3.7 ps at FF in test at two column outputs | `make check-flat-timing` |
| request and grant paths across the tile edge (flat, routed) | ≥ 0 | | request +4.6 ps, grant +168.0 ps | `make check-flat-timing` |
| throughput | ≥ 1.0 flit per port per cycle | | 1.0 (2.17 Tb/s) | bench, test=workload |
| head latency without contention | ≤ 8 cycles | | 7 | bench, test=workload |
| cells | 27,000 tile, 20,000 top | 23,458 | 25,774 of its own | synthesis |
| tile utilization | 52% | 53.8% | | `make check-utilization` |
| channels between tiles | ≤ 12 um | | 10.15 um | `make check-utilization` |
| core skew across the group | ≤ 100 ps | | 92.3 ps SS, 68.3 ps FF | `make check-skew` |
| scan phase gaps | ≥ 0.8 ns | | 0.90 ns or more, SS and FF | `make check-scan-phases` |
| SLVT share | ≤ 35% of cells | 5.0% | 28.1% | `make check-cell-mix` |
| hold buffer area | < 8% | 6.99% | 5.64% | `make check-cell-mix` |
| idle against full-load power | ≤ 15% | 10.15% | 9.18% (group) | `make check-power` |
| static drop at 1.25 times peak, tile and top added | ≤ 3% per rail | 1.26% / 1.16% | 3.29% VDD, 3.25% VSS (open) | `make check-ir` |
| static drop in shift, tile and top added | ≤ 3% per rail | 0.31% / 0.32% | 0.77% / 0.79% | `make check-ir` |
| spine cut and global-route congestion | no overflow | | cut 96.2% of usable tracks; 374 gcells over the router's reserved capacity (open) | `make check-spine` |
| router violations | 0 | 0 | 0 | sign-off routing |
| scan shift through every chain | pass | pass | 68 chains, 1,362-bit pattern, no bit wrong | `make scan-shift-top` |
| line and branch coverage | ≥ 90% | 100% / 99.5% | 100% / 99.6% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 28 of 30, 18 of 20 | sign-off mutants |

Tile die 11,850 um² (core 11,384 um², cell area 6,070 um²), power 5.44 mW at the workload. Group die
150,640 um² (core 148,910 um²), with the top's own cells at 6,177 um², and group power 63.2 mW at the workload. The table of runs is in `runs/README.rst`.

Still open: the static drop at 1.25 times peak (the tile is fed only where the top's M7 straps cross
its M6 pins), the spine's congestion at global route (detailed routing is clean), flat hold in test at
two column outputs, and the top's size against the plan.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on an empty build folder. It runs the reference
model's tests, the bench with coverage and mutants through the sign-off command, the reset state check, the tile's flow
through global placement with its floorplan and scan checks, a scan shift simulation, equivalence of the
placed tile against the RTL, and early sign-off at both levels.

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make tile-final tile-views` | the tile from RTL to routed GDS, LEF, Liberty per corner and SPEF |
| `make top-final top-gds top-views` | the top with its eight tiles to a merged GDS |
| `make signoff` | both levels from a clean checkout, then both sign-off runs and the project's checks |
| `make project-checks` | the project's own checks of the routed layouts: flat timing, skew, scan phases, cell mix, utilization, spine, reset state, scan shift, idle power and static drop |
| `make model` | the protocol models (outside CI) |
| `make handoff` | the hand-off files of the tile and the group, below |

You need the installed `signoff` command, which is the project's sign-off, the OpenROAD flow scripts with
the ASAP7 platform, Yosys, Verilator and KLayout, and the synthesis, layout, simulation and equivalence
tools listed with their versions in `tools/README.rst`. `make model` needs the `rumur` package. Keep
`build/` as a link to a cache folder of your own.

## Hand-off

`make handoff` builds every hand-off file from the routed layouts into `build/handoff/`, which it empties
first, and lists each file with its size, SHA-256, commit and make target in `build/handoff/MANIFEST.txt`.
From a clean checkout it first runs both levels' flows to their views and the drop runs, which takes as
long as `make tile-final tile-views top-final top-gds top-views`. `make handoff-faults` shows that its
checks stop on spoiled inputs. None of these files is committed.

| File (in `spp_tile/` and `spp_top/`) | What it is |
|---|---|
| `NAME.gds` | the routed layout; the group's holds the eight tiles' layout in its tile cells |
| `NAME.v`, `NAME.synth.v` | the final netlist with its scan chains, and the synthesized netlist |
| `NAME.lef` | the abstract, written from the level's own routed layout |
| `NAME.ss.lib`, `NAME.tt.lib`, `NAME.ff.lib` | timing views at SS (0.63 V, 100 C), TT and FF, each written in its own session from the functional constraints without port drivers; the build checks that each states its corner's conditions |
| `NAME.spef` | the flow's extraction of the routed layout |
| `NAME.func.sdc`, `NAME.shift.sdc`, `NAME.capture.sdc` | the constraints of each mode; they source the sign-off command's `sdc.tcl` for the port budgets |
| `NAME.chains` | the scan chains, with ports, scan clock, register order and polarities, in the format of Neston-SPP scan chains; the group's file holds all 68 chains, and the shift simulation of the hand-off reads it |
| `NAME.def` | the routed layout with a `SCANCHAINS` section of the chains that the level's own layout holds |

`ir/` holds the static drop at 1.25 times the workload peak and in scan shift for each level: the
report and per-instance voltages of each rail, the ten worst instances, the feed points and a drop map.
`ir/summary.txt` adds the levels rail by rail against the specification's 3%.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, the top and the common wrappers |
| `tb/` | the self-checking testbench of the group |
| `model/` | the Python reference model and the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | floorplan, power grid, scan, layout and project check scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface, integration notes, scan chains, design review, verification, protocol models |
| `runs/` | run table, run records, pictures and sign-off excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
