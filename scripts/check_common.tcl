# ============================================================================
# check_common.tcl : inputs, items and report of the layout checks
# ============================================================================

# CHECK_REPORT names the report. Every line goes to the log and the report,
# and the last line is PASS or FAIL.
set check_failed 0
set check_items  0
file mkdir [file dirname $::env(CHECK_REPORT)]
set check_report [open $::env(CHECK_REPORT) w]

proc say {text} {
  global check_report
  puts $text
  puts $check_report $text
}

proc item {ok name detail} {
  global check_failed check_items
  incr check_items
  if {$ok} {
    say "PASS $name: $detail"
  } else {
    incr check_failed
    say "FAIL $name: $detail"
  }
}

# A check that cannot read an input ends at once as failed.
proc give_up {reason} {
  global check_report
  say "FAIL inputs: $reason"
  say FAIL
  close $check_report
  exit 1
}

proc finish {} {
  global check_failed check_items check_report
  if {$check_items == 0} {
    say "FAIL no item was judged"
    incr check_failed
  }
  say [expr {$check_failed == 0 ? "PASS" : "FAIL"}]
  close $check_report
  exit [expr {$check_failed == 0 ? 0 : 1}]
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    give_up "no $what ($path)"
  }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# A database of the router, or a DEF with the LEFs in CHECK_LEFS.
proc load_layout {path} {
  need_file $path layout
  if {[file extension $path] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) {
      need_file $lef LEF
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  say "layout             $path"
  return [ord::get_db_block]
}

# Tap, fill and decap cells carry no logic and are left out of cell counts.
proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
