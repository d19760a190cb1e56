# Neston-SPP

Neston-SPP is the eight-port ingress group of a 64-port scale-up switch, built in ASAP7 for a core clock of
1.06 GHz (943 ps). Eight identical port tiles (`spp_tile`) each take one 256-bit flit a cycle from a
credit-based link, check its link CRC, look up its route, patch the head's header and link CRC, check the
end-to-end CRC and hold the flit in a per-VC skid buffer. The group top (`spp_top`) arbitrates the tiles
onto eight column channels through an 8x8 crossbar, and a register ring on its own clock reaches every tile.
At one flit per port per cycle the group carries 2.17 Tb/s raw. Sign-off covers functional, scan shift
and scan capture modes.

![Routed group](runs/spp_top_routed.png)

The routed group of release 1.2 (commit 3948dc9), drawn by `make pictures`: eight tiles in two rows
around the spine that holds the top's logic (supply straps hidden).

## Status

The group is not signed off: the release run of release 1.2 (commit 3948dc9) gives SIGNOFF PASS at both levels in every mode, and every project check passes except the spine check, whose final global route leaves two gcell edges over the router's capacity.

### Release 1.2

Release 1.2 is commit 3948dc9, on the outline derived in the plan (Floorplan): a tile of 114.156 by
107.19 um with its clock, reset and test pins at the middle of its inner edge, 4.5 um channels, a
93.69 um spine and the eastern tiles mirrored. The routed repair of the top balances each tile's clock
pin to the top's mean arrival, and the spine's rails are fed at every strap through M3 straps. Its
RTL is that of release 1.1. Its release run started from a clean clone of that commit on an empty build
folder and an empty HOME (`make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`, `runs/release_1.2.rst`),
and the figures below come from that run unless a row names another. The trials that led to it are in
`runs/outline_1.2.rst` and `runs/clock_and_supply_1.2.rst`, and `doc/release_1.2.rst` gives the
changes. Release 1.1 (commit 71aba56) was the release before; its column is from its own release run.

