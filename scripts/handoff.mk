# Hand-off views of the tile and the group

# Keep the default goal of the including Makefile
handoff_default_goal := $(.DEFAULT_GOAL)

.PHONY: handoff handoff-files handoff-layouts handoff-views handoff-scan handoff-ir handoff-faults

HANDOFF := $(BUILD)/handoff
HANDOFF_TILE := $(HANDOFF)/spp_tile
HANDOFF_TOP := $(HANDOFF)/spp_top
HANDOFF_IR := $(HANDOFF)/ir
HANDOFF_WORK := $(BUILD)/checks/handoff

# Make targets that built each level's files, as the manifest names them
HANDOFF_TILE_FINAL_BY ?= make tile-final
HANDOFF_TILE_SYNTH_BY ?= make tile-synth
HANDOFF_TILE_VIEWS_BY ?= make tile-views
HANDOFF_TOP_GDS_BY ?= make top-gds
HANDOFF_TOP_VIEWS_BY ?= make top-views

# handoff_put: folder, make target that made the files, files as SOURCE or SOURCE=NAME
handoff_put = $(PYTHON) scripts/handoff.py put --root $(HANDOFF) --to $(1) --made-by "$(2)" $(3)

# Kit libraries that give each corner's conditions
HANDOFF_KIT_LIBS = ss=$(firstword $(SLOW_LIBS)) tt=$(firstword $(TYPICAL_LIBS)) ff=$(firstword $(FAST_LIBS))
handoff_liberty = $(PYTHON) scripts/handoff.py liberty --kit $(HANDOFF_KIT_LIBS) \
    --view $(foreach corner,ss tt ff,$(corner)=$(1).$(corner).lib)

# Every file of the hand-off, and its manifest
# The folder is emptied first, so that no file of an earlier build stays in it.
handoff: $(TILE)/stamps/views.done $(TOP)/stamps/views.done $(TOP_HANDOFF)/spp_top.lef $(TOP_FINAL)/spp_top.gds
	$(MAKE) --no-print-directory handoff-files

# The files alone, from layouts and views that are built already
handoff-files:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-layouts handoff-views
	$(MAKE) --no-print-directory handoff-scan
	$(MAKE) --no-print-directory handoff-ir
	$(PYTHON) scripts/handoff.py manifest --root $(HANDOFF)
	@echo "handoff: done, see $(HANDOFF)/MANIFEST.txt"

# GDS, netlists, parasitics and constraints of each level
# The SPEF is the flow's extraction of the routed layout, with the kit's one set of RC rules.
handoff-layouts:
	$(call handoff_put,$(HANDOFF_TILE),$(HANDOFF_TILE_FINAL_BY),$(TILE_FINAL)/spp_tile.gds $(TILE_FINAL)/spp_tile.v)
	$(call handoff_put,$(HANDOFF_TILE),$(HANDOFF_TILE_SYNTH_BY),$(TILE_SYNTH)/spp_tile.v=spp_tile.synth.v)
	$(call handoff_put,$(HANDOFF_TILE),$(HANDOFF_TILE_VIEWS_BY),$(TILE_VIEWS)/spp_tile.spef)
	$(call handoff_put,$(HANDOFF_TILE),committed constraints,$(foreach mode,func shift capture,constraints/spp_tile.$(mode).sdc))
	$(call handoff_put,$(HANDOFF_TOP),$(HANDOFF_TOP_GDS_BY),$(TOP_FINAL)/spp_top.gds)
	$(call handoff_put,$(HANDOFF_TOP),make top-final,$(TOP_FINAL)/spp_top.v $(TOP_FINAL)/spp_top.spef)
	$(call handoff_put,$(HANDOFF_TOP),make top-synth-layout,$(TOP_SYNTH_LAYOUT)/spp_top.v=spp_top.synth.v)
	$(call handoff_put,$(HANDOFF_TOP),committed constraints,$(foreach mode,func shift capture,constraints/spp_top.$(mode).sdc))

