# Flat timing of the whole design: the top's final netlist with every slice's
# own final netlist and parasitics in place, one corner a session

source flow/common/flat_design.tcl

# Constraints on the built trees
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/flat_timing.sdc"}]

# Every net with a driver must carry parasitics, or the figures mean little.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> listed pins]} {
    error "annotation report not understood"
}
# Outputs that drive nothing have no parasitics and need none.
set unannotated 0
foreach name [split [string trim $pins] \n] {
    set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
        puts "unannotated load-bearing net at $name"
    }
}
puts "unannotated drivers: $listed, of which with loads: $unannotated"

# Clock arrival at every register of both levels
# Each register's latency is taken midway between its early and late
# arrival. The sign-off's own skew and latency figures count the top's
# registers only, so these add the slices' registers behind their trees.
proc register_latency {pin clock} {
    with_output_to_variable text {
        report_arrival -digits 3 $pin
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc summary {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count $low $mean $high]
}

foreach clock {clk_core clk_inj} {
    set top_latency {}
    set slice_latency {}
    set top_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] > 0} continue
        set latency [register_latency $pin $clock]
        if {[string match u_slice_* [get_full_name $pin]]} {
            lappend slice_latency $latency
        } else {
            lappend top_latency $latency
            dict set top_pins [get_full_name $pin] $latency
        }
    }
    foreach {part values} [list top $top_latency slices $slice_latency both [concat $top_latency $slice_latency]] {
        lassign [summary $values] count low mean high
        puts [format "CLOCK %s %s %s registers %d latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f skew_ps %.1f" \
            $corner $clock $part $count $low $mean $high [expr {$high - $low}]]
    }

    # Top registers on port paths, against the mean of the top's registers
    lassign [summary $top_latency] count low top_mean high
    set port_registers {}
    set inputs [all_inputs -no_clocks]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        lappend port_registers [get_full_name [get_cells -of_objects $end]]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        lappend port_registers [get_full_name [get_cells -of_objects $start]]
    }
    set worst 0.0
    set worst_name ""
    foreach name [lsort -unique $port_registers] {
        foreach candidate [list "$name/CLK"] {
            if {[dict exists $top_pins $candidate]} {
                set offset [expr {[dict get $top_pins $candidate] - $top_mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_name $candidate
                }
            }
        }
    }
    puts [format "CLOCK %s %s port_registers %d farthest_from_mean_ps %+.1f at %s" \
        $corner $clock [llength [lsort -unique $port_registers]] $worst $worst_name]
}

# Figures
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -digits 1 -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -digits 1 -group_path_count 3 -format full_clock_expanded
# Judgement
# Paths between registers, in either level or across the boundary, must
# meet setup and hold here. Paths from and to the top's ports are reported
# only: in a flat run their budgets count from the mean arrival over the
# registers of both levels, about 10 ps ahead of the top's own registers,
# while the specification and the top's sign-off count them from the top's.
proc worst_paths {delay} {
    set internal ""
    set port ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 50000 -endpoint_path_count 1 -sort_by_slack] {
        set at_port [expr {[get_property [get_property $path startpoint] is_port] || \
            [get_property [get_property $path endpoint] is_port]}]
        if {$at_port && $port eq ""} {
            set port [get_property $path slack]
        }
        if {!$at_port && $internal eq ""} {
            set internal [get_property $path slack]
            set internal_end [get_full_name [get_property $path endpoint]]
        }
        if {$internal ne "" && $port ne ""} {
            break
        }
    }
    if {$internal eq ""} {
        error "no path between registers among the worst $delay paths"
    }
    return [list $internal $port $internal_end]
}
lassign [worst_paths max] setup setup_port setup_end
lassign [worst_paths min] hold hold_port hold_end
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "FLAT %s setup_wns_ps %.1f hold_wns_ps %.1f between registers, at %s and %s" \
    $corner $setup $hold $setup_end $hold_end]
puts [format "FLAT %s ports setup_wns_ps %s hold_wns_ps %s, all paths setup_tns_ps %.1f hold_tns_ps %.1f, unannotated %d" \
    $corner $setup_port $hold_port $setup_tns $hold_tns $unannotated]

set faults {}
if {$unannotated > 0} {
    lappend faults "$unannotated drivers without parasitics"
}
if {$setup < 0} {
    lappend faults "setup slack $setup ps"
}
if {$hold < 0} {
    lappend faults "hold slack $hold ps"
}
if {[llength $faults] > 0} {
    error "FLAT $corner FAIL: [join $faults {, }]"
}
puts "FLAT $corner PASS"
