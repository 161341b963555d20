Integration notes
=================

The ``dspc`` block is placed in the baseband chip as a hard macro of
204.606 x 147.150 um. The input stream enters on the west edge in
``core_clk``, the results leave on the east edge in ``noc_clk``, and the core
clock, the core reset and the test pins are on the south edge. Ten
SRAMs stand in two rows along the north and south edges, and each supply rail
comes out as ten M9 straps. The port behaviour is in the interface document
and the derivations are in the plan.

Every figure here is from layout fast-02 of release 2.0 (commit f7a1d2a,
runs/fast-02.rst) or from signoff-14, its whole sign-off run (``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone at the same commit). The release
commit 97bd830 adds the run records and documents and builds the same DEF.
A chip takes release 2.0's views, pins and this note from that commit. Later
commits build another layout of the same RTL function (the lane root gates were
renamed and the spare lattice made finer), whose views stand in views/ at those
commits and are not a release (runs/signoff-18.rst).
The section Levels and their builds names its own runs.
Figures taken from the sign-off report
(``build/signoff/dspc_fast/report.json``) name its key in the column "Figure",
so that a later run can replace them row by row.

signoff-14 ended ``SIGNOFF PASS dspc_fast`` with 30 checks passed, and
``make signoff`` counted 11 passed and 0 failed: the sign-off run and the
project's ten checks (cells, threshold, spares, power, scan, reset, flat
timing, final-netlist equivalence, hand-off and hand-off SDC). The hand-off's
``reports/`` and ``NOTES.txt`` were written from this run.

Release 2.0
-----------

Release 2.0 is the block's 1228.8 MHz grade. ``core_clk`` runs at 813.8 ps,
ten times the 122.88 MHz sample rate, where releases 1.0 to 1.3 ran it at
904 ps (1105.92 MHz). ``noc_clk`` stays at 1250 ps and scan shift at 10 ns.
The clock uncertainties, the 5% OCV and the port budgets are unchanged.

Release 2.0 is a drop-in replacement for release 1.3, with the same function,
outline and pins. FIR results clamp at -32767 as in release 1.3 (the interface
document, Result packets), and the change is now in the RTL instead of a metal
change on release 1.2's layout. The cells, placement and wires are new, so the
chip must take every file of the hand-off again. Its clock tree must match the
new insertion delays, and its power budget must allow for the faster clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-11)
     - Release 2.0 (signoff-14)
   * - ``core_clk`` insertion delay at SS
     - 313.3 ps
     - 274.3 ps
   * - ``noc_clk`` insertion delay at SS
     - 105.6 ps, release 1.2's layout (signoff-09)
     - 99.2 ps
   * - sustained standard-cell power at TT
     - 22.12 mW at 1105.92 MHz, 20.0 pJ a core cycle
     - 23.53 mW at 1228.8 MHz, 19.2 pJ a core cycle
   * - idle standard-cell power, share of sustained
     - 1.82 mW, 8.2%
     - 2.24 mW, 9.5%

The insertion delays at TT and FF are under Clocks below.

Every signal pin keeps release 1.3's place, layer and shape. The floorplan
places every pin from ``flow/pins.def``, which ``scripts/pins_from_def.py``
wrote from release 1.2's routed DEF (release 1.3 changed no pin). Sign-off's
``frozen`` check holds pins, pin order, outline and ports to that file and
counted 0 changes in signoff-14. We also compared the PINS sections of release
1.2's routed DEF (the DEF of its record) and of fast-02's. Both hold the same
167 pins, 165 signal pins and the two supply pins, in the same order, and the
two sections are identical line for line.

Release 1.3's integration notes are this document at its commit 421395b.

Hand-off
--------

