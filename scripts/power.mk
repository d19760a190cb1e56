# Idle power and static IR drop checks

# Keep the default goal of the including Makefile
power_default_goal := $(.DEFAULT_GOAL)

.PHONY: power-activity power-tile power-ir-tile check-power check-power-tile check-power-top check-ir check-ir-tile \
        check-ir-top check-power-faults ir-maps

POWER_CHECKS = $(BUILD)/checks/power
POWER_SIM = $(POWER_CHECKS)/sim
POWER_THREADS := 3
power-activity power-tile power-ir-tile check-power check-power-tile check-power-top check-ir check-ir-tile \
check-ir-top check-power-faults: THREADS := $(POWER_THREADS)

# Limits from the specification
# Each level's share of the IR drop limit stands in its own limits file.
POWER_IDLE_LIMIT := 15
IR_GROUP_LIMIT := 3
CORE_PERIOD_NS := 0.943

# Typical corner, as the sign-off measures power, at its nominal supply
POWER_TILE_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
POWER_TOP_LIBS = $(POWER_TILE_LIBS) $(TOP)/tile_views/spp_tile.tt.lib
POWER_VOLTS := 0.7

# Build the bench with a value change dump
# The dump module is bound into the bench, so the bench itself is not changed.
POWER_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
POWER_SOURCES = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/spp_top.json")); \
    print(" ".join(d["files"] + d["bench"]["files"]))')

$(POWER_SIM)/obj/Vspp_tb: $(POWER_SOURCES) scripts/power.mk
	@echo "power: building the bench with a dump"
	@mkdir -p $(POWER_SIM)
	@printf '%s\n' "module power_dump;" "  string file;" "  initial" \
	    "    if (\$$value\$$plusargs(\"power_vcd=%s\", file)) begin" \
	    "      \$$dumpfile(file);" "      \$$dumpvars(0, spp_tb.dut);" "    end" "endmodule" \
	    "bind spp_tb power_dump power_dump_inst();" > $(POWER_SIM)/dump.sv
	$(SIMULATOR_BUILD) --binary --timing --trace --trace-max-array 4096 --trace-max-width 4096 -Wno-fatal \
	    -Wno-lint -Wno-style -O2 -j $(POWER_THREADS) --build-jobs $(POWER_THREADS) --top-module spp_tb \
	    -Mdir $(POWER_SIM)/obj $(addprefix -v ,$(POWER_CELL_MODELS)) $(POWER_SOURCES) $(POWER_SIM)/dump.sv \
	    > $(POWER_SIM)/build.log 2>&1 || (tail -20 $(POWER_SIM)/build.log; exit 1)

# Run the idle and workload tests
$(POWER_SIM)/%.vcd: $(POWER_SIM)/obj/Vspp_tb
	@echo "power: running test $*"
	$(POWER_SIM)/obj/Vspp_tb +test=$* +power_vcd=$@ > $(POWER_SIM)/$*.log 2>&1 \
	    || (tail -20 $(POWER_SIM)/$*.log; rm -f $@; exit 1)
	@grep -q "^BENCH PASS" $(POWER_SIM)/$*.log || (echo "power: test $* did not pass"; rm -f $@; exit 1)

power-activity: $(POWER_SIM)/idle.vcd $(POWER_SIM)/workload.vcd

# power_activity: level folder, scope, netlist, module, test, window, extra options
define power_activity
	@mkdir -p $(1)
	$(PYTHON) scripts/check_power.py activity --vcd $(POWER_SIM)/$(5).vcd --log $(POWER_SIM)/$(5).log \
	    --window $(6) --scope $(2) --netlist $(3) --module $(4) --period-ns $(CORE_PERIOD_NS) $(7) \
	    --out $(1)/$(strip $(6)).act
endef

# power_run: level folder, script, layout, libraries, constraints, parasitics, mode, activity, report, extra
power_run = LAYOUT=$(strip $(3)) LIBERTY="$(strip $(4))" SDC=$(strip $(5)) SPEF=$(strip $(6)) MODE=$(strip $(7)) \
    ACTIVITY=$(strip $(8)) REPORT=$(1)/$(strip $(9)) $(10) $(ROUTER_RUN) $(2) > $(1)/$(basename $(strip $(9))).log 2>&1 \
    || (tail -20 $(1)/$(basename $(strip $(9))).log; exit 1)

