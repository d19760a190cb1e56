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
around the spine that holds the top's logic (supply straps hidden). Release 1.3 keeps this top layout.

## Status

The group is not signed off: in the release run of release 1.3 both levels of release 1.2 and both levels
of the ECO give SIGNOFF PASS or stand open only on rows of `signoff/pending`, and every project check
passes except the spine check, whose final global route leaves two gcell edges over the router's
capacity in the top's layout, which release 1.3 keeps from release 1.2.

### Release 1.3

Release 1.3 is release 1.2 with the tile's five error counters holding at 0xFFFF_FFFF
(`doc/release_1.3.rst`), made as an ECO on release 1.2's routed tile (`doc/eco_1.3.rst`). Release 1.2's
RTL, bench and scripts stand unchanged, the change is a set of patches in `eco/`, and `make signoff`
rebuilds release 1.2, signs it off, applies the ECO and signs off the ECO group (`signoff/spp_tile_eco.toml`,
`signoff/spp_top_eco.toml`). The ECO adds 58 cells on the enables of five clock gates and moves no cell;
the top keeps release 1.2's netlist, placement and wires. Figures come from the release run of commit aeeba8a
recorded in `runs/release_1.3.rst`, which rebuilt release 1.2's databases unchanged before the ECO,
unless a row names another run.

![ECO cells on the routed tile](runs/spp_tile_eco_cells.png)

The ECO's 58 new cells (red) beside the five counters' clock gates that they drive, on release 1.2's routed
tile, drawn by `make pictures-eco` from the release run's layout.

