# Scan chains stitched by location after global placement, then legal places

source flow/common/open.tcl

set core [$block getCoreArea]
set core_bottom [$core yMin]
set band [expr {round($setting(scan_band) * $dbu)}]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock domains
# Each flop's clock is traced back through clock gates and buffers to its
# port. An inverter would turn the flop into a falling-edge one, which no
# chain takes.
set clock_ports [dict create]
proc clock_port {net} {
    global clock_ports
    set name [$net getName]
    if {[dict exists $clock_ports $name]} {
        return [dict get $clock_ports $name]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    set driver [driver_iterm $net]
    if {$port eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set port [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {[string match BUF* $master]} {
            set port [clock_port [[$inst findITerm A] getNet]]
        } else {
            error "clock net $name is driven by $master [$inst getName]"
        }
    }
    if {$port eq ""} {
        error "clock net $name has no driver"
    }
    dict set clock_ports $name $port
    return $port
}

set flops [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    if {![string match SDFH* $master]} {
        error "[$inst getName] ($master) is not a rising-edge scan flop"
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $setting(scan_chains) $clock]} {
        error "[$inst getName] is clocked by $clock, which has no chains"
    }
    dict set flops [$inst getName] [list $clock $inst]
}

# Synchronizers
# A synchronizer's first stage goes into the chain right ahead of its second
# stage. Its output then reaches only the second stage, in shift as in
# function, and no chain can end on it.
set first_stages [dict create]
dict for {name flop} $flops {
    if {![string match $setting(synchronizer_first) $name]} {
        continue
    }
    set at [string last first $name]
    set second [string replace $name $at [expr {$at + 4}] second]
    if {![dict exists $flops $second]} {
        error "synchronizer stage $name has no second stage $second"
    }
    if {[lindex [dict get $flops $second] 0] ne [lindex [dict get $flops $name] 0]} {
        error "synchronizer stages $name and $second are on different clocks"
    }
    dict set first_stages $second [lindex [dict get $flops $name] 1]
}

# Units by domain: a flop, or a synchronizer's two stages at the second's place
set units [dict create]
dict for {name flop} $flops {
    lassign $flop clock inst
    if {[string match $setting(synchronizer_first) $name]} {
        continue
    }
    set members [list $inst]
    if {[dict exists $first_stages $name]} {
        set members [list [dict get $first_stages $name] $inst]
    }
    dict lappend units $clock [concat [center $inst] [list $members]]
}

# Serpentine over bands of rows: odd bands run west, even bands east.
proc serpentine {units upward} {
    global band core_bottom
    set keyed {}
    foreach unit $units {
        lassign $unit x y members
        set row [expr {($y - $core_bottom) / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $members]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $entry 2]
    }
    return $order
}

# Chains
# A domain's flops are cut west to east into strips of equal count, one per
# chain. Each chain runs north over the west half of its strip and back south
# over the east half, so it starts and ends near the scan pins on the south
# edge. Chains take their port bits west to east.
set chains {}
dict for {clock bits} $setting(scan_chains) {
    if {![dict exists $units $clock]} {
        error "no flops on $clock"
    }
    set domain [lsort -integer -index 0 [dict get $units $clock]]
    set total 0
    foreach unit $domain {
        incr total [llength [lindex $unit 2]]
    }
    set count [llength $bits]
    set halves [lrepeat [expr {2 * $count}] {}]
    set before 0
    foreach unit $domain {
        set half [expr {2 * $count * $before / $total}]
        lset halves $half [concat [lindex $halves $half] [list $unit]]
        incr before [llength [lindex $unit 2]]
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set order [concat [serpentine [lindex $halves [expr {2 * $chain}]] 1] \
            [serpentine [lindex $halves [expr {2 * $chain + 1}]] 0]]
        lappend chains [list [lindex $bits $chain] $clock $order]
    }
}

# Stitching
# SDFH has QN only, so every flop inverts the shifted bit. The port's driver
# is a buffer or an inverter, and the chain file counts all inversions.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set output_buffer [$db findMaster $setting(scan_out_buffer)]
set tie_nets {}
set summary {}
foreach chain $chains {
    lassign $chain bit clock order
    set previous [port_net "scan_in\[$bit\]"]
    foreach flop $order {
        attach [$flop findITerm SI] $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_[$flop getName]"]
        }
        set previous [$output getNet]
    }
    set last [lindex $order end]
    if {[string match $setting(synchronizer_first) [$last getName]]} {
        error "chain $bit ends on synchronizer stage [$last getName]"
    }

    # Port driver
    # Synthesis ties scan_out low through a buffer: that buffer now takes the
    # chain's last flop, and the tie cell goes once nothing else uses it.
    set out_name "scan_out\[$bit\]"
    set out_net [port_net $out_name]
    set driver [driver_iterm $out_net]
    set inversions [llength $order]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        if {$old ne "NULL"} {
            set tie [driver_iterm $old]
            if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
                error "$out_name is driven by [[$driver getInst] getName], which is not tied off"
            }
            if {$old ni $tie_nets} {
                lappend tie_nets $old
            }
        }
        attach $input $previous
        if {$kind eq "INV"} {
            incr inversions
        }
    } else {
        if {$driver ne "NULL"} {
            if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                error "$out_name is driven by [[$driver getInst] getName]"
            }
            odb::dbInst_destroy [$driver getInst]
        }
        set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$bit"]
        [$buffer findITerm A] connect $previous
        [output_iterm $buffer] connect $out_net
        set pin [[$block findBTerm $out_name] getBBox]
        $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [$core yMin]
        $buffer setPlacementStatus PLACED
    }
    lappend summary [list $bit $clock [llength $order] $inversions $order]
}

