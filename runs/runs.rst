Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup
slack at the SS corner in ``func``, hold is the worst hold slack, all in ps;
area is the standard-cell area in um2. Placement figures use estimated wires
and ideal clocks. Overflow is the tracks over the global-route margins, which
the route stage counts and stops on from flow-04 on. Up to flow-03 the column
gave only edges short of physical tracks; flow-03 had 345 tracks over its
margins.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - synth-01
     - 0e9bcda
     - synthesis
     - -76 (estimate)
     -
     -
     -
     -
     - 56,362
     - 7,312
   * - place-01
     - 0e9bcda
     - placement
     - -76.5
     - -6,919
     - 0.0
     -
     -
     -
     - 8,252
   * - place-02
     - 6-bit slices
     - placement
     - -97.9
     - -7,730
     - 1.3
     -
     -
     -
     -
   * - place-03
     - synthesis margin 60 ps
     - placement
     - -101.2
     - -5,400
     - 0.1
     -
     -
     - 58,180
     -
   * - place-04
     - synthesis margin 100 ps
     - placement
     - -62.1
     - -2,951
     - -0.3
     -
     -
     - 60,884
     -
   * - place-05
     - margin 100 ps, two-stage FIR output, setup repair at placement
     - placement
     - +39.5
     - 0
     - 0.4
     -
     -
     - 58,828
     - 9,109
   * - flow-01
     - 71b6f94
     - finish, GDS
     - +20.5
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 65,880
     - 9,216
   * - flow-02
     - 0df3e2b
     - finish, GDS, whole sign-off
     - +26.4 (sign-off)
     - 0
     - +19.2 (sign-off, FF)
     - 0
     - 0
     - 69,392
     - 9,407
   * - flow-03
     - 5f7f4a9
     - finish, GDS, whole sign-off
     - +27.1 (sign-off)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 69,203
     - 9,357

   * - flow-04
     - f68d39e
     - finish, GDS, whole sign-off
     - +38.2 (sign-off)
     - 0
     - +18.6 (sign-off, FF)
     - 0
     - 0
     - 68,673
     - 9,242

   * - power-01
     - 60aa82d
     - finish, GDS, sign-off's timing and power
     - +40.5 (sign-off)
     - 0
     - +19.0 (sign-off, FF)
     - 0
     -
     - 68,528
     -
   * - power-02
     - 03c7565
     - finish, GDS, whole sign-off (signoff-06)
     - +40.5 (sign-off)
     - 0
     - +19.0 (sign-off, FF)
     - 0
     - 0
     - 68,528
     - 9,216

   * - spare-01
     - 471bff5 and the first spare placement
     - finish, GDS, sign-off's placement, structure, equiv, slack, electrical
     - +24.4 (sign-off)
     - 0
     - +18.5 (sign-off, FF)
     - 0
     -
     - 70,782
     -
   * - spare-02
     - as spare-01, 18-cell groups
     - finish, GDS, check-spares (reach 15.37 um, missed)
     - +18.3 (flow)
     - 0
     - +20.0 (flow, FF)
     - 0
     -
     - 71,458
     -
   * - spare-03
     - as spare-02, 12 um pitch
     - finish, GDS, check-spares
     - +0.1 (flow)
     - 0
     - +19.4 (flow, FF)
     - 0
     -
     - 71,580
     -
   * - spare-04
     - 50346a2
     - finish, GDS, whole sign-off (signoff-09)
     - +31.2 (sign-off)
     - 0
     - +18.9 (sign-off, FF)
     - 0
     - 0
     - 71,580
     - 9,615

   * - eco-01
     - 7471369
     - metal-only ECO on spare-04, whole ECO sign-off (signoff-11)
     - +31.2 (sign-off)
     - 0
     - +18.9 (sign-off, FF)
     - 0
     - 0
     - 71,580
     - 9,615
   * - fast-01
     - 51e1183
     - finish, GDS, sign-off timing
     - +14.7 (sign-off, 813.8 ps)
     - 0
     - +20.1 (sign-off, FF)
     - 0
     -
     - 74,700
     -
   * - fast-02
     - f7a1d2a
     - finish, GDS, whole sign-off (signoff-14)
     - +34.6 (sign-off, 813.8 ps)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0
     - 71,708
     - 9,588
   * - power-03
     - 5970a56
     - finish, GDS, sign-off's power and slack, power breakdown
     - +32.4 (sign-off, 813.8 ps)
     - 0
     - +12.1 (sign-off, FF)
     - 0
     -
     - 71,969
     -
   * - lanes2-01
     - d436738
     - placement (derivative)
     - +26.1 (placed)
     - 0
     - -0.2 (placed)
     -
     -
     -
     - 6,056
   * - lanes2-02
     - 29045f1
     - finish, GDS, whole sign-off (derivative)
     - +26.5 (sign-off, 813.8 ps)
     - 0
     - +12.1 (sign-off, FF)
     - 0
     - 0
     - 51,052
     - 7,075
   * - lanes2-03
     - 1a0fa2a, regions of the record
     - finish, GDS (derivative)
     - +21.2 (flow)
     - 0
     - +12.3 (flow, FF)
     - 0
     -
     - 50,816
     -
   * - lanes2-04a
     - 1a0fa2a, regions of the record
     - route, stopped on overflow (derivative)
     - +15.8 (flow, after the tree)
     - 0
     - +10.0 (flow)
     - 2
     -
     -
     -
   * - lanes2-04b
     - 1a0fa2a, regions of the record
     - route, stopped on overflow (derivative)
     - +1.8 (flow, after the tree)
     - 0
     - +10.0 (flow)
     - 171
     -
     -
     -
   * - lanes2-05
     - acf785f
     - finish, GDS (derivative)
     - +20.3 (flow)
     - 0
     - +12.5 (flow, FF)
     - 0
     -
     - 50,980
     -
   * - signoff-18
     - acf785f
     - both levels, finish, GDS, whole sign-off (make signoff)
     - +32.4 (fast), +26.6 (lanes2), sign-off
     - 0
     - +12.1 (fast), +12.0 (lanes2), sign-off FF
     - 0
     - 0
     - 71,969 (fast), 50,980 (lanes2)
     - 9,607 (fast), 7,059 (lanes2)
   * - signoff-19
     - 064e056
     - both levels, finish, GDS, whole sign-off (make signoff)
     - +33.8 (fast), +32.6 (lanes2), sign-off
     - 0
     - +10.6 (fast), +12.7 (lanes2), sign-off FF
     - 0
     - 0
     - 71,539 (fast), 50,683 (lanes2)
     - 9,568 (fast), 7,016 (lanes2)
   * - signoff-21
     - 3868095
     - both levels, finish, GDS, whole sign-off (make signoff --record)
     - +36.2 (fast), +27.4 (lanes2), sign-off
     - 0
     - +11.9 (fast), +13.1 (lanes2), sign-off FF
     - 0
     - 0
     - 71,277 (fast), 50,737 (lanes2)
     - 9,541 (fast), 7,019 (lanes2)
   * - signoff-22
     - 96dc234
     - both levels, finish, GDS, whole sign-off (make signoff), record compared
     - +36.2 (fast), +27.4 (lanes2), sign-off
     - 0
     - +11.9 (fast), +13.1 (lanes2), sign-off FF
     - 0
     - 0
     - 71,277 (fast), 50,737 (lanes2)
     - 9,541 (fast), 7,019 (lanes2)
   * - lanes6-01
     - 628af5d
     - route, stopped on overflow (six lanes)
     - +36.1 (placed), +14.3 (after the tree)
     - 0
     - -0.2 (placed)
     - 2
     -
     - 75,792 (synthesis)
     -
   * - lanes6-04
     - 384ce5f
     - route, stopped on overflow (six lanes)
     - +28.1 (placed)
     - 0
     -
     - 4
     -
     -
     -
   * - lanes6-05
     - 582045b
     - finish, GDS (six lanes)
     - +28.0 (flow)
     - 0
     - +11.7 (flow, FF)
     - 0
     -
     -
     -
   * - lanes6-06
     - 582045b
     - three levels, finish, GDS, whole sign-off (make signoff); lanes6 first pass, SIGNOFF FAIL
     - +35.1 (lanes6, sign-off)
     - 0
     - +11.1 (lanes6, sign-off FF)
     - 0
     - 0
     - 95,719 (lanes6, placed)
     - 12,879 (lanes6)
   * - lanes6-07
     - a8bb4f1
     - three levels, finish, GDS, whole sign-off (make signoff, fresh clone); lanes6 SIGNOFF OPEN on its pending rows, exit 0
     - +35.1 (lanes6, sign-off)
     - 0
     - +11.1 (lanes6, sign-off FF)
     - 0
     - 0
     - 95,719 (lanes6, placed)
     - 12,879 (lanes6)
   * - lanes6-08
     - a8bb4f1
     - lanes6 synthesis with the reset synchronizers held whole (not kept)
     -
     -
     -
     -
     -
     - about 81,000
     -
   * - lanes6-09
     - a8bb4f1
     - lanes6 synthesis with the reset synchronizer kept as its own module (not kept)
     - -177 (estimate)
     -
     -
     -
     -
     - 76,705
     - 16,967 (estimate)
   * - signoff-23
     - 82ac164
     - three levels, finish, GDS, whole sign-off (make signoff, --record) before the root gates were locked; fast and lanes2 SIGNOFF PASS, lanes6 stopped (not kept)
     - +29.3 (fast), +29.1 (lanes2), sign-off
     - 0
     - +11.6 (fast), +12.0 (lanes2), sign-off FF
     - 0
     - 0
     - 69,361 (fast), 51,224 (lanes2)
     - 9,445 (fast), 7,053.5 (lanes2)
   * - signoff-24
     - 64adb55
     - release 2.2: both levels, finish, GDS, whole sign-off (make signoff, --record); SIGNOFF PASS at both
     - +25.3 (fast), +25.2 (lanes2), sign-off
     - 0
     - +13.7 (fast), +13.0 (lanes2), sign-off FF
     - 0
     - 0
     - 70,062 (fast), 51,325 (lanes2)
     - 9,487.4 (fast), 7,043.1 (lanes2)
   * - lanes6-10
     - 64adb55
     - lanes6 of signoff-24: finish, GDS, whole sign-off (--record); SIGNOFF FAIL on the stale record row, crossings open
     - +24.0 (lanes6, sign-off)
     - 0
     - +11.3 (lanes6, sign-off FF)
     - 0
     - 0
     - 77,771 (lanes6, synthesized)
     - 13,275 (lanes6)
   * - signoff-25
     - 1d04bf3
     - fast and lanes2 of make signoff on signoff-24's layouts, hand-off SDC for each corner; SIGNOFF PASS at both, 12 of 12 own checks
     - +25.3 (fast), +25.2 (lanes2), sign-off
     - 0
     - +13.7 (fast), +13.0 (lanes2), sign-off FF
     - 0
     - 0
     - 70,062 (fast), 51,325 (lanes2)
     - 9,487.4 (fast), 7,043.1 (lanes2)
