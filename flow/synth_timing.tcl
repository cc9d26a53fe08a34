# ==============================================================================
# synth_timing.tcl : synthesized netlist timed without wires
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_2_yosys.v 1_2_yosys.sdc

set slow [sta::find_scene slow]
set report [open $::env(REPORTS_DIR)/synth_sizing.txt w]
puts $report [format "cells %d" [llength [get_cells *]]]
puts $report [format "slow setup WNS %.1f ps TNS %.1f ps" \
  [expr { [sta::worst_slack_scene $slow max] * 1e12 }] [expr { [sta::total_negative_slack_scene_cmd $slow max] * 1e12 }]]
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_sizing.txt]
