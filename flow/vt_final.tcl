# ==============================================================================
# vt_final.tcl : Vt swaps on the extraction of the last routed database
# ==============================================================================
# The clock pin moves of flow/clock_sinks.tcl route again, and the detailed
# router then rips up neighbours of the moved nets across the die, so the
# swaps of flow/vt_swap.tcl were made on wires that changed. This stage
# extracts the database that the moves wrote (5_2_route_sinks.odb) and
# makes the same swaps again on it: setup and hold to their margins, with
# the SRAM guard bands, and the port skew swaps on both sides. Run in two
# sessions, by SPR_VT_STEP: "extract" writes 5_2_vt_final.spef, and "swap"
# reads it, swaps and writes 5_2_route.odb. No session both extracts and
# writes the database (flow/eco.tcl gives why). Clock pin slew over 60 ps
# at the slow corner, which a swap does not mend, is reported.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(SPR_VT_STEP)
load_design 5_2_route_sinks.odb 5_1_grt.sdc

set spef $::env(RESULTS_DIR)/5_2_vt_final.spef
if { $step == "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
if { $step != "swap" } {
  utl::error FLW 974 "vt_final: SPR_VT_STEP is '$step', not extract or swap"
}

set report [open $::env(REPORTS_DIR)/5_2_vt_final.rpt w]

# ------------------------------------------------------------------------------
# Parasitics and constraints, as in flow/vt_swap.tcl
# ------------------------------------------------------------------------------
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SPR_SDC_FILE)
source [file join [file dirname [info script]] sram_guard.tcl]
set spr_sram_setup_guard 40
set_clock_uncertainty -setup [expr { 33 + $spr_sram_setup_guard }] $spr_sram_clock_pins
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc spr_figures {label} {
  return [format "%-8s slow setup %7.1f ps  fast hold %6.1f ps" $label \
    [expr { [sta::worst_slack_scene $::slow max] * 1e12 }] [expr { [sta::worst_slack_scene $::fast min] * 1e12 }]]
}

# Clock pin slew, the worst over the corners, in ps
proc spr_clock_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [format "clock pin slew %5.1f ps at %s (limit 60 ps)" $worst $worst_pin]
}
puts $report [spr_figures before]
puts $report [spr_clock_slew]

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] vt_swaps.tcl]
set swapped [spr_vt_swaps 5e-12 2e-12]

set port_skew_limits {clk 52 fab_clk 47}
set port_registers [spr_port_registers]
foreach {label pass} {before 0 after 1} {
  if { $pass } {
    lappend swapped {*}[spr_port_skew_swaps $port_skew_limits]
  }
  foreach {clock limit} $port_skew_limits {
    lassign [spr_port_spread [dict values [dict get $port_registers $clock]]] early late
    puts $report [format "port skew %-6s  %-8s %4d registers, %5.1f ps early, %5.1f ps late, limit %s ps" \
      $label $clock [dict size [dict get $port_registers $clock]] $early $late $limit]
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
foreach swap $swapped {
  set figure [expr { [lindex $swap 0] in {early late} ? [lindex $swap 0] : "slack" }]
  puts $report [format "%-6s %-50s %s -> %s, $figure %s -> %s ps" {*}$swap]
}
puts $report [spr_figures after]
puts $report [spr_clock_slew]
close $report
utl::info FLW 973 "vt_final: [llength $swapped] cells swapped"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