# Tile files
POWER_TILE = $(POWER_CHECKS)/spp_tile
POWER_TILE_LAYOUT = $(TILE_RESULTS)/6_final.odb
POWER_TILE_SPEF = $(TILE)/views/spp_tile.spef
POWER_TILE_NETLIST = $(TILE)/final/spp_tile.v
POWER_TILE_SCOPE ?= spp_tb.dut.u_tile0

# Top files
POWER_TOP = $(POWER_CHECKS)/spp_top
POWER_TOP_LAYOUT = $(TOP_RESULTS)/6_final.odb
POWER_TOP_SPEF = $(TOP)/final/spp_top.spef
POWER_TOP_NETLIST = $(TOP)/final/spp_top.v
POWER_TOP_DEF = $(TOP)/final/spp_top.def
POWER_TOP_SOURCES = signoff/spp_top.power.toml

# Top layout that gives the tile's feed points
# The top's M7 straps are laid at the floorplan, so an earlier layout of the top can stand in until it is
# routed (POWER_STRAP_DEF=build/spp_top/global_route.def). The tile outline that the top placed must match
# the tile's own within POWER_OUTLINE_TOLERANCE, in microns.
POWER_STRAP_DEF ?= $(POWER_TOP_DEF)
POWER_STRAP_LEF ?= $(TOP)/tile_views/spp_tile.lef
POWER_OUTLINE_TOLERANCE ?= 0.001

# Idle and full load power of the tile
power-tile: power-activity
	@echo "power: idle and full load of spp_tile"
	$(call power_activity,$(POWER_TILE),$(POWER_TILE_SCOPE),$(POWER_TILE_NETLIST),spp_tile,idle,idle,)
	$(call power_activity,$(POWER_TILE),$(POWER_TILE_SCOPE),$(POWER_TILE_NETLIST),spp_tile,workload,peak,)
	$(call power_run,$(POWER_TILE),scripts/power_report.tcl,$(POWER_TILE_LAYOUT),$(POWER_TILE_LIBS),\
	    constraints/spp_tile.func.sdc,$(POWER_TILE_SPEF),func,$(POWER_TILE)/idle.act,power_idle.txt)
	$(call power_run,$(POWER_TILE),scripts/power_report.tcl,$(POWER_TILE_LAYOUT),$(POWER_TILE_LIBS),\
	    constraints/spp_tile.func.sdc,$(POWER_TILE_SPEF),func,$(POWER_TILE)/peak.act,power_full.txt)

check-power-tile: power-tile
	$(PYTHON) scripts/check_power.py ratio --design spp_tile --idle $(POWER_TILE)/power_idle.txt \
	    --full $(POWER_TILE)/power_full.txt --limit $(POWER_IDLE_LIMIT)

# Idle against full load power of the group, the eight tiles at the tile's figures
check-power-top: power-tile
	@echo "power: idle and full load of spp_top"
	$(call power_activity,$(POWER_TOP),spp_tb.dut,$(POWER_TOP_NETLIST),spp_top,idle,idle,\
	    --macro spp_tile=$(POWER_TILE_NETLIST))
	$(call power_activity,$(POWER_TOP),spp_tb.dut,$(POWER_TOP_NETLIST),spp_top,workload,peak,\
	    --macro spp_tile=$(POWER_TILE_NETLIST))
	$(call power_run,$(POWER_TOP),scripts/power_report.tcl,$(POWER_TOP_LAYOUT),$(POWER_TOP_LIBS),\
	    constraints/spp_top.func.sdc,$(POWER_TOP_SPEF),func,$(POWER_TOP)/idle.act,power_idle.txt)
	$(call power_run,$(POWER_TOP),scripts/power_report.tcl,$(POWER_TOP_LAYOUT),$(POWER_TOP_LIBS),\
	    constraints/spp_top.func.sdc,$(POWER_TOP_SPEF),func,$(POWER_TOP)/peak.act,power_full.txt)
	$(PYTHON) scripts/check_power.py ratio --design spp_top --idle $(POWER_TOP)/power_idle.txt \
	    --full $(POWER_TOP)/power_full.txt --block 8,$(POWER_TILE)/power_idle.txt,$(POWER_TILE)/power_full.txt \
	    --limit $(POWER_IDLE_LIMIT)

