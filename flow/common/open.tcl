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
if {$level eq "export_slice"} {
    foreach lef $memory_lefs {
        read_lef $lef
    }
} else {
    read_lef $::env(SLICE_LEF)
}

# Corners
# Stages from the clock tree on time the slow and the fast corner together.
# Cell libraries come first, since the first one read sets the units.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner_name $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner $corner_name]
    }
    foreach lib [cell_libs $corner_name] {
        read_liberty {*}$corner_option $lib
    }
    if {$level eq "export_slice"} {
        foreach lib $memory_libs {
            read_liberty {*}$corner_option $lib
        }
    } else {
        read_liberty {*}$corner_option $::env(SLICE_VIEWS)/export_slice_$corner_name.lib
    }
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
# The layout is built and repaired for the 1.1 GHz speed grade. The 1.0 GHz
# grade is judged on the same layout, with its own constraints.
# A session that writes a mode's constraints sets own_constraints and reads
# that mode's files alone: read_sdc adds to what is loaded, so exceptions of
# another mode that the mode's own files do not name would stay.
set func_sdc constraints/${level}_1100.func.sdc
if {![info exists own_constraints]} {
    read_sdc $func_sdc
}
source $platform_dir/setRC.tcl
if {$level eq "flow_exporter"} {
    # The platform gives the supply mesh's layers no resistance, which stops
    # the grid's own drop analysis. Values from the kit's extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
set_dont_use [get_lib_cells -quiet $dont_use_patterns]
pnr_hook open
