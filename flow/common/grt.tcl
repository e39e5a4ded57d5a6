# Global route, antennas, and timing repair on the routes' parasitics

source flow/common/open.tcl
source flow/common/clock.tcl

set ::clock_tree_built 1
read_sdc $func_sdc
leave_scan_enable_free

set_routing_layers -signal $setting(min_routing_layer)-$setting(max_routing_layer) \
    -clock $setting(clock_trunk_layers)
set_wire_rc -clock -layer $setting(clock_wire_layer)
foreach {layers share} $setting(route_adjustments) {
    set_global_routing_layer_adjustment $layers $share
}

# Routes
pnr_hook grt
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT).congestion.rpt -verbose

# Antennas
# The kit's LEF states no antenna rules and has no diode cell, so nothing
# can be repaired here. A violation means the LEF has changed, and stops
# the stage.
set antennas [check_antennas -report_file $::env(OUT).antenna.rpt]
puts "antenna violations after global route: $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations, and no diode cell to repair them with"
}

# Repair on the routes
# The constraints are read again on the routes' parasitics: each port budget
# counts from the register whose clock arrives nearest the mean, and that
# register, chosen on wires without parasitics, arrived up to 16 ps late,
# which hid as much of the record inputs' hold.
estimate_parasitics -global_routing
read_sdc $func_sdc
leave_scan_enable_free
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_stage
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT).congestion.rpt
check_placement

estimate_parasitics -global_routing
report_timing_summary
report_clock_skew -digits 1

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_guides $::env(OUT).guide