# Abstracts and timing views
# Each Liberty view must state its own corner's conditions, and its delays must fall from SS to FF.
handoff-views:
	$(call handoff_liberty,$(TILE_VIEWS)/spp_tile)
	$(call handoff_liberty,$(TOP_HANDOFF)/spp_top)
	$(call handoff_put,$(HANDOFF_TILE),$(HANDOFF_TILE_VIEWS_BY),$(TILE_VIEWS)/spp_tile.lef \
	    $(foreach corner,ss tt ff,$(TILE_VIEWS)/spp_tile.$(corner).lib))
	$(call handoff_put,$(HANDOFF_TOP),$(HANDOFF_TOP_VIEWS_BY),$(TOP_HANDOFF)/spp_top.lef \
	    $(foreach corner,ss tt ff,$(TOP_HANDOFF)/spp_top.$(corner).lib))

# Scan chain definitions and the DEF of each level with its chains
# The shift simulation reads the handed-off definition with the handed-off netlists, and each DEF is read
# back by OpenROAD, whose reader lists the registers of every chain.
HANDOFF_DEF_LEFS = $(TECH_LEF) $(CELL_LEFS)
define handoff_def
	$(PYTHON) scripts/def_scan_chains.py write --def $(2) --definition $(3) --out $(HANDOFF_WORK)/$(1).def
	LEFS="$(HANDOFF_DEF_LEFS) $(4)" DEF=$(HANDOFF_WORK)/$(1).def REPORT=$(HANDOFF_WORK)/$(1).def_chains.txt \
	    openroad -no_init -no_splash -exit flow/scan/read_chains.tcl > $(HANDOFF_WORK)/$(1).def_chains.log 2>&1 \
	    || (tail -5 $(HANDOFF_WORK)/$(1).def_chains.log; exit 1)
	$(PYTHON) scripts/def_scan_chains.py compare --listing $(HANDOFF_WORK)/$(1).def_chains.txt --definition $(3)
endef

