# Neston-SPP

Neston-SPP is the eight-port ingress group of a 64-port scale-up switch, built in ASAP7 for a core clock of
1.06 GHz (943 ps). Eight identical port tiles (`spp_tile`) each take one 256-bit flit a cycle from a
credit-based link, check its link CRC, look up its route, patch the head's header and link CRC, check the
end-to-end CRC and hold the flit in a per-VC skid buffer. The group top (`spp_top`) arbitrates the tiles
onto eight column channels through an 8x8 crossbar, and a register ring on its own clock reaches every tile.
At one flit per port per cycle the group carries 2.17 Tb/s raw. Sign-off covers functional, scan shift
and scan capture modes.

![Routed group](runs/spp_top_routed.png)

The routed group of release 1.6 (commit cb3ebf2), drawn by `make pictures`: eight tiles in two rows
around the spine that holds the top's logic (supply straps hidden).

## Status

The group is signed off only if the release run of release 1.6 gives SIGNOFF PASS at both levels and every
project check passes. In that run both levels give SIGNOFF PASS (tile 27 checks, top 29), and every project
check passes except the spine check: the top's final global route leaves two gcell edges over the router's
capacity in the spine, one track each (release 1.5 left four). The group is therefore not signed off, and
the spine row stays in `signoff/pending`.

Release 1.6 is the release (`runs/release_1.6.rst`). It repairs two faults of release 1.5's allocation and
meets every target that release 1.5 met. Commit ca99fe1, after the release run, changes only how one
assertion of the tile is written. Synthesis gives the same tile netlist, so the layouts of cb3ebf2 stand.

### Release 1.6

- Each output VC serves the tiles that want it in the order in which they first asked. From a tile's first
  request there, every other tile is granted at most one packet, and tiles that stream packets of equal
  length get equal shares (Interface, Allocator and Fairness; Protocol models).
- Each tile picks the ready VC granted least recently, so its VCs take turns on a contended output VC while
  the tile also serves other output VCs (Interface, Crossbar interface).

The layout is a new run of the flow with release 1.5's outline, tile size (373 rows), bumps and grid. The
figures come from the release run of commit cb3ebf2 recorded in `runs/release_1.6.rst`, unless a row names
another run. Release 1.5's come from its own release run (`runs/release_1.5.rst`, commit 8e002c3).

| Target (specification) | Limit | Release 1.6 tile | Release 1.6 top or group | Release 1.5 (tile; top or group) | Run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the die area goal | SIGNOFF PASS, 29 checks | PASS, 27 checks; PASS, 29 checks | `make signoff` |
| setup slack at SS, routed | ≥ 0 | +35.2 ps | +23.1 ps | +27.3 ps; +15.9 ps | sign-off |
| hold slack, every mode and corner | ≥ 0 | +10.9 ps | +13.3 ps | +8.0 ps; +13.2 ps | sign-off |
| flat timing of the group, every mode, SS and FF | ≥ 0 | | setup +17.7 ps (func, SS), hold +12.0 ps (FF) | +15.2 ps, +12.6 ps | `make check-flat-timing` |
| request and grant paths across the tile edge (flat, routed) | ≥ 0 | | request +17.7 ps, grant +52.4 ps | +15.2 ps, +34.9 ps | `make check-flat-timing` |
| core skew across the group | ≤ 100 ps | | 89.8 ps SS, 62.7 ps FF | 96.6 ps, 65.2 ps | `make check-skew` |
| scan phase gaps | ≥ 0.8 ns | | 894.2 ps or more | 905.1 ps or more | `make check-scan-phases` |
| SLVT share | ≤ 35% of cells | 5.7% | 5.6% | 5.6%; 7.3% | `make check-cell-mix` |
| hold buffer area | < 8%; plan of release 1.4: tile ≤ 3% | 1.50% (992 buffers) | 0.55% | 1.05%; 0.87% | `make check-cell-mix` |
| tile utilization, routed | 52% ± 1 | 51.6% | | 51.1% | `make check-utilization` |
| die area | tile: plan 11,743 um²; group ≤ 158,000 um², 1.55 to 1.65 | 11,743 um² (114.156 × 102.87 um) | 157,862 um², 1.585 to 1 | 11,743 um²; 157,862 um² | sign-off size and goals, `make check-utilization` |
| channels between tiles | ≤ 12 um | | 4.212 to 4.752 um | 4.212 to 4.752 um | `make check-utilization` |
| idle against full-load power | ≤ 15% | 10.00% | 10.12% | 9.52%; 8.93% | `make check-power` |
| static drop at 1.25 times peak, tile and top added | ≤ 3% per rail | 0.549% / 0.536% (0.439% / 0.429% at the peak, share 0.5%) | 2.149% VDD, 2.164% VSS | 0.544% / 0.517%; 2.187%, 2.160% | `make check-ir` |
| static drop in shift, tile and top added | ≤ 3% per rail | 0.134% / 0.122% | 0.560% / 0.542% | 0.154% / 0.157%; 0.579% / 0.564% | `make check-ir` |
| spine congestion | no overflow | | 2 horizontal gcell edges over capacity, one track each (open) | 4 | `make check-spine` |
| DRC on three draws of the sampled windows | no class beyond a stock block's | pass, default draw and seeds 2 and 3 | pass, default draw and seeds 2 and 3 | pass, three draws each | sign-off drc, `--seed` |
| scan shift through every chain | pass | 8 chains | 68 chains | pass | `make scan-shift-top` |
| head latency, throughput | ≤ 8 cycles, 1 flit per port per cycle | | 7 cycles, 1 flit | 7 cycles, 1 flit | sign-off bench |
| reset state from an unknown start | no unknown control output | pass | pass | pass | `make xprop` |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 | 29 of 30, 18 of 20; 29 of 30, 19 of 20 | sign-off mutants |

