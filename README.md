# Neston-SPP

Neston-SPP is the eight-port ingress group of a 64-port scale-up switch, built in ASAP7 for a core clock of
1.06 GHz (943 ps). Eight identical port tiles (`spp_tile`) each take one 256-bit flit a cycle from a
credit-based link, check its link CRC, look up its route, patch the head's header and link CRC, check the
end-to-end CRC and hold the flit in a per-VC skid buffer. The group top (`spp_top`) arbitrates the tiles
onto eight column channels through an 8x8 crossbar, and a register ring on its own clock reaches every tile.
At one flit per port per cycle the group carries 2.17 Tb/s raw. Sign-off covers functional, scan shift
and scan capture modes.

![Routed group](runs/spp_top_routed.png)

The routed group of release 1.0 (commit eab0d8d), drawn by `make pictures`: eight tiles in two rows
around the spine that holds the top's logic (supply straps hidden).

## Status

Release 1.0 is commit eab0d8d, with the RTL frozen at commit f7574b4. Its release run started from a
clean checkout of commit deb5a74 on an empty build folder, found that the top had been built on the placed
tile's views, and after the fix in eab0d8d rebuilt and signed off the top in the same folder, while the
tile's build and sign-off, whose inputs had not changed, stood (runs/release_1.0.rst). Sign-off ran in
functional, scan shift and scan capture modes. The tile gives SIGNOFF PASS. The top fails sign-off on setup alone, by 2.96 ps at one endpoint of the allocator, so the group is not signed off. The figures below all
come from that run, on the layout of commit eab0d8d, unless a row names another run.

| Target (specification) | Limit | Tile | Top or group | Run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 26 checks | SIGNOFF FAIL: 28 checks pass, slack fails (open) | `make signoff` |
| setup slack at SS, routed | ≥ 0 | +35.3 ps | −2.96 ps at one endpoint (open) | sign-off |
| hold slack, every mode and corner | ≥ 0 | +9.5 ps | +4.0 ps | sign-off |
| flat timing of the group, every mode, SS and FF | ≥ 0 | | hold met (+10.3 ps FF); setup met but for func at SS, −4.4 ps (open) | `make check-flat-timing` |
| request and grant paths across the tile edge (flat, routed) | ≥ 0 | | request −4.4 ps (open), grant +132.5 ps | `make check-flat-timing` |
| throughput | ≥ 1.0 flit per port per cycle | | 1.0 (2.17 Tb/s) | bench, test=workload |
| head latency without contention | ≤ 8 cycles | | 7 | bench, test=workload |
| cells, synthesized | about 27,000 tile, the plan's top | 23,458 | 25,235 of its own | sign-off |
| cells, placed (taps left out) | group about 236,000 | 26,164 | 47,532 of its own; group 256,844 | placed DEF |
| tile utilization, routed | 52% ± 1 | 52.0% | | `make check-utilization` |
| outline | about 1.6 to 1, die ≤ 158,000 um² | die 110.05 × 111.24 um | 500.3 × 312.7 um, 1.60 to 1, 156,410 um² | `make check-utilization`, sign-off goals |
| channels between tiles | ≤ 12 um | | 9.6 to 10.0 um | `make check-utilization` |
| core skew across the group | ≤ 100 ps | | 92.3 ps SS, 64.0 ps FF | `make check-skew` |
| scan phase gaps | ≥ 0.8 ns | | 0.887 ns or more, SS and FF | `make check-scan-phases` |
| SLVT share | ≤ 35% of cells | 5.1% | 42.6% (open) | `make check-cell-mix` |
| hold buffer area | < 8% | 6.67% | 8.58% (open) | `make check-cell-mix` |
| idle against full-load power | ≤ 15% | 9.13% | 8.39% (group) | `make check-power` |
| static drop at 1.25 times peak, tile and top added | ≤ 3% per rail | 0.534% / 0.549% (0.427% / 0.439% at peak, share 0.5%) | 2.149% VDD, 2.120% VSS (top 1.614% / 1.571%) | `make check-ir` |
| static drop in shift, tile and top added | ≤ 3% per rail | 0.138% / 0.136% | 0.512% / 0.523% | `make check-ir` |
| static drop by sign-off, from its own sources | tile 0.5%, top 1.9% | pass | VDD 0.535%, VSS 0.620% | sign-off ir |
| spine cut and global-route congestion | no overflow | | cut 99.3% of usable tracks; 11 gcell edges over capacity (open) | `make check-spine` |
| router violations | 0 | 0 | 0 | sign-off routing |
| DRC on three draws of the sampled windows | no class beyond a stock block's | pass, seeds default, 2 and 3 | pass on the default draw and seed 2 (327 of 1,632 windows each); seed 3 was still running when this commit was made (about 220 of its 327 windows done), so its result is not recorded | sign-off drc, `--seed` |
| scan shift through every chain | pass | 8 chains, no bit wrong | 68 chains, 1,363-bit pattern, no bit wrong, read from the chain definition file | `make scan-shift-top` |
| line and branch coverage | ≥ 90% | 100% / 99.5% | 100% / 99.6% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 | sign-off mutants |

Tile die 12,242 um² (core 11,769 um², cell area 6,063 um²), power 5.29 mW at the workload. Group die
156,410 um² (core 154,659 um²), with the top's own cells at 6,865 um², and group power 64.7 mW at the
workload. Continuous integration (`.ci/run`) passed in 10 min 58 s on a clean clone with an empty HOME
at commit 721f4c8. The table of runs is in `runs/README.rst`.

Open items stand in `signoff/pending` with their figures and causes: the top's setup miss, the spine's residual congestion at global route
(detailed routing is clean), the flat setup miss on the same request path, the top's SLVT share and hold
buffer area, which its repairs at global route raised, and a time-out case of one cycle that the bench
found outside its committed runs.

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
| `make signoff` | both levels from a clean checkout, then both sign-off runs and the project's checks; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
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
