# Top modules synthesized alone
#
# Run with the project's Makefile: make -f Makefile -f scripts/top_parts.mk top-parts

.PHONY: top-parts

TOP_PARTS_DIR := $(BUILD)/spp_top/parts

# Parts as the top instantiates them: module, parameters (- for none), clock pin
TOP_PARTS := allocator column node core_reset ring_reset clock_mux
part_allocator := spp_allocator - clk
part_column := spp_column - clk
part_node := spp_top_node - clk
part_core_reset := spp_reset_sync COPIES=18 clk
part_ring_reset := spp_reset_sync COPIES=9 clk
part_clock_mux := spp_clock_mux - clk_a
part_field = $(filter-out -,$(word $(2),$(part_$(1))))

# Give each module the core period on its own clock pin
# The ports have no budgets, because the top's constraints name ports that a module does not have.
.PRECIOUS: $(TOP_PARTS_DIR)/%/part.sdc
$(TOP_PARTS_DIR)/%/part.sdc:
	@mkdir -p $(dir $@)
	@printf '%s\n' "create_clock -name core_clk -period 943 [get_ports $(call part_field,$*,3)]" \
	    "set_clock_uncertainty -setup 28 [all_clocks]" "set_clock_uncertainty -hold 8 [all_clocks]" > $@

$(TOP_PARTS_DIR)/%/reports/results.txt: $(TOP_PARTS_DIR)/%/part.sdc $(TOP_RTL)
	$(call synthesize,$(call part_field,$*,1),$(TOP_RTL),$<,$(TOP_PARTS_DIR)/$*,$(call part_field,$*,2),spp_tile)

# Synthesize every part and list its cells and registers
top-parts: $(foreach part,$(TOP_PARTS),$(TOP_PARTS_DIR)/$(part)/reports/results.txt)
	@for part in $(TOP_PARTS); do \
	    results=$(TOP_PARTS_DIR)/$$part/reports/results.txt; \
	    cells=$$(awk '$$1 == "cells" {print $$2}' $$results); \
	    registers=$$(awk '$$1 == "registers" {print $$2}' $$results); \
	    test -n "$$cells" -a -n "$$registers" || { echo "top parts: no cell count in $$results"; exit 1; }; \
	    printf 'top parts: %-12s %7s cells %6s registers\n' $$part $$cells $$registers; \
	done
