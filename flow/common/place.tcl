# Global placement, timing driven, then legal places

source flow/common/open.tcl

set_routing_layers -signal $setting(min_routing_layer)-$setting(max_routing_layer)
pnr_hook place
global_placement -timing_driven -density $setting(place_density)
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT).odb
write_def $::env(OUT).def
