set ::step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco: %-22s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# placement and connectivity records
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc placement_state {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [inst_state $inst]
  }
  return $placed
}

proc net_connections {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

proc changed_insts {placed} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [inst_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# wires of every net whose pins changed or moved are routed again
proc destroy_changed_wires {placed pins} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set changed $name $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[inst_state $inst] ne [dict get $placed [$inst getName]]} {
        dict set changed $name $net
        break
      }
    }
  }
  set destroyed 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: nets changed [dict size $changed], wires destroyed $destroyed"
}

# the session reads the sign-off's parasitics, which hold no net that the
# repairs made, so a new net weighs only its pins: in r30 repair_design's
# clkbuf_1 wire buffers drove 700 to 1,200 um to SRAM inputs and
# clock-gate enables, 4.6 to 6.2 ns of slew at ss once extracted, while the
# session counted 7 misses. Each new signal net gets a wire load from its
# pins' bounding box at ECO_WIRE_CAP pF/um (r30's extraction: 2,067 pF on
# 10.54 m of routed wire at ss, 0.196 fF/um, and routes run longer than the
# box), so that the upsize and split rounds and the timing repairs see it.
proc new_net_loads {pins_before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set total 0.0
  set missing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $pins_before [$net getName]]
        || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {$span * $::env(ECO_WIRE_CAP)}]
    set found [get_nets -quiet [$net getName]]
    if {$found eq ""} {
      lappend missing [$net getName]
      continue
    }
    set_load $load $found
    incr count
    set total [expr {$total + $load}]
  }
  puts [format "eco: wire loads on %d new nets, %.3f pF" $count $total]
  if {$missing ne {}} {
    error "eco: new nets not found in the timing graph: [lrange $missing 0 9]"
  }
}

# signal nets with two or more terminals and no wire: the route session
# reads them before its route and must find none after it
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# legalise only what was added or resized
proc legalize {placed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [dict get $placed $name] eq [inst_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # the routed layout holds ties closer to their neighbours than the padding
  # (diodes of the route stage's antenna pass, clean in the sign-off's drc),
  # so the check reads the cells without it
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# a buffer between a clock port and its tree; the port keeps its net, whose
# name the netlist gives the port, and the tree's pins move to a new net
proc clock_pin_buffer {port master x y} {
  set block [ord::get_db_block]
  set name ${port}_pin_buffer
  if {[$block findInst $name] ne "NULL"} {
    puts "eco: $name is in place"
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set input [[$block findBTerm $port] getNet]
  set tree [odb::dbNet_create $block ${port}_pin_tree]
  $tree setSigType CLOCK
  foreach iterm [$input getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $tree
  puts "eco: $name ($master) at [format {%.1f %.1f} $x $y] drives [$tree getName]"
}

# repeaters on an output port's net, evenly along the line from its driver
# to the pin; the net keeps the port and the last repeater
proc port_repeaters {port spacing master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 1} {
    puts "eco: $port has no single driver, left as it is"
    return
  }
  lassign [[$driver getInst] getLocation] from_x from_y
  set box [[$block findBTerm $port] getBBox]
  set to_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set to_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set count [expr {int(ceil($length / $spacing)) - 1}]
  if {$count < 1} {
    return
  }
  set base [string map {[ _ ] {}} $port]
  set previous [odb::dbNet_create $block ${base}_repeated_0]
  $driver disconnect
  $driver connect $previous
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {$index / double($count + 1)}]
    set x [expr {round($from_x + $share * ($to_x - $from_x))}]
    set y [expr {round($from_y + $share * ($to_y - $from_y))}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${base}_repeater_$index]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $previous
    if {$index == $count} {
      [$repeater findITerm X] connect $net
    } else {
      set previous [odb::dbNet_create $block ${base}_repeated_$index]
      [$repeater findITerm X] connect $previous
    }
  }
  puts [format "eco: %s %.0f um from its driver, %d repeaters (%s)" $port $length $count $master]
}

# the sign-off's parasitics hold the port net's wire, which now runs to the
# buffer's input, and none for the new tree net behind it; the wire's
# capacitance goes on the tree net as a load too, about 2 fF for clk_port
proc clock_pin_loads {spef} {
  set block [ord::get_db_block]
  foreach port {clk_core clk_port} {
    set tree [$block findNet ${port}_pin_tree]
    if {$tree eq "NULL"} {
      continue
    }
    set name [[[$block findBTerm $port] getNet] getName]
    if {[catch {exec grep -m1 -E "^\\*\[0-9\]+ $name\$" $spef} entry]
        || [catch {exec grep -m1 -F "*D_NET [lindex $entry 0] " $spef} line]} {
      error "no net $name in $spef"
    }
    set capacitance [lindex $line 2]
    set_load $capacitance [get_nets [$tree getName]]
    puts "eco: $name wire $capacitance pF as a load on [$tree getName]"
  }
}

# drivers of nets over the slew limit, one size up in their family a round;
# the nets keep their wires and the sign-off's parasitics, which
# repair_design's buffering, timed on estimates, does not use
proc upsize_slew_drivers {rounds} {
  set db [ord::get_db]
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if {![string match "*VIOLATED*" $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        error "eco: upsize unparsed line: $line"
      }
      set pins [get_pins -quiet $name]
      if {[llength $pins]} {
        set net [[sta::sta_to_db_pin $pins] getNet]
      } else {
        set net [[sta::sta_to_db_port [get_ports $name]] getNet]
      }
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
          lappend drivers [$iterm getInst]
        }
      }
    }
    set resized 0
    set kept {}
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      set best ""
      if {[regexp {^(.*)_([0-9]+)$} $master -> base size]} {
        foreach cell [get_lib_cells -quiet ${base}_*] {
          set candidate [get_name $cell]
          set allowed 1
          foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate]} {
              set allowed 0
            }
          }
          if {$allowed && [regexp {_([0-9]+)$} $candidate -> other] && "${base}_$other" eq $candidate
              && $other > $size && ($best eq "" || $other < $best_size)} {
            set best $candidate
            set best_size $other
          }
        }
      }
      if {$best eq ""} {
        lappend kept "[$inst getName] ($master)"
        continue
      }
      $inst swapMaster [$db findMaster $best]
      incr resized
    }
    puts "eco: upsize round $round, [llength $drivers] drivers, $resized resized, kept [llength $kept]: [lrange $kept 0 9]"
    puts "eco: upsize slew violations [sta::max_slew_violation_count]"
    if {$resized == 0} {
      break
    }
  }
}