``make handoff`` writes the files below into ``build/handoff/``. All but
``reports/`` and ``NOTES.txt`` need the routed layout alone (``make
handoff-files``). Those two are taken from the whole sign-off run of the same
layout and from the two power runs of check-power-ratio, so ``make signoff``
writes them after its run. The abstract and the timing views of the released
layout are also committed under ``views/``, and sign-off's ``rebuilt`` check
holds them to the built ones.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - File
     - Contents
     - Used for
   * - ``dspc.def``
     - routed layout with its pins and supply straps
     - chip placement and routing, pin positions
   * - ``dspc.gds``
     - layout with the standard cells merged. The SRAMs are the kit's
       ``fakeram_256x64`` abstracts and hold no drawn layout.
     - the chip's GDS, once the SRAM layout is put in
   * - ``dspc.lef``
     - abstract with pins, supply straps and obstructions
     - chip placement and routing
   * - ``dspc.v``
     - routed netlist with the scan chains, the lockup latches and the spare
       groups, without the tap, fill and decap cells
     - gate-level simulation, equivalence, flat timing
   * - ``dspc_slow.spef``, ``dspc_fast.spef``
     - parasitics for the SS and FF corners
     - flat timing of the chip
   * - ``dspc_slow.lib``, ``dspc_fast.lib``
     - timing views at SS and FF, each written in a session with its corner
       alone and without input drivers
     - chip timing with the block as a macro
   * - ``dspc_func.sdc``, ``dspc_shift.sdc``
     - the block's constraints in each mode, in plain SDC that any timer reads
       without the sign-off helper
     - chip constraints, flat timing
   * - ``reports/``
     - sign-off's setup, hold, slew and capacitance reports of each mode at SS
       and FF, the clock insertion delay and skew, and the power of the
       sustained and idle windows with standard cells and SRAMs apart.
       ``index.txt`` names the source of each.
     - comparison with the chip's own runs
   * - ``dspc_pins.txt``
     - every signal pin with its edge, place along the edge, layer, position,
       direction and clock, and the supply straps
     - chip pin planning
   * - ``dspc_cells.txt``
     - the approved cells and the clock cells
     - the chip's cell lists
   * - ``dspc_cell_usage.txt``
     - instances and area of the routed block by cell and by threshold, with
       tap, fill and decap cells apart
     - area and threshold accounting
   * - ``NOTES.txt``
     - what the chip must know of these files (SRAM abstracts, one extraction
       for both corners, how the SDC counts its port budgets), and every file
       with its size and SHA-256
     - checking the delivery

The pin and cell lists are generated. ``scripts/pin_order.py`` reads the
routed DEF and the functional constraints, ``scripts/cell_report.py`` reads the
routed DEF, the kit's LEF sizes and the cell lists that
``scripts/cell_list.tcl`` builds from the kit's SS Liberty, and
``scripts/handoff.mk`` holds their make targets. Each of these files begins
with a line that names its generator. ``scripts/handoff_reports.py`` gathers
``reports/`` and stops if a run read another DEF or if the sign-off run failed
or left checks out, and ``scripts/handoff_notes.py`` writes ``NOTES.txt``.

.. list-table:: Cell usage of fast-02
   :header-rows: 1

   * - Group
     - Instances
     - Area (um2)
     - Figure
   * - logic, LVT
     - 15,298
     - 1,925.1
     -
   * - logic, RVT
     - 50,942
     - 7,225.0
     -
   * - logic, SLVT
     - 5,468 (7.6%)
     - 437.6
     -
   * - logic, all
     - 71,708
     - 9,587.7
     - ``placed_cells``, ``cell_area_um2``
   * - tap
     - 5,430
     - 158.3
     -
   * - fill
     - 38,822
     - 805.7
     -
   * - decap
     - 54,587
     - 11,013.3
     -
   * - SRAM
     - 10
     - 7,022.4
     - ``macro_area_um2``

The RVT logic includes the 2,736 spare cells and their 304 tie cells, which
take 396.7 um2 together (see Spare cells below).

Each hand-off SDC counts the port budgets from one register of each clock, and
its head gives how far the budgets can then be off at SS and FF. For fast-02
that is 0.157 ps on ``core_clk`` and 0.028 ps on ``noc_clk``.
``make check-handoff-sdc``, which ``make signoff`` runs, reads each mode's SDC
in OpenSTA with ``dspc.v`` and the SPEF at SS and FF. For setup and for hold,
the worst slack of the paths from inputs and of the paths to outputs, and the
slack at each of their endpoints, must lie within 1 ps of sign-off's timing
tables of the same layout. In signoff-14's run of ``make signoff`` the worst
slacks differed by at most 0.157 ps (func, setup at SS, from inputs and to
outputs), and single endpoints by at most 0.158 ps (shift, setup at SS).

Pins
----

