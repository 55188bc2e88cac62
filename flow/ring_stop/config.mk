BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)

# SETUP
export DESIGN_NAME = ring_stop
export PLATFORM = asap7
export ASAP7_USE_VT ?= LVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/ring_stop/flow.sdc
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# SYNTHESIS
include $(BLOCK_DIR)/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RING_STOP_RTL))
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
ifneq ($(QUEUE_DEPTH),)
export VERILOG_TOP_PARAMS = QUEUE_DEPTH $(QUEUE_DEPTH)
endif

# FLOORPLAN
# The outline is derived from the synthesized area by flow/lib/outline.tcl.
# It was frozen with the RTL at a core of 82.08 um (60% of the first
# synthesis with scan), so the die is 84.24 um square.
export FROZEN_CORE_SIDE = 82.08
-include $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(or $(FLOW_VARIANT),base)/outline.mk
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_TAPCELL_TCL = $(BLOCK_DIR)/clock_entry.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export DONT_BUFFER_PORTS = 1
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl

# CLOCK TREE
# Timing repair runs in POST_CTS_TCL, once the SDC has been read again with
# the tree built, because the port budgets count from the registers' mean
# clock arrival. SDC_FILE is unset by then, so the path goes by its own name.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_wires.tcl
# The stock buffer choice put a BUFx24 on each of 733 nets with about 11
# registers, and the free trunk with its delay buffers cost 0.68 mW a tile
# when idle (runs/power.rst). The tree is built from BUFx16f and smaller.
# With BUFx12f at most, skew reached 88.9 ps at global route (80 allowed);
# with BUFx16f it was 44.2 ps after the tree, and 41.3 with BUFx24 too.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The builder's dummy loads (610 cells on the leaves of the gated branches)
# cost about 1 mW a tile with every gate open, and skew at SS stayed within
# 5 ps without them. CTS_ARGS replaces the stock arguments, so it repeats them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/cts.tcl
# The routed tile missed setup by 0.2 ps on one input path, so repair leaves
# a margin of 10 ps.
export SETUP_SLACK_MARGIN = 10
export RING_STOP_FLOW_SDC = $(PROJECT_DIR)/constraints/ring_stop/flow.sdc
export HOLD_SLACK_MARGIN = 6
# report_metrics times paths from the ports, whose delays now name a register
# clock pin behind the scan_en controlled gates, and such reports can hang.
# Each stage writes its own report instead.
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_margin.tcl
# Repair at global route aims 15% under the slew limit (272 of 320 ps):
# after detailed route, the r6 tile had 8 slews up to 333.6 ps on a long
# scan hop and the r6b top 10 up to 327.4 ps on long nets, which ECOs on
# the routed databases then took off.
export SLEW_MARGIN = 15
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl

# DETAILED ROUTE
# Filler cells only: decaps placed after routing can break spacing to wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# FINAL
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/../lib/port_nets.tcl
export POST_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl

# VIEWS
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export RING_STOP_VIEWS_SDC = $(PROJECT_DIR)/constraints/ring_stop/views.sdc
