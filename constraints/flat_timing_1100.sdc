# Flat timing at the 1.1 GHz grade

set flat_grade_sdc flow_exporter_1100.func.sdc
source [file dirname [info script]]/flat_timing.sdc
