name,figure,value
noni_demod,bench_steady_end_ns,2.06111e+07
noni_demod,bench_steady_start_ns,1.11813e+07
noni_demod,bench_symbol_cycles,45254
noni_demod,cell_area_um2,2.07087e+06
noni_demod,core_area_um2,5.56356e+06
noni_demod,die_area_um2,9.51402e+06
noni_demod,excepted_endpoints,60667
noni_demod,exceptions,23
noni_demod,hold_slack_ns,0.011292
noni_demod,max_delays_ns,36.406
noni_demod,period_ns,8.203
noni_demod,power_mw,105.764
noni_demod,setup_slack_ns,0.036938
noni_demod,synth_cells,92460
noni_demod,timed_endpoints,91687
noni_demod,wire_length_um,6.9368e+06
