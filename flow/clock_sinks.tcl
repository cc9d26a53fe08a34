# ==============================================================================
# clock_sinks.tcl : clock pins of slow slew moved to the nearest leaf
# ==============================================================================
# Reads the swapped database (5_2_route_vt.odb) with the extraction of the
# routed repair's last session, which the Vt swaps left valid since they
# change no wire, and writes 5_2_route.odb. Sign-off holds the slew at every
# clock pin to 60 ps at the typical corner. The move before global routing
# (flow/grt_pre.tcl) mends the pins that the trial global route shows over
# the limit; this stage mends any that the detailed route put over it. Such
# a pin moves to the nearest leaf of its own branch (flow/clock_leaves.tcl),
# so the register keeps its clock and gate, and only the two nets of each
# move lose their wires and are routed again (flow/eco_route.tcl). With no
# pin over the limit the database is written as it is. The flow has no
# typical corner, so the slow one is read against the same 60 ps; it reads
# higher than typical.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_vt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set report_path $::env(REPORTS_DIR)/5_2_clock_sinks.rpt
set report [open $report_path w]
set slew_limit 60

foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_after.spef
}
set ::clock_tree_built 1
read_sdc $::env(SPR_SDC_FILE)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_leaves.tcl]

# ------------------------------------------------------------------------------
# Clock pins over the limit
# ------------------------------------------------------------------------------
# A pin's slew property is the worst over the corners, the slow one's, in ps
set over {}
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { $slew > $slew_limit } {
    lappend over [list $pin $slew]
  }
}
if { [llength $clock_pins] < 7000 } {
  utl::error FLW 978 "clock_sinks: [llength $clock_pins] register clock pins found"
}
puts $report [format "register clock pins %d, over %s ps at the slow corner %d" [llength $clock_pins] $slew_limit [llength $over]]

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------
set touched [dict create]
foreach item $over {
  lassign $item pin slew
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 976 "clock_sinks: pin $name not in the database"
  }
  lassign [spr_move_to_nearest_leaf $iterm] moved net best here best_distance branch
  if { !$moved } {
    puts $report [format "kept  %-50s %5.1f ps, %5.1f um from the driver of %s: no nearer leaf on %s" $name $slew $here \
      [$net getName] [$branch getName]]
    continue
  }
  dict set touched [$net getName] $net
  dict set touched [$best getName] $best
  puts $report [format "moved %-50s %5.1f ps, from %s (%.1f um) to %s (%.1f um), branch %s" $name $slew \
    [$net getName] $here [$best getName] $best_distance [$branch getName]]
}

# ------------------------------------------------------------------------------
# Incremental routing of the nets that changed
# ------------------------------------------------------------------------------
if { [dict size $touched] > 0 } {
  grt::have_routes
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  source [file join [file dirname [info script]] eco_route.tcl]
  set blocked [spr_eco_route [list -output_drc $::env(REPORTS_DIR)/5_2_clock_sinks_drc.rpt -verbose 1] \
    $::env(LOG_DIR)/5_2_clock_sinks.log]
  foreach name $blocked {
    puts $report "route stopped at $name (DRT-1231), its nets routed again"
  }
}
puts $report [format "rerouted %d nets" [dict size $touched]]
close $report
utl::info FLW 977 "clock_sinks: [llength $over] clock pins over $slew_limit ps, [dict size $touched] nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
