# the chains that the clock-tree stage will stitch, built on the placed
# database and written apart for the chain check
read_db $::env(PLACED_ODB)
source flow/scan_stitch.tcl
write_db $::env(STITCHED_ODB)
