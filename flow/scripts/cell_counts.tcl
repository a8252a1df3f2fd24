# ============================================================================
# cell_counts.tcl : cells, flops, buffers and area of a level
# ============================================================================

# Needs block and dbu; sets counts, std_area, macro_area and core_area.
set std_area   0.0
set macro_area 0.0
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 taps 0 buffers 0 macros 0 slvt 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  set std_area [expr {$std_area + $area}]
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  } elseif {[string match DFF* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
}
set core      [$block getCoreArea]
set die       [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
