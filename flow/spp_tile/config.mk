# Port tile flow settings

TILE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
FLOW_COMMON := $(abspath $(TILE_FLOW)/..)

# Name the design
export DESIGN_NAME = spp_tile
export DESIGN_NICKNAME = spp_tile
export PLATFORM = asap7
export SDC_FILE = $(abspath $(TILE_FLOW)/../../constraints/spp_tile.flow.sdc)

# Pick libraries
# The first threshold voltage named gives the flops, clock buffers and taps.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Bar cells from repair
# Q-output flops have no scan twin. The override keeps this list, which the platform would replace.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL*

# Size the floorplan
# The floorplan script sizes the core from the netlist and writes the outline and the pin groups.
include $(TILE_BUILD)/floorplan/floorplan.mk
export IO_CONSTRAINTS = $(TILE_BUILD)/floorplan/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export TAPCELL_TCL = $(TILE_FLOW)/tapcell.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Swap in scan flops
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan/swap.tcl

# Limit routing layers
# Signals and clocks stay at M6 and below, because the top routes over the tile from M7 up.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Stitch the chains after the first placement
# Each chain runs by clock gate first and then by place, so that few scan shift hops cross between two
# gates' leaves and need hold buffers. No chain begins or ends on a register outside the core clock's
# domain.
export SCAN_CHAINS = 8
export SCAN_STITCH = gate
export SCAN_END_ROOT = u_core_clock_mux.u_mux
export SCAN_CHAIN_FILE = $(TILE_BUILD)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan/stitch.tcl

# Place
# A density close to the core's utilization spreads the cells over the whole core. At 0.62 they bunched in
# the middle, and the supply current with them.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/connect_supplies.tcl
export POST_RESIZE_TCL = $(TILE_FLOW)/post_resize.tcl

# Take the clock tree and routing settings
# They sit in a file of their own, so that a change there restarts the flow at the clock tree.
include $(TILE_FLOW)/route.mk