# the nets over the slew limit, by the func mode's report, without clock nets
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      error "eco: slew report unparsed line: $line"
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      set net [[sta::sta_to_db_pin $pins] getNet]
    } else {
      set net [[sta::sta_to_db_port [get_ports $name]] getNet]
    }
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc iterm_spot {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# a net still over the slew limit once its driver is the largest of its
# family is cut: a repeater halfway between the driver and the centre of
# the sinks beyond half the farthest sink's distance drives those sinks.
# Nets with a port are left to port_repeaters, nets under the shortest
# length named are left as they are; the new net has no parasitics until
# the layout is extracted again
proc split_slow_nets {master shortest} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set split 0
  foreach net [slew_violator_nets] {
    set name [$net getName]
    if {[llength [$net getBTerms]]} {
      puts "eco: split $name has a port, left to the port repeaters"
      continue
    }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [list {*}[iterm_spot $iterm] $iterm]
      }
    }
    if {[llength $drivers] != 1 || [llength $sinks] == 0} {
      puts "eco: split $name has [llength $drivers] drivers and [llength $sinks] sinks, left as it is"
      continue
    }
    lassign [iterm_spot [lindex $drivers 0]] from_x from_y
    set farthest 0
    foreach sink $sinks {
      lassign $sink x y
      set farthest [expr {max($farthest, abs($x - $from_x) + abs($y - $from_y))}]
    }
    if {$farthest < $shortest * $dbu} {
      puts [format "eco: split %s %.0f um to its farthest sink, left as it is" $name [expr {$farthest / double($dbu)}]]
      continue
    }
    set far {}
    set centre_x 0.0
    set centre_y 0.0
    foreach sink $sinks {
      lassign $sink x y iterm
      if {abs($x - $from_x) + abs($y - $from_y) > $farthest / 2.0} {
        lappend far $iterm
        set centre_x [expr {$centre_x + $x}]
        set centre_y [expr {$centre_y + $y}]
      }
    }
    set centre_x [expr {$centre_x / [llength $far]}]
    set centre_y [expr {$centre_y / [llength $far]}]
    incr split
    while {[$block findInst eco_split_$split] ne "NULL" || [$block findNet eco_split_net_$split] ne "NULL"} {
      incr split
    }
    set repeater [odb::dbInst_create $block $cell eco_split_$split]
    $repeater setLocation [expr {round(($from_x + $centre_x) / 2)}] [expr {round(($from_y + $centre_y) / 2)}]
    $repeater setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block eco_split_net_$split]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $far_net
    puts [format "eco: split %s %.0f um to its farthest sink, %d of %d sinks behind eco_split_%d (%s)" \
      $name [expr {$farthest / double($dbu)}] [llength $far] [llength $sinks] $split $master]
  }
}

