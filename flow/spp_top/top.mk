# Group top layout

.PHONY: top-tile-views top-synth-layout top-floorplan top-global-place top-check top-place top-timing \
        top-flat-loop top-flat-final top-cts top-clocks top-global-route top-route top-final top-gds top-views top-signoff \
        clean-top-layout

TOP_LAYOUT_FLOW := flow/spp_top
TOP_VIEWS := $(TOP)/tile_views
TOP_SYNTH_LAYOUT := $(TOP)/synth_layout
TOP_RESULTS := $(TOP)/orfs/results/asap7/spp_top/base
TOP_REPORTS := $(TOP)/reports
TOP_LIBS = $(SLOW_LIBS) $(TOP_VIEWS)/spp_tile.ss.lib
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TOP_FAST_LIBS = $(FAST_LIBS) $(TOP_VIEWS)/spp_tile.ff.lib
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Pin the top's flow to its thread count
TOP_THREADS := 6
top-% $(TOP)/%: THREADS := $(TOP_THREADS)

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(TOP_LAYOUT_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP)/orfs) \
    TOP_BUILD=$(abspath $(TOP)) ASAP7_USE_VT="$(VT)" OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS)

# Tile views
# The tile's own views, from its routed layout, are taken as they are once its final run has written all
# of them. Until then they are written here from the placed tile, or from its floorplan, whose size and
# pins are already fixed, each corner in a session of its own. The choice is made when the step runs, not
# when make reads this file: from a clean checkout, make signoff reads it before the tile is routed, and
# the top was then built on the placed tile's views, which have no clock tree inside.
TILE_FINAL_VIEWS := $(addprefix $(TILE)/views/spp_tile.,lef ss.lib ff.lib tt.lib spef)
TILE_VIEWS_FINAL = $(if $(filter-out $(wildcard $(TILE_FINAL_VIEWS)),$(TILE_FINAL_VIEWS)),,yes)
tile_views_final = ( for view in $(TILE_FINAL_VIEWS); do test -f $$view || exit 1; done )
TILE_VIEW_SOURCE = $(firstword $(wildcard $(TILE_RESULTS)/3_5_place_dp.odb) $(TILE_RESULTS)/2_floorplan.odb)
top-tile-views: $(TOP)/stamps/tile_views.done

$(TOP)/stamps/tile_views: FORCE
	@if $(tile_views_final); then \
	    $(PYTHON) flow/stamp.py $@ $(TILE_FINAL_VIEWS); \
	else \
	    $(PYTHON) flow/stamp.py $@ $(TILE_VIEW_SOURCE) constraints/spp_tile.func.sdc \
	        $(TOP_LAYOUT_FLOW)/tile_views.tcl --setting VT="$(VT)"; \
	fi

$(TOP)/stamps/tile_views.done: $(TOP)/stamps/tile_views
	@mkdir -p $(TOP_VIEWS)
	@if $(tile_views_final); then \
	    echo "layout: tile views from $(TILE)/views"; \
	    rm -f $(TOP_VIEWS)/spp_tile.placed.spef; \
	    cp $(TILE_FINAL_VIEWS) $(TOP_VIEWS)/; \
	else \
	    echo "layout: tile views from $(TILE_VIEW_SOURCE)"; \
	    rm -f $(TOP_VIEWS)/spp_tile.placed.spef $(TOP_VIEWS)/spp_tile.spef; \
	    TIMING_VIEW=1 LIBERTY="$(SLOW_LIBS)" TILE_LAYOUT=$(TILE_VIEW_SOURCE) TILE_SDC=constraints/spp_tile.func.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(TOP_VIEWS) CORNER=ss LEF=$(TOP_VIEWS)/spp_tile.lef \
	    SPEF=$(TOP_VIEWS)/spp_tile.placed.spef $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/tile_views.tcl && \
	    TIMING_VIEW=1 LIBERTY="$(FAST_LIBS)" TILE_LAYOUT=$(TILE_VIEW_SOURCE) TILE_SDC=constraints/spp_tile.func.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(TOP_VIEWS) CORNER=ff $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/tile_views.tcl && \
	    TIMING_VIEW=1 LIBERTY="$(TYPICAL_LIBS)" TILE_LAYOUT=$(TILE_VIEW_SOURCE) TILE_SDC=constraints/spp_tile.func.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(TOP_VIEWS) CORNER=tt $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/tile_views.tcl; \
	fi
	@touch $@

