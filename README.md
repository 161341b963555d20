# Bareilly-DSPC

`dspc` is one cluster of a massive-MIMO baseband chip: a complex-arithmetic SIMD block with four
multiply-accumulate lanes (two in the derivative `dspc_lanes2`), an inter-lane network that forms them into a radix-4/radix-2 FFT of 64 to
2048 points or a 2-parallel fast FIR of 4 to 64 taps, a bank crossbar and ten 256x64 SRAMs. Samples
and configuration packets arrive on a 64-bit AXI4-Stream in the 1228.8 MHz core clock, and results
leave on a 64-bit AXI4-Stream in the 800 MHz network clock. It is closed flat on ASAP7 with the
approved cell list.

![Layout of release 2.0 (fast-02): ten SRAMs in two rows (dark grey), the logic cells between them and the spare groups in the open corners (tan), signal wires on M6 (red) and M7 (blue)](runs/layout.png)

**Status:** release 2.0, the 1228.8 MHz speed grade: release 1.3's function, outline and pins
with `core_clk` at 813.8 ps. `make signoff` from a clean checkout builds it to GDS and runs
sign-off with signoff/dspc_fast.toml and the project's own checks, and does the same for the
two-lane derivative beside it (see Levels). signoff-14 (`make signoff
SIGNOFF_FLAGS=--record` in a clean clone at f7a1d2a) ended SIGNOFF PASS dspc_fast with 30
checks and 11 of 11 own checks. At the release commit 97bd830, `make signoff` (signoff-15)
passed 31 checks with the record and 11 of 11 own checks in 70 minutes, at a peak of 18.7 GB,
and the release run ended SIGNOFF PASS with nothing open (runs/release-2.0.rst).
No sign-off item is pending. The outline is 202.014 x 144.450 um of core in a die of
204.606 x 147.150 um.

At head, release 2.0's RTL is proved equal to the release's (`make equiv-release`), but it
builds another layout: the lane root gates' new names and a finer spare lattice moved the
placement. signoff-19 (`make signoff SIGNOFF_FLAGS=--record` in a clean clone at 064e056)
signed that layout off again: SIGNOFF PASS dspc_fast with 30 checks and the record renewed, 12
of 12 own checks, in 74 minutes at a peak of 19.6 GB; setup +33.8 ps, hold +10.6 ps, idle 2.35
of 23.81 mW (9.9%), spares 3.40% with a reach of 14.34 um (runs/signoff-19.rst). The same run
took the two-lane derivative to its verdict (see Two-lane derivative).

## Releases

Releases are named by commit. The repository carries no tags: a tag exists only where a fresh
checkout shows one.

| Release | Commit | Core clock | What changed |
|---|---|---|---|
| 1.0 | 2204a19 | 1105.92 MHz | first release: the block closed at the frozen outline, the hand-off and its views |
| 1.1 | f17514c | 1105.92 MHz | power: FIR-only history clock, a control gate for the FFT control and address generator, word gates on the lane sums and input words; placement at 88% of routing capacity; enable slew repaired in the ECO stage |
| 1.2 | 27b283e | 1105.92 MHz | 152 groups of spare cells in the base layout; an enable flop at each root clock gate; setup repaired to a 20 ps margin in the ECO stage; the power gate checker also checks an idle FIR stretch |
| 1.3 | 421395b | 1105.92 MHz | FIR results clamp at -32767: a metal-only ECO on 1.2's base layers (M1 to M5 and V1 to V4 changed), 48 spare cells used |
| 2.0 | 97bd830 | 1228.8 MHz | the faster grade on 1.3's function, outline and pins; SRAM clocks tapped at their gate; hold repaired to a 12 ps margin |

The configurations in signoff/:

| File | Signs off |
|---|---|
| dspc_fast.toml | release 2.0, the 1228.8 MHz grade; it includes the locked dspc_fast.limits.toml. `make signoff` and CI use it for LEVEL=fast, and its verdict decides `make signoff`. |
| dspc_fast.limits.toml | the grade's locked limits (clocks, ports, crossings, goals) |
| dspc_lanes2.toml | the two-lane derivative at 1228.8 MHz, built with DSPC_LANES=2 from designs/dspc_lanes2.json; it includes the locked dspc_lanes2.limits.toml. It has no frozen outline and no committed views yet. `make signoff` and CI use it for LEVEL=lanes2. |
| dspc_lanes2.limits.toml | the derivative's locked limits: release 2.0's clocks and port budgets, 69,000 cells, and throughput goals of half release 2.0's |
| dspc.limits.toml | the locked limits of the 1105.92 MHz grade, kept because they are locked; at the head of main no configuration includes them, since that grade ships as release 1.3 and is signed off from its commit |

