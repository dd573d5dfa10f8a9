# the flow applies its dont-use list only after this hook, and repair_design
# below must not pick probe or low-power cells
set_dont_use $::env(DONT_USE_CELLS)

# ties apart from their neighbours, npc.2 fails where conb_1 abuts some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source [file join [file dirname [info script]] scan_stitch.tcl]

# the scan enable and the long chain links get buffers before the tree
estimate_parasitics -placement
repair_design

source [file join [file dirname [info script]] clock_trunk.tcl]
