# ============================================================================
# eco_gate_pull.tcl : last cells of a late clock gate enable beside the gate
# ============================================================================

# A clock gate takes its clock ahead of the registers that it drives, by the
# delay of its own subtree, so its enable has that much less of the cycle.
# Where an enable misses setup, the last DMC_ECO_GATE_PULL cells of its worst
# path are placed at the gate and legalized there, so the enable's wire is
# short and its slew low. The wires into those cells grow instead.
set pulled_cells [list]
set gate_paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0]
foreach path $gate_paths {
  set gate [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
    continue
  }
  set gate_inst [$block findInst [get_full_name $gate]]
  lassign [$gate_inst getLocation] gate_x gate_y

  set names [list]
  foreach point [lreverse [get_property $path points]] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || $cell eq $gate} {
      continue
    }
    set name [get_full_name $cell]
    if {$name ni $names} {
      lappend names $name
    }
    if {[llength $names] == $::env(DMC_ECO_GATE_PULL)} {
      break
    }
  }

  foreach name $names {
    set inst [$block findInst $name]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation $gate_x $gate_y
    lappend pulled_cells $name
    puts [format "eco: %s moved to gate %s, %.1f um" $name [get_full_name $gate] \
            [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDefUnits])}]]
  }
}
