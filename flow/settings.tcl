# Floorplan and placement settings, in um (derived in the floorplan document)

# Outline
# The eight-bank derivative has an outline of its own (Jablonec-PRQ floorplan, The eight-bank derivative).
set core_width [expr {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne "" ? $::env(CORE_WIDTH) : 200.772}]
set core_height [expr {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne "" ? $::env(CORE_HEIGHT) : 160.65}]

# Macro field and rows of banks
set ram_channel 12.36
set bank_channel 12.96
set bank_pair_gap 0
set field_band 2.7
set crossbar_band 4.32
set macro_halo 0.54
set mouth_depth 2.16

# Pins
set pin_margin 2.0
set west_east_layers {M4 M6}
set north_layers {M5 M7}

# Power grid
set stack_pitch 21.6
set stack_offset 5.4
set mesh_pitch_m8 10.8
set mesh_pitch_m9 21.6

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.78

# Clock tree
# A layout built anew aims its tree below the constraints' clock-path slew limit, because
# routing and extraction move leaf slew by a few ps (Jablonec-PRQ floorplan, Clock tree aim).
# The first stepping keeps the tree it was built with, aimed at the limit itself.
set clock_slew_aim [expr {[info exists ::env(CLOCK_SLEW_AIM)] ? $::env(CLOCK_SLEW_AIM) : ""}]

# Scan
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30} reg_clk {31}}
set scan_chain_limit 600
set scan_band_height 5.4
set scan_enable_tile 10.8
set scan_enable_fanout 32

# Spare cells
# A cluster holds two register bits with their load-or-hold and reset terms, a decode and
# read-back stage, polarity and delay cells, and two tie cells, each tying the inputs of the
# cells listed after it.
set spare_pitch 16.0
set spare_cover 15.0
set spare_sample 2.0
set spare_clock_reach 25.0
set spare_clock_depth 6.0
# The grade's spare flops are scan flops that a metal change can join to a chain.
set spare_flop [expr {[info exists ::env(SPARE_FLOP)] ? $::env(SPARE_FLOP) : "DFFHQNx1_ASAP7_75t_R"}]
set spare_cluster [subst {
    TIELOx1_ASAP7_75t_R 1
    $spare_flop 2
    AOI22xp5_ASAP7_75t_R 2
    AND2x2_ASAP7_75t_R 2
    TIELOx1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 2
    NAND2xp5_ASAP7_75t_R 2
    NOR2xp33_ASAP7_75t_R 2
    NOR3xp33_ASAP7_75t_R 1
    INVx2_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 1
    HB1xp67_ASAP7_75t_R 1
}]
