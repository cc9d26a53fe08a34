# ==============================================================================
# eco_route.tcl : detailed route of a routed database after an ECO
# ==============================================================================
# Defines spr_eco_route, used by the routed repair (flow/eco.tcl) and the
# clock pin moves (flow/clock_sinks.tcl) once they have removed the wires of
# the nets they changed. A routed block's ECO route can stop on a pin
# without an access point (DRT-1231), on a net that was not touched. That
# instance's nets lose their wires too and the route is run again, at most
# three times. The error returns only its number, so the pin is read from
# the session's log, which ORFS writes as it runs. The log gives the
# instance name as the database holds it, with its brackets escaped, and
# findInst takes it so. In run S1 the pin was
# u_staging.g_parity[0].g_chroma[5].cb_data[12]/SE, and in run R5
# u_ref_list.g_next[2].entry_data[16]/D, after 50 minutes. A route that
# ends with violations in its -output_drc report is an error too: in R5 the
# router ended its 64 passes with 894 (spacing of clock root nets, which
# carry the tree's non-default rule, to VSS on M1 and M2), which the
# original detailed route of the same wires had not reported. Returns the
# names of the instances whose nets were routed again.
proc spr_eco_route {route_arguments session_log} {
  set block [ord::get_db_block]
  set blocked_list {}
  set drc_index [lsearch -exact $route_arguments -output_drc]
  if { $drc_index < 0 } {
    error "eco_route: the route arguments name no -output_drc report"
  }
  set drc_report [lindex $route_arguments [expr { $drc_index + 1 }]]
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $drc_report
    if { ![catch { detailed_route {*}$route_arguments } message] } {
      if { ![file exists $drc_report] } {
        error "eco_route: the detailed route wrote no report $drc_report"
      }
      set file [open $drc_report]
      set violations [regexp -all -line {^violation type:} [read $file]]
      close $file
      if { $violations > 0 } {
        error "eco_route: the detailed route left $violations violations ($drc_report)"
      }
      return $blocked_list
    }
    set blocked ""
    if { [regexp {DRT-1231} $message] && [file exists $session_log] } {
      set log [open $session_log]
      foreach line [split [read $log] "\n"] {
        if { [regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> name] } {
          set blocked $name
        }
      }
      close $log
    }
    if { $attempt >= 3 || $blocked == "" || $blocked in $blocked_list } {
      error "eco_route: detailed route failed: $message"
    }
    set inst [$block findInst $blocked]
    if { $inst == "NULL" } {
      error "eco_route: detailed route failed on $blocked: $message"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend blocked_list $blocked
    utl::warn FLW 981 "eco_route: route attempt $attempt stopped at $blocked, its nets are routed again"
  }
}
