# ============================================================================
# check_hold_cells.tcl : area of hold-fix cells against cell area
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set limit_pct 7.0

# Hold repair names each cell it inserts hold<N>, and only hold repair uses
# the delay cells (HB*), so both count, under any name.
proc hold_cell {inst} {
  return [expr {[regexp {(^|/)hold[0-9]+$} [$inst getName]] ||
                [string match HB* [[$inst getMaster] getName]]}]
}

# ----------------------------------------------------------------------------
# Cells of the database after the clock tree
# ----------------------------------------------------------------------------
# CHECK_TREE_NAMES lists that database's instances. Buffers and delay cells
# that are not in it came later, from repair after the tree and after
# routing, and are counted apart.
set tree_names {}
if {[info exists ::env(CHECK_TREE_NAMES)] && $::env(CHECK_TREE_NAMES) ne ""} {
  need_file $::env(CHECK_TREE_NAMES) "instance list of the tree's database"
  set channel [open $::env(CHECK_TREE_NAMES)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set tree_names $name 1
    }
  }
  close $channel
  if {[dict size $tree_names] == 0} {
    give_up "empty instance list $::env(CHECK_TREE_NAMES)"
  }
  say "tree_instances     [dict size $tree_names] in $::env(CHECK_TREE_NAMES)"
} else {
  say "tree_instances     none given, so later buffers are not counted"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
set block [load_layout $::env(CHECK_DB)]

set area        0.0
set hold_count  0
set hold_area   0.0
set later_count 0
set later_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set cell_area [master_area $master]
  set area [expr {$area + $cell_area}]
  if {[hold_cell $inst]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  } elseif {[dict size $tree_names] > 0 && ![dict exists $tree_names [$inst getName]]
            && [regexp {^(BUF|HB)} [$master getName]]} {
    incr later_count
    set later_area [expr {$later_area + $cell_area}]
  }
}
if {$area == 0.0} {
  give_up "no standard cell in the layout"
}

set hold_pct [expr {100.0 * $hold_area / $area}]
say [format "cell_area_um2      %.1f" $area]
say [format "hold_cells         %d" $hold_count]
say [format "hold_area_um2      %.1f" $hold_area]
if {[dict size $tree_names] > 0} {
  say [format "later_buffers      %d (%.1f um2, not named as hold cells)" $later_count $later_area]
}
item [expr {$hold_pct < $limit_pct}] hold_cell_area \
  [format "%.2f%% of cell area, under %.0f%%" $hold_pct $limit_pct]
finish
