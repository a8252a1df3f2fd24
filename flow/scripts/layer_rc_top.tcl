# ============================================================================
# layer_rc_top.tcl : wire values of the kit plus M8 and M9
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# once the grid uses them; these are the extraction rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