# Tie cells left without loads
foreach net $tie_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    odb::dbInst_destroy [[driver_iterm $net] getInst]
    odb::dbNet_destroy $net
}

# scan_en tree rebuilt by location, at levels that set scan_en_tree
# Timing-driven placement buffers scan_en as one net of every scan flop, and
# at the top its buffers ended strung across the die, 42 levels deep. The
# tree is taken down to its loads and built again from below: the loads are
# split by location into groups of at most the leaf fanout, each group gets a
# buffer beside its centre, and those buffers are grouped again by the upper
# fanout until the port drives few enough. Repair after the clock tree then
# buffers any net of it that is too long for the slew limit.
proc enable_tree {net parity} {
    set cells {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
            set output [output_iterm $inst]
            if {[llength [[$output getNet] getBTerms]] > 0} {
                error "scan_en buffer [$inst getName] drives a port"
            }
            lappend cells $inst
            lassign [enable_tree [$output getNet] [expr {$kind eq "BUF" ? $parity : 1 - $parity}]] more_cells more_loads
            lappend cells {*}$more_cells
            lappend loads {*}$more_loads
        } elseif {$parity != 0} {
            error "scan_en reaches [$inst getName] inverted"
        } else {
            lappend loads $iterm
        }
    }
    return [list $cells $loads]
}

# Location of a load: its pin's shapes, else its cell's centre
proc load_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split {iterm x y} entries into groups of at most size, cutting across the
# longer side so that each cut leaves whole groups on both sides.
proc split_loads {entries size} {
    set count [llength $entries]
    set groups_wanted [expr {($count + $size - 1) / $size}]
    if {$groups_wanted <= 1} {
        return [list $entries]
    }
    set xs [lmap entry $entries { lindex $entry 1 }]
    set ys [lmap entry $entries { lindex $entry 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $entries]
    set left_groups [expr {$groups_wanted / 2}]
    set cut [expr {($count * $left_groups + $groups_wanted - 1) / $groups_wanted}]
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [split_loads [lrange $sorted $cut end] $size]]
}

