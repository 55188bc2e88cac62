source [file join [file dirname [info script]] .. lib scan.tcl]

# SCAN FLOPS
scan_swap scan_en

# Placement follows the pins and the fixed entry clock gate without regions.
# The placer keeps every other cell out of a region and spreads a region's
# members over its bounding box, so a queue or slot band region left
# detailed placement unable to legalize the rest of the tile (DPL-0036).
