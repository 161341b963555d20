# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform/lef/fakeram_256x64.lef
set macro_lib $platform/lib/NLDM/fakeram_256x64.lib
set corners {slow SS fast FF}
set thresholds {LVT RVT SLVT}
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set top_module dspc
set lanes 4

# FLOORPLAN
set utilization 0.53                 ;# standard cells and macros over the core, at RTL freeze
# The outline stays that of release 1.3, so a grade's cells may fill it further, up to the point
# where repair and the tree would take the free area past the placement density.
set utilization_ceiling 0.57
set aspect_ratio 1.4                 ;# core width over height
set outline {202.014 144.450}         ;# core width and height in um, pinned at RTL freeze
set core_margin_x 1.296              ;# 24 sites between die and core for the pins
set core_margin_y 1.350              ;# 5 rows
set north_row {u_sram_a0 u_sram_a1 u_sram_t0 u_sram_a2 u_sram_a3}
set south_row {u_sram_b0 u_sram_b1 u_sram_t1 u_sram_b2 u_sram_b3}
set macro_channel 10.0               ;# west of each macro, for its wrapper's registers
set macro_halo_x 0.540
set macro_halo_y 0.540
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0                ;# the rule is 30 um from any cell
set pins_def pins.def                ;# release 1.3's pins, next to this file
set west_pins {s_axis_*}              ;# edges that the floorplan check holds the pins to
set east_pins {m_axis_* noc_clk noc_rst_n}
set south_pins {core_rst_n test_mode scan_en}
set sync_patterns {*u_sync_* *u_rsync_*}
set scan_chains 8

# POWER GRID
set rail_width 0.018
set rail_pitch 0.540
# M5 straps at half the kit's pitch hold the rails' static drop under 3% at the slow corner.
set grid_layers {
    M5 {width 0.120 spacing 0.072 pitch 2.700 offset 0.300}
    M6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
    M7 {width 0.544 spacing 0.160 pitch 10.800 offset 1.000}
    M8 {width 1.600 spacing 1.000 pitch 21.600 offset 2.000}
    M9 {width 1.600 spacing 1.000 pitch 21.600 offset 2.000}
}
# Denser cuts break the V6 spacing and the M8 to M9 wire rules of the deck.
set cut_pitch {M6 0.078 M8 0.114}
# M8 and M9 have no resistance in the kit, which stops the grid analysis.
set top_layer_rc {M8 8.4e-3 M9 8.9e-3}

# PLACEMENT
set place_density 0.55
set route_fill 0.88                   ;# routing demand over capacity that placement aims at
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_R
set max_fanout 24
set port_buffer BUFx2_ASAP7_75t_R
set placement_regions {}             ;# name, box in um and instance patterns of each region

# SPARE CELLS
# One group: the gates that a control term, a datapath bit or a pipeline flop needs, with AO22
# as the mux and two of the three-input gates for the wide tests of a word. Group centres lie on
# a diamond lattice whose pitch is its Manhattan reach, and the reach leaves 3.5 um for the
# spread of a group's cells, for legalisation and for the checked points between the sampled
# ones, inside the 15 um bar. At 12 um one point of release 2.0's layout at head lay 15.07 um
# from a complete group (signoff-18).
set spare_mix {
    inv INVx1 inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 nand3 NAND3x1 nand3 NAND3x1
    nor3 NOR3x1 nor3 NOR3x1 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1
    xnor2 XNOR2x1 mux AO22x1 mux AO22x1 flop DFFHQNx1 flop DFFHQNx1
}
set spare_flavour R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 11.5
set spare_sample 1.5                  ;# um between the points of the cell area that are checked

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# Leaf clusters are bounded by count and span. Bounded by the slew aim alone, the tree builder
# took BUFx6f leaves of 13 sinks on one placement and BUFx12f leaves of up to 48 on another
# of the same netlist, 657 or 393 leaves (cts-01).
set clock_cluster_size 40              ;# sinks a leaf buffer drives at most
set clock_cluster_diameter 60          ;# um, span of a leaf cluster
set enable_reach 3.0                 ;# um from a root gate to its enable register, at most
set sram_clock_lead 2                ;# buffer stages ahead of the wrapper registers
set sram_clock_buffer BUFx8_ASAP7_75t_R
set sram_clock_tap BUFx12f_ASAP7_75t_R
set hold_margin 10
set eco_hold_margin 12                 ;# the flow's FF hold has read within 1 ps of sign-off's
set eco_setup_margin 20                ;# sign-off's setup lies within 10 ps of the extracted figure

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
# Share of each layer's tracks that global routing leaves to detailed routing. M2 and M3 take
# the cell pins and most vias and keep the platform's 0.25. M6 is the only horizontal layer over
# the SRAMs and at their pin edges, where every edge over its margin sat with 0.25 on it.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.20 M5 0.20 M6 0.10 M7 0.10}
# every threshold needs fill of its own implant
set fill_cells {}
foreach tag {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$tag }
}

# LEVEL
# A level other than release 2.0 (FLOW_LEVEL=lanes2 or lanes6) sets what differs in a file of its own.
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ni {"" fast}} {
    source [file join [file dirname [info script]] settings_$::env(FLOW_LEVEL).tcl]
}
