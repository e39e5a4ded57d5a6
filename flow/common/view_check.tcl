# Port slacks of the top, flat or through its timing view, at one corner
# Both ways time the same probe constraints: the functional clocks with their
# uncertainty and derates, and every record and export port with a zero
# delay against its clock's edge, so that each port's slack is what the
# macro leaves of the cycle. VIEW=flat holds both final netlists with their
# parasitics; VIEW=lib holds only the timing view, under a wrapper with the
# same ports.

if {$::env(VIEW) eq "flat"} {
    source flow/common/flat_design.tcl
} else {
    source flow/common/platform.tcl
    foreach lib [cell_libs $::env(CORNER)] {
        read_liberty $lib
    }

    # The wrapper takes the top's port declarations from its netlist.
    set channel [open $::env(TOP_NETLIST)]
    set header {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^module flow_exporter\y} $line]} {
            set inside 1
        }
        if {$inside && [regexp {^\s*wire\y} $line]} {
            break
        }
        if {$inside} {
            lappend header $line
        }
    }
    close $channel
    set ports {}
    foreach line $header {
        if {[regexp {^\s*(input|output)\s+(\[[^]]+\]\s*)?([A-Za-z0-9_]+)\s*;} $line -> direction range name]} {
            lappend ports $name
        }
    }
    if {[llength $ports] < 10} {
        error "port declarations of flow_exporter not found in $::env(TOP_NETLIST)"
    }
    set wrapper $::env(OUT).wrapper.v
    set channel [open $wrapper w]
    puts $channel [string map {"module flow_exporter" "module view_wrapper"} [join $header \n]]
    puts $channel " flow_exporter u_view ([join [lmap port $ports { string cat ".$port" "($port)" }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_liberty $::env(TOP_LIB)
    read_verilog $wrapper
    link_design view_wrapper
}

set ::clock_tree_built 1
set clk_core_period 1000
set clk_inj_period 1280
source constraints/flow_exporter.clocks.sdc
set_propagated_clock [all_clocks]
set groups [dict create clk_core {rec?_valid rec?_data[*] rec?_meta[*] rec?_ready} \
    clk_inj {exp_ready exp_valid exp_data[*] exp_sop exp_eop exp_empty[*]}]
dict for {clock patterns} $groups {
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
}

set channel [open $::env(OUT).tsv w]
set count 0
dict for {clock patterns} $groups {
    foreach port [get_ports $patterns] {
        puts $channel [join [list [get_full_name $port] [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min]] \t]
        incr count
    }
}
close $channel
puts "view check: $::env(VIEW) $::env(CORNER), $count ports"
