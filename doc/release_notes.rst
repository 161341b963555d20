Bareilly-DSPC release notes
===========================

The ``dspc`` block is released by commit, and these notes give each release
with the newest first. The repository carries no tags, so a tag exists only
where a fresh checkout shows one. Every figure names the run that made it and
the commit it ran on, and the run records hold the reports behind them.

Release 2.2
-----------

Release 2.2 ships the four-lane grade and the two-lane derivative from one
commit, laid out again from RTL that forms the FIR carry again after a table
load. Before it, the first output of a continued filter packet after a
coefficient load was wrong at every level; every other result is unchanged. Pins and outlines are release 2.1's.

The release commit is 14f5117. Its figures are signoff-24's, ``make signoff
SIGNOFF_FLAGS=--record`` at 64adb55, which ended SIGNOFF PASS at both levels
with 30 checks each, 12 of 12 own checks at four lanes and 11 of 12 at two
(run record release-2.2). The two-lane miss was the hand-off SDC, which has an
SDC for each mode and corner from 068c58c (below); signoff-25 at 1d04bf3, on
the same layouts, passes 12 of 12 own checks at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - dspc_fast
     - dspc_lanes2
   * - Setup at SS, func / shift
     - +25.3 / +42.9 ps
     - +25.2 / +26.8 ps
   * - Hold at FF, both modes (bar +6 ps)
     - +13.7 ps
     - +13.0 ps
   * - Idle share (bar 12%)
     - 8.8% (2.06 of 23.49 mW)
     - 10.2% (1.97 of 19.31 mW)
   * - Static IR drop, VDD / VSS
     - 0.80 / 0.71%
     - 0.98 / 0.68%
   * - Spare cells, reach
     - 3.47%, 14.30 um
     - 4.17%, 13.81 um
   * - Hand-off SDC against sign-off (bar 1 ps), signoff-25
     - at most 0.000 ps
     - at most 0.001 ps

What changed from release 2.1:

- After a coefficient or twiddle load, the first block of a continued filter
  packet forms the carried ``Y1`` sum again with the new taps, in ``T/2`` more
  cycles. The bench's ``fir_sizes`` case holds such loads, with its values from
  the direct convolution.
- The hand-off timing views are written with the test pins held at 0 and the
  raw resets cut, so they hold no arc or check at the resets or test pins, and
  the views' check fails on one.
- The clock-tree stage finds every root gate, places it in the middle with its
  enable register beside it and locks it before the tree is built. Without
  the lock the tree builder moved every root gate toward its sinks.
- ``make equiv-release`` and ``make check-release-netlists`` compare with
  release 2.2's RTL (b07bc1f).
- The hand-off has an SDC for each mode and corner (``dspc_func_slow.sdc``,
  ``dspc_func_fast.sdc``, ``dspc_shift_slow.sdc``, ``dspc_shift_fast.sdc``),
  each counting the port budgets from the register that sign-off takes at its
  corner, in place of one SDC a mode. It came after the release commit, at
  068c58c, and signoff-25 wrote the hand-off of both levels again on the same
  layouts (handoff-sdc-02); the layouts and views are unchanged.

Release 2.1
-----------

Release 2.1 ships both levels from one commit: the four-lane grade as head lays
it out, proved equal in function to release 2.0's RTL, and the two-lane
derivative, closed and handed off.

The release commit is 96dc234. Its figures are signoff-21's, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone at 3868095, which ended SIGNOFF PASS
at both levels with every own check passing (run record release-2.1, which also
gives the verdict of signoff-22 at the release commit).

.. list-table::
   :header-rows: 1

   * - Figure
     - dspc_fast
     - dspc_lanes2
   * - Setup at SS, func / shift
     - +36.2 / +46.2 ps
     - +27.4 / +36.4 ps
   * - Hold at FF, both modes (bar +6 ps)
     - +11.9 ps
     - +13.1 ps
   * - Idle share (bar 12%)
     - 9.5% (2.23 of 23.57 mW)
     - 10.8% (2.07 of 19.06 mW)
   * - Static IR drop, VDD / VSS
     - 0.80 / 0.71%
     - 0.92 / 0.66%
   * - Spare cells, reach
     - 3.41%, 14.34 um
     - 4.22%, 14.54 um
   * - Clock tree cells, core_clk insertion at SS
     - 660, 296.5 ps
     - 505, 269.1 ps

