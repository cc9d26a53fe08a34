# ==============================================================================
# eco_route.tcl : detailed route of a routed database after an ECO
# ==============================================================================
# Defines spr_eco_route, used by the routed repair (flow/eco.tcl) and the
# clock pin moves (flow/clock_sinks.tcl) once they have removed the wires of
# the nets they changed.
#
# Nets that keep their wires are routed already, so the route is run with
# the tree's non-default rule (double spacing) taken off every net that
# keeps its wires, and the rule is put back afterwards; a net whose wires
# were removed keeps its rule and is routed under it. With the rule on, a
# new router session reported 894 spacing violations on M1 and M2 on such
# nets in run R5, mostly against VDD and VSS, where the original route of
# the same wires had reported none, and spent an hour on them. With the
# rule taken off, a trial route of one moved clock pin on run R7's routed
# database ended with none (runs/build-r7.rst). Which shapes the router
# read as violations was not found. Sign-off holds these nets to the LEF's
# spacing.
#
# A routed block's ECO route can also stop on a pin without an access point
# (DRT-1231), on a net that was not touched. That instance's nets lose their
# wires too and the route is run again, at most three times. The error
# returns only its number, so the pin is read from the session's log, which
# ORFS writes as it runs; the log gives the instance name as the database
# holds it, with its brackets escaped, and findInst takes it so. A route
# that ends with violations in its -output_drc report is an error. Returns
# the names of the instances whose nets were routed again.
proc spr_eco_route_attempts {route_arguments session_log} {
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

proc spr_eco_route {route_arguments session_log} {
  set lifted {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [$net getWire] != "NULL" } {
      lappend lifted [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 973 "eco_route: non-default rule taken off [llength $lifted] routed nets for the route"
  set status [catch { spr_eco_route_attempts $route_arguments $session_log } result options]
  foreach item $lifted {
    lassign $item net rule
    $net setNonDefaultRule $rule
  }
  return -options $options $result
}
