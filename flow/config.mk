# ORFS configuration of orxeq

ORXEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ORXEQ_FLOW := $(ORXEQ_ROOT)/flow

export DESIGN_NAME = orxeq
export DESIGN_NICKNAME = orxeq
export PLATFORM = asap7

# Design
# The behavioural clock gate is replaced by the kit's ICG for synthesis.
export VERILOG_FILES = $(filter-out %/orxeq_clock_gate.sv,$(sort $(wildcard $(ORXEQ_ROOT)/rtl/*.sv))) \
                        $(ORXEQ_FLOW)/synth/orxeq_clock_gate.sv
export VERILOG_TOP_PARAMS = LANES 3
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ORXEQ_ROOT)/constraints/orxeq_func.sdc

# The hooks source the constraints again once the tree is built, when SDC_FILE is no longer set.
export ORXEQ_SDC ?= $(ORXEQ_ROOT)/constraints/orxeq_func.sdc
export ORXEQ_SHIFT_SDC ?= $(ORXEQ_ROOT)/constraints/orxeq_shift.sdc

# Corners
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

# SRAMs
SRAM_MACROS = fakeram_256x128 fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The stock adder map and ABC's own pre-mapping leave the multipliers too slow at 941 ps, so both
# are off. LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The fsm pass recoded the solver's and the frontend's state registers one-hot, and the proof of the
# netlist against the RTL found no partner for them. -nofsm in SYNTH_ARGS does not reach the first
# coarse pass of hierarchical synthesis, so the hook marks every register fsm_encoding none instead.
# It also maps the ROMs of case tables to logic before memory_dff can move a register into them.
export SYNTH_CANONICALIZE_TCL = $(ORXEQ_FLOW)/synth/keep_registers.tcl
# ABC mapped the modules one after another and took four fifths of the run. This script maps them
# NUM_CORES at a time, with the stock arguments, and gives the same netlist.
export SYNTH_SCRIPT = $(ORXEQ_FLOW)/synth/synth.tcl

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

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(ORXEQ_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(ORXEQ_FLOW)/repair_placed.tcl

# Clock tree
# SLVT buffers with BUFx12 at the roots and clusters of up to 30 sinks keep the trees as short as
# they go here, 50 ps shorter than LVT. The SLVT count stays small because the larger clusters need
# about 650 tree buffers instead of 2,300. Timing repair runs in the post hook, after the SRAMs join
# the tree and the roots are padded.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                  -root_buf BUFx12_ASAP7_75t_SL \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ORXEQ_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ORXEQ_FLOW)/cts_post.tcl

# Routing
export SKIP_REPORT_METRICS = 1
export DETAILED_ROUTE_END_ITERATION = 40

# ECO on the routed database, margins in ps and percent
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN = 6
export ECO_SLEW_MARGIN = 10
