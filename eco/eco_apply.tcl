# ==============================================================================
# eco_apply.tcl : functional patch applied and legalized
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# ------------------------------------------------------------------------------
# Cells before the patch
# ------------------------------------------------------------------------------
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set count_before [dict size $before]

# Old cells stay locked while new ones are legalized, except an old cell
# that repair resized, which may move to make room
proc eco_legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $::before $name]
         && (![info exists ::masters] || ![dict exists $::masters $name]
             || [dict get $::masters $name] == [[$inst getMaster] getName]) } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [expr { [catch { check_placement -verbose } message] ? "failed: $message" : "legal" }]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# Global routing follows every edit, so that untouched nets keep the guides
# that their wires follow. Capacities as in flow/grt_pre.tcl.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.12
# The router holds no route until the database's guides are loaded, and
# repair then stops on RSZ-0074 (see the record of that stop)
grt::have_routes
global_route -start_incremental

source $::env(ECO_PATCH)
global_connect

set added {}
set renamed 0
set new_flops [dict create]
foreach name $eco_new_flops {
  dict set new_flops $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $new_flops $name] } {
    lappend added $inst
  } elseif { [dict exists $eco_renamed $name] } {
    dict set before $name [dict get $before [dict get $eco_renamed $name]]
    incr renamed
  } elseif { [string match eco_* $name] } {
    lappend added $inst
  }
}

# ------------------------------------------------------------------------------
# Legalization of the new cells
# ------------------------------------------------------------------------------
eco_legalize

# ------------------------------------------------------------------------------
# Repair of the touched nets
# ------------------------------------------------------------------------------
# Synthesis leaves the new cones unbuffered at the smallest drives, and the
# reused nets gain loads. Untouched nets, and old cells with no pin on a
# touched net, are held with set_dont_touch, so that repair buffers only the
# touched nets and sizes only the cells on them.
set ::clock_tree_built 1
read_sdc $::env(SPR_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set touched_nets [get_nets -of_objects [get_cells eco_*]]
foreach name $eco_new_flops {
  lappend touched_nets {*}[get_nets -of_objects [get_pins [list $name/D $name/QN $name/SI]]]
}
set touched_file [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $touched_file]] "\n"] {
  lappend touched_nets {*}[get_nets -quiet $name]
}
close $touched_file
set_dont_touch [get_cells *]
unset_dont_touch [get_cells -of_objects $touched_nets]
set_dont_touch [get_nets *]
unset_dont_touch $touched_nets
unset_dont_touch [get_nets -quiet {VDD VSS}]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Slew, capacitance and fanout on placement estimates, which the new nets
# need before they have a global route
estimate_parasitics -placement
if { [catch { repair_design -slew_margin 20 -cap_margin 10 } message] } {
  puts $report "stopped: repair_design: $message"
}
eco_legalize

# Setup and hold on global-route parasitics, after the new nets are routed
# globally. The worst paths before the repair are kept in
# eco_apply_paths.rpt. The setup margin of 15 ps covers the difference
# between the repair's own estimate and a new timing session (-1.5 ps in a
# separate session after a repair to 0 ps, on the first run of this script);
# endpoints with no touched cell keep their 1.0 slack.
global_route -end_incremental
estimate_parasitics -global_routing
set paths [open $::env(REPORTS_DIR)/eco_apply_paths.rpt w]
puts $paths [format "before timing repair: slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
  [expr { [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 }] [expr { [sta::worst_slack_scene [sta::find_scene fast] min] * 1e12 }]]
close $paths
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 >> $::env(REPORTS_DIR)/eco_apply_paths.rpt
global_route -start_incremental
set repairs {
  {repair_timing -setup -setup_margin 15 -skip_last_gasp -skip_buffer_removal -skip_gate_cloning -skip_pin_swap}
  {repair_timing -hold -hold_margin 6 -allow_setup_violations}
}
foreach command $repairs {
  if { [catch { {*}$command } message] } {
    puts $report "stopped: $command: $message"
  }
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] != [[$inst getMaster] getName] } {
    incr resized
  }
}

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Repair cells join the patch under its prefix
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] && ![string match eco_* $name] && ![dict exists $new_flops $name] } {
    $inst rename eco_$name
    lappend added $inst
  }
}
set legal [eco_legalize]
global_route -end_incremental

set moved 0
set resized_old 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] != [$inst getLocation] } {
    incr moved
  }
}
set removed [expr { $count_before - [llength [$block getInsts]] + [llength $added] }]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match eco_* $name] && [dict exists $masters $name] && [dict get $masters $name] != [[$inst getMaster] getName] } {
    incr resized_old
  }
}
puts $report [format "cells added %d, removed %d, renamed %d, resized %d (old cells %d), moved %d (of %d before), placement %s" \
  [llength $added] $removed $renamed $resized $resized_old $moved $count_before $legal]

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------
# The nets of new, resized and moved cells, and the nets whose pins the patch
# changed, are listed for eco_route.tcl.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match eco_* $name] || [dict exists $new_flops $name]
       || ([dict exists $before $name] && [dict get $before $name] != [$inst getLocation])
       || ([dict exists $masters $name] && [dict get $masters $name] != [[$inst getMaster] getName]) } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] 1
      }
    }
  }
}
set touched_file [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $touched_file]] "\n"] {
  set net [$block findNet $name]
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set touched $name 1
  }
}
close $touched_file
set reroute [open $::env(ECO_REROUTE) w]
puts $reroute [join [dict keys $touched] "\n"]
close $reroute
puts $report "nets to route again [dict size $touched]"

close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
