name,figure,value
export_slice,bench_cycles,12071
export_slice,bench_export_gbps,198.5
export_slice,bench_record_to_export_ns,54.03
export_slice,cell_area_um2,5808.66
export_slice,core_area_um2,15254.6
export_slice,die_area_um2,16353.9
export_slice,excepted_endpoints,186
export_slice,exceptions,8
export_slice,hold_slack_ns,0.013106
export_slice,max_delays_ns,6
export_slice,period_ns,1
export_slice,power_mw,20.2608
export_slice,setup_slack_ns,0.122591
export_slice,synth_cells,29777
export_slice,timed_endpoints,36702
export_slice,wire_length_um,332415
export_slice_1100,bench_cycles,12335
export_slice_1100,bench_export_gbps,199.3
export_slice_1100,bench_record_to_export_ns,50.96
export_slice_1100,cell_area_um2,5808.66
export_slice_1100,core_area_um2,15254.6
export_slice_1100,die_area_um2,16353.9
export_slice_1100,excepted_endpoints,186
export_slice_1100,exceptions,8
export_slice_1100,hold_slack_ns,0.013106
export_slice_1100,max_delays_ns,5.909
export_slice_1100,period_ns,0.909
export_slice_1100,power_mw,20.5168
export_slice_1100,setup_slack_ns,0.031591
export_slice_1100,synth_cells,29777
export_slice_1100,timed_endpoints,36702
export_slice_1100,wire_length_um,332415
flow_exporter,bench_cycles,12071
flow_exporter,bench_export_gbps,198.5
flow_exporter,bench_record_to_export_ns,54.03
flow_exporter,cell_area_um2,7839.53
flow_exporter,core_area_um2,172226
flow_exporter,die_area_um2,175862
flow_exporter,die_aspect,1.30044
flow_exporter,excepted_endpoints,164
flow_exporter,exceptions,7
flow_exporter,hold_slack_ns,0.013402
flow_exporter,max_delays_ns,2.28
flow_exporter,period_ns,1
flow_exporter,power_mw,177.115
flow_exporter,setup_slack_ns,0.104518
flow_exporter,synth_cells,27106
flow_exporter,timed_endpoints,50202
flow_exporter,wire_length_um,1.36212e+06
flow_exporter_1100,bench_cycles,12335
flow_exporter_1100,bench_export_gbps,199.3
flow_exporter_1100,bench_record_to_export_ns,50.96
flow_exporter_1100,cell_area_um2,7839.53
flow_exporter_1100,core_area_um2,172226
flow_exporter_1100,die_area_um2,175862
flow_exporter_1100,die_aspect,1.30044
flow_exporter_1100,excepted_endpoints,164
flow_exporter_1100,exceptions,7
flow_exporter_1100,hold_slack_ns,0.013402
flow_exporter_1100,max_delays_ns,3.189
flow_exporter_1100,period_ns,0.909
flow_exporter_1100,power_mw,179.282
flow_exporter_1100,setup_slack_ns,0.013518
flow_exporter_1100,synth_cells,27106
flow_exporter_1100,timed_endpoints,50202
flow_exporter_1100,wire_length_um,1.36212e+06
