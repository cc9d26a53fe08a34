# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set max_chain_length 500
set report_path [file join $::env(REPORTS_DIR) scan_chains.rpt]

# Ports of each clock, mirrored in constraints/spr_shift.sdc
set chain_ports {
  clk     {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
  fab_clk {14 15}
  reg_clk {16}
}

# ------------------------------------------------------------------------------
# Root clock of each flop
# ------------------------------------------------------------------------------
proc spr_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc spr_root_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [spr_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set flops_by_clock [dict create]
set orphans {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr { $clock_net == "NULL" ? "" : [spr_root_clock $clock_net] }]
  if { ![dict exists $chain_ports $root] } {
    lappend orphans "[$inst getName] ($root)"
    continue
  }
  dict lappend flops_by_clock $root $inst
}
if { [llength $orphans] > 0 } {
  utl::error FLW 940 "scan_stitch: [llength $orphans] flops with no known root clock: [lrange $orphans 0 4]"
}

# ------------------------------------------------------------------------------
# Serpentine order
# ------------------------------------------------------------------------------
# Bands are about two flop pitches tall, snapped to rows, and run east and
# west in turn.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr { [$row_height yMax] - [$row_height yMin] }]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]

proc spr_serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Clock gate that a flop sits behind, or none
proc spr_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    set driver [spr_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set driver_inst [$driver getInst]
    if { [string match ICG* [[$driver_inst getMaster] getName]] } {
      return [$driver_inst getName]
    }
    set input [$driver_inst findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Free flops first, then each gate's flops together, with the gates taken in
# serpentine order of their centroids. A shift link between two gated
# branches, or between a gated and a free one, carries the skew of the tree
# between them; in one stitching by location alone 2,923 of 7,623 links did,
# and they took most of the hold buffers on shift paths.
proc spr_branch_order {flops band} {
  set free {}
  set gated [dict create]
  foreach inst $flops {
    set gate [spr_gate $inst]
    if { $gate == "" } {
      lappend free $inst
    } else {
      dict lappend gated $gate $inst
    }
  }
  set ordered [spr_serpentine $free $band]

  set keyed {}
  dict for {gate members} $gated {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      set box [$inst getBBox]
      incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set x [expr { $sum_x / [llength $members] }]
    set row [expr { ($sum_y / [llength $members]) / $band }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $members]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[spr_serpentine [lindex $item 2] $band]
  }
  return $ordered
}

proc spr_is_first_stage {inst} {
  return [string match *_sync.stage1* [$inst getName]]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set chains {}
dict for {clock ports} $chain_ports {
  if { ![dict exists $flops_by_clock $clock] } {
    utl::error FLW 941 "scan_stitch: no flops on $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  set count [llength $flops]
  set chain_count [llength $ports]
  set length [expr { ($count + $chain_count - 1) / $chain_count }]
  if { $length > $max_chain_length } {
    utl::warn FLW 942 "scan_stitch: $count flops on $clock give chains of $length, above $max_chain_length"
  }

  set pitch [expr { sqrt($core_area / $count) }]
  set band [expr { max(1, round(2 * $pitch / $row_height)) * $row_height }]
  set ordered [spr_branch_order $flops $band]

  for {set index 0} {$index < $chain_count} {incr index} {
    set members [lrange $ordered [expr { $index * $length }] [expr { ($index + 1) * $length - 1 }]]

    # scan_out must not read a synchronizer's first stage
    set last [expr { [llength $members] - 1 }]
    for {set swap $last} {$swap > 0 && [spr_is_first_stage [lindex $members $swap]]} {incr swap -1} {}
    if { $swap != $last } {
      set moved [lindex $members $swap]
      set members [lreplace $members $swap $swap]
      lappend members $moved
    }
    if { [spr_is_first_stage [lindex $members end]] } {
      utl::error FLW 943 "scan_stitch: chain $index of $clock can only end on a first stage"
    }
    lappend chains [list [lindex $ports $index] $clock $members]
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set tie_nets {}

proc spr_place_near {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

foreach chain $chains {
  lassign $chain port clock members

  # scan_in port to the first SI through a buffer
  set in_net [$block findNet "scan_in\[$port\]"]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
    [$block findBTerm "scan_in\[$port\]"] connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
  [$in_buffer findITerm Y] connect $previous
  spr_place_near $in_buffer [lindex $members 0]

  foreach inst $members {
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if { $old_net != "NULL" } {
      dict set tie_nets [$old_net getName] 1
      $scan_input disconnect
    }
    $scan_input connect $previous

    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Tie of scan_out removed, last QN to the port through a buffer
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if { [string match TIELO* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    } else {
      utl::error FLW 944 "scan_stitch: scan_out\[$port\] drives [$driver getName]"
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  spr_place_near $out_buffer [lindex $members end]
}

# Tie cells left without a load
set removed 0
foreach name [dict keys $tie_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $report_path w]
puts $report [format "%-12s %-8s %6s  %-40s %s" port clock flops first last]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain port clock members
  puts $report [format "%-12s %-8s %6d  %-40s %s" "scan_in\[$port\]" $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
utl::info FLW 945 "scan_stitch: [llength $chains] chains written to $report_path, $removed tie cells removed"
