# the chains that the clock-tree stage will stitch, built on the placed
# database as that stage builds them (rows of the sram band cut and tapped,
# then the chains and the scan-enable tree, then legalisation) and written
# apart for the chain check and the early sign-off
read_db $::env(PLACED_ODB)
source flow/row_taps.tcl
source flow/scan_stitch.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
write_db $::env(STITCHED_ODB)
