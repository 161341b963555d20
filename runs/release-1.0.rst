release-1.0: the release runs
=============================

The release commit is 2204a19. Two runs were made from fresh clones of it, each
with an empty build folder, at eight threads:

- signoff-05, ``make signoff``: GDS, the whole sign-off with the record
  compared against runs/signoff.csv, every own check, the final-netlist
  equivalence, the hand-off and the hand-off SDC check.
- release, ``make gds handoff-files`` and then
  ``signoff run signoff/dspc.toml --release`` (six threads for the run, beside
  signoff-05).

signoff-05
----------

``make signoff`` ran from 00:03 to 01:21 (78 minutes, slower beside the
release run); its whole sign-off took 38 minutes::

    SIGNOFF PASS dspc: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 10 passed, 0 failed

The record check passed (22 of 22 figures within 2% of runs/signoff.csv), so
every figure equals signoff-04's: setup +38.2 ps (func SS) and +85.8 ps (shift
SS), hold +18.6 ps (FF), IR 0.76%, power 76.19 mW, 56,291 synthesized and
68,673 routed cells, 93.3% and 75% of mutants. The own checks gave the same
figures as in signoff-04: idle standard-cell power 14.5% of sustained, all
eight chains shifting with no wrong bit, no unknown control output after reset,
the final netlist EQUIVALENT to the RTL (38 s of proof), and the hand-off SDC
within 0.395 ps of sign-off's port slack.

release
-------

The release run took 45 minutes at six threads::

    SIGNOFF PASS dspc: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands open: no pending row, and the record, goals and rebuilt checks
passed. The figures equal signoff-05's. The kit has no antenna rules, the
configuration freezes no earlier layout, the block has no hardened level, and
no project fault is listed, which leave the four checks not applicable.

Checks of the project seen to fail
----------------------------------

Each check added for this release was run once on a bad input, which was not
committed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - route stage overflow
     - a copy of the settings with 0.85 margins on every layer
     - stopped, 189,617 tracks at 20,000 listed places
   * - ``make equiv-final`` (its recipe, on a netlist given by hand)
     - the final netlist with one NAND2 changed to an AND2
     - undecided after 786 s, exit 2, target failed
   * - ``make check-handoff-sdc``
     - a copy of ``dspc_func.sdc`` with one input budget 2 ps higher
     - failed by 1.770 ps at func SS, setup from inputs
   * - hand-off views check
     - the slow view given for both corners
     - failed, clock-to-output ratio 1.000
   * - hand-off reports
     - a missing power run, or a layout that the runs did not read
     - failed
   * - ``scripts/pin_order.py``
     - a DEF without PINS; a pin moved off the die edge; an SDC naming a port
       that the DEF lacks
     - failed, each with its message
   * - ``scripts/cell_report.py``
     - a filler renamed to a cell that no LEF holds
     - failed
   * - ``flow/placement_picture.py``
     - a DEF without COMPONENTS; a truncated DEF; a renamed lane
     - failed, no picture written
   * - clock-gate checker of ``make bench``
     - hand-made faults in a copy of the RTL, one for each assertion
     - each assertion fired
