# Neston-SPP

Neston-SPP is the eight-port ingress group of a 64-port scale-up switch, built in ASAP7 for a core clock of
1.06 GHz (943 ps). Eight identical port tiles (`spp_tile`) each take one 256-bit flit a cycle from a
credit-based link, check its link CRC, look up its route, patch the head's header and link CRC, check the
end-to-end CRC and hold the flit in a per-VC skid buffer. The group top (`spp_top`) arbitrates the tiles
onto eight column channels through an 8x8 crossbar, and a register ring on its own clock reaches every tile.
At one flit per port per cycle the group carries 2.17 Tb/s raw. Sign-off covers functional, scan shift
and scan capture modes.

![Routed group](runs/spp_top_routed.png)

The routed group of release 1.7 (commit c59a9fb), drawn by `make pictures`: eight tiles in two rows
around the spine that holds the top's logic (supply straps hidden).

## Status

The group is signed off only if the release run of release 1.7 gives SIGNOFF PASS at both levels and every
project check passes. In that run both levels give SIGNOFF PASS (tile 27 checks, top 29), and every project
check passes except the spine check: the top's final global route leaves two gcell edges over the router's
capacity in the spine, one track each (release 1.6 also left two). The group is therefore not signed off, and
the spine row stays in `signoff/pending`.

Release 1.7 is the release (`runs/release_1.7.rst`). It gives a contended output VC back the rate that
release 1.6 lost for short packets, and meets every target that release 1.6 met.

### Release 1.7

- A contended output VC has a turn, which `xb_ready` shows to one waiting tile and which passes to the next
  waiting tile in the cycle in which the tile ahead of it asks. Two tiles that stream one-flit packets to
  one output VC now make it carry 0.8 flits a cycle (release 1.6: 0.5), three tiles 0.75 and eight 1.0, in
  equal shares, and packets of *n* flits still fill *n* of every *n* + 1 cycles. From a tile's first
  request every other tile is still granted at most one packet (Interface, Allocator and Fairness;
  Protocol models).
- A tile requests the flit after a head of a longer packet in the next cycle without waiting for
  `xb_ready`; the top grants it only with the lock and a credit (Interface, Crossbar interface).

The layout is a new run of the flow with release 1.6's outline, tile size (373 rows), bumps and grid. The
figures come from the release run of commit c59a9fb recorded in `runs/release_1.7.rst`, unless a row names
another run. Release 1.6's come from its own release run (`runs/release_1.6.rst`, commit cb3ebf2).

| Target (specification) | Limit | Release 1.7 tile | Release 1.7 top or group | Release 1.6 (tile; top or group) | Run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the die area goal | SIGNOFF PASS, 29 checks | PASS, 27 checks; PASS, 29 checks | `make signoff` |
| setup slack at SS, routed | ≥ 0 | +21.3 ps | +15.1 ps | +35.2 ps; +23.1 ps | sign-off |
| hold slack, every mode and corner | ≥ 0 | +7.4 ps | +16.7 ps | +10.9 ps; +13.3 ps | sign-off |
| flat timing of the group, every mode, SS and FF | ≥ 0 | | setup +10.9 ps (func, SS), hold +12.6 ps (FF) | +17.7 ps, +12.0 ps | `make check-flat-timing` |
| request and grant paths across the tile edge (flat, routed) | ≥ 0 | | request +17.6 ps, grant +40.6 ps | +17.7 ps, +52.4 ps | `make check-flat-timing` |
| core skew across the group | ≤ 100 ps | | 90.9 ps SS, 75.1 ps FF | 89.8 ps, 62.7 ps | `make check-skew` |
| scan phase gaps | ≥ 0.8 ns | | 898.7 ps or more | 894.2 ps or more | `make check-scan-phases` |
| SLVT share | ≤ 35% of cells | 3.3% | 5.5% | 5.7%; 5.6% | `make check-cell-mix` |
| hold buffer area | < 8%; plan of release 1.4: tile ≤ 3% | 1.67% (1,118 buffers) | 2.05% | 1.50%; 0.55% | `make check-cell-mix` |
| tile utilization, routed | 52% ± 1 | 51.4% | | 51.6% | `make check-utilization` |
| die area | tile: plan 11,743 um²; group ≤ 158,000 um², 1.55 to 1.65 | 11,743 um² (114.156 × 102.87 um) | 157,862 um², 1.585 to 1 | 11,743 um²; 157,862 um² | sign-off size and goals, `make check-utilization` |
| channels between tiles | ≤ 12 um | | 4.212 to 4.752 um | 4.212 to 4.752 um | `make check-utilization` |
| idle against full-load power | ≤ 15% | 9.48% | 9.92% | 10.00%; 10.12% | `make check-power` |
| static drop at 1.25 times peak, tile and top added | ≤ 3% per rail | 0.571% / 0.564% (0.457% / 0.451% at the peak, share 0.5%) | 2.128% VDD, 2.207% VSS | 0.549% / 0.536%; 2.149%, 2.164% | `make check-ir` |
| static drop in shift, tile and top added | ≤ 3% per rail | 0.176% / 0.173% | 0.573% / 0.572% | 0.134% / 0.122%; 0.560% / 0.542% | `make check-ir` |
| spine congestion | no overflow | | 2 horizontal gcell edges over capacity, one track each (open) | 2 | `make check-spine` |
| DRC on three draws of the sampled windows | no class beyond a stock block's | pass, default draw and seeds 2 and 3 | pass, default draw and seeds 2 and 3 | pass, three draws each | sign-off drc, `--seed` |
| scan shift through every chain | pass | 8 chains | 68 chains | pass | `make scan-shift-top` |
| head latency, throughput | ≤ 8 cycles, 1 flit per port per cycle | | 7 cycles, 1 flit | 7 cycles, 1 flit | sign-off bench |
| contended output VC, two tiles streaming one-flit packets | ≥ 0.75 flits a cycle, equal shares | | 0.800, 1,200 and 1,200 packets in 3,000 cycles | 0.500 | sign-off bench (allocation) |
| reset state from an unknown start | no unknown control output | pass | pass | pass | `make xprop` |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 | 29 of 30, 19 of 20; 30 of 30, 19 of 20 | sign-off mutants |

