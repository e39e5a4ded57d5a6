# Global placement, timing driven, then legal places

source flow/common/open.tcl

set_routing_layers -signal $setting(min_routing_layer)-$setting(max_routing_layer)
pnr_hook place
# Levels that set place_routability also let the placer spread cells where
# its congestion estimate runs over.
set place_options [list -timing_driven -density $setting(place_density)]
if {[info exists setting(place_routability)] && $setting(place_routability)} {
    lappend place_options -routability_driven
}
global_placement {*}$place_options
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT).odb
write_def $::env(OUT).def
