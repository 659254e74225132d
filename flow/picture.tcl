# Picture of a layout from its DEF, for runs/ records (openroad -gui, offscreen)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# cells, macros, pins and blockages, without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# floorplan view: no routing, so that the cells, the keep-out and the strip stand out
if {[info exists ::env(PICTURE_FLOORPLAN)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Pin Names" visible false
}

# optional heat map, such as the placer's estimate of congestion (RUDY), also written as numbers
if {[info exists ::env(PICTURE_HEATMAP)]} {
    gui::set_display_controls "Heat Maps/*" visible false
    gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP_TITLE)" visible true
    gui::dump_heatmap $::env(PICTURE_HEATMAP) [file rootname $::env(PICTURE_PNG)].csv
}

# Offscreen the view has no size of its own, so the area is given.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1600 $::env(PICTURE_PNG)
exit
