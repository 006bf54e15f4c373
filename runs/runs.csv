run,record,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,utilisation_pct
stub_ripple,synthesis_adders.rst,floorplan stand-in,placed,-9.65,-527.51,-0.70,,,7434,1687328,39
stub_noabc,synthesis_adders.rst,floorplan stand-in,placed,0.84,0.00,-0.70,,,8505,1687201,39
core_hier1,synthesis_hierarchy.rst,sgr_core RTL first landing,placed,0.91,0.00,-0.64,,,65057,2325015,53
core_hier2,synthesis_hierarchy.rst,sgr_core RTL with the reworked peak lanes,placed,-1.96,-37.52,-0.69,,,76622,2461993,56
core_units,placement_first.rst,sgr_core RTL with the reworked peak lanes,placed,0.75,0.00,-0.66,,,45569,2167144,50
core_flow_sdc,placement_first.rst,sgr_core RTL with the reworked peak lanes,placed,0.84,0.00,-0.67,,,45569,2166707,50
core_pin_order,placement_first.rst,sgr_core RTL with the reworked peak lanes,placed,0.99,0.00,-0.67,,,45569,2166267,50
chip_route1,chip_floorplan.rst,sgr_chip on the placed sgr_core views,routed,0.54,0.00,-0.06,0,0,32,8799525,96
chip_route2,chip_floorplan.rst,sgr_chip on the placed sgr_core views,routed,0.51,0.00,-0.04,0,0,32,9132525,96
core_area_map,synthesis_mapping.rst,sgr_core RTL with the digit squarers,placed,0.64,0.00,-0.55,,,33049,2212217,51
core_scan,scan_and_spares.rst,sgr_core RTL of 06:16 (33049 cells),placed,0.64,0.00,-0.55,,,40784,707482,51
cts_balanced,clock_tree.rst,sgr_core RTL of 06:16 (33049 cells),clock tree,0.106,0.00,0.057,,,,,53
cts_tapped,clock_tree.rst,sgr_core RTL of 06:16 (33049 cells),clock tree,0.139,0.00,0.054,,,,,53
cts_no_insertion_delay,clock_tree.rst,sgr_core RTL of 06:16 (33049 cells),clock tree,0.375,0.00,0.059,,,,,53
grt_wall,global_route_wall.rst,sgr_core RTL of 06:16 (33049 cells),global route (stopped),-1.222,-9.086,-0.576,10837,,,,53
grt_wide_core,global_route_wall.rst,sgr_core RTL of 06:16 (33049 cells),global route (probe),-2.221,-111.389,-0.174,26,,44614,821827,53
chip_route3,chip_floorplan.rst,sgr_chip on the placed sgr_core views of the 2509.92 x 1765.26 um outline,routed,0.57,0.00,0.03,0,0,32,8845504,96
cts_wide_core,clock_tree.rst,sgr_core RTL of 06:16 (33049 cells),clock tree,0.411,0.00,0.051,,,44614,821827,53
grt_repaired,global_route_repair.rst,sgr_core RTL of 06:16 (33049 cells),global route,0.106,0.00,0.012,0,,44811,,53
route,detailed_route.rst,sgr_core RTL of 06:16 (33049 cells),routed (antennas 0),,,,0,0,,,53
signoff_core_routed,signoff_core_routed.rst,sgr_core RTL of 06:16 (33049 cells),routed (sign-off timing and layout),-1.498,-23.07,-0.240,0,0,,833550,53
grt_nested_gate,global_route_clock_gates.rst,sgr_core RTL of 06:16 (33049 cells),global route,-0.313,-1.10,0.021,0,,45365,2336857,53
grt_list_gate,global_route_clock_gates.rst,sgr_core RTL with the list gate on the free clock (33030 cells),global route,-0.921,-6.80,-0.163,0,,,2331679,53
grt_wire_split,global_route_clock_gates.rst,sgr_core RTL with the list gate on the free clock (33030 cells),global route (stopped GRT-0232),,,,,,47455,2320165,53
route_list_gate,signoff_whole.rst,sgr_core frozen RTL (33022 cells),routed (34 antenna nets after the first pass and 0 after two diode rounds),,,,0,0,45177,,53
signoff_core_whole,signoff_whole.rst,sgr_core frozen RTL (33022 cells),routed (sign-off whole run),-1.929,-24.85,-0.065,0,0,45177,828970,53.3
signoff_chip_whole,signoff_whole.rst,sgr_chip on the routed sgr_core (frozen RTL),routed and filled (sign-off whole run),1.040,,-0.071,0,21,130,8845504,
chip_closure,chip_closure.rst,sgr_chip on the routed sgr_core (frozen RTL),routed and filled (sign-off --only timing ir drc lvs),1.029,,1.120,0,0,226,8845504,
grt_fence,global_route_fence.rst,sgr_core frozen RTL (33022 cells) with the butterfly fence,global route (after repair and legalisation; not routed),-4.201,-68.02,0.120,,,,,53
eco_trial,eco_trial.rst,sgr_core frozen RTL (33022 cells) routed in signoff_core_whole,repair on extracted parasitics and rerouted (sign-off --only timing),-5.169,,0.054,0,0,,,53
irq_eco,irq_eco.rst,sgr_core hl_irq ECO on the routed core,routed ECO (sign-off whole run),-1.929,-24.85,-0.065,0,0,45177,828970,53.3
signoff_chip_closure,chip_closure.rst,sgr_chip on the routed sgr_core of signoff_core_whole,routed and filled (sign-off whole run),1.029,,1.120,0,0,32,8845504,
grt_pull_off,global_route_pull_off.rst,sgr_core frozen RTL (33022 cells) with the butterfly fence and pull-off,global route (run 5: after repair and locked legalisation and antenna repair),0.008,0.00,0.051,0,,,,53
grt_pull_off_weight,signoff_core_pull_off.rst,as grt_pull_off with a pulled cell's input wires weighted twice,global route (after repair and antenna repair; not kept),-0.049,-0.05,0.051,,,,,53
signoff_core_pull_off,signoff_core_pull_off.rst,sgr_core frozen RTL (33022 cells) with the butterfly fence and pull-off,routed (sign-off whole run),-1.651,-5.35,-0.089,0,0,45620,832661,53.4
signoff_chip_pull_off,chip_pull_off.rst,sgr_chip on the routed sgr_core of signoff_core_pull_off,routed and filled (sign-off whole run),1.592,,1.123,0,0,32,8845504,
grt_channels,global_route_channels.rst,sgr_core frozen RTL (33022 cells) with 180 um sample-store channels,global route (after repair and antenna repair),0.015,0.00,0.051,0,,,,53
grt_channels_weight,global_route_channels.rst,as grt_channels with SRAM pin nets weighted twice in pull-off,global route (after repair and antenna repair),0.057,0.00,0.051,0,,,,53
signoff_core_channels,signoff_channels.rst,sgr_core frozen RTL (33022 cells) with 180 um channels and weighted pull-off (make signoff from a clean checkout),routed (sign-off whole run),-0.346,-2.34,-0.005,0,0,46294,840661,53.6
signoff_chip_channels,signoff_channels.rst,sgr_chip on the routed sgr_core of signoff_core_channels,routed and filled (sign-off whole run),1.506,,1.123,0,0,32,8845504,
irq_eco_channels,signoff_channels.rst,sgr_core hl_irq ECO on the routed core of signoff_core_channels,routed ECO (sign-off whole run; 1 short),-0.346,-2.34,0.006,0,1,46294,840661,53.6
grt_keep_none,route_repair.rst,sgr_core frozen RTL (33022 cells) with no buffers kept from timing-driven placement,global route (after repair and antenna repair),0.004,0.00,-0.062,0,,,,
grt_no_buf1,route_repair.rst,as route_repair with sg13g2_buf_1 left out of placement's fanout repair (3 threads),global route (after repair and antenna repair),0.047,0.00,0.047,0,,46389,858391,
route_repair,route_repair.rst,as grt_keep_none with clock buffers for pins over 75 ps,repair on sign-off's extraction of the routed core (before legalisation),0.060,0.00,0.081,0,0,46799,847294,53.7
signoff_core_repair,route_repair.rst,sgr_core of route_repair,routed with repair on extracted parasitics (sign-off whole run),-0.650,-3.87,0.013,0,0,46799,847294,53.7
chip_views_spef,route_repair.rst,sgr_chip of route_repair timed on core views that read sign-off's SPEFs (slack only),chip timing on views,-2.759,,1.173,,,,,
route_estimates,signoff_estimates.rst,sgr_core frozen RTL (33022 cells),repair with placement estimates on sign-off's extraction of the routed core (second pass before legalisation),0.127,0.00,0.081,0,0,46848,864671,54
signoff_core_estimates,signoff_estimates.rst,sgr_core of route_estimates,routed (sign-off whole run),0.260,0.00,-0.027,0,0,46848,864671,54
signoff_chip_estimates,signoff_estimates.rst,sgr_chip on the routed sgr_core of signoff_core_estimates,routed and filled (sign-off whole run),2.098,,1.172,0,0,32,8845504,
irq_eco_estimates,signoff_estimates.rst,sgr_core hl_irq ECO on the routed core of signoff_core_estimates,routed ECO (sign-off whole run),0.260,0.00,-0.027,0,0,46848,864671,54
make_signoff_estimates,signoff_estimates.rst,sgr_chip with sgr_core of signoff_core_estimates,flat timing (shift hold fails),0.014,,-2.401,,,,,
fix_trial,signoff_estimates.rst,sgr_core of signoff_core_estimates with fix_shift.tcl and fix.tcl,routed (sign-off whole run without record),0.249,0.00,0.070,0,0,,,
chip_eco_estimates,signoff_estimates.rst,sgr_chip on the ECO'd sgr_core of irq_eco_estimates with the routed top unchanged,routed and filled (sign-off whole run; drc gatesim and mutants not read),2.099,,1.172,0,,32,8845504,
fix_trial2,signoff_estimates.rst,as fix_trial with every port that meets logic buffered (commit 832d488),routed (sign-off timing electrical and parasitics items),0.248,0.00,0.070,0,,,,
fix_guides,signoff_release.rst,sgr_core of fix_trial2 with fix.tcl of a0046dc and a plain global route for unguided nets,routed last fixes (detailed route 57 min; 160 Metal5 shorts),,,,,160,,,
chip_shift_chain,signoff_release.rst,sgr_chip 4_2_hold_func.odb of make_signoff_estimates with the shift delay chains,chip shift hold on the block's shift views,12.953,,0.782,,,,,
flat_trace,signoff_release.rst,sgr_core sign-off netlist and SPEF of signoff_core_estimates in plain OpenSTA,worst setup path at slow,0.014,,,,,,,
make_signoff_release_pass1,signoff_release.rst,clean clone of a0046dc (fast-forwarded to 680ccf4),routed core with the last fixes (core sign-off: slack electrical clocks pass; antenna and parasitics fail),0.249,0.00,0.082,0,0,,,
antenna_buffer_trial,signoff_release.rst,sgr_core 6_2_route.odb of make_signoff_release before antenna repair,antenna buffers (40 pins to 4 in one round; second round not finished),,,,,,,,
make_signoff_release,signoff_release.rst,clean clone of 0443b53 fast-forwarded to 5d0de79,last-fix antenna rounds (run not finished: 1 net left after two rounds),0.014,0.00,0.056,,,,,
release_v1,signoff_release.rst,clean clone of 758850c (records in 50e336f),make signoff: SIGNOFF PASS at sgr_core sgr_chip sgr_core_eco sgr_chip_eco; project checks pass,0.249,0.00,0.083,0,0,46904,865532,54
release_v1_release,signoff_release.rst,release_v1 databases at 50e336f,signoff run --release at all four levels: SIGNOFF PASS,0.249,0.00,0.083,0,0,46904,865532,54
pin_agreement,signoff_release.rst,release_v1 databases and sign-off runs,views against flat timing per u_core pin (largest: +0.252 ns hold on data pins; +1.855 ns setup at rst_n),,,,,,,,
drc_extra_v1,drc_extra_rules.rst,release_v1 databases,routed core: signoff --only drc with the kit's extra rules (0 markers),,,,,0,,,
pin_agreement_trace,release_1_1.rst,release_v1 databases with views measured arc by arc,views against flat timing per pin edge and clock (largest kinder: +0.088 ns setup at scan_out[3]),,,,,,,,
mutants_1_1,signoff_release.rst,release RTL with the 1.1 testbench,bench coverage mutants and gatesim at both levels (chip 28 of 30 caught; core 26 of 30),,,,,,,,
fix_margin,release_1_1.rst,release_v1 databases from the last-fix stage with setup margin 0.15 ns,routed (sign-off --only timing),0.3705,0.00,0.082,,,,,
release_v1_1,release_1_1.rst,clean clone of a570789 fast-forwarded to 266b02f,make signoff (chip stages again by their make targets after the shift drive fix): SIGNOFF PASS at sgr_core sgr_chip sgr_core_eco sgr_chip_eco; project checks pass,0.370,0.00,0.082,0,0,46906,865576,54
release_v1_1_release,release_1_1.rst,release_v1_1 databases,signoff run --release at all four levels: SIGNOFF PASS,0.370,0.00,0.082,0,0,46906,865576,54
survivors_base,surviving_mutants.rst,RTL of 5618710 with the 1.1 testbench,bench coverage and mutants at both levels (chip 28 of 30 caught; core 26 of 30),,,,,,,,
survivors_bench,surviving_mutants.rst,RTL of 5618710 with the March C- check and rows 12 and 13 and constant row 3,bench coverage and mutants at both levels (chip 28 of 30 caught; core 29 of 30); gatesim on the core's synthesized netlist only,,,,,,,,
release_v1_1b,release_1_1.rst,clean clone of 5618710 fast-forwarded to c5cdf8e,make signoff in one piece: SIGNOFF PASS at sgr_core sgr_chip sgr_core_eco sgr_chip_eco; project checks pass,0.370,0.00,0.082,0,0,46906,865576,54
chip_out_buffer,release_1_1.rst,sgr_chip of release_v1_1b with buffers at scan_out and hl_irq,make pin-agreement at slow and fast: every pin within 0.05 ns (kindest +0.021 ns),1.866,0.00,1.251,0,0,162,8845504,96
release_v1_1b_release,release_1_1.rst,release_v1_1b databases,signoff run --release at all four levels: SIGNOFF PASS,0.370,0.00,0.082,0,0,46906,865576,54
peak_place_crash,peak_place.rst,sgr_core RTL of the peak unit rewrite with the flow of 8708299,global placement: RSZ-2008 at _30014_/Y (31 loads stacked at the fence's corner),,,,,,,,
peak_grt,peak_place.rst,sgr_core RTL of the peak unit rewrite with the flow of 57f57f0,global route after antenna repair (6_1_grt.odb),-1.092,-3.534,0.046,5,,40527,,
recovery_v1_2a_cts,recovery_1_2.rst,clean clone of 8708299,clock tree and shift hold (5_cts.odb): 366 and 51 hold buffers,0.024,0.00,0.050,,,41795,,
recovery_v1_2a_grt,recovery_1_2.rst,clean clone of 57f57f0,global route after antenna repair (6_1_grt.odb),0.043,0.00,-0.427,1,,42340,,
release_v1_2_grt,release_1_2.rst,clean clone of bc24f87,global route after antenna repair (6_1_grt.odb),0.043,0.00,0.028,,,,,
release_v1_2_route,release_1_2.rst,clean clone of e0eb54f,detailed route (6_2_route.odb) on sign-off's extraction before repair,-0.161,-0.450,-0.089,,0,,,
release_v1_2_eco,release_1_2.rst,clean clone of 3de15c1,repair of the routed core (6_4_eco.odb) on sign-off's extraction,0.073,0.00,0.052,,0,,,
release_v1_2_fix,release_1_2.rst,clean clone of 3de15c1 with fix.tcl of 36e1116,last fixes: EST-0104 at the first insert_buffer after replace_cell; rerun past it,0.153,0.00,0.052,,,,,
release_v1_2_first,release_1_2.rst,clean clone of 3de15c1 fast-forwarded to fc27881,sgr_core sign-off of the first 6_final.odb: SIGNOFF FAIL at clocks alone (176.73 ps at u_fft.period_wr_data[99]_reg/CLK against 150); sgr_chip on it 29 of 30 (levels),0.315,0.00,0.074,,0,,,
release_v1_2_final,release_1_2.rst,release_v1_2's build in a clone of ed5f8df,sgr_core sign-off after the clock-slew stage: SIGNOFF PASS; sgr_chip: every check but DRC and levels passed; DRC still running,0.315,0.00,0.074,,0,,,
release_v1_2_levels,release_1_2.rst,release_v1_2's build in a clone of 67fd87b,"sgr_chip, sgr_core_eco and sgr_chip_eco sign-off: SIGNOFF PASS at each; flat timing, keep-out on both routed cores and pin agreement pass",0.315,0.00,0.074,,0,46779,864028,54.10
release_v1_2_repro,release_1_2.rst,clean clone of 67fd87b,make signoff THREADS=8 from an empty build: 4_place to 6_7_fix_shift byte-identical to release_v1_2's build; stopped by the session's end in the last fixes' antenna rounds,,,,,,,,
release_v1_2_clean,release_1_2.rst,clean clone of 8bfd9f8,"make signoff THREADS=14 from an empty build, the core laid out in 2 h 35 min: sgr_core and sgr_core_eco SIGNOFF PASS; sgr_chip failed LVS and sgr_chip_eco DRC, LVS, power, IR and levels, each run started before its block's had ended",0.326,0.00,0.094,,0,46738,863448,54.08
release_v1_2_diodes,release_1_2.rst,clean clone of 916e647 resumed at 739a416,"make signoff THREADS=14 from an empty build, stopped in the clock-slew stage and resumed: 1,494 SRAM input diodes; strict antenna check 0 markers on the GDS of the core and its ECO; sgr_core failed structure on fanout28108, left unconnected by the routed repair",0.351,0.00,0.064,,,,,
release_v1_2_clean2,release_1_2.rst,clean clone of c718548,"make signoff THREADS=14 from an empty build in 6 h 1 min: SIGNOFF PASS at sgr_core, sgr_core_eco, sgr_chip and sgr_chip_eco; strict antenna check 0 markers on the GDS of the core and its ECO; every project script passed",0.351,0.00,0.042,,0,,873640,
