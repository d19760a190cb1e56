# Tool commands

comma := ,
empty :=
space := $(empty) $(empty)

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl

# Layout
# The flow's OpenROAD steps and the layout scripts run in this program.
ROUTER := /usr/local/bin/laypnr
ROUTER_RUN = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit

# The router's log line for each file that it writes, with the file's path and digest
ROUTER_WRITTEN := wrote (\S+) sha256=([0-9a-f]{64})(\s.*)?

# Clock tree options of the router
# The tree builder spends skew on data paths unless a limit bounds it. 20 ps keeps the tile tree within
# its 30 ps share of the group's skew once routing has added its part. SLVT buffers and a 60 ps slew aim
# at SS bring the insertion down from 320 ps to about 230 ps.
TILE_CTS_ARGS := -repair_clock_nets -max_skew 20 -max_slew 60 \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Simulation
# The simulator builds a bench binary from Verilator's options, for the runs that write a value change dump.
SIMULATOR_BUILD := poppy verilate

# Equivalence
EQUIVALENCE := eqcheck
EQUIVALENCE_WALL := 1800

# synthesize: top, sources, constraints, output folder, parameters, black boxes
define synthesize
	@echo "synthesis: $(1) into $(4)"
	@mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_PARAMETERS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)
	@grep -E "^Note: \[FLOW-04[02]\]" $(4)/synth.log || true
endef

# prove_equivalent: top, sources, netlist, stages of synthesis, work folder, clocks
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below. The proof holds scan_en low and leaves the scan outputs out.
# With several clocks the pulse rule is off, so glitches on clocks and resets are not looked for.
define prove_equivalent
	@echo "equivalence: $(3) against the RTL of $(1)"
	@rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(5)/in/findings.txt -o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1 \
	    || (tail -20 $(5)/reference.log; exit 1)
	$(PYTHON) flow/remove_ports.py $(3) $(5)/in/netlist.v scan_out
	cp -r $(4) $(5)/in/stages
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]" \
	    "constants: {scan_en: 0}" \
	    "control_rule: off" \
	    "ignored_cells: ['TAPCELL*']" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIVALENCE_WALL)" \
	    "report_json: 'report.json'" \
	    "log_file: 'equivalence.log'" > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQUIVALENCE) --config job.yaml
endef
