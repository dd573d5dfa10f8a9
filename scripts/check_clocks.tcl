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
set check "clock check"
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

set insertion_limit [limit CLOCK_INSERTION_LIMIT 3.5]
set skew_limit [limit CLOCK_SKEW_LIMIT 0.6]
set budgets {ss_100C_1v60 3.0 tt_025C_1v80 1.9 ff_n40C_1v95 1.4}
set budget [expr {[dict exists $budgets $corner] ? [dict get $budgets $corner] : "-"}]
set expected [dict get {func {clk_core clk_port clk_apb} shift clk_test} $mode]

# the transition a sink acts on, from its timing arcs
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active eq ""} {
    set active rise
  }
  return $active
}

# latest and earliest clock arrival at a pin less its edge time, in ns, with
# the clock and the port it came from
proc latency {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} {
      return {}
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\) clk_src (\S+)} [$path tag] -> clock mark kind root]} {
      fail "clock arrival at [get_full_name $pin] not understood: [$path tag]"
      return {}
    }
    if {$kind ne "prop"} {
      fail "$clock is ideal at [get_full_name $pin]"
    }
    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    lappend found [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e9}]
  }
  return [concat [list $clock $root] $found]
}

proc location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# register and macro clock pins, clock gates aside
set sinks {}
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set found [latency $pin [active_edge $pin]]
  if {$found eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend sinks [concat [list register $pin] $found]
  incr registers
}
set macro_pins [get_pins -quiet */u_sram/clk0]
if {[llength $macro_pins] == 0} {
  fail "no sram clock pins */u_sram/clk0"
}
foreach pin $macro_pins {
  set found [latency $pin rise]
  if {$found eq ""} {
    fail "sram clock pin [get_full_name $pin] has no clock"
    continue
  }
  lappend sinks [concat [list macro $pin] $found]
}
puts "$registers register clock pins and [llength $macro_pins] sram clock pins with a clock, [llength $unclocked] register clock pins without one"
if {[llength $unclocked] > 0} {
  puts "  without a clock: [lrange $unclocked 0 4]"
}

# insertion and skew by clock, and by source port where a clock has several
set groups [dict create]
foreach sink $sinks {
  lassign $sink kind pin clock root time early
  dict lappend groups [list $clock *] [list $kind $time $early [get_full_name $pin]]
  dict lappend groups [list $clock $root] [list $kind $time $early [get_full_name $pin]]
}
puts ""
puts [format "%-10s %-10s %7s %9s %8s %8s %8s %6s %6s" clock source sinks insertion earliest skew derated plan limit]
foreach clock [lsort -unique [concat $expected [lmap key [dict keys $groups] {lindex $key 0}]]] {
  if {![dict exists $groups [list $clock *]]} {
    fail "$clock reaches no register in $mode"
    continue
  }
  set keys {}
  foreach key [lsort [dict keys $groups]] {
    if {[lindex $key 0] eq $clock} {
      lappend keys $key
    }
  }
  if {[llength $keys] == 2} {
    set keys [list [list $clock *]]
  }
  foreach key $keys {
    set items [dict get $groups $key]
    set register_times {}
    set times {}
    set early_times {}
    foreach item $items {
      lassign $item kind time early
      lappend times $time
      lappend early_times $early
      if {$kind eq "register"} {
        lappend register_times $time
      }
    }
    set sorted [lsort -real -index 1 $items]
    set latest [expr {[llength $register_times] ? [tcl::mathfunc::max {*}$register_times] : 0}]
    set earliest [tcl::mathfunc::min {*}$times]
    set skew [expr {[tcl::mathfunc::max {*}$times] - $earliest}]
    set derated [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$early_times]}]
    set judged [expr {[lindex $key 1] eq "*"}]
    puts [format "%-10s %-10s %7d %9.3f %8.3f %8.3f %8.3f %6s %6s" $clock [lindex $key 1] [llength $items] \
      $latest $earliest $skew $derated $budget [expr {$judged ? "$insertion_limit/$skew_limit" : "info"}]]
    if {!$judged} {
      continue
    }
    puts "  earliest [lindex $sorted 0 3], latest [lindex $sorted end 3]"
    if {[llength $register_times] == 0} {
      fail "$clock reaches no register in $mode"
    } elseif {$latest > $insertion_limit} {
      fail [format "%s insertion %.3f ns at %s is over %s ns" $clock $latest $corner $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "%s skew %.3f ns at %s is over %s ns" $clock $skew $corner $skew_limit]
    }
  }
}

puts "arrivals are the latest at each sink's active edge less the edge time, skew is over them;"
puts "derated is the latest less the earliest arrival with the early derate, for information"

# each sram against the nearest registers on its own tree
set count [limit SRAM_NEIGHBOURS 20]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set registers {}
foreach sink $sinks {
  lassign $sink kind pin clock root time
  if {$kind eq "register"} {
    lappend registers [concat [list $clock $root $time] [location $pin]]
  }
}
puts ""
puts [format "%-44s %8s %6s %17s %8s" sram latency within "nearest min..max" worst]
foreach sink $sinks {
  lassign $sink kind pin clock root time
  if {$kind ne "macro"} {
    continue
  }
  lassign [location $pin] x y
  set near {}
  foreach register $registers {
    lassign $register other_clock other_root other_time other_x other_y
    if {$other_clock eq $clock && $other_root eq $root} {
      lappend near [list [expr {(abs($other_x - $x) + abs($other_y - $y)) / $dbu}] $other_time]
    }
  }
  set name [get_full_name $pin]
  if {[llength $near] == 0} {
    fail "$name has no register on its tree"
    continue
  }
  set near [lrange [lsort -real -index 0 $near] 0 [expr {$count - 1}]]
  set times [lmap item $near {lindex $item 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set worst [expr {max(abs($time - $low), abs($time - $high))}]
  puts [format "%-44s %8.3f %5.0fu %8.3f..%-8.3f %8.3f" $name $time [lindex $near end 0] $low $high $worst]
  if {$worst > $skew_limit} {
    fail [format "%s is %.3f ns apart from one of its %d nearest registers, more than %s ns" $name $worst [llength $near] $skew_limit]
  }
}
if {$estimated} {
  puts "figures are estimates, parasitics from placement"
}

finish "$check, $mode at $corner"
