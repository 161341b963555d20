route-01: the derivative's one-track overflow
=============================================

With the clock tree's leaf clusters bounded (cts-01), the derivative's global
route stopped on one gcell edge one track over its adjusted capacity::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Horizontal congestion
        comment: capacity:16 usage:17 congestion:1
        bbox = (125.4000, 82.6500) - (125.9700, 83.2200)

The edge lies in the crossbar's read multiplexers (rows of OAI22xp5 and
NOR4xp25 cells south of bank A3's wrapper), with spare group x121 y081 beside
it. The placement is the one that routed in signoff-19; the new tree's
buffers and the tree stage's repair added the one track. The four-lane grade
routed with no overflow.

Three global routes of the same tree-stage database, four threads each, one
reserve changed in each:

.. list-table::
   :header-rows: 1

   * - Reserve changed
     - Overflow
   * - M4 0.20 to 0.15
     - 1 track, same edge
   * - M6 0.10 to 0.05
     - 1 track, same edge
   * - M2 0.25 to 0.20
     - none; detailed routing ended with 0 violations

The edge is bound by M2, where the cells' pins are. The derivative keeps M2's
reserve at 0.20 (flow/settings_lanes2.tcl); the four-lane grade keeps 0.25.
More rounds of the global router against overflow (100 in place of its
default 50) left the same edge over and were not kept.
