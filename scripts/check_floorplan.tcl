# Placed-design check against the specification's floorplan and scan targets.
# Run from the project root: openroad -exit scripts/check_floorplan.tcl, with
# CHECK_LEVEL (export_slice or flow_exporter), CHECK_DEF, and for the top
# CHECK_LEF (the slice's abstract). CHECK_ONLY limits the items.

set level $::env(CHECK_LEVEL)
source flow/common/platform.tcl
source flow/$level/settings.tcl
upvar #0 [dict get {export_slice slice flow_exporter top} $level] setting

# The specification's targets
set targets {
    export_slice {utilization 47.0 tolerance 2.0 top_layer M6 supply_layers {M6}}
    flow_exporter {aspect 1.3 channel 12.0 top_layer M7 supply_layers {M8 M9}}
}
set target [dict get $targets $level]
set items [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : {utilization keepouts pins macros channels layers scan}}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
}
if {[info exists ::env(CHECK_LEF)] && $::env(CHECK_LEF) ne ""} {
    read_lef $::env(CHECK_LEF)
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc verdict {item ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $text"
    } else {
        incr failed
        puts "FAIL $item: $text"
    }
}
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
proc macros {} {
    lmap inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }
}
# Centre of the signal pins of an instance, in its placed orientation
proc pin_centre {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Utilization
# Standard cells, taps left out, over the core less the memories.
if {"utilization" in $items && $level eq "export_slice"} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
    set percent [expr {100 * $cell_area / $free}]
    set goal [dict get $target utilization]
    set tolerance [dict get $target tolerance]
    verdict utilization [expr {abs($percent - $goal) <= $tolerance}] \
        [format "%.1f%% of the core less the memories (target %.0f +-%.0f)" $percent $goal $tolerance]
    verdict utilization_setting [expr {abs($setting(utilization) * 100 - $goal) < 1e-6}] \
        "flow sizes the core for [expr {$setting(utilization) * 100}]%"
}

# Keep-outs
# Every macro has a halo, and no standard cell lies inside one.
if {"keepouts" in $items} {
    set boxes {}
    set bare {}
    foreach inst [macros] {
        set halo [$inst getHalo]
        if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
            lappend bare [$inst getName]
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach keepout $boxes {
            lassign $keepout name x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend intruders "[$inst getName] in $name"
            }
        }
    }
    verdict halos [expr {[llength $bare] == 0 && [llength $boxes] > 0}] \
        "[llength $boxes] macros with halos[expr {[llength $bare] ? ", none on [join $bare {, }]" : ""}]"
    verdict keepouts [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells inside a halo[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"
}

# Pins
if {"pins" in $items} {
    set top_y [$die yMax]
    set bottom_y [$die yMin]
    set middle [lindex [centre $die] 0]
    set misplaced {}
    proc on_edge {names edge {west ""} {east ""}} {
        upvar misplaced misplaced top_y top_y bottom_y bottom_y
        set y [expr {$edge eq "north" ? $top_y : $bottom_y}]
        foreach name $names {
            set place [pin_place $name]
            if {$place eq ""} {
                lappend misplaced "$name missing"
                continue
            }
            lassign $place x pin_y
            if {abs($pin_y - $y) > 1000} {
                lappend misplaced "$name not on the $edge edge"
            } elseif {($west ne "" && $x < $west) || ($east ne "" && $x > $east)} {
                lappend misplaced "$name outside its stretch of the $edge edge"
            }
        }
    }
    if {$level eq "flow_exporter"} {
        set north {}
        for {set stream 0} {$stream < 4} {incr stream} {
            lappend north rec${stream}_valid {*}[bus_bits rec${stream}_data 256] \
                {*}[bus_bits rec${stream}_meta 16] rec${stream}_ready
        }
        lappend north exp_valid {*}[bus_bits exp_data 256] exp_sop exp_eop {*}[bus_bits exp_empty 5] exp_ready
        set clocks {clk_core clk_inj}
        set south [concat rst_core_n rst_inj_n scan_en [bus_bits scan_in 78] [bus_bits scan_out 78]]
        on_edge $north north
        on_edge $clocks north
        on_edge $south south
        set disorder {}
        set previous ""
        foreach name $north {
            set place [pin_place $name]
            if {$place eq ""} continue
            if {$previous ne "" && [lindex $place 0] <= [lindex $previous 1]} {
                lappend disorder "[lindex $previous 0] before $name"
            }
            set previous [list $name [lindex $place 0]]
        }
        verdict pin_order [expr {[llength $disorder] == 0}] \
            "[llength $north] north pins west to east[expr {[llength $disorder] ? ", out of order: [join [lrange $disorder 0 3] {, }]" : " in the specified order"}]"
        set expected [concat $north $clocks $south]
    } else {
        set record [concat rec_valid [bus_bits rec_data 256] [bus_bits rec_meta 16] [bus_bits export_time 32] rec_credit]
        set queue [concat queue_grant queue_credit queue_pending [bus_bits queue_words 6] queue_valid \
            [bus_bits queue_data 256] queue_sop queue_eop [bus_bits queue_empty 5]]
        set clocks {clk_core clk_inj rst_core rst_inj}
        set scan [concat scan_en [bus_bits scan_in 9] [bus_bits scan_out 9]]
        on_edge $record north "" $middle
        on_edge $queue north $middle ""
        on_edge $clocks $setting(clock_edge)
        on_edge $scan $setting(scan_edge)
        set expected [concat $record $queue $clocks $scan]
    }
    set extra {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] ni $expected} {
            lappend extra [$bterm getName]
        }
    }
    verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $extra] == 0}] \
        "[llength $expected] pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? " ([join [lrange $misplaced 0 3] {, }])" : ""}], [llength $extra] unexpected"
}

