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

# TILES
# TILE_LEF, TILE_SLOW_LIB and TILE_FAST_LIB come from flow/ring_top/top.mk:
# the abstract of the placed tile, or the routed tile's views.
export ADDITIONAL_LEFS = $(TILE_LEF)
export SLOW_LIB_FILES += $(TILE_SLOW_LIB)
export FAST_LIB_FILES += $(TILE_FAST_LIB)

# FLOORPLAN
# The die is derived from the tile's size by flow/ring_top/outline.tcl: a
# row of four tiles with channels of at most TOP_CHANNEL and end columns of
# at least TOP_END_COLUMN, two rows with a spine of at least TOP_SPINE and
# port-buffer bands of TOP_BAND, rounded up to the bump pitch.
export TOP_CHANNEL = 12
export TOP_END_COLUMN = 20
export TOP_SPINE = 40
export TOP_BAND = 15
export TOP_CORE_MARGIN = 1.08
export BUMP_PITCH = 40
-include $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base/outline.mk
export FOOTPRINT_TCL = $(BLOCK_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export TAPCELL_TCL = $(BLOCK_DIR)/tapcell.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TOP_LINK_ROOM = 2.16

# PLACEMENT
# Routability-driven placement inflated the link fences' cells by 85%,
# around the tiles' dense ring pins, and then diverged (GPL-0305). The top
# is sparse outside the fences, so placement runs without it.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl

# CLOCK TREE
# Timing repair runs in POST_CTS_TCL, once the SDC has been read again with
# the tree built, because the port budgets count from the registers' mean
# clock arrival. SDC_FILE is unset by then, so the path goes by its own name.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_trunk.tcl
# The tile's own insertion from its clk pin to its registers, min and max at
# SS and FF, from the r10 tile after its ECO (its 6_final stage report in
# the resumed release run, runs/release-1.0.rst). The stage reports add them
# to the tile pins' arrival.
export TOP_TILE_CLOCK_SLOW = 318 385
export TOP_TILE_CLOCK_FAST = 188 236
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/cts.tcl
export RING_TOP_FLOW_SDC = $(PROJECT_DIR)/constraints/ring_top/flow.sdc
# Hold at FF on the agent inputs into the tiles lost 22 ps from global route
# to the routed top (+6.1 to -16.5 ps on u_stop0), so repair keeps 20 ps.
export HOLD_SLACK_MARGIN = 20
# report_metrics times paths from the ports, whose delays now name a
# register clock pin behind the scan_en controlled gates, and such reports
# can hang. Each stage writes its own report instead.
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
# Repair at global route aims 15% under the slew limit (272 of 320 ps):
# after detailed route, the r6 tile had 8 slews up to 333.6 ps on a long
# scan hop and the r6b top 10 up to 327.4 ps on long nets, which ECOs on
# the routed databases then took off.
export SLEW_MARGIN = 15
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl

# DETAILED ROUTE
# The first routes settled at one to three M3 spacing violations from their
# seventh pass on and were stopped at 15 passes. The tile's r6 route held
# the same class of marker (M3 against the supply via stacks) for 30 passes
# and cleared it in its 32nd, so the top gets 40 passes.
export DETAILED_ROUTE_END_ITERATION = 40
# Filler cells only: decaps placed after routing can break spacing to wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# FINAL
export ADDITIONAL_GDS = $(TILE_GDS)
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
