# ==============================================================================
# fence_hold.tcl : fenced flops placed by hand before global placement
# ==============================================================================
# With any fence, global placement counts about 1,790 um2 of fixed area in
# each region whatever its size, and diverges (GPL-0305). The fenced flops are
# therefore placed here on legal sites of their strip and held FIRM, and the
# regions are removed while the placer runs. fence_release.tcl restores both.

set block [ord::get_db_block]
set ::spr_fences {}

# Fixed cells by row
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCoreAutoPlaceable] && [$inst isPlaced] } {
    set inst_box [$inst getBBox]
    dict lappend fixed_by_row [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
  }
}

proc spr_port_y {inst} {
  # Height of the top-level pin that the flop reads or drives
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  return 0
}

foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]

  # Free sites of each row inside the strip
  set slots {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] < $y0 || [$row_box yMax] > $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1 } {
      continue
    }
    set taken {}
    if { [dict exists $fixed_by_row [$row_box yMin]] } {
      foreach span [dict get $fixed_by_row [$row_box yMin]] {
        if { [lindex $span 1] > $x0 && [lindex $span 0] < $x1 } {
          lappend taken $span
        }
      }
    }
    lappend slots [list [$row_box yMin] [$row getOrient] [expr { max($x0, [$row_box xMin]) }] $taken]
  }

  # Flops in order of their pins, one strip row after another
  set flops {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend flops [list [spr_port_y $inst] $inst]
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  lappend ::spr_fences [list [$region getName] [$region getRegionType] $x0 $y0 $x1 $y1]
  set flops [lsort -integer -index 0 $flops]
  set rows_needed 0
  set placed 0
  set row_index 0
  set stride [expr { max(1, [llength $slots] / max(1, [llength $flops] / 3)) }]
  while { $placed < [llength $flops] } {
    if { $row_index >= [llength $slots] } {
      if { $stride == 1 } {
        utl::error FLW 930 "fence_hold: [$region getName] holds only $placed of [llength $flops] flops"
      }
      set stride 1
      set row_index 0
      continue
    }
    lassign [lindex $slots $row_index] row_y orient x taken
    set width [[[lindex [lindex $flops $placed] 1] getMaster] getWidth]
    while { $placed < [llength $flops] && $x + $width <= $x1 } {
      set clash 0
      foreach span $taken {
        if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
          set x [expr { [lindex $span 1] }]
          set clash 1
        }
      }
      if { $clash } {
        continue
      }
      set inst [lindex [lindex $flops $placed] 1]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend taken [list $x [expr { $x + $width }]]
      set x [expr { $x + $width }]
      incr placed
    }
    lset slots $row_index [list $row_y $orient $x $taken]
    incr row_index $stride
  }
  utl::info FLW 931 "fence_hold: $placed flops of [$region getName] held in their strip"
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] anchors.tcl]
