# Scan chains reordered by clock leaf, once the tree stands
#
# A shift path has no logic, so its hold margin is the flop's clock-to-output
# less the skew between the two flops and the derate on the part of the tree
# that they do not share. Between leaves of distant branches that took a hold
# buffer on most links. Each chain keeps its flops, its ports and its order
# of leaves, but visits every leaf's flops together, so that nearly every link
# stays under one leaf buffer. A synchronizer's two stages move as one unit.

proc chain_flops {bit} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set order {}
    while 1 {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        if {[llength $order] > 100000} {
            error "scan chain $bit does not end"
        }
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    return [list $order $net]
}

# The buffer or inverter on the chain's last net that drives scan_out
proc scan_out_driver {bit net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach bterm [[$output getNet] getBTerms] {
                if {[$bterm getName] eq "scan_out\[$bit\]"} {
                    return $iterm
                }
            }
        }
    }
    return NULL
}

proc clock_leaf {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
}

set reordered_links 0
set lengths [dict create]
set leaf_changes_before 0
set leaf_changes_after 0
dict for {clock bits} $setting(scan_chains) {
    foreach bit $bits {
        lassign [chain_flops $bit] order tail_net
        if {[llength $order] == 0} {
            error "scan chain $bit has no flops"
        }

        # Units in chain order: a synchronizer's first stage with its second
        set units {}
        set pending {}
        foreach flop $order {
            if {[string match $setting(synchronizer_first) [$flop getName]]} {
                set pending $flop
                continue
            }
            if {$pending ne ""} {
                lappend units [list $pending $flop]
                set pending {}
            } else {
                lappend units [list $flop]
            }
        }
        if {$pending ne ""} {
            error "scan chain $bit ends on synchronizer stage [$pending getName]"
        }

        # Leaves in the order the chain first meets them
        set groups [dict create]
        foreach unit $units {
            dict lappend groups [clock_leaf [lindex $unit end]] $unit
        }
        set new_order {}
        dict for {leaf members} $groups {
            foreach unit $members {
                lappend new_order {*}$unit
            }
        }
        if {[llength $new_order] != [llength $order]} {
            error "scan chain $bit lost flops in reordering"
        }

        set previous_leaf ""
        foreach flop $order {
            if {[clock_leaf $flop] ne $previous_leaf} {
                incr leaf_changes_before
            }
            set previous_leaf [clock_leaf $flop]
        }
        set previous_leaf ""
        foreach flop $new_order {
            if {[clock_leaf $flop] ne $previous_leaf} {
                incr leaf_changes_after
            }
            set previous_leaf [clock_leaf $flop]
        }

        # Restitch
        # The scan_out driver moves to the new last flop.
        set scan_out_driver [scan_out_driver $bit $tail_net]
        if {$scan_out_driver eq "NULL"} {
            error "scan chain $bit: its last flop does not drive scan_out"
        }
        dict set lengths $bit [llength $order]
        set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
        foreach flop $new_order {
            set input [$flop findITerm SI]
            if {[$input getNet] ne $previous} {
                $input disconnect
                $input connect $previous
                incr reordered_links
            }
            set previous [[$flop findITerm QN] getNet]
        }
        if {[$scan_out_driver getNet] ne $previous} {
            $scan_out_driver disconnect
            $scan_out_driver connect $previous
        }
    }
}

# Check: every chain runs from its port through the same flops to scan_out
dict for {bit length} $lengths {
    lassign [chain_flops $bit] order tail_net
    if {[llength $order] != $length || [scan_out_driver $bit $tail_net] eq "NULL"} {
        error "scan chain $bit: [llength $order] flops after reordering, $length before"
    }
}
puts "scan order: $reordered_links links moved, leaf changes along the chains $leaf_changes_before before, $leaf_changes_after after"
