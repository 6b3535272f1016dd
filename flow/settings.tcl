set design jacopever_fec

# floorplan
set utilization 0.54
set aspect_ratio 1.6
# die width and height in um once the outline is frozen; empty derives them from the netlist
set die_size {285.822 178.740}
set core_margin 1.08
set keepout_width_share 0.2
set keepout_height_share 0.3
set ring_channel 20.0
set macro_halo 2.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set strap_pitch 10.8
set mesh_pitch 21.6
# each supply has an M8 and an M9 strap every 25.2 um, two to each 50 um bump pitch of a rail
set top_pitch 25.2

# placement
set place_density 0.65
set signal_layers M2-M7
# repairs add no flops or clock gates, and keep off the cells that the platform bars for pin access
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# scan
set core_chain_count 8
