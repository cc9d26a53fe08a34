# ==============================================================================
# synth_timing.tcl : synthesized netlist timed without wires
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_NETLIST) 1_2_yosys.sdc

set report [open $::env(ECO_REPORT) w]
set slow [sta::find_scene slow]
puts $report [format "%s: slow setup WNS %.1f ps TNS %.1f ps" $::env(ECO_NETLIST) \
  [expr { [sta::worst_slack_scene $slow max] * 1e12 }] [expr { [sta::total_negative_slack_scene_cmd $slow max] * 1e12 }]]
foreach group {u_sequencer.cu_row* u_sequencer.cu_column* u_sequencer.current_value* u_sequencer.current_kind* u_staging.queue_count*} {
  set pins [get_pins -quiet $group/D]
  if { [llength $pins] == 0 } {
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -scenes slow -sort_by_slack] 0]
  puts $report [format "  %-32s worst slack %7.1f ps, %d cells on the path" $group [get_property $path slack] \
    [expr { [llength [get_property $path points]] / 2 }]]
}
close $report
