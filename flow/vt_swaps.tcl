# ==============================================================================
# vt_swaps.tcl : Vt swaps on failing paths of a routed database
# ==============================================================================
# Defines spr_vt_swaps, used by the routed repair (flow/eco.tcl) before it
# changes any wire and by the last swaps (flow/vt_swap.tcl). A cell on a
# failing path is swapped to a Vt twin, which has the same layout and pins,
# so no wire changes: SLVT on a setup miss (logic only) and RVT on a hold
# miss (flip-flops too, the launching one for its slower clock-to-output and
# the capturing one for its own hold time). A swap stays only if its
# endpoint gains and the other check stays as it was.
# Parasitics and constraints must be read, with scenes named slow and fast.

# Paths are read before any swap, because a swap invalidates them. Slacks
# are in seconds: a path's slack property comes in the SDC's unit (ps).
proc spr_slack {pin_name kind} {
  set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay $kind -sort_by_slack] 0]
  return [sta::time_ui_sta [get_property $path slack]]
}

proc spr_worst {kind} {
  return [sta::worst_slack_scene [sta::find_scene [expr { $kind == "max" ? "slow" : "fast" }]] $kind]
}

# Setup to SLVT (logic only), then hold to RVT. An endpoint takes no further
# swap once it reaches its margin (in seconds), because each swap past it
# spends SLVT cells and leakage that no check asks for. Returns one list per
# swap: check, instance, old master, new master, slack before and after.
proc spr_vt_swaps {setup_margin hold_margin} {
  set db [ord::get_db]
  set dont_use [dict create]
  foreach cell $::env(DONT_USE_CELLS) {
    dict set dont_use $cell 1
  }
  set swapped {}
  foreach {kind pattern twin_vt margin} [list max {^(.*)_ASAP7_75t_(L|R)$} SL $setup_margin \
                                              min {^(.*)_ASAP7_75t_(L|SL)$} R $hold_margin] {
    set other [expr { $kind == "max" ? "min" : "max" }]
    set tried [dict create]
    for {set round 0} {$round < 20} {incr round} {
      set work {}
      # -slack_max takes the SDC's unit (ps), the margin is in seconds
      set slack_limit [sta::time_sta_ui $margin]
      foreach end [find_timing_paths -path_delay $kind -slack_max $slack_limit -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
        set points [get_property $end points]
        set cells {}
        foreach point $points {
          set pin [get_property $point pin]
          if { [get_property $pin direction] == "output" } {
            lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          }
        }
        # On a hold miss the capturing flip-flop is tried last: in run S1 a
        # shift path into an SI pin kept 1.5 ps of its 3.9 ps miss after the
        # swaps on its data path.
        set end_pin [get_property [lindex $points end] pin]
        if { $kind == "min" && ![catch { get_cells -of_objects $end_pin } end_cell] && [llength $end_cell] == 1 } {
          lappend cells [sta::sta_to_db_inst $end_cell]
        }
        lappend work [list [get_full_name $end_pin] $cells]
      }
      if { [llength $work] == 0 } {
        break
      }

      set progress 0
      foreach item $work {
        lassign $item endpoint cells
        foreach inst $cells {
          if { [spr_slack $endpoint $kind] >= $margin } {
            break
          }
          if { $inst == "NULL" || [dict exists $tried [$inst getName]] } {
            continue
          }
          dict set tried [$inst getName] 1
          set master [$inst getMaster]
          if { ![regexp $pattern [$master getName] -> base vt] || ($kind == "max" && [$master isSequential]) } {
            continue
          }
          set twin_name ${base}_ASAP7_75t_$twin_vt
          set twin [$db findMaster $twin_name]
          if { $twin == "NULL" || [dict exists $dont_use $twin_name] } {
            continue
          }
          set before [spr_slack $endpoint $kind]
          set other_before [spr_worst $other]
          $inst swapMaster $twin
          set after [spr_slack $endpoint $kind]
          if { $after > $before && [spr_worst $other] >= min(0.0, $other_before) } {
            lappend swapped [list [expr { $kind == "max" ? "setup" : "hold" }] [$inst getName] [$master getName] \
              $twin_name [format %.1f [expr { $before * 1e12 }]] [format %.1f [expr { $after * 1e12 }]]]
            set progress 1
          } else {
            $inst swapMaster $master
          }
        }
      }
      if { !$progress } {
        break
      }
    }
  }
  return $swapped
}

