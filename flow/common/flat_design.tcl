# The top's final netlist with every slice's own final netlist and
# parasitics in place, at one corner; SKIP_SLICE leaves one slice's out

source flow/common/platform.tcl

set corner $::env(CORNER)
set skipped [expr {[info exists ::env(SKIP_SLICE)] ? $::env(SKIP_SLICE) : ""}]

# Libraries
foreach lib [cell_libs $corner] {
    read_liberty $lib
}
foreach lib $memory_libs {
    read_liberty $lib
}

# Netlists
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design flow_exporter

# Parasitics
read_spef $::env(TOP_SPEF)
set slices [get_cells -filter "ref_name == export_slice" *]
if {[llength $slices] != 8} {
    error "expected 8 slices, found [llength $slices]"
}
foreach slice $slices {
    set name [get_full_name $slice]
    if {$name eq $skipped} {
        puts "parasitics of $name left out"
        continue
    }
    read_spef -path $name $::env(SLICE_SPEF)
}
