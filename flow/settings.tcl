# Flow settings by stage

# Kit
set platform $::env(PLATFORM_DIR)
set site asap7sc7p5t
set flavours {R L SL}
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
set tap_master TAPCELL_ASAP7_75t_R

# Floorplan
# The core is fixed at the square that 62% starting utilization gave the frozen netlist at 9
# walkers, so a later netlist keeps the die and only its utilization moves. A build at another
# walker count sizes its square core from its own netlist at 62%, with the macros counted as cells.
# Every side is a whole number of placement sites and rows. The margin leaves room for the pins
# outside the rows. A row piece shorter than 14 um gets no tap, so every strip of rows beside a
# macro is at least that long. Stacked macros stand two M4 tracks apart, since M4 needs 72 nm
# beside wide metal: between the obstructions of two macros, and between the lowest output pin,
# 48 nm above a macro's lower edge, and the macro below.
set outline_walkers 9
set core_side 198.72
set core_utilization 0.62
set core_aspect 1.0
set core_step 2.16
set core_margin 2.16
set macro_halo 1.08
set macro_gap 0.096
set tap_distance 25
set shortest_row 14.0
set local_density 0.6

# Spares
# Groups stand on a 30 um grid over the rows, and more are added until no point of the rows lies over
# 20 um from a group's centre, which leaves about 5 um for the spread of a group within the plan's
# 25 um. Every group holds every kind. The plan derives the mix and its area.
set spare_pitch 30.0
set spare_group_reach 20.0
set spare_sample_step 2.16
set spare_sample_rows 4
set spare_kinds {
    nand2 NAND2x1_ASAP7_75t_R 4
    nor2 NOR2x1_ASAP7_75t_R 4
    inv INVx2_ASAP7_75t_R 4
    aoi21 AOI21x1_ASAP7_75t_R 2
    oai21 OAI21x1_ASAP7_75t_R 2
    ao22 AO22x1_ASAP7_75t_R 2
    buf BUFx4_ASAP7_75t_R 2
    flop SDFHx1_ASAP7_75t_R 2
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
}
set spare_hold_master TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R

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

# Timing modes, each timed at the slow and fast corners
set modes {func mbist shift}

# Clock tree
# The tree is priced on M5, whose resistance is under half of the platform's estimate for clock
# wires. Low-threshold buffers keep the insertion delay to macro pins across the die within the
# specification's 380 ps.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# A macro's own clock gate drives its clock pin in place of a leaf buffer, so it takes the strongest
# gate (under 45 ps of slew into a 25 fF macro clock pin at SS, where the synthesized one gives 390 ps).
# The gate and the buffer ahead of it are two stages where the registers have one leaf buffer, so
# the gate is a super-low-threshold cell and the buffer may be one. In low threshold the pair came
# 10 to 24 ps after the registers' median, in super-low threshold 0 to 14 ps. The buffer is taken
# from the list by measured arrival.
set macro_clock_gate ICGx8DC_ASAP7_75t_SL
set macro_clock_delay_buffers {
    BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
}
# Slew at clock pins at SS, where sign-off holds it to 60 ps at the typical corner
set clock_slew_limit 60

# Timing repair after the tree, in ps
# Slew and load keep a tenth of their limits in hand for the wires that detailed routing adds.
# Hold keeps 15 ps, since sign-off read the fast corner's hold 3 ps below the flow's extraction and
# a block timed flat with its neighbours loses another 4 to 6 ps.
set setup_margin 5
set hold_margin 15

# Repair after routing, in ps
# The routed layout is timed on its own extraction, so hold keeps only the 3 ps by which sign-off
# read the fast corner below it, and a little more. A larger margin makes one missed endpoint pad
# every endpoint under the margin (10,661 buffers for two endpoints 1 ps short at 15 ps).
set eco_hold_margin 5
set slew_margin 10
set cap_margin 10

# Routing
# Signals stay on M2 to M7 under the M8 and M9 supply meshes. A quarter of every signal layer is
# kept back in global routing for the detailed router's pin access and vias.
set routing_adjustment 0.25
set signal_top_layer M7

# Fill
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Speed grade
# A grade other than the 1.2 GHz one replaces some of the values above with those of its own settings
# file, which make names in GRADE_SETTINGS.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
