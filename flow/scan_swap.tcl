# ==============================================================================
# scan_swap.tcl : plain flops swapped for their scan twins
# ==============================================================================
# scan_replace crashes on ASAP7, so each DFFHQN flop is rebuilt as the SDFH
# flop of the same drive and Vt by odb. SE goes to scan_en and SI is tied low
# until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_swap: no scan_en net in the netlist"
}

# Tie cell for SI
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
set tie_net  [odb::dbNet_create $block scan_si_low]
[$tie_inst findITerm $tie_port] connect $tie_net

# Swap
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $old_master -> drive suffix] } {
    continue
  }
  set new_master [$db findMaster SDFH$drive$suffix]
  if { $new_master == "NULL" } {
    utl::error FLW 902 "scan_swap: no scan twin SDFH$drive$suffix for $old_master"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

# Remaining plain flops
set plain {}
foreach inst [$block getInsts] {
  if { [regexp {^DFF|^DLL|^DHL} [[$inst getMaster] getName]] } {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if { [llength $plain] > 0 } {
  utl::error FLW 903 "scan_swap: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
utl::info FLW 904 "scan_swap: $swapped flops swapped to SDFH"

# One tie for each group of loads
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_port

# ------------------------------------------------------------------------------
# Exceptions on leaf pins
# ------------------------------------------------------------------------------
# The swap destroys and rebuilds each flop, and OpenSTA drops a destroyed pin
# from every exception that names it while keeping the rest: the bound
# "set_max_delay 10000 -from rst_n -to u_regs.u_core_reset_sync.stage1*/D"
# became "set_max_delay 10000 -from rst_n", which 2_floorplan.sdc carried to
# every later stage, so that each path from rst_n had 10 ns in the flow (run
# P9). Each such exception of the project SDC is removed by its -from and read
# again on the rebuilt pins. flow/check_sdc.py checks the written SDC.
proc spr_restore_pin_exceptions {sdc_file} {
  set stream [open $sdc_file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set restored 0
  foreach command [split $text "\n"] {
    if { ![regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s.*\[get_pins} $command] } {
      continue
    }
    if { ![regexp {\s-from\s+(\[[^\]]*\])} $command -> from] } {
      utl::error FLW 905 "scan_swap: pin exception without -from: $command"
    }
    unset_path_exceptions -from [uplevel #0 [string range $from 1 end-1]]
    uplevel #0 $command
    incr restored
  }
  return $restored
}
utl::info FLW 906 "scan_swap: [spr_restore_pin_exceptions $::env(SPR_SDC_FILE)] pin exceptions read again"
