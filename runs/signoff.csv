name,figure,value
export_slice,bench_cycles,12071
export_slice,bench_export_gbps,198.5
export_slice,bench_record_to_export_ns,54.03
export_slice,cell_area_um2,5748.19
export_slice,core_area_um2,15254.6
export_slice,die_area_um2,16353.9
export_slice,excepted_endpoints,186
export_slice,exceptions,8
export_slice,hold_slack_ns,0.013004
export_slice,max_delays_ns,6
export_slice,period_ns,1
export_slice,power_mw,20.0914
export_slice,setup_slack_ns,0.044673
export_slice,synth_cells,29626
export_slice,timed_endpoints,36702
export_slice,wire_length_um,324148
flow_exporter,bench_cycles,12071
flow_exporter,bench_export_gbps,198.5
flow_exporter,bench_record_to_export_ns,54.03
flow_exporter,cell_area_um2,7634.79
flow_exporter,core_area_um2,172226
flow_exporter,die_area_um2,175862
flow_exporter,die_aspect,1.30044
flow_exporter,excepted_endpoints,164
flow_exporter,exceptions,7
flow_exporter,hold_slack_ns,0.013446
flow_exporter,max_delays_ns,2.28
flow_exporter,period_ns,1
flow_exporter,power_mw,175.343
flow_exporter,setup_slack_ns,0.114352
flow_exporter,synth_cells,27106
flow_exporter,timed_endpoints,50202
flow_exporter,wire_length_um,1.36101e+06
