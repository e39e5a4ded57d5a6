# flow_exporter, functional mode at the speed grade's clk_core period

set clk_inj_period 1280
set core_port_period $clk_core_period
set sdc_dir [file dirname [info script]]
source $sdc_dir/flow_exporter.clocks.sdc

# Scan off
# Functional mode holds scan_en low: the flops take D and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# Left out only where the timing views are written, since a driver's delay
# would otherwise be counted into every arc of the view.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
    source $sdc_dir/flow_exporter.drive.sdc
}

source $sdc_dir/flow_exporter.ports.sdc

# Idle chains
# With scan_en low no flop takes SI, and scan_out is read only while shifting,
# which the shift mode times at 200 MHz. Setup through the scan ports is
# dropped here; hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
