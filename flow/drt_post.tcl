# antennas after detailed routing
# Global routing repairs antennas with a ratio margin of 30%, and detailed
# routing still left 432 nets over a ratio (r19) with no repair after it. Here
# the nets that the detailed routes break get diodes and are routed again,
# once, since each pass reruns the router's first iterations over the whole
# block. The flow's own loop (SKIP_ANTENNA_REPAIR_POST_DRT) routes again
# whatever the router left: while router violations stand that it can't
# mend, every pass would run all its iterations, so this one runs only when
# the routes are nearly clean and says so when it does not.
proc route_violations {report} {
  if {![file exists $report]} {
    error "antenna repair: no router report $report"
  }
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set violations [route_violations $report]
set nets [check_antennas]
puts "antenna repair: $nets nets over a ratio, $violations router violations"
set limit 100
for {set pass 1} {$pass <= 1 && $nets > 0} {incr pass} {
  if {$violations > $limit} {
    puts "antenna repair: skipped, $violations router violations stand (limit $limit)"
    break
  }
  # the diodes go into free sites beside their gates, every placed cell held:
  # in r21 the legaliser made room by moving cells up to 500 sites, and the
  # route after the pass began with 15,429 violations, met1 shorts among the
  # moved cells. The router's wires are the source, for which the tool asks
  # one iteration (GRT-0121); a ratio margin of 20% leaves room for the new
  # routes, since 45 nets of r21's pass were still over after it.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  repair_antennas -iterations 1 -ratio_margin 20
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "antenna repair: [llength $held] placed cells held while the diodes were placed"
  detailed_route {*}$::all_args
  set violations [route_violations $report]
  set nets [check_antennas]
  puts "antenna repair: pass $pass, $nets nets over a ratio, $violations router violations"
}
