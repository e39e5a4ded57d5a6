#!/usr/bin/env tclsh
# Approved ASAP7 cells, judged by Liberty (drive, SLVT storage, rising-edge scan twin) and by the kit's CDL, where a four-stack is a same-polarity channel path of four devices from a rail to a stage output.

set flow_home $::env(FLOW_HOME)
set pdk_root $::env(PDK_ROOT)
set out_dir build/celllist
if {[llength $argv] > 0} {
    set out_dir [lindex $argv 0]
}
file mkdir $out_dir

set liberty_dir $flow_home/platforms/asap7/lib/NLDM
set lef_dir $flow_home/platforms/asap7/lef
set cdl_dir $pdk_root/asap7/netlist
set max_stack 3

proc fail {message} {
    puts stderr "cell_list: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc cell_vt {cell} {
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $cell -> vt]} {
        fail "no threshold suffix on $cell"
    }
    return [dict get {L LVT R RVT SL SLVT SRAM SRAM} $vt]
}

# Liberty views
# The slow corner is read because synthesis uses it, and every corner lists the same cells.
set liberty_files [lsort [glob -nocomplain $liberty_dir/asap7sc7p5t_*_SS_*.lib $liberty_dir/asap7sc7p5t_*_SS_*.lib.gz]]
if {[llength $liberty_files] == 0} {
    fail "no Liberty files in $liberty_dir"
}
set liberty [dict create]
foreach path $liberty_files {
    if {![regexp {_(LVT|RVT|SLVT|SRAM)_SS_} [file tail $path] -> file_vt]} {
        fail "no threshold tag in [file tail $path]"
    }
    set text [read_text $path]
    set cell ""
    set pin ""
    foreach {match key value} [regexp -all -inline -line \
            {^\s*(cell|pin|direction|ff|latch|clock_gating_integrated_cell|clocked_on)\s*[(:]\s*"?([^");]*)} $text] {
        set value [string trim $value]
        switch $key {
            cell {
                set cell $value
                if {[cell_vt $cell] ne $file_vt} {
                    fail "$cell found in [file tail $path]"
                }
                dict set liberty $cell {kind logic inputs {} outputs {} clocked_on {}}
            }
            pin {
                set pin $value
            }
            direction {
                if {$value eq "input"} {
                    dict with liberty $cell {lappend inputs $pin}
                } elseif {$value eq "output"} {
                    dict with liberty $cell {lappend outputs $pin}
                }
            }
            ff {
                dict set liberty $cell kind flop
            }
            latch {
                dict set liberty $cell kind latch
            }
            clock_gating_integrated_cell {
                dict set liberty $cell kind clock_gate
            }
            clocked_on {
                dict set liberty $cell clocked_on $value
            }
        }
    }
}

# LEF views
set lef_class [dict create]
foreach path [lsort [glob -nocomplain $lef_dir/asap7sc7p5t_*.lef]] {
    set macro ""
    foreach {match key value} [regexp -all -inline -line {^\s*(MACRO|CLASS)\s+([^;]*)} [read_text $path]] {
        if {$key eq "MACRO"} {
            set macro [string trim $value]
            dict set lef_class $macro CORE
        } elseif {$macro ne ""} {
            dict set lef_class $macro [string trim $value]
        }
    }
}

# Transistor netlists
set devices [dict create]
set netlist_vts {}
foreach {tag vt} {L LVT R RVT SL SLVT SRAM SRAM} {
    set path $cdl_dir/asap7sc7p5t_28_$tag.cdl
    if {![file exists $path]} {
        continue
    }
    lappend netlist_vts $vt
    set subckt ""
    set line_number 0
    foreach line [split [read_text $path] \n] {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "*"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set first [string toupper [lindex $words 0]]
        if {$first eq ".SUBCKT"} {
            set subckt [lindex $words 1]
            dict set devices $subckt ports [lrange $words 2 end]
            dict set devices $subckt list {}
        } elseif {$first eq ".ENDS"} {
            set subckt ""
        } elseif {$subckt ne "" && [string match M* $first] && [llength $words] >= 6} {
            lassign $words name drain gate source bulk model
            if {[string match -nocase nmos* $model]} {
                set type n
            } elseif {[string match -nocase pmos* $model]} {
                set type p
            } else {
                fail "[file tail $path]:$line_number: unknown device model $model"
            }
            dict with devices $subckt {lappend list [list $name $type $drain $gate $source]}
        } else {
            fail "[file tail $path]:$line_number: unparsed line: $line"
        }
    }
}
if {[llength $netlist_vts] == 0} {
    fail "no cell netlists in $cdl_dir"
}

