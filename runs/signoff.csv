name,figure,value
ric_part,bench_symbol_cycles,16531
ric_part,bench_symbol_tones,16512
ric_part,cell_area_um2,398945
ric_part,core_area_um2,2.6565e+06
ric_part,die_area_um2,2.67221e+06
ric_part,excepted_endpoints,0
ric_part,exceptions,2
ric_part,hold_slack_ns,0.055894
ric_part,period_ns,10
ric_part,power_mw,25.4077
ric_part,setup_slack_ns,0.225194
ric_part,synth_cells,16740
ric_part,timed_endpoints,15540
ric_part,wire_length_um,1.33915e+06
ric_top,bench_symbol_cycles,16531
ric_top,bench_symbol_tones,16512
ric_top,cell_area_um2,300697
ric_top,core_area_um2,532073
ric_top,die_area_um2,1.13637e+07
ric_top,excepted_endpoints,8
ric_top,exceptions,4
ric_top,hold_slack_ns,0.10077
ric_top,max_delays_ns,5
ric_top,period_ns,10
ric_top,power_mw,109.178
ric_top,setup_slack_ns,1.68393
ric_top,synth_cells,8320
ric_top,timed_endpoints,14626
ric_top,wire_length_um,957705
ric_top_read_clear,bench_symbol_cycles,16531
ric_top_read_clear,bench_symbol_tones,16512
ric_top_read_clear,cell_area_um2,299405
ric_top_read_clear,core_area_um2,532073
ric_top_read_clear,die_area_um2,1.13637e+07
ric_top_read_clear,excepted_endpoints,8
ric_top_read_clear,exceptions,4
ric_top_read_clear,hold_slack_ns,0.100349
ric_top_read_clear,max_delays_ns,5
ric_top_read_clear,period_ns,11.764
ric_top_read_clear,power_mw,74.286
ric_top_read_clear,setup_slack_ns,2.10501
ric_top_read_clear,synth_cells,8198
ric_top_read_clear,timed_endpoints,14626
ric_top_read_clear,wire_length_um,1.02263e+06
