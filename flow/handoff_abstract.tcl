read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# netlists, with and without the supply pins; cells without a signal pin
# are left out of the plain one, and only fill, which holds no device, out of
# the powered one, so that taps and decaps stay for lvs
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set fill [lsearch -all -inline -glob $physical *__fill_*]
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/washboard_tts.v
write_verilog -include_pwr_gnd -remove_cells $fill $::env(HANDOFF_DIR)/washboard_tts.pwr.v

proc lookup {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

# antenna areas of every cell pin, from the cell and sram views
set gate_area [dict create]
set diff_area [dict create]
foreach lef $::env(HANDOFF_CELL_LEFS) {
  set file [open $lef]
  set macro ""
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
      dict set gate_area $macro/$pin [expr {[lookup $gate_area $macro/$pin] + $area}]
    } elseif {$pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area]} {
      dict set diff_area $macro/$pin [expr {[lookup $diff_area $macro/$pin] + $area}]
    }
  }
  close $file
}

# gate area behind each input pin and diffusion area on each pin's net
set antenna [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      set gate [expr {$gate + [lookup $gate_area $key]}]
      set diff [expr {$diff + [lookup $diff_area $key]}]
    }
  }
  if {[$bterm getIoType] eq "INPUT" && $gate == 0} {
    puts "input [$bterm getName] reaches no gate, no antenna gate area"
  }
  dict set antenna [$bterm getName] [list $gate $diff]
}

# met5 carries only the supply straps, which are the supply pins; the bands
# between them are obstructed so that the top routes nothing over the block
set die [$block getDieArea]
set spans {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met5"} {
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
  }
}
if {[llength $spans] == 0} {
  error "no met5 supply pin"
}
set met5 {}
set y [$die yMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {$low > $y} {
    lappend met5 [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {[$die xMin] / $dbu}] [expr {$y / $dbu}] [expr {[$die xMax] / $dbu}] [expr {$low / $dbu}]]
  }
  set y [expr {max($y, $high)}]
}
if {$y < [$die yMax]} {
  lappend met5 [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {[$die xMin] / $dbu}] [expr {$y / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
}

# the abstract, with the antenna areas after each pin's use and the met5
# obstruction replaced by the bands
set abstract $::env(HANDOFF_DIR)/washboard_tts.lef
write_abstract_lef -bloat_occupied_layers $abstract.raw
set file [open $abstract.raw]
set lines [split [read $file] "\n"]
close $file
set out {}
set pin ""
set layer ""
set section ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  }
  if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer eq "met5"} {
      lappend out $line {*}$met5
      incr replaced
      continue
    }
  } elseif {$section eq "obs" && $layer eq "met5" && [regexp {^\s*RECT} $line]} {
    continue
  }
  lappend out $line
  if {$section eq "pin" && [regexp {^\s*USE\s+SIGNAL} $line] && [dict exists $antenna $pin]} {
    lassign [dict get $antenna $pin] gate diff
    if {$gate > 0} {
      lappend out [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
      lappend out [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
  }
}
if {$replaced != 1} {
  error "the abstract has $replaced met5 obstructions, not 1"
}
set file [open $abstract w]
puts -nonewline $file [join $out "\n"]
close $file
file delete $abstract.raw
