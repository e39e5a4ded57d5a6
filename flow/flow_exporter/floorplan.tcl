# flow_exporter floorplan: outline from the slices, slice placement, taps, pins

source flow/common/open.tcl
source flow/common/pins.tcl

# Slices by query
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "export_slice"} {
        regexp {([0-9]+)$} [$inst getName] -> index
        lappend slices [list $index $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]
if {[llength $slices] != 8} {
    error "expected 8 export_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Outline
# Two rows of four slices, the north band above them. The column channel is
# the largest step under the limit on which slices keep the top's M5 tracks
# (0.432 um). The row channel puts the north row on the supply strap pitch,
# so both rows' M6 pins line up with the band's straps. The die then takes
# its aspect ratio by a wider band, or by strips at the sides.
set m $top(core_margin)
set channel_x [expr {floor($top(slice_channel) / 0.432) * 0.432}]
set row_pitch [expr {floor(($slice_height + $top(slice_channel)) / $top(strap_pitch)) * $top(strap_pitch)}]
set channel_y [expr {$row_pitch - $slice_height}]
set array_width [expr {4 * $slice_width + 3 * $channel_x}]
set array_height [expr {2 * $slice_height + $channel_y}]
set core_width $array_width
set core_height [expr {ceil(($array_height + $top(band_height)) / 0.54) * 0.54}]
set want_height [expr {($core_width + 2 * $m) / $top(die_aspect) - 2 * $m}]
if {$want_height >= $core_height} {
    set core_height [expr {max($core_height, round($want_height / 0.54) * 0.54)}]
} else {
    set want_width [expr {($core_height + 2 * $m) * $top(die_aspect) - 2 * $m}]
    set core_width [expr {$array_width + 2 * ceil(($want_width - $array_width) / 2 / 0.432) * 0.432}]
}
set side [expr {($core_width - $array_width) / 2}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $top(min_routing_layer)-$top(max_routing_layer)
puts [format "outline: die %.3f x %.3f um (%.3f:1), band %.2f um, channels %.3f and %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {$core_height - $array_height}] $channel_x $channel_y]

# Slices
# u_slice_0 to 3 form the north row from west to east, 4 to 7 the south row,
# all upright so that their pins face the band.
set halo_dbu [expr {round($top(slice_halo) * $dbu)}]
for {set index 0} {$index < 8} {incr index} {
    set inst [lindex $slices $index]
    set column [expr {$index % 4}]
    set row [expr {$index < 4 ? 1 : 0}]
    set x [expr {$m + $side + $column * ($slice_width + $channel_x)}]
    set y [expr {$m + $row * ($slice_height + $channel_y)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Column channels
# Rows there would be too short for taps, and the channels carry only wires:
# repeaters placed there would draw every net to the south row through a
# channel, instead of over the north row on M7. tapcell drops the row
# pieces that are left narrower than the limit once the rows are cut around
# the slices. The channel between the rows is as long as the die and keeps
# its rows for the repeaters of the south row.
tapcell -distance $top(tap_distance) -tapcell_master $tap_master \
    -halo_width_x $top(slice_halo) -halo_width_y $top(slice_halo) -row_min_width $top(row_min_width)

# Rows for the control ports' buffers
# The column channels keep no rows, so a buffer for a port in the middle of
# the south edge went to the nearest rows, in the channel between the slice
# rows, 153 um up the channel. A short stack of rows at the foot of the
# middle channel, each with its tap, holds those buffers beside their
# ports. A blockage keeps placement's cells out of it until the port buffers
# are inserted after the clock tree.
set row_template [lindex [$block getRows] 0]
set site_master [$row_template getSite]
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]
lassign [$row_template getOrigin] template_x template_y
set template_orient [$row_template getOrient]
set core_box [$block getCoreArea]
set port_rows_left [expr {round(($m + $side + 2 * $slice_width + $channel_x + $top(slice_halo)) * $dbu)}]
set port_rows_left [expr {[$core_box xMin] + int(ceil(double($port_rows_left - [$core_box xMin]) / $site_width)) * $site_width}]
set port_rows_right [expr {round(($m + $side + 2 * $slice_width + 2 * $channel_x - $top(slice_halo)) * $dbu)}]
set port_rows_sites [expr {($port_rows_right - $port_rows_left) / $site_width}]
set port_rows_right [expr {$port_rows_left + $port_rows_sites * $site_width}]
set tap_master_cell [[ord::get_db] findMaster $tap_master]
for {set row 0} {$row < $top(port_rows)} {incr row} {
    set y [expr {[$core_box yMin] + $row * $row_height}]
    set same_phase [expr {(($y - $template_y) / $row_height) % 2 == 0}]
    set orient [expr {$same_phase ? $template_orient : ($template_orient eq "R0" ? "MX" : "R0")}]
    odb::dbRow_create $block PORT_ROW_$row $site_master $port_rows_left $y $orient HORIZONTAL \
        $port_rows_sites $site_width
    set tap [odb::dbInst_create $block $tap_master_cell PORT_TAP_$row]
    $tap setOrient $orient
    $tap setLocation $port_rows_left $y
    $tap setPlacementStatus LOCKED
}
set port_rows_top [expr {[$core_box yMin] + $top(port_rows) * $row_height}]
odb::dbBlockage_create $block [expr {$port_rows_left + [$tap_master_cell getWidth]}] [$core_box yMin] \
    $port_rows_right $port_rows_top
puts [format "port rows: %d rows of %d sites at x %.3f to %.3f um" $top(port_rows) $port_rows_sites \
    [expr {double($port_rows_left) / $dbu}] [expr {double($port_rows_right) / $dbu}]]

# North pins
# The flow cache's and the injection port's order, west to east, bit 0 first.
set north_pins {}
for {set stream 0} {$stream < 4} {incr stream} {
    lappend north_pins rec${stream}_valid {*}[bus_bits rec${stream}_data 256] \
        {*}[bus_bits rec${stream}_meta 16] rec${stream}_ready
}
lappend north_pins exp_valid {*}[bus_bits exp_data 256] exp_sop exp_eop {*}[bus_bits exp_empty 5] exp_ready
place_pin_row $north_pins north $m [expr {$die_width - $m}] $top(pin_layer)

# South pins
# Each column's scan chains under that column, clocks, resets and the top's
# own chains in the middle.
set middle [expr {$die_width / 2}]
for {set column 0} {$column < 4} {incr column} {
    set chains {}
    foreach index [list $column [expr {$column + 4}]] {
        for {set chain 0} {$chain < 9} {incr chain} {
            set bit [expr {$index * 9 + $chain}]
            lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
    set x [expr {$m + $side + $column * ($slice_width + $channel_x) + $slice_width / 2}]
    place_pin_row $chains south [expr {$x - 15.0}] [expr {$x + 15.0}] $top(pin_layer)
}
set control_pins {rst_core_n scan_en rst_inj_n}
for {set bit 72} {$bit < 78} {incr bit} {
    lappend control_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set x [expr {$m + $side + 2 * $slice_width + 1.5 * $channel_x}]
place_pin_row $control_pins south [expr {$x - 5.0}] [expr {$x + 5.0}] $top(pin_layer)

# Clock pins
# Every register of the top stands in the north band, and the slices' clock
# pins are on their north edges, so both clocks enter at the middle of the
# north edge, on M7 above the data pins. From the south edge the trunk first
# crossed both slice rows, which added about 85 ps to every register's
# insertion delay, and 5% of that twice to the hold check of every input.
set ytop [expr {double([[$block getDieArea] yMax]) / $dbu}]
place_pin -pin_name clk_core -layer $top(clock_pin_layer) -location [list [expr {$middle - $top(clock_pin_gap) / 2}] $ytop] \
    -force_to_die_boundary
place_pin -pin_name clk_inj -layer $top(clock_pin_layer) -location [list [expr {$middle + $top(clock_pin_gap) / 2}] $ytop] \
    -force_to_die_boundary
pnr_hook floorplan

write_db $::env(OUT).odb
write_def $::env(OUT).def
