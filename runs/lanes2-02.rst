lanes2-02: first synthesis by unit and first whole pass of the derivative
=========================================================================

We synthesized the two-lane RTL (6f55606, unchanged since) and took it through
the whole flow to GDS at eight threads, with the flow of 29045f1: no placement
regions, the outline and pins of lanes2-01. The layout then went through every
check of ``signoff run signoff/dspc_lanes2.toml -j 4`` in a worktree of that
commit whose build folder held this layout.

Synthesis by unit
-----------------

``python3 scripts/unit_cells.py build/lanes2/synth/dspc.v --lanes 2`` counts the
cells by unit (named cells by their instance, numbered logic by the registers
it feeds) and names the lane instances it finds::

    unit                       cells   area um2
    input interface             1513      221.8
    sequencer                    283       39.7
    AGU, crossbar               4200      463.8
    network                     8804     1158.2
    lane 0                      5386      639.9
    lane 1                      5492      640.3
    lane 2                         0        0.0
    lane 3                         0        0.0
    twiddle, FFT control        2150      331.5
    FIR control                 1943      437.6
    output path, FIFO           4774      731.5
    SRAM wrappers               5655      731.9
    clock gates, reset sync       48        8.5
    not traced                    10        0.5
    total                      40258     5405.4
    lane instances: u_engine.gen_lane[0].u_lane, u_engine.gen_lane[1].u_lane
    lane clock gates: gen_cg_lane[0].u_cg, gen_cg_lane[1].u_cg

The plan's estimate was about 34,500 cells, at 11,000 a lane. The netlist
holds 40,258, 17% more, because only the lanes, the network and the crossbar's
write side shrink with the lane count: the SRAM wrappers, the FIFO, the output
path and the input interface stay as they are. Release 2.0's netlist at head
gives 58,858 with the same script, so two lanes take 18,600 cells off, 9,300
a lane with its share of the network. Sign-off's count of the synthesized
netlist is the same 40,258. The ceiling is 69,000. The
script fails on a netlist with any other lane count: given the four-lane
netlist with ``--lanes 2`` it stopped with "the netlist holds 4 lanes and 4
lane clock gates where the level builds 2".

Synthesis's own estimate, before the layout, missed the clock by 70 ps, on a
path from the FFT control's pipeline into an address register of the address
generator; release 2.0's netlist missed it by 121 ps. Repair in the flow closes
both.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - lanes2-02
   * - Core, die
     - 185.868 x 132.840 um, 188.460 x 135.540 um (25,543.9 um2)
   * - Utilization at the floorplan
     - 52.97%
   * - Scan chains
     - 8, of 1,114 or 1,115 flops, two lockup latches
   * - Spare groups
     - 126, 2,268 cells
   * - Cells after routing
     - 51,052, SLVT 5.6%, none outside the approved list
   * - Global route overflow
     - 0
   * - Setup at SS, flow
     - +28.8 ps
   * - Hold at FF, flow
     - +12.2 ps

Sign-off
--------

The verdict was SIGNOFF FAIL with 27 checks passed, in 40 minutes at a peak of
6.1 GB resident::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 54 of the die's 266 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dspc_lanes2: run once with --record, and commit it
    SIGNOFF FAIL dspc_lanes2 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

By class, every check of function, logic, timing, layout and decks passed:
bench, gate simulation, coverage, mutants, equivalence, the RTL check,
structure, crossings, placement, macros, grid, routing, power, IR drop, DRC,
LVS, corners, parasitics, slack, clocks, electrical, SDC, constraints,
exceptions, size and goals. The one failure is of the project group: the
record has no row for the derivative yet. Lock was not applicable because the
worktree had no locked copy beside it, and frozen and rebuilt because the
derivative freezes no outline and commits no views yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup at SS, ``func`` and ``shift``
     - +26.5 ps, +37.5 ps
   * - Hold at FF
     - +12.1 ps
   * - Clock skew, insertion at SS
     - 28.1 ps, 296.3 ps
   * - Static IR drop
     - 0.93% (6.5 mV)
   * - Standard-cell power over the sustained transforms
     - 20.06 mW of 73.53 mW (the SRAMs' 53.47 mW are estimates)
   * - Cell area
     - 7,075.5 um2
   * - Coverage, mutants
     - 99.50% lines, 98.22% branches; 90.0% and 75.0% caught
   * - 2048-point transform, 32-tap filter
     - 6,228 cycles (goal 6,400), 11.992 cycles an output (goal 12.0)

The eight mutant survivors lie at the same eight places as in the four-lane
build's draw at head (the control gate's enable terms, the sequencer's buffer
state and dropped flag, two SRAM wrappers' read flags, the address generator's
spare-select delay and the output path's ``active`` terms); the plan's
verification section gives the reason for each. The worst setup
path was the stream's ``tvalid`` into the input skid gate's enable, 60 um from
its pin (+27.0 ps in ``make timing-report``), which led to the regions of
lanes2-03 to lanes2-05.
