# one session of the view check: the flat block with its parasitics, or the
# block's timing model at a small top level beside its abstract; each port's
# worst setup and hold slack goes out on a "views:" line
proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
}
need {VIEWS_SESSION VIEWS_LIB_FILES}

if {$::env(VIEWS_SESSION) eq "flat"} {
  need {VIEWS_ODB VIEWS_SPEF VIEWS_SDC}
  foreach lib $::env(VIEWS_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  foreach sdc $::env(VIEWS_SDC) {
    read_sdc $sdc
  }
} else {
  need {VIEWS_LEFS VIEWS_NETLIST VIEWS_SDC VIEWS_MODELS}
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEWS_LIB_FILES) {
    read_liberty $lib
  }

  # the late model for setup, the early one for hold
  lassign $::env(VIEWS_MODELS) late early
  read_liberty -max $late
  read_liberty -min $early
  read_verilog $::env(VIEWS_NETLIST)
  link_design washboard_tts_top
  set block [ord::get_db_block]
  set inst [$block findInst u_block]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "washboard_tts"} {
    error "u_block is not an instance of the abstract washboard_tts"
  }
  if {[get_lib_cells */washboard_tts] eq ""} {
    error "no liberty cell washboard_tts"
  }
  foreach sdc $::env(VIEWS_SDC) {
    read_sdc $sdc
  }
}
suppress_message STA 1010

# full timing before the paths are read
worst_slack -max
set clock_ports {}
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  puts [format "views: clock %s %.4f %s" [get_name $clock] [get_property $clock period] [join $sources]]
  lappend clock_ports {*}$sources
}

# for each port its worst path of each kind; on the flat block also the
# port delay that puts the model's top on the same clock arrival
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    continue
  }
  foreach delay {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
      puts "views: port $name $direction $delay none"
      continue
    }
    set end [lindex $ends 0]
    set kind [expr {[$end is_path_delay] ? "exception" : "check"}]
    set clock [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
    if {$direction eq "input"} {
      set external [[[$end path] start_path] arrival]
    } elseif {$delay eq "max"} {
      set external [expr {[$end margin] - [$end target_clk_delay]}]
    } else {
      set external [expr {-[$end margin] - [$end target_clk_delay]}]
    }
    set transition 0.0
    if {$direction eq "input"} {
      set transition [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    }
    puts [format "views: port %s %s %s %s %s %.4f %.4f %.4f" $name $direction $delay $kind $clock \
      [expr {[$end slack] * 1e9}] [expr {$external * 1e9}] $transition]
  }
}
puts "views: done"
