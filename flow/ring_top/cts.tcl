source [file join [file dirname [info script]] stage_report.tcl]

# CLOCK BALANCE
# The trunk and the trees below the taps are built. Each tap group is now
# padded to the tile pins' arrival plus the tile's own insertion, as its
# slow Liberty gives it (302 ps, against a mean of 320 ps over the tile's
# registers). The lower figure leaves room for the 5% OCV on the padded
# branches, which the agent inputs pay because their budget counts from a
# top register while they are captured at a tile pin.
set_propagated_clock [all_clocks]
clock_balance [tile_clock_insertion $::env(TILE_SLOW_LIB)]

# CONSTRAINTS WITH THE TREE
# The port delays count from the register nearest the mean clock arrival,
# which exists only now. SDC_FILE is unset at this stage.
set ::clock_tree_built 1
source $::env(RING_TOP_FLOW_SDC)
estimate_parasitics -placement

# LONG WIRES
# Long nets get repeaters first. The scan ports stand on the west and east
# edges, so the chains of the tiles in the middle columns run up to about
# 190 um to reach them.
repair_design -max_wire_length 100 -verbose
estimate_parasitics -placement

# TIMING REPAIR
# Hold at the tiles' ring_in and control pins is met by the tree itself
# (the tile pins are clocked a tile's insertion ahead of the links), so
# repair mainly meets hold into the top's registers. The kit's HB delay
# cells, barred with the *xp* cells, give 40 ps in one cell.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
gate_skew 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report 4_cts
