# ==============================================================================
# stage_timing.tcl : setup and hold of a saved stage at both corners
# ==============================================================================

# Placed and clocked stages are estimated as the flow estimates them, with
# clock wires on M5. A routed stage reads its SPEF at each corner.
if { [info exists ::env(SPR_SPEF)] } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPR_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set report_path $::env(REPORTS_DIR)/$::env(SPR_STAGE)_timing.txt
set report [open $report_path w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check path_delay} {setup max hold min} {
    puts $report [format "%-5s %-5s  WNS %9.1f ps  TNS %11.1f ps" $corner $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $path_delay]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $path_delay]]]
  }
}
close $report
puts [exec cat $report_path]
