name,figure,value
sgr_chip,bench_cycles,19683
sgr_chip,bench_cycles_per_hypothesis,19683
sgr_chip,bench_peak_begin_ns,2.21422e+06
sgr_chip,bench_peak_end_ns,2.31247e+06
sgr_chip,cell_area_um2,1954.11
sgr_chip,core_area_um2,4.59824e+06
sgr_chip,die_area_um2,8.8455e+06
sgr_chip,excepted_endpoints,56
sgr_chip,exceptions,12
sgr_chip,hold_slack_ns,1.12256
sgr_chip,max_delays_ns,33.695
sgr_chip,period_ns,8.695
sgr_chip,power_mw,94.6625
sgr_chip,setup_slack_ns,1.50561
sgr_chip,synth_cells,32
sgr_chip,timed_endpoints,60
sgr_chip,wire_length_um,23598.5
sgr_core,bench_cycles,19683
sgr_core,bench_cycles_per_hypothesis,19683
sgr_core,bench_peak_begin_ns,2.21422e+06
sgr_core,bench_peak_end_ns,2.31247e+06
sgr_core,cell_area_um2,847294
sgr_core,core_area_um2,4.37591e+06
sgr_core,die_area_um2,4.43066e+06
sgr_core,excepted_endpoints,712
sgr_core,exceptions,19
sgr_core,hold_slack_ns,0.012997
sgr_core,max_delays_ns,8.695
sgr_core,period_ns,8.695
sgr_core,power_mw,86.5023
sgr_core,setup_slack_ns,-0.650426
sgr_core,synth_cells,33022
sgr_core,timed_endpoints,51832
sgr_core,wire_length_um,3.63055e+06
sgr_core_eco,bench_cycles,19683
sgr_core_eco,bench_cycles_per_hypothesis,19683
sgr_core_eco,bench_peak_begin_ns,2.21422e+06
sgr_core_eco,bench_peak_end_ns,2.31247e+06
sgr_core_eco,cell_area_um2,840661
sgr_core_eco,core_area_um2,4.37591e+06
sgr_core_eco,die_area_um2,4.43066e+06
sgr_core_eco,excepted_endpoints,660
sgr_core_eco,exceptions,19
sgr_core_eco,hold_slack_ns,0.006328
sgr_core_eco,max_delays_ns,8.695
sgr_core_eco,period_ns,8.695
sgr_core_eco,power_mw,88.4176
sgr_core_eco,setup_slack_ns,-0.345913
sgr_core_eco,synth_cells,33014
sgr_core_eco,timed_endpoints,51806
sgr_core_eco,wire_length_um,3.78238e+06
