set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc finish {name} {
  if {$::failures} {
    puts "$name: $::failures failures"
    exit 1
  }
  puts "$name: passed"
  exit 0
}

proc limit {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# inputs
set check "hold check"
foreach name {CHECK_ODB CHECK_CORNER CHECK_MODE CHECK_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$failures} {
  finish $check
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set estimated [expr {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "estimate"}]
if {!$estimated && (![info exists ::env(CHECK_SPEF)] || ![file readable $::env(CHECK_SPEF)])} {
  fail "no SPEF for $corner in CHECK_SPEF"
}
# the functional mode reads the scan exceptions after its own file
set sdc_files [list constraints/$mode.sdc]
if {$mode eq "func"} {
  lappend sdc_files constraints/func_scan.sdc
}
foreach file [concat [list $::env(CHECK_ODB)] $sdc_files $::env(CHECK_LIB_FILES)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {![string match "*__$corner.lib" [lindex $::env(CHECK_LIB_FILES) 0]]} {
  fail "the first liberty file is not the $corner standard cell library"
}
if {$failures} {
  finish $check
}

# one corner, parasitics before the constraints
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
if {$estimated} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set source "estimated from placement"
} else {
  read_spef $::env(CHECK_SPEF)
  set source "from [file tail $::env(CHECK_SPEF)]"
}
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
suppress_message STA 1010
if {$estimated} {
  estimate_parasitics -placement
} else {
  # every driver with a load is annotated, unused outputs and ports are not
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unloaded 0
  set loaded {}
  set found 0
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      incr found
      continue
    }
    if {$line eq ""} {
      continue
    }
    set pin [sta::find_pin $line]
    if {$pin eq "NULL"} {
      fail "parasitic annotation report line not understood: $line"
      continue
    }
    set loads 0
    if {[$pin net] ne "NULL"} {
      set pins [[$pin net] pin_iterator]
      while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
      }
      $pins finish
    }
    if {$loads} {
      lappend loaded $line
    } else {
      incr unloaded
    }
  }
  if {$found == 0} {
    fail "parasitic annotation report not understood: [string range $annotation 0 200]"
  }
  puts "$unloaded drivers without a load have no parasitics"
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics in [file tail $::env(CHECK_SPEF)]: [lrange $loaded 0 4]"
  }
}

# full timing before the arrivals are read
worst_slack -max
puts "$mode at $corner, parasitics $source"

# cells that hold repair inserted, against every standard cell but taps and fill
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr hold_masters [string map {sky130_fd_sc_hd__ {}} [$master getName]]
  }
}
set area_limit [limit HOLD_AREA_LIMIT_PERCENT 8]
set fraction [expr {$cell_area > 0 ? 100 * $hold_area / $cell_area : 100}]
puts [format "hold cells %d, %.0f um2 of %.0f um2 standard cells, %.2f%% (limit under %s%%)" \
  $hold_cells $hold_area $cell_area $fraction $area_limit]
if {$hold_cells} {
  puts "  [join [lmap {name count} [lsort -stride 2 -index 0 $hold_masters] {list $name $count}] {, }]"
}
if {$fraction >= $area_limit} {
  fail [format "hold cells take %.2f%% of the standard cell area, not under %s%%" $fraction $area_limit]
}

# the flow's own count, so that a change of naming is not read as no repair
if {[info exists ::env(HOLD_LOGS)] && $::env(HOLD_LOGS) ne ""} {
  set inserted 0
  set lines 0
  foreach log $::env(HOLD_LOGS) {
    if {![file readable $log]} {
      fail "cannot read the flow log $log"
      continue
    }
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
        incr inserted $count
        incr lines
      }
    }
    close $file
  }
  puts "flow logs: $inserted hold buffers inserted in $lines repairs"
  if {$inserted > 0 && $hold_cells == 0} {
    fail "the flow inserted $inserted hold buffers but none is named hold<N>"
  }
  # repair_timing reports fewer hold buffers than it creates (1,220 against
  # 2,143 in run r10), so the logs give only a lower bound
  if {$hold_cells < $inserted} {
    fail "$hold_cells cells named hold<N>, fewer than the $inserted that the flow logs report"
  }
} else {
  puts "flow logs not given, the hold<N> count is not compared with them"
}

# a path's pins run from its end back through the launching clock tree
proc startpoint {path} {
  set pins [$path pins]
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin is_register_clock] || [get_property $pin direction] eq "input" && [$pin is_top_level_port]} {
      return [get_full_name $pin]
    }
  }
  return [get_full_name [lindex $pins end]]
}

# hold slack of the mode at this corner, with its worst endpoints
set slack_limit [limit HOLD_SLACK_LIMIT 0.0]
set worst [worst_slack -min]
set total [total_negative_slack -min]
set violations [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts ""
puts [format "hold %s %s: worst %.3f ns, total %.3f ns, %d endpoints below 0" $mode $corner $worst $total [llength $violations]]

set ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1] {
  lappend ends [list [expr {[$end slack] * 1e9}] $end]
}
foreach item [lrange [lsort -real -index 0 $ends] 0 4] {
  lassign $item slack end
  puts [format "  %8.3f  %s -> %s" $slack [startpoint [$end path]] [get_full_name [$end pin]]]
}
if {[llength $ends] == 0} {
  fail "no hold path found in $mode"
}
if {$worst < $slack_limit} {
  fail [format "worst hold slack %.3f ns in %s at %s is below %s ns" $worst $mode $corner $slack_limit]
}
if {$estimated} {
  puts "figures are estimates, parasitics from placement"
}

finish "$check, $mode at $corner"
