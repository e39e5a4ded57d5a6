# export_slice abstract and timing view for the top, one corner a session

source flow/common/open.tcl

# A session holds one corner only: with more, the fast view takes the slow
# clock-to-output and hides hold at the top.
estimate_parasitics -placement
write_timing_model -library_name export_slice_$corner -cell_name export_slice $::env(OUT).lib
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
