# Bareilly-DSPC

`dspc` is one cluster of a massive-MIMO baseband chip. It is a complex-arithmetic SIMD block with
four multiply-accumulate lanes (two in the derivative `dspc_lanes2`, six in the derivative `dspc_lanes6`), an inter-lane network that
forms them into a radix-4/radix-2 FFT of 64 to 2048 points or a 2-parallel fast FIR of 4 to 64
taps, a bank crossbar and ten 256x64 SRAMs. Samples and configuration packets arrive on a 64-bit
AXI4-Stream in the 1228.8 MHz core clock, and results leave on a 64-bit AXI4-Stream in the 800 MHz
network clock. The block is closed flat on ASAP7 with the approved cell list.

![Layout of the four-lane grade at release 2.2 (signoff-24): ten SRAMs in two rows (dark grey), the logic cells between them and the spare groups in the open corners (tan), signal wires on M6 (red) and M7 (blue); the derivative's is runs/lanes2-layout.png](runs/layout.png)

## Status

Release 2.2 ships the four-lane grade `dspc_fast` and the two-lane derivative `dspc_lanes2`
from one commit, laid out again from RTL that mends the FIR carry after a coefficient load
(all levels), with hand-off views written under the functional case analysis and every lane
root gate placed with its enable register by the clock-tree stage. One `make signoff` from a
clean checkout builds all three levels to GDS and signs each off with its configuration and the
project's own checks, and fails unless every level passes or stands open on its listed rows.

Release 2.2's figures come from signoff-24, `make signoff SIGNOFF_FLAGS=--record` at 64adb55
(runs/release-2.2.rst): SIGNOFF PASS at both levels with 30 checks. The hand-off has an SDC for
each mode and corner, each counting the port budgets from the register that sign-off takes at its
corner, from 068c58c. signoff-25, the two levels' part of `make signoff` at 1d04bf3 on the same
layouts, reads SIGNOFF PASS with 31 checks (the record compared) and 12 of 12 own checks at both
levels, with the hand-off SDCs' port slack at most 0.001 ps from sign-off's
(runs/handoff-sdc-02.rst).

The four-lane grade keeps release 1.3's pins and outline, 202.014 x 144.450 um of core in a die
of 204.606 x 147.150 um. The derivatives keep the pins and outlines of their RTL freezes
(6f55606 at two lanes, dbd49b8 at six; the plan, section RTL freeze), which sign-off's frozen
check holds: a core of 185.868 x 132.840 um in a die of 188.460 x 135.540 um (25,543.9 um2) at
two lanes, and 218.862 x 156.330 um in 221.454 x 159.030 um (35,217.8 um2) at six. Their RTL
changed after the freezes for the failing bench cases named in the plan.

The six-lane derivative `dspc_lanes6` is not signed off. Its part of the same `make signoff`
(lanes6-10) wrote its first record and ended SIGNOFF FAIL on the reset crossing, open on its
pending row, and on that record's row, which the written record left with nothing under it; the
row is removed, so that the next run without `--record` compares the record
(runs/release-2.2.rst). The reset crossing, the own equivalence proofs and the hand-off stand in
signoff/pending with their figures. Its 32-word FIR result buffer lets short filters run at the
output port's rate.

## Targets

| Target | Limit | dspc_fast | dspc_lanes2 |
|---|---|---|---|
| Core clock | 1228.8 MHz (813.8 ps) | 813.8 ps | 813.8 ps |
| Setup at SS (0.63 V, 100 C), func / shift | at least 0 | +25.3 / +42.9 ps | +25.2 / +26.8 ps |
| Hold at FF, both modes | at least +6 ps | +13.7 ps | +13.0 ps |
| Instances off the approved list | 0 | 0 | 0 |
| SLVT share of the instances | at most 25% | 7.6% | 4.4% |
| Idle share of sustained standard-cell power | at most 12% (specification 15%) | 8.8% (2.06 of 23.49 mW) | 10.2% (1.97 of 19.31 mW) |
| Static IR drop per rail, VDD / VSS | at most 3% | 0.80 / 0.71% | 0.98 / 0.68% |
| Scan chains | 8, lengths equal within 2% | 8 of 1,410 to 1,411 | 8 of 1,115 |
| 2048-point FFT, last input to first output | at most 3,200 cycles (fast), 6,400 (lanes2) | 3,156 | 6,228 |
| 32-tap complex FIR | at most 6.0 cycles an output (fast), 12.0 (lanes2) | 5.986 | 11.992 |
| Die area and outline | fast at most 30,108 um2, release 1.3's outline; lanes2 at most 25,544 um2, die 188.460 x 135.540 um | 30,107.8 um2, 0 changes | 25,543.9 um2, 0 changes |
| Spare cells, reach to a complete group | at least 1.0% of the instances, reach at most 15 um | 3.47%, 14.30 um | 4.17%, 13.81 um |
| Utilization at the floorplan | ceiling 57% (fast), 59% (lanes2) | 52.56% | 52.90% |

Figures of `dspc_lanes6` (lanes6-10, not signed off, runs/release-2.2.rst): setup +24.0 / +41.7
ps at SS, hold +11.3 ps at FF, 77,771 synthesized cells (limit 155,000), 2,130 cycles for the
2048-point FFT (goal 2,133, back to back 3,683) and 3.998 cycles an output for the 32-tap FIR
(goal 4.0), IR 0.84 / 0.74%, die 35,217.8 um2, utilization at the floorplan 54.38% (ceiling 55%).

All figures in the table are signoff-24's. Setup and hold are timed on the extracted layout with 5% OCV; in
shift the worst setup is on the paths to outputs. The hold, idle share and spare limits are the
release bars, tighter than sign-off's, and the project's own checks hold them at both levels.
Cycles are core cycles on sign-off's bench at 813.8 ps.

## Releases

Releases are named by commit, and the repository carries no tags. Every release builds again
from its own commit in a fresh clone (the release notes, section Rebuilding a release). Release
2.0's commit still builds release 2.0's layout, but it is not signed off against today's locked
files, which changed after it. Release 2.1's commit builds its layouts, whose filter has the
carry fault that release 2.2 mends; release 2.2 is the signed-off four-lane grade and two-lane
derivative.

| Release | Commit | Core clock | What changed |
|---|---|---|---|
| 1.0 | 2204a19 | 1105.92 MHz | first release: the block closed at the frozen outline, the hand-off and its views |
| 1.1 | f17514c | 1105.92 MHz | power: FIR-only history clock, a control gate for the FFT control and address generator, word gates on the lane sums and input words; placement at 88% of routing capacity; enable slew repaired in the ECO stage |
| 1.2 | 27b283e | 1105.92 MHz | 152 groups of spare cells in the base layout; an enable flop at each root clock gate; setup repaired to a 20 ps margin in the ECO stage; the power gate checker also checks an idle FIR stretch |
| 1.3 | 421395b | 1105.92 MHz | FIR results clamp at -32767: a metal-only ECO on 1.2's base layers (M1 to M5 and V1 to V4 changed), 48 spare cells used |
| 2.0 | 97bd830 | 1228.8 MHz | the faster grade on 1.3's function, outline and pins; SRAM clocks tapped at their gate; hold repaired to a 12 ps margin |
| 2.1 | 96dc234 | 1228.8 MHz | both levels from one commit: the four-lane grade with renamed lane gates, an 11.5 um spare lattice and bounded clock-tree leaves, and the two-lane derivative on its frozen outline and pins |
| 2.2 | 14f5117 | 1228.8 MHz | both levels laid out again: the FIR carry formed again after a table load, hand-off views under the functional case analysis, root gates locked in the middle beside their enable registers |

## Open

Of these, the six-lane derivative's misses are listed in signoff/pending.

- The requirements accept 2 to 6 lanes. The RTL builds two, four and six and refuses three and
  five when it is elaborated, naming the built values; three and five lanes stay an open
  narrowing of the accepted range, for the cost of their design and verification.
- The six-lane derivative is not signed off: the reset crossing (406 endpoints in lanes6-10), its
  own equivalence proofs and its hand-off are open (signoff/pending, runs/lanes6-06.rst). The reset crossing is
  traced to a redundant term that synthesis built into the gate of the core reset's fan-out, the
  consensus of the synchronizer's test-mode bypass, whose arc case analysis does not cut
  (runs/lanes6-07.rst); its fix belongs to the derivative's closure.
- CI with three levels side by side at five threads each passed in 1,785 s at 312515d (a fresh
  clone, `.ci/run` with an empty HOME), against the aim of 20 minutes; every step is kept.
- The six-lane sustained FFT rate is 3,683 cycles a transform back to back, 1.28 times the
  four-lane rate and not 1.5, because the unload does not overlap the next transform. Its
  2048-point figure has 3 cycles of margin (2,130 against 2,133) and its 32-tap figure 0.002.
- The derivative's 32-tap filter figure (11.992 against 12.0) has no slack in its steady rate:
  one cycle more per block gives 12.242 (the plan, section The 32-tap figure and its margin).
- The derivative's global route keeps M2's reserve at 0.20 against the four-lane grade's 0.25
  (route-01); its clean detailed route is the evidence that this suffices.
- Equivalence covers functional mode. Shift mode rests on the scan shift simulation.
- Seven mutants survive sign-off's draws at both released levels in signoff-24 (90% of all and
  80% of control mutants caught). Each is of a kind that the plan, section Mutants, lists from an
  earlier draw, where the clock-gate checkers of `make bench`, which sign-off's bench may not
  hold, caught the control gate's and the SRAM wrappers' kinds; these draws were not run
  against the checkers.
