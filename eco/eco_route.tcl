# ==============================================================================
# eco_route.tcl : touched nets of the patched database routed again
# ==============================================================================
# Reads eco_apply.odb, removes the wires of the nets listed by eco_apply.tcl
# (ECO_REROUTE) and runs the detailed router with the flow's own arguments
# (as the flow's detail_route.tcl builds them), keeping every other wire as
# its start. Writes 5_2_route_drt.odb of the latency variant, without fill:
# eco_vt.tcl and the flow's fillcell step follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# The guides of the incremental global route of eco_apply.tcl
if { ![grt::have_routes] } {
  error "eco_route: the database holds no global routes"
}

# ------------------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------------------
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
puts $report "wires removed $destroyed"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set_propagated_clock [all_clocks]
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set route_arguments [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt] $arguments]

# A stop on a pin without access (DRT-1231) costs the wires of that
# instance's nets and another attempt
proc eco_detailed_route {} {
  for {set attempt 1} {1} {incr attempt} {
    if { ![catch { detailed_route {*}$::route_arguments } message] } {
      return
    }
    if { $attempt >= 3 || ![regexp {DRT-1231} $message] || ![regexp {([^\s/]+)/[^\s/]+\s*$} $message -> blocked] } {
      puts $::report "detailed route failed: $message"
      close $::report
      error "eco_route: detailed route failed: $message"
    }
    set inst [$::block findInst $blocked]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts $::report "route attempt $attempt stopped at $blocked"
  }
}
eco_detailed_route

# Antennas, as in the flow
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set iterations 0
  while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    eco_detailed_route
    incr iterations
  }
  puts $report "antenna repair rounds $iterations"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  puts $report "unrouted nets remain"
  close $report
  error "eco_route: design has unrouted nets"
}
puts $report "routed"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
