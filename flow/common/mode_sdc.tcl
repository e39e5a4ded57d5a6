# A mode's constraints as a session resolves them from the committed files,
# with no parasitics: the reference that the constraints written with the
# views are compared against (scripts/sdc_exceptions.py). SDC lists the files,
# read in turn; SDC_OUT is the file written.

set own_constraints 1
source flow/common/open.tcl

foreach sdc $::env(SDC) {
    read_sdc $sdc
}
write_sdc -digits 4 $::env(SDC_OUT)
