# Release 1.2 functional ECO on the routed slice of release 1.1: the
# inactivity timers count ticks of 1,024 cycles from one counter.
#
# The patch is written out by hand from the new RTL. A collector's timer
# registers take a new value only on a reset, a slot of the collector in
# cycle 6, or a tick, so the ECO puts them behind a clock gate of their own
# whose enable is the OR of those three. With the gate shut they keep their
# value, and with it open the released logic gives the next value as it
# did. The tick comes from a new ten-bit counter with a synchronous reset.
# Released cells keep their places, new cells go into free sites beside the
# logic they join, and only the nets whose pins change are routed again.

source flow/common/open.tcl
source flow/common/clock.tcl

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
leave_scan_enable_free
set_routing_layers -signal $setting(min_routing_layer)-$setting(max_routing_layer) \
    -clock $setting(clock_trunk_layers)
pnr_hook eco

set db [ord::get_db]
set flop_master SDFHx1_ASAP7_75t_R
set gate_master ICGx3_ASAP7_75t_L
set counter_bits 10
set hold_margin $setting(hold_margin)

proc eco_error {message} {
    error "eco_tick: $message"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        eco_error "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Registers that reach a net through logic alone, at most depth cells back
proc fanin_registers {net depth} {
    set found [dict create]
    set level [list $net]
    for {set step 0} {$step <= $depth && [llength $level] > 0} {incr step} {
        set next {}
        foreach current $level {
            set driver [net_driver $current]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[is_register $inst]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set level $next
    }
    return [dict keys $found]
}

# Inversions between a net and the register it is buffered from, or -1 when
# the net does not come from that register through buffers and inverters
proc inversions_from {net register} {
    set count 0
    for {set step 0} {$step < 12} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return -1
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] eq $register} {
            return [expr {$count + ([$driver getMTerm] eq "NULL" ? 0 : [string equal [[$driver getMTerm] getName] QN])}]
        }
        if {[string match INV* $master]} {
            incr count
        } elseif {![string match BUF* $master]} {
            return -1
        }
        set net [pin_net $inst A]
    }
    return -1
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Released state
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco_tick: [dict size $released] released instances"

# Anchors in the released netlist
# For each collector: its 16 timer registers, and the reset and the slot
# that enter one OR in the logic in front of every one of them.
set reset_register {reset_core$_DFF_P_}
find_inst $reset_register
set collectors {}
for {set c 0} {[$block findInst "u_collectors.collector\[$c\].timer\[0\]\$_DFFE_PP_"] ne "NULL"} {incr c} {
    set timers {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend timers [find_inst "u_collectors.collector\[$c\].timer\[$bit\]\$_DFFE_PP_"]
    }

    # cells within three of every timer register's D
    set candidates {}
    foreach timer $timers {
        set seen [dict create]
        set frontier [list [pin_net $timer D]]
        for {set step 0} {$step < 3} {incr step} {
            set next {}
            foreach net $frontier {
                set driver [net_driver $net]
                if {$driver eq "NULL" || [is_register [$driver getInst]]} {
                    continue
                }
                set inst [$driver getInst]
                dict set seen [$inst getName] 1
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next [$iterm getNet]
                    }
                }
            }
            set frontier $next
        }
        lappend candidates [dict keys $seen]
    }
    set common [lindex $candidates 0]
    foreach list [lrange $candidates 1 end] {
        set kept {}
        foreach name $common {
            if {$name in $list} {
                lappend kept $name
            }
        }
        set common $kept
    }

    # an OR of the reset, buffered from its register, and of a net that only
    # the slot registers of cycle 6 reach
    set found {}
    foreach name $common {
        set inst [find_inst $name]
        if {![string match OR* [[$inst getMaster] getName]]} {
            continue
        }
        set reset_net ""
        set slot_net ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set inversions [inversions_from $net $reset_register]
            set registers [fanin_registers $net 6]
            if {$inversions >= 0 && $inversions % 2 == 0} {
                set reset_net $net
            } elseif {[llength $registers] > 0 &&
                      [llength [lsearch -all -inline -not -regexp $registers {^u_offsets\.slot_(valid|collector)_s6}]] == 0} {
                set slot_net $net
            }
        }
        if {$reset_net ne "" && $slot_net ne ""} {
            lappend found [list $name $reset_net $slot_net]
        }
    }
    if {[llength $found] != 1} {
        eco_error "collector $c: [llength $found] ORs of reset and slot feed all 16 timer registers, not 1"
    }
    lassign [lindex $found 0] name reset_net slot_net
    puts "eco_tick: collector $c timers load on $name, reset [$reset_net getName], slot [$slot_net getName]"
    lappend collectors [dict create index $c timers $timers reset $reset_net slot $slot_net]
}
if {[llength $collectors] != 2} {
    eco_error "expected 2 collectors, found [llength $collectors]"
}

