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

set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
proc setting {name} {
  if {![regexp "export $name = (\\S+)" $::settings -> value]} {
    fail "$name is not set in the flow settings"
    return 0
  }
  return $value
}

# outline, fixed at rtl freeze so that a netlist change moves only the
# utilization
foreach {name box wanted} [list die $die {0 0 5115.20 1719.04} core $core {10.12 10.88 5105.08 1708.16}] {
  set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
  foreach value $found goal $wanted {
    if {abs($value - $goal) > 0.001} {
      fail [format "%s is %s, not %s" $name [lmap value $found {format %.2f $value}] $wanted]
      break
    }
  }
}

# die area and aspect against the locked goals
set limits_file [file join [file dirname $::env(FLOW_CONFIG)] .. signoff washboard_tts.limits.toml]
set limits [open $limits_file]
set goals [read $limits]
close $limits
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $goals -> area_max]} {
  fail "no die_area_um2 goal in $limits_file"
  set area_max 0
}
if {![regexp {figure = "die_aspect"\s*\nvalue = "[^"]*"\s*\nmin = ([0-9.]+)\s*\nmax = ([0-9.]+)} $goals -> aspect_min aspect_max]} {
  fail "no die_aspect goal in $limits_file"
  set aspect_min 0
  set aspect_max 0
}
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]
puts [format "die %.2f x %.2f um, %.0f um2, aspect %.3f" $die_width $die_height $die_area $aspect]
if {$die_area > $area_max} {
  fail [format "die area %.0f um2 is over %s" $die_area $area_max]
}
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  fail [format "die aspect %.3f is outside %s to %s" $aspect $aspect_min $aspect_max]
}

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
if {abs($floorplan_utilization - 46) > 1} {
  fail "utilization at the floorplan is not 46% +/- 1"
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
set channels {}
foreach {row count channel} [list buffer 6 [setting BUFFER_CHANNEL] table 4 [setting TABLE_CHANNEL]] {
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
    if {$previous ne "" && abs($x0 - $previous - $channel) > 0.5} {
      fail [format "%s stands %.2f um from its west neighbour, not %s" $name [expr {$x0 - $previous}] $channel]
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
  set gaps {}
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lappend gaps [list [lindex $left 2] [lindex $right 0]]
  }
  dict set channels $row $gaps
}

if {[dict exists $extent buffer] && [dict exists $extent table]} {
  lassign [dict get $extent buffer] - buffer_y0 - buffer_y1
  lassign [dict get $extent table] table_x0 table_y0 table_x1 table_y1
  set band [expr {$buffer_y0 - $core_y0}]
  set gap [expr {$core_y1 - $table_y1}]
  set between [expr {$table_y0 - $buffer_y1}]
  puts [format "logic region %.1f um tall, %.1f um between the rows, table row %.1f um below the north edge" \
    $band $between $gap]
  if {abs($gap - [setting TABLE_ROW_GAP]) > 7} {
    fail "the table row is not about [setting TABLE_ROW_GAP] um below the north edge"
  }

  # the grid of the top edges adds up to 6.9 um to the channel between the rows
  set row_channel [setting ROW_CHANNEL]
  if {$between < $row_channel || $between > $row_channel + 6.9} {
    fail [format "the rows are %.1f um apart, not %s um and up to 6.9 um more" $between $row_channel]
  }
  if {$band < [setting SOUTH_BAND]} {
    fail [format "the logic region under the buffer row is %.1f um tall, less than the port band" $band]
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

  # the clock trunk runs down from the pin through a channel of each row
  if {$name eq "clk_core"} {
    dict for {row gaps} $channels {
      set inside 0
      foreach gap $gaps {
        if {$x > [lindex $gap 0] && $x < [lindex $gap 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        fail [format "pin clk_core at x %.1f is over no channel of the %s row" $x $row]
      }
    }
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
