# export_slice power grid: M1/M2 rails, M5/M6 straps, supply pins on M6

source flow/common/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M6 straps run to the die edge and are the slice's supply pins; the top
# lands its via stacks on them.
set pitch $slice(strap_pitch)
define_pdn_grid -name core -voltage_domains CORE -pins $slice(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $slice(m5_width) -spacing 0.072 -pitch $slice(m5_pitch) \
    -offset $slice(m5_offset) -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $slice(m6_offset) \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories
# Their supply pins are M4 bars across the whole macro; the core's M5 straps
# cross them and take vias down.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
    -halo [list $slice(macro_halo) $slice(macro_halo)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Landings on the memories' supply bars
# The generated M5-to-M4 via draws two rows of cuts on an M4 pad as tall as
# the bar (96 nm). Inside the slice the bar covers it, but the memory's layout
# is not part of the slice, so the pad must be legal alone, and rule M4.W.3
# forbids an M4 height that is an even multiple of M4's minimum width (24 nm).
# Each landing becomes one row of cuts on a pad three minimum widths tall
# (72 nm), flush with the bar's upper edge so that both edges stay on the
# 24 nm grid, with 24 nm of M4 beyond the cut above and below.
proc memory_landing_via {block m4 v4 m5} {
    set via [odb::dbVia_create $block memory_landing_m4_m5]
    odb::dbBox_create $via $m4 -108 -36 108 36
    odb::dbBox_create $via $v4 -108 -12 108 12
    odb::dbBox_create $via $m5 -108 -12 108 12
    return $via
}

proc replace_memory_landings {block memory_masters} {
    set tech [$block getTech]
    set m4 [$tech findLayer M4]
    set v4 [$tech findLayer V4]
    set m5 [$tech findLayer M5]
    set min_width [$m4 getWidth]
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $memory_masters} {
            set box [$inst getBBox]
            lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set new_via [memory_landing_via $block $m4 $v4 $m5]
    set replaced 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || [$via getName] eq "memory_landing_m4_m5"} continue
                if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} continue
                lassign [$sbox getViaXY] x y
                set pad {}
                foreach via_box [$via getBoxes] {
                    if {[[$via_box getTechLayer] getName] eq "M4"} {
                        set pad [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                    }
                }
                lassign $pad x1 y1 x2 y2
                set inside 0
                foreach outline $outlines {
                    lassign $outline ox1 oy1 ox2 oy2
                    if {$x1 >= $ox1 && $x2 <= $ox2 && $y1 >= $oy1 && $y2 <= $oy2} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} continue
                set height [expr {$y2 - $y1}]
                if {$height != 4 * $min_width} {
                    error "memory landing at ($x, $y) is $height units tall, not the bar's height"
                }
                set shape_type [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $new_via $x [expr {$y2 - 3 * $min_width / 2}] $shape_type
                incr replaced
            }
        }
    }
    if {$replaced == 0} {
        error "no landing on a memory's supply bar was found"
    }
    puts "memory landings: $replaced replaced by one row of cuts on a 72 nm pad"
}
replace_memory_landings $block $memory_masters
pnr_hook pdn

write_db $::env(OUT).odb
write_def $::env(OUT).def