# Series stacks
# A node continues a stack only when it touches nothing but channels of that
# polarity: no gate, no port and no channel of the other type. Any other
# non-rail node ends the stack as a stage output, so pass gates and clocked
# inverters in flops are counted per stage, as the yield rule means.
proc longest_stack {cell type} {
    global devices
    set ports [dict get $devices $cell ports]
    set rails {VDD VSS}
    set touches [dict create]
    set edges [dict create]
    foreach device [dict get $devices $cell list] {
        lassign $device name device_type drain gate source
        dict lappend touches $gate gate
        dict lappend touches $drain $device_type
        dict lappend touches $source $device_type
        if {$device_type eq $type && $drain ne $source} {
            dict lappend edges $drain [list $source $name $gate]
            dict lappend edges $source [list $drain $name $gate]
        }
    }
    set best [list 0 {}]
    foreach rail $rails {
        if {![dict exists $edges $rail]} {
            continue
        }
        set result [stack_search $rail $rails $ports $touches $edges $type [list $rail] [list $rail]]
        if {[lindex $result 0] > [lindex $best 0]} {
            set best $result
        }
    }
    return $best
}

proc stack_search {node rails ports touches edges type visited path} {
    set best [list 0 {}]
    foreach edge [dict get $edges $node] {
        lassign $edge next name gate
        if {$next in $visited || $next in $rails} {
            continue
        }
        set next_path [concat $path [list $gate $next]]
        set series [expr {$next ni $ports && [lsort -unique [dict get $touches $next]] eq $type}]
        if {!$series} {
            set result [list [expr {[llength $next_path] / 2}] $next_path]
        } elseif {[dict exists $edges $next]} {
            set result [stack_search $next $rails $ports $touches $edges $type [concat $visited [list $next]] $next_path]
        } else {
            set result [list 0 {}]
        }
        if {[lindex $result 0] > [lindex $best 0]} {
            set best $result
        }
    }
    return $best
}

# Scan twins
proc scan_flop {cell} {
    global liberty
    set inputs [dict get $liberty $cell inputs]
    return [expr {"SE" in $inputs && "SI" in $inputs}]
}

proc scan_twin {cell} {
    global liberty
    if {![regexp {x([0-9p]+)[A-Za-z]*_ASAP7_75t_(\w+)$} $cell -> size tag]} {
        return ""
    }
    set inputs [lsort [concat [dict get $liberty $cell inputs] SE SI]]
    dict for {other view} $liberty {
        if {[dict get $view kind] ne "flop" || ![scan_flop $other]} {
            continue
        }
        if {![string match *x${size}_ASAP7_75t_$tag $other]} {
            continue
        }
        if {[lsort [dict get $view inputs]] eq $inputs
                && [dict get $view outputs] eq [dict get $liberty $cell outputs]
                && [dict get $view clocked_on] eq [dict get $liberty $cell clocked_on]} {
            return $other
        }
    }
    return ""
}

# Classify every cell
set cells [lsort -unique [concat [dict keys $liberty] [dict keys $lef_class]]]
set reasons_in_order {no_netlist no_timing sub_x1 stack4 slvt_storage scan}
set class [dict create]
set reasons [dict create]
set details [dict create]
set stack_lines {}
foreach cell $cells {
    set vt [cell_vt $cell]
    set lef [expr {[dict exists $lef_class $cell] ? [dict get $lef_class $cell] : ""}]
    if {[string match "CORE SPACER*" $lef] || [string match "CORE WELLTAP*" $lef]} {
        set kind physical
    } elseif {[string match "CORE TIE*" $lef]} {
        set kind tie
    } elseif {[dict exists $liberty $cell]} {
        set kind [dict get $liberty $cell kind]
    } else {
        set kind unknown
    }
    dict set class $cell $kind
    set found {}
    set detail {}

    # Fill and tap cells hold no transistors, and the kit netlists leave some of them out.
    set needs_netlist [expr {$kind ne "physical" || [string match DECAP* $cell]}]
    if {$vt ni $netlist_vts} {
        lappend found no_netlist
        lappend detail "the kit has no $vt netlist"
    } elseif {$needs_netlist && ![dict exists $devices $cell]} {
        lappend found no_netlist
        lappend detail "no subcircuit in the kit netlist"
    }
    if {$kind ni {physical tie} && ![dict exists $liberty $cell]} {
        lappend found no_timing
        lappend detail "no Liberty view"
    }
    if {$kind ni {physical tie} && [regexp {x(p[0-9]+)[A-Za-z]*_ASAP7_75t_} $cell -> size]} {
        lappend found sub_x1
        lappend detail "drive x$size"
    }
    if {[dict exists $devices $cell]} {
        lassign [longest_stack $cell n] n_depth n_path
        lassign [longest_stack $cell p] p_depth p_path
        lappend stack_lines [format "%-28s n=%d p=%d  n: %s  p: %s" $cell $n_depth $p_depth $n_path $p_path]
        if {$n_depth > $max_stack} {
            lappend found stack4
            lappend detail "NMOS stack $n_depth ([join $n_path -])"
        }
        if {$p_depth > $max_stack} {
            lappend found stack4
            lappend detail "PMOS stack $p_depth ([join $p_path -])"
        }
    }
    if {$vt eq "SLVT" && $kind in {flop latch clock_gate}} {
        lappend found slvt_storage
        lappend detail "SLVT $kind"
    }
    if {$kind eq "flop" && [dict exists $liberty $cell]} {
        if {[scan_flop $cell]} {
            if {[dict get $liberty $cell clocked_on] ne "CLK"} {
                lappend found scan
                lappend detail "falling-edge scan flop, chains use SDFH"
            }
        } else {
            set twin [scan_twin $cell]
            if {$twin eq "" || [string match !* [dict get $liberty $cell clocked_on]]} {
                lappend found scan
                lappend detail "no rising-edge scan twin"
            } else {
                dict set details $cell twin $twin
            }
        }
    }
    dict set reasons $cell [lsort -unique $found]
    dict set details $cell text [join $detail "; "]
}

