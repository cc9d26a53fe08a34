# ==============================================================================
# plan.tcl : floorplan geometry shared by the pin and macro scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# Sizes in um
# ------------------------------------------------------------------------------
set ::spr_plan [dict create \
  sample_width    8.36  \
  sample_height   42.0  \
  fifo_width      16.72 \
  fifo_height     21.6  \
  channel         6.0   \
  strip_overhang  10.0  \
  strip_density   0.5   \
  strip_gap       2.16  \
  row_height      0.27  \
  site_width      0.054 ]

proc spr_core {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
               [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc spr_snap {value step} {
  return [expr { round($value / $step) * $step }]
}

# Bottom and top of the sample macro row, centred in the core on a row edge
proc spr_macro_row {} {
  lassign [spr_core] x0 y0 x1 y1
  set height [dict get $::spr_plan sample_height]
  set bottom [expr { $y0 + [spr_snap [expr { ($y1 - $y0 - $height) / 2 }] [dict get $::spr_plan row_height]] }]
  return [list $bottom [expr { $bottom + $height }]]
}

# Vertical span of the pass-through strips and their pins
proc spr_strip_span {} {
  lassign [spr_macro_row] bottom top
  set overhang [dict get $::spr_plan strip_overhang]
  return [list [expr { $bottom - $overhang }] [expr { $top + $overhang }]]
}
