# ==============================================================================
# post_cts.tcl : SRAM clocks rejoined, port budgets re-read on the tree
# ==============================================================================
# The port delays are taken at the mean register arrival, which exists only
# once the tree is built. The flow unsets SDC_FILE by this step, so the path
# comes from SPR_SDC_FILE.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------
# Each SRAM takes the output of the nearest tree buffer that clocks flops of
# the same root net, so the macro and its registers share one latency.
proc spr_leaf_nets {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match BUF* [$master getName]] || ![string match clkbuf* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if { $net == "NULL" } {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { $flops > 0 } {
      set box [$inst getBBox]
      lappend leaves [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return $leaves
}

# Root port of a tree net, through buffers only. A net behind a clock gate
# gives no root, so an SRAM is never hung on a gated branch.
proc spr_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        if { ![string match BUF* [[$inst getMaster] getName]] } {
          return ""
        }
        set next [[$inst findITerm A] getNet]
      }
    }
    if { $next == "" || $next == "NULL" } {
      return ""
    }
    set net $next
  }
  return ""
}

if { [info exists ::spr_sram_clocks] } {
  set leaves {}
  foreach leaf [spr_leaf_nets $block] {
    lassign $leaf net x y
    lappend leaves [list [spr_tree_root $net] $net $x $y]
  }

  set sram_count 0
  foreach entry $::spr_sram_clocks {
    lassign $entry name root
    set inst [$block findInst $name]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_root net x y
      if { $leaf_root != $root } {
        continue
      }
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best == "" } {
      utl::error FLW 952 "post_cts: no $root leaf for $name"
    }

    # An SRAM clock pin loads 25 fF, forty register clock pins' worth. Hung
    # on the leaf itself, two of them took the leaf's registers to 90 ps of
    # clock slew at SS and 63 ps at TT (run P9, clknet_leaf_95_clk_regs with
    # both descriptor FIFO macros). Each SRAM therefore gets a buffer of its
    # own beside its clock pin, driven from the net that drives the leaf's
    # buffer, so that it sits at the leaf's level of the tree.
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf_buffer [$iterm getInst]
      }
    }
    if { $leaf_buffer == "" } {
      utl::error FLW 954 "post_cts: leaf [$best getName] has no driver"
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set index $sram_count
    incr sram_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [[$leaf_buffer getMaster] getName]] \
      "clkbuf_sram_$index"]
    set sram_net [odb::dbNet_create $block "clknet_sram_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $sram_net
    [$inst findITerm clk] connect $sram_net
    set macro_box [$inst getBBox]
    set buffer_x [expr { $pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 3000 : [$macro_box xMax] + 1000 }]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 953 "post_cts: $name on clkbuf_sram_$index from [$parent getName], beside leaf [$best getName] [expr { $best_distance / 1000.0 }] um away"
  }
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Pass-through stage 2 clocked late
# ------------------------------------------------------------------------------
# The tree balances both strips, so stage 1 sat 5 ps after the mean arrival
# that the input budget counts from, and the inputs with their minimum delay
# of 0 took 838 hold buffers in one run. Two buffers ahead of the stage 2
# clock gate delay that strip by 22 ps at FF and 41 ps at SS (placement
# parasitics of run P8). Stage 1 then sits before the new mean, the middle
# leg gains the same time, and both strips stay within the port skew limit.
set gate_clock [get_pins u_passthru.u_stage2_gate.u_cell/CLK]
set box [[$block findInst u_passthru.u_stage2_gate.u_cell] getBBox]
set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
foreach index {0 1} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $gate_clock -location $location \
    -buffer_name "clkbuf_stage2_delay_$index" -net_name "clknet_stage2_delay_$index"
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SPR_SDC_FILE)
source [file join [file dirname [info script]] sram_guard.tcl]

# scan_en is left free in the flow, so that shift paths (QN to SI) get hold
# repair. The enable itself is a static test signal and is not timed here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

repair_timing_helper
detailed_placement
