name,figure,value
bsm,bench_cycles,1.27772e+06
bsm,bench_fft_cycles,11837
bsm,cell_area_um2,481039
bsm,core_area_um2,6.5115e+06
bsm,die_area_um2,6.62212e+06
bsm,excepted_endpoints,349
bsm,exceptions,20
bsm,hold_slack_ns,0.143867
bsm,max_delays_ns,7.8
bsm,period_ns,11.997
bsm,power_mw,95.5913
bsm,setup_slack_ns,0.392496
bsm,synth_cells,33096
bsm,timed_endpoints,32148
bsm,wire_length_um,2.96573e+06
bsm_eco2,bench_cycles,1.27777e+06
bsm_eco2,bench_fft_cycles,11837
bsm_eco2,cell_area_um2,481039
bsm_eco2,core_area_um2,6.5115e+06
bsm_eco2,die_area_um2,6.62212e+06
bsm_eco2,excepted_endpoints,349
bsm_eco2,exceptions,20
bsm_eco2,hold_slack_ns,0.143867
bsm_eco2,max_delays_ns,7.8
bsm_eco2,period_ns,11.997
bsm_eco2,power_mw,95.608
bsm_eco2,setup_slack_ns,0.392498
bsm_eco2,synth_cells,33097
bsm_eco2,timed_endpoints,32153
bsm_eco2,wire_length_um,2.96764e+06
bsm_eco3,bench_cycles,1.27777e+06
bsm_eco3,bench_fft_cycles,11837
bsm_eco3,cell_area_um2,481039
bsm_eco3,core_area_um2,6.5115e+06
bsm_eco3,die_area_um2,6.62212e+06
bsm_eco3,excepted_endpoints,349
bsm_eco3,exceptions,20
bsm_eco3,hold_slack_ns,0.143867
bsm_eco3,max_delays_ns,7.8
bsm_eco3,period_ns,11.997
bsm_eco3,power_mw,95.6486
bsm_eco3,setup_slack_ns,0.392498
bsm_eco3,synth_cells,33379
bsm_eco3,timed_endpoints,32178
bsm_eco3,wire_length_um,2.97062e+06
bsm_eco4,bench_cycles,1.27777e+06
bsm_eco4,bench_fft_cycles,11837
bsm_eco4,cell_area_um2,481039
bsm_eco4,core_area_um2,6.5115e+06
bsm_eco4,die_area_um2,6.62212e+06
bsm_eco4,excepted_endpoints,360
bsm_eco4,exceptions,23
bsm_eco4,hold_slack_ns,0.143867
bsm_eco4,max_delays_ns,7.8
bsm_eco4,period_ns,11.997
bsm_eco4,power_mw,95.6515
bsm_eco4,setup_slack_ns,0.392498
bsm_eco4,synth_cells,33044
bsm_eco4,timed_endpoints,32187
bsm_eco4,wire_length_um,2.97209e+06