# Top synthesis against the tile's slow view
top-synth-layout: $(TOP_SYNTH_LAYOUT)/spp_top.v

$(TOP)/stamps/synth_layout: $(TOP)/stamps/tile_views.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_RTL) constraints/spp_top.func.sdc $(SYNTHESIS_SCRIPT) \
	    $(TOP_VIEWS)/spp_tile.ss.lib --setting VT="$(VT)" --setting DONT_USE="$(SYNTH_DONT_USE)"

# The view is the last library, and only this netlist reads it.
$(TOP_SYNTH_LAYOUT)/spp_top.v: private SLOW_LIBS += $(TOP_VIEWS)/spp_tile.ss.lib
$(TOP_SYNTH_LAYOUT)/spp_top.v: $(TOP)/stamps/synth_layout
	$(call synthesize,spp_top,$(TOP_RTL),constraints/spp_top.func.sdc,$(TOP_SYNTH_LAYOUT),,spp_tile)

# Top floorplan: outline, tiles, regions, taps and power grid
top-floorplan: $(TOP)/stamps/floorplan.done

$(TOP)/floorplan/floorplan.mk: $(TOP_SYNTH_LAYOUT)/spp_top.v $(TOP)/stamps/tile_views.done $(TOP_LAYOUT_FLOW)/floorplan.py
	$(PYTHON) $(TOP_LAYOUT_FLOW)/floorplan.py --netlist $(TOP_SYNTH_LAYOUT)/spp_top.v \
	    --tile-lef $(TOP_VIEWS)/spp_tile.lef --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS)) --out $(TOP)/floorplan
	@tail -n +2 signoff/spp_top.power.toml | cmp -s - $(TOP)/floorplan/power_sources.toml || \
	    { echo "floorplan: the feed points in signoff/spp_top.power.toml differ from $(TOP)/floorplan/power_sources.toml"; exit 1; }

$(TOP)/stamps/floorplan: $(TOP)/floorplan/floorplan.mk FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_SYNTH_LAYOUT)/spp_top.v constraints/spp_top.func.sdc \
	    $(TOP)/floorplan/floorplan.mk $(TOP)/floorplan/pins.tcl $(TOP_VIEWS)/spp_tile.lef \
	    $(TOP_VIEWS)/spp_tile.ss.lib $(TOP_VIEWS)/spp_tile.ff.lib $(TOP_LAYOUT_FLOW)/config.mk \
	    $(TOP_LAYOUT_FLOW)/macros.tcl $(TOP_LAYOUT_FLOW)/column_fences.tcl $(TOP_LAYOUT_FLOW)/tapcell.tcl \
	    $(TOP_LAYOUT_FLOW)/pdn.tcl $(TOP_LAYOUT_FLOW)/spine_vias.tcl flow/scan/swap.tcl --setting VT="$(VT)"

$(TOP)/stamps/floorplan.done: $(TOP)/stamps/floorplan
	@echo "layout: floorplan, tiles, taps and power grid of spp_top"
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH_LAYOUT)/spp_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/spp_top.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	@touch $@

# Top global placement, with the top's own scan chains stitched after its first pass
top-global-place: $(TOP)/stamps/global_place.done

$(TOP)/stamps/global_place: $(TOP)/stamps/floorplan.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP)/stamps/floorplan flow/scan/stitch.tcl flow/connect_supplies.tcl $(TOP_LAYOUT_FLOW)/post_global_place.tcl \
	    flow/check_placed.tcl tools/top_check_placed.tcl flow/write_layout.tcl

