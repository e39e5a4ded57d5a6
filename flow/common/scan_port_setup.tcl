# Worst setup of the scan ports' paths under one written constraint file, on
# a routed level with its parasitics: LEVEL, IN_DB, SPEF, SDC (and SLICE_LEF,
# SLICE_VIEWS at the top) as for the views stage, run with the router

set own_constraints 1
source flow/common/open.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach {label option} {inputs -from outputs -to} {
    set ports [get_ports [expr {$label eq "inputs" ? "scan_in*" : "scan_out*"}]]
    set paths [find_timing_paths $option $ports -path_delay max -group_path_count 10000 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts "SCAN $label setup paths [llength $paths] worst [expr {$worst eq "" ? "none" : $worst}]"
}
