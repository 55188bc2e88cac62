source [file join [file dirname [info script]] stage_report.tcl]

# CONSTRAINTS WITH THE TREE
# The port delays count from the register nearest the mean clock arrival,
# which exists only now. SDC_FILE is unset at this stage.
set ::clock_tree_built 1
source $::env(RING_TOP_FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Hold at the tiles' ring_in and control pins is met by the tree itself
# (the tile pins are clocked a tile's insertion ahead of the links), so
# repair mainly meets hold into the top's registers. The kit's HB delay
# cells, barred with the *xp* cells, give 40 ps in one cell.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report 4_cts
