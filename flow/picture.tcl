source flow/settings.tcl

# Without console output right after loading, the offscreen viewer fails to write the image (GUI-0078).
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db $flow_dir/$stage.odb
puts "picture of $flow_dir/$stage.odb"

gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]

save_image -area $area -resolution [expr {[lindex $area 3] / 1000}] $flow_dir/$stage.png
if {![file exists $flow_dir/$stage.png]} {
  error "no picture written"
}