Tile power is 5.36 mW at the workload in the sign-off's power check (5.14 mW in release 1.5). The table of
runs is in `runs/README.rst`.

Open items stand in `signoff/pending` with their figures and causes. Also open, and not in that file:

- The spine's middle is still filled to the router's capacity in the column bands, with a mean use at the
  centre of 20.8 guides per gcell edge and 39.7% of edges at 26 or more (`runs/spp_top_spine_use.png`, from
  `make top-spine-map`, white at 26 guides on an edge).
- Tiles that stream packets to one output VC leave one cycle without a grant between packets, so tiles
  that stream one-flit packets alternate at 0.5 flits a cycle, where release 1.4 gave 0.67 for two tiles
  and 1.0 for three. Two tiles that are each the oldest waiting tile on one output VC and ask first for
  the other's can stall a channel for up to three cycles (Interface, Fairness; design review rows R16-2
  and R16-3).
- The pipeline model checks the tile's VC pick with two tiles of three VCs, not four, and its packet bound
  with one-flit packets from every tile on two output VCs did not finish within five minutes (Protocol
  models). The bench holds the first-request bound only in the phase where it equals the count from a
  head's arrival, because the crossbar requests lie inside the design, and that count leaves out a packet
  already in progress (Verification plan, Testbench).
- Fault coverage in scan capture was measured only for release 1.3's ECO cells (`make eco-faults` in that
  release's run: 496 of 500). No ATPG patterns exist for the group.
- The tiles are balanced to the top at SS, and the sign-off's own slack decides at both corners.
- Surviving mutants of the release run: in the tile, 29 (`xb_req_ivc[0]` of the request register stuck at
  1) and 90 (the ring node's `send_answer` stuck at 1), and in the top's control draw, 96 (a reset constant
  of `peer_up_q` in tile 0's front). The verification plan argues for each why the group's ports cannot
  show it.

## Releases

Each release's layouts come from its own commit. `make signoff` in a clean checkout of that commit, with
`build/` an empty folder, rebuilds its databases, which repeat exactly at the thread counts that the
Makefile pins.

| Release | Commit | Rebuild | Record |
|---|---|---|---|
| 1.6 | cb3ebf2 | `make signoff`, then `make handoff` | `runs/release_1.6.rst` |
| 1.5 | 8e002c3 | `make signoff`, then `make handoff` | `runs/release_1.5.rst` |
| 1.4 | 554ae43 | `make signoff`, then `make handoff` | `runs/release_1.4.rst`, `doc/release_1.4.rst` |
| 1.3 | aeeba8a | `make signoff` rebuilds release 1.2 and applies the ECO; `make handoff-eco` | `runs/release_1.3.rst` in that commit and this one |
| 1.2 | 3948dc9 | `make signoff`, then `make handoff` | `runs/release_1.2.rst` |

The commits of releases 1.2 and 1.3 still rebuild their recorded databases (the digests are in the run
record of release 1.3). The lock holds the limits of `signoff/` and the list of items that may stay open,
and no longer the sources of `rtl/` and `tb/`, so `signoff lock` passes on the commits of releases 1.2, 1.3,
1.4 and 1.5 as well as on this one. Release 1.3's record of its release run and its hand-off stand as its
sign-off.

The ECO flow of release 1.3 stays for the next change to a routed tile: `make eco-patch` derives the patch
from this release's routed netlist against the patched RTL's synthesis, `make eco-tile` places and routes the
added cells on this release's routed tile with every other cell locked, and `make eco-tile-views`,
`make pictures-eco` and `make eco-faults` follow. Each target stops with a message while `eco/` holds no
patch. It is outside `make signoff` and CI. The flow was last run in release 1.3's release run, at commit
aeeba8a, and release 1.6 is a new run of the whole flow.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on an empty build folder. It runs the reference
model's tests, the bench with coverage and mutants through the sign-off command, the reset state check, the
tile's flow through global placement with its floorplan and scan checks, a scan shift simulation,
equivalence of the placed tile against the RTL, early sign-off at both levels and the formal proofs of
`make prove-mutants`.

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make tile-final tile-views` | the tile from RTL to routed GDS, LEF, Liberty per corner and SPEF |
| `make top-final top-gds top-views` | the top with its eight tiles to a merged GDS |
| `make signoff` | both levels from a clean checkout, then both sign-off runs and the project's checks; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make project-checks` | the project's own checks of the routed layouts: flat timing, skew, scan phases, cell mix, utilization, spine, reset state, scan shift, idle power and static drop |
| `make top-spine-map` | the map of the global router's guides over the spine |
| `make model` | the protocol models (outside CI) |
| `make prove-mutants` | the formal proofs that surviving mutants cannot change the tile (SymbiYosys) |
| `make eco-patch`, `make eco-tile` | the ECO flow for a change to the routed tile, from the patches in `eco/` |
| `make handoff` | the hand-off files of the tile and the group, below |

You need the installed `signoff` command, which is the project's sign-off, the OpenROAD flow scripts with
the ASAP7 platform, Yosys with SymbiYosys and Yices, Verilator and KLayout, and the synthesis, layout,
simulation and equivalence tools listed with their versions in `tools/README.rst`. `make model` needs the
`rumur` package. Keep `build/` as a link to a cache folder of your own.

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
