# ============================================================================
# pin_order.tcl : pins of a routed level by edge, with clocks
# ============================================================================

# Sourced in a session that holds the routed level with its constraints and
# parasitics. One line a signal pin: edge, place along it in um, centre in
# um, layer, direction, clock, name. The east and west edges run north to
# south, the north and south edges west to east.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# Clock of each pin
# A clock's source pin names its clock. Any other pin takes the clocks of
# the registers that capture its input or launch its output, in setup or
# hold as timed here, and a pin that no timed path reaches takes none.
set clocks_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clocks_of [get_full_name $source] [get_name $clock]
  }
}
set kind_of [dict create]
foreach name [dict keys $clocks_of] {
  dict set kind_of $name clock
}

set path_options {-path_delay min_max -group_path_count 1000 -endpoint_path_count 1}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $kind_of $name]} {
    continue
  }
  foreach path [find_timing_paths -from $port {*}$path_options] {
    set clock [get_property $path endpoint_clock]
    if {$clock ne ""} {
      dict lappend clocks_of $name [get_name $clock]
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach path [find_timing_paths -to $port {*}$path_options] {
    set clock [get_property $path startpoint_clock]
    if {$clock ne ""} {
      dict lappend clocks_of $name [get_name $clock]
    }
  }
}

# Pins by edge
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    continue
  }
  set name  [$bterm getName]
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps  [dict create \
    east  [expr {[$die xMax] - $x}] west  [expr {$x - [$die xMin]}] \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch -- $edge {
    east - west   { set key [expr {-$y}] ; set place [expr {double([$die yMax] - $y) / $dbu}] }
    default       { set key $x           ; set place [expr {double($x - [$die xMin]) / $dbu}] }
  }
  set clock -
  if {[dict exists $clocks_of $name]} {
    set clock [join [lsort -unique [dict get $clocks_of $name]] ,]
  }
  set kind signal
  if {[dict exists $kind_of $name]} {
    set kind clock
  }
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list $edge $key $place [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $layer $direction $kind $clock $name]
}

# Pin file
set out [open $::env(DMC_PIN_ORDER) w]
puts $out "# [$block getName]: die [expr {double([$die xMax] - [$die xMin]) / $dbu}] x [expr {double([$die yMax] - [$die yMin]) / $dbu}] um"
puts $out [format "# %-6s %10s %10s %10s  %-6s %-6s %-6s %-12s %s" \
  edge from_um x_um y_um layer dir kind clock pin]
foreach edge {east north west south} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge key place x y layer direction kind clock name
    puts $out [format "  %-6s %10.3f %10.3f %10.3f  %-6s %-6s %-6s %-12s %s" \
      $edge $place $x $y $layer $direction $kind $clock $name]
  }
}
close $out
