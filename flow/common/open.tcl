# Session start for every stage: libraries, design, constraints

set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source flow/common/platform.tcl
source flow/$level/settings.tcl
upvar #0 [dict get {export_slice slice flow_exporter top} $level] setting
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
if {[info commands pnr_hook] eq ""} {
    proc pnr_hook {stage} {}
}

# Libraries
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
# Cell libraries come first, since the first one read sets the units.
foreach lib [cell_libs $corner] {
    read_liberty $lib
}
if {$level eq "export_slice"} {
    foreach lef $memory_lefs {
        read_lef $lef
    }
    foreach lib $memory_libs {
        read_liberty $lib
    }
} else {
    read_lef $::env(SLICE_LEF)
    read_liberty $::env(SLICE_LIB)
}

# Design
if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $level
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Constraints
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
if {$level eq "flow_exporter"} {
    # The platform gives the supply mesh's layers no resistance, which stops
    # the grid's own drop analysis. Values from the kit's extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
set_dont_use [get_lib_cells -quiet $dont_use_patterns]
pnr_hook open
