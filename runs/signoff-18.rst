signoff-18: both levels at acf785f
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of acf785f, in a
folder beside the main checkout so that the lock check had its locked copy. It
built both levels from an empty build folder, release 2.0 at eight threads and
the two-lane derivative at six, side by side, and signed each off with its
configuration and the project's own checks.

Why release 2.0 was signed off again
------------------------------------

Release 2.0's RTL at head differs from the release commit only in the lane
root gates' names (``u_cg_lane0`` to ``u_cg_lane3`` became
``gen_cg_lane[0].u_cg`` to ``gen_cg_lane[3].u_cg``), and ``make
equiv-release`` proves it equal to the release's RTL. The synthesized netlist
is the release's, byte for byte, once the four names are put back, but the new
names change the placement (power-03): the DEF's sha256 is 8a130a7b... against
the release's cca6aa5b.... The run renewed release 2.0's row in
runs/signoff.csv for that reason; signoff-19 renewed it again after the fixes
below, and that row is the one committed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - Time, peak memory
   * - release 2.0 (``dspc_fast``)
     - SIGNOFF FAIL, 29 passed; failed: rebuilt; record written (20 figures),
       replaced by signoff-19's
     - 9 passed, 3 failed: the sign-off run, check-spares, handoff
     - 70.9 min, 18.1 GB
   * - derivative (``dspc_lanes2``)
     - SIGNOFF FAIL, 28 passed; failed: record (no row for the level)
     - 8 passed, 3 failed: the sign-off run, check-spares, handoff
     - 70.6 min, 13.8 GB

The failures and their causes::

    FAIL  rebuilt      1 of 3 items passed
            fail views/dspc_slow.lib: 1 entries differ from build/handoff/dspc_slow.lib: (its groups)
    reach from the cell area to a complete group: at most 15.07 um at (44.8, 33.9) um, over 20116 points (bar 15.0 um)
    reach from the cell area to a complete group: at most 36.03 um at (1.8, 13.4) um, over 15926 points (bar 15.0 um)
    handoff_reports: the sign-off run is FAIL, with no checks left out

- rebuilt: the committed views were the release's. This run's views were
  committed (838aee8).
- check-spares, release 2.0: with the new placement one point lies 15.07 um
  from a complete group, where the release's layout had 14.53 um. The lattice
  pitch leaves the group's spread and legalisation 3 um inside the 15 um bar,
  and that was not enough here, so the pitch went from 12 to 11.5 um.
- check-spares, derivative: the input port stage's region kept every other
  cell out of the south-west corner, spare groups included, so the corner's
  cells were 36 um from a group. A group whose centre lies in a region now
  joins the region.
- handoff: the hand-off reports are sign-off's, and refuse a failed run.

With both spare changes (c6f8ea0) the same builds give a reach of 14.34 um on
release 2.0's layout (135 groups, 3.40% of the instances) and 14.67 um on the
derivative's (119 groups, 4.23%); release 2.0's views were made again from
that layout (064e056).
- record, derivative: the level had no row yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, signoff-14 (97bd830)
     - Release 2.0 at acf785f
     - Derivative at acf785f
   * - Setup at SS, ``func`` and ``shift``
     - +34.6, +44.4 ps
     - +32.4, +40.9 ps
     - +26.6, +48.1 ps
   * - Hold at FF
     - +12.0 ps
     - +12.1 ps
     - +12.0 ps
   * - Clock insertion at SS, skew
     - 274.3, 35.8 ps
     - 275.8, 31.2 ps
     - 294.3, 28.7 ps
   * - Static IR drop
     - 0.79%
     - 0.80%
     - 0.92%
   * - Sustained and idle standard-cell power
     - 23.53, 2.24 mW (9.5%)
     - 23.55, 2.24 mW (9.5%)
     - 19.70, 2.35 mW (11.9%)
   * - Cells, synthesized and routed
     - 58,858, 71,708
     - 58,858, 71,969
     - 40,258, 50,980
   * - Cell area
     - 9,587.7 um2
     - 9,607.0 um2
     - 7,059.2 um2
   * - Coverage, mutants
     - 99.49 / 98.16%, 90.0 / 75%
     - the same
     - 99.50 / 98.22%, 90.0 / 75%

The derivative's layout is lanes2-05's floorplan. Its standard cells draw 16%
less than release 2.0's over the sustained transforms, while its idle power is
0.11 mW higher, so its idle share rises from 9.5% to 11.9%, within the
specification's 15%; power-04 breaks it down.
