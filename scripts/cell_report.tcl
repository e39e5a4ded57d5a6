#!/usr/bin/env tclsh
# Cell-list report of a gate-level netlist: instance counts, unapproved cells and the SLVT share of logic.

set usage "usage: cell_report.tcl ?-list FILE? ?-top MODULE? ?-block MODULE ...? ?-limit PERCENT? ?-out FILE? NETLIST"
set list_file [file join [file dirname [file dirname [file normalize [info script]]]] constraints approved_cells.txt]
set top ""
set blocks {export_slice}
set block_given 0
set limit_percent 35
set out_file ""
set netlist ""
while {[llength $argv] > 0} {
    set argv [lassign $argv word]
    switch -- $word {
        -list { set argv [lassign $argv list_file] }
        -top { set argv [lassign $argv top] }
        -block {
            if {!$block_given} {
                set blocks {}
                set block_given 1
            }
            set argv [lassign $argv block]
            lappend blocks $block
        }
        -limit { set argv [lassign $argv limit_percent] }
        -out { set argv [lassign $argv out_file] }
        default {
            if {$netlist ne "" || [string match -* $word]} {
                puts stderr $usage
                exit 2
            }
            set netlist $word
        }
    }
}
if {$netlist eq ""} {
    puts stderr $usage
    exit 2
}
set macro_patterns {fakeram* fakeregfile*}

set report_lines {}
set failures {}
proc say {line} {
    global report_lines
    puts $line
    lappend report_lines $line
}
proc finish {} {
    global report_lines failures out_file
    foreach failure $failures {
        say "FAIL $failure"
    }
    if {[llength $failures] == 0} {
        say "CELL REPORT PASS"
    } else {
        say "CELL REPORT FAIL"
    }
    if {$out_file ne ""} {
        file mkdir [file dirname $out_file]
        set channel [open $out_file w]
        puts $channel [join $report_lines \n]
        close $channel
    }
    exit [expr {[llength $failures] > 0}]
}

# Approved list
if {![file readable $list_file]} {
    lappend failures "approved list $list_file not readable"
    finish
}
set approved [dict create]
set channel [open $list_file r]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line cell vt class
    if {$class eq ""} {
        lappend failures "approved list line not understood: $line"
        continue
    }
    dict set approved $cell [list $vt $class]
}
close $channel
if {[dict size $approved] == 0} {
    lappend failures "approved list $list_file holds no cells"
}

# Netlist text
if {![file readable $netlist]} {
    lappend failures "netlist $netlist not readable"
    finish
}
set channel [open $netlist r]
if {[string match *.gz $netlist]} {
    zlib push gunzip $channel
}
set text [read $channel]
close $channel
say "netlist  $netlist"
say "list     $list_file"

# Removes every match of a pattern but keeps its line breaks, so line numbers stay right.
proc blank_matches {text pattern} {
    set result ""
    set start 0
    foreach range [regexp -all -indices -inline $pattern $text] {
        lassign $range first last
        append result [string range $text $start [expr {$first - 1}]]
        append result [regsub -all {[^\n]} [string range $text $first $last] ""]
        set start [expr {$last + 1}]
    }
    append result [string range $text $start end]
    return $result
}

