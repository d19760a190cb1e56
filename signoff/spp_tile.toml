include = ["signoff/spp_tile.limits.toml", "signoff/spp_tile.common.toml"]
design = "designs/spp_tile.json"

# The build folder follows the Makefile's BUILD (signoff run ... -D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/spp_tile/synth/spp_tile.v"
def = "$build/spp_tile/final/spp_tile.def"
gds = "$build/spp_tile/final/spp_tile.gds"

# Release 1.4's tile: 2,074 sites by 373 rows with its margins, 114.156 by 102.87 um (Plan, Tile sizing)
[[goal]]
figure = "die_area_um2"
max = 11743.3
