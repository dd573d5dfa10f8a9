# writes the geometry of the final layout for scripts/layout_picture.py,
# which draws the pictures of doc/ from it (make picture, make pictures)
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(LAYOUT_DUMP) w]

proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

proc box {shape} {
  return "[um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
}

proc centre {inst} {
  set shape [$inst getBBox]
  return "[um [expr {([$shape xMin] + [$shape xMax]) / 2}]] [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]"
}

puts $out "design [$block getName] $::env(LAYOUT_ODB)"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# cells by the first level of the instance path
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    puts $out "sram $name [box [$inst getBBox]]"
    continue
  }
  # the lef has the decaps as plain core cells
  if {[$master getType] ne "CORE" || [string match *__decap_* [$master getName]]} {
    continue
  }
  set unit -
  regexp {^([ug]_[A-Za-z0-9_]*(\[[0-9]+\])?)[./]} $name -> unit
  puts $out "cell $unit [box [$inst getBBox]]"
  incr cells
}
if {$cells == 0} {
  error "no standard cells in $::env(LAYOUT_ODB)"
}

# clock trees from their ports, one line a buffer or gate; a load that drives
# no clock net is a sink and is only counted
foreach port {clk_core clk_port clk_apb} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set pins [$bterm getBBox]
  set root "[um [expr {([$pins xMin] + [$pins xMax]) / 2}]] [um [expr {([$pins yMin] + [$pins yMax]) / 2}]]"
  puts $out "port $port $root"
  set queue [list [list [$bterm getNet] 1 $root]]
  set sinks 0
  set nodes 0
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level driver
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set outputs {}
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {[$pin isOutputSignal] && $pin_net ne "NULL" && [$pin_net getSigType] eq "CLOCK"} {
          lappend outputs $pin_net
        }
      }
      if {[llength $outputs] == 0} {
        incr sinks
        continue
      }
      set here [centre $inst]
      set kind buffer
      if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set kind gate
      }
      puts $out "node $port $level $kind $here $driver [[$inst getMaster] getName]"
      incr nodes
      foreach next $outputs {
        lappend queue [list $next [expr {$level + 1}] $here]
      }
    }
  }
  puts $out "sinks $port $sinks"
  if {$nodes == 0} {
    error "no clock buffers on $port"
  }
}
close $out
