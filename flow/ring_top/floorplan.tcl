set here [file dirname [info script]]
source [file join $here .. lib scan.tcl]

# SCAN FLOPS
scan_swap scan_en

# PINS AND LINK FENCES
source [file join $here pins.tcl]
source [file join $here links.tcl]