- The FIR control, the output path's control and the sequencer still run on the free-running
  clock, and the FIFO's read side on `noc_clk` (power-03).
- The chip's flat timing has not been run with this block, so how much of the hold margin the
  chip's own clocking takes is not known.
- The 1,512 registers behind the crossbar gate see their edge at SS about 77 ps after the mean
  of the other `core_clk` registers (78 ps at two lanes), which gives the tree 86.4 ps of skew
  (signoff-24). The gate, locked at ICGx2 like every root gate, drives the eight data SRAMs'
  wrappers across the die. Sign-off passes with it; a locked gate of another size and useful
  skew were not tried.
- The locked clock-gate checker reads 16 FIR result words, so at six lanes words 16 to 31 are
  read by the project's power gate checker alone (the fault result_gate_open).
- The DRC deck runs on 63 of the die's 315 windows, as sign-off draws them.
- The global-route margins were lowered on M4 to M7 to reach zero overflow, and the clean
  detailed route is the evidence that they suffice.
- The placement departs from the plan's floorplan (three lanes at the west end, the input
  interface in the south row's channels). The plan, section Floorplan, reads the placement picture.
- An odd-length scan chain shifts its pattern inverted (chains 0 to 3 of the four-lane grade,
  1,411 flops), and test patterns must expect it.
