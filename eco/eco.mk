# Release 1.3: a functional change applied as an ECO on release 1.2's routed layouts
#
# The RTL, bench and reference model of release 1.2 stay as they are. The patches in eco/ are applied to a
# copy of them in the build folder, and that copy is the ECO's design, bench and model.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.py tests/cases/*))
ECO_BENCH_RUNS := +test=saturation
ECO_TILE_RTL = $(call rtl_files,$(wildcard $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/tile/*.sv))

.PHONY: eco-src eco-synth

# Patched copy of the sources, with the design descriptions pointed at it
eco-src: $(ECO)/stamps/src.done

$(ECO)/stamps/src: FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_COPIED) $(ECO_PATCHES) designs/spp_tile.json designs/spp_top.json \
	    eco/eco_design.py --setting RUNS="$(ECO_BENCH_RUNS)"

$(ECO)/stamps/src.done: $(ECO)/stamps/src
	@echo "eco: patched copy of the sources in $(ECO_SRC)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/eco_design.py --source $(ECO_SRC) --out $(ECO)/designs $(addprefix --plusarg ,$(ECO_BENCH_RUNS)) \
	    designs/spp_tile.json designs/spp_top.json
	@touch $@

# Synthesis of the patched tile RTL, with release 1.2's script and settings
ECO_SYNTH := $(ECO)/spp_tile/synth
eco-synth: $(ECO_SYNTH)/spp_tile.v

$(ECO)/stamps/synth: $(ECO)/stamps/src.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO)/stamps/src constraints/spp_tile.func.sdc $(SYNTHESIS_SCRIPT) tools/tools.mk \
	    --setting VT="$(VT)" --setting DONT_USE="$(SYNTH_DONT_USE)"

$(ECO_SYNTH)/spp_tile.v: $(ECO)/stamps/synth
	$(call synthesize,spp_tile,$(ECO_TILE_RTL),constraints/spp_tile.func.sdc,$(ECO_SYNTH),,)
