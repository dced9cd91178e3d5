name,figure,value
dcoh_slice,bench_device_read_latency,6
dcoh_slice,bench_requests_per_cycle,4
dcoh_slice,cell_area_um2,3921.8
dcoh_slice,core_area_um2,10432.8
dcoh_slice,die_area_um2,10676.7
dcoh_slice,excepted_endpoints,6928
dcoh_slice,exceptions,14
dcoh_slice,hold_slack_ns,0.01345
dcoh_slice,max_delays_ns,31.176
dcoh_slice,period_ns,1.176
dcoh_slice,power_mw,18.7877
dcoh_slice,setup_slack_ns,0.060052
dcoh_slice,synth_cells,18231
dcoh_slice,timed_endpoints,48232
dcoh_slice,wire_length_um,273023
dcoh_top,bench_device_read_latency,6
dcoh_top,bench_requests_per_cycle,4
dcoh_top,cell_area_um2,7026.92
dcoh_top,core_area_um2,17947.7
dcoh_top,die_area_um2,63251.4
dcoh_top,excepted_endpoints,5560
dcoh_top,exceptions,20
dcoh_top,hold_slack_ns,0.008602
dcoh_top,max_delays_ns,33.528
dcoh_top,period_ns,1.176
dcoh_top,power_mw,92.2117
dcoh_top,setup_slack_ns,0.079228
dcoh_top,synth_cells,30120
dcoh_top,timed_endpoints,92656
dcoh_top,wire_length_um,782005
