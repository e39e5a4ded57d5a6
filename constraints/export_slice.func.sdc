# export_slice, functional mode at 1.0 GHz

set clk_core_period 1000
source [file dirname [info script]]/export_slice.functional.sdc
