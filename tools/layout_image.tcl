# the layout picture: cells and macros, and with IMAGE_WIRES=1 the signal wires as well;
# supply nets are hidden, since the grid covers the rest
read_db $::env(IMAGE_ODB)
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES) eq "1"}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  if {!$wires || $layer in {M1 M8 M9 V7 V8 Pad}} {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
gui::show "save_image -width 2000 $options $::env(IMAGE_PNG)" false
