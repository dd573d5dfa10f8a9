# scan twins for every flop, chains are stitched after placement
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# the swap gives every flop new pins and the exceptions lose theirs, so the
# constraints are read again
sta::clear_sta
read_sdc $::env(DESIGN_SDC)
