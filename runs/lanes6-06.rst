lanes6-06: first full pass of the six-lane derivative
======================================================

``make signoff`` in a fresh clone of 582045b with an empty build folder built
all three levels to GDS and ran sign-off and the project's own checks on each:
``dspc_fast`` at eight threads beside ``dspc_lanes2`` at six, then
``dspc_lanes6`` at eight. The six-lane level's layout has lanes6-05's settings
and figures; its routed DEF has sha256 1e7b73a3...

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - Time, peak memory
   * - dspc_fast
     - SIGNOFF PASS, 31 passed (record compared)
     - 12 passed, 0 failed
     - 59.0 min, 17.1 GB
   * - dspc_lanes2
     - SIGNOFF PASS, 31 passed (record compared)
     - 12 passed, 0 failed
     - 50.1 min, 12.3 GB
   * - dspc_lanes6
     - SIGNOFF FAIL, 27 passed; failed: crossings, record; frozen and rebuilt not applicable
     - 8 passed, 3 failed (sign-off run, equiv-final, handoff)
     - 95.8 min, 22.9 GB

``make signoff`` exited 2 on the six-lane level. Its misses now stand in
signoff/pending; the level is not signed off.

Six-lane figures (first pass, not signed off)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - lanes6-06
   * - Setup at SS, func / shift
     - at least 0
     - +35.1 / +56.5 ps
   * - Hold at FF
     - at least +6 ps (release bar)
     - +11.1 ps
   * - 2048-point FFT, last input to first output
     - at most 2,133 cycles
     - 2,130 (back to back 3,683)
   * - 32-tap complex FIR
     - at most 4.0 cycles an output
     - 3.998
   * - Synthesized cells
     - at most 155,000
     - 75,792 (75,595 logic cells counted by sign-off's size check)
   * - Static IR drop, worst rail
     - at most 3%
     - 0.85%
   * - Die
     -
     - 221.454 x 159.030 um, 35,217.8 um2
   * - Cells after layout
     -
     - 95,719 placed, 12,879.2 um2, 58.7% of the core
   * - Power in the sustained window
     -
     - 83.0 mW, 52.3 mW of it the SRAMs' estimate

Failures by class
-----------------

- Record: the level has no record; the first is written when it closes.
- Reset crossing: ``core_rst_n`` reaches 400 endpoints other than through its
  synchronizer (84 in the FFT control, 68 in the FIR control, 36 in the
  address generator, the output path's user words and others). The four-lane
  and two-lane netlists reach only the two synchronizer flops. The six-lane
  netlist's reset path has not been traced yet.
- Own equivalence proof: the routed netlist against the RTL was undecided
  after 915 s (601 registers with no partner), as the placed
  netlist was in CI's step at five threads (928 s). Sign-off's own
  equivalence check of the same netlist passed, 6 of 6.
- Hand-off: its reports are written from a PASS run only.

Every other check passed at six lanes: timing in both modes and all corners,
DRC, LVS, IR, routing, power, the bench on RTL and gates, coverage and
mutants, the goals, and the project's checks of cells, VT share, spares,
power ratio, scan, reset, timing and the hand-off SDC.

The layout picture is runs/lanes6-layout.png and the placement by unit
runs/lanes6-06-placement.png.

After the freeze
----------------

At 7a3a48d, in the same clone and on the same layout, ``signoff run
signoff/dspc_lanes6.toml --only lock,crossings,record,frozen`` passed lock and
frozen (4 of 4 items, pins, pin order, outline and ports against the start
file) and found crossings and record open on their rows of signoff/pending
(SIGNOFF PARTIAL, as --only gives). The whole ``make signoff`` on the commits
with the pending rows is lanes6-07 (runs/lanes6-07.rst): the six-lane level
ended SIGNOFF OPEN on those rows and make signoff exited 0. The reset path is
traced there too.
