# export_slice floorplan: outline, memories, taps, pins

source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
source flow/flow_exporter/settings.tcl

# Areas by query
# Flops count at their scan twin's size, since the swap follows this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$cell_area / $slice(utilization) + $macro_area}]

# Outline
# The slice's shape follows from the top, which stands four slices and three
# channels c across, and two slices, a channel and the band B up, inside its
# margin M, at aspect ratio r: 4w + 3c + 2M = r(2h + c + B + 2M) for a slice
# die of w by h. So h = a*w + b, and the core (w - 2m)(h - 2m) must hold
# core_area, a quadratic in w.
set m $slice(core_margin)
set c $top(slice_channel)
set M $top(core_margin)
set a [expr {2.0 / $top(die_aspect)}]
set b [expr {(3 * $c + 2 * $M) / (2 * $top(die_aspect)) - ($c + $top(band_height) + 2 * $M) / 2.0}]
set q [expr {$b - 2 * $m - 2 * $m * $a}]
set s [expr {-2 * $m * ($b - 2 * $m) - $core_area}]
set die_width [expr {(-$q + sqrt($q * $q - 4 * $a * $s)) / (2 * $a)}]
set die_height [expr {$a * $die_width + $b}]

# The core width is a whole number of 0.432 um steps, where sites (0.054)
# and M5 tracks (0.048) meet, so that the top can put the slice's pins on its
# own tracks. The height is an even number of rows.
set core_width [expr {ceil(($die_width - 2 * $m) / 0.432) * 0.432}]
set core_height [expr {ceil(($die_height - 2 * $m) / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $slice(min_routing_layer)-$slice(max_routing_layer)
puts [format "outline: cells %.1f um2, memories %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# Memories by query
# Instances of one kind are ordered west to east by their names: a name that
# says west or east (the buffer's halves) goes by that, any other by its
# first number (lane or bank index).
proc memories {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set name [$inst getName]
            if {[regexp -nocase {(^|[^a-z])(west|east)([^a-z]|$)} $name -> - side]} {
                set rank [expr {[string tolower $side] eq "west" ? 0 : 1}]
            } else {
                set rank [expr {[regexp {([0-9]+)} $name -> number] ? $number : 0}]
            }
            lappend found [list $rank $name $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }]
}
set buffers [memories fakeram_256x128]
set queue_banks [memories fakeregfile_64x64]
set templates [memories fakeram_32x46]
if {[llength $buffers] != 2 || [llength $queue_banks] != 4 || [llength $templates] != 1} {
    error "expected 2 buffer, 4 queue and 1 template memories, found [llength $buffers], [llength $queue_banks], [llength $templates]"
}
set core_left $m
set core_right [expr {$m + $core_width}]
set core_bottom $m
set core_top [expr {$m + $core_height}]
set halo $slice(macro_halo)

# Every memory has its pins on its west side (R0). Those in the west half are
# mirrored (MY), so all face the middle of the slice.
proc place_memory {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set orient [expr {$x + $width / 2 < $middle ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
}

# Message buffer
# Byte lanes 0 to 15 stand on the west edge and 16 to 31 on the east edge,
# flush with the core so the rows beside them keep their taps.
set buffer_width [expr {double([[[lindex $buffers 0] getMaster] getWidth]) / $dbu}]
set buffer_height [expr {double([[[lindex $buffers 0] getMaster] getHeight]) / $dbu}]
place_memory [lindex $buffers 0] $core_left $core_bottom
place_memory [lindex $buffers 1] [expr {$core_right - $buffer_width}] $core_bottom

# Export queue
# The four banks (queue bits 0-63 first) form a row under the queue pins,
# below a strip of rows for the output register. Each bank leaves a routing
# gap in front of its pins.
set bank_width [expr {double([[[lindex $queue_banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $queue_banks 0] getMaster] getHeight]) / $dbu}]
set north_strip $slice(north_strip)
set bank_y [expr {$core_top - $north_strip - $bank_height}]
if {$bank_y - $halo < $core_bottom + $buffer_height + $halo} {
    error "core height [format %.2f $core_height] um leaves no room between the east buffer and the queue banks"
}
set count [llength $queue_banks]
for {set bank 0} {$bank < $count} {incr bank} {
    set x [expr {$core_right - ($count - $bank) * $bank_width - ($count - 1 - $bank) * $slice(bank_gap)}]
    place_memory [lindex $queue_banks $bank] $x $bank_y
}

# Template table
# In the middle of the west half, under the input register's rows.
set template [lindex $templates 0]
set template_width [expr {double([[$template getMaster] getWidth]) / $dbu}]
set template_height [expr {double([[$template getMaster] getHeight]) / $dbu}]
place_memory $template \
    [expr {$core_left + $core_width / 4 - $template_width / 2}] \
    [expr {$core_top - $north_strip - $template_height}]

# Keep-outs
# Each memory keeps a halo free of cells on all sides: rows are cut there
# by the tap step, and hold buffers at its pins stay outside it.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $buffers $queue_banks $templates] {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
tapcell -distance $slice(tap_distance) -tapcell_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# Pins
# North edge, west half: record stream, export time and credit, in the top's
# bit order. East half: the export queue. Clocks and resets meet in the
# middle. Scan goes to the south edge.
set layer $slice(pin_layer)
set middle [expr {$die_width / 2}]
set record_pins [concat rec_valid [bus_bits rec_data 256] [bus_bits rec_meta 16] [bus_bits export_time 32] rec_credit]
set queue_pins [concat queue_grant queue_credit queue_pending [bus_bits queue_words 6] queue_valid \
    [bus_bits queue_data 256] queue_sop queue_eop [bus_bits queue_empty 5]]
place_pin_row $record_pins north $m [expr {$middle - 2.0}] $layer
place_pin_row {clk_core rst_core} north [expr {$middle - 2.0}] $middle $layer
place_pin_row {rst_inj clk_inj} north $middle [expr {$middle + 2.0}] $layer
place_pin_row $queue_pins north [expr {$middle + 2.0}] [expr {$die_width - $m}] $layer
set scan_pins [concat scan_en [bus_bits scan_in 9] [bus_bits scan_out 9]]
place_pin_row $scan_pins south [expr {$middle - 10.0}] [expr {$middle + 10.0}] $layer
pnr_hook floorplan

write_db $::env(OUT).odb
write_def $::env(OUT).def
