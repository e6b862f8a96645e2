name,figure,value
dbc_tile,bench_latency_cycles,15
dbc_tile,bench_samples_per_cycle,1
dbc_tile,cell_area_um2,3839.72
dbc_tile,core_area_um2,5654.12
dbc_tile,die_area_um2,5950.39
dbc_tile,excepted_endpoints,0
dbc_tile,exceptions,4
dbc_tile,hold_slack_ns,0.005667
dbc_tile,period_ns,0.941175
dbc_tile,power_mw,10.41
dbc_tile,setup_slack_ns,0.007741
dbc_tile,synth_cells,20506
dbc_tile,timed_endpoints,19748
dbc_tile,wire_length_um,83372.8
hudson_dbc,bench_latency_cycles,16
hudson_dbc,bench_samples_per_cycle,16
hudson_dbc,cell_area_um2,7614.24
hudson_dbc,core_area_um2,188880
hudson_dbc,die_area_um2,190800
hudson_dbc,excepted_endpoints,5798
hudson_dbc,exceptions,7
hudson_dbc,hold_slack_ns,0.006833
hudson_dbc,max_delays_ns,12.8235
hudson_dbc,period_ns,0.941175
hudson_dbc,power_mw,199.122
hudson_dbc,setup_slack_ns,0.024715
hudson_dbc,synth_cells,39268
hudson_dbc,timed_endpoints,41932
hudson_dbc,wire_length_um,501943
