# Worst setup of the scan ports' paths under one written constraint file, on
# a routed level with its parasitics: LEVEL, IN_DB, SPEF, SDC (and SLICE_LEF,
# SLICE_VIEWS at the top) as for the views stage, run with the router
# (make scan-port-setup)

set own_constraints 1
source flow/common/open.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach {label option pattern} {inputs -from scan_in* outputs -to scan_out*} {
    set paths [find_timing_paths $option [get_ports $pattern] -path_delay max -sort_by_slack \
        -group_path_count 10000 -endpoint_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts "SCAN $label setup paths [llength $paths] worst $worst"
}
