name,figure,value
sgr_chip,bench_cycles,19683
sgr_chip,bench_cycles_per_hypothesis,19683
sgr_chip,bench_peak_begin_ns,2.21422e+06
sgr_chip,bench_peak_end_ns,2.31247e+06
sgr_chip,cell_area_um2,2304.29
sgr_chip,core_area_um2,4.59824e+06
sgr_chip,die_area_um2,8.8455e+06
sgr_chip,excepted_endpoints,56
sgr_chip,exceptions,12
sgr_chip,hold_slack_ns,1.35006
sgr_chip,max_delays_ns,53.695
sgr_chip,period_ns,8.695
sgr_chip,power_mw,90.7875
sgr_chip,setup_slack_ns,1.60674
sgr_chip,synth_cells,32
sgr_chip,timed_endpoints,60
sgr_chip,wire_length_um,24963.1
sgr_chip_eco,bench_cycles,19683
sgr_chip_eco,bench_cycles_per_hypothesis,19683
sgr_chip_eco,bench_peak_begin_ns,2.21422e+06
sgr_chip_eco,bench_peak_end_ns,2.31247e+06
sgr_chip_eco,cell_area_um2,2304.29
sgr_chip_eco,core_area_um2,4.59824e+06
sgr_chip_eco,die_area_um2,8.8455e+06
sgr_chip_eco,excepted_endpoints,56
sgr_chip_eco,exceptions,12
sgr_chip_eco,hold_slack_ns,1.35005
sgr_chip_eco,max_delays_ns,53.695
sgr_chip_eco,period_ns,8.695
sgr_chip_eco,power_mw,90.788
sgr_chip_eco,setup_slack_ns,1.60674
sgr_chip_eco,synth_cells,32
sgr_chip_eco,timed_endpoints,60
sgr_chip_eco,wire_length_um,24963.1
sgr_core,bench_cycles,19683
sgr_core,bench_cycles_per_hypothesis,19683
sgr_core,bench_peak_begin_ns,2.21422e+06
sgr_core,bench_peak_end_ns,2.31247e+06
sgr_core,cell_area_um2,873635
sgr_core,core_area_um2,4.37591e+06
sgr_core,die_area_um2,4.43066e+06
sgr_core,excepted_endpoints,856
sgr_core,exceptions,18
sgr_core,hold_slack_ns,0.042146
sgr_core,max_delays_ns,8.695
sgr_core,period_ns,8.695
sgr_core,power_mw,84.5137
sgr_core,setup_slack_ns,0.351315
sgr_core,synth_cells,33314
sgr_core,timed_endpoints,52153
sgr_core,wire_length_um,3.70574e+06
sgr_core_eco,bench_cycles,19683
sgr_core_eco,bench_cycles_per_hypothesis,19683
sgr_core_eco,bench_peak_begin_ns,2.21422e+06
sgr_core_eco,bench_peak_end_ns,2.31247e+06
sgr_core_eco,cell_area_um2,873635
sgr_core_eco,core_area_um2,4.37591e+06
sgr_core_eco,die_area_um2,4.43066e+06
sgr_core_eco,excepted_endpoints,856
sgr_core_eco,exceptions,18
sgr_core_eco,hold_slack_ns,0.042091
sgr_core_eco,max_delays_ns,8.695
sgr_core_eco,period_ns,8.695
sgr_core_eco,power_mw,84.5143
sgr_core_eco,setup_slack_ns,0.351177
sgr_core_eco,synth_cells,33315
sgr_core_eco,timed_endpoints,52153
sgr_core_eco,wire_length_um,3.706e+06
