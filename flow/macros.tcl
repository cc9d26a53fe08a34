# ==============================================================================
# macros.tcl : SRAM placement, channel blockages and pass-through fences
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

proc spr_find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 920 "macros: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc spr_place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc spr_soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

# Pins and power pins of a fakeram lie on a 2.16 um grid (rows and M4 tracks)
set grid 2.16
lassign [spr_core] core_x0 core_y0 core_x1 core_y1
set channel [dict get $::spr_plan channel]

# ------------------------------------------------------------------------------
# Pass-through fences
# ------------------------------------------------------------------------------
# Each stage is fenced in an exclusive strip on its edge. The width follows the
# stage's flop area at the strip density.
lassign [spr_strip_span] strip_bottom strip_top
set strip_width {}
foreach stage {1 2} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp "^u_passthru\\.stage${stage}_" [$inst getName]] && [$master isSequential] } {
      lappend members $inst
      set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 921 "macros: no flop of pass-through stage $stage"
  }
  set width [expr { $area / (($strip_top - $strip_bottom) * [dict get $::spr_plan strip_density]) }]
  set width [expr { max(2.16, ceil($width / $grid) * $grid) }]
  dict set strip_width $stage $width

  if { $stage == 1 } {
    set x0 $core_x0
    set x1 [expr { $core_x0 + $width }]
  } else {
    set x0 [expr { $core_x1 - $width }]
    set x1 $core_x1
  }
  set region [odb::dbRegion_create $block passthru_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $strip_bottom] \
                            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $strip_top]
  set group [odb::dbGroup_create $region passthru_stage$stage]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 922 "macros: stage $stage fence [format %.2f $width] um wide with [llength $members] flops"
}

# ------------------------------------------------------------------------------
# Sample macro row
# ------------------------------------------------------------------------------
# Six facing pairs across the middle. The west macro of each pair is mirrored
# (MY), so both pin edges face the shared channel.
set pairs {
  {{u_luma_slot0_bank0\.u_macro$} {u_luma_slot1_bank0\.u_macro$}}
  {{u_luma_slot0_bank1\.u_macro$} {u_luma_slot1_bank1\.u_macro$}}
  {{u_luma_slot0_bank2\.u_macro$} {u_luma_slot1_bank2\.u_macro$}}
  {{u_luma_slot0_bank3\.u_macro$} {u_luma_slot1_bank3\.u_macro$}}
  {{u_chroma_bank0\.u_macro$}     {u_chroma_bank1\.u_macro$}}
  {{u_chroma_bank2\.u_macro$}     {u_chroma_bank3\.u_macro$}}
}
set sample_width [dict get $::spr_plan sample_width]
set pair_width [expr { 2 * $sample_width + $channel }]
set row_x0 [expr { $core_x0 + [dict get $strip_width 1] }]
set row_x1 [expr { $core_x1 - [dict get $strip_width 2] }]
set gap [expr { ($row_x1 - $row_x0 - [llength $pairs] * $pair_width) / ([llength $pairs] + 1) }]
if { $gap < 2.0 } {
  utl::error FLW 923 "macros: the core is too narrow for the sample row ([format %.2f $gap] um between pairs)"
}

lassign [spr_macro_row] row_bottom row_top
set x [expr { $row_x0 + $gap }]
foreach pair $pairs {
  lassign $pair west_pattern east_pattern
  set west_x [spr_snap $x [dict get $::spr_plan site_width]]
  set east_x [spr_snap [expr { $west_x + $sample_width + $channel }] [dict get $::spr_plan site_width]]
  spr_place [spr_find_macro fakeram7_256x32 $west_pattern] $west_x $row_bottom MY
  spr_place [spr_find_macro fakeram7_256x32 $east_pattern] $east_x $row_bottom R0
  spr_soft_blockage [expr { $west_x + $sample_width }] $row_bottom $east_x $row_top
  set x [expr { $x + $pair_width + $gap }]
}

# ------------------------------------------------------------------------------
# FIFO macros
# ------------------------------------------------------------------------------
# Descriptor FIFO on the north edge, output FIFO on the south edge, each as a
# facing pair centred on the die.
set fifo_width  [dict get $::spr_plan fifo_width]
set fifo_height [dict get $::spr_plan fifo_height]
set west_x [spr_snap [expr { ($core_x0 + $core_x1) / 2 - $fifo_width - $channel / 2 }] [dict get $::spr_plan site_width]]
set east_x [spr_snap [expr { $west_x + $fifo_width + $channel }] [dict get $::spr_plan site_width]]
set north_y [expr { floor(($core_y1 - $fifo_height) / $grid) * $grid }]
set south_y [expr { ceil($core_y0 / $grid) * $grid }]

foreach {fifo y} [list u_desc_fifo $north_y u_out_fifo $south_y] {
  spr_place [spr_find_macro fakeram7_128x64 "^$fifo\\..*u_ram_even\\.u_macro$"] $west_x $y MY
  spr_place [spr_find_macro fakeram7_128x64 "^$fifo\\..*u_ram_odd\\.u_macro$"]  $east_x $y R0
  spr_soft_blockage [expr { $west_x + $fifo_width }] $y $east_x [expr { $y + $fifo_height }]
}