# New cells
set created {}
proc add_cell {master name} {
    upvar #0 created created db db
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        eco_error "$name exists already"
    }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        eco_error "no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    lappend created $inst
    return $inst
}

proc add_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        eco_error "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# Counter registers, named as synthesis names them, with their outputs low
# while the count bit is high. The database keeps a bracket inside a name
# escaped, as the released registers have it, so that DEF and Verilog
# write the name as one identifier.
set reset_net [dict get [lindex $collectors 0] reset]
set count_low {}
set counter {}
for {set bit 0} {$bit < $counter_bits} {incr bit} {
    set flop [add_cell $flop_master "u_collectors.tick_count\\\[$bit\\\]\$_DFF_P_"]
    set net [add_net eco_tick_count_n_$bit]
    connect $flop QN $net
    lappend counter $flop
    lappend count_low $net
}

# Carry chain of the increment, as the complement of the carry into each
# bit: carry_n[i] is low when every bit below i is high.
set carry_n [dict create 1 [lindex $count_low 0]]
for {set bit 2} {$bit < $counter_bits} {incr bit} {
    set gate [add_cell OR2x2_ASAP7_75t_R eco_tick_carry_$bit]
    set net [add_net eco_tick_carry_n_$bit]
    connect $gate A [dict get $carry_n [expr {$bit - 1}]]
    connect $gate B [lindex $count_low [expr {$bit - 1}]]
    connect $gate Y $net
    dict set carry_n $bit $net
}

# Next count: bit 0 toggles, every other bit toggles under its carry, and
# the reset clears all. sum_n[i] is the complement of the bit's new value.
set bit0 [add_cell INVx1_ASAP7_75t_R eco_tick_sum_0]
set sum_n [add_net eco_tick_sum_n_0]
connect $bit0 A [lindex $count_low 0]
connect $bit0 Y $sum_n
set sums [list $sum_n]
for {set bit 1} {$bit < $counter_bits} {incr bit} {
    set gate [add_cell XNOR2x1_ASAP7_75t_R eco_tick_sum_$bit]
    set net [add_net eco_tick_sum_n_$bit]
    connect $gate A [lindex $count_low $bit]
    connect $gate B [dict get $carry_n $bit]
    connect $gate Y $net
    lappend sums $net
}
for {set bit 0} {$bit < $counter_bits} {incr bit} {
    set gate [add_cell NOR2x1_ASAP7_75t_R eco_tick_next_$bit]
    set net [add_net eco_tick_count_d_$bit]
    connect $gate A $reset_net
    connect $gate B [lindex $sums $bit]
    connect $gate Y $net
    connect [lindex $counter $bit] D $net
}

# The tick: every count bit high
set detect [add_cell NOR2x1_ASAP7_75t_R eco_tick_detect]
set tick [add_net eco_tick]
connect $detect A [dict get $carry_n [expr {$counter_bits - 1}]]
connect $detect B [lindex $count_low end]
connect $detect Y $tick

