# ==============================================================================
# clock_report.tcl : insertion delay and skew at every clocked pin
# ==============================================================================
# The late arrival is read at the slow corner and the early one at the fast
# corner, on routed parasitics when SPR_SPEF is set. Every register, clock
# gate and SRAM clock pin of a clock counts, gated branches included.

if { [info exists ::env(SPR_SPEF)] } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPR_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set report_path $::env(REPORTS_DIR)/$::env(SPR_STAGE)_clocks.txt
set report [open $report_path w]
puts $report [format "%-8s %6s  %-28s  %-28s" clock sinks "late at slow: min mean max" "early at fast: min mean max"]

set failed 0
foreach clock {clk fab_clk reg_clk} {
  set late {}
  set early {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction==input"] {
    if { ![get_property $pin is_clock] } {
      continue
    }
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if { $late_arrival == "" || $early_arrival == "" } {
      puts $report "no arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    lappend late $late_arrival
    lappend early $early_arrival
  }
  if { [llength $late] == 0 } {
    puts $report "$clock: no clocked pin"
    set failed 1
    continue
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set late_mean [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  set early_mean [expr { [tcl::mathop::+ {*}$early] / [llength $early] }]
  puts $report [format "%-8s %6d  %7.1f %7.1f %7.1f ps     %7.1f %7.1f %7.1f ps" $clock [llength $late] \
    [lindex $late 0] $late_mean [lindex $late end] [lindex $early 0] $early_mean [lindex $early end]]
  puts $report [format "%-8s %6s  skew %7.1f ps                 skew %7.1f ps" "" "" \
    [expr { [lindex $late end] - [lindex $late 0] }] [expr { [lindex $early end] - [lindex $early 0] }]]
}
close $report
puts [exec cat $report_path]
if { $failed } {
  error "clock_report: clocked pins without an arrival"
}
