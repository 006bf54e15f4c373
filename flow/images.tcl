# Pictures of a placed block
set folder $::env(IMAGES)
file mkdir $folder
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement ShowLegend 1
save_image -width 560 $folder/placed.png
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10

# Frame the period-buffer channel: between the south banks' pins and the north banks' pins
set banks [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match u_period_buffer.* [$inst getName]] && [[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
set x0 [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set y0 [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set y1 [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set channel [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]

# Show cell density and estimated routing demand over it
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -width 480 -area $channel $folder/channel_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -width 480 -area $channel $folder/channel_congestion.png
