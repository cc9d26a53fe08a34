# ==============================================================================
# set_rc.tcl : estimate wire RC scaled to extraction
# ==============================================================================
# Against the extraction of run P8, the global-route estimate with the
# platform's values read nets of 2 fF and more 5 to 9% low (median routed
# over estimate 1.056 at 2 to 5 fF, 1.079 at 10 to 20 fF, 1.086 above), mostly
# coupling in the dense channels. The platform's wire capacitances are
# therefore applied 8% higher, and its resistances as they are.

set capacitance_scale 1.08
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
while { [gets $platform_rc line] >= 0 } {
  if { [regexp {^\s*(set_layer_rc\s+-layer\s+M[2-7]|set_wire_rc\s+-(signal|clock))\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
          $line -> head kind resistance capacitance] } {
    eval $head -resistance $resistance -capacitance [expr { $capacitance * $capacitance_scale }]
    incr scaled
  } elseif { [regexp {^\s*set_(layer|wire)_rc} $line] } {
    eval $line
  }
}
close $platform_rc
if { $scaled != 8 } {
  utl::error FLW 970 "set_rc: scaled $scaled of the 8 wire RC lines expected in the platform's setRC.tcl"
}
