# ==============================================================================
# views_liberty.tcl : timing model of the routed block at one corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
# Only this corner's libraries are read. With several corners in a session,
# the fast model got the slow clock-to-output, which hides hold at the top.
set corner $::env(SPR_VIEWS_CORNER)
suppress_message STA 1212
foreach lib $::env(SPR_VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(SPR_VIEWS_ODB)
read_spef $::env(SPR_VIEWS_SPEF)

set block [ord::get_db_block]
set unmodelled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr { [$term getSigType] ni {POWER GROUND} }]
  }
  if { $signals && [get_lib_cells -quiet */[$master getName]] eq "" } {
    lappend unmodelled [$master getName]
  }
}
if { [llength $unmodelled] } {
  utl::error FLW 962 "views: no $corner Liberty for [lsort -unique $unmodelled]"
}

# ------------------------------------------------------------------------------
# Constraints without drivers
# ------------------------------------------------------------------------------
# write_timing_model adds the clock port's driving cell to every arc (25 ps
# on ASAP7), so the model is written from the SDC less set_driving_cell.
set sdc_in [open $::env(SPR_VIEWS_SDC)]
set kept {}
set dropped 0
foreach line [split [string map {"\\\n" " "} [read $sdc_in]] \n] {
  if { [regexp {^\s*set_driving_cell\s} $line] } {
    incr dropped
    continue
  }
  lappend kept $line
}
close $sdc_in
set model_sdc $::env(SPR_VIEWS_MODEL_SDC)
set sdc_out [open $model_sdc w]
puts $sdc_out [join $kept \n]
close $sdc_out
puts "views: $dropped set_driving_cell line(s) left out of $model_sdc"
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
set model $::env(SPR_VIEWS_OUT)
write_timing_model -library_name spr_[string tolower $corner] -cell_name spr $model

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# write_timing_model gives VDD and VSS as logic inputs. They are rewritten as
# pg_pin groups, so a top's tools don't expect a signal on them.
set model_in [open $model]
set text [read $model_in]
close $model_in
if { ![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage] } {
  utl::error FLW 963 "views: $model has no nom_voltage"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
  set group "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if { [regsub $pattern $text $group text] != 1 } {
    utl::error FLW 964 "views: $model gives $supply in an unexpected form"
  }
}
set maps "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps\n" text
set model_out [open $model w]
puts -nonewline $model_out $text
close $model_out