# ------------------------------------------------------------------------------
# Port register skew
# ------------------------------------------------------------------------------
# Sign-off bounds the spread of clock arrival at the registers that a port
# reaches (port skew, 5% of the period on clk). The tree builder balances a
# gated branch against the free ones only coarsely. In run S2 the 14
# pixel-buffer registers under one leaf of a gated branch arrived 60.6 ps
# ahead of the mean at SS, against 55.6; in run R4 u_pix_buffer.entry0[15]
# arrived 55.6 ps after it. A register more than the limit ahead of its
# clock's mean has the cells of its clock path swapped to RVT, leaf first,
# which delays that branch; one more than the limit behind has them swapped
# one Vt faster (RVT to LVT, LVT to SLVT), which speeds it. Neither changes
# a wire. A swap stays only if that side of the spread shrinks, the other
# side stays within the limit, and setup and hold stay as they were.
proc spr_port_registers {} {
  set clock_pins [dict create]
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 5000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 -endpoint_path_count 5000] {
    lappend pins [get_property $path startpoint]
  }
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if { [llength $cell] != 1 } {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
      foreach clock [get_property $clock_pin clocks] {
        dict set clock_pins [get_full_name $clock] [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $clock_pins
}

proc spr_port_spread {pins} {
  set sum 0.0
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set sum [expr { $sum + $arrival }]
  }
  set mean [expr { $sum / [llength $pins] }]
  set early 0.0
  set late 0.0
  set earliest ""
  set latest ""
  foreach pin $pins arrival $arrivals {
    if { $mean - $arrival > $early } {
      set early [expr { $mean - $arrival }]
      set earliest $pin
    }
    if { $arrival - $mean > $late } {
      set late [expr { $arrival - $mean }]
      set latest $pin
    }
  }
  return [list $early $late $earliest $latest]
}

# Clock path cells above a clock pin, leaf first, up to the clock port
proc spr_clock_path_cells {pin} {
  set cells {}
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if { [llength [get_property $input clocks]] > 0 } {
        set pin $input
        break
      }
    }
    if { $pin == "" } {
      break
    }
  }
  return $cells
}

# limit in the SDC's unit (ps): a register may arrive that far from the mean
proc spr_port_skew_swaps {limits} {
  set db [ord::get_db]
  set dont_use [dict create]
  foreach cell $::env(DONT_USE_CELLS) {
    dict set dont_use $cell 1
  }
  set swapped {}
  set clock_pins [spr_port_registers]
  dict for {clock limit} $limits {
    if { ![dict exists $clock_pins $clock] } {
      utl::error FLW 983 "vt_swaps: no port register found on clock $clock"
    }
    set pins [dict values [dict get $clock_pins $clock]]
    set tried [dict create]
    for {set round 0} {$round < 20} {incr round} {
      lassign [spr_port_spread $pins] early late earliest latest
      # The side further past the limit is worked first
      if { $early <= $limit && $late <= $limit } {
        break
      }
      set side [expr { $early - $limit >= $late - $limit ? "early" : "late" }]
      set register [expr { $side == "early" ? $earliest : $latest }]
      set progress 0
      foreach cell [spr_clock_path_cells $register] {
        set inst [sta::sta_to_db_inst $cell]
        if { [dict exists $tried [$inst getName]] } {
          continue
        }
        dict set tried [$inst getName] 1
        set master [$inst getMaster]
        if { ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base vt] } {
          continue
        }
        if { $side == "early" } {
          set twin_vt [dict get {L R SL R R ""} $vt]
        } else {
          set twin_vt [dict get {R L L SL SL ""} $vt]
        }
        set twin_name ${base}_ASAP7_75t_$twin_vt
        if { $twin_vt == "" || [dict exists $dont_use $twin_name] } {
          continue
        }
        set twin [$db findMaster $twin_name]
        if { $twin == "NULL" } {
          continue
        }
        set setup_before [spr_worst max]
        set hold_before [spr_worst min]
        $inst swapMaster $twin
        lassign [spr_port_spread $pins] early_after late_after
        if { $side == "early" } {
          set gained [expr { $early_after < $early && $late_after <= max($late, $limit) }]
          set figures [list $early $early_after]
        } else {
          set gained [expr { $late_after < $late && $early_after <= max($early, $limit) }]
          set figures [list $late $late_after]
        }
        if { $gained && [spr_worst max] >= min(0.0, $setup_before) && [spr_worst min] >= min(0.0, $hold_before) } {
          lappend swapped [list $side [$inst getName] [$master getName] $twin_name \
            [format %.1f [lindex $figures 0]] [format %.1f [lindex $figures 1]]]
          set progress 1
          break
        }
        $inst swapMaster $master
      }
      if { !$progress } {
        break
      }
    }
  }
  return $swapped
}