Signal pins sit on M4 on the west and east edges (0.084 x 0.024 um) and on M3
on the south edge (0.018 x 0.037 or 0.038 um), each touching the die edge. The north
edge has no pins. The table sums up ``dspc_pins.txt`` of fast-02 by bus. A
position is the pin centre along its edge in um from the die's south-west
corner, y on the west and east edges and x on the south edge. The clock is the
one that the functional constraints time the pin against.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Bits
     - Along the edge (um)
     - Clock
   * - west
     - ``s_axis_tdata``
     - 64
     - 15.852 to 30.540
     - ``core_clk``
   * - west
     - ``s_axis_tlast``
     - 1
     - 29.100, between data bits
     - ``core_clk``
   * - west
     - ``s_axis_tready``
     - 1
     - 30.636
     - ``core_clk``
   * - west
     - ``s_axis_tvalid``, ``s_axis_tuser``
     - 2
     - 30.924 and 31.116
     - ``core_clk``
   * - east
     - ``noc_rst_n``
     - 1
     - 48.492
     - asynchronous
   * - east
     - ``m_axis_tvalid``, ``m_axis_tready``
     - 2
     - 49.932 and 51.660
     - ``noc_clk``
   * - east
     - ``m_axis_tuser``, ``m_axis_tlast``
     - 9
     - 52.716 to 55.500
     - ``noc_clk``
   * - east
     - ``m_axis_tdata``
     - 64
     - 57.036 to 90.156
     - ``noc_clk``
   * - east
     - ``noc_clk``
     - 1
     - 69.132, between data bits
     - clock
   * - south
     - ``scan_in[i]`` and ``scan_out[i]``, in pairs about 2 um apart
     - 16
     - 12.933 to 191.673, a pair about every 25.25 um, chain 0 at the west
       end
     - ``core_clk``
   * - south
     - ``core_clk``
     - 1
     - 102.321
     - clock
   * - south
     - ``scan_en``
     - 1
     - 110.097
     - static in operation
   * - south
     - ``core_rst_n``
     - 1
     - 175.113
     - asynchronous
   * - south
     - ``test_mode``
     - 1
     - 180.513
     - static in operation

The edges are 147.150 um long. The west pins lie low on their edge, from
15.852 to 31.116 um, with ``s_axis_tlast`` among the data bits and the ready,
valid and user pins north of them. The east pins run from 48.492 to 90.156 um,
across the middle of the edge. Their southern 7 um (up to 55.500 um) hold
``noc_rst_n`` and the valid, ready, user and last pins, and the data bits
follow to the north with ``noc_clk`` among them.

These are the pins of releases 1.2 and 1.3, so a chip floorplan made for
either holds as it stands. Release 1.2's pin placer placed the stream pins
freely on their edges, so they are not where release 1.1 had them (west 96.588
to 117.228 um, east 76.044 to 117.516 um). ``scan_en``, ``core_rst_n`` and
``test_mode`` also moved along the south edge, while the scan pins and
``core_clk`` stayed. A chip floorplan made for release 1.1 must take the
positions again from ``dspc_pins.txt``.

The bits of a bus are not in index order. Release 1.2's pin placer ordered them
by the logic behind them (the west data pins start with ``s_axis_tdata[56]``,
``[52]`` and ``[50]``), and release 2.0 keeps that order, so the chip's routing
must take the order from ``dspc_pins.txt``.

Every stream port has a flip-flop right behind it. The functional constraints
give each port a budget outside the block, counted from the mean clock arrival
at the port registers, with drivers of ``BUFx4_ASAP7_75t_R`` on every input.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max / min (ps)
     - Load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser`` (in)
     - ``core_clk``
     - 360 / 0
     -
   * - ``s_axis_tready`` (out)
     - ``core_clk``
     - 360 / 0
     - 10 fF
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser`` (out)
     - ``noc_clk``
     - 625 / 0
     - 30 fF
   * - ``m_axis_tready`` (in)
     - ``noc_clk``
     - 625 / 0
     -
   * - ``scan_in`` (in), ``scan_out`` (out)
     - ``core_clk``
     - 300 / 0 in func, 3000 / 0 in shift
     - 10 fF on ``scan_out``

Clocks
------

