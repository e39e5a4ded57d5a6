# export_slice flow settings

# Floorplan
set slice(utilization) 0.47
set slice(core_margin) 2.16
set slice(macro_halo) 2.0
# Each queue bank has its pins on its west side: the gap in front of them
# is left to routing.
set slice(bank_gap) 6.0
# Rows above the template SRAM and the queue banks, for the port registers
set slice(north_strip) 10.8
set slice(pin_layer) M5
# Clocks and resets enter on the north edge with the data they time; scan
# goes south, towards the top's scan ports.
set slice(clock_edge) north
set slice(scan_edge) south

# Routing
set slice(min_routing_layer) M2
set slice(max_routing_layer) M6

# Power grid
set slice(strap_pitch) 5.4
# The small memories draw their current through the M5 straps that cross
# their M4 supply bars. At the M6 pitch with 0.12 um straps, one strap of
# each net crossed the template SRAM and it saw a 1.4% drop, over the
# slice's 1%.
set slice(m5_pitch) 2.7
set slice(m5_width) 0.216
set slice(m5_offset) 1.2
set slice(m6_offset) 1.2
set slice(supply_pin_layer) M6

# Placement
set slice(place_density) 0.60
set slice(tap_distance) 25

# Scan
# Chains by clock, each a list of scan port bits, west to east
set slice(scan_chains) {clk_core {0 1 2 3 4 5 6 7} clk_inj {8}}
# Height of the bands that a chain crosses in serpentine, in um
set slice(scan_band) 1.08
# Largest fanout in the scan_en tree
set slice(scan_en_fanout) 64
set slice(scan_out_buffer) BUFx2_ASAP7_75t_R
# Instance names of the synchronizers' first stages
set slice(synchronizer_first) {*sync*.first$*}

# Clock tree
# Trunks run on M5 and M6, and estimates take M5's resistance for clock
# wires, where the platform's default is nearly three times as high.
set slice(clock_trunk_layers) M5-M6
set slice(clock_wire_layer) M5
set slice(clock_buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set slice(clock_root_buffer) BUFx12f_ASAP7_75t_L
set slice(clock_cluster_size) 24
set slice(clock_cluster_diameter) 20
set slice(clock_skew) 30
set slice(memories_on_register_tree) $memory_masters
set slice(clock_memory_buffer) BUFx4_ASAP7_75t_L
# Memories hang on the tree one buffer below its root, each through its own
# clock gate, about 50 ps ahead of their registers. Their inputs need 50 ps
# of hold and come straight from registers with most of a cycle to spare,
# and their reads take 218 ps, so the early clock saves hold buffers and
# gives the reads time. At the depth of the leaves they took some 1,500 hold
# buffers, and two buffers below the root, where the gate's delay came on
# top, 730 at the tree stage against 290 here.
set slice(clock_memory_depth) 1
set slice(clock_memory_gate) ICGx5_ASAP7_75t_L

# Timing repair, ps
set slice(setup_margin) 5
set slice(hold_margin) 10
# Post-route, each endpoint that falls under this hold (ps) on the extracted
# wires gets a buffer. Scan inputs came out of routing up to 2 ps under the
# margin of the earlier repairs, and only scan inputs.
set slice(eco_endpoint_hold_margin) 13
set slice(eco_endpoint_hold_buffer) BUFx2_ASAP7_75t_R

# Global route
# Capacity kept back per layer for the detailed router's vias and pin
# access. M2 also carries the rails' neighbours and most pin access, so it
# keeps back the most. Higher shares only moved the count of crowded gcell
# edges, never the tightest spot, and detailed routing closed in either case.
set slice(route_adjustments) {M2 0.4 M3 0.25 M4-M6 0.1}

# Final
# Each threshold flavour has its own implant layers, so every flavour needs
# its own fill.
set slice(fill_cells) {}
foreach tag $vt_tags {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend slice(fill_cells) ${name}_ASAP7_75t_$tag
    }
}
