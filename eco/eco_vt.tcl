# ==============================================================================
# eco_vt.tcl : last setup misses of the routed ECO mended by Vt swaps
# ==============================================================================
# Reads the routed ECO database (5_2_route_drt.odb of the latency variant)
# with its extraction (5_2_route_drt.spef), and writes 5_2_route.odb. A cell on a path whose setup slack
# at the slow corner lies below ECO_VT_MARGIN_PS is swapped to its SLVT twin,
# which has the same layout and pins, so no wire changes. Cells are taken
# along the worst path from its start, a swap stays only if the endpoint
# gains and the worst hold slack at the fast corner is no worse than before,
# and an endpoint takes no further swap once it reaches the margin (1.0's
# flow/vt_swap.tcl went on swapping past it). Sequential cells and cells on
# the dont-use list are not swapped.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set margin [expr { $::env(ECO_VT_MARGIN_PS) }]
set report [open $::env(ECO_REPORT) w]

# Parasitics first, because the SDC takes each port budget from the mean
# register arrival that the parasitics give (as in eco_timing.tcl). They are
# extracted in a session of their own (run_eco.sh), because an extraction in
# this session rewrites the wires' encoding, and the database written here
# then gave 36,527 nets another wire length.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}
set ::clock_tree_built 1
read_sdc $::env(SPR_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc eco_figures {label} {
  return [format "%-7s slow setup %7.1f ps  fast hold %6.1f ps" $label \
    [expr { [sta::worst_slack_scene $::slow max] * 1e12 }] [expr { [sta::worst_slack_scene $::fast min] * 1e12 }]]
}
puts $report [eco_figures before]
puts $report "margin $margin ps"

proc eco_slack {pin_name} {
  set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay max -scenes $::slow -sort_by_slack] 0]
  return [get_property $path slack]
}

set dont_use [dict create]
foreach cell $::env(DONT_USE_CELLS) {
  dict set dont_use $cell 1
}

set swapped {}
set tried [dict create]
for {set round 0} {$round < 20} {incr round} {
  set work {}
  foreach end [find_timing_paths -path_delay max -scenes $slow -slack_max [expr { $margin }] \
                 -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    set points [get_property $end points]
    foreach point $points {
      set pin [get_property $point pin]
      if { [get_property $pin direction] == "output" } {
        lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
    lappend work [list [get_full_name [get_property [lindex $points end] pin]] $cells]
  }
  if { [llength $work] == 0 } {
    break
  }
  set progress 0
  foreach item $work {
    lassign $item endpoint cells
    foreach inst $cells {
      if { [eco_slack $endpoint] >= $margin } {
        break
      }
      if { $inst == "NULL" || [dict exists $tried [$inst getName]] } {
        continue
      }
      dict set tried [$inst getName] 1
      set master [$inst getMaster]
      if { [$master isSequential] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt] } {
        continue
      }
      set twin_name ${base}_ASAP7_75t_SL
      set twin [$db findMaster $twin_name]
      if { $twin == "NULL" || [dict exists $dont_use $twin_name] } {
        continue
      }
      set before [eco_slack $endpoint]
      set hold_before [sta::worst_slack_scene $fast min]
      $inst swapMaster $twin
      set after [eco_slack $endpoint]
      if { $after > $before && [sta::worst_slack_scene $fast min] >= $hold_before } {
        lappend swapped [list [$inst getName] [$master getName] $twin_name $endpoint \
          [format %.1f $before] [format %.1f $after]]
        set progress 1
      } else {
        $inst swapMaster $master
      }
    }
  }
  if { !$progress } {
    break
  }
}

foreach swap $swapped {
  puts $report [format "%-40s %s -> %s at %s, slack %s -> %s ps" {*}$swap]
}
puts $report "cells swapped [llength $swapped]"
puts $report [eco_figures after]
set short [llength [find_timing_paths -path_delay max -scenes $slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
puts $report "setup endpoints below zero after the swaps: $short"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
