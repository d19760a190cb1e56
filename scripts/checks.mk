# Project checks of the layouts

# Keep the default goal of the including Makefile
# An include read before its first rule would otherwise make check-flat-timing the default goal.
checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: check-flat-timing check-skew check-scan-phases check-cell-mix check-utilization check-spine check-layouts \
        scan-chains-tile scan-chains-top

LAYOUT_CHECKS = $(BUILD)/checks
LAYOUT_CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_VIEWS)/spp_tile.lef

# Pick the newest layout of each level
# A stage that the flow has run again is newer than the stages after it, which are then stale.
newest = $(firstword $(shell ls -t $(wildcard $(1)) 2>/dev/null))
CHECK_TILE_LAYOUT ?= $(call newest,$(addprefix $(TILE_RESULTS)/,3_5_place_dp.odb 4_cts.odb 5_route.odb 6_final.odb))
CHECK_TOP_LAYOUT ?= $(call newest,$(addprefix $(TOP_RESULTS)/,3_6_place_repair_timing.odb 4_cts.odb 5_route.odb \
    6_final.odb))

# Flat group timing, skew and scan phases at SS and FF
# Each check keeps its own views, so that they can run side by side.
FLAT_CONSTRAINTS ?= constraints
FLAT_CLOCKS ?= auto
FLAT_CORNERS ?= ss ff
flat_check = @$(PYTHON) scripts/flat_group.py $(1) --runner "$(ROUTER_RUN)" \
    --top-layout "$(CHECK_TOP_LAYOUT)" --tile-layout "$(CHECK_TILE_LAYOUT)" \
    --slow-libs "$(SLOW_LIBS)" --fast-libs "$(subst _SS_,_FF_,$(SLOW_LIBS))" --constraints $(FLAT_CONSTRAINTS) \
    --platform-dir $(PLATFORM_DIR) --rcx-rules $(PLATFORM_DIR)/rcx_patterns.rules --clocks $(FLAT_CLOCKS) \
    --corners $(FLAT_CORNERS) --work $(LAYOUT_CHECKS)/$(2) --report $(LAYOUT_CHECKS)/$(2).txt

check-flat-timing check-skew check-scan-phases check-layouts: THREADS := 4

check-flat-timing:
	$(call flat_check,timing,flat_timing)

check-skew:
	$(call flat_check,skew,skew)

check-scan-phases:
	$(call flat_check,phases,scan_phases)

# export_layout: database, DEF
# A file beside the DEF names its database, and a DEF newer than the same database is kept.
define export_layout
	@mkdir -p $(dir $(2))
	@if [ -n "$(1)" ] && [ "$(2)" -nt "$(1)" ] && [ "$$(cat $(basename $(2)).source 2>/dev/null)" = "$(1)" ]; then \
	    echo "checks: $(2) is newer than $(1), kept"; \
	else echo "checks: writing $(2) from $(1)"; rm -f $(basename $(2)).source; \
	    LAYOUT="$(1)" DEF=$(2) VERILOG=$(basename $(2)).v $(ROUTER_RUN) flow/write_layout.tcl \
	    > $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; exit 1; }; \
	    echo "$(1)" > $(basename $(2)).source; fi
endef

# Write both levels as DEF
check-layouts:
	$(call export_layout,$(CHECK_TILE_LAYOUT),$(LAYOUT_CHECKS)/layouts/spp_tile.def)
	$(call export_layout,$(CHECK_TOP_LAYOUT),$(LAYOUT_CHECKS)/layouts/spp_top.def)

# SLVT share and hold buffer area of each level
CHECK_TILE_DEF ?= $(LAYOUT_CHECKS)/layouts/spp_tile.def
CHECK_TOP_DEF ?= $(LAYOUT_CHECKS)/layouts/spp_top.def

check-cell-mix: check-layouts
	@$(PYTHON) scripts/check_cell_mix.py --layout spp_tile=$(CHECK_TILE_DEF) --layout spp_top=$(CHECK_TOP_DEF) \
	    $(addprefix --lef ,$(LAYOUT_CHECK_LEFS)) --report $(LAYOUT_CHECKS)/cell_mix.txt

# Tile utilization and the channels between tiles
check-utilization: check-layouts
	@$(PYTHON) scripts/check_utilization.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) \
	    $(addprefix --lef ,$(LAYOUT_CHECK_LEFS)) --report $(LAYOUT_CHECKS)/utilization.txt

# Spine cut count and the congestion of the top's last global route
# The router writes a congestion report only when a route ends with overflow, so the route's log must
# confirm a route without one. Guides and log are passed only when the top's layout is past placement
# and they are newer than the clock trees they were routed on. A placed top, or one whose trees were
# built again, fails the check until it is routed again.
after_trees = $(if $(filter 3_%,$(notdir $(CHECK_TOP_LAYOUT))),,$(shell test -f $(1) && \
    test $(1) -nt $(TOP_RESULTS)/4_cts.odb && echo $(1)))
CHECK_TOP_GUIDES ?= $(call after_trees,$(TOP_RESULTS)/route.guide)
CHECK_TOP_GRT_LOG ?= $(call after_trees,$(BUILD)/spp_top/orfs/logs/asap7/spp_top/base/5_1_grt.log)
TOP_ROUTER_REPORTS = $(BUILD)/spp_top/orfs/reports/asap7/spp_top/base
CHECK_TOP_CONGESTION ?= $(TOP_ROUTER_REPORTS)/congestion_final.rpt

check-spine: check-layouts
	@$(PYTHON) scripts/check_spine.py --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(LAYOUT_CHECK_LEFS)) \
	    $(addprefix --guides ,$(CHECK_TOP_GUIDES)) $(addprefix --log ,$(CHECK_TOP_GRT_LOG)) \
	    --written-pattern '$(ROUTER_WRITTEN)' \
	    --congestion-report $(CHECK_TOP_CONGESTION) --report $(LAYOUT_CHECKS)/spine.txt

# Scan chain definitions
# A definition is written from a netlist only where the stitch's chain lists agree with it. Each tile
# instance takes the tile's list, and the top's own chains take the top's list.
SCAN_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_TILE_CHAINS ?= $(BUILD)/spp_tile/scan_chains.txt
SCAN_TOP_CHAINS ?= $(BUILD)/spp_top/scan_chains.txt \
    $(foreach tile,0 1 2 3 4 5 6 7,u_tile$(tile)=$(BUILD)/spp_tile/scan_chains.txt)
scan_define = mkdir -p $(dir $(2)) && $(PYTHON) tests/scan/scan_chains.py $(addprefix --netlist ,$(1)) \
    $(addprefix --chains ,$(3)) $(addprefix --cells ,$(SCAN_CELL_MODELS)) --write-definition $(2)

scan-chains-tile:
	$(call scan_define,$(SCAN_TILE_NETLIST),$(SCAN_TILE_DEFINITION),$(SCAN_TILE_CHAINS))

scan-chains-top:
	$(call scan_define,$(SCAN_TOP_NETLISTS),$(SCAN_TOP_DEFINITION),$(SCAN_TOP_CHAINS))

.DEFAULT_GOAL := $(checks_default_goal)