check-power: check-power-tile check-power-top

# Static drop of the tile, fed where the top's M7 straps cross its M6 pins
# Peak functional power is taken at 1.25 times the workload's peak window, and shift at its own rate.
power-ir-tile: power-activity
	@echo "power: static drop of spp_tile"
	@mkdir -p $(POWER_TILE)/sources
	$(PYTHON) scripts/check_power.py tile-sources --tile-def $(TILE)/final/spp_tile.def --top-def $(POWER_STRAP_DEF) \
	    --top-tile-lef $(POWER_STRAP_LEF) --outline-tolerance $(POWER_OUTLINE_TOLERANCE) --instance u_tile0 \
	    --volts VDD=$(POWER_VOLTS) VSS=0 --out $(POWER_TILE)/sources
	$(call power_activity,$(POWER_TILE),$(POWER_TILE_SCOPE),$(POWER_TILE_NETLIST),spp_tile,workload,peak,)
	$(call power_run,$(POWER_TILE),scripts/ir_drop.tcl,$(POWER_TILE_LAYOUT),$(POWER_TILE_LIBS),\
	    constraints/spp_tile.func.sdc,$(POWER_TILE_SPEF),func,$(POWER_TILE)/peak.act,ir_peak.txt,\
	    SCALE=1.25 VOLTS=$(POWER_VOLTS) SOURCES=$(POWER_TILE)/sources)
	$(call power_run,$(POWER_TILE),scripts/ir_drop.tcl,$(POWER_TILE_LAYOUT),$(POWER_TILE_LIBS),\
	    constraints/spp_tile.shift.sdc,$(POWER_TILE_SPEF),shift,none,ir_shift.txt,\
	    SCALE=1.0 VOLTS=$(POWER_VOLTS) SOURCES=$(POWER_TILE)/sources)

# Tile drop against the tile's share
check-ir-tile: power-ir-tile
	$(PYTHON) scripts/check_power.py ir --levels spp_tile=$(POWER_TILE) --shares spp_tile=signoff/spp_tile.limits.toml

# Static drop of the top, fed at the bumps, with each tile drawing its own run's power
block_power = spp_tile $$(awk '/^SCALE/ {print $$4}' $(POWER_TILE)/ir_$(1).txt)

check-ir-top: power-ir-tile
	@echo "power: static drop of spp_top"
	@mkdir -p $(POWER_TOP)/sources
	$(PYTHON) scripts/check_power.py top-sources --sources $(POWER_TOP_SOURCES) \
	    --volts VDD=$(POWER_VOLTS) VSS=0 --out $(POWER_TOP)/sources
	$(call power_activity,$(POWER_TOP),spp_tb.dut,$(POWER_TOP_NETLIST),spp_top,workload,peak,\
	    --macro spp_tile=$(POWER_TILE_NETLIST))
	$(call power_run,$(POWER_TOP),scripts/ir_drop.tcl,$(POWER_TOP_LAYOUT),$(POWER_TOP_LIBS),\
	    constraints/spp_top.func.sdc,$(POWER_TOP_SPEF),func,$(POWER_TOP)/peak.act,ir_peak.txt,\
	    SCALE=1.25 VOLTS=$(POWER_VOLTS) SOURCES=$(POWER_TOP)/sources BLOCK_POWER="$(call block_power,peak)")
	$(call power_run,$(POWER_TOP),scripts/ir_drop.tcl,$(POWER_TOP_LAYOUT),$(POWER_TOP_LIBS),\
	    constraints/spp_top.shift.sdc,$(POWER_TOP_SPEF),shift,none,ir_shift.txt,\
	    SCALE=1.0 VOLTS=$(POWER_VOLTS) SOURCES=$(POWER_TOP)/sources BLOCK_POWER="$(call block_power,shift)")

