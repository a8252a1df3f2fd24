# ============================================================================
# eco_gate_pull.tcl : clock gates beside the logic of a late enable
# ============================================================================

# A clock gate takes its clock ahead of the registers that it drives, by the
# delay of its own subtree, so its enable has that much less of the cycle.
# Where an enable misses setup and its last cell lies more than
# DMC_ECO_GATE_PULL um away, the gate is placed beside that cell, so the
# enable's wire is short and its slew low. The gate's clock wires grow
# instead, which delays its clock a little, and the hold sessions that
# follow see the new clock.
set pulled_cells [list]
set dbu [$block getDefUnits]
set gate_paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0]
foreach path $gate_paths {
  set gate [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
    continue
  }
  set driver ""
  foreach point [lreverse [get_property $path points]] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && $cell ne $gate} {
      set driver $cell
      break
    }
  }
  if {$driver eq ""} {
    continue
  }

  set gate_inst   [$block findInst [get_full_name $gate]]
  set driver_inst [$block findInst [get_full_name $driver]]
  lassign [$gate_inst getLocation] gate_x gate_y
  lassign [$driver_inst getLocation] x y
  set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
  if {[$gate_inst isFixed] || $distance <= $::env(DMC_ECO_GATE_PULL)} {
    continue
  }
  $gate_inst setLocation $x $y
  lappend pulled_cells [get_full_name $gate]
  puts [format "eco: %s moved %.1f um to %s, slack %.1f ps" [get_full_name $gate] $distance \
          [get_full_name $driver] [get_property $path slack]]
}
