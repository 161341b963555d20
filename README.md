# Bareilly-DSPC

`dspc` is one cluster of a massive-MIMO baseband chip. It is a complex-arithmetic SIMD block with
four multiply-accumulate lanes (two in the derivative `dspc_lanes2`, six in the derivative `dspc_lanes6`), an inter-lane network that
forms them into a radix-4/radix-2 FFT of 64 to 2048 points or a 2-parallel fast FIR of 4 to 64
taps, a bank crossbar and ten 256x64 SRAMs. Samples and configuration packets arrive on a 64-bit
AXI4-Stream in the 1228.8 MHz core clock, and results leave on a 64-bit AXI4-Stream in the 800 MHz
network clock. The block is closed flat on ASAP7 with the approved cell list.

![Layout of the four-lane grade at release 2.1 (signoff-21): ten SRAMs in two rows (dark grey), the logic cells between them and the spare groups in the open corners (tan), signal wires on M6 (red) and M7 (blue); the derivative's is runs/lanes2-layout.png](runs/layout.png)

## Status

Release 2.1 ships both levels from one commit: the four-lane grade `dspc_fast` as head lays it
out, proved equal in function to release 2.0's RTL, and the two-lane derivative `dspc_lanes2`.
One `make signoff` from a clean checkout builds both to GDS and signs each off with its
configuration and the project's own checks, and fails unless both pass.

Release 2.1's figures come from signoff-21, `make signoff SIGNOFF_FLAGS=--record` in a clean
clone at 3868095: SIGNOFF PASS dspc_fast with 30 checks and 12 of 12 own checks, and SIGNOFF
PASS dspc_lanes2 with 30 checks and 11 of 11 own checks. The release commit 96dc234 adds its
records and figures. signoff-22, `make signoff` in a clean clone of 96dc234 beside the locked
files, ended SIGNOFF PASS at both levels with 31 checks each (lock, frozen, rebuilt and record
compared), 12 and 11 own checks passing and exit 0, and built release 2.1's hand-off
(runs/release-2.1.rst). No sign-off item is pending at either level.

The four-lane grade keeps release 1.3's pins and outline, 202.014 x 144.450 um of core in a die
of 204.606 x 147.150 um. The derivative's RTL is frozen at 6f55606 with a core of 185.868 x
132.840 um in a die of 188.460 x 135.540 um (25,543.9 um2, the plan, section RTL freeze), and
sign-off holds its pins and outline to that freeze.

The six-lane derivative `dspc_lanes6` is built from the same sources at its RTL freeze (dbd49b8)
with a core of 218.862 x 156.330 um in a die of 221.454 x 159.030 um (35,217.8 um2, the plan,
section RTL freeze). It is not signed off: its first full pass (lanes6-06, `make signoff` at
582045b) ended SIGNOFF FAIL on the reset crossing and the missing record, and those misses, its own
equivalence proofs (undecided) and its hand-off stand in signoff/pending with their figures. Its
figures below are first-pass figures. `make signoff` in a fresh clone of a8bb4f1 (lanes6-07,
runs/lanes6-07.rst) built all three levels and exited 0 in 160 min: SIGNOFF PASS for `dspc_fast`
and `dspc_lanes2` with their records compared, and SIGNOFF OPEN for `dspc_lanes6` on the reset
crossing and its record alone, with its own equivalence proof and hand-off as listed misses. CI at
a8bb4f1 ran the three levels side by side and passed in 1,709 s.

## Targets

| Target | Limit | dspc_fast | dspc_lanes2 |
|---|---|---|---|
| Core clock | 1228.8 MHz (813.8 ps) | 813.8 ps | 813.8 ps |
| Setup at SS (0.63 V, 100 C), func / shift | at least 0 | +36.2 / +46.2 ps | +27.4 / +36.4 ps |
| Hold at FF, both modes | at least +6 ps | +11.9 ps | +13.1 ps |
| Instances off the approved list | 0 | 0 | 0 |
| SLVT share of the instances | at most 25% | 7.2% | 5.6% |
| Idle share of sustained standard-cell power | at most 12% (specification 15%) | 9.5% (2.23 of 23.57 mW) | 10.8% (2.07 of 19.06 mW) |
| Static IR drop per rail, VDD / VSS | at most 3% | 0.80 / 0.71% | 0.92 / 0.66% |
| Scan chains | 8, lengths equal within 2% | 8 of 1,410 to 1,411 | 8 of 1,114 to 1,115 |
| 2048-point FFT, last input to first output | at most 3,200 cycles (fast), 6,400 (lanes2) | 3,156 | 6,228 |
| 32-tap complex FIR | at most 6.0 cycles an output (fast), 12.0 (lanes2) | 5.986 | 11.992 |
| Die area and outline | fast at most 30,108 um2, release 1.3's outline; lanes2 at most 25,544 um2, die 188.460 x 135.540 um | 30,107.8 um2, 0 changes | 25,543.9 um2, 0 changes |
| Spare cells, reach to a complete group | at least 1.0% of the instances, reach at most 15 um | 3.41%, 14.34 um | 4.22%, 14.54 um |
| Utilization at the floorplan | ceiling 57% (fast), 59% (lanes2) | 52.84% | 52.97% |

First-pass figures of `dspc_lanes6` (lanes6-06 at 582045b, not signed off, runs/lanes6-06.rst):
setup +35.1 / +56.5 ps at SS, hold +11.1 ps at FF, 75,792 synthesized cells (limit 155,000),
2,130 cycles for the 2048-point FFT (goal 2,133, back to back 3,683) and 3.998 cycles an output
for the 32-tap FIR (goal 4.0), IR 0.85%, die 35,217.8 um2.

All figures in the table are signoff-21's. Setup and hold are timed on the extracted layout with 5% OCV; in
shift the worst setup is on the paths to outputs. The hold, idle share and spare limits are the
release bars, tighter than sign-off's, and the project's own checks hold them at both levels.
Cycles are core cycles on sign-off's bench at 813.8 ps.

## Releases

Releases are named by commit, and the repository carries no tags. Every release builds again
from its own commit in a fresh clone (the release notes, section Rebuilding a release). Release
2.0's commit still builds release 2.0's layout, but it is not signed off against today's locked
files, which changed after it; release 2.1 is the signed-off four-lane grade.

| Release | Commit | Core clock | What changed |
|---|---|---|---|
| 1.0 | 2204a19 | 1105.92 MHz | first release: the block closed at the frozen outline, the hand-off and its views |
| 1.1 | f17514c | 1105.92 MHz | power: FIR-only history clock, a control gate for the FFT control and address generator, word gates on the lane sums and input words; placement at 88% of routing capacity; enable slew repaired in the ECO stage |
| 1.2 | 27b283e | 1105.92 MHz | 152 groups of spare cells in the base layout; an enable flop at each root clock gate; setup repaired to a 20 ps margin in the ECO stage; the power gate checker also checks an idle FIR stretch |
| 1.3 | 421395b | 1105.92 MHz | FIR results clamp at -32767: a metal-only ECO on 1.2's base layers (M1 to M5 and V1 to V4 changed), 48 spare cells used |
| 2.0 | 97bd830 | 1228.8 MHz | the faster grade on 1.3's function, outline and pins; SRAM clocks tapped at their gate; hold repaired to a 12 ps margin |
| 2.1 | 96dc234 | 1228.8 MHz | both levels from one commit: the four-lane grade with renamed lane gates, an 11.5 um spare lattice and bounded clock-tree leaves, and the two-lane derivative on its frozen outline and pins |

## Open

Of these, only the six-lane derivative's misses are sign-off items (signoff/pending).

- The requirements accept 2 to 6 lanes. The RTL builds two, four and six and refuses three and
  five when it is elaborated, naming the built values; three and five lanes stay an open
  narrowing of the accepted range, for the cost of their design and verification.
- The six-lane derivative is not signed off: the reset crossing, its record, its own equivalence
  proofs and its hand-off are open (signoff/pending, runs/lanes6-06.rst). The reset crossing is
  traced to a redundant term that synthesis built into the gate of the core reset's fan-out, the
  consensus of the synchronizer's test-mode bypass, whose arc case analysis does not cut
  (runs/lanes6-07.rst); its fix belongs to the derivative's closure.
- CI with three levels side by side at five threads each took 1,709 s at a8bb4f1, against the
  aim of 20 minutes; every step is kept.
- The six-lane sustained FFT rate is 3,683 cycles a transform back to back, 1.28 times the
  four-lane rate and not 1.5, because the unload does not overlap the next transform. Its
  2048-point figure has 3 cycles of margin (2,130 against 2,133) and its 32-tap figure 0.002.
- The derivative's 32-tap filter figure (11.992 against 12.0) has no slack in its steady rate:
  one cycle more per block gives 12.242 (the plan, section The 32-tap figure and its margin).
- The derivative's global route keeps M2's reserve at 0.20 against the four-lane grade's 0.25
  (route-01); its clean detailed route is the evidence that this suffices.
- Equivalence covers functional mode. Shift mode rests on the scan shift simulation.
- Eight mutants survive sign-off's draws. Four of them are caught by the clock-gate checkers of
  `make bench`, which sign-off's bench may not hold (the plan, section Mutants).
- The FIR control, the output path's control and the sequencer still run on the free-running
  clock, and the FIFO's read side on `noc_clk` (power-03).
- The chip's flat timing has not been run with this block, so how much of the hold margin the
  chip's own clocking takes is not known.
- The crossbar gate's registers arrive about 25 ps after the other branches, because the taps'
  input pins load the gate (fast-02). Useful skew was not tried.
- The hand-off SDC counts each clock's port budgets from one register for both corners, so its
  port slack differs from sign-off's: at most 0.297 ps at four lanes and 0.772 ps for the
  derivative in signoff-22, against the 1 ps limit of `make check-handoff-sdc` (handoff-sdc-01).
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
    make equiv-release      # the level's build at head proved equal to release 2.1's RTL (fast, lanes2)
    make check-release-netlists  # both release 2.1 levels synthesize to release 2.1's netlists, bit for bit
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
