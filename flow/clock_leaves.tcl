# ==============================================================================
# clock_leaves.tcl : a register clock pin moved to the nearest leaf
# ==============================================================================
# Shared by the move before global routing (flow/grt_pre.tcl) and the move
# on the routed database (flow/clock_sinks.tcl). A leaf is a clock net
# driven by a buffer, with registers on it. The branch of a clock net is the
# first net above it whose driver is not a buffer (a clock gate's output, or
# the clock port's net). A pin moves only to a leaf of its own branch, so the
# register keeps its clock and its gate.

proc spr_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc spr_is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc spr_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [spr_driver $net]
    if { $driver == "NULL" || ![spr_is_buffer [$driver getInst]] } {
      return $net
    }
    set above "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set above [$iterm getNet]
      }
    }
    if { $above == "NULL" } {
      return $net
    }
    set net $above
  }
  utl::error FLW 975 "clock_leaves: no branch found above [$net getName]"
}

proc spr_has_register {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      return 1
    }
  }
  return 0
}

# Distance between the centres of two pins' instances, in um
proc spr_distance {a b} {
  set box_a [[$a getInst] getBBox]
  set box_b [[$b getInst] getBBox]
  set dx [expr { ([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0 }]
  set dy [expr { ([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0 }]
  return [expr { (abs($dx) + abs($dy)) / 1000.0 }]
}

# Leaves of a branch, found once per branch
proc spr_branch_leaves {branch} {
  global spr_leaves
  if { ![info exists spr_leaves] } {
    set spr_leaves [dict create]
  }
  set key [$branch getName]
  if { ![dict exists $spr_leaves $key] } {
    set found {}
    foreach candidate [[ord::get_db_block] getNets] {
      if { [$candidate getSigType] != "CLOCK" } {
        continue
      }
      set driver [spr_driver $candidate]
      if { $driver == "NULL" || ![spr_is_buffer [$driver getInst]]
           || ![spr_has_register $candidate] || [spr_branch $candidate] != $branch } {
        continue
      }
      lappend found $candidate
    }
    dict set spr_leaves $key $found
  }
  return [dict get $spr_leaves $key]
}

# Moves the register clock pin iterm to the nearest leaf of its branch when
# that leaf's buffer is nearer than the pin's own. Returns
# {moved old_net new_net old_um new_um branch}, with moved 0 and new_net
# NULL when no leaf is nearer.
proc spr_move_to_nearest_leaf {iterm} {
  set net [$iterm getNet]
  set driver [spr_driver $net]
  if { $driver == "NULL" } {
    utl::error FLW 974 "clock_leaves: net [$net getName] has no driver"
  }
  set branch [spr_branch $net]
  set here [spr_distance $iterm $driver]
  set best "NULL"
  set best_distance $here
  foreach candidate [spr_branch_leaves $branch] {
    set distance [spr_distance $iterm [spr_driver $candidate]]
    if { $candidate != $net && $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    return [list 0 $net "NULL" $here $here $branch]
  }
  $iterm disconnect
  $iterm connect $best
  return [list 1 $net $best $here $best_distance $branch]
}
