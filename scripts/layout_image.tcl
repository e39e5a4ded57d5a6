# Layout picture of a DEF, for the README and run records, with the supply
# nets hidden so that the cells, memories and signal wiring show
# Reads DEF, PNG, optional EXTRA_LEF (a slice's abstract) and RES (um a pixel).

source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
}
if {[info exists ::env(EXTRA_LEF)]} {
    read_lef $::env(EXTRA_LEF)
}
read_def $::env(DEF)

set resolution [expr {[info exists ::env(RES)] ? $::env(RES) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
