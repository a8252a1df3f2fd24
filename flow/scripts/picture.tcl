# ============================================================================
# picture.tcl : picture of a placed level from its DEF
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set hide_supplies [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 2400 {*}$hide_supplies $::env(PICTURE_IMAGE)

# Routing demand estimated from the placement alone
save_image -width 2400 {*}$hide_supplies \
  -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] \
  [file rootname $::env(PICTURE_IMAGE)]_rudy.png