# Each collector's timer registers behind a clock gate of their own, with
# the scan enable of the first. The gate takes its clock one level up the
# tree, from the net that drives the leaf buffer of most of them, so that
# the gate stands in for that buffer and the timers keep about their
# arrival.
set gated {}
set centers {}
set timer_leaves {}
foreach collector $collectors {
    set c [dict get $collector index]
    set timers [dict get $collector timers]
    set leaves [dict create]
    set sum_x 0
    set sum_y 0
    foreach timer $timers {
        dict incr leaves [[pin_net $timer CLK] getName]
        lassign [inst_center $timer] x y
        incr sum_x $x
        incr sum_y $y
    }
    set center [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
    foreach name [dict keys $leaves] {
        lappend timer_leaves [$block findNet $name]
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set enable [add_cell OR3x1_ASAP7_75t_R eco_tick_timer_enable_$c]
    set enable_net [add_net eco_tick_timer_open_$c]
    connect $enable A $tick
    connect $enable B [dict get $collector slot]
    connect $enable C [dict get $collector reset]
    connect $enable Y $enable_net
    set leaf_driver [[net_driver [$block findNet $leaf_name]] getInst]
    if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
        eco_error "$leaf_name is not driven by a clock buffer"
    }
    set parent [pin_net $leaf_driver A]
    set gate [add_cell $gate_master eco_tick_timer_gate_$c]
    set gated_clock [add_net eco_tick_timer_clock_$c]
    $gated_clock setSigType CLOCK
    connect $gate CLK $parent
    connect $gate ENA $enable_net
    connect $gate SE [pin_net [lindex $timers 0] SE]
    connect $gate GCLK $gated_clock
    foreach timer $timers {
        [$timer findITerm CLK] disconnect
        connect $timer CLK $gated_clock
    }
    lappend gated $enable $gate
    lappend centers $center
    puts "eco_tick: collector $c timers on gate [$gate getName] from [$parent getName], which drives\
        $leaf_name ([dict get $leaves $leaf_name] of 16 were on it)"
}

# Clock
# The counter sits between the two collectors' timers and hangs on the
# nearest of the leaves that clocked them.
set target_x [expr {([lindex $centers 0 0] + [lindex $centers 1 0]) / 2}]
set target_y [expr {([lindex $centers 0 1] + [lindex $centers 1 1]) / 2}]
set leaf ""
foreach net $timer_leaves {
    lassign [inst_center [[net_driver $net] getInst]] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
    }
}
foreach flop $counter {
    connect $flop CLK $leaf
}
puts "eco_tick: counter clocked from [$leaf getName]"

# Scan
# The chains of clk_core are traced from their scan inputs. The counter
# joins the chain between the two consecutive registers nearest to it, in
# the order of its bits, right in front of the second register, and takes
# that register's scan enable.
proc chain_from {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set chain {}
    while {1} {
        set next [scan_successor $net]
        if {$next eq ""} {
            break
        }
        lappend chain $next
        set net [pin_net $next QN]
    }
    if {[llength $chain] == 0} {
        eco_error "no scan register follows $port"
    }
    return $chain
}

