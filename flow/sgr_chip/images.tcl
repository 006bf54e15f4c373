# Pictures of the routed chip top
set folder $::env(IMAGES)
file mkdir $folder

# Show the pads, the core ring and the routing, without the fine detail of the rails
gui::fit
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/Via1" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -width 520 $folder/sgr_chip_routed.png

# Frame the east side, where the link pads meet the block's pins, below the supply layers
set block [ord::get_db_block]
set core [[$block findInst u_core] getBBox]
set die [$block getDieArea]
set y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach layer {TopMetal1 TopMetal2 TopVia1 TopVia2} {
    gui::set_display_controls "Layers/$layer" visible false
}
save_image -width 520 -area [list [ord::dbu_to_microns [expr {[$core xMax] - 200000}]] [expr {$y - 100}] \
    [ord::dbu_to_microns [$die xMax]] [expr {$y + 300}]] $folder/sgr_chip_east.png
