# export_slice, scan shift at 200 MHz

set clk_core_period 5000
set clk_inj_period 5000
# Core port budgets as at the 1.0 GHz grade
set core_port_period 1000
set sdc_dir [file dirname [info script]]
source $sdc_dir/export_slice.clocks.sdc

# Shift
# The tester holds scan_en high for the whole shift, so every flop takes SI
# and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
# Left out only where the slice's timing views are written, since a driver's
# delay would otherwise be counted into every arc of the view.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
    source $sdc_dir/export_slice.drive.sdc
}

source $sdc_dir/export_slice.ports.sdc