# The register whose scan input a net reaches through buffers alone, such
# as the hold buffers of a shift path
proc scan_successor {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [pin_net $inst Y]
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] > 1} {
        eco_error "[$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

set chains [dict create]
set clk_core_ports {}
foreach {clock ports} $setting(scan_chains) {
    if {$clock eq "clk_core"} {
        set clk_core_ports $ports
    }
}
set best ""
foreach bit $clk_core_ports {
    set chain [chain_from "scan_in\[$bit\]"]
    dict set chains $bit [llength $chain]
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        set from [lindex $chain $index]
        set to [lindex $chain [expr {$index + 1}]]
        lassign [inst_center $from] x1 y1
        lassign [inst_center $to] x2 y2
        set distance [expr {abs(($x1 + $x2) / 2 - $target_x) + abs(($y1 + $y2) / 2 - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $bit $from $to]
            set best_distance $distance
        }
    }
}
lassign $best chain_bit chain_from_inst chain_to_inst
puts "eco_tick: chain $chain_bit ([dict get $chains $chain_bit] registers) takes the counter between\
    [$chain_from_inst getName] and [$chain_to_inst getName]"
set scan_enable [pin_net $chain_to_inst SE]
set shift_net [pin_net $chain_to_inst SI]
foreach flop $counter {
    connect $flop SI $shift_net
    connect $flop SE $scan_enable
    set shift_net [pin_net $flop QN]
}
[$chain_to_inst findITerm SI] disconnect
connect $chain_to_inst SI $shift_net

# Power
global_connect

# Placement
# Each new cell starts where its logic is: the counter between the two
# collectors' timers, each clock gate and its enable among the timers it
# clocks. Fill and decaps give way in a window
# round each spot, every released cell is locked, and the detailed placer
# puts the new cells into the freed sites.
set dbu [$block getDefUnits]
set fill_masters $setting(fill_cells)
set spots [list [list $target_x $target_y 3.0]]
foreach center $centers {
    lassign $center x y
    lappend spots [list $x $y 1.2]
}
proc spot_index {inst} {
    upvar #0 gated gated
    set index [lsearch $gated $inst]
    return [expr {$index < 0 ? 0 : $index / 2 + 1}]
}
foreach inst $created {
    set index [spot_index $inst]
    lassign [lindex $spots $index] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
set removed {}
foreach spot $spots {
    lassign $spot x y half
    set half [expr {int($half * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_masters} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x - $half && [$box xMin] < $x + $half && [$box yMax] > $y - $half && [$box yMin] < $y + $half} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
}
puts "eco_tick: [llength $removed] fill and decap cells give way"
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [lindex [dict get $released $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved > 0} {
    eco_error "$moved released cells moved in placement"
}
set farthest 0
foreach inst $created {
    lassign [inst_center $inst] x y
    set spot [lindex $spots [spot_index $inst]]
    set distance [expr {(abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "eco_tick: %d new cells placed, at most %.1f um from their spots" [llength $created] $farthest]

# Routing of the nets whose pins changed
proc touched_nets {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

proc route_nets {nets} {
    global_route -start_incremental
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_detail
}

set changed [touched_nets [concat $created [list $chain_to_inst]]]
foreach net $timer_leaves {
    dict set changed [$net getName] $net
}
puts "eco_tick: [dict size $changed] nets routed again"
route_nets $changed

# Hold
# The counter's scan and reset paths are short. Hold is repaired on
# extracted wires, with every other cell locked, and the new buffers' nets
# are routed again.
proc extract_now {} {
    upvar #0 level level
    write_def $::env(OUT).extract.def
    extract_routed $::env(OUT).extract.def $::env(OUT).spef
    read_sdc constraints/$level.func.sdc
    leave_scan_enable_free
}

extract_now
set hold_before [sta::worst_slack -min]
puts [format "eco_tick: worst hold %.1f ps before repair" $hold_before]
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay min -digits 1 -fields {fanout}
if {$hold_before < $hold_margin} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    set buffers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend buffers $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets [touched_nets $buffers]
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_detail
    puts "eco_tick: hold repair added or changed [llength $buffers] cells and routed [dict size $nets] nets again"
    extract_now
    puts [format "eco_tick: worst hold %.1f ps after repair" [sta::worst_slack -min]]
}
report_timing_summary

# Every released cell that is still there keeps its master and place; the
# only released cells gone are fill and decaps.
set resized 0
set moved 0
set gone 0
foreach name [dict keys $released] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[lindex [dict get $released $name] 0] ni $fill_masters} {
            eco_error "released cell $name was removed"
        }
        incr gone
        continue
    }
    lassign [dict get $released $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        puts "eco_tick: $name ($master) moved from $location to [$inst getLocation]"
    }
}
puts "eco_tick: released cells moved $moved, resized $resized, fill and decaps removed $gone"
if {$moved > 0 || $resized > 0} {
    eco_error "released cells changed: $moved moved, $resized resized"
}

# Chain file: the chain that took the counter is longer by its bits, with as
# many more inversions.
set channel [open $::env(CHAINS_IN)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set channel [open $::env(CHAINS) w]
set found 0
foreach line $lines {
    if {[regexp {^(\d+) (\S+) (\d+) (\d+)$} $line -> bit clock flops inversions] && $bit == $chain_bit} {
        set line "$bit $clock [expr {$flops + $counter_bits}] [expr {$inversions + $counter_bits}]"
        incr found
    }
    puts $channel $line
}
close $channel
if {$found != 1} {
    eco_error "chain $chain_bit is not in $::env(CHAINS_IN)"
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
