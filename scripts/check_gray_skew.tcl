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

# inputs, pointers are timed in the functional mode only
set ::env(CHECK_MODE) func
set check "gray pointer check"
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

set skew_limit [limit GRAY_SKEW_LIMIT 3.0]
set sources [get_pins -quiet {*_fifo/wr_gray*/CLK *_fifo/wr_bin*/CLK *_fifo/rd_gray*/CLK *_fifo/rd_bin*/CLK}]
set targets [get_pins -quiet {*_fifo/u_*_gray_sync/stage1_reg*/D}]
puts "[llength $sources] pointer flops, [llength $targets] first synchronizer stages"
if {[llength $sources] == 0 || [llength $targets] == 0} {
  fail "no pointer flops or no synchronizer stages found"
  finish "$check at $corner"
}

set source_names [lmap pin $sources {get_full_name $pin}]

# latest or earliest clock arrival at a source clock pin, in seconds
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

# data delay from the source clock pin to a synchronizer input, in ns, the
# latest or earliest over both transitions. The hold check is cut on these
# paths, so the arrivals are read at the pin rather than from path ends. A
# pin's path runs back through the clock tree to the port.
proc pointer_delay {target side} {
  set found {}
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$target vertices] 0] $edge $side]
    if {$path eq "NULL"} {
      continue
    }
    set start ""
    foreach pin [lrange [$path pins] 1 end] {
      if {[get_property $pin is_register_clock]} {
        set start $pin
        break
      }
    }
    if {$start eq ""} {
      continue
    }
    set clock [clock_arrival $start $side]
    if {$clock eq ""} {
      continue
    }
    set delay [expr {([$path arrival] - $clock) * 1e9}]
    if {$found eq "" || ($side eq "max" ? $delay > [lindex $found 1] : $delay < [lindex $found 1])} {
      set found [list [get_full_name $start] $delay]
    }
  }
  return $found
}

set pointers [dict create]
foreach target $targets {
  set name [get_full_name $target]
  if {![regexp {^(.*_fifo)/u_(wr|rd)_gray_sync/} $name -> fifo side]} {
    fail "synchronizer input $name not understood"
    continue
  }
  set late [pointer_delay $target max]
  set early [pointer_delay $target min]
  if {$late eq "" || $early eq ""} {
    fail "no path from a pointer flop to $name"
    continue
  }
  lassign $late start late_delay
  lassign $early early_start early_delay
  if {[lsearch -exact $source_names $start] < 0 || [string first "$fifo/${side}_" $start] != 0 || $early_start ne $start} {
    fail "$name is reached from $start, not from its own ${side} pointer"
    continue
  }
  if {$early_delay < 0} {
    fail [format "%s has a delay of %.3f ns, the clock slew is out of the library's range" $name $early_delay]
  }
  dict lappend pointers "$fifo ${side}_gray" [list $late_delay $early_delay $name]
}

puts ""
puts [format "%-34s %4s %15s %7s %7s" pointer bits "latest min..max" skew window]
set worst 0.0
foreach key [lsort -dictionary [dict keys $pointers]] {
  set bits [dict get $pointers $key]
  set late [lmap bit $bits {lindex $bit 0}]
  set early [lmap bit $bits {lindex $bit 1}]
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  set skew [expr {$high - $low}]
  set window [expr {$high - [tcl::mathfunc::min {*}$early]}]
  set worst [expr {max($worst, $skew)}]
  puts [format "%-34s %4d %7.3f..%-7.3f %7.3f %7.3f" [join $key /] [llength $bits] $low $high $skew $window]
  if {[llength $bits] < 2} {
    fail "[join $key /] has [llength $bits] bit"
  }
  if {$skew > $skew_limit} {
    fail [format "%s bits arrive %.3f ns apart at %s, more than %s ns" [join $key /] $skew $corner $skew_limit]
  }
}
puts [format "%d pointers, worst skew %.3f ns at %s (limit %s ns)" [dict size $pointers] $worst $corner $skew_limit]
puts "skew is over the latest arrivals; window is the latest less the earliest, derates included"
if {$estimated} {
  puts "figures are estimates, parasitics from placement"
}

finish "$check at $corner"
