# Group top flow settings

TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
FLOW_COMMON := $(abspath $(TOP_FLOW)/..)
TILE_VIEWS := $(TOP_BUILD)/tile_views

# Design
export DESIGN_NAME = spp_top
export DESIGN_NICKNAME = spp_top
export PLATFORM = asap7
export SDC_FILE = $(abspath $(TOP_FLOW)/../../constraints/spp_top.func.sdc)

# Libraries and the tile's views
# The first threshold voltage named gives the flops, clock buffers and taps.
export ASAP7_USE_VT ?= RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TILE_VIEWS)/spp_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/spp_tile.ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/spp_tile.ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/spp_tile.ff.lib

# Cells that repair may not use
# Plain Q flops have no scan twin. The override keeps the platform from replacing this list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL*

# Floorplan
# The outline, tile places, pin groups and grid offsets come from the floorplan script.
include $(TOP_BUILD)/floorplan/floorplan.mk
export IO_CONSTRAINTS = $(TOP_BUILD)/floorplan/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan/swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/spine_vias.tcl
# Each rail in the middle of the spine keeps the upper vias of one strap of its net in this many
# With the M3 straps, every fourth, sixth and eighth strap left the top's drop at 1.25 times the peak at
# 1.69%, 1.74% and 1.93%, and the final global routes 2, 6 and 2 gcell edges over capacity, so the
# fourth is kept.
export SPINE_VIA_EVERY ?= 4

# Routing layers
# Signals and clocks route up to M7, and M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Scan
# The top's own chains take scan ports 64 to 67, after the tiles' 64 chains.
# The top's chains stay stitched by place: its hold buffers are under 1% of its cell area. No chain begins
# or ends on a register outside the core clock's domain.
export SCAN_CHAINS = 4
export SCAN_STITCH = place
export SCAN_END_ROOT = u_core_clock_mux.u_mux
export SCAN_CHAIN_FIRST = 64
export SCAN_CHAIN_FILE = $(TOP_BUILD)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan/stitch.tcl

# Placement
# At 0.60 the allocator packed the spine's centre, and detailed routing stalled there at about 3,000
# violations, most of them M2 end-of-line keep-outs between cell pins. The spine has room to spare.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL = $(abspath $(TOP_FLOW)/../../tools/top_aim.tcl)
export POST_RESIZE_TCL = $(abspath $(TOP_FLOW)/../../tools/top_post_resize.tcl)

# Setup repair after detailed placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(abspath $(TOP_FLOW)/../../tools/top_repair.tcl)
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/post_place_repair.tcl

# Clock trees
# The trees are built with the scan phases defined, then the constraints are read again and setup and
# hold are repaired at both corners. SDC_FILE is unset by then, so its path goes under a name of its own.
export PRE_CTS_TCL = $(abspath $(TOP_FLOW)/../../tools/top_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_SDC := $(SDC_FILE)
export TOP_TILE_VIEW = $(TILE_VIEWS)/spp_tile.ss.lib
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(abspath $(TOP_FLOW)/../../tools/top_global_route.tcl)
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# Detailed route
# Setup and hold are repaired once more on the extracted routes, before the fill cells.
export POST_DETAIL_ROUTE_TCL = $(abspath $(TOP_FLOW)/../../tools/top_routed_repair.tcl)

# Final report
# Sign-off analyses the drop from the bumps, while the flow's own analysis stops on the grid's M8 and M9,
# which have no resistance in the platform.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
