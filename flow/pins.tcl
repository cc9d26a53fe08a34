# ==============================================================================
# pins.tcl : top-level pins placed on their edges
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

proc spr_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { [llength $names] == 0 } {
    utl::error FLW 910 "pins: no port matches $pattern"
  }
  return $names
}

lassign [spr_strip_span] strip_bottom strip_top

# Pass-through, at the height of the macro row
set_io_pin_constraint -region left:$strip_bottom-$strip_top \
  -pin_names [spr_ports {^(fab_in_.*|fab_clk|fab_rst_n)$}]
set_io_pin_constraint -region right:$strip_bottom-$strip_top \
  -pin_names [spr_ports {^fab_out_}]

# Streams, register port, clock, reset and scan
set_io_pin_constraint -region top:* \
  -pin_names [spr_ports {^(desc_|pix_|reg_|scan_)|^(clk|rst_n)$}]
set_io_pin_constraint -region bottom:* \
  -pin_names [spr_ports {^smp_}]

place_pins -hor_layers M4 -ver_layers M5
