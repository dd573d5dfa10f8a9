foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# worst and total negative slack by path group
puts [format "%-12s %10s %12s %10s" group wns_ns tns_ns failing]
set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups "path delay"
foreach group $groups {
  set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no path in group $group"
  }
  set worst [expr {[[lindex $ends 0] slack] * 1e9}]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "%-12s %10.3f %12.2f %10d" $group $worst $total $failing]
}

# the worst register paths of the core clock with their logic depth
proc depth {path} {
  set cells 0
  foreach pin [lrange [$path pins] 1 end] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {__s?df|__s?edf|sdlclkp|sram} $ref]} {
      return [list $cells [get_full_name [get_cells -of_objects $pin]]]
    }
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  return [list $cells [get_full_name [lindex [$path pins] end]]]
}

puts ""
puts "worst clk_core endpoints"
puts [format "%8s %6s  %s" slack depth "start -> end"]
foreach end [find_timing_paths -path_group clk_core -path_delay max -group_path_count $::env(PATH_COUNT) \
    -endpoint_path_count 1 -sort_by_slack] {
  lassign [depth [$end path]] cells start
  puts [format "%8.3f %6d  %s -> %s" [expr {[$end slack] * 1e9}] $cells $start [get_full_name [$end pin]]]
}

puts ""
report_checks -path_group clk_core -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
