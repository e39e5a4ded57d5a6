# Post-route ECO on the routed database: nets into a hardened block whose
# slew on the extracted wires is still too high are widened and routed again

source flow/common/open.tcl
source flow/common/clock.tcl

set ::clock_tree_built 1
read_sdc $func_sdc
leave_scan_enable_free

set_routing_layers -signal $setting(min_routing_layer)-$setting(max_routing_layer) \
    -clock $setting(clock_trunk_layers)
pnr_hook eco

# Parasitics extracted now, and the constraints read again on them, so that
# each port budget counts from the mean arrival on these wires. They are
# extracted again only once the wiring has changed.
set ::extracted 0
proc extract_eco {} {
    upvar #0 level level
    if {$::extracted} {
        return
    }
    write_def $::env(OUT).extract.def
    extract_routed $::env(OUT).extract.def $::env(OUT).spef
    read_sdc $::func_sdc
    leave_scan_enable_free
    set ::extracted 1
}

# Slew at every hardened block's input pin, and at the cell inputs on nets
# longer than eco_long_net (um), on parasitics extracted now
proc slow_input_slews {} {
    upvar #0 setting setting
    extract_eco
    set block [ord::get_db_block]
    set long [expr {$setting(eco_long_net) * [$block getDefUnits]}]
    set slews [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set wire [$net getWire]
        set long_net [expr {$wire ne "NULL" && [$wire getLength] > $long}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || !($long_net || [[[$iterm getInst] getMaster] isBlock])} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            dict set slews $name [list $net [get_property [get_pins $name] slew_max]]
        }
    }
    return $slews
}

proc reroute {nets} {
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_detail
    set ::extracted 0
}

# Widening of slow inputs, at levels that set eco_slew (ps)
# A net into a hardened block's input, or a long net between cells, that
# crosses another block can't be buffered on the way. Where its slew exceeds
# eco_slew, it gets double width and spacing on the block-crossing layer and
# is routed again; the rest of the routing stays. Rerouting moves
# neighbours too, so each round extracts again. A widened net that came out
# slower than before, because the wide rule drove it round a block, goes
# back to the default rule.
if {[info exists setting(eco_slew)]} {
    lassign $setting(eco_wide_layer) wide_layer wide_factor
    create_ndr -name eco_wide -width [list $wide_layer *$wide_factor] -spacing [list $wide_layer *$wide_factor]
    set widened [dict create]
    set reverted [dict create]
    for {set round 1} {1} {incr round} {
        set slews [slow_input_slews]
        set over 0
        set changed {}
        dict for {name entry} $slews {
            lassign $entry net slew
            if {$slew <= $setting(eco_slew)} {
                continue
            }
            incr over
            if {![dict exists $widened $name]} {
                assign_ndr -ndr eco_wide -net [$net getName]
                dict set widened $name $slew
                lappend changed $net
                puts "eco: round $round widens $name at [format %.1f $slew] ps"
            } elseif {$slew > [dict get $widened $name] && ![dict exists $reverted $name]} {
                $net setNonDefaultRule NULL
                dict set reverted $name $slew
                lappend changed $net
                puts "eco: round $round reverts $name at [format %.1f $slew] ps"
            } else {
                puts "eco: round $round leaves $name at [format %.1f $slew] ps"
            }
        }
        puts "eco: round $round: $over inputs over $setting(eco_slew) ps, [llength $changed] nets changed"
        if {[llength $changed] == 0} {
            break
        }
        if {$round == $setting(eco_rounds)} {
            error "inputs still over $setting(eco_slew) ps after $round rounds"
        }
        reroute $changed
    }
    puts "eco: [dict size $widened] nets widened, [dict size $reverted] reverted"
}

# Cells added since the masters were taken are placed with every other cell
# locked, and the nets on their pins are routed again.
proc place_and_route_changes {masters} {
    set block [ord::get_db_block]
    set changed_insts {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed_insts $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed_nets [dict create]
    foreach inst $changed_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_detail
    set ::extracted 0
    puts "eco: [llength $changed_insts] cells and [dict size $changed_nets] nets changed"
}

proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Endpoint hold on the extracted wires, at levels that set
# eco_endpoint_hold_margin
# An endpoint pin whose hold falls under the margin (ps) gets one buffer of
# its own in front of it. The general hold repair bought 780 buffers in the
# slice for the 41 scan inputs under 13 ps there.
if {[info exists setting(eco_endpoint_hold_margin)]} {
    extract_eco
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $setting(eco_endpoint_hold_margin)] {
        set name [get_full_name [get_property $path endpoint]]
        if {[llength [get_pins -quiet $name]] == 1} {
            lappend endpoints $name
        }
    }
    puts "eco: [llength $endpoints] endpoints under [format %.1f $setting(eco_endpoint_hold_margin)] ps of hold"
    if {[llength $endpoints] > 0} {
        set masters [instance_masters]
        global_route -start_incremental
        foreach pin $endpoints {
            insert_buffer -buffer_cell $setting(eco_endpoint_hold_buffer) -load_pins [get_pins $pin] \
                -buffer_name hold_endpoint -net_name hold_endpoint_net
        }
        place_and_route_changes $masters
        extract_eco
        puts "eco: worst hold [format %.1f [sta::worst_slack -min]] ps after endpoint repair"
    }
}

# Hold repair on the extracted wires, at levels that set eco_hold_margin
# Only the new buffers are placed: every other cell is locked around the
# legalization. The nets whose pins changed are routed again.
if {[info exists setting(eco_hold_margin)]} {
    extract_eco
    set hold_before [sta::worst_slack -min]
    puts "eco: worst hold [format %.1f $hold_before] ps before hold repair"
    if {$hold_before < $setting(eco_hold_margin)} {
        set masters [instance_masters]
        global_route -start_incremental
        repair_timing -hold -hold_margin $setting(eco_hold_margin)
        place_and_route_changes $masters
        extract_eco
        puts "eco: worst hold [format %.1f [sta::worst_slack -min]] ps after hold repair"
    }
}
report_timing_summary

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
