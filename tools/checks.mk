# Scan shift and reset state checks in Poppy

CHECK_THREADS := 4
CHECK_WORK ?= $(BUILD)/checks
CHECK_RUN = FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON)

.PHONY: scan-shift-tile scan-shift-top xprop xprop-top xprop-tile

# Scan shift through the placed tile, by its chain definition
SCAN_TILE_NETLIST ?= $(BUILD)/spp_tile/placed.v
SCAN_TILE_DEFINITION ?= $(BUILD)/checks/scan_chains/spp_tile.chains

scan-shift-tile:
	$(CHECK_RUN) tools/check_scan_shift.sh --work $(CHECK_WORK)/scan_tile --threads $(CHECK_THREADS) \
	    --netlist $(SCAN_TILE_NETLIST) --definition $(SCAN_TILE_DEFINITION)

# Scan shift through the group, by the group's chain definition
SCAN_TOP_NETLISTS ?= $(BUILD)/spp_top/placed.v $(BUILD)/spp_tile/placed.v
SCAN_TOP_DEFINITION ?= $(BUILD)/checks/scan_chains/spp_top.chains

scan-shift-top:
	$(CHECK_RUN) tools/check_scan_shift.sh --work $(CHECK_WORK)/scan_top --threads $(CHECK_THREADS) \
	    $(addprefix --netlist ,$(SCAN_TOP_NETLISTS)) --definition $(SCAN_TOP_DEFINITION)

# Reset state of the RTL from an unknown start
# XPROP_ROOT takes the design's files from a copy of the source tree.
XPROP_ROOT ?= .

xprop: xprop-top xprop-tile

xprop-top:
	$(CHECK_RUN) tools/check_xprop.sh --design designs/spp_top.json --testbench tests/xprop/xprop_top_tb.sv \
	    --work $(CHECK_WORK)/xprop_top --root $(XPROP_ROOT) --threads $(CHECK_THREADS)

xprop-tile:
	$(CHECK_RUN) tools/check_xprop.sh --design designs/spp_tile.json --testbench tests/xprop/xprop_tile_tb.sv \
	    --work $(CHECK_WORK)/xprop_tile --root $(XPROP_ROOT) --threads $(CHECK_THREADS)
