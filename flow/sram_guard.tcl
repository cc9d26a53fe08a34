# ==============================================================================
# sram_guard.tcl : hold guard band at the SRAM clock pins
# ==============================================================================
# The SRAM views are typical only, so their 50 ps hold check is also read at
# FF. The guard band of the specification (section 7.7) is added to the
# clock's hold uncertainty at each macro's clock pin, which replaces the
# clock's own 8 ps there. It binds the flow's repairs only: sign-off reads
# the project SDC without it.
set spr_sram_hold_guard 11
set spr_sram_clock_pins {}
foreach spr_sram [get_cells -filter "ref_name =~ fakeram7_*"] {
  lappend spr_sram_clock_pins [get_pins [get_full_name $spr_sram]/clk]
}
if { [llength $spr_sram_clock_pins] != 16 } {
  utl::error FLW 990 "sram_guard: [llength $spr_sram_clock_pins] SRAM clock pins found, 16 expected"
}
set_clock_uncertainty -hold [expr { 8 + $spr_sram_hold_guard }] $spr_sram_clock_pins
