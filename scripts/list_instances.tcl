# ============================================================================
# list_instances.tcl : instance names of a layout, one a line
# ============================================================================

read_db $::env(LIST_DB)
set names [open $::env(LIST_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $names [$inst getName]
}
close $names
