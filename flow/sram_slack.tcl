# ==============================================================================
# sram_slack.tcl : SRAM pin slack against the guard bands
# ==============================================================================
# One corner a session, timed from the project SDC as sign-off times it.
# Prints one line a guard band of the corner and exits 1 if any slack lies
# below its guard, or if a guard or a path is missing.

set corner $::env(SPR_GUARD_CORNER)
foreach library $::env(SPR_GUARD_LIBS) {
  read_liberty $library
}
read_db $::env(SPR_GUARD_ODB)
read_spef $::env(SPR_GUARD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPR_GUARD_SDC)
set_propagated_clock [all_clocks]

source $::env(SPR_GUARD_TABLE)

# Macro pins
set clock_pins {}
set input_pins {}
foreach macro [get_cells -filter "ref_name =~ fakeram7_*"] {
  set name [get_full_name $macro]
  lappend clock_pins [get_pins $name/clk]
  foreach pin [get_pins $name/*] {
    if { [regexp {/(addr_in|wd_in|we_in|ce_in|w_mask_in)} [get_full_name $pin]] } {
      lappend input_pins $pin
    }
  }
}
if { [llength $clock_pins] != 16 || [llength $input_pins] == 0 } {
  puts "FAIL [llength $clock_pins] macros and [llength $input_pins] input pins found"
  exit 1
}

# Worst slack of each check
set failed 0
set checked 0
dict for {check corners} $spr_sram_guards {
  if { ![dict exists $corners $corner] } {
    continue
  }
  set guard [dict get $corners $corner]
  set delay [expr { [string match "hold*" $check] ? "min" : "max" }]
  if { [string match "*into*" $check] } {
    set paths [find_timing_paths -to $input_pins -path_delay $delay -sort_by_slack]
  } else {
    set paths [find_timing_paths -from $clock_pins -path_delay $delay -sort_by_slack]
  }
  if { [llength $paths] == 0 } {
    puts "FAIL $corner $check: no path"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set verdict [expr { $slack >= $guard ? "pass" : "FAIL" }]
  if { $verdict == "FAIL" } {
    incr failed
  }
  incr checked
  puts [format "%-4s %-2s %-22s slack %8.1f ps  guard %4d ps  %s -> %s" $verdict $corner $check $slack $guard \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if { $checked == 0 } {
  puts "FAIL no guard band for $corner"
  exit 1
}
exit [expr { $failed > 0 }]
