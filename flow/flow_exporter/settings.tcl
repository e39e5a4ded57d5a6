# flow_exporter flow settings

# Floorplan
set top(die_aspect) 1.3
set top(core_margin) 2.16
set top(slice_channel) 12.0
set top(band_height) 54.0
set top(slice_halo) 2.0
set top(pin_layer) M5

# Routing
set top(min_routing_layer) M2
set top(max_routing_layer) M7

# Power grid
set top(supply_layers) {M8 M9}
set top(strap_pitch) 5.4
set top(mesh_pitch) 21.6
set top(m8_width) 1.2
set top(m9_width) 1.6

# Placement
set top(place_density) 0.60
set top(tap_distance) 25

# Scan
# The top's own chains by clock. Port bits 0 to 71 are the slices' chains,
# wired through in the RTL.
set top(scan_chains) {clk_core {72 73 74 75} clk_inj {76 77}}
set top(scan_band) 2.16
# Largest fanout in the scan_en tree
set top(scan_en_fanout) 64
set top(scan_out_buffer) BUFx2_ASAP7_75t_R
set top(synchronizer_first) {*sync*.first$*}
