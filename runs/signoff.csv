name,figure,value
sgr_chip,bench_cycles,19683
sgr_chip,bench_cycles_per_hypothesis,19683
sgr_chip,bench_peak_begin_ns,2.21422e+06
sgr_chip,bench_peak_end_ns,2.31247e+06
sgr_chip,cell_area_um2,2418.6
sgr_chip,core_area_um2,4.59824e+06
sgr_chip,die_area_um2,8.8455e+06
sgr_chip,excepted_endpoints,56
sgr_chip,exceptions,12
sgr_chip,hold_slack_ns,1.25134
sgr_chip,max_delays_ns,53.695
sgr_chip,period_ns,8.695
sgr_chip,power_mw,93.2565
sgr_chip,setup_slack_ns,1.86573
sgr_chip,synth_cells,32
sgr_chip,timed_endpoints,60
sgr_chip,wire_length_um,24984.7
sgr_chip_eco,bench_cycles,19683
sgr_chip_eco,bench_cycles_per_hypothesis,19683
sgr_chip_eco,bench_peak_begin_ns,2.21422e+06
sgr_chip_eco,bench_peak_end_ns,2.31247e+06
sgr_chip_eco,cell_area_um2,2418.6
sgr_chip_eco,core_area_um2,4.59824e+06
sgr_chip_eco,die_area_um2,8.8455e+06
sgr_chip_eco,excepted_endpoints,56
sgr_chip_eco,exceptions,12
sgr_chip_eco,hold_slack_ns,1.25135
sgr_chip_eco,max_delays_ns,53.695
sgr_chip_eco,period_ns,8.695
sgr_chip_eco,power_mw,93.2564
sgr_chip_eco,setup_slack_ns,1.86576
sgr_chip_eco,synth_cells,32
sgr_chip_eco,timed_endpoints,60
sgr_chip_eco,wire_length_um,24984.7
sgr_core,bench_cycles,19683
sgr_core,bench_cycles_per_hypothesis,19683
sgr_core,bench_peak_begin_ns,2.21422e+06
sgr_core,bench_peak_end_ns,2.31247e+06
sgr_core,cell_area_um2,865576
sgr_core,core_area_um2,4.37591e+06
sgr_core,die_area_um2,4.43066e+06
sgr_core,excepted_endpoints,752
sgr_core,exceptions,19
sgr_core,hold_slack_ns,0.082136
sgr_core,max_delays_ns,8.695
sgr_core,period_ns,8.695
sgr_core,power_mw,86.9842
sgr_core,setup_slack_ns,0.370496
sgr_core,synth_cells,33022
sgr_core,timed_endpoints,51852
sgr_core,wire_length_um,3.63004e+06
sgr_core_eco,bench_cycles,19683
sgr_core_eco,bench_cycles_per_hypothesis,19683
sgr_core_eco,bench_peak_begin_ns,2.21422e+06
sgr_core_eco,bench_peak_end_ns,2.31247e+06
sgr_core_eco,cell_area_um2,865576
sgr_core_eco,core_area_um2,4.37591e+06
sgr_core_eco,die_area_um2,4.43066e+06
sgr_core_eco,excepted_endpoints,752
sgr_core_eco,exceptions,19
sgr_core_eco,hold_slack_ns,0.082901
sgr_core_eco,max_delays_ns,8.695
sgr_core_eco,period_ns,8.695
sgr_core_eco,power_mw,86.9841
sgr_core_eco,setup_slack_ns,0.370496
sgr_core_eco,synth_cells,33014
sgr_core_eco,timed_endpoints,51852
sgr_core_eco,wire_length_um,3.63004e+06
