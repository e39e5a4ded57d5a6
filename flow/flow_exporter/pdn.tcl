# flow_exporter power grid: band grid to M6, M8/M9 mesh, via stacks to the slices

source flow/common/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band and channels
# M7 carries the south row's signals over the north row, so the grid skips
# it: M6 straps join the M9 mesh through stacked vias. The band's M6 straps
# share the slices' pitch and phase (the slices stand on that pitch), and the
# M8 pairs run in the gaps between M6 pairs, clear of every via stack.
source flow/export_slice/settings.tcl
set pitch $top(strap_pitch)
set m6_offset [expr {$slice(core_margin) + $slice(m6_offset)}]
set m6_pair [expr {2 * 0.288 + 0.096}]
set m8_offset [expr {$m6_offset + $m6_pair + ($pitch - $m6_pair - 3 * $top(m8_width)) / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 1.2 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $top(m8_width) -spacing $top(m8_width) -pitch $top(m8_pitch) \
    -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top(m9_width) -spacing $top(m9_spacing) -pitch $top(m9_pitch) \
    -offset $top(m9_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays break the kit's via spacing, which wants 0.34 by
# 0.08 um on V6 and 0.114 um on V8; one pitch of 0.34 by 0.114 serves the
# whole stack. At most two columns of cuts: the stack's M7 landing then
# stays 0.628 um wide, under M7's largest width across its direction (0.64
# um); four columns under a 1.6 um M9 strap made it 1.392 um.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their supply pins are the M6 straps across the whole slice; every M9 strap
# that crosses one drops a via stack onto it, two columns wide as above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells export_slice \
    -halo [list $top(slice_halo) $top(slice_halo)]
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
pnr_hook pdn

write_db $::env(OUT).odb
write_def $::env(OUT).def
