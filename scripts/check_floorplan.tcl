set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set middle [expr {($core_x0 + $core_x1) / 2}]

# utilization counting cells and srams, without taps and fill, judged on the
# floorplan; placement adds its repair buffers on top
proc utilization {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ([string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER})} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100 * $area / ([$core dx] / $dbu) / ([$core dy] / $dbu)}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_utilization [utilization $floorplan_block]
puts [format "utilization %.2f%% at the floorplan, %.2f%% placed, core %.1f x %.1f um" \
  $floorplan_utilization [utilization $block] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
# the starting 46% left too little width beside the buffer row for the wires
# across it, the floorplan is held to 40% since (runs/r13)
if {abs($floorplan_utilization - 40) > 1} {
  fail "utilization at the floorplan is not 40% +/- 1"
}
if {[[$floorplan_block getCoreArea] dx] != [$core dx] || [[$floorplan_block getCoreArea] dy] != [$core dy]} {
  fail "the placed core differs from the floorplan's"
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}

# sram rows
if {[llength $srams] != 10} {
  fail "[llength $srams] srams, not 10"
}
set rows [dict create]
foreach inst $srams {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  if {[$inst getOrient] ne "R0"} {
    fail "$name is in [$inst getOrient], its pins do not face south"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "$name lies outside the core"
  }
  set grid [expr {fmod($y1, 6.9)}]
  if {abs($grid - 0.8) > 0.01} {
    fail [format "%s has its top edge %.2f um above a multiple of 6.9 um, not 0.8" $name $grid]
  }
  set row [expr {[string match *u_frame_buffer/* $name] ? "buffer" : "table"}]
  dict lappend rows $row [list $x0 $y0 $x1 $y1 $name]
}

set extent {}
foreach {row count} {buffer 6 table 4} {
  if {![dict exists $rows $row]} {
    fail "no $row row"
    continue
  }
  set boxes [lsort -real -index 0 [dict get $rows $row]]
  if {[llength $boxes] != $count} {
    fail "$row row has [llength $boxes] srams, not $count"
  }
  set y0 [lindex $boxes 0 1]
  set previous ""
  foreach box $boxes {
    lassign $box x0 box_y0 x1 - name
    if {abs($box_y0 - $y0) > 0.01} {
      fail "$name is out of line with the $row row"
    }
    if {$previous ne "" && abs($x0 - $previous - 60) > 0.5} {
      fail [format "%s stands %.2f um from its west neighbour, not 60" $name [expr {$x0 - $previous}]]
    }
    set previous $x1
  }
  set row_x0 [lindex $boxes 0 0]
  set row_x1 [lindex $boxes end 2]
  set centre [expr {($row_x0 + $row_x1) / 2}]
  if {abs($centre - $middle) > 2} {
    fail [format "%s row is %.2f um off the core's middle" $row [expr {$centre - $middle}]]
  }
  dict set extent $row [list $row_x0 [lindex $boxes 0 1] $row_x1 [lindex $boxes 0 3]]
}

if {[dict exists $extent buffer] && [dict exists $extent table]} {
  lassign [dict get $extent buffer] - buffer_y0 - buffer_y1
  lassign [dict get $extent table] table_x0 table_y0 table_x1 table_y1
  set band [expr {$buffer_y0 - $core_y0}]
  set gap [expr {$core_y1 - $table_y1}]
  puts [format "south band %.1f um, table row %.1f um below the north edge" $band $gap]
  if {abs($band - 330) > 20} {
    fail "the south band is not about 330 um"
  }
  if {abs($gap - 30) > 7} {
    fail "the table row is not about 30 um below the north edge"
  }
  if {$table_y0 < $buffer_y1} {
    fail "the table row overlaps the buffer row"
  }
}

# pins by interface and side
set sides {
  {^(rmii_|clk_port$|rst_port_n$)} south
  {^(host_|apb_|clk_core$|rst_core_n$|clk_apb$|rst_apb_n$)} north
  {^(test_mode$|scan_en$|scan_in|scan_out)} west
}

set slice [expr {($core_x1 - $core_x0) / 8}]
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr pins
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {met1 met2 met3 met4}} {
    fail "pin $name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {$y <= [$die yMin] / $dbu + 1} {
    set found south
  } elseif {$y >= [$die yMax] / $dbu - 1} {
    set found north
  } elseif {$x <= [$die xMin] / $dbu + 1} {
    set found west
  } else {
    set found east
  }
  set wanted unknown
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$found ne $wanted} {
    fail "pin $name is on the $found edge, not $wanted"
    continue
  }
  set port ""
  if {[regexp {^rmii_(rxd|txd)\[(\d+)\]$} $name -> - bit]} {
    set port [expr {$bit / 2}]
  } elseif {[regexp {^rmii_\w+\[(\d+)\]$} $name -> index]} {
    set port $index
  }
  if {$port ne "" && ($x < $core_x0 + $port * $slice || $x > $core_x0 + ($port + 1) * $slice)} {
    fail [format "pin %s at x %.1f is outside the slice of port %d" $name $x $port]
  }
  if {[regexp {^(clk_core|rst_core_n|clk_port|rst_port_n)$} $name] && abs($x - $middle) > 50} {
    fail [format "pin %s is %.1f um from the middle of its edge" $name [expr {$x - $middle}]]
  }
  if {[info exists table_x0] && [string match host_* $name] && $x > $table_x0} {
    fail "pin $name is not west of the table row"
  }
  if {[info exists table_x1] && [regexp {^(apb_|clk_apb$|rst_apb_n$)} $name] && $x < $table_x1} {
    fail "pin $name is not east of the table row"
  }
}
puts "$pins signal pins checked"

# routing layers in the settings and in the database
set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
foreach {variable layer} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
  if {![regexp "export $variable = (\\S+)" $settings -> value]} {
    fail "$variable is not set in the flow settings"
  } elseif {$value ne $layer} {
    fail "$variable is $value, not $layer"
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "met5" && !$supply} {
        fail "signal net [$net getName] has a met5 shape"
      }
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    fail "$supply grid: $message"
  }
}

# scan twins
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(df|edf|dl[xr])} $master]} {
    incr plain
    if {$plain <= 10} {
      fail "[$inst getName] is a $master without scan"
    }
  } elseif {[regexp {__s(df|edf)} $master]} {
    incr scan
  }
}
puts "$scan scan flops, $plain without scan"
if {$plain > 10} {
  fail "[expr {$plain - 10}] more flops without scan"
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
