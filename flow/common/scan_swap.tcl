# Scan flop swap: every plain flop becomes its SDF twin with SE on scan_en

source flow/common/open.tcl
source flow/common/scan.tcl

# The twins have two more pins than the plain flops, so the master cannot be
# swapped in place: each flop is made anew under its own name on the same
# nets. SI stays open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin $master]
    if {$twin ne ""} {
        lappend flops $inst $twin
    } elseif {[regexp {^(DFF|ASYNC_DFF)} [$master getName]]} {
        lappend left [$inst getName]
    }
}
# A flop without a scan twin (DFFHQx4, a set/reset flop) would break a chain.
if {[llength $left]} {
    error "[llength $left] flops have no scan twin, for example [lindex $left 0]"
}
foreach {inst twin} $flops {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
}
puts "scan swap: [expr {[llength $flops] / 2}] flops"
pnr_hook scan

write_db $::env(OUT).odb
write_def $::env(OUT).def