# Check the globally placed top
# The run fails on an unconstrained endpoint, a constraint that matches nothing, a misplaced tile
# or an unconnected supply pin.
define top_check
	LAYOUT=$(TOP_RESULTS)/3_3_place_gp.odb LIBERTY="$(TOP_LIBS)" SDC=constraints/spp_top.func.sdc \
	STAGE=global REPORT=$(TOP_REPORTS)/check_global_place.txt $(ROUTER_RUN) tools/top_check_placed.tcl
	LAYOUT=$(TOP_RESULTS)/3_3_place_gp.odb DEF=$(TOP)/global_place.def VERILOG=$(TOP)/global_place.v \
	    $(ROUTER_RUN) flow/write_layout.tcl
endef

$(TOP)/stamps/global_place.done: $(TOP)/stamps/global_place
	@echo "layout: global placement of spp_top"
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(top_check)
	@touch $@

top-check:
	$(top_check)

# Top repair, detailed placement and setup repair
# Setup is repaired once after detailed placement, because the placement steps only buffer for slew.
TOP_PLACED := $(TOP_RESULTS)/3_6_place_repair_timing.odb
top-place: $(TOP)/stamps/place.done

$(TOP)/stamps/place: $(TOP)/stamps/global_place.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP)/stamps/global_place tools/top_repair.tcl tools/top_aim.tcl flow/report_timing.tcl \
	    tools/top_post_resize.tcl flow/port_buffers.tcl $(TOP_LAYOUT_FLOW)/post_place_repair.tcl

$(TOP)/stamps/place.done: $(TOP)/stamps/place
	@echo "layout: repair, detailed placement and setup repair of spp_top"
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	LAYOUT=$(TOP_PLACED) DEF=$(TOP)/placed.def VERILOG=$(TOP)/placed.v $(ROUTER_RUN) flow/write_layout.tcl
	LAYOUT=$(TOP_PLACED) LIBERTY="$(TOP_LIBS)" SDC=constraints/spp_top.func.sdc STAGE=detailed \
	REPORT=$(TOP_REPORTS)/check_placed.txt $(ROUTER_RUN) tools/top_check_placed.tcl
	@touch $@

# Placed timing at the slow corner, with the tile as its timing view
top-timing: $(TOP)/stamps/place.done
	LAYOUT=$(TOP_PLACED) LIBERTY="$(TOP_LIBS)" SDC=constraints/spp_top.func.sdc \
	REPORT=$(TOP_REPORTS)/placed_timing.txt PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER_RUN) flow/report_timing.tcl

# Flat timing of the request and grant paths across the tile edge
# The tile's netlist and parasitics must come from the same layout: its routed ones once its final views
# are taken, else its placed ones, whose parasitics the views step writes.
TILE_FLAT_NETLIST = $(if $(TILE_VIEWS_FINAL),$(TILE)/final/spp_tile.v,$(TILE)/placed.v)
TILE_FLAT_SPEF = $(if $(TILE_VIEWS_FINAL),$(TOP_VIEWS)/spp_tile.spef,$(TOP_VIEWS)/spp_tile.placed.spef)
top-flat-loop: $(TOP)/stamps/place.done $(TOP)/stamps/tile_views.done
	@test -f $(TILE_FLAT_SPEF) || (echo "flat paths: no parasitics of the tile in $(TILE_FLAT_SPEF)"; exit 1)
	LAYOUT=$(TOP_PLACED) SPEF=$(TOP)/placed.spef LIBERTY="$(TOP_LIBS)" SDC=constraints/spp_top.func.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/estimate_parasitics.tcl
	LIBERTY="$(SLOW_LIBS)" TOP_NETLIST=$(TOP)/placed.v TOP_SPEF=$(TOP)/placed.spef \
	TILE_NETLIST=$(TILE_FLAT_NETLIST) TILE_SPEF=$(TILE_FLAT_SPEF) SDC=constraints/spp_top.func.sdc \
	REPORT=$(TOP_REPORTS)/flat_loop.txt $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/flat_loop.tcl

# Top clock trees, then setup and hold repair at both corners
# The trees start from the placement that setup repair left, which the flow does not copy on by itself.
TOP_CTS := $(TOP_RESULTS)/4_cts.odb
top-cts: $(TOP)/stamps/cts.done