if {[info exists setting(scan_en_tree)]} {
    lassign $setting(scan_en_tree) leaf_fanout upper_fanout
    lassign $setting(scan_en_buffers) leaf_name upper_name
    set enable_net [port_net scan_en]
    lassign [enable_tree $enable_net 0] old_cells loads
    set old_nets [lmap inst $old_cells { [output_iterm $inst] getNet }]
    foreach inst $old_cells {
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        odb::dbNet_destroy $net
    }
    # The blocks' scan_en pins hang on the port's own net. At the top they
    # lie on the slices' south edges, in the channel between the slice rows
    # and beside the port, and a tree rooted in the band among the flops
    # reached them only by long detours back south.
    set entries {}
    set block_loads {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend block_loads $iterm
        } else {
            lappend entries [list $iterm {*}[load_point $iterm]]
        }
    }
    set tree_level 0
    set fanout $leaf_fanout
    set master [$db findMaster $leaf_name]
    while {[llength $entries] > $upper_fanout || $tree_level == 0} {
        set next {}
        set index 0
        foreach group [split_loads $entries $fanout] {
            # The buffer goes beside the group's centre, on the place of the
            # standard cell nearest to it; legalization moves it off that cell.
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                incr sum_x [lindex $entry 1]
                incr sum_y [lindex $entry 2]
            }
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]
            set best ""
            set best_distance 0
            foreach entry $group {
                lassign $entry iterm x y
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    continue
                }
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $x $y]
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                set best [list $centre_x $centre_y]
            }
            # Nets and cells take different names: a parasitics file whose
            # name map holds one name twice left these nets unannotated.
            set buffer [odb::dbInst_create $block $master "scan_en_tree_${tree_level}_$index"]
            set net [odb::dbNet_create $block "scan_en_${tree_level}_$index"]
            [output_iterm $buffer] connect $net
            foreach entry $group {
                attach [lindex $entry 0] $net
            }
            lassign $best x y
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            set input [$buffer findITerm A]
            lappend next [list $input $x $y]
            incr index
        }
        puts "scan_en tree level $tree_level: [llength $next] buffers of [$master getName] for [llength $entries] loads"
        set entries $next
        incr tree_level
        set fanout $upper_fanout
        set master [$db findMaster $upper_name]
    }
    foreach entry $entries {
        attach [lindex $entry 0] $enable_net
    }
    foreach iterm $block_loads {
        attach $iterm $enable_net
    }
    # The new buffers' supply pins join the grid's nets by its rules.
    global_connect
    puts "scan_en tree rebuilt: [llength $old_cells] cells taken down, $tree_level levels built"
}

# Legal places for a new port buffer and the scan_en tree
pnr_hook stitch
detailed_placement
check_placement

# scan_en tree
# Timing-driven global placement buffers scan_en. Every scan flop's SE, every
# clock gate's SE and every block's scan_en must hang on the port through
# buffers and an even number of inverters, and no net of the tree may drive
# more than the fanout limit, which an unbuffered scan_en would break.
set tree_cells 0
set tree_depth 0
set tree_fanout 0
set enable_loads [dict create]
proc walk_enable {net parity depth} {
    global tree_cells tree_depth tree_fanout enable_loads
    set tree_depth [expr {max($tree_depth, $depth)}]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
            incr tree_cells
            set next [expr {$kind eq "BUF" ? $parity : 1 - $parity}]
            walk_enable [[output_iterm $inst] getNet] $next [expr {$depth + 1}]
        } else {
            dict set enable_loads "[$inst getName]/[[$iterm getMTerm] getName]" $parity
        }
    }
    set tree_fanout [expr {max($tree_fanout, $fanout)}]
}
walk_enable [port_net scan_en] 0 0
set enable_faults 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pin [expr {[$master isBlock] ? "scan_en" : "SE"}]
    if {!([string match SDF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock])} {
        continue
    }
    if {[$inst findITerm $pin] eq "NULL"} {
        continue
    }
    set key "[$inst getName]/$pin"
    if {![dict exists $enable_loads $key] || [dict get $enable_loads $key] != 0} {
        incr enable_faults
        if {$enable_faults <= 10} {
            puts "scan_en does not reach $key in true polarity"
        }
    }
}
puts "scan_en tree: [dict size $enable_loads] loads, $tree_cells buffers and inverters, $tree_depth levels, largest fanout $tree_fanout"
if {$enable_faults > 0} {
    error "$enable_faults scan enable pins are off the scan_en tree or inverted"
}
if {$tree_fanout > $setting(scan_en_fanout)} {
    error "a net of the scan_en tree drives $tree_fanout pins, over $setting(scan_en_fanout)"
}

# Chain report
# Wire is the Manhattan distance from pin to flop to flop to pin, after the
# last legalization.
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc pin_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chain_file [open $::env(CHAINS) w]
puts $chain_file "# Scan chains of $level from the stitch stage: port bit, clock, flops, inversions from scan_in to scan_out"
set order_file [open [file rootname $::env(CHAINS)].order w]
puts "chain clock     flops  inversions  wire um"
foreach entry $summary {
    lassign $entry bit clock length inversions order
    puts $chain_file [format "%d %s %d %d" $bit $clock $length $inversions]
    set position [pin_center "scan_in\[$bit\]"]
    set wire 0
    set index 0
    foreach flop $order {
        set here [center $flop]
        incr wire [distance $position $here]
        set position $here
        puts $order_file "$bit $index [$flop getName]"
        incr index
    }
    incr wire [distance $position [pin_center "scan_out\[$bit\]"]]
    puts [format "%5d %-9s %6d %11d %8.0f" $bit $clock $length $inversions [expr {double($wire) / $dbu}]]
}
close $chain_file
close $order_file

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
