name,figure,value
dcoh_slice,bench_device_read_latency,6
dcoh_slice,bench_requests_per_cycle,4
dcoh_slice,cell_area_um2,4007.24
dcoh_slice,core_area_um2,10991.6
dcoh_slice,die_area_um2,11239.4
dcoh_slice,excepted_endpoints,6928
dcoh_slice,exceptions,14
dcoh_slice,hold_slack_ns,0.01356
dcoh_slice,max_delays_ns,31.176
dcoh_slice,period_ns,1.176
dcoh_slice,power_mw,18.3182
dcoh_slice,setup_slack_ns,0.135673
dcoh_slice,synth_cells,21150
dcoh_slice,timed_endpoints,47424
dcoh_slice,wire_length_um,274222
dcoh_top,bench_device_read_latency,6
dcoh_top,bench_requests_per_cycle,4
dcoh_top,cell_area_um2,6772.96
dcoh_top,core_area_um2,18146.8
dcoh_top,die_area_um2,65812.1
dcoh_top,excepted_endpoints,5596
dcoh_top,exceptions,20
dcoh_top,hold_slack_ns,0.013175
dcoh_top,max_delays_ns,33.528
dcoh_top,period_ns,1.176
dcoh_top,power_mw,90.2089
dcoh_top,setup_slack_ns,0.062428
dcoh_top,synth_cells,30743
dcoh_top,timed_endpoints,93814
dcoh_top,wire_length_um,771496
