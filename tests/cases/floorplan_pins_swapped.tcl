# Bad input for scripts/check_floorplan.tcl: the placed top with rec0_data[3]
# and rec0_data[4] swapped on the north edge. Reads CASE_DEF and CASE_LEF
# (the slice's abstract), writes CASE_OUT; the check must fail on pin order.

source flow/common/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(CASE_LEF)
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pin_centre {name} {
    global block dbu
    set box [[$block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set first {rec0_data[3]}
set second {rec0_data[4]}
set first_place [pin_centre $first]
set second_place [pin_centre $second]
place_pin -pin_name $first -layer M5 -location [list [expr {[lindex $first_place 0] + 0.5}] [lindex $first_place 1]]
place_pin -pin_name $second -layer M5 -location $first_place
place_pin -pin_name $first -layer M5 -location $second_place
write_def $::env(CASE_OUT)
