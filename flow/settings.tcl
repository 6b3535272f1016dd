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
# the pins of the frozen release, taken as they are; empty places them from the netlist
set frozen_pins signoff/start_v1.0.def

# power grid
# M5 takes the rails' current every 5.4 um, so that rows ending beside an SRAM stay short
set rail_strap_pitch 5.4
set strap_pitch 10.8
set mesh_pitch 10.8
# each supply has a 2.0 um M8 and M9 strap every 6.3 um, eight to each 50 um bump pitch of a rail
set top_pitch 6.3
set top_width 2.0
# macro grids: M5 and M7 pitch on each SRAM, and the room left free along its pin edge
set sram_pitches {fakeregfile_128x64 {2.16 4.32} fakeram7_64x256 {4.32 8.64}}
set sram_strap_width 0.6
set sram_pin_clearance 1.2
set sram_grid_halo 1.0

# placement
set place_density 0.65
set signal_layers M2-M7
# repairs add no flops or clock gates, and keep off the cells that the platform bars for pin access
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# scan
set core_chain_count 8

# spare cells
# 100 clusters of 14 gates and flops give about 1% of the 150,000 cells of the routed block. Each
# cluster stands in two rows, bottom first, as cell and name pairs. ASAP7 has no 2:1 mux, so an AO22
# with one of the inverters on its select serves as one.
set spare_prefix spare_
set spare_clusters 100
set spare_clock core_clk
set spare_rows {
  {TIELOx1 tielo SDFHx1 flop_0 NAND2x1 nand_0 NOR2x1 nor_0 INVx1 inv_small BUFx2 buf_small XOR2x1 xor}
  {TIEHIx1 tiehi SDFHx1 flop_1 NAND2x1 nand_1 NOR2x1 nor_1 INVx3 inv_large BUFx4 buf_large AOI21x1 aoi OAI21x1 oai AO22x1 mux}
}
