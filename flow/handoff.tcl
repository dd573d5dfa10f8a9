# timing model of one corner, and the abstract once, from the final layout
# with the sign-off's parasitics of that corner; one corner a session, since
# with several loaded the fast model gets the slow clock-to-output
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# the model's arcs start at the block's pins, the source latency is the top's
set_clock_latency -source 0 [all_clocks]
set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name washboard_tts_$corner $::env(HANDOFF_DIR)/washboard_tts_$corner.lib
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
