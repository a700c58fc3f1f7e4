# Placement settings of orxeq

export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(ORXEQ_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(ORXEQ_FLOW)/gate_placement.tcl
export POST_RESIZE_TCL = $(ORXEQ_FLOW)/repair_placed.tcl
