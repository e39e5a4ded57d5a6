# Clock tree procedures shared by the stages from the tree on

# {net clock} of the net on each clock's source port
proc clock_port_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                dict set nets [[$bterm getNet] getName] [get_name $clock]
            }
        }
    }
    return $nets
}

# Nets of a clock's tree at a given depth, counted in buffers from the port,
# reached through buffers alone, so that no clock gate or inversion lies
# between.
proc clock_tree_nets {clock depth} {
    set block [ord::get_db_block]
    set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set level [list [[$block findBTerm $port] getNet]]
    for {set step 0} {$step < $depth} {incr step} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
        set level $next
    }
    return $level
}

# Puts a memory's clock pin on the register tree, at a set depth: a buffer
# of the memory's own, beside the driver of the nearest tree net of that
# depth, drives the pin.
proc hang_on_tree {iterm clock buffer_master depth} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set feed ""
    set feed_distance 0
    foreach net [clock_tree_nets $clock $depth] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$feed eq "" || $distance < $feed_distance} {
            set feed $net
            set feed_distance $distance
            set feed_x $driver_x
            set feed_y $driver_y
        }
    }
    if {$feed eq ""} {
        error "no net of $clock at depth $depth for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name "clkmem_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $feed_x $feed_y
    $buffer setPlacementStatus PLACED
    puts [format "memory clock: %s/%s from %s, %.1f um from the pin" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$feed getName] [expr {double($feed_distance) / $dbu}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Scan enable left free
# The functional constraints hold scan_en at 0, which leaves the shift paths
# into the scan inputs without a hold check. The flow times both at once, so
# that those paths get hold repair too.
proc leave_scan_enable_free {} {
    unset_case_analysis [get_ports scan_en]
}

proc report_timing_summary {} {
    report_design_area
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Repair after the tree and at global route: slews, setup, slews once more
# (setup repair's new buffers can leave a long net in front of them; at the
# top, from a south-row slice's output across the north row to the band),
# then hold. Levels may aim slew repair slew_margin percent under the limits,
# since the extracted wires come out slower than the routes' estimate.
proc repair_stage {} {
    upvar #0 setting setting
    set design_options {}
    if {[info exists setting(slew_margin)]} {
        lappend design_options -slew_margin $setting(slew_margin)
    }
    repair_design {*}$design_options
    repair_timing -setup -setup_margin $setting(setup_margin)
    repair_design {*}$design_options
    repair_timing -hold -hold_margin $setting(hold_margin)
}

# Detailed routing within the level's layers, also after an ECO's changes
proc route_detail {} {
    upvar #0 setting setting
    detailed_route -bottom_routing_layer $setting(min_routing_layer) -top_routing_layer $setting(max_routing_layer) \
        -output_drc $::env(OUT).drc.rpt -verbose 1
}

# Parasitics of the routed level from its DEF
# The router's own extractor splits long wires finely and spreads their
# coupling along them; the sign-off's extractor keeps a straight wire as one
# resistor with its coupling at the far end, and read the slews into the
# slices 1.4 to 1.7 times higher. The stages after routing take their
# parasitics from that extractor, in OpenROAD, so that they judge what
# sign-off will see.
proc extract_routed {def spef} {
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -exit flow/common/extract.tcl >& $spef.log
    read_spef $spef
}
