# Detailed route

source flow/common/open.tcl
source flow/common/clock.tcl

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
leave_scan_enable_free

set_routing_layers -signal $setting(min_routing_layer)-$setting(max_routing_layer) \
    -clock $setting(clock_trunk_layers)
pnr_hook drt
proc route_detail {} {
    upvar #0 setting setting
    detailed_route -bottom_routing_layer $setting(min_routing_layer) -top_routing_layer $setting(max_routing_layer) \
        -output_drc $::env(OUT).drc.rpt -verbose 1
}
route_detail

# Post-route ECO, at levels that set eco_slew (ps)
# A net into a hardened block's input that crosses another block can't be
# buffered on the way. Where its slew on the extracted wires exceeds
# eco_slew, it gets double width and spacing on the block-crossing layer
# and is routed again; the rest of the routing stays.
proc block_input_slews {} {
    # Slew at every hardened block's input pin, on parasitics extracted now
    upvar #0 platform_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(OUT).eco.spef
    read_spef $::env(OUT).eco.spef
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

if {[info exists setting(eco_slew)]} {
    # First round: the nets over eco_slew get the wide rule.
    set before [block_input_slews]
    set eco_nets [dict create]
    dict for {name entry} $before {
        lassign $entry net slew
        if {$slew > $setting(eco_slew)} {
            dict set eco_nets $name $entry
            puts "eco: $name slew [format %.1f $slew] ps"
        }
    }
    puts "eco: [dict size $eco_nets] nets over $setting(eco_slew) ps"
    if {[dict size $eco_nets] > 0} {
        lassign $setting(eco_wide_layer) wide_layer wide_factor
        create_ndr -name eco_wide -width [list $wide_layer *$wide_factor] -spacing [list $wide_layer *$wide_factor]
        dict for {name entry} $eco_nets {
            assign_ndr -ndr eco_wide -net [[lindex $entry 0] getName]
        }
        reroute [lmap {name entry} $eco_nets { lindex $entry 0 }]
        # Second round: a net that the wide rule drove round a block, and so
        # made slower, goes back to the default rule and is routed again.
        set after [block_input_slews]
        set undo {}
        dict for {name entry} $eco_nets {
            set now [lindex [dict get $after $name] 1]
            puts "eco: $name slew [format %.1f [lindex $entry 1]] -> [format %.1f $now] ps"
            if {$now > $setting(eco_slew) && $now > [lindex $entry 1]} {
                set net [lindex $entry 0]
                $net setNonDefaultRule NULL
                lappend undo $net
            }
        }
        puts "eco: [llength $undo] nets back to the default rule"
        if {[llength $undo] > 0} {
            reroute $undo
        }
    }
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
