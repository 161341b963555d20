Integration notes
=================

The ``dspc`` block is placed in the baseband chip as a hard macro of
204.606 x 147.150 um. The input stream enters on the west edge in
``core_clk``, the results leave on the east edge in ``noc_clk``, and the core
clock, the core reset and the test pins are on the south edge. Ten
SRAMs stand in two rows along the north and south edges, and each supply rail
comes out as ten M9 straps. The port behaviour is in the interface document
and the derivations are in the plan.

Every figure here is from layout flow-03 or from signoff-03, its whole
sign-off run, which passed. Figures taken from the sign-off report
(``build/signoff/dspc/report.json``) name its key in the column "Figure", so
that a later run can replace them row by row.

Hand-off
--------

``make handoff`` writes the files below into ``build/handoff/``. The abstract
and the timing views of the signed-off layout are also committed under
``views/``.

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
     - routed netlist with the scan chains and lockup latches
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
     - timing and power reports of the sign-off run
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

The last three are generated. ``scripts/pin_order.py`` reads the routed DEF and
the functional constraints, ``scripts/cell_report.py`` reads the routed DEF, the
kit's LEF sizes and the cell lists that ``scripts/cell_list.tcl`` builds from
the kit's SS Liberty, and ``scripts/handoff.mk`` holds their make targets. Each
file begins with a line that names its generator.

.. list-table:: Cell usage of flow-03
   :header-rows: 1

   * - Group
     - Instances
     - Area (um2)
     - Figure
   * - logic, LVT
     - 12,103
     - 1,604.4
     -
   * - logic, RVT
     - 53,491
     - 7,469.1
     -
   * - logic, SLVT
     - 3,609 (5.2%)
     - 283.4
     -
   * - logic, all
     - 69,203
     - 9,356.9
     - ``placed_cells``, ``cell_area_um2``
   * - tap
     - 5,430
     - 158.3
     -
   * - fill
     - 39,050
     - 810.5
     -
   * - decap
     - 55,597
     - 11,239.4
     -
   * - SRAM
     - 10
     - 7,022.4
     - ``macro_area_um2``

Pins
----

Signal pins sit on M4 on the west and east edges (0.084 x 0.024 um) and on M3
on the south edge (0.018 x 0.038 um), each touching the die edge. The north
edge has no pins. The table sums up ``dspc_pins.txt`` of flow-03 by bus. A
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
     - ``s_axis_tready``
     - 1
     - 104.076
     - ``core_clk``
   * - west
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - 3
     - 108.396 to 110.220
     - ``core_clk``
   * - west
     - ``s_axis_tdata``
     - 64
     - 114.540 to 125.100
     - ``core_clk``
   * - east
     - ``m_axis_tdata``
     - 64
     - 62.604 to 97.164
     - ``noc_clk``
   * - east
     - ``noc_clk``
     - 1
     - 84.492, between data bits
     - clock
   * - east
     - ``m_axis_tuser``, ``m_axis_tlast``
     - 9
     - 100.044 to 102.156
     - ``noc_clk``
   * - east
     - ``m_axis_tready``, ``m_axis_tvalid``
     - 2
     - 102.348 and 102.636
     - ``noc_clk``
   * - east
     - ``noc_rst_n``
     - 1
     - 102.732
     - asynchronous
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
     - 108.225
     - static in operation
   * - south
     - ``core_rst_n``
     - 1
     - 176.913
     - asynchronous
   * - south
     - ``test_mode``
     - 1
     - 185.481
     - static in operation

The bits of a bus are not in index order. The pin placer ordered them by the
logic behind them (the west data pins start with ``s_axis_tdata[52]``,
``[10]`` and ``[60]``), so the chip's routing must take the order from
``dspc_pins.txt``.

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

``core_clk`` runs at 904 ps and ``noc_clk`` at 1250 ps, asynchronous to each
other. In scan shift both come from the tester at 10 ns, in phase.

To balance the chip's tree against the block, we give the insertion delay of
each clock as its mean arrival at the block's registers, from the clock pin
driven by ``BUFx4_ASAP7_75t_R``. A chip register that exchanges data with the
block should see its edge at the same time, and the port budgets above then
hold as they stand. The same figures hold in shift mode (keys with ``shift``
for ``func``).

.. list-table:: Insertion delay, signoff-03
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Figure
   * - ``core_clk``
     - 319.6
     - 223.2
     - 169.2
     - ``clock_arrival_core_clk_func_SS_ns``, ``_TT_ns``, ``_FF_ns``
   * - ``noc_clk``
     - 86.9
     - 60.8
     - 46.7
     - ``clock_arrival_noc_clk_func_SS_ns``, ``_TT_ns``, ``_FF_ns``

The port registers lie within 11.0 ps of these means at SS (``port_skew_ns``,
154 registers on ``core_clk`` and 76 on ``noc_clk``). The skew over the whole
tree is 53.4 ps (``clock_skew_ns``) and the worst clock slew 32.5 ps at TT
(``clock_slew_ps``). With these clocks the block meets setup by 27.1 ps in
func at SS (``setup_slack_func_SS_ns``), 90.9 ps in shift
(``setup_slack_shift_SS_ns``), and hold by 19.5 ps at FF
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

