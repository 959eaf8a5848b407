name,figure,value
mxu,bench_cpi,8.57
mxu,cell_area_um2,7919.78
mxu,core_area_um2,23851.7
mxu,die_area_um2,25204.7
mxu,excepted_endpoints,808
mxu,exceptions,26
mxu,hold_slack_ns,4.5e-05
mxu,max_delays_ns,1.111
mxu,period_ns,1.111
mxu,power_mw,40.6449
mxu,setup_slack_ns,0.033722
mxu,synth_cells,52034
mxu,timed_endpoints,31546
mxu,wire_length_um,669739
