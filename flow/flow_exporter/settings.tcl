# flow_exporter flow settings

# Floorplan
set top(die_aspect) 1.3
set top(core_margin) 2.16
set top(slice_channel) 12.0
set top(band_height) 54.0
set top(slice_halo) 2.0
# Shortest piece of row kept beside the slices, in um
set top(row_min_width) 14.0
set top(pin_layer) M5
set top(clock_pin_layer) M7
set top(clock_pin_gap) 6.0
# Rows at the foot of the middle channel for the control ports' buffers
set top(port_rows) 8

# Routing
set top(min_routing_layer) M2
set top(max_routing_layer) M7

# Power grid
set top(supply_layers) {M8 M9}
set top(strap_pitch) 5.4
# M8 pairs in every second gap between the M6 pairs (each net every 10.8 um;
# M8 at 1.5 um, or in every gap, left the band's stacks no room). M9 at
# 1.7 um with each net every 5.4 um: from 1.0 um wide the LEF wants 1.0 um
# between M9 straps, so 2.0 um straps at this pitch broke spacing. The M9
# phase puts four straps of its net under every bump's 20 um pad. Each step
# was judged on the drop: 5.1% at sign-off with 1.6 um M9 every 21.6 um and
# a bump grid off centre; 3.2% at sign-off with 2.0 um M9 every 10.8 um.
set top(m8_pitch) 10.8
set top(m8_width) 1.2
set top(m9_pitch) 5.4
set top(m9_width) 1.7
set top(m9_spacing) 1.0
set top(m9_offset) 3.552

# Placement
set top(place_density) 0.60
# The band's middle, where the distributor meets the middle channel, ran over
# the horizontal layers' capacity at global route.
set top(place_routability) 1
set top(tap_distance) 25
# The distributor's registers of each slice are placed over that slice's
# column, within this reach (um) of its sides, in the band's lowest strip of
# this depth (um).
set top(column_registers) {^u_distributor\.g_slice\\?\[([0-9])\\?\]\.}
set top(column_reach) 5.0
set top(column_depth) 24.0

# Scan
# The top's own chains by clock. Port bits 0 to 71 are the slices' chains,
# wired through in the RTL.
set top(scan_chains) {clk_core {72 73 74 75} clk_inj {76 77}}
set top(scan_band) 2.16
# Largest fanout in the scan_en tree
set top(scan_en_fanout) 64
# Placement leaves scan_en strung across the die: build it again by location,
# with these fanouts at the leaves and above, and these buffers.
set top(scan_en_tree) {32 16}
set top(scan_en_buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set top(scan_out_buffer) BUFx2_ASAP7_75t_R
set top(synchronizer_first) {*sync*.first$*}

# Clock tree
# Trunks may cross the slices on M7. The slices' clock pins are sinks whose
# own insertion delay, from their timing views, the tree makes up for.
set top(clock_trunk_layers) M5-M7
set top(clock_wire_layer) M5
set top(clock_buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set top(clock_root_buffer) BUFx12f_ASAP7_75t_L
set top(clock_cluster_size) 24
set top(clock_cluster_diameter) 20
set top(clock_skew) 30
set top(memories_on_register_tree) {}
# The record inputs need most of the top's hold buffers: their minimum input
# delay is 0 and the derates on both clock paths take some 24 ps at FF. The
# ingress entry gates are fed two buffer levels higher, which puts the
# record registers ahead of the mean arrival (the port skew allows 50 ps).
# One level, about 12 ps, left 5,600 hold buffers at the top, and the
# record paths kept 240 ps of setup slack.
set top(clock_early_gates) {u_ingress_*.g_entry*.u_gate.u_icg}
set top(clock_early_levels) 2

# Port buffers
# Left to choose, the port buffers came out as SLVT BUFx3, the fastest buffer
# of the list, in front of record inputs that need some 50 ps more delay for
# hold. The slowest buffer of the list takes their place.
set top(port_buffer) BUFx2_ASAP7_75t_R

# Timing repair, ps
# Hold on the extracted layout came out up to 3 ps under the target of the
# repair at global route, so the top aims 16 ps for 13 ps at the end.
set top(setup_margin) 5
set top(hold_margin) 16
# Slew repair aims 30% under the limits. Before detailed routing the
# estimates of the long M7 nets into the slices are off by 0.4 to 3 times in
# either direction, and band nets repaired to 224 ps read up to 274 ps once
# extracted, so a smaller margin leaves no room.
set top(slew_margin) 30
# Post-route: slice inputs over this slew (ps) on the extracted wires get
# their nets widened on M7, where they cross the north row, and routed again,
# for at most this many rounds. The extraction is the sign-off's, within 1%
# of its figures, so the threshold stays 10% under the views' 320 ps limit.
set top(eco_slew) 288
# Cell inputs count too on nets longer than this (um): a 230 um net from a
# repair buffer to an inverter read 346 ps at sign-off, over the 320 ps limit.
set top(eco_long_net) 100
set top(eco_rounds) 4
set top(eco_wide_layer) {M7 2}
# Post-route hold repair only where a path falls under this (ps) on the
# extracted wires. The repair there buffers far more than the one endpoint
# it starts from (1,296 buffers for one shift path 0.01 ps under 12 ps), so
# it stands as a guard, not as the means to the target.
set top(eco_hold_margin) 5
# Each endpoint that falls under this hold (ps) gets a buffer of its own
# first. With the record registers two levels early, six endpoints came out
# of routing under 13 ps, the worst a record input at 7.6 ps.
set top(eco_endpoint_hold_margin) 13
set top(eco_endpoint_hold_buffer) BUFx2_ASAP7_75t_R

# Global route
# Capacity kept back per layer for the detailed router's vias and pin
# access. M2 also carries the rails' neighbours and most pin access, so it
# keeps back the most. Higher shares only moved the count of crowded gcell
# edges, never the tightest spot, and detailed routing closed in either case.
# M7 keeps nothing back: over the slices it carries straight wires only, with
# no pin to reach, and the grid's via stacks there are already obstructions.
# With 10% kept back it ran one track over on 336 edges above the north row.
set top(route_adjustments) {M2 0.4 M3 0.25 M4-M6 0.1 M7 0}

# Final
set top(fill_cells) {}
foreach tag $vt_tags {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend top(fill_cells) ${name}_ASAP7_75t_$tag
    }
}
