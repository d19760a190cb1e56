# Block flow for a functional change as an ECO on the routed tile
#
# The patches in eco/ are applied to a copy of the sources in the build folder, and that copy is the ECO's
# design, bench and model. The patch of the routed tile is derived from this release's routed netlist against
# the patched RTL's synthesis, and the added cells are placed with every other cell locked, routed
# incrementally, filled and written out with their views. Release 1.3's functional change was made this way
# and its patches now stand in the sources, so eco/ holds no patch and every target here stops with a
# message until the next change's patches are put there.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.py tests/cases/* tests/formal/*))
ECO_TILE_RTL = $(call rtl_files,$(wildcard $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/tile/*.sv))

.PHONY: eco-src eco-synth eco-patch eco-tile eco-tile-views eco-patches

# Stop when eco/ holds no patch
eco-patches:
	@if [ -z "$(ECO_PATCHES)" ]; then \
	    echo "eco: eco/ holds no patch (*.patch); put the change's RTL, bench, model and formal patches there first"; \
	    exit 1; \
	fi

# Patched copy of the sources, with the design descriptions pointed at it
eco-src: eco-patches $(ECO)/stamps/src.done

$(ECO)/stamps/src: eco-patches FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_COPIED) $(ECO_PATCHES) designs/spp_tile.json designs/spp_top.json \
	    eco/eco_design.py

$(ECO)/stamps/src.done: $(ECO)/stamps/src
	@echo "eco: patched copy of the sources in $(ECO_SRC)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/eco_design.py --source $(ECO_SRC) --out $(ECO)/designs designs/spp_tile.json designs/spp_top.json
	@touch $@

# Synthesis of the patched tile RTL, with the tile's own script and settings
ECO_SYNTH := $(ECO)/spp_tile/synth
eco-synth: eco-patches $(ECO_SYNTH)/spp_tile.v

$(ECO)/stamps/synth: $(ECO)/stamps/src.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO)/stamps/src constraints/spp_tile.func.sdc $(SYNTHESIS_SCRIPT) tools/tools.mk \
	    --setting VT="$(VT)" --setting DONT_USE="$(SYNTH_DONT_USE)"

$(ECO_SYNTH)/spp_tile.v: $(ECO)/stamps/synth
	$(call synthesize,spp_tile,$(ECO_TILE_RTL),constraints/spp_tile.func.sdc,$(ECO_SYNTH),,)

# Functional patch of the routed tile
# The difference between the routed netlist of this release and the patched RTL's synthesis gives the cells to add
# and the pins to move.
ECO_TILE := $(ECO)/spp_tile
eco-patch: eco-patches $(ECO_TILE)/patch.json

$(ECO)/stamps/patch: $(TILE)/stamps/final.done $(ECO_SYNTH)/spp_tile.v FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE_FINAL)/spp_tile.v $(ECO_SYNTH)/spp_tile.v eco/derive_patch.py eco/netlist.py \
	    --setting LIBS="$(SLOW_LIBS)"

$(ECO_TILE)/patch.json: $(ECO)/stamps/patch $(ECO_SYNTH)/spp_tile.v
	@echo "eco: patch of the routed tile from the patched RTL's synthesis"
	@mkdir -p $(ECO_TILE)
	$(PYTHON) eco/derive_patch.py --old $(TILE_FINAL)/spp_tile.v --new $(ECO_SYNTH)/spp_tile.v \
	    --liberty $(SLOW_LIBS) --out $@ > $(ECO_TILE)/patch.log 2>&1 || (tail -20 $(ECO_TILE)/patch.log; exit 1)
	@grep -E "becomes|agrees|clock gate|wrote" $(ECO_TILE)/patch.log | cut -c1-200

# ECO on the routed tile, then the tile's final steps and GDS
ECO_TILE_RESULTS := $(ECO_TILE)/orfs/results/asap7/spp_tile/base
ECO_TILE_FINAL := $(ECO_TILE)/final
ECO_TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/spp_tile/config.mk) WORK_HOME=$(abspath $(ECO_TILE)/orfs) \
    TILE_BUILD=$(abspath $(TILE)) ASAP7_USE_VT="$(VT)" OPENROAD_EXE=$(ROUTER) NUM_CORES=$(TILE_THREADS)
eco-tile: eco-patches $(ECO)/stamps/tile.done
$(ECO)/%: THREADS := $(TILE_THREADS)

$(ECO)/stamps/tile: $(ECO_TILE)/patch.json FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_TILE)/patch.json eco/tile_eco.tcl $(TILE)/stamps/final

$(ECO)/stamps/tile.done: $(ECO)/stamps/tile
	@echo "eco: cells added to the routed tile, routed and filled"
	@mkdir -p $(ECO_TILE_RESULTS) $(ECO_TILE)/reports
	START=$(TILE_RESULTS)/6_final.odb PATCH=$(ECO_TILE)/patch.tcl OUT=$(ECO_TILE_RESULTS)/5_route.odb \
	REPORTS=$(ECO_TILE)/reports $(ROUTER_RUN) eco/tile_eco.tcl > $(ECO_TILE)/eco.log 2>&1 \
	    || (tail -30 $(ECO_TILE)/eco.log; exit 1)
	@grep -E "^eco:" $(ECO_TILE)/eco.log | cut -c1-200
	cp $(TILE_RESULTS)/5_route.sdc $(ECO_TILE_RESULTS)/5_route.sdc
	$(ECO_TILE_FLOW) do-finish do-gds
	@mkdir -p $(ECO_TILE_FINAL)
	cp $(ECO_TILE_RESULTS)/6_final.def $(ECO_TILE_FINAL)/spp_tile.def
	cp $(ECO_TILE_RESULTS)/6_final.gds $(ECO_TILE_FINAL)/spp_tile.gds
	cp $(ECO_TILE_RESULTS)/6_final.v $(ECO_TILE_FINAL)/spp_tile.v
	$(call eco_report_tile,final,$(ECO_TILE_RESULTS)/6_final.odb)
	@touch $@

# eco_report_tile: stage, layout; each corner in a session of its own, on extracted wires
define eco_report_tile
	LAYOUT=$(2) PARASITICS=extracted LIBERTY="$(SLOW_LIBS)" CORNER=ss SDC=constraints/spp_tile.flow.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES) SPEF=$(ECO_TILE)/reports/$(1).spef \
	REPORT=$(ECO_TILE)/reports/$(1)_ss.txt $(ROUTER_RUN) flow/tile_report.tcl
	LAYOUT=$(2) PARASITICS=extracted LIBERTY="$(TILE_FAST_LIBS)" CORNER=ff SDC=constraints/spp_tile.flow.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(ECO_TILE)/reports/$(1).spef \
	REPORT=$(ECO_TILE)/reports/$(1)_ff.txt $(ROUTER_RUN) flow/tile_report.tcl
endef

# Abstract and timing views of the ECO tile
# Each corner is written in a session of its own, from the functional constraints without drivers.
ECO_TILE_VIEWS := $(ECO_TILE)/views
eco-tile-views: eco-patches $(ECO)/stamps/tile_views.done

$(ECO)/stamps/tile_views: $(ECO)/stamps/tile.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO)/stamps/tile $(ECO_TILE_RESULTS)/6_final.def constraints/spp_tile.func.sdc \
	    flow/tile_views.tcl

$(ECO)/stamps/tile_views.done: $(ECO)/stamps/tile_views
	@echo "eco: views of the ECO tile"
	TIMING_VIEW=1 LIBERTY="$(SLOW_LIBS)" CORNER=ss LAYOUT=$(ECO_TILE_RESULTS)/6_final.odb SDC=constraints/spp_tile.func.sdc \
	RCX_RULES=$(RCX_RULES) VIEW_DIR=$(ECO_TILE_VIEWS) LEF=$(ECO_TILE_VIEWS)/spp_tile.lef \
	SPEF=$(ECO_TILE_VIEWS)/spp_tile.spef $(ROUTER_RUN) flow/tile_views.tcl
	TIMING_VIEW=1 LIBERTY="$(TILE_FAST_LIBS)" CORNER=ff LAYOUT=$(ECO_TILE_RESULTS)/6_final.odb SDC=constraints/spp_tile.func.sdc \
	VIEW_DIR=$(ECO_TILE_VIEWS) SPEF=$(ECO_TILE_VIEWS)/spp_tile.spef $(ROUTER_RUN) flow/tile_views.tcl
	TIMING_VIEW=1 LIBERTY="$(TILE_TYPICAL_LIBS)" CORNER=tt LAYOUT=$(ECO_TILE_RESULTS)/6_final.odb SDC=constraints/spp_tile.func.sdc \
	VIEW_DIR=$(ECO_TILE_VIEWS) SPEF=$(ECO_TILE_VIEWS)/spp_tile.spef $(ROUTER_RUN) flow/tile_views.tcl
	@touch $@

# Picture of the ECO's added cells on the routed tile
.PHONY: pictures-eco
pictures-eco: eco-patches $(ECO)/stamps/tile.done
	$(PYTHON) scripts/eco_cells_map.py --def $(ECO_TILE_FINAL)/spp_tile.def --patch $(ECO_TILE)/patch.json \
	    --title "spp_tile ECO: added cells" --width 420 --bin 0.5 --out $(ECO)/spp_tile_eco_cells.png
