# Bad input for scripts/check_floorplan.tcl: a placed level with two pins
# swapped. Reads CASE_DEF, CASE_PINS (two pin names), CASE_LAYER and, for the
# top, CASE_LEF (the slice's abstract); writes CASE_OUT.

source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
}
if {[info exists ::env(CASE_LEF)] && $::env(CASE_LEF) ne ""} {
    read_lef $::env(CASE_LEF)
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pin_centre {name} {
    global block dbu
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no pin $name in $::env(CASE_DEF)"
    }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
lassign $::env(CASE_PINS) first second
set layer $::env(CASE_LAYER)
set first_place [pin_centre $first]
set second_place [pin_centre $second]

# The first pin steps aside so that the second can take its place.
place_pin -pin_name $first -layer $layer -location [list [expr {[lindex $first_place 0] + 0.5}] [lindex $first_place 1]]
place_pin -pin_name $second -layer $layer -location $first_place
place_pin -pin_name $first -layer $layer -location $second_place
write_def $::env(CASE_OUT)