What changed from release 2.0:

- The derivative is closed: sign-off's ``[frozen]`` table holds its pins, pin
  order, outline and ports to flow/pins_lanes2.def, written from its routed DEF
  at the RTL freeze (frozen-01); its views are committed in views/lanes2, and
  ``make signoff`` hands it off and fails unless it passes.
- The clock tree's leaf clusters are bounded at 40 sinks within 60 um, so that
  one netlist's tree no longer changes size with the placement (cts-01). This
  moves the four-lane layout again, so its views, records and integration
  notes are renewed; pins, outline and function are release 2.0's.
- The derivative routes with M2's global-route reserve at 0.20 (route-01).
- The hand-off SDC takes its reference register with a zero offset on the setup
  side only (handoff-sdc-01).
- The own checks hold the release bars at both levels: hold at FF at least
  +6 ps (check-timing, seen to fail with the floor raised) and an idle share of
  at most 12%.
- A ``DSPC_LANES`` other than 2 or 4 stops elaboration (lanes-01).

After release 2.0
-----------------

The four-lane grade at head
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's RTL at head differs from the release's only in the lane root
gates' names. The gates moved into a generate loop, and their new names change
the placement (power-03). With a finer spare lattice on top, the RTL at head
builds another layout than release 2.0's commit. ``make equiv-release`` proves
the four-lane build at head equal to release 2.0's RTL.

signoff-18 (acf785f) took that layout through sign-off again. Sign-off failed
its rebuilt check, because the committed views were still the release's, and
check-spares found a point of the cell area 15.07 um from a complete spare
group. The views were renewed from the new layout, and the spare lattice went
from 12 to 11.5 um.

signoff-19 (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at
064e056) signed the layout off with both fixes in. It ended SIGNOFF PASS
dspc_fast with 30 checks and the record renewed, and 12 of 12 own checks, in
74 minutes at a peak of 19.6 GB (run record signoff-19 and signoff-20).

.. list-table:: Release 2.0's layout at head, signoff-19 (064e056)
   :header-rows: 1

   * - Figure
     - Measured
   * - Setup at SS, func
     - +33.8 ps
   * - Hold at FF
     - +10.6 ps
   * - Idle against sustained standard-cell power
     - 2.35 of 23.81 mW (9.9%)
   * - Spare cells, reach
     - 3.40%, 14.34 um
   * - Hand-off SDC against sign-off
     - at most 0.904 ps apart (limit 1 ps)

The same run took the two-lane derivative to its verdict, below.

``make power-breakdown`` used to stop on the spare flops, which every layout
has carried since release 1.2, because their clock pins are tied low.
power-03's breakdown came from a copy of the script that books the spare cells
in a row of their own (run record power-03). The script now does the same.

The two-lane derivative, first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL was frozen at 6f55606, with its outline declared in the
plan at d692303. Its first layout was a first pass. No closure work had been
done on it, and it was not a release. The table gives its figures against its
limits at that time.

.. list-table:: The derivative's first pass
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run (commit)
   * - 2048-point FFT, last input to first output
     - at most 6,400 cycles
     - 6,228
     - signoff-19 (064e056), bench test=workload
   * - 32-tap complex FIR
     - at most 12.0 cycles an output
     - 11.992
     - signoff-19, bench test=fir32
   * - Synthesized cells
     - ceiling 69,000 (planned 34,500)
     - 40,258
     - signoff-19, by unit in lanes2-02
   * - Setup at SS, 813.8 ps, extracted, 5% OCV
     - at least 0
     - +32.6 ps (func), +43.1 ps (shift)
     - signoff-19
   * - Hold at FF, extracted
     - at least 0
     - +12.7 ps
     - signoff-19
   * - Static IR drop per rail, SRAMs at 2 mW
     - at most 3%
     - 0.92%
     - signoff-19
   * - Idle against sustained standard-cell power
     - at most 15%
     - 10.5% (1.98 of 18.82 mW)
     - signoff-19, check-power-ratio
   * - Instances outside the approved list
     - 0
     - 0 of 50,683
     - signoff-19, check-cells
   * - SLVT instances
     - at most 25%
     - 4.4%
     - signoff-19, check-vt
   * - Scan chains
     - 8, equal within 2%
     - 1,114 or 1,115 flops each
     - signoff-19, check-scan
   * - Spare cells
     - at least 1.0% of the instances, reach at most 15 um
     - 2,142 in 119 groups (4.23%), 14.67 um
     - signoff-19, check-spares
   * - Utilization at the floorplan
     - ceiling 59% (outline sized at 53%)
     - 52.97%
     - signoff-19 floorplan, check-floorplan in CI
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 99.50% and 98.22%, 90.0% and 75.0%
     - signoff-19

