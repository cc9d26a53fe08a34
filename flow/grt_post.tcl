# ==============================================================================
# grt_post.tcl : register clock pins over the slew limit moved to a nearer leaf
# ==============================================================================
# Run at the end of the global-route stage (POST_GLOBAL_ROUTE_TCL), after
# the repair on global-route parasitics. Sign-off holds the slew at every
# clock pin to 60 ps at the typical corner. The tree builder can hang a
# register on a leaf buffer far from it, and the global router can then take
# that wire up a long detour: on this block's global route,
# u_ref_list.active_list[31][2] sits 45.8 um from its leaf buffer and reads
# 104.6 ps at the slow corner, while no other register clock pin reads over
# 46.7 ps. Each pin over the limit moves to the nearest leaf of its own
# branch (flow/clock_leaves.tcl), and the incremental global route routes
# the two nets of each move again, so detailed routing routes the mended
# tree with the rest and no routed database needs a new route for it. The
# flow has no typical corner, so the slow one is read against the same
# 60 ps; it reads higher than typical. The routed stage flow/clock_sinks.tcl
# mends any pin that detailed routing puts over the limit.

source [file join [file dirname [info script]] clock_leaves.tcl]
set spr_report [open $::env(REPORTS_DIR)/5_1_clock_sinks.rpt w]
set spr_limit 60

proc spr_clock_pin_slew {pin} {
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set spr_clock_pins [all_registers -clock_pins]
if { [llength $spr_clock_pins] < 7000 } {
  utl::error FLW 972 "grt_post: [llength $spr_clock_pins] register clock pins found"
}
set spr_over {}
foreach pin $spr_clock_pins {
  set slew [spr_clock_pin_slew $pin]
  if { $slew > $spr_limit } {
    lappend spr_over [list $pin $slew]
  }
}
puts $spr_report [format "global route: register clock pins %d, over %s ps at the slow corner %d" \
  [llength $spr_clock_pins] $spr_limit [llength $spr_over]]

set spr_moved {}
if { [llength $spr_over] > 0 } {
  global_route -start_incremental
  foreach item $spr_over {
    lassign $item pin slew
    set name [get_full_name $pin]
    lassign [spr_move_to_nearest_leaf [sta::sta_to_db_pin $pin]] moved net best here best_distance branch
    if { $moved } {
      lappend spr_moved $name
      puts $spr_report [format "moved %-50s %5.1f ps, from %s (%.1f um) to %s (%.1f um), branch %s" $name $slew \
        [$net getName] $here [$best getName] $best_distance [$branch getName]]
    } else {
      puts $spr_report [format "kept  %-50s %5.1f ps, %5.1f um from the driver of %s: no nearer leaf on %s" \
        $name $slew $here [$net getName] [$branch getName]]
    }
  }
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_sinks.rpt
  estimate_parasitics -global_routing
  foreach name $spr_moved {
    set pin [get_pins $name]
    puts $spr_report [format "after %-50s %5.1f ps" $name [spr_clock_pin_slew $pin]]
  }
  write_guides $::env(RESULTS_DIR)/route.guide
}
close $spr_report
utl::info FLW 971 "grt_post: [llength $spr_over] clock pins over $spr_limit ps, [llength $spr_moved] moved"