# Escaped names go first, as they may hold comment marks or semicolons.
regsub -all {\\\S+} $text {escaped_name} text
set text [blank_matches $text {/\*.*?\*/}]
regsub -all {//[^\n]*} $text {} text
set text [blank_matches $text {\(\*.*?\*\)}]
regsub -all -line {^\s*`.*$} $text {} text
regsub -all {\mendmodule\M} $text {;endmodule;} text

# Statements
array set module_counts {}
set declarations {input output inout wire reg tri tri0 tri1 supply0 supply1 wand wor logic parameter localparam assign specparam defparam}
set module ""
set line_number 1
foreach statement [split $text ";"] {
    set start_line $line_number
    incr line_number [regexp -all {\n} $statement]
    set trimmed [string trim $statement]
    if {$trimmed eq ""} {
        continue
    }
    set leading [expr {[string length $statement] - [string length [string trimleft $statement]]}]
    incr start_line [regexp -all {\n} [string range $statement 0 [expr {$leading - 1}]]]
    set keyword [lindex [regexp -inline {^[A-Za-z_][\w$]*} $trimmed] 0]
    if {$keyword eq "module"} {
        if {$module ne "" || ![regexp {^module\s+([A-Za-z_][\w$]*)} $trimmed -> module]} {
            lappend failures "line $start_line: unparsed module header: [string range $trimmed 0 79]"
            set module ""
            continue
        }
        if {[info exists module_counts($module)]} {
            lappend failures "line $start_line: module $module defined twice"
        }
        set module_counts($module) [dict create]
        continue
    }
    if {$keyword eq "endmodule"} {
        if {$module eq ""} {
            lappend failures "line $start_line: endmodule without module"
        }
        set module ""
        continue
    }
    if {$module eq ""} {
        lappend failures "line $start_line: statement outside a module: [string range $trimmed 0 79]"
        continue
    }
    if {$keyword in $declarations} {
        continue
    }
    set open [string first "(" $trimmed]
    if {$open > 0 && [string index $trimmed end] eq ")"} {
        set head [string range $trimmed 0 [expr {$open - 1}]]
        if {[string first "#" $head] >= 0} {
            set matched [regexp {^([A-Za-z_][\w$]*)\s*#\s*\((?:[^()]|\([^()]*\))*\)\s*(\S+(?:\s*\[[^\]]*\])?)\s*\(} $trimmed -> type name]
        } else {
            set words [regexp -all -inline {\S+} $head]
            set type [lindex $words 0]
            set name [join [lrange $words 1 end] ""]
            set matched [expr {[llength $words] >= 2 && [regexp {^[A-Za-z_][\w$]*$} $type]}]
        }
        if {$matched && [regexp {^(?:[A-Za-z_][\w$]*|escaped_name)(?:\[(\d+):(\d+)\])?$} [string map {" " ""} $name] -> high low]} {
            set copies 1
            if {$high ne ""} {
                set copies [expr {abs($high - $low) + 1}]
            }
            dict incr module_counts($module) $type $copies
            continue
        }
    }
    lappend failures "line $start_line: unparsed statement: [string range [regsub -all {\s+} $trimmed " "] 0 79]"
}
if {$module ne ""} {
    lappend failures "module $module has no endmodule"
}
if {[array size module_counts] == 0} {
    lappend failures "no module in $netlist"
    finish
}

# Top module
set instantiated {}
foreach name [array names module_counts] {
    dict for {type count} $module_counts($name) {
        lappend instantiated $type
    }
}
if {$top eq ""} {
    set candidates {}
    foreach name [lsort [array names module_counts]] {
        if {$name ni $instantiated} {
            lappend candidates $name
        }
    }
    if {[llength $candidates] != 1} {
        lappend failures "top module not clear (candidates: $candidates); give -top"
        finish
    }
    set top [lindex $candidates 0]
}
if {![info exists module_counts($top)]} {
    lappend failures "top module $top not in $netlist"
    finish
}
say "top      $top"

# Flat counts
# Hardened blocks stay whole even if their netlist is in the file, since they
# are reported at their own level.
proc flat_counts {name path} {
    global module_counts blocks flat_memo failures
    if {[info exists flat_memo($name)]} {
        return $flat_memo($name)
    }
    if {$name in $path} {
        lappend failures "module $name instantiates itself through [join $path " > "]"
        return {}
    }
    set result [dict create]
    dict for {type count} $module_counts($name) {
        if {[info exists module_counts($type)] && $type ni $blocks} {
            dict for {leaf leaf_count} [flat_counts $type [concat $path [list $name]]] {
                dict incr result $leaf [expr {$count * $leaf_count}]
            }
        } else {
            dict incr result $type $count
        }
    }
    set flat_memo($name) $result
    return $result
}
set counts [flat_counts $top {}]

# Tally
set cells_by_type {}
set macros {}
set hardened {}
set unapproved {}
set class_total [dict create]
set logic_by_vt [dict create LVT 0 RVT 0 SLVT 0]
foreach type [lsort [dict keys $counts]] {
    set count [dict get $counts $type]
    set macro 0
    foreach pattern $macro_patterns {
        if {[string match $pattern $type]} {
            set macro 1
        }
    }
    if {$macro} {
        lappend macros $type $count
    } elseif {$type in $blocks} {
        lappend hardened $type $count
    } elseif {[dict exists $approved $type]} {
        lassign [dict get $approved $type] vt class
        lappend cells_by_type [list $type $vt $class $count]
        dict incr class_total $class $count
        if {$class eq "logic"} {
            dict incr logic_by_vt $vt $count
        }
    } else {
        lappend unapproved $type $count
    }
}

say ""
say [format "%-28s %-5s %-11s %8s" cell vt class count]
foreach row $cells_by_type {
    lassign $row type vt class count
    say [format "%-28s %-5s %-11s %8d" $type $vt $class $count]
}
set standard_total 0
foreach {class count} $class_total {
    incr standard_total $count
}
say ""
say [format "%-28s %8d" "standard cells" $standard_total]
foreach class {logic flop latch clock_gate tie physical} {
    set count [expr {[dict exists $class_total $class] ? [dict get $class_total $class] : 0}]
    say [format "  %-26s %8d" $class $count]
}
foreach {type count} $macros {
    say [format "%-28s %8d" "macro $type" $count]
}
foreach {type count} $hardened {
    say [format "%-28s %8d" "block $type" $count]
}

set unapproved_total 0
foreach {type count} $unapproved {
    incr unapproved_total $count
    say [format "%-28s %8d" "unapproved $type" $count]
}
say [format "%-28s %8d" "unapproved instances" $unapproved_total]
if {$unapproved_total > 0} {
    lappend failures "$unapproved_total unapproved instances"
}

# SLVT share
# Only logic cells count: flops, latches and clock gates can't be SLVT, and
# tie and physical cells have no function, so counting any of them would
# dilute the share.
set logic_total [expr {[dict exists $class_total logic] ? [dict get $class_total logic] : 0}]
if {$logic_total == 0} {
    lappend failures "no logic instances, so no SLVT share"
} else {
    foreach vt {LVT RVT SLVT} {
        say [format "%-28s %8d  %5.1f%%" "logic $vt" [dict get $logic_by_vt $vt] [expr {100.0 * [dict get $logic_by_vt $vt] / $logic_total}]]
    }
    set share [expr {100.0 * [dict get $logic_by_vt SLVT] / $logic_total}]
    say [format "SLVT share of logic %.1f%% (limit %s%%)" $share $limit_percent]
    if {$share > $limit_percent} {
        lappend failures [format "SLVT share %.1f%% over %s%%" $share $limit_percent]
    }
}
finish