signoff-05 and the release run (runs/release-1.0.rst) are ``make signoff`` and
``signoff run --release`` from clean clones of the release commit 2204a19, on
the same layout as flow-04, with the same figures.
signoff-07 and release 1.1's release run (runs/release-1.1.rst) are the same
two runs at the release commit f17514c, on the layout of power-02, with the
figures of signoff-06. signoff-08 is ``make signoff`` again at 2204a19 after
them, with release 1.0's figures. signoff-09 is ``make signoff
SIGNOFF_FLAGS=--record`` on spare-04 at 50346a2, signoff-10 ``make signoff``
at the release commit 27b283e (runs/release-1.2.rst). signoff-11 is ``make
eco-signoff SIGNOFF_FLAGS=--record`` at 7471369, the ECO of release 1.3 on the
rebuilt spare-04 (runs/eco-01.rst, runs/release-1.3.rst). From fast-01 on the rows are
of the 1228.8 MHz grade (813.8 ps); signoff-14 is ``make signoff
SIGNOFF_FLAGS=--record`` on fast-02, signoff-15 ``make signoff`` at the
release commit 97bd830, and signoff-16 and signoff-17 are releases 1.2 and 1.3
rebuilt from their commits after release 2.0 (runs/release-2.0.rst).
power-03's layout differs from release 2.0's only through the lane root gates'
new names, which change the placement (runs/power-03.rst). The lanes2 rows are
of the two-lane derivative (``make LEVEL=lanes2``); its area is the cells' area
after the floorplan for lanes2-01 and sign-off's cell area for lanes2-02.

