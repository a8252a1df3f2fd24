# ============================================================================
# macro_place_top.tcl : partitions, FIFO and descriptor SRAMs by plan
# ============================================================================

source $::env(DMC_ROOT)/flow/scripts/top_plan.tcl

set plan  [top_plan_sizes]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set partition_width  [dict get $plan partition_width]
set partition_height [dict get $plan partition_height]
set macro_gap        [dict get $plan macro_gap]

proc sorted_by_name {insts} {
  set block [ord::get_db_block]
  return [lmap name [lsort -dictionary [lmap inst $insts {$inst getName}]] {$block findInst $name}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Partitions: a column on the east side, channel 0 at the north
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dmc_channel"} {
    if {![regexp {([0-9]+)$} [$inst getName] -> channel]} {
      error "macro_place_top: no channel number in [$inst getName]"
    }
    dict set partitions $channel $inst
  }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  error "macro_place_top: partitions [dict keys $partitions], expected 0 to 7"
}

set partition_x [top_plan_align [expr {$core_ux - [dict get $plan east_strip] - $partition_width}] \
                   $::top_plan_x_grid down]
set y [top_plan_align [expr {$core_ly + [dict get $plan south_gap]}] $::top_plan_y_grid up]
set partition_y {}
for {set channel 7} {$channel >= 0} {incr channel -1} {
  dict set partition_y $channel $y
  place_fixed [dict get $partitions $channel] $partition_x $y R0
  set y [top_plan_align [expr {$y + $partition_height + [dict get $plan channel_gap]}] \
           $::top_plan_y_grid up]
}

# ----------------------------------------------------------------------------
# FIFO SRAMs: four in a row beside their partition, pins facing east
# ----------------------------------------------------------------------------
# A FIFO belongs to the partition that its read data reaches first, through
# the slice's logic and registers.
proc partition_reached {inst} {
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  set hits {}
  while {[llength $queue] > 0 && [dict size $seen] < 20000} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] getName] eq "dmc_channel"} {
        dict incr hits [$load getName]
        continue
      }
      if {[[$load getMaster] isBlock]} {
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {[dict size $hits] > 0} {
      break
    }
  }
  if {[dict size $hits] != 1} {
    error "macro_place_top: [$inst getName] reaches partitions {[dict keys $hits]}"
  }
  return [lindex [dict keys $hits] 0]
}

set fifos {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master_name]} {
    regexp {([0-9]+)$} [partition_reached $inst] -> channel
    dict lappend fifos $channel $inst
  }
}

set spine_x [expr {$core_lx + [dict get $plan descriptor_width]}]
dict for {channel insts} $fifos {
  if {[llength $insts] != 4} {
    error "macro_place_top: channel $channel has [llength $insts] FIFO SRAMs"
  }
  set x $spine_x
  foreach inst [sorted_by_name $insts] {
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [expr {[dict get $partition_y $channel] + ($partition_height - $height) / 2}]
    place_fixed $inst [top_plan_align $x $::top_plan_x_grid up] \
      [top_plan_align $y $::top_plan_y_grid down] MY
    set x [expr {$x + $width + $macro_gap}]
  }
}

# ----------------------------------------------------------------------------
# Descriptor SRAMs: upright, one above the other, west of the spine's north end
# ----------------------------------------------------------------------------
set descriptors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend descriptors $inst
  }
}
set y $core_uy
foreach inst [sorted_by_name $descriptors] {
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [top_plan_align [expr {$y - $height}] $::top_plan_y_grid down]
  place_fixed $inst [top_plan_align $core_lx $::top_plan_x_grid up] $y MY
  set y [expr {$y - $macro_gap}]
}

# ----------------------------------------------------------------------------
# Channels without rows
# ----------------------------------------------------------------------------
# The channels between partitions, and the strip below channel 7, get no
# standard-cell rows as far as the partitions reach. With rows, they fill
# with registers of the band units (the pending queue and the port's
# readiness, for two), whose wires then cross the die. The east strip keeps
# its rows for the port buffers and the dfi_clk roots.
proc cut_rows_over {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set step    [$row getSpacing]
    set row_x1  [$box xMin]
    set row_y   [$box yMin]
    set sites   [$row getSiteCount]
    set west    [expr {max(0, ($x1 - $row_x1) / $step)}]
    set east    [expr {min($sites, ($x2 - $row_x1 + $step - 1) / $step)}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $west $step
    }
    if {$east < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$row_x1 + $east * $step}] $row_y $orient \
        HORIZONTAL [expr {$sites - $east}] $step
    }
  }
}

set channel_x2 [expr {$partition_x + $partition_width}]
for {set channel 7} {$channel >= 1} {incr channel -1} {
  set above [expr {$channel - 1}]
  cut_rows_over $partition_x [expr {[dict get $partition_y $channel] + $partition_height}] \
    $channel_x2 [dict get $partition_y $above]
}
cut_rows_over $partition_x $core_ly $channel_x2 [dict get $partition_y 7]

# ----------------------------------------------------------------------------
# Read assembly
# ----------------------------------------------------------------------------
# The registers of each slice's read assembly (its four 128-bit segments,
# their count and rr_ready) are held beside the partition's west edge, next
# to its return pins. Left free, they follow the read chain into the band,
# and the partition's return wires run the height of the die within one
# cycle.
set stage_width  14.0
set stage_height [expr {$partition_height * 2 / 3}]
for {set channel 0} {$channel < 8} {incr channel} {
  set y2 [expr {[dict get $partition_y $channel] + $partition_height}]
  set region [odb::dbRegion_create $block read_assembly_$channel]
  odb::dbBox_create $region [expr {round(($partition_x - $stage_width) * $dbu)}] \
    [expr {round(($y2 - $stage_height) * $dbu)}] [expr {round($partition_x * $dbu)}] \
    [expr {round($y2 * $dbu)}]
  set stage($channel) [odb::dbGroup_create $region read_assembly_$channel]
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_spine\[([0-7])\]\.u_slice\.(g_gather|gather_|rr_ready)} $name -> channel]} {
    $stage($channel) addInst $inst
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro_place_top: [$inst getName] has no place"
  }
}
