# ============================================================================
# edge_pins.tcl : pins spread along one stretch of a die edge
# ============================================================================

# Places the ports in the order given, evenly over the stretch from low to high
# (um along the edge), taking every other track of each layer in turn, so
# neighbours on one layer stay two tracks apart. place_pin snaps each pin onto
# a free track of its layer at the die edge.
proc place_edge_pins {edge layers ports low high} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDefUnits]
  set die   [$block getDieArea]

  # free slots along the stretch, both layers merged
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$edge eq "west" || $edge eq "east"} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set index 0
    foreach track $tracks {
      set position [expr {double($track) / $dbu}]
      if {$position >= $low && $position <= $high} {
        if {$index % 2 == 0} {
          lappend slots [list $position $layer_name]
        }
        incr index
      }
    }
  }
  set slots [lsort -real -index 0 $slots]

  set count [llength $ports]
  if {$count == 0} {
    return
  }
  if {$count > [llength $slots]} {
    error "edge_pins: $count ports for [llength $slots] slots on the $edge edge ($low to $high um)"
  }

  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * $step + $step / 2)}]] position layer_name
    switch -- $edge {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer_name -location $location \
      -force_to_die_boundary
  }
}

# Port bit names in bus order, for one glob pattern after another; a name
# that an earlier pattern took is not repeated.
proc ports_in_order {patterns} {
  set all {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set sig [$bterm getSigType]
    if {$sig ne "POWER" && $sig ne "GROUND"} {
      lappend all [$bterm getName]
    }
  }
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach name $all {
      if {[string match $pattern $name] && $name ni $names} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
