# export_slice port budgets, shared by the modes

source /opt/signoff/sdc.tcl

# Port budgets
# Every slice port has a flop behind it, and the top has a flop at the other
# end: flight registers in the north band drive the slice inputs, and the
# export arbiter and distributor capture the outputs. One cycle of the port's
# clock is shared between the two levels.
#
# The top's part is the longer one. A south-row slice sits one north row plus
# a channel (about 150 um) below the band, reached on M7 with a repeater in
# the channel between the rows: clock-to-output about 60 ps, two drivers and
# 150 um of M7 about 150 ps, 50 ps for the skew between the top's tree and the
# slice's, 5% derate on all of it, about 280 ps in all. The slice's part is
# the pin wire and at most a buffer in front of its port register, about
# 100 ps with setup. We give the top 60% of the period and the slice 40%, less
# the uncertainty, so both keep margin:
#
#   clk_core 1000 ps: input and output delay 600 ps, slice keeps 370 ps
#   clk_core  909 ps: input and output delay 545 ps, slice keeps 334 ps
#   clk_inj  1280 ps: input and output delay 768 ps, slice keeps 474 ps
#
# Hold: the top's flight register launches no earlier than its clock-to-output
# at the fast corner, so inputs get -min 30 ps. Outputs get -min 0, which asks
# the slice to hold its outputs past the top's hold window with no credit for
# the top's wire. Budgets count from the mean clock arrival at the slice's
# registers, as the top's own do, so the real clock is named rather than a
# virtual one (Clock definition: the create_clock command, section 3.5).
set top_share 0.6
set input_min 30
set output_min 0

# Core side
set core_inputs [get_ports {rec_valid rec_data[*] rec_meta[*] export_time[*] rst_core}]
set core_outputs [get_ports rec_credit]
set core_budget [expr {round($top_share * $core_port_period)}]
set_input_delay {*}[at_mean_arrival clk_core] -max $core_budget $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min $input_min $core_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $core_budget $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min $output_min $core_outputs

# Inject side
set inject_inputs [get_ports {queue_grant queue_credit rst_inj}]
set inject_outputs [get_ports {queue_pending queue_words[*] queue_valid queue_data[*] queue_sop queue_eop queue_empty[*]}]
set inject_budget [expr {round($top_share * 1280)}]
set_input_delay {*}[at_mean_arrival clk_inj] -max $inject_budget $inject_inputs
set_input_delay {*}[at_mean_arrival clk_inj] -min $input_min $inject_inputs
set_output_delay {*}[at_mean_arrival clk_inj] -max $inject_budget $inject_outputs
set_output_delay {*}[at_mean_arrival clk_inj] -min $output_min $inject_outputs

# Scan
# Chains 0 to 7 shift on clk_core and chain 8 on clk_inj. The top passes them
# straight to its south-edge ports, so the slice gets 40% of the 5 ns shift
# cycle on each side and the tester and the top's wires the rest.
set scan_budget 2000
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}[at_mean_arrival clk_core] -max $scan_budget $core_scan_in
set_input_delay {*}[at_mean_arrival clk_core] -min $input_min $core_scan_in
set_output_delay {*}[at_mean_arrival clk_core] -max $scan_budget $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min $output_min $core_scan_out
set_input_delay {*}[at_mean_arrival clk_inj] -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival clk_inj] -min $input_min [get_ports {scan_in[8]}]
set_output_delay {*}[at_mean_arrival clk_inj] -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}[at_mean_arrival clk_inj] -min $output_min [get_ports {scan_out[8]}]