.. list-table:: Static IR drop, signoff-03
   :header-rows: 1

   * - Rail
     - Drop
     - Share of the 3% limit
     - Worst at
     - Figure
   * - VDD
     - 0.79% (5.53 mV of 0.7 V)
     - 26%
     - ``u_sram_a1``
     - ``ir_drop_pct``, ``ir_drop_mv``
   * - VSS
     - 0.70% (4.91 mV)
     - 23%
     - ``u_sram_a0``
     - item ``drop/VSS`` of the ir check

If the 3% is to hold from the chip's supplies to the cells, the chip's grid may
drop at most 2.21% (15.5 mV) on VDD and 2.30% on VSS down to the straps.

.. list-table:: Power at TT, signoff-03 and the idle check on flow-03
   :header-rows: 1

   * - Window
     - Total (mW)
     - SRAMs (mW)
     - Clock tree (mW)
     - Figure
   * - sustained transforms
     - 75.77
     - 49.64
     - 5.32
     - ``power_mw``, ``macro_power_mw``, ``clock_power_mw``
   * - idle
     - 24.96
     - 21.29
     - 1.56
     - the same keys in the idle run of check-power-ratio

Resets and test mode
--------------------

The interface document (Resets, Test) gives the full behaviour. In short:

- ``core_rst_n`` and ``noc_rst_n`` are asynchronous and active low. Each must
  stay asserted for at least four cycles of its own clock, and either may be
  applied alone. Both edges are synchronized inside the block in both clock
  domains, so the chip can drive them from any clock. The constraints bound
  the raw inputs to 904 ps with no hold check.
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
odd length returns its pattern inverted. The synchronizer flops are not on the
chains. The 159 ``noc_clk`` flops close chain 7, between two lockup latches
(``DLLx1_ASAP7_75t_R``), which add no shift cycle. The lengths come from the
placement report of flow-03 and agree with the chains that check-scan traced in
the routed netlist and shifted end to end in simulation.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops (shift cycles)
     - ``scan_out`` against ``scan_in``
     - Lockup latches
   * - 0, 1
     - 1,421
     - inverted
     - none
   * - 2 to 6
     - 1,420
     - true
     - none
   * - 7
     - 1,420, of which 159 on ``noc_clk``
     - true
     - ``scan_lockup_7.noc`` on ``core_clk`` ahead of the ``noc_clk`` flops,
       ``scan_lockup_7.out`` on ``noc_clk`` ahead of ``scan_out[7]``

The eight chains hold 11,362 scan flops.

Estimates from the SRAM view
----------------------------

The SRAM ``fakeram_256x64`` comes with a typical Liberty view and an abstract
only. What rests on that view is an estimate:

- SRAM timing. Every corner uses the typical view with its cell delays derated
  by 10% (0.90 early, 1.10 late), twice the derate of the kit's cells. Paths
  that touch an SRAM, and the arcs through them in ``dspc_slow.lib`` and
  ``dspc_fast.lib``, are estimates.
- SRAM power. Sign-off counts each SRAM at its typical Liberty power plus
  2.0 mW (``power.macro_mw`` in the locked limits). Of the 49.64 mW of SRAM
  power in the sustained window (``macro_power_mw``), 29.64 mW is the Liberty
  view's (3.1 to 3.2 mW for each data SRAM and 2.2 mW for T0 and T1, in
  ``power/instances.tsv`` of the run) and 20.0 mW the added 2.0 mW a macro.
  In the idle window the added power is 20.0 of the 21.29 mW.
- IR drop. The same currents, about 5.2 mW for each data SRAM, feed the IR
  analysis (``ir/VDD.tcl`` of the run), and the worst drop of both rails is at
  an SRAM, so the IR figures rest on the 2.0 mW a macro.
- SRAM layout. The GDS holds the SRAMs as abstracts, and DRC and LVS took them
  as black boxes with their LEF pins.

What the checks covered
-----------------------

- DRC. The KLayout deck of the kit's flow platform (258 rules) ran on 63 of
  the die's 315 windows of 10 um, drawn by the run's seed, and found no
  violation (``drc_violations``). The other 252 windows were not checked.
  57,191 markers (``drc_stock_markers``) fell in 14 rules that the kit's stock
  blocks also break, and were counted but not judged.
- LVS. The kit has no LVS deck. The GDS's metal and vias were traced to every
  cell pin (no opens, no shorts, all 167 port labels on their pins), and no
  device was extracted.
- Antenna. The kit has no antenna rules, so none was checked.
- Parasitics. ASAP7 has one set of extraction rules, so the SS and FF SPEF come
  from the same extraction (85.96 pF of wire at both,
  ``wire_capacitance_SS_pf`` and ``wire_capacitance_FF_pf``).
- Equivalence. The routed netlist was proved equal to the synthesized one with
  ``scan_en`` and ``test_mode`` at 0, without the scan outputs. Shift mode rests
  on the scan simulation of check-scan.

Open items
----------

- The SRAM's real views (corner Liberty, layout, power) replace the estimates
  above when they come, and the timing, power and IR figures must then be run
  again.
- DRC has covered a fifth of the die's windows.