# Macro placement and orientation
# Slice: each memory's pins face the middle of the core, and the buffer pair
# stands on the west and east edges. Top: every slice's pins face north.
if {"macros" in $items} {
    set wrong {}
    set count 0
    foreach inst [macros] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        lassign [centre $box] cx cy
        lassign [pin_centre $inst] px py
        incr count
        if {$level eq "flow_exporter"} {
            if {$py <= $cy || abs($py - [$box yMax]) > abs($py - $cy)} {
                lappend wrong "$name pins not north ([$inst getOrient])"
            }
            continue
        }
        set middle [lindex [centre $core] 0]
        if {($px - $cx) * ($middle - $cx) <= 0} {
            lappend wrong "$name pins face away from the middle ([$inst getOrient])"
        }
        if {$master eq "fakeram_256x128"} {
            set to_west [expr {[$box xMin] - [$core xMin]}]
            set to_east [expr {[$core xMax] - [$box xMax]}]
            if {min($to_west, $to_east) > 1000} {
                lappend wrong "$name not on the west or east edge"
            }
            lappend buffer_sides [expr {$to_west < $to_east ? "west" : "east"}]
        }
    }
    if {$level eq "export_slice" && [lsort [expr {[info exists buffer_sides] ? $buffer_sides : {}}]] ne {east west}} {
        lappend wrong "the 256x128 pair is not one on each side"
    }
    verdict macros [expr {[llength $wrong] == 0 && $count > 0}] \
        "$count macros[expr {[llength $wrong] ? ": [join [lrange $wrong 0 3] {, }]" : " placed and facing as planned"}]"
}

# Channels and outline
if {"channels" in $items && $level eq "flow_exporter"} {
    set slices [lsort -real -index 2 [lsort -real -index 1 [lmap inst [macros] {
        set box [$inst getBBox]
        list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }]]]
    set limit [dict get $target channel]
    set gaps {}
    set rows [dict create]
    foreach entry $slices {
        dict lappend rows [format %.3f [lindex $entry 2]] $entry
    }
    set ok [expr {[llength $slices] == 8 && [dict size $rows] == 2}]
    dict for {y row} $rows {
        set row [lsort -real -index 1 $row]
        if {[llength $row] != 4} {
            set ok 0
        }
        for {set i 1} {$i < [llength $row]} {incr i} {
            lappend gaps [expr {[lindex $row $i 1] - [lindex $row [expr {$i - 1}] 3]}]
        }
    }
    if {[dict size $rows] == 2} {
        set lower [lindex [dict values $rows] 0 0]
        set upper [lindex [dict values $rows] 1 0]
        lappend gaps [expr {[lindex $upper 2] - [lindex $lower 4]}]
    }
    foreach gap $gaps {
        if {$gap <= 0 || $gap > $limit} {
            set ok 0
        }
    }
    verdict channels $ok "[llength $slices] slices in [dict size $rows] rows, channels [join [lmap gap $gaps { format %.3f $gap }] { }] um (limit $limit)"
    set aspect [expr {double([$die dx]) / [$die dy]}]
    set goal [dict get $target aspect]
    verdict aspect [expr {abs($aspect / $goal - 1) < 0.005}] [format "die %.3f x %.3f um, %.3f:1 (target %.1f:1)" \
        [um [$die dx]] [um [$die dy]] $aspect $goal]
}

