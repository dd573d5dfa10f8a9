# The sram's dout0 may drive only 27.56 fF, so its read registers are moved
# from their global placement to beside their pins, up the data channel, and
# legalized there with the rest.
source [file join [file dirname [info script]] geometry.tcl]
set geometry [floorplan_geometry]
lassign [dict get $geometry row] row_x0 row_y0 row_x1 row_top
set gap [dict get $geometry gap]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clear [expr {round(4.0 * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    lappend srams $inst
  }
}

# Timing-driven global placement buffers some dout0 nets. The buffer would
# stand beside the pin and take its long net across the band, so it is taken
# out and the register is driven from the pin again.
set unbuffered 0
foreach inst $srams {
  for {set bit 0} {$bit < 32} {incr bit} {
    set net [[$inst findITerm "dout0\[$bit\]"] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set again 1
    while {$again} {
      set again 0
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if {$cell eq $inst || ![$sink isInputSignal]
            || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$cell getMaster] getName]]} {
          continue
        }
        set output [[$cell findITerm X] getNet]
        foreach load [$output getITerms] {
          if {[$load getInst] ne $cell} {
            $load disconnect
            $load connect $net
          }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        incr unbuffered
        set again 1
        break
      }
    }
  }
}
puts "read registers: $unbuffered buffers taken off the dout0 nets"

set kept [dict create]
set moved 0
set far 0
foreach inst $srams {
  set box [$inst getBBox]
  for {set bit 0} {$bit < 32} {incr bit} {
    set iterm [$inst findITerm "dout0\[$bit\]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/dout0\[$bit\] is not connected"
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {$cell eq $inst || ![$sink isInputSignal]} {
        continue
      }
      set master [$cell getMaster]
      if {[$inst getOrient] eq "R90"} {
        set x [expr {[$box xMax] + $clear}]
      } else {
        set x [expr {[$box xMin] - $clear - [$master getWidth]}]
      }
      set y [expr {$pin_y - [$master getHeight] / 2}]
      if {abs($x - $pin_x) + abs($y - $pin_y) > 100 * $dbu} {
        incr far
      }
      $cell setLocation $x $y
      dict set kept $cell 1
      incr moved
    }
  }
}
puts "read registers: $moved cells moved beside their dout0 pins"
if {$moved != 320 || $far} {
  error "read registers: expected 320 cells beside their pins, moved $moved, $far too far"
}

# sram ties
# A tie of a pin facing a gap stands in the north strip above the gap, since
# the gaps stay blocked. Elsewhere it stands beside its pin.
set ties 0
set windows {}
foreach inst $srams {
  set box [$inst getBBox]
  set stacked [dict create west 0 east 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set tie ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        set tie [$driver getInst]
      }
    }
    if {$tie eq ""} {
      continue
    }
    set master [$tie getMaster]
    set tie_width [$master getWidth]
    set tie_height [$master getHeight]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set north [expr {round($row_top * $dbu) + $clear}]
    if {abs($pin_y - [$box yMax]) < $dbu} {
      set x [expr {$pin_x - $tie_width / 2}]
      set y $north
    } elseif {abs($pin_x - [$box xMin]) < $dbu} {
      set x [expr {[$box xMin] - $clear - $tie_width}]
      set y [expr {$pin_y - $tie_height / 2}]
      if {[$inst getOrient] eq "R90" && [$box xMin] > round($row_x0 * $dbu) + $dbu} {
        set x [expr {[$box xMin] - round($gap / 4 * $dbu) - $tie_width / 2}]
        set y [expr {$north + [dict get $stacked west] * $tie_height}]
        dict incr stacked west
      }
    } elseif {abs($pin_x - [$box xMax]) < $dbu} {
      set x [expr {[$box xMax] + $clear}]
      set y [expr {$pin_y - $tie_height / 2}]
      if {[$inst getOrient] eq "MXR90" && [$box xMax] < round($row_x1 * $dbu) - $dbu} {
        set x [expr {[$box xMax] + round($gap / 4 * $dbu) - $tie_width / 2}]
        set y [expr {$north + [dict get $stacked east] * $tie_height}]
        dict incr stacked east
      }
    } else {
      error "[$inst getName]/[[$iterm getMTerm] getName] is tied but faces south"
    }
    $tie setLocation $x $y
    dict set kept $tie 1
    if {$y >= $north} {
      lappend windows [list [expr {$x / double($dbu) - 10}] [expr {($x + $tie_width) / double($dbu) + 10}]]
    }
    incr ties
  }
}
puts "sram ties: $ties cells moved beside their pins, [llength $windows] in the north strip"
if {$ties != 15 * [llength $srams]} {
  error "sram ties: expected [expr {15 * [llength $srams]}], moved $ties"
}

# row blockages, now with room for the registers and ties
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] yMin] >= round($row_y0 * $dbu)} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
set created [row_blockages $geometry 20 $windows]
puts "row blockages: $removed replaced by $created"

source [file join [file dirname [info script]] row_band.tcl]

# The detailed placer's check fails on taps inside hard blockages, and no cell
# there needs one. The windows are 10 um wider than their ties on either side,
# so each tie keeps a tap of its own row within 7 um.
set boxes [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach blocked $boxes {
    lassign $blocked x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr taps
      break
    }
  }
}
puts "row blockages: $taps taps removed from under them"