How the pass went:

- The first whole pass, lanes2-02 at 29045f1, ended SIGNOFF FAIL with 27
  checks passed. The one failure was the record, which had no row for the
  derivative. Every check of function, logic, timing, layout and decks passed
  (run record lanes2-02).
- The floorplan holds the input port stage by the stream pins with a placement
  region (lanes2-05). The regions tried for the lanes overflowed the router,
  and one for the whole input interface spread the lanes (run record lanes2-03,
  and the plan, section Floorplan of the derivative). The unit picture of
  lanes2-05 is in the run records.
- signoff-18 (acf785f) failed the spare reach at 36 um beside that region, so
  spare groups now join the region they fall in.
- signoff-19 (064e056, ``make signoff``) ended SIGNOFF FAIL on the record
  alone, with 9 of the 11 own checks passed, because the hand-off refuses a
  failed run. signoff-20 wrote the derivative's first record on the same
  layout and ended SIGNOFF PASS dspc_lanes2 with 28 checks (run record
  signoff-19 and signoff-20). ``make signoff`` took 65 minutes and 12.9 GB for
  the derivative.
- Power by unit and class is in the run record power-04. The derivative draws
  21% less than release 2.0 over the sustained transforms, not half, because
  the SRAM wrappers, the clock tree and the free-running control do not shrink
  with the lanes.

These items stayed open after signoff-19:

- closure (setup margin, the release hold bar, useful skew)
- the clock tree's size, which moved from 831 to 494 buffers between two
  placements (power-04) and was not looked into
- the derivative's release targets, ``[frozen]`` table and committed views,
  which waited for its outline to be in the locked limits
- the hand-off, which was not made for the derivative

Release 2.0
-----------

Commit 97bd830, 1228.8 MHz. The chip's next part runs the core clock at
1228.8 MHz, ten times the 122.88 MHz sample rate, so that each cluster has ten
core cycles a sample to share across its antenna streams. The network clock
stays at 800 MHz. Release 2.0 closes the block at that clock as a drop-in
replacement for release 1.3, with the same function, outline and pins.

- The grade has its own locked limits and configuration (signoff/dspc_fast.toml).
  The SDCs put ``core_clk`` at 813.8 ps and bound the crossings and raw resets
  to 813.8 ps in both modes. The uncertainties, 5% OCV and the port budgets
  are unchanged.
- Release 1.3's FIR clamp moved from eco/ into the RTL, the model and the case
  generator, and the ECO machinery left main. Release 1.3 is rebuilt from its
  own commit.
- The pins come from flow/pins.def, which scripts/pins_from_def.py wrote from
  release 1.2's routed DEF (1.3 changed no pin). Sign-off's ``frozen`` check
  keeps pins, pin order, outline and ports against it. The floorplan check
  holds utilization under a ceiling of 57%, derived in the plan, section
  Floorplan.
- fast-01 put release 1.3 through the flow at the new period and gave setup
  +14.7 ps (run record fast-01). ``make timing-report`` (scripts/timing_report.*)
  gave the slack by path class and unit, the tree's arrivals by gate, and the
  hold buffers on critical paths.
- The crossbar gate's 1,512 registers arrived 45 ps late, because the eight
  bank SRAM clock buffers hung on its output by wires across the die. Each SRAM
  clock now leaves its branch through a BUFx12f tap by the branch's driver.
- The ECO stage repairs hold to 12 ps instead of 20, since the flow's FF hold
  reads within 1 ps of sign-off's. In fast-02 setup rose to +34.6 ps, the skew
  fell from 61.3 to 35.8 ps and the hold buffers from 8,129 to 5,150 (run
  record fast-02).
- No RTL changed for the grade. The plan, section The 1228.8 MHz grade, gives
  the stage budget at 813.8 ps and what gave each path class its time.

