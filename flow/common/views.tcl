# Abstract, timing view and constraints of a routed level, one corner and
# one mode a session, from its extracted parasitics

set own_constraints 1
source flow/common/open.tcl

# A session holds one corner only: with more, the fast view takes the slow
# clock-to-output and hides hold at the level above. The mode's constraints
# are the only ones read, once the wires are in, so that port budgets count
# from this tree.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_spef $::env(SPEF)
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
read_sdc $sdc
report_clock_latency -digits 1

if {$mode eq "func"} {
    write_timing_model -library_name ${level}_$corner -cell_name $level $::env(OUT).lib
    if {[info exists ::env(ABSTRACT)]} {
        write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
    }
}

# The mode's constraints as this layout resolves them, with every port
# budget counted from the register named as its reference
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -digits 4 $::env(SDC_OUT)
}
