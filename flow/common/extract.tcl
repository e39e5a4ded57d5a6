# Extraction of a routed level from its DEF, with the kit's rules

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$::env(LEVEL) eq "export_slice"} {
    foreach lef $memory_lefs {
        read_lef $lef
    }
} else {
    read_lef $::env(SLICE_LEF)
}
read_def $::env(EXTRACT_DEF)

# Cut resistance
# The technology LEF gives the cut layers none. The platform's RC settings
# give each cut's resistance in kohm for the timer's estimates; the
# extractor reads it from the layer.
set channel [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    error "no via resistance found in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