.. list-table:: Release 2.0 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-12)
     - Release 2.0 (signoff-14)
   * - Setup at SS, func
     - +31.2 ps (3.5% of the period)
     - +34.6 ps (4.3% of the period)
   * - Hold at FF
     - +18.9 ps
     - +12.0 ps
   * - Sustained standard-cell power
     - 22.12 mW (20.0 pJ a cycle)
     - 23.53 mW (19.2 pJ a cycle)
   * - Idle standard-cell power
     - 1.82 mW (8.2%)
     - 2.24 mW (9.5%)
   * - Routed cells
     - 71,580
     - 71,708

Sign-off
~~~~~~~~

signoff-14 (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at
f7a1d2a) ended SIGNOFF PASS dspc_fast with 30 checks and 11 of 11 own checks.
At the release commit 97bd830, ``make signoff`` (signoff-15) passed 31 checks
with the record and 11 of 11 own checks in 70 minutes, at a peak of 18.7 GB.
The release run ended SIGNOFF PASS with nothing open (run record Release 2.0).
No sign-off item was left pending. The outline is 202.014 x 144.450 um of core
in a die of 204.606 x 147.150 um.

.. list-table:: Release 2.0 targets, layout fast-02 (f7a1d2a)
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup at SS (0.63 V, 100 C), 813.8 ps, extracted, 5% OCV
     - at least 0
     - +34.6 ps (func, 4.3% of the period), +44.4 ps (shift)
     - signoff-14
   * - Hold at FF, extracted
     - at least 0, release +6 ps
     - +12.0 ps
     - signoff-14
   * - Instances outside the approved list after routing
     - 0
     - 0 of 71,708
     - signoff-14, check-cells
   * - SLVT instances
     - at most 25%
     - 7.6%
     - signoff-14, check-vt
   * - Idle standard-cell power against sustained FFT
     - at most 15%, release 12%
     - 9.5% (2.24 of 23.53 mW)
     - signoff-14, check-power-ratio
   * - Idle standard-cell power
     - release, at most 3.15 mW
     - 2.24 mW
     - signoff-14, check-power-ratio
   * - Sustained standard-cell power
     - release, at most 27.0 mW (22.0 pJ a core cycle)
     - 23.53 mW (19.2 pJ)
     - signoff-14, check-power-ratio
   * - Static IR drop per rail
     - at most 3%
     - 0.79%
     - signoff-14
   * - 2048-point FFT, last input to first output
     - at most 3,200 cycles
     - 3,156
     - signoff-14, bench test=workload
   * - Back-to-back 2048-point FFT period
     - stated, not bounded
     - 4,709 cycles
     - signoff-14, bench test=workload
   * - 32-tap complex FIR
     - at most 6.0 cycles an output
     - 5.986
     - signoff-14, bench test=fir32
   * - Die area, outline of release 1.3
     - at most 30,108 um2
     - 30,107.8 um2
     - signoff-14
   * - Pins, pin order, outline, ports
     - those of release 1.3
     - 0 changes
     - signoff-14, frozen
   * - Standard cells
     - about 50,000, ceiling 100,000
     - 58,858 synthesized, 71,708 routed
     - signoff-14
   * - Utilization at the floorplan
     - ceiling 57% (outline sized at 53%)
     - 52.84%
     - fast-02, check-floorplan
   * - Scan chains
     - 8, equal within 2%
     - 1,410 or 1,411 flops each
     - signoff-14, check-scan
   * - Spare cells
     - release, at least 1.0% of the instances
     - 2,736 in 152 groups, 3.82%
     - signoff-14, check-spares
   * - Reach to a complete spare group
     - release, at most 15 um from any point of the cell area
     - 14.53 um
     - signoff-14, check-spares
   * - Coverage, mutants
     - 90% lines and branches, 85% of mutants, 70% of control mutants
     - 99.49% and 98.16%, 90.0% and 75%
     - signoff-14

Every figure comes from the layout fast-02 (commit f7a1d2a, run record fast-02)
and from signoff-14, which is ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone at that commit. The release commit 97bd830 adds only the record and
documents, and rebuilds the same DEF. The bench figures are in core cycles.

The release targets are the release's own and tighter than the
specification's. The project's power check holds them beside the
specification's 15%, and ``make check-spares`` holds the spare bars.