# Routing layers
# The flow's layer range, and what the layout holds: signal pins and wires up
# to the top layer, supply pins and straps on their own layers.
if {"layers" in $items} {
    set tech [[ord::get_db] getTech]
    set top_layer [dict get $target top_layer]
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set problems {}
    if {$setting(max_routing_layer) ne $top_layer} {
        lappend problems "flow routes up to $setting(max_routing_layer)"
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {[$layer getName] ni [dict get $target supply_layers]} {
                        lappend problems "supply pin [$bterm getName] on [$layer getName]"
                    }
                } elseif {[$layer getRoutingLevel] > $limit} {
                    lappend problems "pin [$bterm getName] on [$layer getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach {layer_name} [lsort -unique [lmap shape [$wire getShapes] {
                if {[$shape isVia]} continue
                [$shape getTechLayer] getName
            }]] {
                if {[[$tech findLayer $layer_name] getRoutingLevel] > $limit} {
                    lappend problems "net [$net getName] on $layer_name"
                }
            }
        }
    }
    set strap_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend strap_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set strap_layers [lsort -unique $strap_layers]
    if {$level eq "export_slice"} {
        foreach layer_name $strap_layers {
            if {[[$tech findLayer $layer_name] getRoutingLevel] > $limit} {
                lappend problems "supply strap on $layer_name"
            }
        }
    } else {
        foreach layer_name [dict get $target supply_layers] {
            if {$layer_name ni $strap_layers} {
                lappend problems "no supply strap on $layer_name"
            }
        }
        if {$top_layer in $strap_layers} {
            lappend problems "supply strap on the signal layer $top_layer"
        }
    }
    verdict layers [expr {[llength $problems] == 0}] \
        "signals up to $top_layer, supply on [join [dict get $target supply_layers] {, }][expr {[llength $problems] ? ": [join [lrange $problems 0 3] {, }]" : ""}] (straps on [join $strap_layers { }])"
}

# Scan flops
# ASAP7 names its plain flops DFF* and its scan flops SDF*. Every scan flop's
# SE reaches scan_en through buffers, or inverters in pairs. Chains are not
# traced here. The walk stops at 256 levels, far deeper than any tree, so that
# a loop in the netlist cannot hang the check.
if {"scan" in $items} {
    set enable [[$block findBTerm scan_en] getNet]
    set plain {}
    set scan 0
    set loose {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
            lappend plain [$inst getName]
        } elseif {[regexp {^SDF} $master]} {
            incr scan
            set net [[$inst findITerm SE] getNet]
            set inversions 0
            for {set depth 0} {$net ne "NULL" && $net ne $enable && $depth < 256} {incr depth} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                set driver_master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
                if {[regexp {^(BUF|HB)} $driver_master]} {
                    set net [[$driver findITerm A] getNet]
                } elseif {[regexp {^(INV|CKINV)} $driver_master]} {
                    set net [[$driver findITerm A] getNet]
                    incr inversions
                } else {
                    set net NULL
                }
            }
            if {$net ne $enable || $inversions % 2} {
                lappend loose [$inst getName]
            }
        }
    }
    verdict scan_flops [expr {[llength $plain] == 0 && $scan > 0 && [llength $loose] == 0}] \
        "$scan scan flops, [llength $plain] plain flops[expr {[llength $plain] ? " (first [lindex $plain 0])" : ""}], [llength $loose] with SE off scan_en"
}

puts "$passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
    exit 1
}