# Both levels against their shares, and their sum against the group limit
check-ir: check-ir-top
	$(PYTHON) scripts/check_power.py ir --levels spp_tile=$(POWER_TILE) spp_top=$(POWER_TOP) \
	    --shares spp_tile=signoff/spp_tile.limits.toml spp_top=signoff/spp_top.limits.toml --limit $(IR_GROUP_LIMIT)

# Drop maps and the worst instances of each run
# Each map reads the voltages that its run wrote, and stops when they disagree with the run's report.
ir_map_folder = $(if $(filter spp_tile,$(1)),$(POWER_TILE),$(POWER_TOP))
ir_map = $(PYTHON) scripts/drop_map.py --level $(1) --mode $(2) --folder $(call ir_map_folder,$(1)) \
    --sources $(call ir_map_folder,$(1))/sources $(3) --volts VDD=$(POWER_VOLTS) VSS=0 --supply $(POWER_VOLTS) \
    --out $(call ir_map_folder,$(1))/ir_$(2).png --list $(call ir_map_folder,$(1))/ir_$(2).worst.txt
IR_MAP_TILE = --def $(TILE)/final/spp_tile.def --panel-width 500
IR_MAP_TOP = --def $(POWER_TOP_DEF) --outline spp_tile=$(POWER_STRAP_LEF) --panel-width 900

ir-maps:
	$(call ir_map,spp_tile,peak,$(IR_MAP_TILE))
	$(call ir_map,spp_tile,shift,$(IR_MAP_TILE))
	$(call ir_map,spp_top,peak,$(IR_MAP_TOP))
	$(call ir_map,spp_top,shift,$(IR_MAP_TOP))

# Planted faults
# Each case spoils one input of a check that has run, and the check must stop with the expected message.
POWER_FAULTS = $(POWER_CHECKS)/faults

# expect_failure: case, expected message, command
define expect_failure
	@if $(3) > $(POWER_FAULTS)/$(1).log 2>&1; then echo "power: FAIL: fault $(1) passed"; exit 1; fi
	@grep -q "$(2)" $(POWER_FAULTS)/$(1).log \
	    || (echo "power: FAIL: fault $(1) stopped without '$(2)'"; tail -5 $(POWER_FAULTS)/$(1).log; exit 1)
	@echo "power: fault $(1) caught: $$(grep -m1 "$(2)" $(POWER_FAULTS)/$(1).log)"
endef

power_fault_activity = $(PYTHON) scripts/check_power.py activity --window idle --scope $(POWER_TILE_SCOPE) \
    --module spp_tile --period-ns $(CORE_PERIOD_NS) --out $(POWER_FAULTS)/fault.act

