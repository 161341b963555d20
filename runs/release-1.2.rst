Release 1.2
===========

Release 1.2 puts spare cells into the base layout, with no change of function, so that a
fault or a late change can be mended in metal. It also gives each root clock gate an enable
flop of its own, which removes at its cause the enable slew that release 1.1 repaired in the
ECO stage, and lets the ECO stage repair setup to a 20 ps margin. The layout is spare-04
(runs/spare-04.rst); the spare cells are described in the plan's section on them and mapped
in the integration notes.

The layout's DEF, as every clean clone of the release rebuilds it, is the start of release
1.3. Its checksum, which ``make eco-function`` checks:

    DEF sha256 54599d08732a35399218975c131cb4a6fae91650dfd90b8bcf4195eba8b23ae0

Runs
----

- signoff-09: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit 50346a2, 66
  minutes at eight threads. Sign-off wrote the record of runs/signoff.csv and ended
  ``SIGNOFF FAIL dspc (not signed off): 28 passed; failed: rebuilt``, because ``views/``
  still held release 1.1's views; the hand-off reports stop on that verdict, so ``make
  signoff`` counted 9 passed and 2 failed. Every other check passed, among them each of the
  project's own (cells, threshold, spares, power, scan, reset, flat timing, final-netlist
  equivalence and the hand-off SDC). The views were then taken from its hand-off and
  committed with the record.
- signoff-10: ``make signoff`` in a clean clone of the release commit 27b283e, 90 minutes
  beside the release run and the first ECO run: ``SIGNOFF PASS dspc: 30 passed; not
  applicable: frozen, antenna, levels, faults``, with the record of 22 figures, rebuilt and
  the hand-off; ``make signoff`` counted 11 passed and 0 failed. The DEF equals signoff-09's.
- release: ``make gds handoff-files`` and ``signoff run signoff/dspc.toml --release -j 6`` in
  another clean clone of 27b283e, 85 minutes: ``SIGNOFF PASS dspc: 30 passed``, nothing open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-06)
     - Release 1.2 (signoff-09)
   * - Setup at SS, func / shift
     - +40.5 / +96.1 ps
     - +31.2 / +91.1 ps
   * - Hold at FF
     - +19.0 ps
     - +18.9 ps
   * - Sustained standard-cell power
     - 22.27 mW
     - 22.12 mW
   * - Idle standard-cell power, share
     - 2.23 mW, 10.0%
     - 1.82 mW, 8.2%
   * - Whole power in the workload window (SRAMs included)
     - 71.99 mW
     - 71.72 mW
   * - Static IR drop
     - 0.77%
     - 0.80%
   * - Cells synthesized / routed
     - 55,270 / 68,528
     - 55,318 / 71,580
   * - Spare cells (groups)
     - none
     - 2,736 (152), 3.82% of the instances
   * - Worst reach to a complete spare group
     - 
     - 14.58 um (bar 15 um)
   * - Standard-cell area
     - 9,215.8 um2
     - 9,614.8 um2
   * - SLVT share
     - 6.0%
     - 5.6%
   * - Instances outside the approved list
     - 0
     - 0
   * - Scan chains
     - 8 x 1,410
     - 8 x 1,410 or 1,411
   * - Coverage, lines / branches
     - 99.49% / 98.16%
     - 99.49% / 98.16%
   * - Mutants caught, all / control
     - 90.0% / 75%
     - 90.0% / 75%
   * - 2048-point FFT, period, 32-tap FIR
     - 3,155 / 4,553 cycles / 5.985
     - 3,155 / 4,553 cycles / 5.985
   * - Clock insertion (SS), skew
     - 315.2 ps, 49.3 ps
     - 313.3 ps, 65.8 ps
   * - Die area
     - 30,107.8 um2
     - 30,107.8 um2
   * - ECO stage ``repair_design``
     - 2 slew, 1 capacitance
     - none

Setup lost 9.3 ps. The worst path now runs from the twiddle operand registers, whose clock
arrives late behind their root gate, into a lane's multiplier. With the spare groups in
place the flow's figure fell from +30.3 to +23.2 ps, with the setup repair at a 20 ps margin
(runs/spare-03.rst and spare-04.rst). Idle power fell by 0.41 mW; the breakdown
by unit was not rerun, so the share of each cause (the enable flops beside their gates, the
placement) is not known.

Every limit of the specification and every release target of 1.1 holds: setup at least 0,
hold at least +6 ps, idle at most 3.15 mW and 12%, sustained at most 25.0 mW, the approved
list, SLVT, IR, the outline, the throughput goals, scan, coverage and mutants, the record,
the rebuilt views and final-netlist equivalence.