| Target (specification) | Limit | Release 1.3 tile | Release 1.3 top or group | Release 1.2 (tile; top or group) | Run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks with frozen and goals | OPEN only on the two tool rows of the top's frozen table | PASS, 26 checks; PASS, 29 checks | `make signoff` |
| setup slack at SS, routed | ≥ 0 | +40.3 ps | +7.2 ps | +40.5 ps; +7.2 ps | sign-off |
| hold slack, every mode and corner | ≥ 0 | +8.5 ps | +7.3 ps | +8.5 ps; +7.3 ps | sign-off |
| flat timing of the group, every mode, SS and FF | ≥ 0 | | setup +10.5 ps (func, SS), hold +8.5 ps (FF) | +10.5 ps, +8.5 ps | `make check-flat-timing` |
| request and grant paths across the tile edge (flat, routed) | ≥ 0 | | request +10.5 ps, grant +41.3 ps | +10.5 ps, +41.3 ps | `make check-flat-timing` |
| ECO: cells added, removed, moved, resized | plan: ≤ 60, 0, 0, 0 | 58, 0, 0, 0 | 0 added or moved (top DEF equal to release 1.2's) | | sign-off frozen and goals, `make check-eco-top-unchanged` |
| ECO: nets routed again | plan: ≤ 250 tile, 0 top | 206 | 0 | | sign-off frozen, `make check-eco-top-unchanged` |
| equivalence with the patched RTL's synthesis | proved | pass | pass | | sign-off equiv |
| core skew across the group | ≤ 100 ps | | 88.2 ps SS, 59.1 ps FF | 87.9 ps, 59.0 ps | `make check-skew` |
| scan phase gaps | ≥ 0.8 ns | | 878.2 ps or more | 878.5 ps | `make check-scan-phases` |
| SLVT share | ≤ 35% of cells | 3.6% | 4.4% | 3.6%; 4.4% | `make check-cell-mix` |
| hold buffer area | < 8% | 7.03% | 0.81% | 7.03%; 0.81% | `make check-cell-mix` |
| tile utilization, routed | 52% ± 1 | 51.9% | | 51.85% | `make check-utilization` |
| idle against full-load power | ≤ 15% | 9.03% | 8.32% | 9.03%; 8.32% | `make check-power` |
| static drop at 1.25 times peak, tile and top added | ≤ 3% per rail | 0.473% / 0.489% | 2.159% VDD, 2.089% VSS | 2.159%, 2.089% | `make check-ir` |
| static drop in shift, tile and top added | ≤ 3% per rail | 0.128% / 0.130% | 0.571% / 0.555% | 0.571%, 0.555% | `make check-ir` |
| spine congestion | no overflow | | 2 horizontal gcell edges over capacity (open, release 1.2's top) | 2 | `make check-spine` |
| DRC on three draws of the sampled windows | no class beyond a stock block's | pass, default draw and seeds 2 and 3 | pass, default draw and seeds 2 and 3 | pass, three draws each | sign-off drc, `--seed` |
| scan shift through every chain | pass | 8 chains | 68 chains of the ECO netlists | pass | `make scan-shift-top` |
| reset state from an unknown start | no unknown control output | pass (patched RTL) | pass (patched RTL) | pass | `make xprop` |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | 30 of 30, 19 of 20 | 29 of 30, 18 of 20; 30 of 30, 19 of 20 | sign-off mutants |
| stuck-at faults of the ECO's new cells detected in capture | none set | 496 of 500 (99.2%) | | | `make eco-faults` |

Tile power is 5.29 mW at the workload (5.28 mW in release 1.2). The table of runs is in
`runs/README.rst`, and release 1.2's figures and its own release run stay in `runs/release_1.2.rst`.

Open items stand in `signoff/pending` with their figures and causes. Also open, and not in that file:

- The spine's middle is filled to the router's capacity over its whole height. The trials moved one to
  six single-track overflows among its gcells without clearing them all (`runs/clock_and_supply_1.2.rst`,
  picture `runs/spp_top_spine_use.png` from `make top-spine-map`, white at 26 guides on an edge).
- The sign-off's frozen check stops on the ECO top, whose DEF is release 1.2's byte for byte ("frozen.start
  is the final layout itself"), so the top's frozen table and its goals stand as `tool:` rows of
  `signoff/pending`, and `make check-eco-top-unchanged` stands in for them. Tried again with sign-off 1.6d,
  the check stopped the same way, and release 1.2's routed database can't serve as its start, since the
  sign-off's OpenROAD can't read it.
- Fault coverage in scan capture is measured only for the ECO's 58 new cells (`make eco-faults`:
  496 of 500 stuck-at faults detected; the four others only open a gate where its registers reload their
  own values). No ATPG patterns exist for the rest of the group.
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
  stuck at 1) is proved equivalent on the whole tile by `make prove-mutants`, and on the patched RTL by
  `make prove-mutants-eco`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on an empty build folder. It runs the reference
model's tests, the bench with coverage and mutants through the sign-off command, the reset state check, the tile's flow
through global placement with its floorplan and scan checks, a scan shift simulation, equivalence of the
placed tile against the RTL, early sign-off at both levels, the formal proofs of `make prove-mutants`, and
for the release 1.3 ECO the model's tests, the bench and the formal proof on the patched copy of the
sources.

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make tile-final tile-views` | the tile from RTL to routed GDS, LEF, Liberty per corner and SPEF |
| `make top-final top-gds top-views` | the top with its eight tiles to a merged GDS |
| `make signoff` | both levels from a clean checkout, then both sign-off runs and the project's checks, then `make signoff-eco`; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make eco-top` | the release 1.3 ECO: patched sources, the derived patch, the ECO tile and the group with it |
| `make signoff-eco` | the ECO's two sign-off runs and the project checks on the ECO group (`make eco-project-checks`) |
| `make project-checks` | the project's own checks of the routed layouts: flat timing, skew, scan phases, cell mix, utilization, spine, reset state, scan shift, idle power and static drop |
| `make model` | the protocol models (outside CI) |
| `make prove-mutants` | the formal proofs that surviving mutants cannot change the tile (SymbiYosys) |
| `make eco-faults` | stuck-at coverage of the ECO's new cells in scan capture, after `make eco-top` |
| `make pictures-eco` | the picture of the ECO's new cells on the routed tile, `runs/spp_tile_eco_cells.png` |
| `make handoff` | the hand-off files of the tile and the group, below; `make handoff-eco` writes release 1.3's into `build/eco/handoff/` |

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
