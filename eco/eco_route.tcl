# ==============================================================================
# eco_route.tcl : touched nets of the patched database routed again
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# ------------------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------------------
# Their guides come from the incremental global route of eco_apply.tcl. No
# extraction runs in this session (see flow/eco.tcl).
set destroyed 0
set names [open $::env(ECO_REROUTE)]
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
close $names
puts $report "wires destroyed $destroyed"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# As in flow/eco.tcl, a stop on a pin without access (DRT-1231) costs that
# instance's wires and another attempt.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if { ![catch { detailed_route {*}$route_arguments } message] } {
    break
  }
  if { $attempt >= 3 || ![regexp {DRT-1231} $message] || ![regexp {([^\s/]+)/[^\s/]+\s*$} $message -> blocked] } {
    puts $report "detailed route failed: $message"
    close $report
    error "eco_route: detailed route failed: $message"
  }
  set inst [$block findInst $blocked]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "route attempt $attempt stopped at $blocked"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
set legal [expr { [catch { check_placement -verbose } message] ? "failed: $message" : "legal" }]
puts $report "placement after fill $legal"
close $report

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