$(TOP)/stamps/cts: $(TOP)/stamps/place.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP)/stamps/place tools/top_cts.tcl tools/top_aim.tcl \
	    $(TOP_LAYOUT_FLOW)/tree_clocks.tcl $(TOP_LAYOUT_FLOW)/post_cts.tcl $(TOP_LAYOUT_FLOW)/balance_scan.tcl \
	    $(TOP_LAYOUT_FLOW)/view_insertion.tcl

$(TOP)/stamps/cts.done: $(TOP)/stamps/cts
	@echo "layout: clock trees and repair of spp_top"
	cp $(TOP_PLACED) $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-4_1_cts do-4_cts
	LAYOUT=$(TOP_CTS) DEF=$(TOP)/cts.def VERILOG=$(TOP)/cts.v $(ROUTER_RUN) flow/write_layout.tcl
	$(MAKE) --no-print-directory top-clocks TOP_CLOCK_LAYOUT=$(TOP_CTS) TOP_CLOCK_STAGE=cts
	@touch $@

# Clock arrivals of the top's registers and the tiles in the functional and shift modes, at SS and FF
TOP_CLOCK_LAYOUT ?= $(TOP_CTS)
TOP_CLOCK_STAGE ?= cts
top_clock_run = LAYOUT=$(TOP_CLOCK_LAYOUT) $(if $(TOP_CLOCK_SPEF),SPEF=$(TOP_CLOCK_SPEF)) LIBERTY="$(2)" \
    TILE_VIEW=$(TOP_VIEWS)/spp_tile.$(3).lib CORNER=$(3) \
    SDC=constraints/spp_top.$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
    REPORT=$(TOP_REPORTS)/clocks_$(TOP_CLOCK_STAGE)_$(1)_$(3).txt $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/report_clocks.tcl
top-clocks:
	$(call top_clock_run,func,$(TOP_LIBS),ss)
	$(call top_clock_run,func,$(TOP_FAST_LIBS),ff)
	$(call top_clock_run,shift,$(TOP_LIBS),ss)
	$(call top_clock_run,shift,$(TOP_FAST_LIBS),ff)

# Top global route and the wires across the spine's centre
TOP_GRT := $(TOP_RESULTS)/5_1_grt.odb
top-global-route: $(TOP)/stamps/global_route.done

# Leave hold to the routed repair
# The hold repair at global route reads hold on estimated routes. At the tree's margin of 10 ps it added
# 6,914 buffers, 5,349 of them on paths that met hold by 100 ps or more in every mode and corner on the
# routed layout. At a margin of 0 it added 3,407, and with the tile of the time-out change it read
# -181 ps at the allocator and added 11,923. A margin of -1000 ps turns it off: the tree's repair and the
# routed repair on extracted wires then need 483 buffers in all.
TOP_GRT_HOLD_MARGIN := -1000
TOP_CONGESTION = $(TOP)/orfs/reports/asap7/spp_top/base/congestion_final.rpt
TOP_GRT_LOG = $(TOP)/orfs/logs/asap7/spp_top/base/5_1_grt.log
# Go on past an overflowing global route unless TOP_SPINE_STOP is 1
# The route is still detailed, so that its timing can be read, and the spine check of the project checks
# fails the layout.
TOP_SPINE_STOP ?= 0
top_spine_failed = $(if $(filter 1,$(TOP_SPINE_STOP)),,|| echo "spine: FAIL at global route; detailed routing goes on and check-spine fails this layout")
$(TOP)/stamps/global_route: $(TOP)/stamps/cts.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP)/stamps/cts tools/top_global_route.tcl tools/top_aim.tcl \
	    $(TOP_LAYOUT_FLOW)/route_layers.tcl $(TOP_LAYOUT_FLOW)/recover_power.tcl $(TOP_LAYOUT_FLOW)/post_global_route.tcl \
	    --setting HOLD_SLACK_MARGIN=$(TOP_GRT_HOLD_MARGIN)