check-power-faults: power-tile
	@rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)
	@echo "power: planting faults in copies of the tile's inputs"
	awk '/^#/ && substr($$0, 2) + 0 > 3000000 {exit} {print}' $(POWER_SIM)/idle.vcd > $(POWER_FAULTS)/short.vcd
	sed '/^\$$enddefinitions/a planted line' $(POWER_SIM)/idle.vcd > $(POWER_FAULTS)/garbled.vcd
	grep -v "^BENCH PASS" $(POWER_SIM)/idle.log > $(POWER_FAULTS)/failed.log
	sed '/^endmodule/i DFFHQNx1_ASAP7_75t_R planted_register (.CLK(core_clk), .D(1'"'"'b0), .QN(planted_q));' \
	    $(POWER_TILE_NETLIST) > $(POWER_FAULTS)/extra_register.v
	sed '$$d' $(POWER_TILE)/idle.act > $(POWER_FAULTS)/short.act
	sed '1s/^[^ ]*/planted_register\/QN/' $(POWER_TILE)/idle.act > $(POWER_FAULTS)/unknown_pin.act
	grep -v "^Total" $(POWER_TILE)/power_idle.txt > $(POWER_FAULTS)/no_total.txt
	mkdir -p $(POWER_FAULTS)/no_vss
	printf 'SCALE 1.25 POWER 0.02\nDROP VDD 0.4\n' > $(POWER_FAULTS)/no_vss/ir_peak.txt
	mkdir -p $(POWER_FAULTS)/drop_report $(POWER_FAULTS)/drop_table
	cp $(POWER_TILE)/ir_peak.VDD.csv $(POWER_TILE)/ir_peak.VSS.csv $(POWER_FAULTS)/drop_report/
	sed 's/^DROP VDD .*/DROP VDD 0.6000/' $(POWER_TILE)/ir_peak.txt > $(POWER_FAULTS)/drop_report/ir_peak.txt
	cp $(POWER_TILE)/ir_peak.txt $(POWER_TILE)/ir_peak.VSS.csv $(POWER_FAULTS)/drop_table/
	sed '100s/,0\.[0-9]*$$/,planted/' $(POWER_TILE)/ir_peak.VDD.csv > $(POWER_FAULTS)/drop_table/ir_peak.VDD.csv
	$(call expect_failure,short_dump,before the window ends,\
	    $(power_fault_activity) --vcd $(POWER_FAULTS)/short.vcd --log $(POWER_SIM)/idle.log --netlist $(POWER_TILE_NETLIST))
	$(call expect_failure,garbled_dump,unreadable line,\
	    $(power_fault_activity) --vcd $(POWER_FAULTS)/garbled.vcd --log $(POWER_SIM)/idle.log --netlist $(POWER_TILE_NETLIST))
	$(call expect_failure,failed_bench,did not pass,\
	    $(power_fault_activity) --vcd $(POWER_SIM)/idle.vcd --log $(POWER_FAULTS)/failed.log --netlist $(POWER_TILE_NETLIST))
	$(call expect_failure,register_not_dumped,not found in the dump,\
	    $(power_fault_activity) --vcd $(POWER_SIM)/idle.vcd --log $(POWER_SIM)/idle.log \
	    --netlist $(POWER_FAULTS)/extra_register.v)
	$(call expect_failure,activity_line_missing,have no measured activity,\
	    $(call power_run,$(POWER_FAULTS),scripts/power_report.tcl,$(POWER_TILE_LAYOUT),$(POWER_TILE_LIBS),\
	    constraints/spp_tile.func.sdc,$(POWER_TILE_SPEF),func,$(POWER_FAULTS)/short.act,short_act.txt))
	$(call expect_failure,activity_unknown_pin,is not in the layout,\
	    $(call power_run,$(POWER_FAULTS),scripts/power_report.tcl,$(POWER_TILE_LAYOUT),$(POWER_TILE_LIBS),\
	    constraints/spp_tile.func.sdc,$(POWER_TILE_SPEF),func,$(POWER_FAULTS)/unknown_pin.act,unknown_pin.txt))
	$(call expect_failure,report_without_total,no total,\
	    $(PYTHON) scripts/check_power.py ratio --design spp_tile --idle $(POWER_FAULTS)/no_total.txt \
	    --full $(POWER_TILE)/power_full.txt --limit $(POWER_IDLE_LIMIT))
	$(call expect_failure,drop_without_rail,no drop of VSS,\
	    $(PYTHON) scripts/check_power.py ir --levels spp_tile=$(POWER_FAULTS)/no_vss --modes peak \
	    --shares spp_tile=signoff/spp_tile.limits.toml)
	$(call expect_failure,drop_map_report,differs from the report,\
	    $(call ir_map,spp_tile,peak,$(IR_MAP_TILE)) --folder $(POWER_FAULTS)/drop_report \
	    --out $(POWER_FAULTS)/drop_report.png --list $(POWER_FAULTS)/drop_report.txt)
	$(call expect_failure,drop_map_table,unparsed line,\
	    $(call ir_map,spp_tile,peak,$(IR_MAP_TILE)) --folder $(POWER_FAULTS)/drop_table \
	    --out $(POWER_FAULTS)/drop_table.png --list $(POWER_FAULTS)/drop_table.txt)
	@echo "power: every planted fault was caught"

.DEFAULT_GOAL := $(power_default_goal)
