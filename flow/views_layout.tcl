# ==============================================================================
# views_layout.tcl : abstract and netlists of the routed block
# ==============================================================================

read_db $::env(SPR_VIEWS_ODB)
set views $::env(SPR_VIEWS_DIR)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every layer that holds a shape is obstructed over the whole outline, so the
# top routes nothing across the block. The supply pins stay on their M9 straps.
write_abstract_lef -bloat_occupied_layers $views/spr.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Taps, fillers and decaps have no signal pin and are left out of both.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr { [$term getSigType] ni {POWER GROUND} }]
    }
    if { !$signals } {
      lappend physical [$master getName]
    }
  }
}
puts "views: netlists leave out [lsort $physical]"

write_verilog -remove_cells $physical $views/spr.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/spr_pg.v
