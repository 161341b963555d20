Release 2.1
===========

Release 2.1 ships both levels of the block from one commit: the 1228.8 MHz
four-lane grade ``dspc_fast`` as head lays it out, whose RTL is proved equal to
release 2.0's, and the two-lane derivative ``dspc_lanes2`` on its frozen
outline and pins. Against release 2.0 the four-lane grade has the renamed lane
root gates, the 11.5 um spare lattice and a clock tree whose leaf clusters are
bounded (cts-01); its pins, outline and function are release 2.0's. Every
clean clone at the thread counts of ``make signoff`` (eight for the four-lane
grade, six for the derivative) builds the same DEFs::

    dspc_fast    DEF sha256 65642cb0957540633d79807deb2265d56fed5e21a1ff5e6ae4c88c6479674a24
    dspc_lanes2  DEF sha256 207a22fa47d667eb1a984253953f40336093936aaeb777775f94e18cc4d93f19

The four-lane DEF is also the one of the flow run in the working tree at
5f3d4da that wrote the committed views.

Runs
----

- signoff-21: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at
  3868095. ``SIGNOFF PASS dspc_fast: 30 passed; not applicable: antenna, levels,
  faults, record`` with 12 of 12 own checks, and ``SIGNOFF PASS dspc_lanes2: 30
  passed`` with 11 of 11; exit 0. Both levels' records were written
  (runs/signoff.csv) and the committed views of both passed ``rebuilt``. Four-lane
  grade 56.8 min, peak 18.9 GB; derivative 46.7 min at six threads beside it,
  peak 12.8 GB.
- The hold bar's floor was seen to fail on signoff-21's four-lane layout, with
  the floor raised to 15 ps (``make check-timing CHECK_HOLD_FLOOR_PS=15``)::

      check_timing: hold at FF 11.9 ps, under the floor of 15 ps
      check_timing: FAIL slack under its floor in func

- signoff-22: ``make signoff`` without ``--record`` in a clean clone of the
  release commit 96dc234, from an empty build folder, beside the locked files.
  ``SIGNOFF PASS dspc_fast: 31 passed; not applicable: antenna, levels,
  faults`` and ``SIGNOFF PASS dspc_lanes2: 31 passed; not applicable: antenna,
  levels, faults``, with lock, frozen, rebuilt and record compared and passing
  at both levels; 12 of 12 own checks at four lanes and 11 of 11 for the
  derivative; exit 0. Four-lane grade 64.0 min, peak 17.4 GB; derivative
  55.3 min, peak 16.3 GB. Both DEFs are signoff-21's (sha256 above), and the
  hand-off of both levels in its build folder is release 2.1's.

signoff-22's checks, four-lane grade (the derivative's list is the same, item for item)::

    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    N/A   levels       no macro is a hardened block
    PASS  bench        16 of 16 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lock         3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  record       22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  sdc          23 of 23 items passed
    PASS  size         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  structure    7 of 7 items passed

    SIGNOFF PASS dspc_fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dspc_lanes2: 31 passed; not applicable: antenna, levels, faults

Figures
-------

From signoff-21. Setup is sign-off's worst at SS (in shift, the paths to
outputs), hold its worst at FF in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-14)
     - dspc_fast (signoff-21)
     - dspc_lanes2 (signoff-21)
   * - Setup at SS, func / shift
     - +34.6 / +44.4 ps
     - +36.2 / +46.2 ps
     - +27.4 / +36.4 ps
   * - Hold at FF (bar +6 ps)
     - +12.0 ps
     - +11.9 ps
     - +13.1 ps
   * - core_clk insertion at SS, skew
     - 274.3 ps, 35.8 ps
     - 296.5 ps, 27.8 ps
     - 269.1 ps, 31.5 ps
   * - Static IR drop, VDD / VSS (worst rail for 2.0)
     - 0.79%
     - 0.80 / 0.71%
     - 0.92 / 0.66%
   * - Sustained, idle standard-cell power (idle bar 12%)
     - 23.53, 2.24 mW (9.5%)
     - 23.57, 2.23 mW (9.5%)
     - 19.06, 2.07 mW (10.8%)
   * - Clock tree cells (power class)
     - 679
     - 660
     - 505
   * - Cells synthesized, routed
     - 58,858, 71,708
     - 58,858, 71,277
     - 40,258, 50,737
   * - SLVT share, cells off the approved list
     - 7.6%, 0
     - 7.2%, 0
     - 5.6%, 0
   * - Spare cells, reach (bars 1.0%, 15 um)
     - 2,736 (3.82%), 14.53 um
     - 2,430 in 135 groups (3.41%), 14.34 um
     - 2,142 in 119 groups (4.22%), 14.54 um
   * - Scan chains
     - 8
     - 8 of 1,410 to 1,411
     - 8 of 1,114 to 1,115
   * - Utilization at the floorplan
     - 52.84%
     - 52.84%
     - 52.97%
   * - Die area
     - 30,107.8 um2
     - 30,107.8 um2
     - 25,543.9 um2
   * - 2048-point FFT, 32-tap FIR (bench)
     - 3,156 cycles, 5.986
     - 3,156 cycles, 5.986
     - 6,228 cycles, 11.992
   * - Hand-off SDC against sign-off (limit 1 ps)
     - 0.158 ps
     - 0.297 ps
     - 0.900 ps

The hand-off SDC figures of signoff-21 are from the script before its fix
(handoff-sdc-01), which the release commit carries. With the fix, in
signoff-22, the four-lane SDCs stay at 0.297 ps and the derivative's come to
0.772 ps (setup from inputs at SS; hold 0.395 ps, where it was 0.900 ps).
Power and the trees by level are in power-05.