``core_clk`` runs at 813.8 ps (1228.8 MHz) and ``noc_clk`` at 1250 ps
(800 MHz), asynchronous to each other. In scan shift both come from the tester
at 10 ns, in phase.

To balance the chip's tree against the block, we give the insertion delay of
each clock as its mean arrival at the block's registers, from the clock pin
driven by ``BUFx4_ASAP7_75t_R``. A chip register that exchanges data with the
block should see its edge at the same time, and the port budgets above then
hold as they stand. The same figures hold in shift mode (keys with ``shift``
for ``func``).

.. list-table:: Insertion delay, signoff-14
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Figure
   * - ``core_clk``
     - 274.3
     - 192.5
     - 147.4
     - ``clock_arrival_core_clk_func_SS_ns``, ``_TT_ns``, ``_FF_ns``
   * - ``noc_clk``
     - 99.2
     - 69.8
     - 53.3
     - ``clock_arrival_noc_clk_func_SS_ns``, ``_TT_ns``, ``_FF_ns``

The port registers lie within 9.6 ps of these means at SS (``port_skew_ns``,
154 registers on ``core_clk`` and 76 on ``noc_clk``), where sign-off allows
40.7 ps on ``core_clk`` and 62.5 ps on ``noc_clk``. The worst of them is on
``core_clk``, and the ``noc_clk`` port registers lie within 0.8 ps of their
mean. The skew over the whole tree is 35.8 ps (``clock_skew_ns``) and the worst
clock slew 31.1 ps at TT (``clock_slew_ps``). With these clocks the block meets
setup by 34.6 ps in func at SS (``setup_slack_func_SS_ns``), 44.4 ps in shift
(``setup_slack_shift_SS_ns``), and hold by 12.0 ps at FF
(``hold_slack_func_FF_ns``).

Power
-----

Each rail's supply pins are ten vertical M9 straps, 1.6 um wide, running from
y = 1.341 to 145.809 um at a pitch of 21.6 um. The VDD straps are centred at
x = 5.896 + 21.6 k um and the VSS straps at x = 3.296 + 21.6 k um, for k = 0
to 9, so every VSS strap lies 2.6 um west of a VDD strap. Below them the grid
has M8 straps across the block at the same pitch, M7 at 10.8 um, M6 at 5.4 um,
M5 at 2.7 um, and rails on M1 and M2 along every row. The SRAMs' M4 supply bars
are taken down from the M5 straps. Signals use M1 to M7, and M8 and M9 carry
power only.

The static drop was analysed at TT over the sustained transforms of the
workload, with ideal supplies on each rail's ten straps.

.. list-table:: Static IR drop, signoff-14
   :header-rows: 1

   * - Rail
     - Drop
     - Share of the 3% limit
     - Worst at
     - Figure
   * - VDD
     - 0.79% (5.52 mV of 0.7 V)
     - 26%
     - ``u_sram_b1.u_macro`` at (80.558, 22.200) um
     - ``ir_drop_pct``, ``ir_drop_mv``
   * - VSS
     - 0.70% (4.90 mV)
     - 23%
     - ``u_sram_a1.u_macro`` at (80.558, 124.560) um
     - item ``drop/VSS`` of the ir check

Both worst points lie on SRAMs, near the middle of ``u_sram_b1`` in the south
row for VDD and of ``u_sram_a1`` above it in the north row for VSS. In release
1.2 (signoff-09) they lay in the cell area beside ``u_sram_b2``.

If the 3% is to hold from the chip's supplies to the cells, the chip's grid may
drop at most 2.21% (15.5 mV) on VDD and 2.30% on VSS down to the straps.

.. list-table:: Power at TT, signoff-14
   :header-rows: 1

   * - Window
     - Total (mW)
     - SRAMs (mW)
     - Clock tree (mW)
     - Figure
   * - sustained transforms
     - 76.42
     - 52.89
     - 4.54
     - ``power_mw``, ``macro_power_mw``, ``clock_power_mw``
   * - idle
     - 23.53
     - 21.29
     - 1.25
     - the same keys in the idle run of check-power-ratio

