set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)

# every query in the sdc must find something, and every exception is kept
# to be traced afterwards
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set call [linsert $args 0 ::checked_COMMAND]
    set found [uplevel 1 $call]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args]
    set call [linsert $args 0 ::checked_COMMAND]
    uplevel 1 $call
  }]
}
read_sdc $::env(MODE_SDC)
puts "[llength $exceptions] exceptions read"

# what check_setup lists under the given flags: the warning lines and the
# names below them
proc setup_findings {name args} {
  set report [file join $::env(CHECK_DIR) $name.txt]
  check_setup -verbose {*}$args > $report
  set file [open $report]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set warnings {}
  set names {}
  foreach line $lines {
    if {[string match "  *" $line]} {
      lappend names [string trim $line]
    } elseif {$line ne ""} {
      lappend warnings $line
    }
  }
  return [list $warnings $names]
}

# loops, clocks on several paths and generated clocks
lassign [setup_findings structure -multiple_clock -loops -generated_clocks] warnings names
foreach warning $warnings {
  fail "check_setup: $warning [lrange $names 0 5]"
}

# unclocked registers, where a clock pin tied to a constant belongs to an unused port
lassign [setup_findings unclocked -no_clock] warnings names
set tied 0
foreach name $names {
  set pin [::checked_get_pins -quiet $name]
  if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
  } else {
    fail "register clock pin $name has no clock"
  }
}
puts "$tied register clock pins tied to a constant"

# unconstrained endpoints, where a scan pin is left open until the chains are stitched
lassign [setup_findings unconstrained -unconstrained_endpoints] warnings names
set open 0
foreach name $names {
  set pin [::checked_get_pins -quiet $name]
  if {$pin ne "" && [regexp {/SC[DE]$} $name] && [$pin net] eq "NULL"} {
    incr open
  } else {
    fail "endpoint $name is unconstrained"
  }
}
puts "$open scan pins left open until stitching"

# an input without a delay is bounded by a maximum delay on all its paths
lassign [setup_findings inputs -no_input_delay] warnings names
foreach name $names {
  foreach end [find_timing_paths -from [::checked_get_ports $name] -path_delay max -group_path_count 100000] {
    if {![$end is_path_delay]} {
      fail "input $name has no delay and reaches [get_full_name [$end pin]] unbounded"
      break
    }
  }
}

# each exception covers at least one path, traced on the setup side, and
# none takes a path's bound away
foreach exception $exceptions {
  lassign $exception command arguments
  set trace {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through}} {
      incr index
      lappend trace $word [lindex $arguments $index]
    }
  }
  if {$command eq "set_clock_groups" || ($command eq "set_false_path" && "-hold" ni $arguments)} {
    fail "$command [string range $arguments 0 60] takes the bound off its paths"
    continue
  }
  if {[catch {find_timing_paths {*}$trace -path_delay max -group_path_count 1} ends] || [llength $ends] == 0} {
    fail "$command [string range $arguments 0 60] covers no path"
  }
}

# every path from one clock to another carries a maximum delay
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} {
      continue
    }
    if {[catch {find_timing_paths -from [::checked_get_clocks $launch] -to [::checked_get_clocks $capture] \
      -path_group $capture -path_delay max -group_path_count 20 -endpoint_path_count 1} ends]} {
      fail "paths from $launch to $capture cannot be traced: $ends"
      continue
    }
    foreach end $ends {
      fail "$launch to $capture reaches [get_full_name [$end pin]] without a bound"
    }
  }
}

if {$failures} {
  puts "constraint check of $::env(MODE_SDC): $failures failures"
  exit 1
}
puts "constraint check of $::env(MODE_SDC): passed"
