# export_slice abstract and timing view for the top, one corner a session,
# from the routed slice and its extracted parasitics

source flow/common/open.tcl

# A session holds one corner only: with more, the fast view takes the slow
# clock-to-output and hides hold at the top. The constraints are read again
# once the wires are in, so that port budgets count from this tree.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
report_clock_latency -digits 1
write_timing_model -library_name export_slice_$corner -cell_name export_slice $::env(OUT).lib
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
