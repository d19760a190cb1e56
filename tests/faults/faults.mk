# Stuck-at faults of an ECO's added cells in scan capture

ECO_TILE_NETLIST ?= $(ECO_TILE_FINAL)/spp_tile.v
ECO_PATCH ?= $(ECO_TILE)/patch.json
FAULTS_OUT ?= $(ECO)/faults
FAULTS_JOBS := 4

.PHONY: eco-faults

# Measure the coverage on the routed ECO tile
# The netlist and the patch are read as they stand and are not rebuilt here, so run make eco-tile first.
eco-faults: eco-patches
	@echo "faults: added cells of $(ECO_PATCH) in $(ECO_TILE_NETLIST)"
	$(PYTHON) tests/faults/eco_capture_faults.py --netlist $(ECO_TILE_NETLIST) --patch $(ECO_PATCH) \
	    --constraints constraints/spp_tile.capture.sdc --liberty $(TILE_TYPICAL_LIBS) \
	    --jobs $(FAULTS_JOBS) --out $(FAULTS_OUT)
