# DESIGN
set lanes 2

# FLOORPLAN
# Fixed at the derivative's RTL freeze (RTL of 6f55606). scripts/outline.py sizes the core at 53%
# from that RTL's synthesis (40,258 cells, 6,055.5 um2 with scan flops, 7,022.4 um2 of SRAM).
set outline {185.868 132.840}         ;# core width and height in um, die 188.460 x 135.540 um
# Same rule as release 2.0's 57%: after 18% of growth in repair and the tree, the cells
# fill at most 0.53 of the free core (the core less the SRAMs and their halos, 17,020 um2).
set utilization_ceiling 0.59
# Release 2.0's pins were carried over to this outline by scripts/pins_for_outline.py. The
# file now holds the freeze's die, rows, pins and SRAMs, taken from signoff-19's routed DEF.
set pins_def pins_lanes2.def

# POWER GRID
# Release 2.0's strap pitches are kept. The worst drop lies on an SRAM and is set by the
# straps around it, and each SRAM still draws 2 mW, so the smaller die only takes nine M9
# straps a rail instead of ten (0.93% of the 3% in lanes2-01).

# PLACEMENT
# The input interface's port stage (skid and head registers, their gates and tready) sits by the
# stream pins in the south-west corner, west of bank B0's wrapper channel. Left free, the placer
# put it 60 um east of the pins (lanes2-02).
set placement_regions {
    input_port {1.296 1.350 30.0 45.0} {u_stream_in.skid_* u_stream_in.head_* u_stream_in.u_skid_gate.* u_stream_in.u_head_gate.* u_stream_in.ready_q*}
}

# ROUTING
# With the bounded clock tree, the crossbar's read multiplexers (south of bank A3's wrapper) took
# one M2 track over the 0.25 reserve at one gcell edge, beside free tracks. A reserve of 0.20 on
# M2 routes the derivative with no overflow and no detailed-routing violation (route-01).
set layer_adjustments {M2 0.20 M3 0.25 M4 0.20 M5 0.20 M6 0.10 M7 0.10}
