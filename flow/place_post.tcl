# ==============================================================================
# place_post.tcl : fences restored, gates moved and chains stitched
# ==============================================================================

source [file join [file dirname [info script]] fence_release.tcl]

# Anchored registers free again
set block [ord::get_db_block]
foreach name $::spr_anchored {
  [$block findInst $name] setPlacementStatus PLACED
}

source [file join [file dirname [info script]] gate_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
