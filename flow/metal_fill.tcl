# metal fill
# The fill goes into the database as its FILLS and reaches the GDS through
# the DEF; stream it with the .lyt of fill_lyt.mk, as the platform's own .lyt
# puts it on layers that no deck reads. The rules are the platform's without
# the 0.4 um squares on met3 and met4, whose 0.16 um2 lie under those
# layers' minimum area of 0.24 um2.
density_fill -rules $::env(METAL_FILL_RULES)
