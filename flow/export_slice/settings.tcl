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
