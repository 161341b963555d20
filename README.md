# Bareilly-DSPC

`dspc` is one cluster of a massive-MIMO baseband chip: a complex-arithmetic SIMD block with four
multiply-accumulate lanes, an inter-lane network that forms them into a radix-4/radix-2 FFT of 64 to
2048 points or a 2-parallel fast FIR of 4 to 64 taps, a bank crossbar and ten 256x64 SRAMs. Samples
and configuration packets arrive on a 64-bit AXI4-Stream in the 1105.92 MHz core clock, and results
leave on a 64-bit AXI4-Stream in the 800 MHz network clock. It is closed flat on ASAP7 with the
approved cell list.

![Layout of release 1.2 (spare-04): ten SRAMs in two rows (dark grey), the logic cells between them and the spare groups in the open corners (tan), signal wires on M6 (red) and M7 (blue)](runs/layout.png)

**Status:** release 1.3, which is release 1.2's layout with a metal-only functional change:
FIR results saturate symmetrically to -32767 .. +32767. `make signoff` from a clean checkout
rebuilds release 1.2 to GDS, makes the change as an ECO on spare cells, and runs sign-off on
both (signoff/dspc.toml for 1.2 and signoff/dspc_eco.toml for 1.3) with the project's own
checks. At the release commit, `make signoff` (signoff-12) passed release 1.2's sign-off (SIGNOFF PASS,
30 checks) and every own check; the ECO's part was killed by the kernel for memory beside three
other runs and passed when `make eco-signoff` ran again in the same clone (SIGNOFF PASS
dspc_eco, 31 checks with the record and `frozen`; its own checks 12 of 12). The release runs of both
configurations ended SIGNOFF PASS with nothing open (runs/release-1.2.rst, runs/release-1.3.rst). No sign-off item is pending. The outline is 202.014 x 144.450 um of
core in a die of 204.606 x 147.150 um.

## Releases

Releases are named by commit. The repository carries no tags: a tag exists only where a fresh
checkout shows one.

| Release | Commit | What changed |
|---|---|---|
| 1.0 | 2204a19 | first release: the block closed at the frozen outline, the hand-off and its views |
| 1.1 | f17514c | power: FIR-only history clock, a control gate for the FFT control and address generator, word gates on the lane sums and input words; placement at 88% of routing capacity; enable slew repaired in the ECO stage |
| 1.2 | 27b283e | 152 groups of spare cells in the base layout; an enable flop at each root clock gate; setup repaired to a 20 ps margin in the ECO stage; the power gate checker also checks an idle FIR stretch |
| 1.3 | 421395b | FIR results clamp at -32767: a metal-only ECO on 1.2's base layers (M1 to M5 and V1 to V4 changed), 48 spare cells used |

Every release stays buildable from its commit, with `make signoff` in a clean clone:

    git worktree add ../dspc-1.0 2204a19 && (cd ../dspc-1.0 && make signoff)
    git worktree add ../dspc-1.1 f17514c && (cd ../dspc-1.1 && make signoff)
    git worktree add ../dspc-1.2 27b283e && (cd ../dspc-1.2 && make signoff)