handoff-scan:
	$(MAKE) --no-print-directory scan-chains-tile SCAN_TILE_NETLIST=$(TILE_FINAL)/spp_tile.v \
	    SCAN_TILE_DEFINITION=$(HANDOFF_WORK)/spp_tile.chains
	$(MAKE) --no-print-directory scan-chains-top SCAN_TOP_NETLISTS="$(TOP_FINAL)/spp_top.v $(TILE_FINAL)/spp_tile.v" \
	    SCAN_TOP_DEFINITION=$(HANDOFF_WORK)/spp_top.chains
	$(call handoff_put,$(HANDOFF_TILE),make scan-chains-tile,$(HANDOFF_WORK)/spp_tile.chains)
	$(call handoff_put,$(HANDOFF_TOP),make scan-chains-top,$(HANDOFF_WORK)/spp_top.chains)
	$(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_NETLIST=$(HANDOFF_TILE)/spp_tile.v \
	    SCAN_TILE_DEFINITION=$(HANDOFF_TILE)/spp_tile.chains
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLISTS="$(HANDOFF_TOP)/spp_top.v $(HANDOFF_TILE)/spp_tile.v" \
	    SCAN_TOP_DEFINITION=$(HANDOFF_TOP)/spp_top.chains
	$(call handoff_def,spp_tile,$(TILE_FINAL)/spp_tile.def,$(HANDOFF_TILE)/spp_tile.chains,)
	$(call handoff_def,spp_top,$(TOP_FINAL)/spp_top.def,$(HANDOFF_TOP)/spp_top.chains,$(TILE_VIEWS)/spp_tile.lef)
	$(call handoff_put,$(HANDOFF_TILE),$(HANDOFF_TILE_FINAL_BY) and the chain definition,$(HANDOFF_WORK)/spp_tile.def)
	$(call handoff_put,$(HANDOFF_TOP),make top-final and the chain definition,$(HANDOFF_WORK)/spp_top.def)

# Static drop of both levels in both modes, with the maps and a summary
# The drop runs are made again here, and the summary states the verdict against the group limit, which
# make check-ir also judges.
handoff_ir_files = $(foreach mode,peak shift,$(addprefix $(POWER_CHECKS)/$(1)/ir_$(mode),.txt .worst.txt .png \
    $(foreach net,VDD VSS,.$(net).log .$(net).csv))) \
    $(foreach net,VDD VSS,$(POWER_CHECKS)/$(1)/sources/$(net).vsrc=feed_points.$(net).vsrc)

handoff-ir:
	$(MAKE) --no-print-directory check-ir-top
	$(MAKE) --no-print-directory ir-maps
	$(PYTHON) scripts/check_power.py summary --levels spp_tile=$(POWER_TILE) spp_top=$(POWER_TOP) \
	    --supply $(POWER_VOLTS) --limit $(IR_GROUP_LIMIT) --out $(HANDOFF_WORK)/ir_summary.txt
	$(call handoff_put,$(HANDOFF_IR),make handoff-ir,$(HANDOFF_WORK)/ir_summary.txt=summary.txt)
	$(call handoff_put,$(HANDOFF_IR)/spp_tile,make check-ir-top and ir-maps,$(call handoff_ir_files,spp_tile))
	$(call handoff_put,$(HANDOFF_IR)/spp_top,make check-ir-top and ir-maps,$(call handoff_ir_files,spp_top))

# Planted faults
# Each case spoils a copy of one hand-off input, and its check must stop with the expected message.
HANDOFF_FAULTS = $(BUILD)/checks/handoff_faults

# handoff_fault: case, expected message, command
define handoff_fault
	@if $(3) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then echo "handoff: FAIL: fault $(1) passed"; exit 1; fi
	@grep -q "$(2)" $(HANDOFF_FAULTS)/$(1).log \
	    || (echo "handoff: FAIL: fault $(1) stopped without '$(2)'"; tail -5 $(HANDOFF_FAULTS)/$(1).log; exit 1)
	@echo "handoff: fault $(1) caught: $$(grep -m1 "$(2)" $(HANDOFF_FAULTS)/$(1).log)"
endef

handoff_liberty_fault = $(PYTHON) scripts/handoff.py liberty --kit $(HANDOFF_KIT_LIBS) \
    --view ss=$(TILE_VIEWS)/spp_tile.ss.lib tt=$(TILE_VIEWS)/spp_tile.tt.lib ff=$(1)

handoff-faults:
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/manifest
	@echo "handoff: planting faults in copies of the hand-off's inputs"
	sed -e 's/^\(  nom_temperature\) : .*/\1 : 0.0;/' -e 's/^\(  nom_voltage\) : .*/\1 : 0.77;/' \
	    -e 's/^library (spp_tile_ss)/library (spp_tile_ff)/' $(TILE_VIEWS)/spp_tile.ss.lib > $(HANDOFF_FAULTS)/slow_arcs.ff.lib
	awk '/^chain 64 / {chain = 1} chain && $$1 == 5 {polarity = $$2; name = $$3; next} \
	    chain && $$1 == 6 {print 5, polarity, $$3; print 6, $$2, name; chain = 0; next} {print}' \
	    $(HANDOFF_TOP)/spp_top.chains > $(HANDOFF_FAULTS)/swapped.chains
	printf 'spp_tile.v\tmake tile-final\tspp_tile.v\n' > $(HANDOFF_FAULTS)/manifest/.provenance
	touch $(HANDOFF_FAULTS)/manifest/spp_tile.v $(HANDOFF_FAULTS)/manifest/stray.txt
	$(call handoff_fault,liberty_wrong_corner,against the kit's ff library,\
	    $(call handoff_liberty_fault,$(TILE_VIEWS)/spp_tile.ss.lib))
	$(call handoff_fault,liberty_slow_arcs,do not fall from SS,$(call handoff_liberty_fault,$(HANDOFF_FAULTS)/slow_arcs.ff.lib))
	$(call handoff_fault,chains_swapped,differs at register,\
	    $(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLISTS="$(HANDOFF_TOP)/spp_top.v $(HANDOFF_TILE)/spp_tile.v" \
	    SCAN_TOP_DEFINITION=$(HANDOFF_FAULTS)/swapped.chains)
	$(call handoff_fault,def_chains_swapped,differs from the definition,\
	    $(PYTHON) scripts/def_scan_chains.py compare --listing $(HANDOFF_WORK)/spp_top.def_chains.txt \
	    --definition $(HANDOFF_FAULTS)/swapped.chains)
	$(call handoff_fault,manifest_stray_file,without an origin,\
	    $(PYTHON) scripts/handoff.py manifest --root $(HANDOFF_FAULTS)/manifest)
	@echo "handoff: every planted fault was caught"

.DEFAULT_GOAL := $(handoff_default_goal)