The standard cells draw 23.53 mW in the sustained window and 2.24 mW in the
idle one, 9.5% of sustained. The specification holds the idle share to 15%.
Release 2.0 keeps the lower idle targets of releases 1.1 to 1.3 and allows
27.0 mW sustained (22.0 pJ a core cycle) where release 1.3 allowed 25.0 mW at
1105.92 MHz. In signoff-14's run of ``make signoff``, check-power-ratio found
every limit met.

.. list-table:: Standard-cell power at TT, signoff-14
   :header-rows: 1

   * - Figure
     - Specification
     - Release 2.0
     - signoff-14
   * - sustained
     - none
     - 27.0 mW at most
     - 23.53 mW
   * - idle
     - none
     - 3.15 mW at most
     - 2.24 mW
   * - idle share of sustained
     - 15% at most
     - 12% at most
     - 9.5%

Release 1.1 takes registers that hold still off the clock, with the gates that
the plan describes (Clock gating):

- The history gate opens for FIR blocks alone and also clocks the network's
  FIR capture and output registers, so a transform no longer clocks them.
- A new root gate, ``u_cg_control``, clocks the FFT control and the address
  generator, which hold still while no transform runs and no FIR block is
  planned.
- Each lane's FIR sum and the input interface's head, skid, data, table and FIR
  sample words load behind word gates of their own.

Release 1.2 keeps these gates and gives each root gate an enable flop of its
own beside it. Synthesis had shared one enable flop among the gates with the
same enable. Release 2.0 changed no RTL for the grade and keeps both.

Resets and test mode
--------------------

The interface document (Resets, Test) gives the full behaviour. In short:

- ``core_rst_n`` and ``noc_rst_n`` are asynchronous and active low. Each must
  stay asserted for at least four cycles of its own clock, and either may be
  applied alone. Both edges are synchronized inside the block in both clock
  domains, so the chip can drive them from any clock. The constraints bound
  the raw inputs to one core period, 813.8 ps, with no hold check.
- While the core side is in reset ``s_axis_tready`` is low, and while the
  network side is in reset ``m_axis_tvalid`` is low. A core reset clears the
  configuration, so sample packets give no result until the chip has sent a
  mode packet and the table load for that mode.
- ``test_mode`` and ``scan_en`` must be 0 in operation and held still. The
  functional constraints fix them at 0, so they are untimed in func.
  ``test_mode`` = 1 bypasses the reset synchronizers, which lets the resets act
  on the flip-flops directly, and opens every clock gate.
- In shift, ``test_mode`` and ``scan_en`` are 1, both clocks come from the
  tester at 100 MHz in one phase, and both resets are held inactive.

Scan chains
-----------

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. The scan flops
(``SDFH``) have only an inverted output, so every stage inverts and a chain of
odd length returns its pattern inverted. The synchronizer flops and the spare
flops are not on the chains. The 159 ``noc_clk`` flops close chain 7, between
two lockup latches (``DLLx1_ASAP7_75t_R``), which add no shift cycle. The
lengths come from the placement report of fast-02 and agree with the chains
that check-scan traced in the routed netlist and shifted end to end in
simulation in signoff-14's run of ``make signoff``.

Chains 0 to 3 are 1,411 flops long and return their pattern inverted, and
chains 4 to 7 are 1,410 long and return it true. The test patterns must
therefore expect ``scan_out[0]`` to ``scan_out[3]`` inverted. Releases 1.2 and
1.3 had the same lengths and inversions, and in release 1.1 every chain was
1,410 long and returned its pattern true. The chains were stitched again in
the new placement, so the patterns must be generated from release 2.0's
``dspc.v``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops (shift cycles)
     - ``scan_out`` against ``scan_in``
     - Lockup latches
   * - 0 to 3
     - 1,411
     - inverted
     - none
   * - 4 to 6
     - 1,410
     - true
     - none
   * - 7
     - 1,410, of which 159 on ``noc_clk``
     - true
     - ``scan_lockup_7.noc`` on ``core_clk`` ahead of the ``noc_clk`` flops,
       ``scan_lockup_7.out`` on ``noc_clk`` ahead of ``scan_out[7]``

The eight chains hold 11,284 scan flops.

Spare cells
-----------

From release 1.2 the base layout holds spare cells, so that a fault or a late
change found after the base masks can be mended in the metal and via layers
alone. The spares come in 152 identical groups of 18 RVT cells from the
approved list, and each group has two tie-low cells of its own.

