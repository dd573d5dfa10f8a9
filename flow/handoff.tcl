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

# the block's own port timing, printed by a session of its own since a
# driving cell cannot be taken back once set: each input's edge, and each
# output's arrivals at the constraints' load or, with HANDOFF_NO_LOAD, at none
if {[info exists ::env(HANDOFF_EDGES)]} {
  if {[info exists ::env(HANDOFF_NO_LOAD)]} {
    proc ::sta::set_load {args} {}
    proc ::set_load {args} {}
  }
  foreach sdc $::env(HANDOFF_EDGES) {
    read_sdc $sdc
  }
  sta::find_delays
  foreach port [all_inputs] {
    puts [format "edge %s %.6f %.6f" [get_full_name $port] \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
  foreach port [all_outputs] {
    foreach delay {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          puts [format "arrival %s %s %s %.6f" [get_full_name $port] $delay $edge \
            [expr {[[[lindex $ends 0] path] arrival] * 1e9}]]
        }
      }
    }
  }
  exit
}

# write_timing_model leaves every derate out, so the constraints' derates are
# recorded here instead of set and go into the delays themselves below. It
# counts the session's output load into every output arc, and the top counts
# its own again, so the constraints' loads are dropped; a load set after the
# budgets' first timing would not reach the parasitics' reduction.
set derates [dict create]
proc record_derate {args} {
  set words [lsearch -all -inline -not -regexp $args {^-}]
  set flags [lsearch -all -inline -regexp $args {^-}]
  set side [lsearch -inline -regexp $flags {^-(early|late)$}]
  set kind [lsearch -inline -regexp $flags {^-(cell|net)_delay$}]
  if {[llength $flags] != 2 || $side eq "" || $kind eq "" || [llength $words] ni {1 2}} {
    error "set_timing_derate $args: only -early or -late with -cell_delay or -net_delay goes into the model"
  }
  set side [string range $side 1 end]
  set kind [lindex [split [string range $kind 1 end] _] 0]
  if {[llength $words] == 1} {
    dict set ::derates $kind * $side [lindex $words 0]
    return
  }
  foreach object [lindex $words 1] {
    if {$kind ne "cell" || [sta::object_type $object] ne "LibertyCell"} {
      error "set_timing_derate $args: only library cells go into the model"
    }
    dict set ::derates cell [get_name $object] $side [lindex $words 0]
  }
}
proc drop_load {args} {
  if {[llength $args] != 2 || [llength [lindex $args 1]] != [llength [all_outputs]]} {
    error "set_load $args: only a load on all outputs is left out of the model"
  }
  set ::load [lindex $args 0]
}
proc ::sta::set_timing_derate {args} { record_derate {*}$args }
proc ::set_timing_derate {args} { record_derate {*}$args }
proc ::sta::set_load {args} { drop_load {*}$args }
proc ::set_load {args} { drop_load {*}$args }
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
puts "handoff: derates $derates"

# write_timing_model relates each arc to every pin of its clock, so the test
# clock of shift, on three pins, becomes one clock a pin
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] > 1} {
    set name [get_name $clock]
    set period [get_property $clock period]
    set waveform [lmap edge [$clock waveform] {format %.4f [sta::time_sta_ui $edge]}]
    create_clock -name $name -period $period -waveform $waveform [lindex $sources 0]
    foreach source [lrange $sources 1 end] {
      create_clock -name ${name}_[get_full_name $source] -period $period -waveform $waveform $source
    }
    puts "handoff: $name split over [llength $sources] pins"
  }
}
set_propagated_clock [all_clocks]

# the model's arcs start at the block's pins, the source latency is the top's
set_clock_latency -source 0 [all_clocks]

