name,figure,value
ric_part,bench_symbol_cycles,16531
ric_part,bench_symbol_tones,16512
ric_part,cell_area_um2,414942
ric_part,core_area_um2,2.70077e+06
ric_part,die_area_um2,2.71654e+06
ric_part,excepted_endpoints,0
ric_part,exceptions,2
ric_part,hold_slack_ns,0.051522
ric_part,period_ns,11.764
ric_part,power_mw,16.5991
ric_part,setup_slack_ns,1.71601
ric_part,synth_cells,16153
ric_part,timed_endpoints,15352
ric_part,wire_length_um,1.40913e+06
ric_top,bench_symbol_cycles,16531
ric_top,bench_symbol_tones,16512
ric_top,cell_area_um2,309377
ric_top,core_area_um2,558080
ric_top,die_area_um2,1.15677e+07
ric_top,excepted_endpoints,8
ric_top,exceptions,4
ric_top,hold_slack_ns,0.100969
ric_top,max_delays_ns,5
ric_top,period_ns,11.764
ric_top,power_mw,72.54
ric_top,setup_slack_ns,1.7555
ric_top,synth_cells,8156
ric_top,timed_endpoints,14538
ric_top,wire_length_um,1.00137e+06
