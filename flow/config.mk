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

# SRAMs
SRAM_MACROS = fakeram_256x128 fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Reports
export SKIP_REPORT_METRICS = 1

# Settings by stage
# Each stage's settings are in a file of their own, so that the flow's stamps redo a stage only when
# its own settings change (flow/stage.sh).
include $(ORXEQ_FLOW)/synth.mk
include $(ORXEQ_FLOW)/floorplan.mk
include $(ORXEQ_FLOW)/place.mk
include $(ORXEQ_FLOW)/cts.mk
include $(ORXEQ_FLOW)/route.mk