The back-to-back period rose from 4,553 to 4,709 cycles because the results
still leave at the 800 MHz network clock. The 1,024 result beats of a
transform take 1,280 ns, which is 1,573 core cycles at 1228.8 MHz against
1,416 at 1105.92 MHz. The single transform rose from 3,155 to 3,156 cycles.

Power and IR are estimates where they rest on the SRAM, which has a typical
view only. Each SRAM counts its Liberty power plus 2 mW for the current that
the view leaves out. The IR figure feeds each rail over the block's ten M9
supply pins, and the chip's own grid adds its drop on top.

The lane multipliers are proved by the project's own equivalence check of the
final routed netlist against the RTL (``make equiv-final``, part of ``make
signoff``), with scan held off. Sign-off's RTL check leaves the multipliers'
compare points to 20,000 random cycles.

Hold at FF fell from +18.9 ps in release 1.3 to +12.0 ps, since the ECO stage
now repairs hold to 12 ps. The release bar is +6 ps. The hand-off SDC's port
slack lay up to 0.158 ps from sign-off's in release 2.0, against 0.880 ps in
release 1.3 (``make check-handoff-sdc``, limit 1 ps).

In power-03, on the layout of 5970a56, the 406 registers that still run on the
free-running clock (the FIR control, the output path's control and the
sequencer, and the FIFO's read side on ``noc_clk``) draw 0.61 mW of the 2.24 mW
idle, and the clock buffers 1.22 mW.

Release 1.3
-----------

Commit 421395b, 1105.92 MHz. This section tells of release 1.3 at its commit.
eco/ and its make targets are no longer on main.

The stage after the cluster negates and conjugates FIR results, and -32768 has
no 16-bit negation. FIR results therefore saturate to -32767 .. +32767, and a
result that rounds to -32768 or below leaves as -32767 (16'h8001). FFT results,
the exponent and every other output are unchanged. The interface document's
paragraph on FIR results says so, with a change history (Bareilly-DSPC
interface, sections Result packets and Change history).

The change is an ECO on release 1.2. Release 1.2's RTL, model, cases, flow and
signoff/dspc.toml stay as they are, so make rebuilds 1.2's layout.

- eco/fir_symmetric.patch changes the network's FIR output saturation, the
  model and the full-scale case's generator (exact results of +32767, +32768,
  -32767, -32768 and -32769, at out_shift 0 and with rounding onto them at
  out_shift 2). ``make eco-source`` applies it to a copy and writes the copy's
  cases and design description, and ``make eco-bench`` runs the locked bench on
  the copy. A fault hunt of the change is in the design review, section
  Symmetric FIR saturation review (E1 to E7).
- ``make eco-function`` rebuilds 1.2's routed layout at eight threads and stops
  unless its DEF has the checksum in the run record Release 1.2. It synthesizes
  the copy in its own folder, builds each result part's new bit 0 from twelve
  cells of one spare group (48 spare cells in all), and routes only the 120
  changed nets, on M2 and M3, with every other wire held (run record eco-01).
- Mask count. M1 to M5 and V1 to V4 change, while M6 to M9 and V5 to V8, the
  supply grid among them, are held. M4, M5, V3 and V4 change only where the old
  wires of rerouted nets go, because two of the bit-0 nets, which must leave
  their register pins, ran on M4 and M5.
- signoff/dspc_eco.toml signs the ECO off with the same locked limits. Its
  ``[frozen]`` table starts from the rebuilt 1.2 DEF and keeps the base layers,
  pins, pin order, outline and ports, and the held layers. Sign-off counts 0
  cells added, removed, resized or moved and 120 nets rerouted.
- Equivalence of 1.3 is a chain. ``make eco-equiv`` proves the copy's synthesis
  equal to the changed RTL (with that synthesis's own hints), and sign-off's
  ``equiv`` proves the ECO's routed netlist equal to that synthesis. Its ``rtl``
  check compares the netlist with the changed RTL.
- The ECO's hand-off (``make eco-handoff``) is under
  build/eco-function/handoff/, and views/eco/ holds its views. The integration
  notes' spare map marks the cells used.

Every result of 1.2 holds on the ECO's layout: setup +31.2 ps (func SS) and
+91.1 ps (shift), hold +18.9 ps, idle 1.82 of 22.12 mW (8.2%), IR 0.80%, the
bench figures, and coverage and mutants on the patched copy. The patched paths
have at least +61.3 ps of setup and +40.6 ps of hold (run records eco-01 and
Release 1.3).

Release 1.2
-----------

Commit 27b283e, 1105.92 MHz. The block had no spare cells, so a fault or a
late change found after the base masks would have needed every layer again.
Release 1.2 changes no function.

- 152 identical groups of 18 spare cells (inverters, a buffer, NAND2 and NOR2,
  two NAND3 and two NOR3, AOI21, OAI21, AOI22 and OAI22, XNOR2, two AO22 as
  muxes and two flops) are placed after global placement on a 12 um diamond
  lattice. Their inputs are tied low and their outputs left open, and they are
  off the chains and the clock tree (the plan, section Spare cells, and run
  records spare-01 to spare-04). The integration notes map them.
- Each root clock gate has its own enable flop, which synthesis no longer
  merges. Release 1.1's enable slew at the lane gates is gone at its cause, and
  the ECO stage's repair of slew and capacitance now finds nothing.
- The ECO stage repairs setup to a 20 ps margin, which took the flow's figure
  from +0.2 to +23.2 ps once the spares were in.
- The power gate checker also asserts every gate shut in an idle stretch at the
  end of the FIR runs.
- Chains 0 to 3 hold 1,411 flops and shift their pattern inverted from this
  release on, because the scan flops have only an inverted output.

Setup fell from +40.5 to +31.2 ps and idle power from 2.23 to 1.82 mW (run
record Release 1.2).

Release 1.1
-----------

Commit f17514c, 1105.92 MHz. Release 1.0 met the specification's idle share by
half a point (14.5% against 15%), and the chip carries sixteen clusters. Its
power runs, broken down by unit and class (``make power-breakdown``, run record
power-01), showed registers that hold still on a running clock. About 2,000
FIR-only registers of the network and the lanes' FIR sums were clocked by every
transform, and the FFT control, the address generator and the input
interface's data words ran on the free-running clock through the idle window.

What changed:

- The history gate opens for FIR blocks alone and also takes the network's FIR
  capture and output registers. The lane sums and the input interface's data
  words got word gates. A new root gate takes the FFT control and the address
  generator, opened a cycle ahead of any start (the plan, sections Clock gating
  and Power).
- The power review's findings P1 to P13 were fixed before layout (the design
  review, section Power review). Among them was a lost edge after each
  transform start, which the bench figures found.
- ``make bench`` has a second clock-gate checker for the new gates, with
  free-running copies of the gated control units, and each assertion was seen
  to fail once.
- Placement aims at 88% of routing capacity, and the ECO stage repairs slew
  before hold (run record power-02).
- The project's power check holds the release targets, ``make
  power-breakdown`` books the power runs by unit and class, and the layout
  picture tells macros, cells and wires apart.

Sustained standard-cell power fell from 26.24 to 22.27 mW and idle from 3.80 to
2.23 mW, with setup up from +38.2 to +40.5 ps and hold at +19.0 ps.

Release 1.0
-----------

Commit 2204a19, 1105.92 MHz. The first release closed the block at the frozen
outline and delivered the hand-off and its views.

Rebuilding a release
--------------------

Every release stays buildable from its commit. We rebuild one in a fresh clone
in a scratch folder of its own, never in a worktree beside main, and run
``make signoff`` there, for example::

    git clone <this repository> /tmp/dspc-1.3 && cd /tmp/dspc-1.3 && git checkout 421395b && make signoff

with 2204a19, f17514c, 27b283e or 421395b for releases 1.0 to 1.3. At 1.3's
commit ``make signoff`` builds release 1.2's layout and the 1.3 ECO on it, and
signs off both. In a scratch folder sign-off has no locked copy to compare the
project with, so its lock check does not apply there.

After release 2.0 both were rebuilt this way, each in a scratch folder of its
own (run record Release 2.0).

.. list-table::
   :header-rows: 1

   * - Run
     - Release
     - Verdict
     - Own checks
     - Time, peak memory
   * - signoff-17
     - 1.3 (421395b)
     - SIGNOFF PASS for release 1.2's layout and for the ECO
     - 12 of 12
     - 88 minutes, 28.1 GB
   * - signoff-16
     - 1.2 (27b283e)
     - SIGNOFF PASS
     - 11 of 11
     - 97 minutes, 22.3 GB
