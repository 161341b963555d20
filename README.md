# Bareilly-DSPC

`dspc` is one cluster of a massive-MIMO baseband chip: a complex-arithmetic SIMD block with four
multiply-accumulate lanes, an inter-lane network that forms them into a radix-4/radix-2 FFT of 64 to
2048 points or a 2-parallel fast FIR of 4 to 64 taps, a bank crossbar and ten 256x64 SRAMs. Samples
and configuration packets arrive on a 64-bit AXI4-Stream in the 1105.92 MHz core clock, and results
leave on a 64-bit AXI4-Stream in the 800 MHz network clock. It is closed flat on ASAP7 with the
approved cell list.

![Layout of flow-04: ten SRAMs in two rows (dark grey), the logic cells between them (tan), signal wires on M6 (red) and M7 (blue)](runs/layout.png)

**Status:** released as 1.0 at commit 2204a19 (tag v1.0). `make signoff` from a clean checkout
rebuilds the block to GDS and ends with SIGNOFF PASS (30 checks passed, the record included, the
rest not applicable), with every one of the project's own checks passing and the routed netlist
proved equal to the RTL. No sign-off item is pending. The RTL is frozen; the outline is
202.014 x 144.450 um of core in a die of 204.606 x 147.150 um.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 904 ps, extracted, 5% OCV | >= 0 | +38.2 ps (func), +85.8 ps (shift) | signoff-04 |
| Hold at FF, extracted | >= 0 | +18.6 ps | signoff-04 |
| Instances outside the approved list after routing | 0 | 0 of 68,673 | signoff-04, check-cells |
| SLVT instances | at most 25% | 5.0% | signoff-04, check-vt |
| Idle standard-cell power against sustained FFT | at most 15% | 14.5% (3.80 of 26.24 mW) | signoff-04, check-power-ratio |
| Static IR drop per rail | at most 3% | 0.76% | signoff-04 |
| 2048-point FFT, last input to first output | at most 3,200 cycles | 3,155 | signoff-04, bench test=workload |
| Back-to-back 2048-point FFT period | stated, not bounded | 4,553 cycles | signoff-04, bench test=workload |
| 32-tap complex FIR | at most 6.0 cycles an output | 5.985 | signoff-04, bench test=fir32 |
| Die area, frozen outline | at most 30,108 um2 | 30,107.8 um2 | signoff-04 |
| Standard cells | about 50,000, ceiling 100,000 | 56,291 synthesized, 68,673 routed | signoff-04 |
| Utilization at the floorplan, outline 1.4:1 | 53% | 52.40%, 1.399:1 | flow-04 |
| Scan chains | 8, equal within 2% | 1,409 to 1,410 flops | signoff-04, check-scan |

From clean clones of the release commit, `make signoff` (signoff-05) and `signoff run
signoff/dspc.toml --release` both ended with SIGNOFF PASS, 30 checks passed and the record
included (runs/release-1.0.rst). Every figure comes from the layout flow-04 (`make finish gds` at
commit f68d39e; the later commits change no input of the flow) and from signoff-04, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone at commit 4edf24f, whose whole sign-off run took 32
minutes at eight threads. runs/runs.rst lists every run, and runs/signoff-04.rst compares
signoff-04 with signoff-03. Power and IR are estimates where they rest on the SRAM, which has a
typical view only: its Liberty power plus 2 mW a macro for the current that the view leaves out.
The IR figure feeds each rail over the block's ten M9 supply pins; the chip's own grid adds its
drop on top.

The lane multipliers are proved by the project's own equivalence check of the final routed netlist
against the RTL (`make equiv-final`, part of `make signoff`), with scan held off. Sign-off's RTL
check leaves 1,073 of its 34,853 compare points to 20,000 random cycles: 1,037 in the lane
multipliers, 34 in the address generator and 2 in the output path.

## Release 1.0

Closed:

- the whole sign-off and the own checks from a clean checkout, in one command (`make signoff`);
- the layout review's findings L1 to L5 (doc/design_review.rst, runs/flow-04.rst): the route
  stage stops on any global-route overflow, synthesis no longer keeps constant and equal
  registers, the bench gained a test and clock-gate assertions for the reachable mutants, the final
  netlist is proved equal to the RTL,
  and runs/placement.png shows where each unit sits;
- the hand-off (`make handoff`, doc/integration.rst), with the abstract and timing views
  committed in views/ and held to the layout by sign-off's `rebuilt` check.

Open, none of them a sign-off item:

- The lane count is fixed at four in the RTL; two and six were judged from the per-lane count of
  the first synthesis (runs/synth-01.rst), not built.
- Equivalence covers functional mode; shift mode rests on the scan shift simulation.
- Seven mutants survive sign-off's draws (93.3% and 75% caught, bars 85% and 70%). Three of them
  are caught by the clock-gate assertions of `make bench`, which sign-off's bench may not hold; the
  plan's verification section gives each survivor's reason.
- The idle power margin is half a point (14.5% against 15%).
- The hand-off SDC puts each clock's port budgets against one register, so its port slack lies
  up to 0.4 ps from sign-off's in signoff-04 (`make check-handoff-sdc`).
- The DRC deck ran on 63 of the die's 315 windows, as sign-off draws them.
- The global-route margins were lowered on M4 to M7 to reach zero overflow; the clean detailed
  route is the evidence that they suffice.
- The placement departs from the plan's floorplan (lanes 1 to 3 at the west end, the input
  interface in the south row's channels); the plan's floorplan section reads runs/placement.png.

## Use

    make bench            # the testbench's twelve runs on the RTL, with the clock-gate checks
    make model-check      # bank schedule and FFT error of the reference model
    make finish gds       # synthesis to routed layout and GDS under build/
    make placement-picture  # the finished layout's cells by unit
    make signoff          # GDS, the whole sign-off, the own checks, equivalence and the hand-off
    make handoff          # the hand-off under build/handoff/, after a sign-off run
    make ci               # the test command: what CI runs

`make ci` runs the model checks, the bench, sign-off's function checks (lock, design, bench,
coverage, mutants), the flow through placement, equivalence of the placed netlist with the RTL,
sign-off's early run on the placed layout, and the floorplan and scan target check. It took 11
minutes at eight threads. `make signoff` takes about an hour at eight threads.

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
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan, interface, design review and integration notes |
| runs/ | run records, the layout and placement pictures and sign-off figures |
| views/ | the abstract LEF and timing views of the routed block, generated by `make views` |
| tools/ | everything that names the team's tools |
