# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from tools.mk
# ----------------------------------------------------------------------------
set top         $env(SYNTH_TOP)
set out_dir     $env(SYNTH_OUT_DIR)
set sdc_file    $env(SYNTH_SDC)
set rtl_files   $env(SYNTH_RTL_FILES)
set cell_libs   $env(SYNTH_CELL_LIBS)
set macro_libs  [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : ""}]
set blackboxes  [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
set dont_use    $env(SYNTH_DONT_USE)
set threads     $env(SYNTH_THREADS)
set sdc_dir     [expr {[info exists env(SYNTH_SDC_DIR)] ? $env(SYNTH_SDC_DIR) : ""}]

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell libraries come first because the first file sets the time unit
# (ps); the macros' views are in ns and follow.
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Design rules and register policy
# ----------------------------------------------------------------------------
# Registers keep their polarity and names, and constant or equal registers
# stay, so the equivalence and RTL checks can pair every register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set read_options [list -top $top]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files

# The constraints may source Tcl files from outside their own folder.
if {$sdc_dir ne ""} {
  read_sdc -read_dir $sdc_dir $sdc_file
} else {
  read_sdc $sdc_file
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort medium

write_netlist $out_dir/$top.v
report_results                   > $out_dir/synth_results.rpt
report_cell_usage -flat          > $out_dir/synth_cells.rpt
report_checks -path_count 20     > $out_dir/synth_paths.rpt
report_memories                  > $out_dir/synth_memories.rpt

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
set counts [dict create std 0 flops 0 clock_gates 0 sram 0 partition 0 \
                        lvt 0 rvt 0 slvt 0 other_vt 0]
set std_area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match fakeram* $ref] || [string match fakeregfile* $ref]} {
    dict incr counts sram
    continue
  }
  if {$ref in $blackboxes} {
    dict incr counts partition
    continue
  }
  dict incr counts std
  set area [get_property $cell area]
  if {$area ne ""} {
    set std_area [expr {$std_area + $area}]
  }
  if {[regexp {^(DFF|SDF)} $ref]} {
    dict incr counts flops
  }
  if {[string match ICG* $ref]} {
    dict incr counts clock_gates
  }
  switch -glob -- $ref {
    *_SL    { dict incr counts slvt }
    *_L     { dict incr counts lvt }
    *_R     { dict incr counts rvt }
    default { dict incr counts other_vt }
  }
}

set std [dict get $counts std]
set slvt_pct [expr {$std > 0 ? 100.0 * [dict get $counts slvt] / $std : 0.0}]
set report [open $out_dir/cell_counts.rpt w]
puts $report "level            $top"
puts $report "std_cells        $std"
puts $report "std_area_um2     [format %.1f $std_area]"
puts $report "flops            [dict get $counts flops]"
puts $report "clock_gates      [dict get $counts clock_gates]"
puts $report "srams            [dict get $counts sram]"
puts $report "partitions       [dict get $counts partition]"
puts $report "lvt_cells        [dict get $counts lvt]"
puts $report "rvt_cells        [dict get $counts rvt]"
puts $report "slvt_cells       [dict get $counts slvt]"
puts $report "slvt_pct         [format %.1f $slvt_pct]"
close $report