At 1.3 and later, `make signoff` builds release 1.2's layout and the 1.3 ECO on it; `make
eco-function` alone makes the ECO's layout under build/eco-function/. After release 1.3's commits, release 1.1 passed `make signoff` again in a clean clone of its
commit (signoff-13: SIGNOFF PASS, 30 passed, its own checks 10 of 10). Release 1.2 passed
`make signoff` in a clean clone of its commit (signoff-10) and its release run while 1.3 was
made, and was not run again after 1.3 (runs/release-1.3.rst).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 904 ps, extracted, 5% OCV | >= 0 | +31.2 ps (func), +91.1 ps (shift) | signoff-09 |
| Hold at FF, extracted | >= 0; release: +6 ps | +18.9 ps | signoff-09 |
| Instances outside the approved list after routing | 0 | 0 of 71,580 | signoff-09, check-cells |
| SLVT instances | at most 25% | 5.6% | signoff-09, check-vt |
| Idle standard-cell power against sustained FFT | at most 15%; release: 12% | 8.2% (1.82 of 22.12 mW) | signoff-09, check-power-ratio |
| Idle standard-cell power | release: at most 3.15 mW | 1.82 mW | signoff-09, check-power-ratio |
| Sustained standard-cell power | release: at most 25.0 mW | 22.12 mW | signoff-09, check-power-ratio |
| Static IR drop per rail | at most 3% | 0.80% | signoff-09 |
| 2048-point FFT, last input to first output | at most 3,200 cycles | 3,155 | signoff-09, bench test=workload |
| Back-to-back 2048-point FFT period | stated, not bounded | 4,553 cycles | signoff-09, bench test=workload |
| 32-tap complex FIR | at most 6.0 cycles an output | 5.985 | signoff-09, bench test=fir32 |
| Die area, frozen outline | at most 30,108 um2 | 30,107.8 um2 | signoff-09 |
| Standard cells | about 50,000, ceiling 100,000 | 55,318 synthesized, 71,580 routed | signoff-09 |
| Utilization at the floorplan, outline 1.4:1 | 53% | 52.14%, 1.399:1 | spare-04 |
| Scan chains | 8, equal within 2% | 1,410 or 1,411 flops each | signoff-09, check-scan |
| Spare cells | release: at least 1.0% of the instances | 2,736 in 152 groups, 3.82% | signoff-09, check-spares |
| Reach to a complete spare group | release: at most 15 um from any point of the cell area | 14.58 um | signoff-09, check-spares |

The release targets are the releases' own, tighter than the specification; the project's power
check holds them beside the specification's 15%, and `make check-spares` holds the spare bars.
Every figure comes from the layout spare-04 (`make finish gds` at commit 50346a2; later commits
change no input of the flow) and from signoff-09, `make signoff SIGNOFF_FLAGS=--record` from a
clean clone at that commit. Its sign-off run failed only `rebuilt`, since `views/` still held
release 1.1's views; the release commit holds the new ones, and the runs at the release commit
are in runs/release-1.2.rst. Release 1.3's ECO layout gave the same figures in its own
sign-off (signoff-11, signoff-12; runs/release-1.3.rst). runs/runs.rst lists every run. Power and IR
are estimates where they rest on the SRAM, which has a typical view only: its Liberty power plus
2 mW a macro for the current that the view leaves out. The IR figure feeds each rail over the block's
ten M9 supply pins; the chip's own grid adds its drop on top.

The lane multipliers are proved by the project's own equivalence check of the final routed netlist
against the RTL (`make equiv-final`, part of `make signoff`), with scan held off. Sign-off's RTL
check leaves the multipliers' compare points to 20,000 random cycles.

## Release 1.3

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

- The lane count is fixed at four in the RTL; two and six were judged from the per-lane count of
  the first synthesis (runs/synth-01.rst), not built.
- Equivalence covers functional mode; shift mode rests on the scan shift simulation.
- Eight mutants survive sign-off's draws (90.0% and 75% caught, bars 85% and 70%). Four of them
  are caught by the clock-gate checkers of `make bench`, which sign-off's bench may not hold; the
  plan's verification section gives each survivor's reason.
- The FIR control, the output path's control and the sequencer still run on the free-running
  clock (0.66 mW of registers in release 1.1's idle window), and the FIFO's read side on
  `noc_clk` (0.17 mW). Repair buffers were not worked on: 2.26 mW sustained in release 1.1,
  against 2.09 mW in 1.0. The breakdown was not rerun for release 1.2.
- The hand-off SDC puts each clock's port budgets against one register, so its port slack lies
  up to 0.390 ps from sign-off's in release 1.2, against the check's 1 ps (`make
  check-handoff-sdc`; 0.823 ps in release 1.1).
- The DRC deck ran on 63 of the die's 315 windows, as sign-off draws them.
- The global-route margins were lowered on M4 to M7 to reach zero overflow; the clean detailed
  route is the evidence that they suffice.
- The placement departs from the plan's floorplan (the lanes at the west end, the input interface
  in the south row's channels); the plan's floorplan section reads runs/placement.png.
- The metal-only change took nine masks: the new wires use M2 and M3 alone, but the nets it
  reroutes are routed whole, and their old wires on M4 and M5 go. Routing only the new branch
  of a net that gains a load, and trimming the old wire of a net that loses one, might hold M4
  and M5 as well; that was not tried.
- After the change four spare groups are used, and the worst point of the cell area lies
  25.66 um from a complete group, by the used groups; the 15 um bar binds the base layout.
- The 1.3 hand-off SDC's port slack lies up to 0.880 ps from sign-off's, against the check's 1 ps.
- `make signoff` at 1.3 runs the ECO's sign-off beside the base's; with two more sign-off runs
  beside it the machine's 47 GB ran out and the kernel killed the ECO's run, which then passed
  on its own (signoff-12). A whole `make signoff` at 1.3 has not yet run to its end in one go.
- Release 1.2's commit was not run again after release 1.3; its last clean run (signoff-10)
  was made while 1.3 was being made.
- Chains 0 to 3 hold 1,411 flops and shift their pattern inverted since release 1.2 (the scan
  flops have only an inverted output); test patterns must expect it.

## Use

    make bench            # the testbench's twelve runs on the RTL, with the clock-gate checks
    make model-check      # bank schedule and FFT error of the reference model
    make finish gds       # synthesis to routed layout and GDS under build/
    make placement-picture  # the finished layout's cells by unit
    make power-breakdown  # the power runs of check-power-ratio by unit and cell class
    make signoff          # release 1.2's GDS, its sign-off, own checks and hand-off, and the same for the 1.3 ECO
    make handoff          # the hand-off of release 1.2's layout under build/handoff/, after a sign-off run
    make eco-bench        # the bench on the copy patched for release 1.3
    make eco-function     # release 1.2's layout rebuilt and checked, and the 1.3 ECO on it
    make eco-signoff      # the ECO, its sign-off run, own checks and hand-off (build/eco-function/)
    make ci               # the test command: what CI runs

`make ci` runs the model checks, the bench, sign-off's function checks (lock, design, bench,
coverage, mutants), the flow through placement, equivalence of the placed netlist with the RTL,
sign-off's early run on the placed layout, the floorplan and scan target check, and the patched
copy's model checks and bench. It takes about 15 minutes at eight threads.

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
| flow/ | one layout script a stage, settings, GDS merge and pictures |
| scripts/ | the approved cell list, the project's own checks and the hand-off scripts |
| signoff/ | sign-off configurations of release 1.2 (dspc.toml) and of the 1.3 ECO (dspc_eco.toml), and the locked limits |
| doc/ | plan, interface, design review, integration notes and the spare-cell map |
| eco/ | the 1.3 change as a patch, and the ECO's scripts on release 1.2's layout |
| runs/ | run records, the layout and placement pictures and sign-off figures |
| views/ | the abstract LEF and timing views of release 1.2's layout (`make views`) and, in views/eco/, of the 1.3 ECO (`make eco-views`) |
| tools/ | everything that names the team's tools |
