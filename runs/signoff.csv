name,figure,value
ric_part,bench_symbol_cycles,16531
ric_part,bench_symbol_tones,16512
ric_part,cell_area_um2,414754
ric_part,core_area_um2,2.70077e+06
ric_part,die_area_um2,2.71654e+06
ric_part,excepted_endpoints,0
ric_part,exceptions,2
ric_part,hold_slack_ns,0.025225
ric_part,period_ns,11.764
ric_part,power_mw,16.5783
ric_part,setup_slack_ns,1.71476
ric_part,synth_cells,16153
ric_part,timed_endpoints,15352
ric_part,wire_length_um,1.41042e+06
