model/flow_model_pkg.sv
tb/flow_bench_pkg.sv
tb/flow_exporter_tb.sv
