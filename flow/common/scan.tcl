# Scan twin of a plain ASAP7 flop: DFFHQNxN becomes SDFHxN and DFFLQNxN
# becomes SDFLxN, in the same Vt. Both have QN only, so the data polarity
# stays as synthesis left it. Returns "" for any other master.
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_${flavour}]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    return $twin
}
