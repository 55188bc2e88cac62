source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] clock_delay.tcl]

# SCAN REORDER
scan_reorder $::env(REPORTS_DIR)/4_scan_chains.txt

# CONSTRAINTS WITH THE TREE
# The port delays of the SDC refer to the register nearest the mean clock
# arrival, which exists only now.
set ::clock_tree_built 1
source $::env(RING_STOP_FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Inputs with a hold budget of 0 reach registers on other branches than the
# mean one, so about a thousand of them need 40 ps of hold at SS. The kit's
# HB delay cells (barred with the *xp* cells) give that in one cell.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report 4_cts