$(TOP)/stamps/global_route.done: $(TOP)/stamps/global_route
	@echo "layout: global route of spp_top"
	$(TOP_FLOW) HOLD_SLACK_MARGIN=$(TOP_GRT_HOLD_MARGIN) do-5_1_grt
	LAYOUT=$(TOP_GRT) DEF=$(TOP)/global_route.def VERILOG=$(TOP)/global_route.v $(ROUTER_RUN) flow/write_layout.tcl
	$(PYTHON) $(TOP_LAYOUT_FLOW)/spine_crossings.py --def $(TOP)/global_route.def --guides $(TOP_RESULTS)/route.guide \
	    --log $(TOP_GRT_LOG) --written-pattern '$(ROUTER_WRITTEN)' --congestion $(TOP_CONGESTION) \
	    --floorplan $(TOP)/floorplan/floorplan.json --tech-lef $(TECH_LEF) --report $(TOP_REPORTS)/spine_global_route.txt \
	    $(top_spine_failed)
	@touch $@

# Map of the global router's horizontal use over the spine
# White marks 26 guides on a gcell edge, about the router's capacity of an edge in the spine.
top-spine-map: $(TOP)/stamps/global_route.done
	$(PYTHON) $(TOP_LAYOUT_FLOW)/spine_map.py --guides $(TOP_RESULTS)/route.guide \
	    --floorplan $(TOP)/floorplan/floorplan.json --png $(TOP_REPORTS)/spine_use.png

# Top detailed route, routed timing repair and fill cells
top-route: $(TOP)/stamps/route.done

$(TOP)/stamps/route: $(TOP)/stamps/global_route.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP)/stamps/global_route tools/top_routed_repair.tcl $(TOP_LAYOUT_FLOW)/recover_power.tcl \
	    $(TOP_LAYOUT_FLOW)/balance_tiles.tcl $(TOP_LAYOUT_FLOW)/balance_leaves.tcl $(TOP_LAYOUT_FLOW)/view_insertion.tcl

$(TOP)/stamps/route.done: $(TOP)/stamps/route
	@echo "layout: detailed route and fill cells of spp_top"
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -h "Number of violations" $(TOP)/orfs/logs/asap7/spp_top/base/5_2_route.log | tail -1
	@touch $@

# Top final database, DEF, netlist and the top's own GDS
# The tile cells stay empty in this GDS, and the tile's layout is merged into them by top-gds.
TOP_FINAL := $(TOP)/final
top-final: $(TOP)/stamps/final.done

$(TOP)/stamps/final: $(TOP)/stamps/route.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP)/stamps/route $(TOP_LAYOUT_FLOW)/report_final.tcl

$(TOP)/stamps/final.done: $(TOP)/stamps/final
	@echo "layout: final database and GDS of spp_top"
	$(TOP_FLOW) GDS_ALLOW_EMPTY=spp_tile do-finish do-gds
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/spp_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/spp_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/spp_top.spef
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/spp_top.own.gds
	$(PYTHON) $(TOP_LAYOUT_FLOW)/spine_crossings.py --def $(TOP_FINAL)/spp_top.def --guides $(TOP_RESULTS)/route.guide \
	    --log $(TOP_GRT_LOG) --written-pattern '$(ROUTER_WRITTEN)' --congestion $(TOP_CONGESTION) \
	    --floorplan $(TOP)/floorplan/floorplan.json --tech-lef $(TECH_LEF) --report $(TOP_REPORTS)/spine_route.txt \
	    $(top_spine_failed)
	$(MAKE) --no-print-directory top-clocks TOP_CLOCK_LAYOUT=$(TOP_RESULTS)/6_final.odb TOP_CLOCK_STAGE=final \
	    TOP_CLOCK_SPEF=$(TOP_FINAL)/spp_top.spef
	LAYOUT=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_FINAL)/spp_top.spef LIBERTY="$(TOP_LIBS)" CORNER=ss \
	SDC=constraints/spp_top.func.sdc REPORT=$(TOP_REPORTS)/final_timing_ss.txt $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/report_final.tcl
	LAYOUT=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_FINAL)/spp_top.spef LIBERTY="$(TOP_FAST_LIBS)" CORNER=ff \
	SDC=constraints/spp_top.func.sdc REPORT=$(TOP_REPORTS)/final_timing_ff.txt $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/report_final.tcl
	@touch $@

