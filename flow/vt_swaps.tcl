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
      foreach end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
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
