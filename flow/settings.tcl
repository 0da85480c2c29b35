# Flow settings by stage

# Kit
set platform $::env(PLATFORM_DIR)
set site asap7sc7p5t
set flavours {R L SL}
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
set tap_master TAPCELL_ASAP7_75t_R

# Floorplan
# The core is square, with the macros counted as cells, and every side is a whole number of
# placement sites and rows. The margin leaves room for the pins outside the rows. A row piece
# shorter than 14 um gets no tap, so every strip of rows beside a macro is at least that long.
set core_utilization 0.62
set core_aspect 1.0
set core_margin 2.16
set macro_halo 1.08
set tap_distance 25
set shortest_row 14.0
set local_density 0.6

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch_tracks 2

# Power grid
# Straps are given as {layer width pitch} in um, the pitch of one VDD and VSS pair. The M8 and M9
# meshes carry only supply and spread each bump's current; 1.5 um straps keep the 1.0 um spacing
# that wires of this width need. The macro grid repeats with each macro, so that at least two
# straps of each net cross the 8.36 um queue macros on M5 and M7.
set bump_pitch 50.0
set bump_pad 16.0
set rail_width 0.018
set strap_m5 {M5 0.12 2.16}
set strap_m6 {M6 0.288 4.32}
set strap_m7 {M7 0.544 5.4}
set macro_strap_m5 {M5 0.12 2.16}
set macro_strap_m6 {M6 0.288 4.32}
set macro_strap_m7 {M7 0.544 4.32}
set mesh_m8 {M8 1.5 5.0}
set mesh_m9 {M9 1.5 5.0}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# Scan
set scan_chains_clk 7
set scan_chain_hclk 7

# Placement
# Repairs use no flop, latch or clock gate, and leave out the kit's weakest cells as synthesis does.
set place_density 0.70
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL* ICG*}
