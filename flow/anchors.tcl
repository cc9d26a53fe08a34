# ==============================================================================
# anchors.tcl : decode registers held during global placement
# ==============================================================================
# The sequencer, descriptor FIFO and reference list registers are held FIRM
# at the places of a placement that met timing (flow/anchors.tsv), and
# released after global placement. Left free, the placer of commit 62c15a7
# mirrored them about the die's centre and strung the list-size path from
# the FIFO head over about 500 um (run R3, -229 ps at placement).

set block [ord::get_db_block]
set anchors [dict create]
set table [open [file join [file dirname [info script]] anchors.tsv]]
foreach line [split [read $table] \n] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign [split $line \t] name x y orient
  dict set anchors $name [list $x $y $orient]
}
close $table

set ::spr_anchored {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || ![regexp {^([^$]+)\$} [$inst getName] -> base]
       || ![dict exists $anchors $base] } {
    continue
  }
  lassign [dict get $anchors $base] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::spr_anchored [$inst getName]
}

# A rename in synthesis would leave the table silently unused
if { [llength $::spr_anchored] < 0.9 * [dict size $anchors] } {
  utl::error FLW 991 "anchors: only [llength $::spr_anchored] of [dict size $anchors] registers found"
}
utl::info FLW 992 "anchors: [llength $::spr_anchored] of [dict size $anchors] registers held"
