# Clock trees for both clocks, then setup and hold repair at the slow and
# fast corners

source flow/common/open.tcl
source flow/common/clock.tcl

set_routing_layers -signal $setting(min_routing_layer)-$setting(max_routing_layer) \
    -clock $setting(clock_trunk_layers)
set_wire_rc -clock -layer $setting(clock_wire_layer)

# Memory clock pins
# They come off the clock nets here, so that the tree builder balances the
# registers alone, and go onto the register tree at a set depth once it
# stands. A memory clock behind its own clock gate moves with the gate, whose
# clock pin goes onto the tree instead.
set clock_nets [clock_port_nets]
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $setting(memories_on_register_tree)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm CLK]
            set net [$iterm getNet]
        }
        if {[dict exists $clock_nets [$net getName]]} {
            lappend memory_clocks [list $iterm [dict get $clock_nets [$net getName]]]
            $iterm disconnect
        }
    }
}

# Trees
set tree_options [list -buf_list $setting(clock_buffers) -root_buf $setting(clock_root_buffer) \
    -sink_clustering_size $setting(clock_cluster_size) -sink_clustering_max_diameter $setting(clock_cluster_diameter)]
pnr_hook cts
clock_tree_synthesis {*}$tree_options

# A memory's own clock gate drives the macro's clock pin, which loads it with
# some 25 fF. The wrapper's small gate took 110 ps and a 230 ps slew there.
foreach entry $memory_clocks {
    lassign $entry iterm clock
    hang_on_tree $iterm $clock $setting(clock_memory_buffer) $setting(clock_memory_depth)
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $setting(clock_memory_gate)]
    }
}

# Early clock gates, at levels that name them
# Each gate takes its clock from the tree net that feeds its own leaf
# buffer, clock_early_levels buffer levels higher.
if {[info exists setting(clock_early_gates)]} {
    foreach inst [$block getInsts] {
        if {![string match $setting(clock_early_gates) [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set feed [$clock_pin getNet]
        for {set step 0} {$step < $setting(clock_early_levels)} {incr step} {
            set driver [net_driver $feed]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                error "[$inst getName] has no tree buffer $step levels above it"
            }
            set feed [[[$driver getInst] findITerm A] getNet]
        }
        puts "early gate: [$inst getName] from [[$clock_pin getNet] getName] to [$feed getName]"
        $clock_pin disconnect
        $clock_pin connect $feed
    }
}
detailed_placement
source flow/common/scan_order.tcl
estimate_parasitics -placement
report_cts
report_clock_latency -digits 1
report_clock_skew -digits 1

# Port budgets after the tree
# The constraints are read again so that each port's delay counts from the
# mean arrival at the registers of this tree.
set ::clock_tree_built 1
read_sdc $func_sdc
leave_scan_enable_free

# Port buffers
# Every switching port gets a buffer of its own, which the repairs keep. The
# rows kept for them at the floorplan are opened first.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        if {[string match PORT_ROW_* [$row getName]] && [[$row getBBox] yMin] == [$box yMin]
            && [[$row getBBox] xMax] == [$box xMax]} {
            odb::dbBlockage_destroy $blockage
            puts "port rows opened"
            break
        }
    }
}
set port_buffer_options {}
if {[info exists setting(port_buffer)]} {
    lappend port_buffer_options -buffer_cell $setting(port_buffer)
}
buffer_ports -inputs -outputs {*}$port_buffer_options
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
repair_stage
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_summary

write_db $::env(OUT).odb
write_def $::env(OUT).def