Every release stays buildable from its commit. Rebuild one in a fresh clone in a scratch
folder of its own, never in a worktree beside main, and run `make signoff` there; for example:

    git clone <this repository> /tmp/dspc-1.3 && cd /tmp/dspc-1.3 && git checkout 421395b && make signoff

with 2204a19, f17514c, 27b283e or 421395b for releases 1.0 to 1.3. At 1.3's commit `make
signoff` builds release 1.2's layout and the 1.3 ECO on it, and signs off both. After release
2.0 both were rebuilt so, in scratch folders of their own (runs/release-2.0.rst): release 1.3
(signoff-17) ended SIGNOFF PASS for release 1.2's layout and for the ECO, with the project's
checks 12 of 12, in 88 minutes and 28.1 GB at peak; release 1.2 (signoff-16) ended SIGNOFF PASS
with its checks 11 of 11 in 97 minutes and 22.3 GB. In a scratch folder sign-off has no locked
copy to compare the project with, so its lock check is not applicable there.

## Targets

| Target | Limit | Measured | Run (commit f7a1d2a; release 97bd830 rebuilds it) |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 813.8 ps, extracted, 5% OCV | >= 0 | +34.6 ps (func, 4.3% of the period), +44.4 ps (shift) | signoff-14 |
| Hold at FF, extracted | >= 0; release: +6 ps | +12.0 ps | signoff-14 |
| Instances outside the approved list after routing | 0 | 0 of 71,708 | signoff-14, check-cells |
| SLVT instances | at most 25% | 7.6% | signoff-14, check-vt |
| Idle standard-cell power against sustained FFT | at most 15%; release: 12% | 9.5% (2.24 of 23.53 mW) | signoff-14, check-power-ratio |
| Idle standard-cell power | release: at most 3.15 mW | 2.24 mW | signoff-14, check-power-ratio |
| Sustained standard-cell power | release: at most 27.0 mW (22.0 pJ a core cycle) | 23.53 mW (19.2 pJ) | signoff-14, check-power-ratio |
| Static IR drop per rail | at most 3% | 0.79% | signoff-14 |
| 2048-point FFT, last input to first output | at most 3,200 cycles | 3,156 | signoff-14, bench test=workload |
| Back-to-back 2048-point FFT period | stated, not bounded | 4,709 cycles | signoff-14, bench test=workload |
| 32-tap complex FIR | at most 6.0 cycles an output | 5.986 | signoff-14, bench test=fir32 |
| Die area, outline of release 1.3 | at most 30,108 um2 | 30,107.8 um2 | signoff-14 |
| Pins, pin order, outline, ports | those of release 1.3 | 0 changes | signoff-14, frozen |
| Standard cells | about 50,000, ceiling 100,000 | 58,858 synthesized, 71,708 routed | signoff-14 |
| Utilization at the floorplan | ceiling 57% (outline sized at 53%) | 52.84% | fast-02, check-floorplan |
| Scan chains | 8, equal within 2% | 1,410 or 1,411 flops each | signoff-14, check-scan |
| Spare cells | release: at least 1.0% of the instances | 2,736 in 152 groups, 3.82% | signoff-14, check-spares |
| Reach to a complete spare group | release: at most 15 um from any point of the cell area | 14.53 um | signoff-14, check-spares |
| Coverage, mutants | 90% lines and branches; 85% of mutants, 70% of control mutants | 99.49% / 98.16%; 90.0% / 75% | signoff-14 |

The release targets are the releases' own, tighter than the specification; the project's power
check holds them beside the specification's 15%, and `make check-spares` holds the spare bars.
Every figure comes from the layout fast-02 (commit f7a1d2a; runs/fast-02.rst) and from
signoff-14, `make signoff SIGNOFF_FLAGS=--record` from a clean clone at that commit; the
release commit 97bd830 adds only the record and documents, and rebuilds the same DEF. The
bench figures are in core cycles. The back-to-back period rose from 4,553 to 4,709 cycles
because the results still leave at the 800 MHz network clock: the 1,024 result beats of a
transform take 1,280 ns, which is 1,573 core cycles at 1228.8 MHz against 1,416 at 1105.92 MHz.
The single transform rose from 3,155 to 3,156 cycles. runs/runs.rst lists
every run. Power and IR are estimates where they rest on the SRAM, which has a typical view
only: its Liberty power plus 2 mW a macro for the current that the view leaves out. The IR
figure feeds each rail over the block's ten M9 supply pins; the chip's own grid adds its drop on
top.

The lane multipliers are proved by the project's own equivalence check of the final routed netlist
against the RTL (`make equiv-final`, part of `make signoff`), with scan held off. Sign-off's RTL
check leaves the multipliers' compare points to 20,000 random cycles.

## Levels

One source tree builds two levels, and make picks one with `LEVEL`:

| LEVEL | Design | Design description | Configuration | Build folder |
|---|---|---|---|---|
| fast (default) | release 2.0, four lanes | design.json | signoff/dspc_fast.toml | build/ |
| lanes2 | the two-lane derivative, built with `DSPC_LANES=2` | designs/dspc_lanes2.json | signoff/dspc_lanes2.toml | build/lanes2/ |

`BUILD` names the build root, and a lanes2 build goes to its lanes2 folder, so that
`make LEVEL=lanes2 place BUILD=/scratch/build` works in /scratch/build/lanes2. Release 2.0 keeps
its paths, and its synthesized netlist and placed DEF came out the same bytes with and without
the level selection (runs/lanes2-01.rst). They are not the bytes of release 2.0's commit: the
lane root gates moved into a generate loop, and their new names change the placement
(runs/power-03.rst). `make equiv-release` proves the four-lane build at head equal to release
2.0's RTL, and release 2.0's layout at head is signed off again (signoff-18). The level's macros (the design description's `defines`) reach
synthesis, the bench build, the equivalence reference and the four-state reset check. The flow
reads flow/settings.tcl at both levels and, for lanes2, flow/settings_lanes2.tcl after it, which
holds what differs: the outline, the utilization ceiling and the pins file.

The derivative's outline was made in two steps, and fixed at its RTL freeze.
`scripts/outline.py` derives core and die from a synthesized netlist, at the settings'
utilization and aspect ratio, on the site and row grid and with release 2.0's margins, and its
last line goes into flow/settings_lanes2.tcl:

    python3 scripts/outline.py build/lanes2/synth/dspc.v --settings flow/settings.tcl flow/settings_lanes2.tcl

`scripts/pins_for_outline.py` then carries release 2.0's pins (flow/pins.def) over to that
outline. Every signal pin keeps its edge, its order along the edge, its layer and its shape, and
its place is scaled to the new edge and put on a routing track:

    python3 scripts/pins_for_outline.py flow/pins.def --settings flow/settings.tcl flow/settings_lanes2.tcl \
        --level lanes2 --out flow/pins_lanes2.def

The floorplan places the pins from the level's file, and `make check-floorplan` holds each
edge's pins and their order, and the die, against it (`CHECK_PINS` names another file). The
check was seen to fail on a copy with two pins swapped (runs/lanes2-01.rst).

`make signoff` builds both levels from a clean checkout to GDS, side by side, and signs each off
with its configuration and the project's own checks (`make signoff-level` does one level).
Release 2.0 keeps the eight threads of its record and the derivative takes six
(`SIGNOFF_LANES2_THREADS`). `SIGNOFF_FLAGS=--record` applies to release 2.0 alone, and only its
result decides the target. The derivative's verdict and the count of its own checks are printed
and kept in build/lanes2/signoff-summary.txt, and do not fail `make signoff`, since its first
pass is expected to fail checks. Each level's time and peak memory go to signoff-usage.txt in
its build folder and are printed at the end.

## Two-lane derivative

`dspc_lanes2` is the cluster with two lanes instead of four, for the chip's smaller part, which
needs half the throughput in less area. It is built from the same RTL files with the macro
`DSPC_LANES=2` (designs/dspc_lanes2.json), signed off with signoff/dspc_lanes2.toml, and
keeps release 2.0's ports, clocks, port budgets, memories and function: every result packet
holds the same beats in the same order. A butterfly takes two cycles instead of one, and a
filter block two words instead of four (the plan's two-lane section, reviewed as rows L1 to
L10 of doc/design_review.rst). The interface document gives both levels' cycle figures.

Its RTL is frozen at 6f55606, with an outline of 185.868 x 132.840 um of core in a die of
188.460 x 135.540 um (25,543.9 um2), declared in the plan at d692303. Its layout is a first
pass: no closure work has been done on it, and it is not a release.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| 2048-point FFT, last input to first output | at most 6,400 cycles | 6,228 | signoff-19 (064e056), bench test=workload |
| 32-tap complex FIR | at most 12.0 cycles an output | 11.992 | signoff-19, bench test=fir32 |
| Synthesized cells | ceiling 69,000 (planned 34,500) | 40,258 | signoff-19; by unit in lanes2-02 |
| Setup at SS, 813.8 ps, extracted, 5% OCV | >= 0 | +32.6 ps (func), +43.1 ps (shift) | signoff-19 |
| Hold at FF, extracted | >= 0 | +12.7 ps | signoff-19 |
| Static IR drop per rail, SRAMs at 2 mW | at most 3% | 0.92% | signoff-19 |
| Idle against sustained standard-cell power | at most 15% | 10.5% (1.98 of 18.82 mW) | signoff-19, check-power-ratio |
| Instances outside the approved list | 0 | 0 of 50,683 | signoff-19, check-cells |
| SLVT instances | at most 25% | 4.4% | signoff-19, check-vt |
| Scan chains | 8, equal within 2% | 1,114 or 1,115 flops each | signoff-19, check-scan |
| Spare cells | at least 1.0% of the instances, reach at most 15 um | 2,142 in 119 groups (4.23%), 14.67 um | signoff-19, check-spares |
| Utilization at the floorplan | ceiling 59% (outline sized at 53%) | 52.97% | signoff-19 floorplan, check-floorplan in CI |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.50% / 98.22%; 90.0% / 75.0% | signoff-19 |

- First whole pass (lanes2-02 at 29045f1, runs/lanes2-02.rst): SIGNOFF FAIL with 27 checks
  passed. The one failure was the record, which had no row for the derivative; every check of
  function, logic, timing, layout and decks passed.
- The floorplan holds the input port stage by the stream pins with a placement region (lanes2-05);
  the regions tried for the lanes overflowed the router, and one for the whole input interface
  spread the lanes (runs/lanes2-03.rst, the plan's floorplan of the derivative). Its unit picture
  is runs/lanes2-05-placement.png.
- signoff-18 (acf785f) failed the spare reach at 36 um beside that region; spare groups now join
  the region they fall in. signoff-19 (064e056, `make signoff`) ended SIGNOFF FAIL on the record
  alone, with 9 of the 11 own checks passed (the hand-off refuses a failed run); signoff-20 wrote
  the derivative's first record on the same layout and ended SIGNOFF PASS dspc_lanes2 with 28
  checks (runs/signoff-19.rst). `make signoff` took 65 minutes and 12.9 GB for the derivative.
- Power by unit and class: runs/power-04.rst. The derivative draws 21% less than release 2.0 over
  the sustained transforms, not half, because the SRAM wrappers, the clock tree and the
  free-running control do not shrink with the lanes.
- Open: closure (setup margin, the release hold bar, useful skew); the clock tree's size moved
  from 831 to 494 buffers between two placements (power-04), not looked into; the derivative's
  release targets, `[frozen]` table and committed views wait for its outline to be in the locked
  limits; the hand-off was not made for it.

## Release 2.0

The chip's next part runs the core clock at 1228.8 MHz, ten times the 122.88 MHz sample rate,
so that each cluster has ten core cycles a sample to share across its antenna streams. The
network clock stays at 800 MHz. Release 2.0 closes the block at that clock as a drop-in
replacement for release 1.3: same function, outline and pins.

- The grade has its own locked limits and configuration (signoff/dspc_fast.toml). The SDCs put
  `core_clk` at 813.8 ps and bound the crossings and raw resets to 813.8 ps in both modes; the
  uncertainties, 5% OCV and the port budgets are unchanged.
- Release 1.3's FIR clamp moved from eco/ into the RTL, the model and the case generator, and
  the ECO machinery left main. Release 1.3 is rebuilt from its own commit.
- The pins come from flow/pins.def, written by scripts/pins_from_def.py from release 1.2's
  routed DEF (1.3 changed no pin), and sign-off's `frozen` check keeps pins, pin order, outline
  and ports against it. The floorplan check holds utilization under a ceiling of 57%, derived
  in the plan's floorplan section.
- fast-01 (runs/fast-01.rst) put release 1.3 through the flow at the new period: setup +14.7 ps.
  `make timing-report` (scripts/timing_report.*) gave the slack by path class and unit, the
  tree's arrivals by gate, and the hold buffers on critical paths. The crossbar gate's 1,512
  registers arrived 45 ps late, because the eight bank SRAM clock buffers hung on its output
  by wires across the die; each SRAM clock now leaves its branch through a BUFx12f tap by the
  branch's driver. The ECO stage repairs hold to 12 ps instead of 20, since the flow's FF hold
  reads within 1 ps of sign-off's (fast-02, runs/fast-02.rst): setup +34.6 ps, skew 61.3 to
  35.8 ps, hold buffers 8,129 to 5,150.
- No RTL changed for the grade: the plan's timing section gives the stage budget at 813.8 ps
  and what gave each path class its time.

Against release 1.3 (signoff-12): setup +31.2 to +34.6 ps (3.5% to 4.3% of the period), hold
+18.9 to +12.0 ps, sustained standard-cell power 22.12 to 23.53 mW (20.0 to 19.2 pJ a cycle),
idle 1.82 to 2.24 mW (8.2% to 9.5%), routed cells 71,580 to 71,708.

## Release 1.3

This section tells of release 1.3 at its commit 421395b; eco/ and its make targets are not on
main any more.

The stage after the cluster negates and conjugates FIR results, and -32768 has no 16-bit
negation, so FIR results now saturate to -32767 .. +32767: a result that rounds to -32768 or
below leaves as -32767 (16'h8001). FFT results, the exponent and every other output are
unchanged. The interface document's FIR result paragraph says so, with a change history.

The change is an ECO on release 1.2, whose RTL, model, cases, flow and signoff/dspc.toml stay
as they are, so that make rebuilds 1.2's layout:

- eco/fir_symmetric.patch changes the network's FIR output saturation, the model and the
  full-scale case's generator (exact results of +32767, +32768, -32767, -32768 and -32769, at
  out_shift 0 and with rounding onto them at out_shift 2). `make eco-source` applies it to a
  copy and writes the copy's cases and design description; `make eco-bench` runs the locked
  bench on the copy. A fault hunt of the change is in doc/design_review.rst (E1 to E7).
- `make eco-function` rebuilds 1.2's routed layout at eight threads and stops unless its DEF
  has the checksum of runs/release-1.2.rst, synthesises the copy in its own folder, builds each
  result part's new bit 0 from twelve cells of one spare group (48 spare cells in all), and
  routes only the 120 changed nets, on M2 and M3, with every other wire held (runs/eco-01.rst).
- Mask count: M1 to M5 and V1 to V4 change; M6 to M9 and V5 to V8, the supply grid among them,
  are held. M4, M5, V3 and V4 change only where the old wires of rerouted nets go: two of the
  bit-0 nets, which must leave their register pins, ran on M4 and M5.
- signoff/dspc_eco.toml signs the ECO off with the same locked limits. Its `[frozen]` table
  starts from the rebuilt 1.2 DEF and keeps the base layers, pins, pin order, outline and ports,
  and the held layers; sign-off counts 0 cells added, removed, resized or moved and 120 nets
  rerouted.
- Equivalence of 1.3 is a chain: `make eco-equiv` proves the copy's synthesis equal to the
  changed RTL (with that synthesis's own hints), and sign-off's `equiv` proves the ECO's
  routed netlist equal to that synthesis; its `rtl` check compares the netlist with the
  changed RTL.
- The ECO's hand-off (`make eco-handoff`) is under build/eco-function/handoff/, and views/eco/
  holds its views. The integration notes' spare map marks the cells used.

Every result of 1.2 holds on the ECO's layout: setup +31.2 ps (func SS) and +91.1 ps (shift),
hold +18.9 ps, idle 1.82 of 22.12 mW (8.2%), IR 0.80%, the bench figures, coverage and mutants
on the patched copy. The patched paths have at least +61.3 ps of setup and +40.6 ps of hold
(runs/eco-01.rst, runs/release-1.3.rst).

## Release 1.2

The block had no spare cells, so a fault or a late change found after the base masks would have
needed every layer again. Release 1.2 changes no function:

- 152 identical groups of 18 spare cells (inverters, a buffer, NAND2/NOR2, two NAND3 and two
  NOR3, AOI21/OAI21/AOI22/OAI22, XNOR2, two AO22 as muxes and two flops), placed after global
  placement on a 12 um diamond lattice, inputs tied low, outputs open, off the chains and the
  clock tree (the plan's spare-cell section, runs/spare-01.rst to spare-04.rst). The integration
  notes map them.
- Each root clock gate has its own enable flop, which synthesis no longer merges. Release 1.1's
  enable slew at the lane gates is gone at its cause: the ECO stage's repair of slew and
  capacitance now finds nothing.
- The ECO stage repairs setup to a 20 ps margin, which took the flow's figure from +0.2 to
  +23.2 ps once the spares were in.
- The power gate checker also asserts every gate shut in an idle stretch at the end of the FIR
  runs.

Setup fell from +40.5 to +31.2 ps and idle power from 2.23 to 1.82 mW (runs/release-1.2.rst).

## Release 1.1

Release 1.0 met the specification's idle share by half a point (14.5% against 15%), and the chip
carries sixteen clusters. Its power runs, broken down by unit and class (`make power-breakdown`,
runs/power-01.rst), showed registers that hold still on a running clock: about 2,000 FIR-only
registers of the network and the lanes' FIR sums clocked by every transform, and the FFT control,
the address generator and the input interface's data words on the free-running clock through
the idle window. What changed:

- the history gate opens for FIR blocks alone and also takes the network's FIR capture and output
  registers; the lane sums and the input interface's data words got word gates; a new root gate
  takes the FFT control and the address generator, opened a cycle ahead of any start (the plan's
  clock gating and power sections);
- the power review's findings P1 to P13 (doc/design_review.rst), among them a lost edge after each
  transform start, found by the bench figures and fixed before layout;
- a second clock-gate checker in `make bench` for the new gates, with free-running copies of the
  gated control units, each assertion seen to fail once;
- placement aims at 88% of routing capacity, and the ECO stage repairs slew before hold
  (runs/power-02.rst);
- the project's power check holds the release targets, `make power-breakdown` books the power runs
  by unit and class, and the layout picture tells macros, cells and wires apart.

Sustained standard-cell power fell from 26.24 to 22.27 mW and idle from 3.80 to 2.23 mW, with setup
up from +38.2 to +40.5 ps and hold at +19.0 ps.

## Open

None of these is a sign-off item.

- The lane count comes from the `DSPC_LANES` macro: four for release 2.0 and two for the
  derivative. Six lanes were judged from the per-lane count of the first synthesis
  (runs/synth-01.rst), not built. The RTL builds two or four; another value of the macro is
  not refused when the RTL is read.
- The derivative is a first pass, not closed (see Two-lane derivative).
- Release 2.0's RTL at head differs from the release's only in the lane root gates' names, and
  `make equiv-release` proves the two equal; that proof works on a copy of the synthesized
  netlist with the four gates given the release's names, because without them the search had
  not ended after eleven minutes. Given release 1.2's RTL instead, it ended undecided (exit 2)
  after 982 s of proof, rather than with a counterexample, and the target failed.
- Equivalence covers functional mode; shift mode rests on the scan shift simulation.
- Eight mutants survive sign-off's draws (90.0% and 75% caught, bars 85% and 70%). Four of them
  are caught by the clock-gate checkers of `make bench`, which sign-off's bench may not hold; the
  plan's verification section gives each survivor's reason.
- The FIR control, the output path's control and the sequencer still run on the free-running
  clock, and the FIFO's read side on `noc_clk`. In power-03, on the layout of 5970a56, their
  406 free-running registers draw 0.61 mW of the 2.24 mW idle, and the clock buffers 1.22 mW.
- `make power-breakdown` stops on the spare flops, which every layout has carried since
  release 1.2, because their clock pins are tied low. power-03's breakdown comes from a copy of
  the script that books the spare cells in a row of their own (runs/power-03.rst).
- Hold at FF is +12.0 ps in release 2.0, against +18.9 ps in 1.3, since the ECO stage now
  repairs hold to 12 ps; the release bar is +6 ps. The chip's flat timing has not been run
  with this block, so how much of that margin the chip's own clocking takes is not known.
- The crossbar gate's registers still arrive about 25 ps after the other branches (fast-02);
  the tap's input pins load the gate. Useful skew was not tried.
- The hand-off SDC puts each clock's port budgets against one register, so its port slack lies
  up to 0.158 ps from sign-off's in release 2.0 (`make check-handoff-sdc`, limit 1 ps; 0.880 ps
  in release 1.3, 0.904 ps on release 2.0's layout at head in signoff-19).
- The DRC deck ran on 63 of the die's 315 windows, as sign-off draws them.
- The global-route margins were lowered on M4 to M7 to reach zero overflow; the clean detailed
  route is the evidence that they suffice.
- The placement departs from the plan's floorplan (three lanes at the west end, the input
  interface in the south row's channels); the plan's floorplan section reads
  runs/placement.png.
- Chains 0 to 3 hold 1,411 flops and shift their pattern inverted since release 1.2 (the scan
  flops have only an inverted output); test patterns must expect it.
- The bench's own make file is locked and keeps a clock period of 0.904 ns for `make bench`;
  the cycle counts do not depend on it, and sign-off's bench runs at 813.8 ps.

## Use

    make bench            # the testbench's twelve runs on the RTL, with the clock-gate checks
    make model-check      # bank schedule and FFT error of the reference model
    make finish gds       # synthesis to routed layout and GDS under build/
    make timing-report    # setup slack by path class and unit, tree arrivals, hold buffers
    make placement-picture  # the finished layout's cells by unit
    make power-breakdown  # the power runs of check-power-ratio by unit and cell class
    make signoff          # both levels to GDS, their sign-off, own checks and hand-off
    make signoff-level    # the same for the one level that LEVEL names
    make equiv-release    # the four-lane build at head proved equal to release 2.0's RTL
    make gate-check-faults  # each clock-gate checker seen to fail on a gate held open, at both lane counts
    make LEVEL=lanes2 place   # any target on the two-lane derivative, in build/lanes2/
    make handoff          # the hand-off under build/handoff/, after a sign-off run
    make ci               # the test command: what CI runs

`make ci` runs the model checks once and then, on each level in turn, the bench, sign-off's
function checks (lock, design, bench, coverage, mutants), the flow through placement,
equivalence of the placed netlist with the RTL, sign-off's early run on the placed layout, and
the floorplan and scan target check. In a fresh clone of a370301 with an empty HOME, `.ci/run`
at CI's eight threads ended "ci: 14 passed, 0 failed" in 14.7 minutes: 8.0 for release 2.0 and
6.5 for the derivative. `make equiv-release` and `make gate-check-faults` are not in CI; `make
signoff` runs the first.

## Tools

The project needs the sign-off command `signoff`, OpenROAD and OpenSTA, KLayout and Verilator, and the team's
synthesis, layout, simulation and equivalence tools; [tools/README.rst](tools/README.rst) names them,
their versions and which step each runs. Python with NumPy runs the reference model.

## Repository

| Folder | Holds |
|---|---|
| rtl/ | the SystemVerilog RTL, one module a file |
| tb/ | the self-checking testbench and its SRAM model |
| model/ | the bit-exact reference model, the schedule check and the vector generator |
| tests/ | vectors generated by model/gen_cases.py, and the benches of the scan and reset checks |
| constraints/ | the SDC of each mode |
| flow/ | one layout script a stage, settings of both levels, the pins of each, GDS merge and pictures |
| scripts/ | the approved cell list, the project's own checks, the hand-off scripts, and the derivative's outline and pins scripts |
| designs/ | the design description of the two-lane derivative |
| signoff/ | the sign-off configurations of release 2.0 (dspc_fast.toml) and the derivative (dspc_lanes2.toml), and the locked limits |
| doc/ | plan, interface, design review, integration notes and the spare-cell map |
| runs/ | run records, the layout and placement pictures and sign-off figures |
| views/ | the abstract LEF and timing views of release 2.0's layout (`make views`) |
| tools/ | everything that names the team's tools |
