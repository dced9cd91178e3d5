name,figure,value
dcoh_slice,bench_device_read_latency,6
dcoh_slice,bench_requests_per_cycle,4
dcoh_slice,cell_area_um2,3886.36
dcoh_slice,core_area_um2,10421.8
dcoh_slice,die_area_um2,10650.2
dcoh_slice,excepted_endpoints,6928
dcoh_slice,exceptions,14
dcoh_slice,hold_slack_ns,0.011594
dcoh_slice,max_delays_ns,31.176
dcoh_slice,period_ns,1.176
dcoh_slice,power_mw,18.7718
dcoh_slice,setup_slack_ns,0.083655
dcoh_slice,synth_cells,18127
dcoh_slice,timed_endpoints,48232
dcoh_slice,wire_length_um,259730
