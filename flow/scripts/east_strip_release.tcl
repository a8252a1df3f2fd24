# ============================================================================
# east_strip_release.tcl : port buffers free for repair after placement
# ============================================================================

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "east_strip_release: $released port buffers"
