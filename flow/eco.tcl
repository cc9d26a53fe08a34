# ==============================================================================
# eco.tcl : repair on routed parasitics and incremental routing
# ==============================================================================
# Run in three sessions, by SPR_ECO_STEP: "extract" extracts the detailed-
# routed database (5_2_route_drt.odb) and reports it, "repair" repairs it on
# that extraction and writes 5_2_route.odb, and "check" extracts and reports
# the result. Only new and resized cells move, and only their nets are
# routed again. The extractor reorders the wires that it reads, and the
# router then found pins unvisited and thousands of violations on an
# untouched block, so no session both extracts and routes.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(SPR_ECO_STEP)
load_design [expr { $step == "check" ? "5_2_route.odb" : "5_2_route_drt.odb" }] 5_1_grt.sdc

set block [ord::get_db_block]
set report_path $::env(REPORTS_DIR)/5_2_eco.rpt
set report [open $report_path [expr { $step == "extract" ? "w" : "a" }]]

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The extraction is read into each corner on its own. Read once, it served
# only the first corner, and hold at the fast corner read a few ps off. The
# project SDC is read after it, because each port budget is taken from the
# mean register arrival that the parasitics give (run P9 read them the other
# way round). As after the tree, scan_en is left free, so that shift paths
# keep their hold repair.
proc spr_read_parasitics_and_sdc {path} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $path
  }
  set ::clock_tree_built 1
  read_sdc $::env(SPR_SDC_FILE)
  source [file join [file dirname [info script]] sram_guard.tcl]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

proc spr_figures {label} {
  set line [format "%-8s" $label]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %7.1f ps tns %8.1f ps hold %6.1f ps" $corner \
      [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e12 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
  }
  append line [format "  slew %d cap %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $line
}

set spef $::env(RESULTS_DIR)/5_2_eco_[expr { $step == "check" ? "after" : "before" }].spef
if { $step != "repair" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  spr_read_parasitics_and_sdc $spef
  puts $report [spr_figures [expr { $step == "check" ? "after" : "before" }]]
  close $report
  exit
}
spr_read_parasitics_and_sdc $spef

# ------------------------------------------------------------------------------
# Vt swaps first
# ------------------------------------------------------------------------------
# A Vt swap changes no wire. The repair below reroutes every worker of the
# die once it has changed a cell: in run S1, 2 resized cells and 9 buffers
# left 988 violations after the first pass and took about 20 minutes an
# iteration. So the swaps of flow/vt_swaps.tcl go first, and when they meet
# setup at the slow corner and hold at the fast one, with no slew or load
# miss, the database is written with no repair and no routing.
source [file join [file dirname [info script]] vt_swaps.tcl]
set swapped [spr_vt_swaps 5e-12 2e-12]
foreach swap $swapped {
  puts $report [format "vt swap %-6s %-50s %s -> %s, slack %s -> %s ps" {*}$swap]
}
puts $report [spr_figures "swapped"]
set met [expr { [spr_worst max] >= 0 && [spr_worst min] >= 0 \
                && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 }]
if { $met } {
  puts $report "changed 0 cells (new or resized), [llength $swapped] Vt swaps, rerouted 0 nets"
  close $report
  utl::info FLW 979 "eco: [llength $swapped] Vt swaps met timing, no repair and no routing"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# ------------------------------------------------------------------------------
# Cells before the repair
# ------------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
remove_fillers

# The incremental global route starts empty unless the database's guides are
# loaded first. Without them every rebuffering move failed, and in run P10
# the repair stopped at its first move with RSZ-0074 (runs/rsz-0074.rst).
grt::have_routes
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 5 -cap_margin 5

# A repair that stops on an error is recorded and the stage goes on with
# what it changed, leaving the rest to the Vt swaps of flow/vt_swap.tcl,
# which need no routing.
set repairs {
  {repair_timing -setup -setup_margin 2 -skip_last_gasp}
  {repair_timing -hold -hold_margin 2 -allow_setup_violations}
}
foreach command $repairs {
  if { [catch { {*}$command } message] } {
    puts $report "stopped: $command: $message"
    utl::warn FLW 982 "eco: $command stopped: $message"
    break
  }
}

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set removed 0
dict for {name entry} $before {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] != [$inst getLocation] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]

# A stop on a pin without an access point (DRT-1231) is retried by
# spr_eco_route (flow/eco_route.tcl). With nothing changed, the routed
# database is written as it is.
source [file join [file dirname [info script]] eco_route.tcl]
if { [dict size $touched] > 0 } {
  if { [catch { spr_eco_route $route_arguments $::env(LOG_DIR)/5_2_eco_$step.log } message] } {
    close $report
    error $message
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
global_connect
puts $report [format "changed %d cells (new or resized), removed %d, rerouted %d nets" \
  [llength $changed] $removed [dict size $touched]]
close $report
utl::info FLW 980 "eco: [llength $changed] cells changed, [dict size $touched] nets rerouted, report in $report_path"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