.. list-table::
   :header-rows: 1

   * - Cell (``_ASAP7_75t_R``)
     - Role in the name
     - In a group
     - In the block
   * - ``INVx1``
     - ``inv``
     - 2
     - 304
   * - ``BUFx2``
     - ``buf``
     - 1
     - 152
   * - ``NAND2x1``, ``NOR2x1``
     - ``nand2``, ``nor2``
     - 1 each
     - 152 each
   * - ``NAND3x1``, ``NOR3x1``
     - ``nand3``, ``nor3``
     - 2 each
     - 304 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - 1 each
     - 152 each
   * - ``XNOR2x1``
     - ``xnor2``
     - 1
     - 152
   * - ``AO22x1``, as a mux or, with inputs joined, an OR2
     - ``mux``
     - 2
     - 304
   * - ``DFFHQNx1``
     - ``flop``
     - 2
     - 304
   * - ``TIELOx1``, not a spare
     - ``tie``
     - 2
     - 304

The two tie cells hold every input of the group low, and every output is
left open. The flops are not scan flops, so they are on no chain, and their
clock pins sit on the tie nets, so they are no sink of the clock tree. A group
is named by its lattice point in um from the core's lower-left corner, and
each cell by its role and index (``spare_x169_y096_nor3_1``).

The group centres lie on a diamond lattice of 12 um pitch. Every point of the
cell area must lie within 15 um (Manhattan) of the farthest cell of a
complete group, which leaves 3 um for a group's spread and for legalization.
Lattice points that fell on an SRAM or its halo were moved to the nearest cell
area, and the channels between the SRAMs and the core's edges have groups of
their own. The plan (Spare cells) derives the mix and the lattice.
``make check-spares``, which ``make signoff`` runs, measured these
figures on the routed DEF of fast-02 in signoff-14, and
``scripts/check_spares.py`` gives the same on ``dspc.def`` of the hand-off,
which is that DEF.

.. list-table:: Spare cells of fast-02
   :header-rows: 1

   * - Figure
     - Release target
     - fast-02
   * - groups, complete
     -
     - 152, 152
   * - spare cells, of the 71,708 instances without tap, fill and decap
     - 1.0% at least
     - 2,736 (3.82%)
   * - worst reach from the cell area to a complete group
     - 15 um at most
     - 14.53 um, at (114.8, 103.0) um on the die
   * - spare cells used
     -
     - none
   * - area of the groups with their tie cells
     -
     - 396.7 um2

Release 1.3 used 48 spare cells of four groups for its FIR change. Release 2.0
has that change in its RTL and a new base layout, so every group is complete
again.

The groups need nothing from the chip. A chip flow that reads ``dspc.v`` flat
must keep the ``spare_*`` instances and their tie nets, for example with
``dont_touch``, because their outputs drive nothing and an optimizer would
take them for dead logic. The hand-off SDC does not mark them.

A later ECO takes the cells from the complete group nearest to the logic it
mends, lifts their inputs off the tie nets and wires them in on the metal and
via layers. A spare flop takes its clock from the nearest leaf of the tree.
``make check-spares`` then lists the used cells, and the map below, which
``scripts/check_spares.py --map`` generates from the routed DEF, names them in
its column "Used". The map gives each group's centre on the die as the mean of
its cells' centres, so it lies near, but not on, the lattice point of the name,
which counts from the core's corner (1.296 um in and 1.350 um up from the
die's).

.. include:: spare_map.rst

Estimates from the SRAM view
----------------------------

The SRAM ``fakeram_256x64`` comes with a typical Liberty view and an abstract
only. What rests on that view is an estimate:

- SRAM timing. Every corner uses the typical view with its cell delays derated
  by 10% (0.90 early, 1.10 late), twice the derate of the kit's cells. Paths
  that touch an SRAM, and the arcs through them in ``dspc_slow.lib`` and
  ``dspc_fast.lib``, are estimates.
- SRAM power. Sign-off counts each SRAM at its typical Liberty power plus
  2.0 mW (``power.macro_mw`` in the locked limits). Of the 52.89 mW of SRAM
  power in the sustained window (``macro_power_mw``), 32.89 mW is the Liberty
  view's (3.5 to 3.6 mW for each data SRAM and 2.3 mW for T0 and T1, in
  ``power/instances.tsv`` of the run) and 20.0 mW the added 2.0 mW a macro.
  In the idle window the added power is 20.0 of the 21.29 mW.
