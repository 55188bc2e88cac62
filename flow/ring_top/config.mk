BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)

# SETUP
export DESIGN_NAME = ring_top
export PLATFORM = asap7
export ASAP7_USE_VT ?= LVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/ring_top/flow.sdc
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SYNTHESIS
# The tiles are hardened blocks, so the top is synthesized with ring_stop
# as a black box.
include $(PROJECT_DIR)/flow/ring_stop/sources.mk
RING_TOP_RTL = $(RING_STOP_RTL) rtl/sync_2ff.sv \
               $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/ring_*.sv))) \
               rtl/reg_port.sv
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(sort $(RING_TOP_RTL)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ring_stop
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/canonicalize.tcl
