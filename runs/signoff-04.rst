signoff-04: clean sign-off of flow-04
=====================================

signoff-04 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone at commit 4edf24f, with an empty build folder. It rebuilt the block to GDS
(layout flow-04, the same DEF byte for byte as the working build), wrote the
hand-off files that need only the layout, ran the whole sign-off with both
modes, then every own check, the equivalence of the final netlist, the hand-off
reports and the hand-off SDC check. The whole sign-off took 32 minutes and the
command 68 minutes in all::

    SIGNOFF PASS dspc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: 10 passed, 0 failed

``record`` stands not applicable in this run, because ``--record`` wrote the
figures to runs/signoff.csv instead of comparing them. The wire length moved
past the record's 2% (523,403 to 501,133 um). The record is compared in the
release runs (runs/release-1.0.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03 (flow-03)
     - signoff-04 (flow-04)
   * - setup, func, SS
     - +27.1 ps
     - +38.2 ps
   * - setup, shift, SS
     - +90.9 ps
     - +85.8 ps
   * - hold, FF
     - +19.5 ps
     - +18.6 ps
   * - synthesized cells, registers
     - 56,756, 11,394
     - 56,291, 11,310
   * - routed cells
     - 69,203
     - 68,673
   * - standard-cell area
     - 9,357 um2
     - 9,242 um2
   * - wire length
     - 523,403 um
     - 501,133 um
   * - clock skew, port skew
     - 53 ps, 11 ps
     - 62 ps, 11 ps
   * - IR drop
     - 0.79%
     - 0.76%
   * - power, sustained window (SRAMs of it)
     - 75.77 mW (49.64)
     - 76.19 mW (49.94)
   * - idle standard-cell power against sustained
     - 14.0%
     - 14.5%
   * - lines, branches covered
     - 99.5%, 98.2%
     - 99.5%, 98.2%
   * - mutants caught, all and control
     - 90%, 75%
     - 93.3%, 75%
   * - scan chains
     - 1,420 to 1,421 flops
     - 1,409 to 1,410 flops
   * - compare points on random cycles in the RTL check
     - 1,089 of 35,009
     - 1,073 of 34,853

The own checks, in the order ``make signoff`` runs them:

- check-cells: 0 of 68,673 instances outside the approved list, and every one
  of the 972 clock cells on the clock list.
- check-vt: SLVT 5.00% of the cells (limit 25%).
- check-power-ratio, sign-off's power check over each window::

      window            ns  total mW  macro mW  cells mW
      sustained    12348.7    76.186    49.945    26.241
      idle          2500.1    25.088    21.289     3.799
      idle standard-cell power 14.5% of sustained (limit 15%)

  The idle share rose from 14.0% because the clock tree of the more spread
  placement draws 0.14 mW more in the idle window (1.67 against 1.53 mW). The
  dropped registers saved 0.035 mW of it.
- check-scan: all eight chains (1,409 to 1,410 flops, two lockup latches on
  chain 7) shift a pattern end to end with 0 wrong bits, in 132 s.
- check-reset: no control output unknown after reset (0 of 600 core and 450
  noc cycles).
- check-timing, flat from sign-off's netlist and SPEF: func +38.0 ps setup at
  SS and +18.6 ps hold at FF; shift +90.5 ps and +18.6 ps.
- equiv-final: the routed netlist equals the RTL (EQUIVALENT, 36 s of proof).
- handoff: 23 report sources copied, NOTES.txt lists 33 files.
- check-handoff-sdc: OpenSTA's port slack from the hand-off SDC lies within
  0.395 ps of sign-off's in every mode, corner and direction (limit 1 ps).

Not run or estimated:

- The DRC deck ran on 63 of the die's 315 windows, as sign-off draws them, and
  54,259 markers in 13 rules that stock blocks break too were not judged.
- The SRAM has a typical timing view only; its paths are estimates, and its
  power is the view's plus 2 mW a macro.
- The kit has no antenna rules and no LVS deck; sign-off traced the GDS's
  metal to the cells' pins.
- Equivalence, sign-off's and the project's, covers functional mode only; the
  scan shift simulation covers shift mode.