- IR drop. The same currents, 5.5 to 5.6 mW for each data SRAM and 4.3 mW for
  T0 and T1, feed the IR analysis (``ir/VDD.tcl`` of the run). The worst drop
  of both rails lies on an SRAM, so the IR figures rest directly on the
  2.0 mW a macro.
- SRAM layout. The GDS holds the SRAMs as abstracts, and DRC and LVS took them
  as black boxes with their LEF pins.

What the checks covered
-----------------------

- DRC. The KLayout deck of the kit's flow platform (258 rules) ran on 63 of
  the die's 315 windows of 10 um, drawn by the run's seed, and found no
  violation (``drc_violations``). The other 252 windows were not checked.
  54,836 markers (``drc_stock_markers``) fell in 14 rules that the kit's stock
  blocks also break, and were counted but not judged.
- LVS. The kit has no LVS deck. The GDS's metal and vias were traced to every
  cell pin (no opens, no shorts, all 167 port labels on their pins), and no
  device was extracted.
- Antenna. The kit has no antenna rules, so none was checked.
- Parasitics. ASAP7 has one set of extraction rules, so the SS and FF SPEF come
  from the same extraction (79.49 pF of wire at both,
  ``wire_capacitance_SS_pf`` and ``wire_capacitance_FF_pf``).
- Equivalence. The routed netlist was proved equal to the synthesized one with
  ``scan_en`` and ``test_mode`` at 0, without the scan outputs. Sign-off's
  check against the RTL left 1,050 of its 34,856 compare points to 20,000
  random cycles (1,040 in the lane multipliers and 10 in the address generator
  and the output stream, as listed in ``rtl/points.txt`` of the run).
  ``make equiv-final`` in signoff-14's run of ``make signoff`` proved the
  finished netlist equal to the RTL in the same mode without pairing its
  registers, so the outputs no longer rest on those cycles. Shift mode rests on
  the scan simulation of check-scan.
- Power. The activity comes from a simulation without cell delays, so glitch
  power is left out of every power figure above.

Levels and their builds
-----------------------

One source tree builds two levels, and make picks one with ``LEVEL``. The
two-lane derivative is the same RTL with the macro ``DSPC_LANES=2``, for the
chip's smaller part, which needs half the throughput in less area. It keeps
release 2.0's ports, clocks, port budgets, memories and function, and every
result packet holds the same beats in the same order. A butterfly takes two
cycles instead of one, and a filter block two words instead of four (the plan,
section The two-lane derivative, reviewed as rows L1 to L10 of the design
review). The interface document gives both levels' cycle figures (Bareilly-DSPC
interface, section Cycle figures by level).

.. list-table::
   :header-rows: 1

   * - ``LEVEL``
     - Design
     - Design description
     - Configuration
     - Build folder
   * - ``fast`` (default)
     - release 2.0, four lanes
     - ``design.json``
     - ``signoff/dspc_fast.toml``
     - ``build/``
   * - ``lanes2``
     - the two-lane derivative, built with ``DSPC_LANES=2``
     - ``designs/dspc_lanes2.json``
     - ``signoff/dspc_lanes2.toml``
     - ``build/lanes2/``

``BUILD`` names the build root, and a lanes2 build goes to its lanes2 folder,
so ``make LEVEL=lanes2 place BUILD=/scratch/build`` works in
``/scratch/build/lanes2``. The level's macros (the design description's
``defines``) reach synthesis, the bench build, the equivalence reference and
the four-state reset check. The flow reads ``flow/settings.tcl`` at both levels
and, for lanes2, ``flow/settings_lanes2.tcl`` after it. That file holds what
differs, namely the outline, the utilization ceiling and the pins file.

Release 2.0 keeps its paths. Its synthesized netlist and placed DEF came out
the same bytes with and without the level selection (lanes2-01). They are not
the bytes of release 2.0's commit, because the lane root gates moved into a
generate loop and their new names change the placement (power-03).
``make equiv-release`` proves the four-lane build at head equal to release
2.0's RTL. The proof works on a copy of the synthesized netlist in which the
four gates carry the release's names, because without them the search had not
ended after eleven minutes. Given release 1.2's RTL instead, it ended
undecided (exit 2) after 982 s of proof rather than with a counterexample, and
the target failed. Release 2.0's layout at head went through sign-off again in
signoff-18, which failed on its views and spare reach, and passed in
signoff-19 (Bareilly-DSPC release notes, section After release 2.0).

