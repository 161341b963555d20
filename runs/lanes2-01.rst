lanes2-01: first layout of the two-lane derivative
==================================================

We took the two-lane derivative (``make LEVEL=lanes2``) through global placement
at four threads, with the RTL of 6f55606 and the flow of d436738, to try its
outline, its pins and the floorplan check, and then to GDS at 9d70b5e, to
check the supply grid with sign-off's power and ir checks. The other sign-off
checks were not run on the routed layout.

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
the level's pins file, and the die against the file's outline. It passed with
0 misses at both stages on the derivative against its own file, and on release
2.0's floorplan and placement against flow/pins.def. To see it fail,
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

Release 2.0 unchanged
---------------------

Release 2.0 was built through placement at four threads twice, in separate
worktrees and on the RTL and bench of 5970a56: once at 5970a56, before the
levels, and once at f3c3ed9, with the levels. Every file compared has the same
sha256 in both builds:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 digits)
   * - synth/dspc.v
     - 8271ab3495628083
   * - floorplan/dspc.odb
     - f7549c55c7675b3e
   * - place/dspc.def
     - 73230df3e2e667f6
   * - place/dspc.v
     - 774efd222164f654

The later stages, the GDS and sign-off were not run for this comparison.

CI on both levels
-----------------

``make ci THREADS=4 BUILD=<scratch>`` at 9d70b5e, on a machine that other runs
shared (load 10 to 15 on 15 cores), ended ``ci: 14 passed, 0 failed`` in 23 min
17 s. The derivative's bench, with both clock-gate checkers, passed its twelve
runs.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Note
   * - model-check, cases-check
     - 0 min 9 s
     - once
   * - release 2.0
     - 13 min 20 s
     - from an empty folder; mutants 431 s, early 189 s
   * - lanes2
     - 9 min 48 s
     - synthesis already built; mutants 344 s

CI itself runs at eight threads, which was not timed here.

Supply drop
-----------

The grid keeps release 2.0's strap pitches, and the smaller die holds nine M9
straps a rail instead of ten. The routed layout (3 min 51 s to GDS at four
threads, 51,052 cells, flow setup +28.8 ps at SS and hold +12.2 ps at FF) was
given to ``signoff run signoff/dspc_lanes2.toml --only power,ir``, in a worktree
whose build folder held it::

    pass total: 73.53 mW on the run test=workload, mode func, corner TT
    pass drop/VDD: 0.926 % (at most 3), 6.48 mV at u_sram_a1.u_macro (72.512, 113.328)
    pass drop/VSS: 0.657 % (at most 3), 4.6 mV at u_sram_b1.u_macro (72.512, 22.584)
    note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-14)
     - lanes2-01
   * - Power at TT, sustained window (mW)
     - 76.42
     - 73.53
   * - SRAM power, with 2 mW a macro (mW)
     - 52.89
     - 53.47
   * - Drop VDD, VSS
     - 0.79%, 0.70%
     - 0.93%, 0.66%
   * - Flow's own estimate at SS, VDD and VSS
     - 1.94%, 1.81% (5970a56 at four threads)
     - 1.71%, 1.53%

As in release 2.0, the worst points lie on SRAMs, and each rail keeps more than
two thirds of its 3% limit. The SRAM power is an estimate, since the view is
typical only.

Open
----

- The outline is sized again from the derivative's frozen RTL, and the pins
  file is written again from it with the same command.
