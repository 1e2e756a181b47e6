foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
gui::set_display_controls "Nets/Signal" visible $wires
gui::set_display_controls "Nets/Clock" visible $wires
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
