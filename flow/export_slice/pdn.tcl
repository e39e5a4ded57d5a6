# export_slice power grid: M1/M2 rails, M5/M6 straps, supply pins on M6

source flow/common/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M6 straps run to the die edge and are the slice's supply pins; the top
# lands its via stacks on them.
set pitch $slice(strap_pitch)
define_pdn_grid -name core -voltage_domains CORE -pins $slice(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $slice(m5_width) -spacing 0.072 -pitch $slice(m5_pitch) \
    -offset $slice(m5_offset) -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $slice(m6_offset) \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories
# Their supply pins are M4 bars across the whole macro; the core's M5 straps
# cross them and take vias down.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
    -halo [list $slice(macro_halo) $slice(macro_halo)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
pnr_hook pdn

write_db $::env(OUT).odb
write_def $::env(OUT).def