Configurations
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File in ``signoff/``
     - Signs off
   * - ``dspc_fast.toml``
     - Release 2.0, the 1228.8 MHz grade. It includes the locked
       ``dspc_fast.limits.toml``. ``make signoff`` and CI use it for
       ``LEVEL=fast``, and its verdict decides ``make signoff``.
   * - ``dspc_fast.limits.toml``
     - the grade's locked limits (clocks, ports, crossings, goals)
   * - ``dspc_lanes2.toml``
     - The two-lane derivative at 1228.8 MHz, built with ``DSPC_LANES=2`` from
       ``designs/dspc_lanes2.json``. It includes the locked
       ``dspc_lanes2.limits.toml`` and has no frozen outline and no committed
       views yet. ``make signoff`` and CI use it for ``LEVEL=lanes2``.
   * - ``dspc_lanes2.limits.toml``
     - the derivative's locked limits (release 2.0's clocks and port budgets,
       69,000 cells, throughput goals of half release 2.0's, and its die area)
   * - ``dspc.limits.toml``
     - The locked limits of the 1105.92 MHz grade, kept because they are
       locked. No configuration at head includes them, since that grade
       ships as release 1.3 and is signed off from its commit.

Outline and pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline was made in two steps and fixed at its RTL freeze
(the plan, section RTL freeze). ``scripts/outline.py`` derives core and die
from a synthesized netlist, at the settings' utilization and aspect ratio, on
the site and row grid and with release 2.0's margins. Its last line goes into
``flow/settings_lanes2.tcl``::

    python3 scripts/outline.py build/lanes2/synth/dspc.v --settings flow/settings.tcl flow/settings_lanes2.tcl

``scripts/pins_for_outline.py`` then carries release 2.0's pins
(``flow/pins.def``) over to that outline. Every signal pin keeps its edge, its
order along the edge, its layer and its shape, and its place is scaled to the
new edge and put on a routing track::

    python3 scripts/pins_for_outline.py flow/pins.def --settings flow/settings.tcl flow/settings_lanes2.tcl \
        --level lanes2 --out flow/pins_lanes2.def

The floorplan places the pins from the level's file. ``make check-floorplan``
holds each edge's pins and their order, and the die, against it
(``CHECK_PINS`` names another file). The check was seen to fail on a copy with
two pins swapped (lanes2-01).

Sign-off and CI
~~~~~~~~~~~~~~~

``make signoff`` builds both levels from a clean checkout to GDS, side by
side, and signs each off with its configuration and the project's own checks.
``make signoff-level`` does the one level that ``LEVEL`` names. Release 2.0
keeps the eight threads of its record and the derivative takes six
(``SIGNOFF_LANES2_THREADS``). ``SIGNOFF_FLAGS=--record`` applies to release 2.0
alone, and only its result decides the target. The derivative's verdict and
the count of its own checks are printed and kept in
``build/lanes2/signoff-summary.txt``. They do not fail ``make signoff``,
because its first pass was expected to fail checks. Each level's time and peak
memory go to ``signoff-usage.txt`` in its build folder and are printed at the
end.

``make ci`` is the test command. It runs the model checks once and then, on
each level in turn, the bench, sign-off's function checks (lock, design,
bench, coverage, mutants), the flow through placement, equivalence of the
placed netlist with the RTL, sign-off's early run on the placed layout, and
the floorplan and scan target check. In a fresh clone of a370301 with an empty
HOME, ``.ci/run`` at CI's eight threads ended "ci: 14 passed, 0 failed" in
14.7 minutes, 8.0 for release 2.0 and 6.5 for the derivative. ``make
equiv-release`` and ``make gate-check-faults`` are not in CI, and ``make
signoff`` runs the first.

Open items
----------

- The SRAM's real views (corner Liberty, layout, power) replace the estimates
  above when they come, and the timing, power and IR figures must then be run
  again.
- DRC has covered a fifth of the die's windows.
