name,figure,value
fse_encoder,bench_block_cycles,2580
fse_encoder,cell_area_um2,10191
fse_encoder,core_area_um2,30985.6
fse_encoder,die_area_um2,33732.4
fse_encoder,excepted_endpoints,4
fse_encoder,exceptions,5
fse_encoder,hold_slack_ns,0.005448
fse_encoder,max_delays_ns,1.43465
fse_encoder,period_ns,1.111
fse_encoder,power_mw,64.1824
fse_encoder,setup_slack_ns,0.013698
fse_encoder,synth_cells,74032
fse_encoder,timed_endpoints,55678
fse_encoder,wire_length_um,516913
