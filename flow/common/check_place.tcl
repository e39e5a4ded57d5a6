# Placed-design gate: constraints that match nothing, unconstrained endpoints,
# macros placed illegally, supply pins left unconnected. Any finding fails.

source flow/common/open.tcl

set findings 0
proc finding {text} {
    global findings
    incr findings
    puts "FAIL $text"
}

# Constraints that match nothing
# Every stage reads the same constraints, so the placement log shows each
# pattern that found no object.
set log [open $::env(PLACE_LOG) r]
set lines [split [read $log] "\n"]
close $log
foreach line $lines {
    if {[regexp {not found|matched no|no .* match} $line]} {
        finding "constraint: $line"
    }
}

# Unconstrained endpoints and clocks
set report $::env(OUT).setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report r]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
    foreach line [lrange [split $text "\n"] 0 19] {
        finding "timing setup: $line"
    }
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        finding "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        finding "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            finding "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    finding "[expr {$unconnected - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        finding "grid $net: $message"
    }
}

puts "placed-design gate: [llength $macros] macros, $findings findings"
if {$findings > 0} {
    exit 1
}
