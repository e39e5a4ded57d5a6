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
# Column regions, at levels that name them
# Registers that serve one slice are kept in the band's lower strip over
# that slice's column during global placement, and set free again before
# legalization. Left free, the distributor's registers for four slices met
# in the band's middle, where the horizontal layers then ran over at global
# route.
set regions {}
if {[info exists setting(column_registers)]} {
    set core [$block getCoreArea]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $setting(column_registers) [$inst getName] -> index]} {
            dict lappend members [expr {$index % 4}] $inst
        }
    }
    set reach [expr {round($setting(column_reach) * $dbu)}]
    set depth [expr {round($setting(column_depth) * $dbu)}]
    dict for {column insts} $members {
        set slice_box [[$block findInst u_slice_$column] getBBox]
        set region [odb::dbRegion_create $block column_$column]
        odb::dbBox_create $region [expr {max([$slice_box xMin] - $reach, [$core xMin])}] [$slice_box yMax] \
            [expr {min([$slice_box xMax] + $reach, [$core xMax])}] [expr {[$slice_box yMax] + $depth}]
        set group [odb::dbGroup_create $region column_$column]
        foreach inst $insts {
            $group addInst $inst
        }
        lappend regions $region $group
        puts "column region $column: [llength $insts] cells over u_slice_$column"
    }
}
global_placement {*}$place_options
foreach {region group} $regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT).odb
write_def $::env(OUT).def