# the block's own port timing with and without the output load, from two
# sessions at once whose logs stay in the model folder
if {![info exists load]} {
  error "the constraints set no output load"
}
set name [file rootname [file tail $::env(HANDOFF_LIB)]]
set work [file join [file dirname $::env(HANDOFF_LIB)] model]
file mkdir $work
set root [file dirname [file dirname [file normalize [info script]]]]
set ::env(HANDOFF_EDGES) [lmap sdc $::env(HANDOFF_SDC) {file join $root constraints [file tail $sdc]}]
set block [list [info nameofexecutable] -no_init -exit -threads 1 [file normalize [info script]]]
set loaded [file join $work ${name}_block.log]
set unloaded [file join $work ${name}_block_unloaded.log]
exec sh -c "$block > $loaded 2>&1 & HANDOFF_NO_LOAD=1 $block > $unloaded 2>&1 || exit 1; wait \$! || exit 1"
unset ::env(HANDOFF_EDGES)

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set edges [dict create]
set arrivals [dict create]
foreach {log value} [list $unloaded 0 $loaded $load] {
  foreach line [split [read_text $log] "\n"] {
    if {[regexp {^edge (\S+) (\S+) (\S+)$} $line -> port rise fall]} {
      dict set edges $port [list $rise $fall]
    } elseif {[regexp {^arrival (\S+) (max|min) (rise|fall) (\S+)$} $line -> port delay edge time]} {
      dict set arrivals $port $delay $edge $value $time
    }
  }
}
puts "handoff: [dict size $arrivals] outputs timed with no load and with $load pF"

# the copies have no driving cell, whose delay the model would count into
# every arc; each input takes the edge of that driver instead, as its scalar
# arcs hold for one edge and the clock pins' edges move the whole tree
foreach port [all_inputs] {
  set input [get_full_name $port]
  if {![dict exists $edges $input]} {
    error "no edge for the input $input"
  }
  lassign [dict get $edges $input] rise fall
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
}
puts "handoff: [dict size $edges] input edges"

# delays of every arc with their derate, the early ones in the min slot and
# the late ones in the max; the checks keep the library's values
proc derate {kind cell side} {
  foreach key [list $cell *] {
    if {[dict exists $::derates $kind $key $side]} {
      return [dict get $::derates $kind $key $side]
    }
  }
  return 1.0
}