- The bench's own make file is locked and keeps a 0.904 ns clock for `make bench`, while
  sign-off's bench runs at 813.8 ps. The simulator's 1 ps step runs that clock at 814.0 ps, so
  sign-off's cycle figures read 0.025% high (6,228 against 6,226 cycles for the derivative, fir-01).

## Use

    make bench              # the testbench's twelve runs on the RTL, with the clock-gate checks
    make model-check        # bank schedule and FFT error of the reference model
    make finish gds         # synthesis to routed layout and GDS
    make timing-report      # setup slack by path class and unit, tree arrivals, hold buffers
    make placement-picture  # the finished layout's cells by unit
    make power-breakdown    # the power runs of check-power-ratio by unit and cell class
    make signoff            # all three levels to GDS, their sign-off, own checks and hand-off
    make signoff-level      # the same for the one level that LEVEL names
    make equiv-release      # the level's build at head proved equal to release 2.2's RTL (fast, lanes2)
    make check-release-netlists  # both release 2.2 levels synthesize to release 2.2's netlists, bit for bit
    make clock-tree-report  # the routed clock tree by level and cell
    make gate-check-faults  # each clock-gate checker seen to fail on a gate held open, at 4, 2 and 6 lanes
    make handoff            # the hand-off, after a sign-off run
    make ci                 # the test command, three levels side by side at CI_LEVEL_THREADS

`LEVEL=fast` (the default) builds the four-lane grade in build/, and `LEVEL=lanes2` the two-lane
derivative in build/lanes2/, as in `make LEVEL=lanes2 place`, and `LEVEL=lanes6` the six-lane
derivative in build/lanes6/. An own check or CI step that misses stands as a row LEVEL-CHECK in
signoff/pending and counts as a listed miss. The integration notes, section
Levels and their builds, give the configurations, pins files, sign-off of both levels and CI.

## Tools

The project needs the sign-off command `signoff`, OpenROAD and OpenSTA, KLayout and Verilator,
Python with NumPy for the reference model, and the team's synthesis, router, simulator and
equivalence checker. [tools/README.rst](tools/README.rst) names these, their versions and the step
each runs.

## Repository

| Folder | Holds |
|---|---|
| rtl/ | the SystemVerilog RTL, one module a file |
| tb/ | the self-checking testbench and its SRAM model |
| model/ | the bit-exact reference model, the schedule check and the vector generator |
| tests/ | generated vectors and the benches of the scan and reset checks |
| constraints/ | the SDC of each mode |
| flow/ | one layout script a stage, both levels' settings and pins, GDS merge and pictures |
| scripts/ | the approved cell list, the project's own checks, hand-off, outline and pins scripts |
| designs/ | the design descriptions of the two-lane and six-lane derivatives |
| signoff/ | the three levels' sign-off configurations, the locked limits and the pending list |
| doc/ | plan, interface, design review, integration notes, spare-cell map, release notes |
| runs/ | run records, layout and placement pictures, sign-off figures |
| views/ | abstract LEF and timing views of the four-lane layout and, in views/lanes2, of the derivative (`make views`) |
| tools/ | everything that names the team's tools |