Tile power is 5.24 mW at the workload in the sign-off's power check (5.36 mW in release 1.6). The table of
runs is in `runs/README.rst`.

Open items stand in `signoff/pending` with their figures and causes. Also open, and not in that file:

- The spine's middle is still filled to the router's capacity in the column bands, with a mean use of
  22.0 guides per gcell edge at x 251.9 um and 38.2% of edges at 26 or more (`runs/spp_top_spine_use.png`,
  from `make top-spine-map`, white at 26 guides on an edge).
- Two or three tiles that stream one-flit packets still lose one cycle in every five or four: the waiting
  set empties when its last member is granted, and the granted tile's next head meets another tile's head
  in one cycle (design review row R17-6). A tile whose turn comes while the packet ahead of it is longer
  than one flit is refused once and loses two cycles of its other VCs (row R17-5). Two tiles that each
  have the turn on one output VC and ask first for the other's can stall a channel for up to three cycles
  (Protocol models).
- The pipeline model checks the tile's VC pick with two tiles of three VCs, not four, and its packet bound
  with one-flit packets from every tile on two output VCs was not tried with the turns, having taken more
  than five minutes under release 1.6's rules (Protocol models). The bench holds the first-request bound
  only through a count from each head's arrival, limited to one packet in the phases where every tile
  streams, because the crossbar requests lie inside the design; in other traffic that count can exceed the
  count from the first request (Verification plan, Testbench).
- The bench's runs take 55 s in the top's sign-off, over the 40 s at which the sign-off notes that gate
  simulation and mutants slow down.
- Fault coverage in scan capture was measured only for release 1.3's ECO cells (`make eco-faults` in that
  release's run: 496 of 500). No ATPG patterns exist for the group.
- The tiles are balanced to the top at SS, and the sign-off's own slack decides at both corners.
- Surviving mutants of the release run: in the tile, 29 (`xb_req_ivc[0]` of the request register stuck at
  1) and 90 (the ring node's `send_answer` stuck at 1), and in the top's control draw, 96 (a reset constant
  of `peer_up_q` in tile 0's front). The verification plan argues for each why the group's ports cannot
  show it. The tile's check set aside two control mutants by its rule, without proof (96, `flit_in_t3`
  stuck at 1, and 101, `lnk_valid` stuck at 1 in `spp_tile_front.sv`), and drew others in their place.

## Releases

Each release's layouts come from its own commit. `make signoff` in a clean checkout of that commit, with
`build/` an empty folder, rebuilds its databases, which repeat exactly at the thread counts that the
Makefile pins.

| Release | Commit | Rebuild | Record |
|---|---|---|---|
| 1.7 | c59a9fb | `make signoff`, then `make handoff` | `runs/release_1.7.rst` |
| 1.6 | cb3ebf2 | `make signoff`, then `make handoff` | `runs/release_1.6.rst` |
| 1.5 | 8e002c3 | `make signoff`, then `make handoff` | `runs/release_1.5.rst` |
| 1.4 | 554ae43 | `make signoff`, then `make handoff` | `runs/release_1.4.rst`, `doc/release_1.4.rst` |
| 1.3 | aeeba8a | `make signoff` rebuilds release 1.2 and applies the ECO; `make handoff-eco` | `runs/release_1.3.rst` in that commit and this one |
| 1.2 | 3948dc9 | `make signoff`, then `make handoff` | `runs/release_1.2.rst` |

The commits of releases 1.2 and 1.3 still rebuild their recorded databases (the digests are in the run
record of release 1.3). The lock holds the limits of `signoff/` and the list of items that may stay open,
and no longer the sources of `rtl/` and `tb/`, so `signoff lock` passes on the commits of releases 1.2, 1.3,
1.4, 1.5 and 1.6 as well as on this one. Release 1.3's record of its release run and its hand-off stand as its
sign-off.

The ECO flow of release 1.3 stays for the next change to a routed tile: `make eco-patch` derives the patch
from this release's routed netlist against the patched RTL's synthesis, `make eco-tile` places and routes the
added cells on this release's routed tile with every other cell locked, and `make eco-tile-views`,
`make pictures-eco` and `make eco-faults` follow. Each target stops with a message while `eco/` holds no
patch. It is outside `make signoff` and CI. The flow was last run in release 1.3's release run, at commit
aeeba8a, and release 1.7 is a new run of the whole flow.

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
