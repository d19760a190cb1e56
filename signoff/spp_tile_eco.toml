# Release 1.3: the saturating error counters, as an ECO on release 1.2's routed tile
include = ["signoff/spp_tile.limits.toml", "signoff/spp_tile.common.toml"]
design = "$build/eco/designs/spp_tile.json"

# The build folder follows the Makefile's BUILD (signoff run ... -D build=FOLDER)
[vars]
build = "build"

# The layout is release 1.2's with the ECO's cells, and equivalence is judged against the patched RTL's synthesis.
[files]
synth = "$build/eco/spp_tile/synth/spp_tile.v"
def = "$build/eco/spp_tile/final/spp_tile.def"
gds = "$build/eco/spp_tile/final/spp_tile.gds"

[frozen]
start = "$build/spp_tile/final/spp_tile.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