# the sinks of a net with one driver and no port, as {x y iterm}, and the
# driver's spot; empty when the net has another shape
proc net_shape {net} {
  if {[llength [$net getBTerms]]} {
    return {}
  }
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [list {*}[iterm_spot $iterm] $iterm]
    }
  }
  if {[llength $drivers] != 1 || [llength $sinks] == 0} {
    return {}
  }
  return [list [iterm_spot [lindex $drivers 0]] $sinks]
}

# the signal nets that the round made, without clock nets
proc new_signal_nets {pins_before} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $pins_before [$net getName]]
        || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend nets $net
    }
  }
  return $nets
}

# an SRAM input on a net that the round made gets a buffer of its own beside
# the pin when the net's driver is farther than the reach named. In r32 the
# three nets that broke an antenna rule ran from the round's wire buffers
# to SRAM din0 pins on met4 (261 to 974 um, 11 to 46 diodes each): the
# pin's gate area of 0.06 um2 leaves a met4 wire a few tens of um before
# it needs a diode, and the diodes on such nets took them over the slew
# limit (din0[19] at 0.967 ns). Behind the buffer the pin's wire is a stub,
# and the long wire ends on the buffer's gate, where diodes have room.
proc sram_pin_buffers {pins_before master reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set count 0
  foreach net [new_signal_nets $pins_before] {
    set shape [net_shape $net]
    if {$shape eq {}} {
      continue
    }
    lassign $shape driver sinks
    lassign $driver from_x from_y
    foreach sink $sinks {
      lassign $sink x y iterm
      if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set distance [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu)}]
      if {$distance <= $reach} {
        continue
      }
      incr count
      while {[$block findInst eco_sram_$count] ne "NULL" || [$block findNet eco_sram_net_$count] ne "NULL"} {
        incr count
      }
      set buffer [odb::dbInst_create $block $cell eco_sram_$count]
      # the legaliser takes it from the pin to the nearest free site
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block eco_sram_net_$count]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      puts [format "eco: sram pin %s/%s %.0f um from its driver on %s, behind eco_sram_%d (%s)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance [$net getName] $count $master]
    }
  }
  puts "eco: sram pin buffers $count"
}

# a net that the round made and that reaches farther than the longest named
# from its driver is cut as split_slow_nets cuts it, until none does. In
# r32 the round's nets of 680 to 979 um carried 30 to 48 diodes each, and
# those diodes were 69 of the 77 pins over the slew limit at ss.
proc cap_new_nets {pins_before master longest rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set cut 0
    foreach net [new_signal_nets $pins_before] {
      set shape [net_shape $net]
      if {$shape eq {}} {
        continue
      }
      lassign $shape driver sinks
      lassign $driver from_x from_y
      set farthest 0
      foreach sink $sinks {
        lassign $sink x y
        set farthest [expr {max($farthest, abs($x - $from_x) + abs($y - $from_y))}]
      }
      if {$farthest <= $longest * $dbu} {
        continue
      }
      set far {}
      set centre_x 0.0
      set centre_y 0.0
      foreach sink $sinks {
        lassign $sink x y iterm
        if {abs($x - $from_x) + abs($y - $from_y) > $farthest / 2.0} {
          lappend far $iterm
          set centre_x [expr {$centre_x + $x}]
          set centre_y [expr {$centre_y + $y}]
        }
      }
      set centre_x [expr {$centre_x / [llength $far]}]
      set centre_y [expr {$centre_y / [llength $far]}]
      incr count
      while {[$block findInst eco_cap_$count] ne "NULL" || [$block findNet eco_cap_net_$count] ne "NULL"} {
        incr count
      }
      set repeater [odb::dbInst_create $block $cell eco_cap_$count]
      $repeater setLocation [expr {round(($from_x + $centre_x) / 2)}] [expr {round(($from_y + $centre_y) / 2)}]
      $repeater setPlacementStatus PLACED
      set far_net [odb::dbNet_create $block eco_cap_net_$count]
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $far_net
      incr cut
      puts [format "eco: cap %s %.0f um to its farthest sink, %d of %d sinks behind eco_cap_%d (%s)" \
        [$net getName] [expr {$farthest / double($dbu)}] [llength $far] [llength $sinks] $count $master]
    }
    puts "eco: cap round $round, $cut nets cut"
    if {$cut == 0} {
      return
    }
  }
  # nets left over the length after the last round
  set left 0
  foreach net [new_signal_nets $pins_before] {
    set shape [net_shape $net]
    if {$shape eq {}} {
      continue
    }
    lassign $shape driver sinks
    lassign $driver from_x from_y
    foreach sink $sinks {
      lassign $sink x y
      if {abs($x - $from_x) + abs($y - $from_y) > $longest * $dbu} {
        incr left
        break
      }
    }
  }
  puts "eco: cap nets still longer than $longest um: $left"
}
