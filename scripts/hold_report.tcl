# one corner and mode; every figure goes out on a line that starts with
# "report:" for scripts/hold_report.py
foreach name {REPORT_ODB REPORT_CORNER REPORT_MODE REPORT_LIB_FILES REPORT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set sdc_files [list constraints/$mode.sdc]
if {$mode eq "func"} {
  lappend sdc_files constraints/func_scan.sdc
}

foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
suppress_message STA 1010

# drivers with loads and without parasitics; unused outputs have none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "parasitic annotation report not understood: [string range $annotation 0 200]"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    continue
  }
  set pin [sta::find_pin $line]
  if {$pin eq "NULL"} {
    error "parasitic annotation line not understood: $line"
  }
  if {[$pin net] eq "NULL"} {
    continue
  }
  set pins [[$pin net] pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr unannotated
      break
    }
  }
  $pins finish
}
puts "report: unannotated $unannotated"

# hold slack and the endpoints below 0
set worst [worst_slack -min]
set limit 200000
set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count $limit -endpoint_path_count 1]
if {[llength $ends] >= $limit} {
  error "$limit or more hold endpoints below 0, the count is cut"
}
set violating 0
foreach end $ends {
  if {[$end slack] < 0} {
    incr violating
  }
}
puts [format "report: worst %.3f" $worst]
puts "report: violating $violating"

# the ten worst endpoints; a path starts at the launching register's output
# or at an input port
set ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1] {
  lappend ends [list [expr {[$end slack] * 1e9}] $end]
}
if {[llength $ends] == 0} {
  error "no hold path in $mode"
}
foreach item [lrange [lsort -real -index 0 $ends] 0 9] {
  lassign $item slack end
  set start [get_full_name [[[$end path] start_path] pin]]
  puts [format "report: path %.3f %s %s" $slack $start [get_full_name [$end pin]]]
}

# hold cells, which repair_timing names hold<N>; every cell but taps and
# fill counts as standard-cell area
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set counts [dict create]
set areas [dict create]
set delay_elsewhere 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    dict set areas [$master getName] $area
    dict incr counts [$master getName]
    continue
  }
  if {[string match *__dlygate* [$master getName]] || [string match *__dlymetal* [$master getName]]} {
    incr delay_elsewhere
  }
}
dict for {master count} $counts {
  puts [format "report: cell %s %d %.4f" $master $count [dict get $areas $master]]
}
puts [format "report: cell_area %.1f" $cell_area]
puts "report: delay_cells_not_named $delay_elsewhere"
puts "report: done"
