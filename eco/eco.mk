# Release 1.3: a functional change applied as an ECO on release 1.2's routed layouts
#
# The RTL, bench and reference model of release 1.2 stay as they are. The patches in eco/ are applied to a
# copy of them in the build folder, and that copy is the ECO's design, bench and model.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.py tests/cases/* tests/formal/*))
ECO_TILE_RTL = $(call rtl_files,$(wildcard $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/tile/*.sv))

.PHONY: eco-src eco-synth eco-patch eco-tile eco-tile-views eco-top

# Patched copy of the sources, with the design descriptions pointed at it
eco-src: $(ECO)/stamps/src.done

$(ECO)/stamps/src: FORCE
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

# Synthesis of the patched tile RTL, with release 1.2's script and settings
ECO_SYNTH := $(ECO)/spp_tile/synth
eco-synth: $(ECO_SYNTH)/spp_tile.v

$(ECO)/stamps/synth: $(ECO)/stamps/src.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO)/stamps/src constraints/spp_tile.func.sdc $(SYNTHESIS_SCRIPT) tools/tools.mk \
	    --setting VT="$(VT)" --setting DONT_USE="$(SYNTH_DONT_USE)"

$(ECO_SYNTH)/spp_tile.v: $(ECO)/stamps/synth
	$(call synthesize,spp_tile,$(ECO_TILE_RTL),constraints/spp_tile.func.sdc,$(ECO_SYNTH),,)

# Functional patch of the routed tile
# The difference between release 1.2's routed netlist and the patched RTL's synthesis gives the cells to add
# and the pins to move.
ECO_TILE := $(ECO)/spp_tile
eco-patch: $(ECO_TILE)/patch.json

$(ECO)/stamps/patch: $(TILE)/stamps/final.done $(ECO_SYNTH)/spp_tile.v FORCE
	@$(PYTHON) flow/stamp.py $@ $(TILE_FINAL)/spp_tile.v $(ECO_SYNTH)/spp_tile.v eco/derive_patch.py eco/netlist.py \
	    --setting LIBS="$(SLOW_LIBS)"

$(ECO_TILE)/patch.json: $(ECO)/stamps/patch $(ECO_SYNTH)/spp_tile.v
	@echo "eco: patch of the routed tile from the patched RTL's synthesis"
	@mkdir -p $(ECO_TILE)
	$(PYTHON) eco/derive_patch.py --old $(TILE_FINAL)/spp_tile.v --new $(ECO_SYNTH)/spp_tile.v \
	    --liberty $(SLOW_LIBS) --out $@ > $(ECO_TILE)/patch.log 2>&1 || (tail -20 $(ECO_TILE)/patch.log; exit 1)
	@grep -E "becomes|agrees|clock gate|wrote" $(ECO_TILE)/patch.log | cut -c1-200

# ECO on the routed tile, then release 1.2's final steps and GDS
ECO_TILE_RESULTS := $(ECO_TILE)/orfs/results/asap7/spp_tile/base
ECO_TILE_FINAL := $(ECO_TILE)/final
ECO_TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/spp_tile/config.mk) WORK_HOME=$(abspath $(ECO_TILE)/orfs) \
    TILE_BUILD=$(abspath $(TILE)) ASAP7_USE_VT="$(VT)" OPENROAD_EXE=$(ROUTER) NUM_CORES=$(TILE_THREADS)
eco-tile: $(ECO)/stamps/tile.done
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
eco-tile-views: $(ECO)/stamps/tile_views.done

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

# The group with the ECO tile
# The top keeps release 1.2's netlist, placement and wires. Its GDS is merged again with the ECO tile's
# GDS, and its timing and views are written again against the ECO tile's views.
ECO_TOP := $(ECO)/spp_top
ECO_TOP_FINAL := $(ECO_TOP)/final
ECO_TOP_TILE_VIEWS := $(ECO_TOP)/tile_views
ECO_TOP_HANDOFF := $(ECO_TOP)/views
ECO_TOP_LIBS = $(SLOW_LIBS) $(ECO_TOP_TILE_VIEWS)/spp_tile.ss.lib
ECO_TOP_FAST_LIBS = $(FAST_LIBS) $(ECO_TOP_TILE_VIEWS)/spp_tile.ff.lib
eco-top: $(ECO)/stamps/top.done
$(ECO)/stamps/top% : THREADS := $(TOP_THREADS)

$(ECO)/stamps/top: $(ECO)/stamps/tile_views.done $(TOP)/stamps/final.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO)/stamps/tile_views $(TOP)/stamps/final $(TOP_LAYOUT_FLOW)/merge_gds.py \
	    $(TOP_LAYOUT_FLOW)/report_final.tcl $(TOP_LAYOUT_FLOW)/top_views.tcl $(TOP_LAYOUT_FLOW)/top_abstract.tcl \
	    constraints/spp_top.func.sdc

eco_top_view_run = TIMING_VIEW=1 LIBERTY="$(2)" CORNER=$(1) LAYOUT=$(TOP_RESULTS)/6_final.odb \
    SDC=constraints/spp_top.func.sdc SPEF=$(ECO_TOP_FINAL)/spp_top.spef VIEW_DIR=$(ECO_TOP_HANDOFF) $(3) \
    $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/top_views.tcl
$(ECO)/stamps/top.done: $(ECO)/stamps/top
	@echo "eco: group with the ECO tile"
	@mkdir -p $(ECO_TOP_FINAL) $(ECO_TOP_TILE_VIEWS) $(ECO_TOP)/reports $(ECO_TOP_HANDOFF)
	cp $(addprefix $(ECO_TILE_VIEWS)/spp_tile.,lef ss.lib ff.lib tt.lib spef) $(ECO_TOP_TILE_VIEWS)/
	cp $(TOP_FINAL)/spp_top.def $(TOP_FINAL)/spp_top.v $(TOP_FINAL)/spp_top.spef $(TOP_FINAL)/spp_top.own.gds \
	    $(ECO_TOP_FINAL)/
	$(KLAYOUT_PYTHON) $(TOP_LAYOUT_FLOW)/merge_gds.py --top $(ECO_TOP_FINAL)/spp_top.own.gds \
	    --tile $(ECO_TILE_FINAL)/spp_tile.gds --kit $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) \
	    --out $(ECO_TOP_FINAL)/spp_top.gds
	LAYOUT=$(TOP_RESULTS)/6_final.odb SPEF=$(ECO_TOP_FINAL)/spp_top.spef LIBERTY="$(ECO_TOP_LIBS)" CORNER=ss \
	SDC=constraints/spp_top.func.sdc REPORT=$(ECO_TOP)/reports/final_timing_ss.txt \
	    $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/report_final.tcl
	LAYOUT=$(TOP_RESULTS)/6_final.odb SPEF=$(ECO_TOP_FINAL)/spp_top.spef LIBERTY="$(ECO_TOP_FAST_LIBS)" CORNER=ff \
	SDC=constraints/spp_top.func.sdc REPORT=$(ECO_TOP)/reports/final_timing_ff.txt \
	    $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/report_final.tcl
	$(call eco_top_view_run,ss,$(ECO_TOP_LIBS))
	$(call eco_top_view_run,ff,$(ECO_TOP_FAST_LIBS))
	$(call eco_top_view_run,tt,$(TYPICAL_LIBS) $(ECO_TOP_TILE_VIEWS)/spp_tile.tt.lib)
	cp $(ECO_TOP_FINAL)/spp_top.v $(ECO_TOP_FINAL)/spp_top.spef $(ECO_TOP_HANDOFF)/
	cp constraints/spp_top.func.sdc constraints/spp_top.shift.sdc constraints/spp_top.capture.sdc $(ECO_TOP_HANDOFF)/
	LAYOUT=$(TOP_RESULTS)/6_final.odb LEF=$(ECO_TOP_HANDOFF)/spp_top.lef $(ROUTER_RUN) $(TOP_LAYOUT_FLOW)/top_abstract.tcl
	@touch $@

# Project checks of the group with the ECO tile
# The checks of release 1.2 run again with the ECO tile's layout, netlist, views and RTL in place of release
# 1.2's tile, each into a folder of its own. The top's files are release 1.2's.
ECO_CHECKS := $(ECO)/checks
ECO_POWER_SOURCES = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(ECO)/designs/spp_top.json")); \
    print(" ".join(d["files"] + d["bench"]["files"]))')
ECO_CHECK_SETTINGS = LAYOUT_CHECKS=$(ECO_CHECKS) CHECK_WORK=$(ECO_CHECKS) \
    CHECK_TILE_LAYOUT=$(ECO_TILE_RESULTS)/6_final.odb CHECK_TOP_LAYOUT=$(TOP_RESULTS)/6_final.odb \
    TOP_VIEWS=$(ECO_TOP_TILE_VIEWS) XPROP_ROOT=$(ECO_SRC) \
    SCAN_TILE_NETLIST=$(ECO_TILE_FINAL)/spp_tile.v SCAN_TILE_DEFINITION=$(ECO_CHECKS)/scan_chains/spp_tile.chains \
    SCAN_TOP_NETLISTS="$(TOP_FINAL)/spp_top.v $(ECO_TILE_FINAL)/spp_tile.v" \
    SCAN_TOP_DEFINITION=$(ECO_CHECKS)/scan_chains/spp_top.chains \
    POWER_CHECKS=$(ECO_CHECKS)/power POWER_SOURCES="$(ECO_POWER_SOURCES)" \
    POWER_TILE_LAYOUT=$(ECO_TILE_RESULTS)/6_final.odb POWER_TILE_SPEF=$(ECO_TILE_VIEWS)/spp_tile.spef \
    POWER_TILE_NETLIST=$(ECO_TILE_FINAL)/spp_tile.v POWER_STRAP_LEF=$(ECO_TOP_TILE_VIEWS)/spp_tile.lef \
    POWER_TOP_LIBS="$(POWER_TILE_LIBS) $(ECO_TOP_TILE_VIEWS)/spp_tile.tt.lib"

# The top's layout files against release 1.2's
# The sign-off's frozen check refuses a start that is the final layout itself, so this check stands for the
# top's frozen table.
.PHONY: eco-project-checks check-eco-top-unchanged
check-eco-top-unchanged: $(ECO)/stamps/top.done
	@$(PYTHON) eco/check_unchanged.py $(foreach file,spp_top.def spp_top.v spp_top.spef,\
	    $(TOP_FINAL)/$(file)=$(ECO_TOP_FINAL)/$(file))

eco-project-checks: $(ECO)/stamps/top.done $(ECO)/stamps/src.done
	@status=0; \
	$(MAKE) --no-print-directory check-eco-top-unchanged || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECK_SETTINGS) check-flat-timing check-skew check-scan-phases \
	    check-cell-mix check-utilization check-spine xprop || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) scan-chains-tile scan-shift-tile || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) scan-chains-top scan-shift-top || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECK_SETTINGS) check-power check-ir || status=1; \
	exit $$status

# Hand-off of the ECO group
# Release 1.2's hand-off recipe runs on the ECO tile's files and the top's views against them, into a folder
# of its own, so that release 1.2's hand-off stays buildable beside it.
ECO_HANDOFF_SETTINGS = HANDOFF=$(ECO)/handoff HANDOFF_WORK=$(ECO_CHECKS)/handoff \
    TILE_FINAL=$(ECO_TILE_FINAL) TILE_VIEWS=$(ECO_TILE_VIEWS) TILE_SYNTH=$(ECO_SYNTH) \
    TILE_GDS=$(ECO_TILE_FINAL)/spp_tile.gds TOP_FINAL=$(ECO_TOP_FINAL) TOP_HANDOFF=$(ECO_TOP_HANDOFF) \
    POWER_CHECKS=$(ECO_CHECKS)/power POWER_SOURCES="$(ECO_POWER_SOURCES)" \
    POWER_TILE_LAYOUT=$(ECO_TILE_RESULTS)/6_final.odb POWER_TILE_SPEF=$(ECO_TILE_VIEWS)/spp_tile.spef \
    POWER_TILE_NETLIST=$(ECO_TILE_FINAL)/spp_tile.v POWER_STRAP_LEF=$(ECO_TOP_TILE_VIEWS)/spp_tile.lef \
    POWER_TOP_LIBS="$(POWER_TILE_LIBS) $(ECO_TOP_TILE_VIEWS)/spp_tile.tt.lib" CHECK_WORK=$(ECO_CHECKS) \
    HANDOFF_TILE_FINAL_BY="make eco-tile" HANDOFF_TILE_SYNTH_BY="make eco-synth" \
    HANDOFF_TILE_VIEWS_BY="make eco-tile-views" HANDOFF_TOP_GDS_BY="make eco-top" HANDOFF_TOP_VIEWS_BY="make eco-top"

.PHONY: handoff-eco
handoff-eco: $(ECO)/stamps/top.done
	$(MAKE) --no-print-directory $(ECO_HANDOFF_SETTINGS) handoff-files

# Picture of the ECO's added cells on the routed tile, committed in runs/
# Each counter's clock gate is marked with the name of the register that it clocks.
ECO_COUNTERS = LINK_CRC_ERRORS PACKET_CRC_ERRORS FRAMING_ERRORS ROUTE_DROPS TIMEOUT_CLOSES
eco_gate = u_regs.g_counter\\[$(1)\\].u_gate.u_icg
ECO_GATE_MARKS = $(foreach index,0 1 2 3 4,$(word $(shell echo $$(($(index) + 1))),$(ECO_COUNTERS))=$(call eco_gate,$(index)))
.PHONY: pictures-eco
pictures-eco: $(ECO)/stamps/tile.done
	$(PYTHON) scripts/eco_cells_map.py --def $(ECO_TILE_FINAL)/spp_tile.def --patch $(ECO_TILE)/patch.json \
	    --mark $(ECO_GATE_MARKS) --title "spp_tile, release 1.3 ECO: added cells" --width 420 --bin 0.5 \
	    --out runs/spp_tile_eco_cells.png

# Proof of the packet CRC counter's gate on the patched RTL
# The proof of release 1.2 runs on the patched copy, whose check of the counter holds at all ones.
.PHONY: prove-mutants-eco
prove-mutants-eco: THREADS := 4
prove-mutants-eco: $(ECO)/stamps/src.done
	@echo "formal: packet CRC counter gate of the ECO tile"
	@mkdir -p $(ECO)/formal
	@cd $(ECO_SRC) && sby -f -j $(THREADS) --prefix $(abspath $(ECO))/formal/spp_tile_packet_crc_gate \
	    tests/formal/spp_tile_packet_crc_gate.sby > $(abspath $(ECO))/formal/spp_tile_packet_crc_gate.log 2>&1; \
	status=$$?; \
	grep -E "DONE|TIMEOUT|Error|summary: (successful|engine_|  (failed|reached|unreached))" \
	    $(abspath $(ECO))/formal/spp_tile_packet_crc_gate.log; \
	exit $$status
