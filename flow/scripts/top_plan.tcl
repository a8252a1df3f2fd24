# ============================================================================
# top_plan.tcl : sizes and alignment shared by the top's hooks
# ============================================================================

# Grids that macros are put on: y on the common pitch of the M4 and M6
# tracks, x on the M5 pitch, so the partitions' pins lie on the top's tracks.
set ::top_plan_y_grid 0.192
set ::top_plan_x_grid 0.048

proc top_plan_align {value grid direction} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    return [expr {ceil($steps - 1e-6) * $grid}]
  }
  return [expr {floor($steps + 1e-6) * $grid}]
}

proc top_plan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "top_plan: no master $name"
  }
  return $master
}

proc top_plan_sizes {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set tech  [$db getTech]

  foreach {key name} {partition dmc_channel write_fifo fakeregfile_128x64
                      reloc_fifo fakeregfile_64x64 descriptor fakeram7_2048x39} {
    set master [top_plan_master $name]
    dict set plan ${key}_width  [expr {double([$master getWidth]) / $dbu}]
    dict set plan ${key}_height [expr {double([$master getHeight]) / $dbu}]
  }

  set sram_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "dmc_channel"} {
      set sram_area [expr {$sram_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  dict set plan sram_area $sram_area

  set macro_gap [expr {double($::env(DMC_MACRO_GAP))}]
  dict set plan macro_gap       $macro_gap
  dict set plan channel_gap     [expr {double($::env(DMC_CHANNEL_GAP))}]
  dict set plan east_strip      [expr {double($::env(DMC_EAST_STRIP))}]
  dict set plan south_gap       [expr {double($::env(DMC_SOUTH_GAP))}]
  dict set plan min_spine_logic [expr {double($::env(DMC_MIN_SPINE_LOGIC))}]
  dict set plan descriptor_width [expr {[dict get $plan descriptor_width] + $macro_gap}]
  dict set plan spine_sram_width [expr {2 * [dict get $plan write_fifo_width] \
                                        + 2 * [dict get $plan reloc_fifo_width] + 4 * $macro_gap}]

  # The band holds the fabric pins on the east edge, every other track of
  # M4 and M6.
  set fabric_ports 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^(fw_|fr_|core_clk$)} [$bterm getName]]} {
      incr fabric_ports
    }
  }
  set pins_per_um 0.0
  foreach layer_name {M4 M6} {
    set pitch [expr {double([[$tech findLayer $layer_name] getPitch]) / $dbu}]
    set pins_per_um [expr {$pins_per_um + 1.0 / (2 * $pitch)}]
  }
  set band_height [expr {double($::env(DMC_BAND_HEIGHT))}]
  set pin_height  [expr {$fabric_ports / $pins_per_um + 2.0}]
  dict set plan band_height [expr {max($band_height, $pin_height)}]

  foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      break
    }
  }
  dict set plan row_height [expr {double([$site getHeight]) / $dbu}]
  dict set plan site_width [expr {double([$site getWidth]) / $dbu}]
  return $plan
}

# Area of the standard cells, macros left out.
proc top_plan_cell_area {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Unit of a register by its name: band for the units of DMC_BAND_UNITS, the
# channel number for a spine slice (DMC_SLICE_UNIT with %d), else none. Only
# registers keep their module in the flat netlist's names.
proc top_plan_unit {name} {
  set name [string map {\\ {}} $name]
  set unit [lindex [split $name .] 0]
  if {$unit in $::env(DMC_BAND_UNITS)} {
    return band
  }
  for {set channel 0} {$channel < 8} {incr channel} {
    set prefix [string map {[ \\[ ] \\]} [format $::env(DMC_SLICE_UNIT) $channel]]
    if {[string match "$prefix.*" $name]} {
      return $channel
    }
  }
  return none
}

proc top_plan_is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# Unit of every standard cell: registers by name, other cells by the unit
# that most of their neighbours on small nets belong to, round by round.
# Cells that no register claims are left out.
proc top_plan_labels {} {
  set block [ord::get_db_block]
  set label {}
  set free  {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set unit none
    if {[top_plan_is_register $master]} {
      set unit [top_plan_unit [$inst getName]]
    }
    if {$unit ne "none"} {
      dict set label $inst $unit
    } else {
      lappend free $inst
    }
  }

  set max_net_pins 24
  for {set round 1} {$round <= 12 && [llength $free] > 0} {incr round} {
    set still   {}
    set claimed {}
    foreach inst $free {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $max_net_pins} {
          continue
        }
        foreach pin $pins {
          set other [$pin getInst]
          if {[dict exists $label $other]} {
            dict incr votes [dict get $label $other]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend still $inst
      } else {
        lappend claimed $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {[llength $claimed] == 0} {
      break
    }
    foreach {inst unit} $claimed {
      dict set label $inst $unit
    }
    set free $still
  }
  puts "top_plan: [dict size $label] cells belong to a unit, [llength $free] to none"
  return $label
}

# Cell area of the band and of the spine's slices.
proc top_plan_unit_area {labels} {
  set dbu [[ord::get_db_block] getDefUnits]
  set shares [dict create band 0.0 spine 0.0]
  dict for {inst unit} $labels {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set side [expr {$unit eq "band" ? "band" : "spine"}]
    dict set shares $side [expr {[dict get $shares $side] + $area}]
  }
  return $shares
}
