# ==============================================================================
# hold_vt.tcl : last hold misses mended by slower Vt cells
# ==============================================================================
# Reads the repaired database (5_2_route_eco.odb) with the extraction of
# its last repair session and writes 5_2_route.odb. A cell on a failing hold
# path is swapped to its RVT twin, which has the same layout and pins, so no
# wire changes. A swap stays only if the hold slack of its endpoint rises and
# setup at the slow corner stays met. The incremental route of the repair
# on routed parasitics moved four SRAM write-data pins of run P9 up to 6 ps
# past hold again, and another round of it costs an hour of routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/5_2_hold_vt.rpt w]

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SPR_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_after.spef
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc spr_figures {label} {
  return [format "%-8s slow setup %7.1f ps  fast hold %6.1f ps" $label \
    [expr { [sta::worst_slack_scene $::slow max] * 1e12 }] [expr { [sta::worst_slack_scene $::fast min] * 1e12 }]]
}
puts $report [spr_figures before]

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
# Paths are read before any swap, because a swap invalidates them.
proc spr_hold_slack {pin_name} {
  set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay min -sort_by_slack] 0]
  return [get_property $path slack]
}

set swapped {}
set tried [dict create]
for {set round 0} {$round < 20} {incr round} {
  set work {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $end points]
    set endpoint [get_full_name [get_property [lindex $points end] pin]]
    set cells {}
    foreach point $points {
      set pin [get_property $point pin]
      if { [get_property $pin direction] == "output" } {
        lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
    lappend work [list $endpoint $cells]
  }
  if { [llength $work] == 0 } {
    break
  }

  set progress 0
  foreach item $work {
    lassign $item endpoint cells
    foreach inst $cells {
      if { $inst == "NULL" || [dict exists $tried [$inst getName]] } {
        continue
      }
      dict set tried [$inst getName] 1
      set master [$inst getMaster]
      if { ![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt] } {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_R]
      if { $twin == "NULL" } {
        continue
      }
      set before [spr_hold_slack $endpoint]
      $inst swapMaster $twin
      set after [spr_hold_slack $endpoint]
      if { $after > $before && [sta::worst_slack_scene $slow max] >= 0 } {
        lappend swapped [list [$inst getName] [$master getName] [$twin getName] \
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

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
foreach swap $swapped {
  puts $report [format "swap     %-50s %s -> %s, hold %s -> %s ps" {*}$swap]
}
puts $report [spr_figures after]
close $report
utl::info FLW 982 "hold_vt: [llength $swapped] cells swapped to RVT"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
