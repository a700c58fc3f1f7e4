# Synthesis settings of orxeq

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
