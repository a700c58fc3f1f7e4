# Floorplan settings of orxeq, with the corners and margins that every later repair uses

# Corners and repair margins
# Repair sees SS and FF together, so hold is fixed at FF while setup is fixed at SS.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Against extraction, global-route parasitics overstate hold at FF by 12.8 ps and understate slew
# by 22% at the 99th percentile of the critical pins (run eco-2). The margins cover that, and the
# ECO repairs the tail on the routed database.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20

# Floorplan
# The outline is frozen at 2:1, sized for the netlist of the RTL freeze. The die's edges and the
# 2.16 um margin lie on the grids of the sites, the rows and the pins' M4 and M5 tracks.
export DIE_AREA = 0 0 293.76 146.88
export CORE_AREA = 2.16 2.16 291.6 144.72
export FOOTPRINT_TCL = $(ORXEQ_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(ORXEQ_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ORXEQ_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ORXEQ_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