# Flat timing of the request and grant paths on the routed top and tile
top-flat-final: $(TOP)/stamps/final.done
	@test -f $(TOP_VIEWS)/spp_tile.spef || (echo "flat paths: the tile's routed views are not taken yet"; exit 1)
	CLOCK_TREES=1 LIBERTY="$(SLOW_LIBS)" TOP_NETLIST=$(TOP_FINAL)/spp_top.v TOP_SPEF=$(TOP_FINAL)/spp_top.spef \
	TILE_NETLIST=$(TILE)/final/spp_tile.v TILE_SPEF=$(TOP_VIEWS)/spp_tile.spef SDC=constraints/spp_top.func.sdc \
	REPORT=$(TOP_REPORTS)/flat_final.txt $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/flat_loop.tcl

# Top GDS with the tile's layout in each of the eight tile cells
TILE_GDS := $(TILE)/final/spp_tile.gds
top-gds: $(TOP_FINAL)/spp_top.gds

$(TOP_FINAL)/spp_top.gds: $(TOP)/stamps/final.done $(TILE_GDS) $(TOP_LAYOUT_FLOW)/merge_gds.py
	@echo "layout: GDS of spp_top with its tiles"
	$(KLAYOUT_PYTHON) $(TOP_LAYOUT_FLOW)/merge_gds.py --top $(TOP_FINAL)/spp_top.own.gds --tile $(TILE_GDS) \
	    --kit $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) --out $@

# Top timing views, each corner in a session of its own
# The views are written from the functional constraints without drivers, from the final extraction.
TOP_HANDOFF := $(TOP)/views
top-views: $(TOP)/stamps/views.done $(TOP_HANDOFF)/spp_top.lef

$(TOP)/stamps/views: $(TOP)/stamps/final.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP)/stamps/final constraints/spp_top.func.sdc $(TOP_LAYOUT_FLOW)/top_views.tcl

top_view_run = TIMING_VIEW=1 LIBERTY="$(2)" CORNER=$(1) LAYOUT=$(TOP_RESULTS)/6_final.odb \
    SDC=constraints/spp_top.func.sdc SPEF=$(TOP_FINAL)/spp_top.spef VIEW_DIR=$(TOP_HANDOFF) $(3) \
    $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/top_views.tcl
$(TOP)/stamps/views.done: $(TOP)/stamps/views
	@echo "layout: views of spp_top"
	$(call top_view_run,ss,$(TOP_LIBS))
	$(call top_view_run,ff,$(TOP_FAST_LIBS))
	$(call top_view_run,tt,$(TYPICAL_LIBS) $(TOP_VIEWS)/spp_tile.tt.lib)
	cp $(TOP_FINAL)/spp_top.v $(TOP_FINAL)/spp_top.spef $(TOP_HANDOFF)/
	cp constraints/spp_top.func.sdc constraints/spp_top.shift.sdc constraints/spp_top.capture.sdc $(TOP_HANDOFF)/
	@touch $@

# Top abstract, from the routed group in a session of its own
$(TOP_HANDOFF)/spp_top.lef: $(TOP)/stamps/final.done $(TOP_LAYOUT_FLOW)/top_abstract.tcl
	@echo "layout: abstract of spp_top"
	LAYOUT=$(TOP_RESULTS)/6_final.odb LEF=$@ $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/top_abstract.tcl

# Full sign-off of the routed top
# A run takes half an hour or more and empties its folder first.
top-signoff: $(TOP_FINAL)/spp_top.gds
	signoff run signoff/spp_top.toml --out $(BUILD)/signoff/spp_top.full -j $(TOP_THREADS)

clean-top-layout:
	rm -rf $(TOP)/orfs $(TOP)/stamps $(TOP)/floorplan $(TOP_VIEWS) $(TOP_SYNTH_LAYOUT) $(TOP_REPORTS) \
	    $(TOP)/global_place.* $(TOP)/placed.* $(TOP)/cts.* $(TOP)/global_route.* $(TOP_FINAL) $(TOP_HANDOFF) $(TOP)/scan_chains.txt
