lanes2-01: first floorplan of the two-lane derivative
=====================================================

We took the two-lane derivative (``make LEVEL=lanes2``) through global placement
at four threads, with the RTL of 6f55606 and the flow of d436738, to try its
outline, its pins and the floorplan check. Timing, routing and the supply drop
were not judged here.

Outline and pins
----------------

``scripts/outline.py`` sized the core at 53% of standard cells and SRAMs, at
1.4 : 1, on the site and row grid, with release 2.0's die-to-core margins. The
partial two-lane RTL and the RTL of 6f55606 land on the same grid point, which
is pinned in ``flow/settings_lanes2.tcl`` until the derivative's RTL freeze.
The script gives release 2.0's own netlist the same figures as its floorplan
report (8,396.9 um2 of cells with 11,284 scan flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (fast)
     - lanes2-01
   * - Synthesized cells
     - 58,858
     - 40,268
   * - Cells with scan flops (um2)
     - 8,396.9
     - 6,055.5
   * - Core (um)
     - 202.014 x 144.450
     - 185.868 x 132.840
   * - Die (um)
     - 204.606 x 147.150
     - 188.460 x 135.540
   * - Utilization at the floorplan
     - 52.84%
     - 52.97%
   * - Utilization after placement
     -
     - 55.28%
   * - Spare groups, cells
     - 152, 2,736
     - 126, 2,268
   * - M9 straps a rail
     - 10
     - 9
   * - Placed setup, hold (ps)
     - +25.3, -0.0
     - +26.1, -0.2

``scripts/pins_for_outline.py`` carried release 2.0's 165 signal pins over to
the new die into ``flow/pins_lanes2.def``: 68 on the west edge, 77 on the east
and 20 on the south, in release 2.0's order, on M4 and M3 tracks and at least
two tracks apart, as on the old edges. The SRAM rows, the taps and the scan
chains came out as in release 2.0, and sign-off's early run on the placed DEF
passed lock, placement (taps), exceptions, constrained and sdc.

Floorplan check on a swapped pins file
--------------------------------------

``make check-floorplan`` now also holds each edge's pins, in order, against
the level's pins file, and the die against the file's outline. On the
derivative's own file it passed with 0 misses at both stages. To see it fail,
the places of ``s_axis_tready`` and ``s_axis_tvalid`` on the west edge were
swapped in a copy of the file::

    sed -e 's/( 42 28236 ) N/( 42 SWAP ) N/' -e 's/( 42 28476 ) N/( 42 28236 ) N/' \
        -e 's/( 42 SWAP ) N/( 42 28476 ) N/' flow/pins_lanes2.def > pins_lanes2_swapped.def
    make LEVEL=lanes2 check-floorplan CHECK_PINS=pins_lanes2_swapped.def

The floorplan stage failed on the order alone, and make stopped there::

    ok    pin sides                    every port on its edge
    ok    pins file outline            die 188.460 x 135.540 um, pins_lanes2_swapped.def 188.460 x 135.540 um
    MISS  pin order                    left: 68 pins, 68 in the file, first apart at 65 (s_axis_tready where the file has s_axis_tvalid)
    1 misses

Open
----

- The static drop of the derivative was not analysed. The grid keeps release
  2.0's pitches, whose worst drop (0.79%) lay on an SRAM, and the first whole
  sign-off of the derivative measures it.
- The outline is sized again from the derivative's frozen RTL, and the pins
  file is written again from it with the same command.