# A flop is kept only if its twin is kept too.
foreach cell $cells {
    if {[dict exists $details $cell twin] && [llength [dict get $reasons $cell]] == 0} {
        set twin [dict get $details $cell twin]
        if {[llength [dict get $reasons $twin]] > 0} {
            dict set reasons $cell scan
            dict set details $cell text "scan twin $twin is excluded"
        }
    }
}

set approved {}
set excluded {}
foreach cell $cells {
    if {[llength [dict get $reasons $cell]] == 0} {
        lappend approved $cell
    } else {
        lappend excluded $cell
    }
}

# Don't-use patterns
# A base name whose every threshold variant is excluded becomes one pattern,
# and the SRAM threshold one more; each pattern is checked against the kept cells.
set bases [dict create]
foreach cell $cells {
    regexp {^(.*_ASAP7_75t_)} $cell -> base
    dict lappend bases $base $cell
}
set patterns {}
if {"SRAM" ni $netlist_vts} {
    lappend patterns *_ASAP7_75t_SRAM
}
dict for {base members} $bases {
    set kept 0
    foreach member $members {
        if {$member in $approved} {
            incr kept
        }
    }
    if {$kept == 0} {
        lappend patterns ${base}*
        continue
    }
    foreach member $members {
        if {$member ni $approved && ![string match *_ASAP7_75t_SRAM $member]} {
            lappend patterns $member
        }
    }
}
set patterns [lsort -unique $patterns]
foreach pattern $patterns {
    foreach cell $approved {
        if {[string match $pattern $cell]} {
            fail "pattern $pattern would bar approved cell $cell"
        }
    }
}
foreach cell $excluded {
    set covered 0
    foreach pattern $patterns {
        if {[string match $pattern $cell]} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        fail "no pattern bars $cell"
    }
}

# Outputs
set header "# Generated by scripts/cell_list.tcl from the installed ASAP7 library and kit netlists; do not edit."
set channel [open $out_dir/approved.txt w]
puts $channel $header
puts $channel "# cell threshold class"
foreach cell $approved {
    puts $channel [format "%-28s %-4s %s" $cell [cell_vt $cell] [dict get $class $cell]]
}
close $channel

set channel [open $out_dir/dont_use.txt w]
puts $channel "# Generated by scripts/cell_list.tcl; cells outside the approved list, for synthesis and placement."
puts $channel [join $patterns \n]
close $channel

set channel [open $out_dir/excluded.txt w]
puts $channel "# cell reasons detail"
foreach cell $excluded {
    puts $channel [format "%-28s %-22s %s" $cell [join [dict get $reasons $cell] ,] [dict get $details $cell text]]
}
close $channel

set channel [open $out_dir/stacks.txt w]
puts $channel "# longest series stack per polarity, rail first, as gate and node pairs"
puts $channel [join $stack_lines \n]
close $channel

# Summary
set primary [dict create]
set any [dict create]
foreach reason $reasons_in_order {
    dict set primary $reason 0
    dict set any $reason 0
}
foreach cell $excluded {
    set cell_reasons [dict get $reasons $cell]
    foreach reason $reasons_in_order {
        if {$reason in $cell_reasons} {
            dict incr primary $reason
            break
        }
    }
    foreach reason $cell_reasons {
        dict incr any $reason
    }
}
set by_class [dict create]
foreach cell $approved {
    dict incr by_class "[cell_vt $cell] [dict get $class $cell]"
}
set channel [open $out_dir/summary.txt w]
puts $channel "library cells     [llength $cells]"
puts $channel "approved          [llength $approved]"
puts $channel "excluded          [llength $excluded]"
puts $channel "don't-use patterns [llength $patterns]"
puts $channel ""
puts $channel [format "%-14s %8s %8s" reason first any]
foreach reason $reasons_in_order {
    puts $channel [format "%-14s %8d %8d" $reason [dict get $primary $reason] [dict get $any $reason]]
}
puts $channel ""
puts $channel "approved by threshold and class"
foreach key [lsort [dict keys $by_class]] {
    puts $channel [format "  %-22s %4d" $key [dict get $by_class $key]]
}
close $channel
puts [read_text $out_dir/summary.txt]
