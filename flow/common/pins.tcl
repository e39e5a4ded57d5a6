# Pins of a list spread evenly over one stretch of the north or south edge,
# in list order from west to east, each on a routing track of its layer.
proc place_pin_row {names edge begin end layer_name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set die [$block getDieArea]
    set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    set step [expr {($end - $begin) * $dbu / [llength $names]}]
    if {$step < $pitch} {
        error "[llength $names] pins do not fit between $begin and $end um on $layer_name"
    }
    set index 0
    foreach name $names {
        set x [expr {$begin * $dbu + ($index + 0.5) * $step}]
        set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer_name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -force_to_die_boundary
        incr index
    }
}

# Bus bits in order, bit 0 first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
