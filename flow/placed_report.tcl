# ==============================================================================
# placed_report.tcl : slow-corner slack and a picture after placement
# ==============================================================================

set report_dir $::env(REPORTS_DIR)
estimate_parasitics -placement

# Worst path of each clock
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1 \
  -format full_clock_expanded > $report_dir/placed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1 > $report_dir/placed_hold.rpt

# Worst endpoint of each path group, one line each
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 1 > $report_dir/placed_slack.txt
report_tns -digits 1 >> $report_dir/placed_slack.txt
report_wns -digits 1 >> $report_dir/placed_slack.txt

save_image -resolution 0.1 $report_dir/placed.png
