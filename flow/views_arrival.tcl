# ==============================================================================
# views_arrival.tcl : port budget references of one mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Design at every corner
# ------------------------------------------------------------------------------
# All three corners are loaded at once, so at_mean_arrival picks the one
# register that lies nearest the mean at every corner, and a single SDC
# serves them all. Sign-off picks a register for each corner on its own.
set corners $::env(SPR_VIEWS_CORNERS)
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(SPR_VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SPR_VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPR_VIEWS_SPEF_$corner)
}

set ::clock_tree_built 1
source $::env(SPR_VIEWS_SDC)

# ------------------------------------------------------------------------------
# Chosen registers and mean arrivals
# ------------------------------------------------------------------------------
# One row a clock: clock and reference pin, then for each corner its name,
# the mean arrival and the reference pin's own arrival, in ps.
set out [open $::env(SPR_VIEWS_OUT) w]
set seen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if { $clock in $seen } {
    utl::error FLW 961 "views: at_mean_arrival gave $clock two reference pins"
  }
  lappend seen $clock
  set row [list $clock $pin]
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    # Arrivals are read only after mean_clock_arrival has brought timing up to date
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set own [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock $corner]
    lappend row $corner [format %.1f $mean] [format %.1f [sta::time_sta_ui $own]]
  }
  puts $out [join $row \t]
}
close $out

if { [array size ::clock_arrival::chosen] == 0 } {
  utl::error FLW 969 "views: the SDC called at_mean_arrival for no clock"
}
puts [exec cat $::env(SPR_VIEWS_OUT)]
