# ==============================================================================
# gate_place.tcl : clock gates moved to their registers
# ==============================================================================
# Global placement pulls a clock gate towards its enable logic, and left the
# list gates 26 to 30 um from their registers. Each gate is moved to the
# centroid of its sinks, so that its branch of the tree starts there, and
# detailed placement legalizes it.

set block [ord::get_db_block]
set moved 0
set distance_sum 0.0

foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr sinks
  }
  if { $sinks == 0 } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { $sum_x / $sinks - ([$box xMax] - [$box xMin]) / 2 }]
  set y [expr { $sum_y / $sinks - ([$box yMax] - [$box yMin]) / 2 }]
  set distance_sum [expr { $distance_sum + abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 960 "gate_place: $moved clock gates moved to their sinks, [format %.1f [expr { $moved ? [ord::dbu_to_microns [expr { round($distance_sum / $moved) }]] : 0 }]] um on average"
