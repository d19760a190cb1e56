# Release 1.3: the group with the ECO tile, on release 1.2's top layout
include = ["signoff/spp_top.limits.toml", "signoff/spp_top.power.toml", "signoff/spp_top.common.toml"]
design = "$build/eco/designs/spp_top.json"
patience = 3

# The build folder follows the Makefile's BUILD (signoff run ... -D build=FOLDER)
[vars]
build = "build"

# The top's netlist, placement and wires are release 1.2's, and its GDS holds the ECO tile's layout.
[files]
synth = "$build/spp_top/synth_layout/spp_top.v"
def = "$build/eco/spp_top/final/spp_top.def"
gds = "$build/eco/spp_top/final/spp_top.gds"

[[macro]]
name = "spp_tile"
lef = "$build/eco/spp_tile/views/spp_tile.lef"
gds = "$build/eco/spp_tile/final/spp_tile.gds"
lib = { slow = "$build/eco/spp_tile/views/spp_tile.ss.lib", typical = "$build/eco/spp_tile/views/spp_tile.tt.lib", fast = "$build/eco/spp_tile/views/spp_tile.ff.lib" }
report = "$build/signoff/spp_tile_eco.full/report.json"

[frozen]
start = "$build/spp_top/final/spp_top.def"
keep = ["netlist", "ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
