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
