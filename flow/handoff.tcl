# timing model of one corner and mode, with the sign-off's parasitics of that
# corner; one corner a session, since with several loaded the fast model gets
# the slow clock-to-output
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)

# parasitics ahead of the constraints, whose port budgets count from the
# registers' mean clock arrival
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# the model's arcs start at the block's pins, the source latency is the top's
set_clock_latency -source 0 [all_clocks]
set name [file rootname [file tail $::env(HANDOFF_LIB)]]
write_timing_model -library_name $name -cell_name washboard_tts $::env(HANDOFF_LIB)

# the model gives the supply pins as plain inputs, the top wants them as
# supply pins at the corner's voltage
set file [open $::env(HANDOFF_LIB)]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "no nominal voltage in the model"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
  set group "pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set supply "pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }"
  if {[string first $group $text] < 0} {
    error "no plain input $net in the model"
  }
  set text [string map [list $group $supply] $text]
}
regsub {(nom_voltage\s*:\s*[0-9.]+\s*;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
set file [open $::env(HANDOFF_LIB) w]
puts -nonewline $file $text
close $file
