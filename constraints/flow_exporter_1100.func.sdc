# flow_exporter, functional mode at the 1.1 GHz speed grade

set clk_core_period 909
source [file dirname [info script]]/flow_exporter.functional.sdc
