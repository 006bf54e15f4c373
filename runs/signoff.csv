name,figure,value
sgr_chip,bench_cycles,19683
sgr_chip,bench_cycles_per_hypothesis,19683
sgr_chip,bench_peak_begin_ns,2.21422e+06
sgr_chip,bench_peak_end_ns,2.31247e+06
sgr_chip,cell_area_um2,2287.96
sgr_chip,core_area_um2,4.59824e+06
sgr_chip,die_area_um2,8.8455e+06
sgr_chip,excepted_endpoints,56
sgr_chip,exceptions,12
sgr_chip,hold_slack_ns,1.3552
sgr_chip,max_delays_ns,53.695
sgr_chip,period_ns,8.695
sgr_chip,power_mw,90.6588
sgr_chip,setup_slack_ns,1.59029
sgr_chip,synth_cells,32
sgr_chip,timed_endpoints,60
sgr_chip,wire_length_um,24915
sgr_chip_eco,bench_cycles,19683
sgr_chip_eco,bench_cycles_per_hypothesis,19683
sgr_chip_eco,bench_peak_begin_ns,2.21422e+06
sgr_chip_eco,bench_peak_end_ns,2.31247e+06
sgr_chip_eco,cell_area_um2,2287.96
sgr_chip_eco,core_area_um2,4.59824e+06
sgr_chip_eco,die_area_um2,8.8455e+06
sgr_chip_eco,excepted_endpoints,56
sgr_chip_eco,exceptions,12
sgr_chip_eco,hold_slack_ns,1.35514
sgr_chip_eco,max_delays_ns,53.695
sgr_chip_eco,period_ns,8.695
sgr_chip_eco,power_mw,90.6589
sgr_chip_eco,setup_slack_ns,1.5903
sgr_chip_eco,synth_cells,32
sgr_chip_eco,timed_endpoints,60
sgr_chip_eco,wire_length_um,24915
sgr_core,bench_cycles,19683
sgr_core,bench_cycles_per_hypothesis,19683
sgr_core,bench_peak_begin_ns,2.21422e+06
sgr_core,bench_peak_end_ns,2.31247e+06
sgr_core,cell_area_um2,864028
sgr_core,core_area_um2,4.37591e+06
sgr_core,die_area_um2,4.43066e+06
sgr_core,excepted_endpoints,784
sgr_core,exceptions,18
sgr_core,hold_slack_ns,0.074144
sgr_core,max_delays_ns,8.695
sgr_core,period_ns,8.695
sgr_core,power_mw,84.3851
sgr_core,setup_slack_ns,0.314777
sgr_core,synth_cells,33314
sgr_core,timed_endpoints,52117
sgr_core,wire_length_um,3.65828e+06
sgr_core_eco,bench_cycles,19683
sgr_core_eco,bench_cycles_per_hypothesis,19683
sgr_core_eco,bench_peak_begin_ns,2.21422e+06
sgr_core_eco,bench_peak_end_ns,2.31247e+06
sgr_core_eco,cell_area_um2,864028
sgr_core_eco,core_area_um2,4.37591e+06
sgr_core_eco,die_area_um2,4.43066e+06
sgr_core_eco,excepted_endpoints,784
sgr_core_eco,exceptions,18
sgr_core_eco,hold_slack_ns,0.074166
sgr_core_eco,max_delays_ns,8.695
sgr_core_eco,period_ns,8.695
sgr_core_eco,power_mw,84.3852
sgr_core_eco,setup_slack_ns,0.314776
sgr_core_eco,synth_cells,33315
sgr_core_eco,timed_endpoints,52117
sgr_core_eco,wire_length_um,3.65852e+06