| Target (specification) | Limit | Tile | Top or group | Release 1.1 (tile; top or group) | Run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 26 checks | SIGNOFF PASS, 29 checks | PASS, 26 checks; PASS, 29 checks | `make signoff` |
| setup slack at SS, routed | ≥ 0 | +40.5 ps | +7.2 ps | +40.5 ps; +4.0 ps | sign-off |
| hold slack, every mode and corner | ≥ 0 | +8.5 ps | +7.3 ps | +7.5 ps; +17.3 ps | sign-off |
| flat timing of the group, every mode, SS and FF | ≥ 0 | | setup +10.5 ps (func, SS), hold +8.5 ps (FF) | +1.2 ps, +8.0 ps | `make check-flat-timing` |
| request and grant paths across the tile edge (flat, routed) | ≥ 0 | | request +10.5 ps, grant +41.3 ps through `xb_gnt` and `xb_ready` | +7.3 ps, +135.9 ps through `xb_gnt` alone | `make check-flat-timing` |
| throughput | ≥ 1.0 flit per port per cycle | | 1.0 (2.17 Tb/s) | 1.0 | bench, test=workload |
| head latency without contention | ≤ 8 cycles | | 7 | 7 | bench, test=workload |
| cells, synthesized | about 27,000 tile, the plan's top | 23,374 | 25,499 of its own | 23,374; 25,681 | sign-off |
| cells, placed | group about 236,000 | 32,339 | 48,090 of its own; group 306,802 (sign-off's counts) | 25,869; 48,475 (taps left out) | sign-off |
| tile utilization, routed | 52% ± 1 | 51.85% | | 51.7% | `make check-utilization` |
| outline | about 1.6 to 1, die ≤ 158,000 um² | die 114.156 × 107.19 um | 500.148 × 315.63 um, 1.58 to 1, 157,862 um² | 500.256 × 312.66 um, 156,410 um² | `make check-utilization`, sign-off goals |
| channels between tiles | ≤ 12 um | | 4.21 to 4.75 um | 9.6 to 10.0 um | `make check-utilization` |
| core skew across the group | ≤ 100 ps | | 87.9 ps SS, 59.0 ps FF | 93.1 ps, 76.8 ps | `make check-skew` |
| scan phase gaps | ≥ 0.8 ns | | 878.5 ps or more at SS, 910.9 ps at FF | 878.4 ps | `make check-scan-phases` |
| SLVT share | ≤ 35% of cells | 3.6% | 4.4% | 3.2%; 6.9% | `make check-cell-mix` |
| hold buffer area | < 8% | 7.03% | 0.81% | 6.50%; 3.70% | `make check-cell-mix` |
| idle against full-load power | ≤ 15% | 9.03% | 8.32% | 9.85%; 8.94% | `make check-power` |
| static drop at 1.25 times peak, tile and top added | ≤ 3% per rail | 0.473% / 0.489% (0.378% / 0.391% at peak, share 0.5%) | 2.159% VDD, 2.089% VSS (top 1.686% / 1.600%, 1.349% / 1.280% at peak, share 1.9%) | 2.026%, 2.003% (top 1.429%, 1.443%) | `make check-ir` |
| static drop in shift, tile and top added | ≤ 3% per rail | 0.128% / 0.130% | 0.571% / 0.555% | 0.524%, 0.509% | `make check-ir` |
| static drop by sign-off, from its own sources | tile 0.5%, top 1.9% | 0.13% | 0.63% | pass; pass | sign-off ir |
| spine cut and global-route congestion | no overflow | | cut 3,331 nets against 3,684 usable tracks (90.4%); 2 horizontal gcell edges over capacity in the spine, none outside (open) | 3 horizontal and 1 vertical | `make check-spine` |
| router violations | 0 | 0 | 0 | 0; 0 | sign-off routing |
| DRC on three draws of the sampled windows | no class beyond a stock block's | pass, default draw and seeds 2 and 3 | pass, default draw and seeds 2 and 3 (327 of 1,632 windows each) | pass, three draws each | sign-off drc, `--seed` |
| scan shift through every chain | pass | 8 chains | 68 chains, 1,362-bit pattern, no bit wrong, read from the chain definition file | 68 chains, no bit wrong | `make scan-shift-top` |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | 30 of 30, 19 of 20 | 29 of 30, 18 of 20; 30 of 30, 18 of 20 | sign-off mutants |

Tile die 12,236 um² (core 11,763 um², cell area 6,048 um²), power 5.28 mW at the workload. Group die
157,862 um² (core 156,104 um²), with the top's own cells at 6,152 um², and group power 62.4 mW at the
workload. The top's hold (+7.3 against +17.3 ps), the summed drop (2.16% against 2.03%) and the tile's
hold buffers (7.03% against 6.50%) have less room than in release 1.1, and each stays within its
limit. DRC seeds 2 and 3 ran on a build of commit 6945fb3 from a clean clone, whose final databases are
bit-identical to the release's (`runs/release_1.2.rst`). Continuous integration (`.ci/run`) passed in
12 min 14 s on a clean clone of commit 3948dc9 with an empty HOME. The table of runs is in
`runs/README.rst`.

Open items stand in `signoff/pending` with their figures and causes. Also open, and not in that file:

- The spine's middle is filled to the router's capacity over its whole height. The trials moved one to
  six single-track overflows among its gcells without clearing them all (`runs/clock_and_supply_1.2.rst`,
  picture `runs/spp_top_spine_use.png` from `make top-spine-map`, white at 26 guides on an edge).
- The tile's hold buffers take 7.03% of its cell area (6.50% in release 1.1), against a limit under 8%.
  Stitching each chain by clock gate cut them to 2.60% in a trial, and left the tile at 49.5% routed,
  outside its band, so it waits for a smaller tile core.
- The tiles are balanced to the top at SS. At FF they stand 0.6 to 4.3 ps before the top on the
  router's extraction, and sign-off's delays along the top's trunk run 8 to 11 ps longer than the
  router's, so the sign-off's own slack decides at both corners.
- Three surviving mutants have no test that catches them: in the tile, 27 (`xb_req_ivc[0]` of the
  request register stuck at 1) and 90 (the ring node's `send_answer` stuck at 1), and in the top's
  control draw, 96 (a reset constant of `peer_up_q` in tile 0's front). The verification plan argues for
  each why the group's ports cannot show it. The tile's mutant 98 (the register block's `flit_in_t3`
  stuck at 1) is proved equivalent on the whole tile by `make prove-mutants`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on an empty build folder. It runs the reference
model's tests, the bench with coverage and mutants through the sign-off command, the reset state check, the tile's flow
through global placement with its floorplan and scan checks, a scan shift simulation, equivalence of the
placed tile against the RTL, early sign-off at both levels, and the formal proofs of `make prove-mutants`.

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make tile-final tile-views` | the tile from RTL to routed GDS, LEF, Liberty per corner and SPEF |
| `make top-final top-gds top-views` | the top with its eight tiles to a merged GDS |
| `make signoff` | both levels from a clean checkout, then both sign-off runs and the project's checks; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make project-checks` | the project's own checks of the routed layouts: flat timing, skew, scan phases, cell mix, utilization, spine, reset state, scan shift, idle power and static drop |
| `make model` | the protocol models (outside CI) |
| `make prove-mutants` | the formal proofs that surviving mutants cannot change the tile (SymbiYosys) |
| `make handoff` | the hand-off files of the tile and the group, below |

You need the installed `signoff` command, which is the project's sign-off, the OpenROAD flow scripts with
the ASAP7 platform, Yosys with SymbiYosys and Yices, Verilator and KLayout, and the synthesis, layout,
simulation and equivalence tools listed with their versions in `tools/README.rst`. `make model` needs the `rumur` package. Keep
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
