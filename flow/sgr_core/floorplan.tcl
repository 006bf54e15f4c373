# sgr_core floorplan
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl

# Read the netlist and constraints
read_verilog $::env(NETLIST)
link_design sgr_core
source $platform/setRC.tcl
set_dont_use $dont_use
read_sdc $::env(SDC)

# Remove synthesis buffers, since placement repairs the nets again
remove_buffers

# Swap every flop for its scan twin with reset; this must come before the power grid, since scan_replace crashes
# on an IHP database that has one. Placement stitches the chains.
scan_replace

# Outline at 53% utilisation. SRAMs block Metal1 to Metal4, so banks 2 and 3 and the sample-store column form a
# wall across the core that vertical wires pass only in the gaps between them. The core is therefore wider than
# the plan's first cut, which gives gaps of 172 um instead of 72 um, and lower by the same area, taken from the
# control band. The margins keep the core on the row grid.
set core_width 2500.32
set core_height 1750.14
set margin_x 4.8
set margin_y 7.56
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Put the tracks of Metal1 to Metal5 on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Sizes of the two macro types
set block [ord::get_db_block]
set single [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set double [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set single_width [ord::dbu_to_microns [$single getWidth]]
set single_height [ord::dbu_to_microns [$single getHeight]]
set double_width [ord::dbu_to_microns [$double getWidth]]
set double_height [ord::dbu_to_microns [$double getHeight]]

# Sample store in the west column: two facing pairs stacked from the south, pins toward each pair's channel. Each
# channel holds its pair's read, write and BIST registers. At 120 um the 40 um halos left 40 um of rows, and the upper
# channel's rows were 91.8% full in the routed core (run signoff_core_pull_off), so its BIST read registers drove their
# compare gates across the column. At 180 um each channel has 100 um of rows; the stack rises by 120 um, into rows
# that only the capture logic used.
set store_channel 180.0
set store_gap 40.0
set store [sorted_macros u_sample_store]
set pair_height [expr {2 * $single_height + $store_channel}]
foreach inst $store y [list 0 [expr {$single_height + $store_channel}] \
                           [expr {$pair_height + $store_gap}] [expr {$pair_height + $store_gap + $single_height + $store_channel}]] \
        orient {MX R0 MX R0} {
    place_macro -macro_name [$inst getName] -location [list $margin_x [expr {$margin_y + $y}]] -orientation $orient -exact
}

# Period-buffer banks 0 and 1 flush south with pins up, 2 and 3 at y 795 with pins down, the fold and FFT channel between
set bank_gap [expr {($core_width - $single_width - 2 * $double_width) / 2}]
set west_bank [on_site_grid [expr {$margin_x + $core_width - 2 * $double_width - $bank_gap}]]
set east_bank [on_site_grid [expr {$margin_x + $core_width - $double_width}]]
set upper_row 795.0
foreach inst [sorted_macros u_period_buffer] x [list $west_bank $east_bank $west_bank $east_bank] \
        y [list 0 0 $upper_row $upper_row] orient {MX MX R0 R0} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$margin_y + $y}]] -orientation $orient -exact
}

# Code store flush north-east with pins down, a gap between the two for the clock and reset pins
set clock_gap 80.0
set code_y [expr {$margin_y + $core_height - $single_height}]
foreach inst [sorted_macros u_code_store] x [list [on_site_grid [expr {$margin_x + $core_width - 2 * $single_width - $clock_gap}]] \
                                                [on_site_grid [expr {$margin_x + $core_width - $single_width}]]] {
    place_macro -macro_name [$inst getName] -location [list $x $code_y] -orientation R0 -exact
}

# Halos: no rows within 40 um of a macro
set halo 40.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep-out at the northwest corner: no rows, no cells, no signal wiring on Metal1 to Metal5
set keepout [expr {$core_width / 6}]
set keepout_box [list $margin_x [expr {$margin_y + $core_height - $keepout}] [expr {$margin_x + $keepout}] [expr {$margin_y + $core_height}]]
cut_rows_in $keepout_box
lassign [microns_to_dbu $keepout_box] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}

# Soft blockages over the mouths of the sample-store channels, so that routing leaves them
foreach channel_y [list $single_height [expr {$pair_height + $store_gap + $single_height}]] {
    set box [list [expr {$margin_x + $single_width - $halo}] [expr {$margin_y + $channel_y}] \
                  [expr {$margin_x + $single_width + $halo}] [expr {$margin_y + $channel_y + $store_channel}]]
    lassign [microns_to_dbu $box] x0 y0 x1 y1
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# Pins by side and in the pads' order: clock and reset north between the code-store macros, front end west under
# the keep-out, host link east between bank 3 and the code store, test south between the sample store and bank 0
source $::env(FLOW)/sgr_chip/pads.tcl
set north_x [expr {$margin_x + $core_width - $single_width - $clock_gap}]
set_io_pin_constraint -group -order -region top:[expr {$north_x + 10}]-[expr {$north_x + $clock_gap - 10}] \
    -pin_names [ports_of_pads $pads_north]
set_io_pin_constraint -group -order -region left:[expr {$margin_y + 2 * $pair_height + $store_gap + $halo}]-[expr {$margin_y + $core_height - $keepout - 20}] \
    -pin_names [ports_of_pads $pads_west]
set_io_pin_constraint -group -order -region right:[expr {$margin_y + $upper_row + $double_height + $halo}]-[expr {$code_y - $halo}] \
    -pin_names [ports_of_pads $pads_east]
set_io_pin_constraint -group -order -region bottom:[expr {$margin_x + $single_width + 10}]-[expr {$west_bank - 10}] \
    -pin_names [ports_of_pads $pads_south]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2

# Save the floorplan
report_stage floorplan
write_db $::env(OUT)
