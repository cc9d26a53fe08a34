# ==============================================================================
# vt_swap.tcl : last timing and port skew misses mended by Vt swaps
# ==============================================================================
# Reads the repaired database (5_2_route_eco.odb) with the extraction of
# its last repair session and writes 5_2_route_vt.odb. The swaps are those of
# flow/vt_swaps.tcl, which change no wire. The repair's incremental route of
# run P9 moved four SRAM write-data pins up to 6 ps past hold, and its
# session timed the port budgets before reading the extraction, which left
# 31 endpoints of the core reset tree up to 41 ps short. Another round of
# that repair costs an hour of routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco.odb 5_1_grt.sdc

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
# The setup guard band into an SRAM at SS (specification section 7.7, 40 ps)
# binds these swaps as the clock's setup uncertainty at each macro's clock
# pin, on top of the clock's own 33 ps. Earlier stages hold only the hold
# guard: in run R4 the routed design met setup but kept 28.8 ps into the
# output FIFO's odd macro (smp_ready -> addr_in[0], two hold buffers on it).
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
puts $report [spr_figures before]

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] vt_swaps.tcl]
set swapped [spr_vt_swaps 5e-12 2e-12]

# Port skew, in ps from the clock's mean, early and late: sign-off allows
# 55.6 on clk and 50 on fab_clk (5% of the period). The flow read 2.6 and
# 5.6 ps more than sign-off in run S2, and 1.3 ps more in run R4, so it
# stops 3 ps short of those limits.
set port_skew_limits {clk 52 fab_clk 47}
set port_registers [spr_port_registers]
foreach {clock limit} $port_skew_limits {
  lassign [spr_port_spread [dict values [dict get $port_registers $clock]]] early late
  puts $report [format "port skew before  %-8s %4d registers, %5.1f ps early, %5.1f ps late, limit %s ps" \
    $clock [dict size [dict get $port_registers $clock]] $early $late $limit]
}
lappend swapped {*}[spr_port_skew_swaps $port_skew_limits]
foreach {clock limit} $port_skew_limits {
  lassign [spr_port_spread [dict values [dict get $port_registers $clock]]] early late
  puts $report [format "port skew after   %-8s %4d registers, %5.1f ps early, %5.1f ps late, limit %s ps" \
    $clock [dict size [dict get $port_registers $clock]] $early $late $limit]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
foreach swap $swapped {
  set figure [expr { [lindex $swap 0] in {early late} ? [lindex $swap 0] : "slack" }]
  puts $report [format "%-6s %-50s %s -> %s, $figure %s -> %s ps" {*}$swap]
}
puts $report [spr_figures after]
close $report
utl::info FLW 982 "vt_swap: [llength $swapped] cells swapped"

orfs_write_db $::env(RESULTS_DIR)/5_2_route_vt.odb
