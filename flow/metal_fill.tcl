# metal fill
# The fill goes into the database as its FILLS and reaches the GDS through
# the DEF; stream it with the .lyt of fill_lyt.mk, as the platform's own .lyt
# puts it on layers that no deck reads.
density_fill -rules $::env(FILL_CONFIG)
