# Floorplan, scan and run settings of prach_analyzer, read by the layout stages and checks/floorplan_check

# run
set flow(threads) 8
set flow(seed) 1

# floorplan
set flow(utilization) 0.52
set flow(utilization_tolerance) 0.05
set flow(aspect) 2.5
set flow(core_margin) 2.16
set flow(channel_min) 15.0
set flow(channel_share) 0.55
set flow(west_share) 0.65
set flow(macro_halo_x) 0.4
set flow(macro_halo_y) 1.0
set flow(north_pin_span) 0.5
set flow(top_signal_layer) M7

# power grid
set flow(rail_pitch) 0.54
set flow(m5_pitch) 5.4
set flow(m6_pitch) 5.4
set flow(m7_pitch) 21.6
set flow(m8_pitch) 21.6
set flow(m9_pitch) 21.6

# scan
set flow(scan_chains) 8

# placement
set flow(place_density) 0.60