Records: synth-01.rst (first synthesis and the lane count), place-01.rst
(placement timing, runs place-01 to place-05), flow-01.rst (the first two
routed layouts and the first whole sign-off), signoff-02.rst (the first whole
sign-off that passed), signoff-03.rst (the sign-off of flow-03), flow-04.rst
(the layout review's findings and the closure at the frozen outline),
signoff-04.rst (the clean sign-off of flow-04), release-1.0.rst (the release
runs), power-01.rst and power-02.rst (release 1.1's power work), and
release-1.1.rst (signoff-06 and the release 1.1 runs), spare-01.rst to
spare-04.rst (the spare cells of release 1.2), release-1.2.rst, eco-01.rst
(the metal-only change of release 1.3), release-1.3.rst, fast-01.rst and
fast-02.rst (the 1228.8 MHz grade), release-2.0.rst, power-03.rst (the power
breakdown of the 1228.8 MHz layout) and lanes2-01.rst (the first layout of the
two-lane derivative, its supply drop, and the floorplan check on a swapped pins file),
lanes2-02.rst (the derivative's synthesis by unit and its first whole sign-off),
lanes2-03.rst (the placement regions of lanes2-03 to lanes2-05), signoff-18.rst
(both levels at acf785f), signoff-19.rst (both levels at 064e056, release
2.0's record renewed, and signoff-20, the derivative's first record),
power-04.rst (the derivative's power breakdown) and fir-01.rst (the
derivative's 32-tap filter figure, its schedule and the delays that would take
it over the goal), lanes-01.rst (lane counts that are not built are refused),
cts-01.rst (the clock tree's leaf clusters bounded), route-01.rst (the
derivative's one-track overflow), frozen-01.rst (the derivative's start file
under the frozen check), handoff-sdc-01.rst (the hand-off SDC's reference
register), release-2.1.rst (signoff-21 and signoff-22) and power-05.rst (power
and clock trees of both levels at release 2.1), release-2.2.rst (release 2.2:
the FIR carry, the six-lane result buffer, the views, the root gates and their
runs), handoff-sdc-02.rst (the hand-off SDC for each corner and signoff-25).
The lanes6 rows are of the six-lane derivative (``make LEVEL=lanes6``); lanes6-02
and -03 tried settings that were not kept (runs/lanes6-01.rst). lanes6-06 is
``make signoff`` at 582045b, with fast and lanes2 passing as in signoff-22
(runs/lanes6-06.rst). lanes6-07 is ``make signoff`` in a fresh clone of a8bb4f1,
with the six-lane level SIGNOFF OPEN on its pending rows and the same layouts
and figures, and lanes6-08 and -09 are trial syntheses on the six-lane reset
crossing (runs/lanes6-07.rst).
signoff-23, signoff-24 and lanes6-10 are of release 2.2 (runs/release-2.2.rst):
signoff-23 ran on layouts whose root gates the tree builder had moved, and
signoff-24 with lanes6-10 is the same ``make signoff`` with the gates locked.
signoff-25 is the two released levels' part of ``make signoff`` on signoff-24's
layouts with the hand-off SDC for each corner (runs/handoff-sdc-02.rst).
