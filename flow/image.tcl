# Layout picture

source flow/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins, without wires and fill
# Over the whole block the wires of M5 and M6 hide everything else, so the picture shows the placement.
proc draw_layout {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -width 640 $::env(FLOW_IMAGE)
}

# The display controls exist only while the viewer runs, so the drawing runs inside it.
gui::show draw_layout false
puts "image: $::env(FLOW_IMAGE)"
