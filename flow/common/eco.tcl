# Post-route ECO on the routed database: nets into a hardened block whose
# slew on the extracted wires is still too high are widened and routed again

source flow/common/open.tcl
source flow/common/clock.tcl

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
leave_scan_enable_free

set_routing_layers -signal $setting(min_routing_layer)-$setting(max_routing_layer) \
    -clock $setting(clock_trunk_layers)
pnr_hook eco

# Parasitics extracted now, and the constraints read again on them, so that
# each port budget counts from the mean arrival on these wires
proc extract_eco {} {
    upvar #0 level level
    write_def $::env(OUT).extract.def
    extract_routed $::env(OUT).extract.def $::env(OUT).spef
    read_sdc constraints/$level.func.sdc
    leave_scan_enable_free
}

# Slew at every hardened block's input pin, on parasitics extracted now
proc block_input_slews {} {
    extract_eco
    set slews [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            dict set slews $name [list [$iterm getNet] [get_property [get_pins $name] slew_max]]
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
}

# Widening of slow block inputs, at levels that set eco_slew (ps)
# A net into a hardened block's input that crosses another block can't be
# buffered on the way. Where its slew exceeds eco_slew, it gets double width
# and spacing on the block-crossing layer and is routed again; the rest of
# the routing stays. Rerouting moves neighbours too, so each round extracts
# again. A widened net that came out slower than before, because the wide
# rule drove it round a block, goes back to the default rule.
if {[info exists setting(eco_slew)]} {
    lassign $setting(eco_wide_layer) wide_layer wide_factor
    create_ndr -name eco_wide -width [list $wide_layer *$wide_factor] -spacing [list $wide_layer *$wide_factor]
    set widened [dict create]
    set reverted [dict create]
    for {set round 1} {1} {incr round} {
        set slews [block_input_slews]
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
        puts "eco: round $round: $over block inputs over $setting(eco_slew) ps, [llength $changed] nets changed"
        if {[llength $changed] == 0} {
            break
        }
        if {$round == $setting(eco_rounds)} {
            error "block inputs still over $setting(eco_slew) ps after $round rounds"
        }
        reroute $changed
    }
    puts "eco: [dict size $widened] nets widened, [dict size $reverted] reverted"
}

# Hold repair on the extracted wires, at levels that set eco_hold_margin
# Only the new buffers are placed: every other cell is locked around the
# legalization. The nets whose pins changed are routed again.
if {[info exists setting(eco_hold_margin)]} {
    extract_eco
    set hold_before [sta::worst_slack -min]
    puts "eco: worst hold [format %.1f $hold_before] ps before hold repair"
    if {$hold_before < $setting(eco_hold_margin)} {
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        global_route -start_incremental
        repair_timing -hold -hold_margin $setting(eco_hold_margin)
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
        puts "eco: hold repair changed [llength $changed_insts] cells and [dict size $changed_nets] nets"
        extract_eco
        puts "eco: worst hold [format %.1f [sta::worst_slack -min]] ps after hold repair"
    }
}
report_timing_summary

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
