# Neston-SPP build

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/checks.mk

THREADS := 8
PYTHON := python3
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR := /opt/signoff
BUILD := build

.PHONY: all ci ci-scan-shift pictures model signoff project-checks test-model check-bench tile-synth tile-floorplan tile-global-place tile-check tile-place tile-timing \
        tile-equivalence tile-early tile-cts tile-route tile-final tile-views tile-signoff handoff check-floorplan \
        top-synth top-early prove-mutants clean-tile FORCE
all: tile-place

# Kit and threshold voltages
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# RVT alone met placed timing by 13 ps at SS, so LVT and SLVT are added to leave room for the clock tree and routing.
VT ?= RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
SLOW_LIBS := $(foreach vt,$(VT),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(foreach vt,$(VT),$(foreach group,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 \
                 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
CELL_LEFS := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Bar cells in synthesis
# Every flop needs a scan twin, so only the QN flops are left.
SYNTH_DONT_USE := DFFHQx4* DFFLQx4* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# Sources
rtl_files = $(sort $(filter %_pkg.sv,$(1))) $(sort $(filter-out %_pkg.sv,$(1)))
TILE_RTL = $(call rtl_files,$(wildcard rtl/common/*.sv rtl/tile/*.sv))
TOP_RTL = $(call rtl_files,$(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv))

# Leave SKID_DEPTH unset to build the RTL's own depth, as the top instantiates the tile.
SKID_DEPTH ?=

# Tile flow
TILE := $(BUILD)/spp_tile
TILE_SYNTH := $(TILE)/synth
TILE_RESULTS := $(TILE)/orfs/results/asap7/spp_tile/base
TILE_THREADS := 6
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/spp_tile/config.mk) WORK_HOME=$(abspath $(TILE)/orfs) \
    TILE_BUILD=$(abspath $(TILE)) ASAP7_USE_VT="$(VT)" OPENROAD_EXE=$(ROUTER) NUM_CORES=$(TILE_THREADS)

# Pin the tile flow to its thread count
# Runs at 6 and at 8 threads gave byte-identical placed DEF files.
tile-% $(TILE)/%: THREADS := $(TILE_THREADS)

# Tile synthesis
tile-synth: $(TILE_SYNTH)/spp_tile.v

$(TILE)/stamps/synth: FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE_RTL) constraints/spp_tile.func.sdc $(SYNTHESIS_SCRIPT) tools/tools.mk \
	    --setting VT="$(VT)" --setting SKID_DEPTH=$(SKID_DEPTH) --setting DONT_USE="$(SYNTH_DONT_USE)"

$(TILE_SYNTH)/spp_tile.v: $(TILE)/stamps/synth
	$(call synthesize,spp_tile,$(TILE_RTL),constraints/spp_tile.func.sdc,$(TILE_SYNTH),$(if $(SKID_DEPTH),SKID_DEPTH=$(SKID_DEPTH)),)

# Tile floorplan, taps, power grid and scan flops
tile-floorplan: $(TILE)/stamps/floorplan.done

$(TILE)/stamps/floorplan: $(TILE_SYNTH)/spp_tile.v FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE_SYNTH)/spp_tile.v constraints/spp_tile.flow.sdc flow/spp_tile/floorplan.py \
	    flow/spp_tile/config.mk flow/spp_tile/tapcell.tcl flow/spp_tile/pdn.tcl flow/scan/swap.tcl \
	    --setting VT="$(VT)"

$(TILE)/stamps/floorplan.done: $(TILE)/stamps/floorplan
	@echo "layout: floorplan, taps and power grid of spp_tile"
	$(PYTHON) flow/spp_tile/floorplan.py --netlist $(TILE_SYNTH)/spp_tile.v --lef $(TECH_LEF) \
	    $(addprefix --lef ,$(CELL_LEFS)) --out $(TILE)/floorplan
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_SYNTH)/spp_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp constraints/spp_tile.flow.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan
	@touch $@

# Tile global placement, with the scan chains stitched after its first pass
tile-global-place: $(TILE)/stamps/global_place.done

$(TILE)/stamps/global_place: $(TILE)/stamps/floorplan.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE)/stamps/floorplan flow/scan/stitch.tcl flow/connect_supplies.tcl \
	    flow/check_placed.tcl flow/write_layout.tcl

$(TILE)/stamps/global_place.done: $(TILE)/stamps/global_place
	@echo "layout: global placement of spp_tile"
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory tile-check
	@touch $@

# Check the globally placed tile
# The run fails on an unconstrained endpoint, a constraint that matches nothing, a misplaced macro
# or an unconnected supply pin.
tile-check:
	LAYOUT=$(TILE_RESULTS)/3_3_place_gp.odb LIBERTY="$(SLOW_LIBS)" SDC=constraints/spp_tile.func.sdc \
	STAGE=global REPORT=$(TILE)/reports/check_global_place.txt $(ROUTER_RUN) flow/check_placed.tcl
	LAYOUT=$(TILE_RESULTS)/3_3_place_gp.odb DEF=$(TILE)/global_place.def VERILOG=$(TILE)/global_place.v \
	    $(ROUTER_RUN) flow/write_layout.tcl

# Tile detailed placement and placed timing at the slow corner
tile-place: $(TILE)/stamps/place.done

$(TILE)/stamps/place: $(TILE)/stamps/global_place.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE)/stamps/global_place flow/report_timing.tcl flow/port_buffers.tcl flow/spp_tile/post_resize.tcl

$(TILE)/stamps/place.done: $(TILE)/stamps/place
	@echo "layout: repair and detailed placement of spp_tile"
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	LAYOUT=$(TILE_RESULTS)/3_5_place_dp.odb DEF=$(TILE)/placed.def VERILOG=$(TILE)/placed.v \
	    $(ROUTER_RUN) flow/write_layout.tcl
	LAYOUT=$(TILE_RESULTS)/3_5_place_dp.odb LIBERTY="$(SLOW_LIBS)" SDC=constraints/spp_tile.func.sdc \
	STAGE=detailed REPORT=$(TILE)/reports/check_placed.txt $(ROUTER_RUN) flow/check_placed.tcl
	$(MAKE) --no-print-directory tile-timing
	@touch $@

tile-timing:
	LAYOUT=$(TILE_RESULTS)/3_5_place_dp.odb LIBERTY="$(SLOW_LIBS)" SDC=constraints/spp_tile.func.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(TILE)/reports/placed_timing.txt $(ROUTER_RUN) flow/report_timing.tcl

# Floorplan and scan targets of the placed tile
check-floorplan: $(TILE)/stamps/global_place.done
	$(PYTHON) scripts/check_floorplan.py --def $(TILE)/global_place.def --floorplan $(TILE)/floorplan/floorplan.json \
	    --config flow/spp_tile/config.mk --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS))

# Equivalence of the globally placed netlist with the RTL
tile-equivalence: $(TILE)/stamps/equivalence.done

$(TILE)/stamps/equivalence: $(TILE)/stamps/global_place.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE)/global_place.v $(TILE_RTL) tools/tools.mk flow/remove_ports.py

$(TILE)/stamps/equivalence.done: $(TILE)/stamps/equivalence
	$(call prove_equivalent,spp_tile,$(TILE_RTL),$(TILE)/global_place.v,$(TILE_SYNTH)/stages,$(TILE)/equivalence,core_clk ring_clk scan_clk)
	@touch $@

# Early sign-off of the tile's constraints and taps
tile-early: $(TILE)/stamps/global_place.done
	signoff run signoff/spp_tile.toml -D build=$(BUILD) --early $(TILE)/global_place.def

# Tile libraries by corner
TILE_FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TILE_TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# report_tile: stage, layout, parasitics (placement, global or extracted)
# Each corner is timed in a session of its own, with the flow's constraints.
define report_tile
	LAYOUT=$(2) PARASITICS=$(3) LIBERTY="$(SLOW_LIBS)" CORNER=ss SDC=constraints/spp_tile.flow.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES) SPEF=$(TILE)/reports/$(1).spef \
	REPORT=$(TILE)/reports/$(1)_ss.txt $(ROUTER_RUN) flow/tile_report.tcl
	LAYOUT=$(2) PARASITICS=$(3) LIBERTY="$(TILE_FAST_LIBS)" CORNER=ff SDC=constraints/spp_tile.flow.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(TILE)/reports/$(1).spef \
	REPORT=$(TILE)/reports/$(1)_ff.txt $(ROUTER_RUN) flow/tile_report.tcl
endef

# Tile clock trees, then setup and hold repair against the built trees
tile-cts: $(TILE)/stamps/cts.done

$(TILE)/stamps/cts: $(TILE)/stamps/place.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE)/stamps/place constraints/spp_tile.flow.sdc flow/spp_tile/route.mk \
	    flow/spp_tile/post_cts.tcl tools/tile_cts.tcl flow/tile_report.tcl --setting CTS_ARGS="$(TILE_CTS_ARGS)"

$(TILE)/stamps/cts.done: $(TILE)/stamps/cts
	@echo "layout: clock trees of spp_tile"
	$(TILE_FLOW) CTS_ARGS="$(TILE_CTS_ARGS)" do-4_1_cts do-4_cts
	$(call report_tile,cts,$(TILE_RESULTS)/4_cts.odb,placement)
	@touch $@

# Tile global route, detailed route and fill cells
tile-route: $(TILE)/stamps/route.done

$(TILE)/stamps/global_route: $(TILE)/stamps/cts.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE)/stamps/cts

$(TILE)/stamps/global_route.done: $(TILE)/stamps/global_route
	@echo "layout: global route of spp_tile"
	$(TILE_FLOW) do-5_1_grt
	$(call report_tile,global_route,$(TILE_RESULTS)/5_1_grt.odb,global)
	@touch $@

$(TILE)/stamps/route: $(TILE)/stamps/global_route.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE)/stamps/global_route tools/tile_routed_repair.tcl

$(TILE)/stamps/route.done: $(TILE)/stamps/route
	@echo "layout: detailed route and fill cells of spp_tile"
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call report_tile,route,$(TILE_RESULTS)/5_route.odb,extracted)
	@touch $@

# Tile final database, DEF, netlist and GDS
TILE_FINAL := $(TILE)/final
tile-final: $(TILE)/stamps/final.done

$(TILE)/stamps/final: $(TILE)/stamps/route.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE)/stamps/route

$(TILE)/stamps/final.done: $(TILE)/stamps/final
	@echo "layout: final database and GDS of spp_tile"
	$(TILE_FLOW) do-finish do-gds
	@mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/spp_tile.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/spp_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/spp_tile.v
	$(call report_tile,final,$(TILE_RESULTS)/6_final.odb,extracted)
	@touch $@

# Tile abstract and timing views
# Each corner is written in a session of its own, from the functional constraints without drivers.
TILE_VIEWS := $(TILE)/views
tile-views: $(TILE)/stamps/views.done

$(TILE)/stamps/views: $(TILE)/stamps/final.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE)/stamps/final constraints/spp_tile.func.sdc flow/tile_views.tcl

$(TILE)/stamps/views.done: $(TILE)/stamps/views
	@echo "layout: views of spp_tile"
	TIMING_VIEW=1 LIBERTY="$(SLOW_LIBS)" CORNER=ss LAYOUT=$(TILE_RESULTS)/6_final.odb SDC=constraints/spp_tile.func.sdc \
	RCX_RULES=$(RCX_RULES) VIEW_DIR=$(TILE_VIEWS) LEF=$(TILE_VIEWS)/spp_tile.lef SPEF=$(TILE_VIEWS)/spp_tile.spef \
	    $(ROUTER_RUN) flow/tile_views.tcl
	TIMING_VIEW=1 LIBERTY="$(TILE_FAST_LIBS)" CORNER=ff LAYOUT=$(TILE_RESULTS)/6_final.odb SDC=constraints/spp_tile.func.sdc \
	VIEW_DIR=$(TILE_VIEWS) SPEF=$(TILE_VIEWS)/spp_tile.spef $(ROUTER_RUN) flow/tile_views.tcl
	TIMING_VIEW=1 LIBERTY="$(TILE_TYPICAL_LIBS)" CORNER=tt LAYOUT=$(TILE_RESULTS)/6_final.odb SDC=constraints/spp_tile.func.sdc \
	VIEW_DIR=$(TILE_VIEWS) SPEF=$(TILE_VIEWS)/spp_tile.spef $(ROUTER_RUN) flow/tile_views.tcl
	@touch $@

# Full sign-off of the routed tile
# A run takes 20 minutes or more and empties its folder first.
tile-signoff: $(TILE)/stamps/final.done
	signoff run signoff/spp_tile.toml -D build=$(BUILD) --out $(BUILD)/signoff/spp_tile.full -j $(TILE_THREADS)

# Top synthesis, with the tile as a black box
TOP := $(BUILD)/spp_top
top-synth: $(TOP)/synth/spp_top.v

$(TOP)/stamps/synth: FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_RTL) constraints/spp_top.func.sdc $(SYNTHESIS_SCRIPT) tools/tools.mk \
	    --setting VT="$(VT)" --setting DONT_USE="$(SYNTH_DONT_USE)"

$(TOP)/synth/spp_top.v: $(TOP)/stamps/synth
	$(call synthesize,spp_top,$(TOP_RTL),constraints/spp_top.func.sdc,$(TOP)/synth,,spp_tile)

top-early: $(TOP)/synth/spp_top.v
	signoff run signoff/spp_top.toml --early $(TOP)/synth/spp_top.v

# Reference model
test-model:
	$(PYTHON) -m unittest discover -s model -v

# Bench, coverage, mutants and the lock, judged by the sign-off command
check-bench:
	signoff run signoff/spp_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/spp_top.bench

# Scan shift through the globally placed tile
ci-scan-shift: tile-global-place
	$(MAKE) --no-print-directory scan-chains-tile scan-shift-tile SCAN_TILE_NETLIST=$(TILE)/global_place.v

# Proofs of surviving mutants
# A task that fails, times out or ends undecided fails the target.
FORMAL := $(BUILD)/formal
prove-mutants: THREADS := 4
prove-mutants:
	@echo "formal: packet CRC counter gate of spp_tile"
	@mkdir -p $(FORMAL)
	@sby -f -j $(THREADS) --prefix $(FORMAL)/spp_tile_packet_crc_gate tests/formal/spp_tile_packet_crc_gate.sby \
	    > $(FORMAL)/spp_tile_packet_crc_gate.log 2>&1; status=$$?; \
	grep -E "DONE|TIMEOUT|Error|summary: (successful|engine_|  (failed|reached|unreached))" $(FORMAL)/spp_tile_packet_crc_gate.log; \
	exit $$status

# Continuous integration
ci: test-model check-bench xprop tile-global-place check-floorplan ci-scan-shift tile-equivalence \
    tile-early top-early prove-mutants

# Layout pictures for the README and runs/
# The pictures are committed, and this target writes them again from the final layouts and the last drop runs.
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS)
picture_run = QT_QPA_PLATFORM=offscreen LEFS="$(1)" DEF=$(2) IMAGE=$(3) WIDTH=$(4) \
    openroad -no_init -no_splash -exit flow/picture.tcl
pictures: $(TILE)/stamps/final.done $(TOP)/stamps/final.done
	$(call picture_run,$(PICTURE_LEFS),$(TILE_FINAL)/spp_tile.def,runs/spp_tile_routed.png,500)
	$(call picture_run,$(PICTURE_LEFS) $(TOP_VIEWS)/spp_tile.lef,$(TOP)/final/spp_top.def,runs/spp_top_routed.png,800)
	$(MAKE) --no-print-directory ir-maps
	cp $(POWER_TILE)/ir_peak.png runs/spp_tile_ir_peak.png
	cp $(POWER_TOP)/ir_peak.png runs/spp_top_ir_peak.png

# Protocol models, outside CI
model:
	$(MAKE) --no-print-directory -k -C model/murphi model model-counterexamples MODEL_BUILD=$(abspath $(BUILD))/model

# Whole sign-off of both levels from a clean checkout
# The tile's run comes first, since the top's run asks for the tile's pass on the same GDS and RTL. Every
# part runs, and the target fails if any part failed. SIGNOFF_ARGS=--record writes the runs' figures
# to runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
signoff: tile-final tile-views top-gds top-views
	@status=0; \
	signoff run signoff/spp_tile.toml -D build=$(BUILD) --out $(BUILD)/signoff/spp_tile.full -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/spp_top.toml -D build=$(BUILD) --out $(BUILD)/signoff/spp_top.full -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k project-checks || status=1; \
	exit $$status

# Project checks of the routed layouts
# Every group runs, and the target fails if any check failed.
project-checks: tile-final top-final
	@status=0; \
	$(MAKE) --no-print-directory -k check-flat-timing check-skew check-scan-phases check-cell-mix check-utilization \
	    check-spine xprop || status=1; \
	$(MAKE) --no-print-directory scan-chains-tile scan-shift-tile SCAN_TILE_NETLIST=$(TILE_FINAL)/spp_tile.v || status=1; \
	$(MAKE) --no-print-directory scan-chains-top scan-shift-top \
	    SCAN_TOP_NETLISTS="$(TOP)/final/spp_top.v $(TILE_FINAL)/spp_tile.v" || status=1; \
	$(MAKE) --no-print-directory -k check-power check-ir || status=1; \
	exit $$status

clean-tile:
	rm -rf $(TILE)

include flow/spp_top/top.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/handoff.mk
include eco/eco.mk
include tests/faults/faults.mk
