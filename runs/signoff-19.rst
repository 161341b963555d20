signoff-19 and signoff-20: both levels at 064e056
=================================================

signoff-19 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
064e056, in a folder beside the main checkout, from an empty build folder:
release 2.0 at eight threads and the derivative at six, side by side. It
follows signoff-18 with both of that run's fixes in (the spare lattice at 11.5
um, spare groups joining a placement region, and release 2.0's views made from
the new layout).

signoff-20 is ``signoff run signoff/dspc_lanes2.toml --record -j 3`` on the
derivative's layout, built in a scratch folder from the same sources at six
threads, beside the main checkout at 4fc2d60 (which changes no source of the
layout). Its DEF has signoff-19's sha256 (0e21b22c...), and it wrote the
derivative's first row of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Own checks
     - Time, peak memory
   * - signoff-19, release 2.0
     - SIGNOFF PASS dspc_fast, 30 passed; record written (20 figures)
     - 12 of 12, equiv-release among them
     - 74.1 min, 19.6 GB
   * - signoff-19, derivative
     - SIGNOFF FAIL dspc_lanes2, 28 passed; failed: record
     - 9 passed, 2 failed: the sign-off run and the hand-off, which refuses
       a failed run
     - 65.0 min, 12.9 GB
   * - signoff-20, derivative
     - SIGNOFF PASS dspc_lanes2, 28 passed; record written (20 figures)
     - not run
     - 63 min at three threads, 6.0 GB

``make signoff`` ended with exit 0. Its own checks on release 2.0 were the cell
list, SLVT, spares, the power ratio, scan, reset, timing, equivalence of the
routed netlist, the hand-off, the hand-off SDC and ``equiv-release``
(EQUIVALENT). The derivative's nine that passed are the same but for the
hand-off, which failed only because it refuses a failed sign-off run, and
``equiv-release``, which it does not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-19)
     - Derivative (signoff-19)
   * - Setup at SS, ``func`` and ``shift``
     - +33.8, +41.3 ps
     - +32.6, +43.1 ps
   * - Hold at FF
     - +10.6 ps
     - +12.7 ps
   * - Clock insertion at SS, skew
     - 293.5, 30.1 ps
     - 287.2, 30.6 ps
   * - Static IR drop
     - 0.80%
     - 0.92%
   * - Sustained and idle standard-cell power
     - 23.81, 2.35 mW (9.9%)
     - 18.82, 1.98 mW (10.5%)
   * - Cells, synthesized and routed
     - 58,858, 71,539
     - 40,258, 50,683
   * - Cell area
     - 9,567.5 um2
     - 7,016.4 um2
   * - Spare cells, reach
     - 2,430 in 135 groups (3.40%), 14.34 um
     - 2,142 in 119 groups (4.23%), 14.67 um
   * - Hand-off SDC against sign-off
     - at most 0.904 ps apart (limit 1 ps)
     - at most 0.577 ps apart
   * - Coverage, mutants
     - 99.49 / 98.16%, 90.0 / 75%
     - 99.50 / 98.22%, 90.0 / 75%

Release 2.0's figures at head stay within the release bars: hold +10.6 ps
against +6, idle 2.35 mW against 3.15 and 9.9% against 12%, sustained 23.81
mW against 27.0, and the spare bars. Against the release commit (signoff-14)
setup moved from +34.6 to +33.8 ps and hold from +12.0 to +10.6 ps, and the
hand-off SDC error from 0.158 to 0.904 ps, under its 1 ps limit.
