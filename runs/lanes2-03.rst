lanes2-03 to lanes2-05: placement regions for the derivative
=============================================================

lanes2-02's worst path ran from the stream's ``tvalid`` pin into the input
skid gate's enable::

     27.0 ps  arrival  894.1  s_axis_tvalid -> u_stream_in.u_skid_gate.u_icg/ENA
             launch port
             capture 257.0 ps, 6 levels, no clock gate; skew not defined

The stream pins sit low on the west edge (y = 15 to 28 um), and the placer had
put the skid and head registers and their gates about 60 um east of them,
beside bank B0's channel, because the rest of the input interface writes
every bank. The lanes had taken the south-west corner. The flow got placement
regions (``placement_regions`` in the level's settings, ``flow/place.tcl``)
and we tried four, each a full run to GDS or to the router's stop at eight
threads. The RTL and the outline are those of lanes2-02.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Stage reached
     - Setup at SS, flow (ps)
     - Worst class (``make timing-report``)
   * - lanes2-02
     - none
     - GDS, whole sign-off
     - +28.8
     - ports +27.0, multiplier internal +28.8, operand to multiplier +31.3
   * - lanes2-03
     - the whole input interface (478 named cells) in x 1.3 to 30, y 1.35
       to 45 um
     - GDS
     - +21.2
     - operand to multiplier +21.2 (119 ends under +50), ports +83.0
   * - lanes2-04a
     - lanes2-03's, and both lanes in x 30 to 95, y 44 to 90 um
     - route, stopped on 2 tracks of overflow
     - +15.8 after the tree
     - not routed
   * - lanes2-04b
     - lanes2-03's, and the lanes with the twiddle path in x 28 to 120, y 44
       to 92 um
     - route, stopped on 171 tracks of overflow
     - +1.8 after the tree
     - not routed
   * - lanes2-05
     - the input port stage alone (137 cells: skid and head registers, their
       gates and ``ready_q``) in x 1.3 to 30, y 1.35 to 45 um
     - GDS
     - +20.3
     - operand to multiplier +20.3, network internal +21.9, ports +77.9

Holding the whole input interface in the corner moved the port paths to +83
ps but pushed the lanes out of the west end, lane 0 to the north centre next to
T0 and lane 1 to the north-west, away from the twiddle registers that feed
them. Fencing the lanes back into the west half of the centre band packed the
lanes' 1,365 um2 and the network around them into too little routing, and
the router stopped. The port stage alone keeps the port paths at +77.9 ps and
leaves the datapath free; the placer put both lanes at the west end again
(lane 0 at 24.7, 94.5 um and lane 1 at 31.0, 62.6 um by area, against 17.9,
86.2 and 26.5, 49.5 in lanes2-02).

The lane operand paths came out 11 ps worse in lanes2-05 than in lanes2-02
with the lanes in nearly the same places, and no region touches them, so we
read it as the spread between placements rather than a cost of the region:
the worst such path is the twiddle operand register into the first multiplier
stage at both lane counts. lanes2-05's region is kept, since it puts the port
stage where the plan's floorplan section wants it and takes the ports out of
the worst paths. Every run that routed has setup within 5% of the period. The
derivative's unit picture of lanes2-05 is runs/lanes2-05-placement.png.

Not done: a sign-off run of lanes2-03 or lanes2-05 on its own; the make
signoff run of the freeze commit signs off the lanes2-05 floorplan (signoff-18
in runs/runs.rst).
