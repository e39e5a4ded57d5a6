# Synthesis of one level with gatesyn on the approved ASAP7 cells at the slow corner

set usage "gatesyn tools/synth.tcl -top T -source FILE.. ?-files LIST? ?-libdir DIR? -sdc SDC -out NETLIST -stages DIR -dont_use FILE ?-blackbox M..? ?-parameter NAME=VALUE..? ?-lib FILE..? ?-sdc_dir DIR? ?-leak_price K? ?-threads N?"
set options [dict create -source {} -files {} -libdir {} -blackbox {} -parameter {} -lib {} -sdc_dir {} -leak_price {} -threads 4]
foreach {key value} $argv {
    if {$key in {-source -blackbox -parameter -lib}} {
        dict lappend options $key $value
    } elseif {$key in {-top -files -libdir -sdc -out -stages -dont_use -sdc_dir -leak_price -threads}} {
        dict set options $key $value
    } else {
        error "synth.tcl: unknown option $key\n$usage"
    }
}
foreach key {-top -sdc -out -stages -dont_use} {
    if {![dict exists $options $key]} {
        error "synth.tcl: $key is required\n$usage"
    }
}
set top [dict get $options -top]
set_thread_count [dict get $options -threads]

# Libraries
# Standard cells come first because the first Liberty sets the units (ps);
# the macros' views are in ns and follow.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth.tcl: expected one $group $vt SS library, found [llength $found]"
        }
        lappend cell_libs [lindex $found 0]
    }
}
read_liberty $cell_libs
set macro_libs {}
foreach macro {fakeram_32x46 fakeram_256x128 fakeregfile_64x64} {
    lappend macro_libs $lib_dir/$macro.lib
}
read_liberty [concat $macro_libs [dict get $options -lib]]

# Approved cells
# Scan flops are kept out here and come in at the scan swap after the floorplan.
# Patterns for cells of libraries that are not read here (SRAM threshold,
# multi-bit flops) are dropped to keep the log readable.
set channel [open [dict get $options -dont_use] r]
set patterns {SDFH*_ASAP7_75t_*}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend patterns $line
    }
}
close $channel
set dont_use {}
set barred 0
foreach pattern $patterns {
    set matched [llength [get_lib_cells -quiet $pattern]]
    if {$matched > 0} {
        lappend dont_use $pattern
        incr barred $matched
    }
}
if {$barred == 0} {
    error "synth.tcl: no cell of [dict get $options -dont_use] is in the libraries"
}
set_dont_use $dont_use
puts "synth.tcl: [llength $dont_use] of [llength $patterns] don't-use patterns bar $barred library cells"
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
# The project's behavioural macro models are for simulation only; synthesis
# must see the macros as Liberty cells.
set sources [dict get $options -source]
if {[dict get $options -files] ne ""} {
    set channel [open [dict get $options -files] r]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend sources $line
        }
    }
    close $channel
}
if {[llength $sources] == 0} {
    error "synth.tcl: no sources\n$usage"
}
foreach source $sources {
    if {[string match */macros/* $source] || [string match macros/* $source]} {
        error "synth.tcl: $source is a behavioural macro model"
    }
}
set read_options [list -top $top]
if {[dict get $options -libdir] ne ""} {
    lappend read_options -library_dir [dict get $options -libdir] -include [dict get $options -libdir]
}
foreach module [dict get $options -blackbox] {
    lappend read_options -blackbox $module
}
foreach parameter [dict get $options -parameter] {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$sources

# Constraints
if {[dict get $options -sdc_dir] ne ""} {
    read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]
} else {
    read_sdc [dict get $options -sdc]
}

# Clock gates
# An instantiated gate whose enable turns out constant would be removed, so
# every gate of the source is held as placed.
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates held"

# Threshold mix
# SLVT logic must stay within the specification's share of logic instances.
# A leak price above the default 0.04 makes SLVT twins count as larger, which
# lowers the share at some cost in period on paths that are short of time.
if {[dict get $options -leak_price] ne ""} {
    set_layout_estimate -figures [list leak_price [dict get $options -leak_price]]
}

# Build
file mkdir [dict get $options -stages]
synthesize -stages [dict get $options -stages]

# Results
report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 5
write_netlist [dict get $options -out]
