# FLOORPLAN
# Provisional until the six-lane RTL can be synthesized. scripts/outline.py sizes the core at 53%
# from an estimate of the standard cells: release 2.0 (58,858 cells, 8,396.9 um2 with scan
# flops) and the two-lane derivative (40,258 cells, 6,055.5 um2) differ by 9,300 cells and
# 1,170.7 um2 a lane, so six lanes come to about 77,500 cells and 10,738.3 um2. With the ten
# SRAMs (7,022.4 um2) that gives
#     scripts/outline.py --cell-area 10738.3 --macros 10 --settings flow/settings.tcl flow/settings_lanes6.tcl
#     core 216.648 x 154.710 um (1.400 : 1, 52.99% at 53%), die 219.240 x 157.410 um (34,510.6 um2)
# Once six lanes synthesize, size the core again from build/lanes6/synth/dspc.v in place of the
# estimate, and write the pins file again with the same command as below.
set outline {216.648 154.710}         ;# core width and height in um, from the estimate
# Same rule as release 2.0's 57%: after 18% of growth in repair and the tree, the cells
# fill at most 0.53 of the free core (the core less the SRAMs and their halos, 25,849 um2).
set utilization_ceiling 0.55
# Release 2.1's pins of the four-lane grade, carried over to this die with
#     scripts/pins_for_outline.py flow/pins.def --settings flow/settings.tcl flow/settings_lanes6.tcl \
#         --level lanes6 --out flow/pins_lanes6.def
set pins_def pins_lanes6.def

# POWER GRID
# Release 2.0's strap pitches are kept. The worst drop lies on an SRAM and is set by the straps
# around it, and each SRAM still draws 2 mW, so the wider die takes ten M9 straps a rail, as the
# four-lane grade does, with its cells at the same density.

# PLACEMENT
# The input interface's port stage sits by the stream pins in the south-west corner, in the
# derivative's region scaled to this die (x by 219.240 / 188.460, y by 157.410 / 135.540), as the
# pins are.
set placement_regions {
    input_port {1.296 1.350 34.9 52.3} {u_stream_in.skid_* u_stream_in.head_* u_stream_in.u_skid_gate.* u_stream_in.u_head_gate.* u_stream_in.ready_q*}
}

# ROUTING
# The four-lane grade's reserves, with 0.25 on M2. The two-lane derivative's 0.20 on M2 is not
# carried over, because that margin was found for its own crossbar.
