# ==============================================================================
# clock_sinks.tcl : clock pins of slow slew moved to the nearest leaf
# ==============================================================================
# Reads the swapped database (5_2_route_vt.odb) with the extraction of the
# routed repair's last session, which the Vt swaps left valid since they
# change no wire, and writes 5_2_route.odb. Sign-off holds the slew at every
# clock pin to 60 ps at the typical corner. The tree builder can hang a
# register on a leaf far from it: in run R4 u_ref_list.active_list[31][2]
# sat 46 um from its leaf buffer, whose wire to it reached M7, and read
# 79.3 ps at TT (86.3 ps at SS) while every other clock pin read 47.5 ps or
# less. Such a pin is moved to the nearest leaf of its own branch: a net
# driven by a buffer below the same clock gate or port, with registers on
# it, so the register keeps its clock and gate. Only the two nets of each
# move lose their wires, but the detailed router sweeps the whole die from
# the existing wires (run R5: 898 violations after its first pass). The flow has no typical corner, so the slow one
# is read against the same 60 ps; it reads higher than typical.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_vt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set report_path $::env(REPORTS_DIR)/5_2_clock_sinks.rpt
set report [open $report_path w]
set slew_limit 60

foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_after.spef
}
set ::clock_tree_built 1
read_sdc $::env(SPR_SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# The branch of a clock net: the first net above it whose driver is not a
# buffer (a clock gate's output, or the clock port's net)
# ------------------------------------------------------------------------------
proc spr_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc spr_is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc spr_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [spr_driver $net]
    if { $driver == "NULL" || ![spr_is_buffer [$driver getInst]] } {
      return $net
    }
    set above "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set above [$iterm getNet]
      }
    }
    if { $above == "NULL" } {
      return $net
    }
    set net $above
  }
  utl::error FLW 975 "clock_sinks: no branch found above [$net getName]"
}

proc spr_has_register {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      return 1
    }
  }
  return 0
}

# Distance between the centres of two pins' instances, in um
proc spr_distance {a b} {
  set box_a [[$a getInst] getBBox]
  set box_b [[$b getInst] getBBox]
  set dx [expr { ([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0 }]
  set dy [expr { ([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0 }]
  return [expr { (abs($dx) + abs($dy)) / 1000.0 }]
}

# ------------------------------------------------------------------------------
# Clock pins over the limit
# ------------------------------------------------------------------------------
# A pin's slew property is the worst over the corners, the slow one's, in ps
set over {}
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { $slew > $slew_limit } {
    lappend over [list $pin $slew]
  }
}
if { [llength $clock_pins] < 7000 } {
  utl::error FLW 978 "clock_sinks: [llength $clock_pins] register clock pins found"
}
puts $report [format "register clock pins %d, over %s ps at the slow corner %d" [llength $clock_pins] $slew_limit [llength $over]]

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------
set touched [dict create]
set leaves [dict create]
foreach item $over {
  lassign $item pin slew
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 976 "clock_sinks: pin $name not in the database"
  }
  set net [$iterm getNet]
  set driver [spr_driver $net]
  set branch [spr_branch $net]
  set here [spr_distance $iterm $driver]
  # Leaves of the same branch: buffer-driven nets with registers on them
  if { ![dict exists $leaves [$branch getName]] } {
    set found {}
    foreach candidate [$block getNets] {
      if { [$candidate getSigType] != "CLOCK" } {
        continue
      }
      set candidate_driver [spr_driver $candidate]
      if { $candidate_driver == "NULL" || ![spr_is_buffer [$candidate_driver getInst]]
           || ![spr_has_register $candidate] || [spr_branch $candidate] != $branch } {
        continue
      }
      lappend found $candidate
    }
    dict set leaves [$branch getName] $found
  }
  set best "NULL"
  set best_distance $here
  foreach candidate [dict get $leaves [$branch getName]] {
    set distance [spr_distance $iterm [spr_driver $candidate]]
    if { $candidate != $net && $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    puts $report [format "kept  %-50s %5.1f ps, %5.1f um from %s: no nearer leaf on %s" $name $slew $here \
      [[$driver getInst] getName] [$branch getName]]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict set touched [$net getName] $net
  dict set touched [$best getName] $best
  puts $report [format "moved %-50s %5.1f ps, from %s (%.1f um) to %s (%.1f um), branch %s" $name $slew \
    [$net getName] $here [$best getName] $best_distance [$branch getName]]
}

# ------------------------------------------------------------------------------
# Incremental routing of the nets that changed
# ------------------------------------------------------------------------------
if { [dict size $touched] > 0 } {
  grt::have_routes
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  source [file join [file dirname [info script]] eco_route.tcl]
  set blocked [spr_eco_route [list -output_drc $::env(REPORTS_DIR)/5_2_clock_sinks_drc.rpt -verbose 1] \
    $::env(LOG_DIR)/5_2_clock_sinks.log]
  foreach name $blocked {
    puts $report "route stopped at $name (DRT-1231), its nets routed again"
  }
}
puts $report [format "rerouted %d nets" [dict size $touched]]
close $report
utl::info FLW 977 "clock_sinks: [llength $over] clock pins over $slew_limit ps, [dict size $touched] nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
