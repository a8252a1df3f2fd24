# ============================================================================
# cts_pre.tcl : clock wire values before the tree
# ============================================================================

# Clock nets are routed from M4 up, so the tree is planned with M5's
# resistance instead of the platform's estimate, which is near M2's.
set_wire_rc -clock -layer M5
