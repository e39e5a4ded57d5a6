# Filler and decap cells, final checks, and the final database, DEF,
# netlist and parasitics

source flow/common/open.tcl
source flow/common/clock.tcl

set ::clock_tree_built 1
read_sdc $func_sdc

# Fill
# Decaps go first, in every gap they fit, and fillers close the rest.
filler_placement -prefix FILL_ $setting(fill_cells)
global_connect
check_placement -verbose -report_file_name $::env(OUT).placement.rpt

# Checks
set faults 0
drt::check_drc -output_file $::env(OUT).drc.rpt
set channel [open $::env(OUT).drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router DRC markers: $markers"
incr faults $markers
set antennas [check_antennas -report_file $::env(OUT).antenna.rpt]
puts "antenna violations: $antennas"
incr faults $antennas
foreach net {VDD VSS} {
    check_power_grid -net $net
}
pnr_hook final

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# Timing on extracted parasitics
# The final DEF is extracted as the sign-off extracts it, and the
# constraints are read again on the extracted wires.
extract_routed $::env(OUT).def $::env(OUT).spef
read_sdc $func_sdc
report_timing_summary
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach corner_name $corners {
    puts "corner $corner_name"
    report_checks -path_delay max -corner $corner_name -digits 1 -format end
    report_checks -path_delay min -corner $corner_name -digits 1 -format end
}

if {$faults > 0} {
    error "$faults faults in the final checks"
}
