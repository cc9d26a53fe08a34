# ==============================================================================
# cts_pre.tcl : clock wires on M5 and SRAM clocks held off the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, which overbuilds the tree.
# The tree is routed on M5 and M6, so M5's 19 ohm/um is used instead.
set_wire_rc -clock -layer M5

# The tree builder gives the SRAMs a macro tree of their own, clocked well
# before the flops. Their clock pins are therefore left off the tree and
# hung on the nearest register leaf in post_cts.tcl.
set ::spr_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram7_* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 950 "cts_pre: [$inst getName] has no clock"
  }
  lappend ::spr_sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
utl::info FLW 951 "cts_pre: [llength $::spr_sram_clocks] SRAM clock pins held off the tree"

# A gate drives its branch of the tree. ICGx1, as synthesis maps the gates,
# left two leaves above the clock slew limit at TT, so every gate is ICGx2.
set upsized 0
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "ICGx1_ASAP7_75t_L" } {
    $inst swapMaster $gate_master
    incr upsized
  }
}
utl::info FLW 955 "cts_pre: $upsized clock gates upsized to ICGx2"
