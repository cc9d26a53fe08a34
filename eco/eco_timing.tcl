# ==============================================================================
# eco_timing.tcl : slack before and after the patch at both corners
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Each database is estimated on its own guides, which its wires follow and
# the patch only extended. A new global route of the patched block read SRAM
# write-data hold 31 to 48 ps short at the fast corner, where its guides read
# it met, so the guides are used. A routed database is read with its
# extraction instead.
if { [info exists ::env(ECO_SPEF)] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
} else {
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment M2 0.65
  set_global_routing_layer_adjustment M3 0.5
  set_global_routing_layer_adjustment M4 0.2
  set_global_routing_layer_adjustment M5-M7 0.12
  grt::have_routes
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# As in flow/eco.tcl, the project SDC follows the parasitics
set ::clock_tree_built 1
read_sdc $::env(SPR_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set report [open $::env(ECO_REPORT) w]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $report [format "database %s" $::env(ECO_INPUT)]
foreach {label scene} [list slow $slow fast $fast] {
  puts $report [format "%-5s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %7.1f ps TNS %9.1f ps" $label \
    [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e12 }] \
    [expr { [sta::worst_slack_scene $scene min] * 1e12 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e12 }]]
}
puts $report [format "slew violations %d, capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# ------------------------------------------------------------------------------
# Named paths
# ------------------------------------------------------------------------------
# The list rebuild (the 1.0 block's worst setup path), the chroma commit (the
# staging queue into the sample buffer's chroma write registers) and the
# sequencer registers that the fix changes, before and after the ECO
puts $report "worst slack by endpoint group (setup at slow, hold at fast):"
foreach group {u_ref_list.g_next*entry_data* u_sample_buffer.chroma_wdata* u_staging.queue_*
               u_sequencer.current_* u_sequencer.cu_* u_sequencer.next_* u_pix_buffer.*} {
  set pins [get_pins -quiet $group/D]
  if { [llength $pins] == 0 } {
    puts $report [format "  %-32s no endpoint" $group]
    continue
  }
  set line [format "  %-32s %5d endpoints" $group [llength $pins]]
  foreach {label kind scene} [list setup max $slow hold min $fast] {
    set paths [find_timing_paths -to $pins -path_delay $kind -scenes $scene -sort_by_slack]
    if { [llength $paths] == 0 } {
      append line [format "  %s no path" $label]
    } else {
      set path [lindex $paths 0]
      append line [format "  %s %8.1f ps at %s" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $report $line
}

# ------------------------------------------------------------------------------
# Paths through new logic
# ------------------------------------------------------------------------------
set patch_pins {}
set endpoint_pins {}
if { [llength [get_cells -quiet eco_*]] > 0 } {
  set patch_pins [get_pins -of_objects [get_cells eco_*] -filter "direction == output"]
  set plan [open $::env(ECO_ENDPOINTS)]
  foreach line [split [string trim [read $plan]] "\n"] {
    lappend endpoint_pins {*}[get_pins -quiet $line]
  }
  close $plan
  puts $report "new cells [llength [get_cells eco_*]], changed endpoint pins [llength $endpoint_pins]"

  foreach {label scene kind} [list "setup at slow" slow max "hold at fast" fast min] {
    set paths [find_timing_paths -through $patch_pins -path_delay $kind -scenes $scene \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set failing 0
    foreach path $paths {
      if { [get_property $path slack] < 0 } {
        incr failing
      }
    }
    puts $report [format "%s through new cells: %d endpoints, %d below zero, worst %.1f ps" $label \
      [llength $paths] $failing [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 0 }]]
    set paths [find_timing_paths -to $endpoint_pins -path_delay $kind -scenes $scene \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    puts $report [format "%s at changed endpoints: %d paths, worst %.1f ps" $label \
      [llength $paths] [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 0 }]]
  }
}
close $report

if { [llength $patch_pins] > 0 } {
  report_checks -through $patch_pins -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $::env(ECO_REPORT)
  report_checks -through $patch_pins -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $::env(ECO_REPORT)
}
report_checks -path_delay max -scenes slow -group_path_count 1 -digits 1 >> $::env(ECO_REPORT)
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1 >> $::env(ECO_REPORT)
