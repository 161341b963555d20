lanes6-01 to lanes6-05: first layouts of the six-lane derivative
=================================================================

We took the six-lane derivative (``make LEVEL=lanes6``, build/lanes6) from its
own synthesis through the outline, placement and the global route, at eight
threads, and stopped each run that overflowed at the global route, as the
route stage does. The figures are the flow's: setup at SS in ``func`` with
OCV and uncertainty, hold at FF, overflow in tracks over the global-route
margins.

Outline
-------

``scripts/outline.py --cell-area`` counted 75,792 synthesized cells and
11,109.8 um2 with scan flops (7,022.4 um2 of SRAM) and sized the core at 53%
and 1.4 : 1: 218.862 x 156.330 um, die 221.454 x 159.030 um (35,217.8 um2),
free core 26,546 um2 after the SRAMs and their halos, utilization ceiling
0.55. ``scripts/pins_for_outline.py`` carried release 2.1's 165 pins over to
that die in ``flow/pins_lanes6.def``, on the same edges and in the same order.
The estimate of 77,500 cells had given 216.648 x 154.710 um.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or change
     - Placed setup
     - Setup after the tree
     - Global route
   * - lanes6-01
     - 628af5d (outline and pins)
     - +36.1 (hold -0.2)
     - +14.3
     - 2 tracks over at B3's pin edge (x 160.74, y 30 to 34 um); stopped
   * - lanes6-02
     - 628af5d with the route fill at 0.85, not kept
     - +19.9
     - +7.9
     - 2 tracks over at the same place; stopped
   * - lanes6-03
     - the transform control in a region {95 47 155 112}, not kept
     -
     -
     - 13 tracks over at 11 places, at T1's east edge and the region's edge; stopped
   * - lanes6-04
     - 384ce5f, region {165 47 205 85} above B3
     - +28.1
     -
     - 4 tracks over at the pin edges of B2 and A1; stopped
   * - lanes6-05
     - 582045b, macro halo of four sites, no region
     - 
     -
     - no overflow; the flow reached GDS with +28.0 ps setup at SS and +11.7 ps hold at FF

What the runs showed
--------------------

Each tree input's read select takes a word from all eight banks, so each
SRAM's pin edge carries more wires at six lanes than at four. Every overflow of
lanes6-01 to -04 lay in the gcell column along a macro's pin edge, where the
four-lane halo lets standard-cell rows reach the pins. Lowering the route fill
(lanes6-02) lost 16 ps of placed setup and left the overflow where it was;
moving the transform control (lanes6-03, -04) moved the overflow from one pin
edge to another. A halo of four sites (1.080 um) on the pin edges keeps the
rows out of that column, and lanes6-05 routed with no overflow. The region for
the transform control was dropped: with the halo, the placer's own place for
it routes clean.

lanes6-05's hold repair and ECO took setup from +19.3 to +28.1 ps and hold from
+1.8 to +11.7 ps. Its layout was the one the first full pass repeats
(runs/lanes6-06.rst), from the same settings.

Placement against the plan
--------------------------

The placement is read against the plan on the first full pass's layout, which
has lanes6-05's settings (runs/lanes6-06.rst and its placement picture).
