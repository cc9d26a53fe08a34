# ==============================================================================
# place_post.tcl : fences restored and scan chains stitched
# ==============================================================================

source [file join [file dirname [info script]] fence_release.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
