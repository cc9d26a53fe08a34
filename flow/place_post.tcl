# ==============================================================================
# place_post.tcl : fences restored, gates moved and chains stitched
# ==============================================================================

source [file join [file dirname [info script]] fence_release.tcl]
source [file join [file dirname [info script]] gate_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
