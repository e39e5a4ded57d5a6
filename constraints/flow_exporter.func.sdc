# flow_exporter, functional mode at 1.0 GHz

set clk_core_period 1000
source [file dirname [info script]]/flow_exporter.functional.sdc
