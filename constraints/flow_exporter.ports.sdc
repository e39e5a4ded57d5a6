# flow_exporter port budgets, shared by the modes

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the registers, so the real
# clock is named rather than a virtual one (Clock definition: the create_clock
# command, section 3.5).

# Record streams
set record_inputs [get_ports {rec?_valid rec?_data[*] rec?_meta[*]}]
set record_ready [get_ports {rec?_ready}]
set_input_delay {*}[at_mean_arrival clk_core] -max 400 $record_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $record_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 450 $record_ready
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $record_ready

# Export bus
set export_ready [get_ports exp_ready]
set export_outputs [get_ports {exp_valid exp_data[*] exp_sop exp_eop exp_empty[*]}]
set_input_delay {*}[at_mean_arrival clk_inj] -max 580 $export_ready
set_input_delay {*}[at_mean_arrival clk_inj] -min 0 $export_ready
set_output_delay {*}[at_mean_arrival clk_inj] -max 640 $export_outputs
set_output_delay {*}[at_mean_arrival clk_inj] -min 0 $export_outputs

# Resets
# rst_core_n and rst_inj_n are asynchronous and go only to the first stage of
# their two-flop synchronizers. The release must reach that stage within one
# cycle of its clock, and has no hold relation to any edge.
# The input delay of 0 only names the clock each input is released into, so
# the synchronizer's first stage is a constrained endpoint; the bound below
# is what times it.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_inj [get_ports rst_inj_n]
set_max_delay $core_port_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1280 -ignore_clock_latency -from [get_ports rst_inj_n]
set_false_path -hold -from [get_ports {rst_core_n rst_inj_n}]

# Scan
# scan_in and scan_out bit s*9+k is chain k of slice s: chains 0 to 7 shift on
# clk_core and chain 8 on clk_inj. Bits 72 to 75 are the top's core chains
# and 76 and 77 its inject chains. The tester gets 30% of the 5 ns shift
# cycle on each side, the slices 40%, and the top's wires the rest.
set core_scan {}
set inject_scan {}
for {set bit 0} {$bit < 78} {incr bit} {
    if {($bit < 72 && $bit % 9 == 8) || $bit >= 76} {
        lappend inject_scan $bit
    } else {
        lappend core_scan $bit
    }
}
set scan_budget 1500
foreach {clock bits} [list clk_core $core_scan clk_inj $inject_scan] {
    set scan_inputs [get_ports [lmap bit $bits { string cat "scan_in\[$bit\]" }]]
    set scan_outputs [get_ports [lmap bit $bits { string cat "scan_out\[$bit\]" }]]
    set_input_delay {*}[at_mean_arrival $clock] -max $scan_budget $scan_inputs
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_inputs
    set_output_delay {*}[at_mean_arrival $clock] -max $scan_budget $scan_outputs
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_outputs
}
