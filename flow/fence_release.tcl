# ==============================================================================
# fence_release.tcl : pass-through fences rebuilt after global placement
# ==============================================================================

set block [ord::get_db_block]

foreach fence $::spr_fences {
  lassign $fence name type x0 y0 x1 y1
  regexp {^passthru_stage([0-9]+)$} $name -> stage

  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]

  set count 0
  foreach inst [$block getInsts] {
    if { [regexp "^u_passthru\\.stage${stage}_" [$inst getName]] && [[$inst getMaster] isSequential] } {
      $group addInst $inst
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 932 "fence_release: $count flops back in $name"
}
