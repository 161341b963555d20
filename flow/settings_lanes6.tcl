# DESIGN
set lanes 6

# FLOORPLAN
# scripts/outline.py sizes the core at 53% from the derivative's own synthesis (75,792 cells,
# 11,109.8 um2 with scan flops, and 7,022.4 um2 of SRAM):
#     scripts/outline.py build/lanes6/synth/dspc.v --settings flow/settings.tcl flow/settings_lanes6.tcl
#     core 218.862 x 156.330 um (1.400 : 1, 53.00%), die 221.454 x 159.030 um (35,217.8 um2)
# The estimate of 77,500 cells and 10,738.3 um2 had given a core of 216.648 x 154.710 um.
set outline {218.862 156.330}         ;# core width and height in um, die 221.454 x 159.030 um
# Same rule as release 2.0's 57%: after 18% of growth in repair and the tree, the cells
# fill at most 0.53 of the free core (the core less the SRAMs and their halos, 26,546 um2).
set utilization_ceiling 0.55
# Release 2.1's pins of the four-lane grade, carried over to this die with
#     scripts/pins_for_outline.py flow/pins.def --settings flow/settings.tcl flow/settings_lanes6.tcl \
#         --level lanes6 --out flow/pins_lanes6.def
set pins_def pins_lanes6.def

# Each tree input's read select takes a word from all eight banks, so every SRAM's pin edge
# carries more wires than at four lanes. With the four-lane halo the global route ran 1 or 2
# tracks over in the gcell on a macro's pin edge, at B3 (lanes6-01, -02), then at T1, B2 and A1
# once cells were moved (lanes6-03, -04). A halo of four sites keeps the rows clear of that gcell
# column, and the route has no overflow (lanes6-05).
set macro_halo_x 1.080

# POWER GRID
# Release 2.0's strap pitches are kept. The worst drop lies on an SRAM and is set by the straps
# around it, and each SRAM still draws 2 mW, so the wider die takes ten M9 straps a rail, as the
# four-lane grade does, with its cells at the same density.

# PLACEMENT
# The input interface's port stage sits by the stream pins in the south-west corner, in the
# derivative's region scaled to this die (x by 221.454 / 188.460, y by 159.030 / 135.540), as the
# pins are.
set placement_regions {
    input_port {1.296 1.350 35.3 52.8} {u_stream_in.skid_* u_stream_in.head_* u_stream_in.u_skid_gate.* u_stream_in.u_head_gate.* u_stream_in.ready_q*}
}

# ROUTING
# The four-lane grade's reserves, with 0.25 on M2. The two-lane derivative's 0.20 on M2 is not
# carried over, because that margin was found for its own crossbar.
