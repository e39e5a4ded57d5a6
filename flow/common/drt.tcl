# Detailed route

source flow/common/open.tcl
source flow/common/clock.tcl

set ::clock_tree_built 1
read_sdc $func_sdc
leave_scan_enable_free

set_routing_layers -signal $setting(min_routing_layer)-$setting(max_routing_layer) \
    -clock $setting(clock_trunk_layers)
pnr_hook drt
route_detail

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
