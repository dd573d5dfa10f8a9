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

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  fail "no database in CHECK_ODB"
  finish "chain check"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set length_spread [expr {[info exists ::env(CHAIN_LENGTH_SPREAD_PERCENT)] ? $::env(CHAIN_LENGTH_SPREAD_PERCENT) : 10.0}]

# cells that pass a signal through, with the output's polarity
proc pass_through {master} {
  set name [$master getName]
  if {[regexp {__(buf|bufbuf|clkbuf|probe_p|probec_p|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $name]} {
    return 0
  }
  if {[regexp {__(inv|clkinv|clkinvlp)_\d+$} $name]} {
    return 1
  }
  return ""
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_scan_flop {inst} {
  return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
  return [string match sky130_fd_sc_hd__dlxtn_* [[$inst getMaster] getName]]
}

# scan data pins and scan outputs reached from a net through buffers, each
# as {kind object inverted}
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SCD"} {
        lappend found [list inst $inst $inverted]
        continue
      }
      if {[is_lockup $inst] && $pin eq "D"} {
        lappend found [list inst $inst $inverted]
        continue
      }
      set sense [pass_through [$inst getMaster]]
      if {$sense eq ""} {
        continue
      }
      set out [single_output $inst]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$inverted ^ $sense}]]
      }
    }
  }
  return $found
}

# the source of a net through buffers and clock gates: a port name, or an
# empty string when something else drives it
proc net_source {net} {
  if {[dict exists $::source_cache [$net getId]]} {
    return [dict get $::source_cache [$net getId]]
  }
  set start [$net getId]
  set result ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set result [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match *dlclkp* [$master getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[pass_through $master] ne ""} {
      set input [$inst findITerm A]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ::source_cache $start $result
  return $result
}
set source_cache [dict create]

proc clock_pin {inst} {
  foreach name {CLK CLK_N GATE_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_source {inst} {
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [net_source [$iterm getNet]]
}

set roots {clk_core clk_port clk_apb}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
if {$chain_count == 0} {
  fail "no scan_in ports"
  finish "chain check"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no scan_in net"
    continue
  }
  set net [$port getNet]
  set elements {}
  set ended 0
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set after [expr {[llength $elements] ? [name [lindex $elements end]] : "scan_in\[$chain\]"}]
      fail "chain $chain has [llength $sinks] scan loads after $after"
      break
    }
    lassign [lindex $sinks 0] kind object inverted
    if {$inverted} {
      fail "chain $chain is inverted before [name $object]"
    }
    if {$kind eq "port"} {
      if {[name $object] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [name $object]"
      }
      set ended 1
      break
    }
    if {[dict exists $on_chain [name $object]]} {
      fail "chain $chain reaches [name $object] again, already on chain [dict get $on_chain [name $object]]"
      break
    }
    dict set on_chain [name $object] $chain
    lappend elements $object
    set q [$object findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      fail "chain $chain stops at [name $object], Q is open"
      break
    }
    set net [$q getNet]
  }
  if {!$ended} {
    continue
  }

  # clock trees along the chain
  set flops 0
  set latches 0
  set segments {}
  set launch_root ""
  set latch_root ""
  set last_flop ""
  foreach inst $elements {
    set root [clock_source $inst]
    if {$root ni $roots} {
      fail "chain $chain: [name $inst] is clocked from '$root', not a clock port"
      continue
    }
    if {[is_lockup $inst]} {
      incr latches
      set latch_root $root
      continue
    }
    incr flops
    set last_flop [name $inst]
    if {$launch_root ne "" && $root ne $launch_root} {
      if {$latch_root eq ""} {
        fail "chain $chain goes from $launch_root to $root at [name $inst] without a lockup latch"
      } elseif {$latch_root ne $launch_root} {
        fail "chain $chain goes from $launch_root to $root at [name $inst] through a lockup latch on $latch_root"
      }
    }
    if {$root ne $launch_root} {
      lappend segments [list $root 0]
    }
    lset segments end 1 [expr {[lindex $segments end 1] + 1}]
    set launch_root $root
    set latch_root ""
  }
  if {[string match *stage1_reg* $last_flop]} {
    fail "chain $chain ends on the synchronizer stage $last_flop"
  }

  # scan enables through their buffer tree
  foreach inst $elements {
    if {![is_scan_flop $inst]} {
      continue
    }
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL" || [net_source [$enable getNet]] ne "scan_en"} {
      fail "chain $chain: [name $inst]/SCE is not driven from scan_en"
    }
  }

  lappend lengths $flops
  puts [format "chain %d: %d flops, %d lockup latches, %s, ends at %s" $chain $flops $latches \
    [join [lmap segment $segments {join $segment " "}] " > "] $last_flop]
}

# lengths and coverage
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 1e9}]
  puts [format "lengths %d to %d flops, %.1f%% apart" $shortest $longest $spread]
  if {$spread > $length_spread} {
    fail [format "chain lengths are %.1f%% apart, more than %.1f%%" $spread $length_spread]
  }
}
set missing {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $on_chain [name $inst]]} {
    lappend missing [name $inst]
  }
}
puts "$scan_flops scan flops, [llength $missing] on no chain"
if {[llength $missing] > 0} {
  fail "[llength $missing] scan flops are on no chain: [lrange $missing 0 4]"
}

finish "chain check"