# one copy with both slots, one with the early delays in both
proc derate_sdf {from derated early} {
  set in [open $from]
  set both [open $derated w]
  set first [open $early w]
  set cell ""
  set check 0
  while {[gets $in line] >= 0} {
    regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell
    if {[regexp {^\s*\(TIMINGCHECK} $line]} {
      set check 1
    }
    if {$check} {
      set check [expr {![regexp {^\s*\)\s*$} $line]}]
      continue
    }
    set line_both $line
    set line_early $line
    if {[regexp {^\s*\((INTERCONNECT|IOPATH|COND)} $line -> what]} {
      set kind [expr {$what eq "INTERCONNECT" ? "net" : "cell"}]
      set early_factor [derate $kind $cell early]
      set late_factor [derate $kind $cell late]
      set line_both ""
      set line_early ""
      while {[regexp -indices {\((-?[0-9.]+)::(-?[0-9.]+)\)} $line all low high]} {
        set head [string range $line 0 [lindex $all 0]-1]
        set min [expr {[string range $line {*}$low] * $early_factor}]
        set max [expr {[string range $line {*}$high] * $late_factor}]
        append line_both $head [format "(%.6f::%.6f)" $min $max]
        append line_early $head [format "(%.6f::%.6f)" $min $min]
        set line [string range $line [lindex $all 1]+1 end]
      }
      append line_both $line
      append line_early $line
    }
    puts $both $line_both
    puts $first $line_early
  }
  close $in
  close $both
  close $first
}

set plain [file join $work $name.sdf]
write_sdf -digits 6 -no_timestamp $plain
derate_sdf $plain $plain.derated $plain.early
read_sdf $plain.derated
report_annotated_delay -cell -net

# start, end and name of each pin group, last first
proc pin_groups {text} {
  set groups {}
  foreach {all indent pin} [regexp -all -indices -inline {\n( *)pin\("([^"]+)"\) \{} $text] {
    set start [expr {[lindex $all 0] + 1}]
    set close "\n[string range $text {*}$indent]\}"
    set end [expr {[string first $close $text $start] + [string length $close] - 1}]
    lappend groups [list $start $end [string range $text {*}$pin]]
  }
  return [lsort -integer -decreasing -index 0 $groups]
}

# a table's value as the top reads it, linear between its points and
# beyond its ends
proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $axis $i+1]} {incr i} {}
  lassign [lrange $axis $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# write_timing_model lets an output's delay follow the load through the
# driver's own table alone, from the pin's capacitance on. The block's
# arrival also moves with the wire between driver and pin, through whose
# resistance the top's load is charged (0.045 ns for 10 fF at ss behind the
# 0.39 pF wire of scan_out[3]). Each delay table is therefore tilted about
# the pin's capacitance until it moves from no load to the constraints' load
# as the block's own arrival does. The transition tables stay the driver's,
# without the wire's slope at the pin.
proc fit_outputs {path delay} {
  set text [read_text $path]
  set tables 0
  set largest 0.0
  foreach group [pin_groups $text] {
    lassign $group start end pin
    set body [string range $text $start $end]
    if {![string match "*direction : output;*" $body]} {
      continue
    }
    if {![regexp {capacitance : ([0-9.]+);} $body -> own]} {
      error "the output $pin has no capacitance in the model"
    }
    set fitted ""
    while {[regexp -indices {cell_(rise|fall)\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);} \
              $body -> edge axis values]} {
      set edge [string range $body {*}$edge]
      foreach value [list 0 $::load] {
        if {![dict exists $::arrivals $pin $delay $edge $value]} {
          error "the output $pin has a $edge arc in the model but no $delay arrival in the block"
        }
      }
      set loads [split [string map {" " ""} [string range $body {*}$axis]] ,]
      set table [split [string map {" " ""} [string range $body {*}$values]] ,]
      set block_change [expr {[dict get $::arrivals $pin $delay $edge $::load] - [dict get $::arrivals $pin $delay $edge 0]}]
      set model_change [expr {[interpolate $loads $table [expr {$own + $::load}]] - [interpolate $loads $table $own]}]
      set slope [expr {($block_change - $model_change) / $::load}]
      set largest [expr {max($largest, abs($block_change - $model_change))}]
      set table [lmap x $loads y $table {format %.5f [expr {$y + $slope * ($x - $own)}]}]
      append fitted [string range $body 0 [lindex $values 0]-1] [join $table ,]
      set body [string range $body [lindex $values 1]+1 end]
      incr tables
    }
    append fitted $body
    set text [string replace $text $start $end $fitted]
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts [format "handoff: %d %s output tables fitted, by up to %.4f ns at %s pF" $tables $delay $largest $::load]
}

# the model of the late and the early delays; write_timing_model takes the
# clock-to-output arcs from the late paths alone, so the early model is the
# same but for the outputs, which come from a session of early delays only
write_timing_model -library_name $name -cell_name washboard_tts $::env(HANDOFF_LIB)
fit_outputs $::env(HANDOFF_LIB) max
read_sdf $plain.early
set early_lib [file rootname $::env(HANDOFF_LIB)]_early.lib
write_timing_model -library_name ${name}_early -cell_name washboard_tts $early_lib.outputs
fit_outputs $early_lib.outputs min
file delete $plain $plain.derated $plain.early

set text [read_text $::env(HANDOFF_LIB)]
set outputs [read_text $early_lib.outputs]
set early_groups [dict create]
foreach group [pin_groups $outputs] {
  dict set early_groups [lindex $group 2] [string range $outputs {*}[lrange $group 0 1]]
}
set replaced 0
foreach group [pin_groups $text] {
  lassign $group start end pin
  if {[string match "*direction : output;*" [string range $text $start $end]]} {
    set text [string replace $text $start $end [dict get $early_groups $pin]]
    incr replaced
  }
}
regsub {library \(\S+\)} $text "library (${name}_early)" text
set file [open $early_lib w]
puts -nonewline $file $text
close $file
file delete $early_lib.outputs
puts "handoff: $replaced outputs of the early model from the early delays"

# the model gives the supply pins as plain inputs, the top wants them as
# supply pins at the corner's voltage
foreach model [list $::env(HANDOFF_LIB) $early_lib] {
  set text [read_text $model]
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
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}
