# ==============================================================================
# vt_swap.tcl : last timing misses mended by Vt swaps
# ==============================================================================
# Reads the repaired database (5_2_route_eco.odb) with the extraction of
# its last repair session and writes 5_2_route.odb. A cell on a failing path
# is swapped to a Vt twin, which has the same layout and pins, so no wire
# changes: SLVT on a setup miss (logic only) and RVT on a hold miss. A swap
# stays only if its endpoint gains and the other check stays as it was. The
# repair's incremental route of run P9 moved four SRAM write-data pins up to
# 6 ps past hold, and its session timed the port budgets before reading the
# extraction, which left 31 endpoints of the core reset tree up to 41 ps
# short. Another round of that repair costs an hour of routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/5_2_vt_swap.rpt w]

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The extraction is read first, because the SDC takes each port budget from
# the mean register arrival that the parasitics give.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_after.spef
}
set ::clock_tree_built 1
read_sdc $::env(SPR_SDC_FILE)
source [file join [file dirname [info script]] sram_guard.tcl]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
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
proc spr_slack {pin_name kind} {
  set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay $kind -sort_by_slack] 0]
  return [get_property $path slack]
}

proc spr_worst {kind} {
  return [sta::worst_slack_scene [expr { $kind == "max" ? $::slow : $::fast }] $kind]
}

set dont_use [dict create]
foreach cell $::env(DONT_USE_CELLS) {
  dict set dont_use $cell 1
}

# Setup to SLVT (logic only), then hold to RVT. An endpoint takes no further
# swap once it reaches its margin, because each swap past it spends SLVT
# cells and leakage that no check asks for.
set swapped {}
foreach {kind pattern twin_vt margin} {max {^(.*)_ASAP7_75t_(L|R)$} SL 5e-12 min {^(.*)_ASAP7_75t_(L|SL)$} R 2e-12} {
  set other [expr { $kind == "max" ? "min" : "max" }]
  set tried [dict create]
  for {set round 0} {$round < 20} {incr round} {
    set work {}
    foreach end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
      set points [get_property $end points]
      set cells {}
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
        if { [spr_slack $endpoint $kind] >= $margin } {
          break
        }
        if { $inst == "NULL" || [dict exists $tried [$inst getName]] } {
          continue
        }
        dict set tried [$inst getName] 1
        set master [$inst getMaster]
        if { ![regexp $pattern [$master getName] -> base vt] || ($kind == "max" && [$master isSequential]) } {
          continue
        }
        set twin_name ${base}_ASAP7_75t_$twin_vt
        set twin [$db findMaster $twin_name]
        if { $twin == "NULL" || [dict exists $dont_use $twin_name] } {
          continue
        }
        set before [spr_slack $endpoint $kind]
        set other_before [spr_worst $other]
        $inst swapMaster $twin
        set after [spr_slack $endpoint $kind]
        if { $after > $before && [spr_worst $other] >= min(0.0, $other_before) } {
          lappend swapped [list [expr { $kind == "max" ? "setup" : "hold" }] [$inst getName] [$master getName] \
            $twin_name [format %.1f $before] [format %.1f $after]]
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
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
foreach swap $swapped {
  puts $report [format "%-6s %-50s %s -> %s, slack %s -> %s ps" {*}$swap]
}
puts $report [spr_figures after]
close $report
utl::info FLW 982 "vt_swap: [llength $swapped] cells swapped"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
