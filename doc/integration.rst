Integration notes
=================

The ``dspc`` block is placed in the baseband chip as a hard macro of
204.606 x 147.150 um. The input stream enters on the west edge in
``core_clk``, the results leave on the east edge in ``noc_clk``, and the core
clock, the core reset and the test pins are on the south edge. Ten
SRAMs stand in two rows along the north and south edges, and each supply rail
comes out as ten M9 straps. The two-lane derivative ``dspc_lanes2`` is the
same block with two lanes instead of four in a die of 188.460 x 135.540 um,
for the chip's smaller part (section The two-lane derivative). The port
behaviour is in the interface document and the derivations are in the plan.

Release 2.2 ships both levels from one commit. Every figure here is from
signoff-24, its release run, unless the text names another run. signoff-24 is
``make signoff SIGNOFF_FLAGS=--record`` at commit 64adb55, which built both
levels to GDS side by side and signed each off with its configuration and the
project's own checks. The release commit 14f5117 adds its records and
figures. These notes were written from the same run, and a chip takes release
2.2's views and pins from 14f5117, and its hand-off SDCs, one for each mode
and corner, from 068c58c or later. Figures taken from a
sign-off report (``build/signoff/dspc_fast/report.json``, and
``build/lanes2/signoff/dspc_lanes2/report.json`` for the derivative) name its
key in the column "Figure", so that a later run can replace them row by row.

.. list-table:: signoff-24 (64adb55) and signoff-25 (1d04bf3), same layouts
   :header-rows: 1

   * - Level
     - Run
     - Sign-off verdict
     - Own checks
     - Time, peak memory
   * - ``dspc_fast``
     - signoff-24
     - SIGNOFF PASS, 30 passed; not applicable: antenna, levels, faults,
       record
     - 12 passed, 0 failed
     - 47.5 min, 18.7 GB
   * - ``dspc_fast``
     - signoff-25
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
     - 12 passed, 0 failed
     - 50.7 min, 22.0 GB
   * - ``dspc_lanes2``
     - signoff-24
     - SIGNOFF PASS, 30 passed; not applicable: antenna, levels, faults,
       record
     - 11 passed, 0 failed, 1 listed miss
     - 44.1 min, 15.4 GB
   * - ``dspc_lanes2``
     - signoff-25
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults
     - 12 passed, 0 failed
     - 45.7 min, 12.2 GB

The runs of both levels ended with exit 0. ``make signoff`` goes on to the
six-lane level (lanes6-10), which has no release, so the exit status of the
whole target is not given here. The own checks are the sign-off run and the
project's checks of cells, threshold, spares, power ratio, scan, reset, flat
timing, final-netlist equivalence, hand-off and hand-off SDC, and the proof
that the level's netlist equals release 2.2's RTL (``make equiv-release``).
With ``--record`` the record check writes 20 figures of each level to
``runs/signoff.csv`` and compares none, so it counts as not applicable.
signoff-25 is the two released levels' part of ``make signoff``, without
``--record``, at 1d04bf3, which writes the hand-off with an SDC for each mode
and corner (section Hand-off). It read the same routed DEFs as signoff-24,
compared the record and gave the same figures. signoff-24's listed miss was the
hand-off SDC check on release 2.2's one SDC a mode (run record
handoff-sdc-02). The hand-off's files, ``reports/`` and
``NOTES.txt`` of both levels were written by signoff-25.

Release 2.2
-----------

Release 2.2 is a new layout of both levels at release 2.1's outlines and pins,
from RTL that mends the FIR carry after a table load (b07bc1f). After a table
load, the first block of a continued FIR packet recomputes the post-adders'
Y1 carry with the new taps in a fourth accumulation, which costs ``T/2`` cycles
once. The function changes only in that the first output after a coefficient
load between continued packets is now correct. The same commit gives the
six-lane FIR result buffer 32 words, and two and four lanes keep 16.
``core_clk`` runs at 813.8 ps (1228.8 MHz), ``noc_clk`` at 1250 ps and scan
shift at 10 ns, with release 2.0's clock uncertainties, 5% OCV and port
budgets. Two flow changes came with the new layouts:

- The hand-off timing views are written with ``test_mode`` and ``scan_en``
  held at 0 and the raw resets cut, so they carry no arc or check at the
  resets or the test pins. The views' check, which ``make views`` and the
  flow run, fails on any such arc or check.
- The clock-tree stage finds every root clock gate, one a lane and six unit
  gates, places each with its enable register in the middle of the core and
  locks the gates before the tree is built. Without the lock the tree builder
  resized them (ICGx2 to ICGx4 up to ICGx8DC) and moved them toward their
  sinks. ``build/cts/report.txt``, and ``build/lanes2/cts/report.txt`` for the
  derivative, give each gate's place and its distance to its enable register.

``make equiv-release`` and ``make check-release-netlists`` now refer to
release 2.2's RTL (b07bc1f). Between the two releases, signoff-23 (82ac164)
signed off the new RTL on layouts made before the gates were locked, and was
not kept (run record release-2.2). Release 2.1's spare lattice of 11.5 um
(signoff-18) and its leaf clusters of at most 40 sinks within 60 um (cts-01)
stay as they were.

.. list-table:: The four-lane grade, release 2.1 against release 2.2
   :header-rows: 1

   * - Figure
     - Release 2.1 (signoff-21, 3868095)
     - Release 2.2 (signoff-24, 64adb55)
   * - Views in ``views/``
     - of signoff-21's layout, with 24 arcs and checks at the resets and
       test pins in each view
     - of the new layout, with none, equal to signoff-24's built views
       (``rebuilt``)
   * - Clock tree buffers, both clocks
     - 660, of which 647 on ``core_clk`` and 13 on ``noc_clk``
     - 629, of which 613 on ``core_clk`` and 16 on ``noc_clk``
   * - ``core_clk`` insertion delay at SS, TT, FF
     - 296.5, 206.7, 156.8 ps
     - 299.9, 208.8, 158.1 ps
   * - ``noc_clk`` insertion delay at SS, TT, FF
     - 103.2, 72.5, 55.4 ps
     - 98.3, 69.3, 53.1 ps
   * - Skew over the whole tree at SS
     - 27.8 ps
     - 86.4 ps
   * - Setup at SS, func and shift
     - +36.2, +46.2 ps
     - +25.3, +42.9 ps
   * - Hold at FF
     - +11.9 ps
     - +13.7 ps
   * - Scan chains returning the pattern inverted
     - 0 to 3, of 1,411 flops
     - 0 to 5, of 1,411 flops
   * - Spare groups, spare cells
     - 135, 2,430 (3.41%), 11.5 um lattice
     - 135, 2,430 (3.47%), 11.5 um lattice
   * - Sustained standard-cell power at TT
     - 23.57 mW, 19.2 pJ a core cycle
     - 23.49 mW, 19.1 pJ a core cycle
   * - Idle standard-cell power, share of sustained
     - 2.23 mW, 9.5%
     - 2.06 mW, 8.8%
   * - Hand-off SDC against sign-off's port slack
     - 0.297 ps
     - 0.590 ps (limit 1 ps)
   * - Pins and outline
     - release 1.3's
     - unchanged (``frozen`` 0 changes)
   * - Function
     - release 2.0's
     - the first FIR output after a coefficient load between continued
       packets mended

Both tree counts take every buffer between a clock port and the clock pins,
the SRAM clock buffers included, and come from
``scripts/clock_tree_report.py`` on the routed DEF of each run. In signoff-24
the ten root gates are ICGx2 cells in the middle of the core, from 88.7 to
115.5 um in x and 73.2 to 73.7 um in y, and each lies within 1.40 um of its
enable register.

Pins and outline do not change, so a chip floorplan made for release 2.1
holds as it stands. The cells, placement, wires and scan chains are new, so
the chip must take every file of the hand-off again. Its clock tree must match
the new insertion delays, which are 3.4 ps later on ``core_clk`` and 4.9 ps
earlier on ``noc_clk`` at SS, and its test patterns must be generated from
release 2.2's ``dspc.v``, which has two more inverting chains (section Scan
chains).

Every signal pin keeps release 1.3's place, layer and shape. The floorplan
places every pin from ``flow/pins.def``, which ``scripts/pins_from_def.py``
wrote from release 1.2's routed DEF (release 1.3 changed no pin). Sign-off's
``frozen`` check holds pins, pin order, outline and ports to that file and
counted 0 changes in signoff-24. We also compared the PINS section of
signoff-24's routed DEF with that of ``flow/pins.def``. Both hold the same 167
pins, 165 signal pins and the two supply pins, in the same order, and the two
sections are identical line for line.

Release 2.1's integration notes are this document at commit ee96070, release
2.0's at 97bd830 and release 1.3's at 421395b.

Hand-off
--------

``make handoff`` writes the files below into ``build/handoff/``, and into
``build/lanes2/handoff/`` for the derivative. All but ``reports/`` and
``NOTES.txt`` need the routed layout alone (``make handoff-files``). Those two
are taken from the whole sign-off run of the same layout and from the two
power runs of check-power-ratio, so ``make signoff`` writes them after its
run. The abstract and the timing views of the released layout are also
committed under ``views/``, and sign-off's ``rebuilt`` check holds them to the
built ones. In signoff-24 it found no entry that differs.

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
       alone and without input drivers, with ``test_mode`` and ``scan_en``
       at 0 and the raw resets cut
     - chip timing with the block as a macro
   * - ``dspc_func_slow.sdc``, ``dspc_func_fast.sdc``,
       ``dspc_shift_slow.sdc``, ``dspc_shift_fast.sdc``
     - the block's constraints in each mode for SS and for FF, in plain SDC
       that any timer reads without the sign-off helper; each counts the port
       budgets from the register that sign-off takes at its corner
     - chip constraints, flat timing, each corner with its own file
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

``NOTES.txt`` lists 35 files at each level, the others above and the 20 files
of ``reports/``. The folder ``work/`` beside them holds the intermediate files of
``make handoff-files`` and is not among them.

The timing views hold no arc or check at ``core_rst_n``, ``noc_rst_n``,
``test_mode`` or ``scan_en``. When signoff-24's views were written, the views'
check found none at either level, and the fast view's clock-to-output arcs
were at most 0.555 of the slow view's at four lanes and 0.569 at two (limit
0.8). The raw resets' bound of 813.8 ps (section Resets and test mode) is
therefore timed only flat, with the ``func`` SDCs.

The pin and cell lists are generated. ``scripts/pin_order.py`` reads the
routed DEF and the functional constraints, ``scripts/cell_report.py`` reads the
routed DEF, the kit's LEF sizes and the cell lists that
``scripts/cell_list.tcl`` builds from the kit's SS Liberty, and
``scripts/handoff.mk`` holds their make targets. Each of these files begins
with a line that names its generator. ``scripts/handoff_reports.py`` gathers
``reports/`` and stops if a run read another DEF or if the sign-off run failed
or left checks out, and ``scripts/handoff_notes.py`` writes ``NOTES.txt``.

.. list-table:: Cell usage of the four-lane grade, signoff-24
   :header-rows: 1

   * - Group
     - Instances
     - Area (um2)
     - Figure
   * - logic, LVT
     - 15,325
     - 1,978.0
     -
   * - logic, RVT
     - 49,420
     - 7,095.5
     -
   * - logic, SLVT
     - 5,317 (7.6%)
     - 413.8
     -
   * - logic, all
     - 70,062
     - 9,487.4
     - ``placed_cells``, ``cell_area_um2``
   * - tap
     - 5,430
     - 158.3
     -
   * - fill
     - 39,120
     - 813.8
     -
   * - decap
     - 55,123
     - 11,105.6
     -
   * - SRAM
     - 10
     - 7,022.4
     - ``macro_area_um2``

The RVT logic includes the 2,430 spare cells and their 270 tie cells, which
take 352.3 um2 together (see Spare cells below).

Sign-off counts each clock's port budgets from the register whose clock
arrival lies nearest the clock's mean, at each corner on its own, and the two
corners may take registers on differently gated branches of the tree. Each mode
therefore has an SDC for each corner, which names that corner's register of
each clock and gives its early and late arrival in its head; the two files of a
mode differ in these reference pins alone. A chip times the block at SS with
the ``_slow`` files and ``dspc_slow.spef``, and at FF with the ``_fast`` files
and ``dspc_fast.spef``. ``scripts/handoff_sdc.py`` writes them from a session
of each corner that reads the mode's SDC as sign-off reads it.

``make check-handoff-sdc``, which ``make signoff`` runs, reads each mode's SDC
of a corner in OpenSTA with ``dspc.v`` and that corner's SPEF. For setup and
for hold, the worst slack of the paths from inputs and of the paths to
outputs, and the slack at each of their endpoints, must lie within 1 ps of
sign-off's timing tables of the same layout. In signoff-25 the hand-off SDCs
lie at most 0.000 ps from sign-off's at four lanes and 0.001 ps at two, for
the worst slacks and at single endpoints.

Pins
----

Signal pins sit on M4 on the west and east edges (0.084 x 0.024 um) and on M3
on the south edge (0.018 x 0.037 or 0.038 um), each touching the die edge. The
north edge has no pins. The table sums up ``dspc_pins.txt`` of signoff-24 by
bus. A position is the pin centre along its edge in um from the die's
south-west corner, y on the west and east edges and x on the south edge. The
clock is the one that the functional constraints time the pin against.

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

These are the pins of releases 1.2 to 2.2, so a chip floorplan made for any of
them holds as it stands. Release 1.2's pin placer placed the stream pins
freely on their edges, so they are not where release 1.1 had them (west 96.588
to 117.228 um, east 76.044 to 117.516 um). ``scan_en``, ``core_rst_n`` and
``test_mode`` also moved along the south edge, while the scan pins and
``core_clk`` stayed. A chip floorplan made for release 1.1 must take the
positions again from ``dspc_pins.txt``.

The bits of a bus are not in index order. Release 1.2's pin placer ordered them
by the logic behind them (the west data pins start with ``s_axis_tdata[56]``,
``[52]`` and ``[50]``), and releases 2.0 to 2.2 keep that order, so the chip's
routing must take the order from ``dspc_pins.txt``.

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

.. list-table:: Insertion delay of the four-lane grade, signoff-24
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Figure
   * - ``core_clk``
     - 299.9
     - 208.8
     - 158.1
     - ``clock_arrival_core_clk_func_SS_ns``, ``_TT_ns``, ``_FF_ns``
   * - ``noc_clk``
     - 98.3
     - 69.3
     - 53.1
     - ``clock_arrival_noc_clk_func_SS_ns``, ``_TT_ns``, ``_FF_ns``

The port registers lie within 14.0 ps of these means at SS (``port_skew_ns``,
154 registers on ``core_clk`` and 76 on ``noc_clk``), where sign-off allows
40.7 ps on ``core_clk`` and 62.5 ps on ``noc_clk``. The worst of them is on
``core_clk``, and the ``noc_clk`` port registers lie within 0.8 ps of their
mean. The skew over the whole tree is 86.4 ps (``clock_skew_ns``) and the worst
clock slew 31.9 ps at TT (``clock_slew_ps``). With these clocks the block meets
setup by 25.3 ps in func at SS (``setup_slack_func_SS_ns``), 42.9 ps in shift
(``setup_slack_shift_SS_ns``), and hold by 13.7 ps at FF
(``hold_slack_func_FF_ns``).

Most of the skew lies between one branch and the rest. The 1,512 registers
behind the crossbar gate, the data SRAM wrappers' among them, see their edge at
363.5 to 368.6 ps at SS, and the other 9,632 at 282.2 to 305.8 ps (sign-off's
timing table of func at SS). That gate, locked at ICGx2 like every root gate,
drives 1,520 clock pins, those of the eight data SRAMs among them.

The tree has 613 buffers on ``core_clk``, the 20 SRAM clock buffers among them,
in eight levels, and 16 on ``noc_clk``. Its 482 leaf nets
drive 23.1 sinks each and 40 at most (``scripts/clock_tree_report.py`` on the
routed DEF).

The port slack below is the worst over the paths from inputs and over the paths
to outputs, from sign-off's timing table of each mode and corner (the same
tables that ``make check-handoff-sdc`` reads). In shift the worst setup path at
the ports runs from ``noc_rst_n`` to ``m_axis_tvalid`` and counts both as from
an input and as to an output.

.. list-table:: Worst slack at the ports of the four-lane grade, signoff-24 (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup from inputs
     - Setup to outputs
     - Hold from inputs
     - Hold to outputs
   * - func, SS
     - 70.2
     - 152.2
     - 53.0
     - 142.4
   * - func, FF
     - 236.3
     - 273.9
     - 18.6
     - 64.5
   * - shift, SS
     - 42.9
     - 42.9
     - 53.0
     - 143.2
   * - shift, FF
     - 105.4
     - 105.4
     - 18.6
     - 64.5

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

.. list-table:: Static IR drop of the four-lane grade, signoff-24
   :header-rows: 1

   * - Rail
     - Drop
     - Share of the 3% limit
     - Worst at
     - Figure
   * - VDD
     - 0.80% (5.58 mV of 0.7 V)
     - 27%
     - ``u_sram_a1.u_macro`` at (80.558, 124.944) um
     - ``ir_drop_pct``, ``ir_drop_mv``
   * - VSS
     - 0.71% (4.97 mV)
     - 24%
     - ``u_sram_a1.u_macro`` at (80.558, 124.560) um
     - item ``drop/VSS`` of the ir check

Both worst points lie on ``u_sram_a1`` in the north row. In release 2.1
(signoff-21) the VSS point lay on ``u_sram_a0`` beside it.

If the 3% is to hold from the chip's supplies to the cells, the chip's grid may
drop at most 2.20% (15.4 mV) on VDD and 2.29% on VSS down to the straps.

.. list-table:: Power of the four-lane grade at TT, signoff-24
   :header-rows: 1

   * - Window
     - Total (mW)
     - SRAMs (mW)
     - Clock tree (mW)
     - Figure
   * - sustained transforms
     - 76.37
     - 52.88
     - 4.46
     - ``power_mw``, ``macro_power_mw``, ``clock_power_mw``
   * - idle
     - 23.35
     - 21.29
     - 1.08
     - the same keys in the idle run of check-power-ratio

The standard cells draw 23.49 mW in the sustained window and 2.06 mW in the
idle one, 8.8% of sustained. The specification holds the idle share to 15%.
The grade keeps release 2.0's targets, the lower idle figures of releases 1.1
to 1.3 and 27.0 mW sustained (22.0 pJ a core cycle). In signoff-24's run of
``make signoff``, check-power-ratio found every limit met.

.. list-table:: Standard-cell power of the four-lane grade at TT, signoff-24
   :header-rows: 1

   * - Figure
     - Specification
     - Release target
     - signoff-24
   * - sustained
     - none
     - 27.0 mW at most
     - 23.49 mW
   * - idle
     - none
     - 3.15 mW at most
     - 2.06 mW
   * - idle share of sustained
     - 15% at most
     - 12% at most
     - 8.8%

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
same enable. Releases 2.0 to 2.2 keep both, and from release 2.1 the lane
root gates carry their generate-loop names. From release 2.2 the clock-tree
stage holds each root gate beside its enable register (section Release 2.2).

Resets and test mode
--------------------

The interface document (Resets, Test) gives the full behaviour. In short:

- ``core_rst_n`` and ``noc_rst_n`` are asynchronous and active low. Each must
  stay asserted for at least four cycles of its own clock, and either may be
  applied alone. Both edges are synchronized inside the block in both clock
  domains, so the chip can drive them from any clock. The constraints bound
  the raw inputs to one core period, 813.8 ps, with no hold check, and the
  hand-off views carry no arc at them (section Hand-off).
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
lengths come from the placement report of signoff-24's four-lane build and
agree with the chains that check-scan traced in the routed netlist and shifted
end to end in simulation in the same run.

Chains 0 to 5 are 1,411 flops long and return their pattern inverted, and
chains 6 and 7 are 1,410 long and return it true. The test patterns must
therefore expect ``scan_out[0]`` to ``scan_out[5]`` inverted. Releases 1.2 to
2.1 had four chains of 1,411 (0 to 3, inverted) and four of 1,410, and in
release 1.1 every chain was 1,410 long and returned its pattern true. The
chains were stitched again in the new placement, so the patterns must be
generated from release 2.2's ``dspc.v``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops (shift cycles)
     - ``scan_out`` against ``scan_in``
     - Lockup latches
   * - 0 to 5
     - 1,411
     - inverted
     - none
   * - 6
     - 1,410
     - true
     - none
   * - 7
     - 1,410, of which 159 on ``noc_clk``
     - true
     - ``scan_lockup_7.noc`` on ``core_clk`` ahead of the ``noc_clk`` flops,
       ``scan_lockup_7.out`` on ``noc_clk`` ahead of ``scan_out[7]``

The eight chains hold 11,286 scan flops.

Spare cells
-----------

From release 1.2 the base layout holds spare cells, so that a fault or a late
change found after the base masks can be mended in the metal and via layers
alone. The spares come in identical groups of 18 RVT cells from the approved
list, and each group has two tie-low cells of its own. Release 2.2's four-lane
layout holds 135 groups.

.. list-table::
   :header-rows: 1

   * - Cell (``_ASAP7_75t_R``)
     - Role in the name
     - In a group
     - In the four-lane block
   * - ``INVx1``
     - ``inv``
     - 2
     - 270
   * - ``BUFx2``
     - ``buf``
     - 1
     - 135
   * - ``NAND2x1``, ``NOR2x1``
     - ``nand2``, ``nor2``
     - 1 each
     - 135 each
   * - ``NAND3x1``, ``NOR3x1``
     - ``nand3``, ``nor3``
     - 2 each
     - 270 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - 1 each
     - 135 each
   * - ``XNOR2x1``
     - ``xnor2``
     - 1
     - 135
   * - ``AO22x1``, as a mux or, with inputs joined, an OR2
     - ``mux``
     - 2
     - 270
   * - ``DFFHQNx1``
     - ``flop``
     - 2
     - 270
   * - ``TIELOx1``, not a spare
     - ``tie``
     - 2
     - 270

The two tie cells hold every input of the group low, and every output is
left open. The flops are not scan flops, so they are on no chain, and their
clock pins sit on the tie nets, so they are no sink of the clock tree. A group
is named by its lattice point in um from the core's lower-left corner, and
each cell by its role and index (``spare_x086_y086_nor3_1``).

The group centres lie on a diamond lattice of 11.5 um pitch. Every point of the
cell area must lie within 15 um (Manhattan) of the farthest cell of a
complete group, which leaves 3.5 um for a group's spread, for legalization
and for the checked points between the sampled ones. At 12 um, release 2.0's
pitch, the layout at head had one point 15.07 um from a group (signoff-18).
Lattice points that fell on an SRAM or its halo were moved to the nearest cell
area, and the channels between the SRAMs and the core's edges have groups of
their own. A group whose centre lies in a placement region joins the region,
which matters for the derivative alone, since the four-lane grade has no
region. The plan (Spare cells) derives the mix and the lattice.
``make check-spares``, which ``make signoff`` runs, measured these figures on
the routed DEF of signoff-24, and ``scripts/check_spares.py`` gives the same
on ``dspc.def`` of the hand-off, which is that DEF.

.. list-table:: Spare cells of the four-lane grade, signoff-24
   :header-rows: 1

   * - Figure
     - Release target
     - signoff-24
   * - groups, complete
     -
     - 135, 135
   * - spare cells, of the 70,062 instances without tap, fill and decap
     - 1.0% at least
     - 2,430 (3.47%)
   * - worst reach from the cell area to a complete group
     - 15 um at most
     - 14.30 um, at (160.8, 103.0) um on the die
   * - spare cells used
     -
     - none
   * - area of the groups with their tie cells
     -
     - 352.3 um2

Release 1.3 used 48 spare cells of four groups for its FIR change. Releases
2.0 to 2.2 have that change in their RTL and a new base layout each, so every
group is complete.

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
die's). The map was made with this command from signoff-21's routed DEF, the
layout of release 2.1, and has not been written again for release 2.2::

    python3 scripts/check_spares.py build/finish/dspc.def --settings flow/settings.tcl --map doc/spare_map.rst

Run on signoff-24's routed DEF, the same command gives the same 135 groups,
each complete with 18 cells and none used. The centres of 74 groups differ
from the map's, by at most 0.4 um in x and 0.3 um in y, so the map's centres
are release 2.1's.

.. include:: spare_map.rst

Estimates from the SRAM view
----------------------------

The SRAM ``fakeram_256x64`` comes with a typical Liberty view and an abstract
only. What rests on that view is an estimate, at both levels:

- SRAM timing. Every corner uses the typical view with its cell delays derated
  by 10% (0.90 early, 1.10 late), twice the derate of the kit's cells. Paths
  that touch an SRAM, and the arcs through them in ``dspc_slow.lib`` and
  ``dspc_fast.lib``, are estimates.
- SRAM power. Sign-off counts each SRAM at its typical Liberty power plus
  2.0 mW (``power.macro_mw`` in the locked limits). Of the four-lane grade's
  52.88 mW of SRAM power in the sustained window (``macro_power_mw``),
  32.88 mW is the Liberty view's (3.5 to 3.6 mW for each data SRAM and 2.3 mW
  for T0 and T1, in ``power/instances.tsv`` of the run) and 20.0 mW the added
  2.0 mW a macro. In the idle window the added power is 20.0 of the 21.29 mW.
- IR drop. The same currents, 5.5 to 5.6 mW for each data SRAM and 4.3 mW for
  T0 and T1, feed the IR analysis (``ir/VDD.tcl`` of the run). The worst drop
  of both rails lies on an SRAM, so the IR figures rest directly on the
  2.0 mW a macro.
- SRAM layout. The GDS holds the SRAMs as abstracts, and DRC and LVS took them
  as black boxes with their LEF pins.

The derivative's figures of the same kind are in its section below.

What the checks covered
-----------------------

- DRC. The KLayout deck of the kit's flow platform (258 rules) ran on 63 of
  the four-lane die's 315 windows of 10 um and on 54 of the derivative's 266,
  drawn by the run's seed, and found no violation (``drc_violations``). The
  other windows were not checked. 55,658 markers at four lanes and 44,805 at
  two (``drc_stock_markers``) fell in 15 and 14 rules that the kit's stock
  blocks also break, and were counted but not judged.
- LVS. The kit has no LVS deck. The GDS's metal and vias were traced to every
  cell pin (no opens, no shorts, all 167 port labels on their pins), and no
  device was extracted.
- Antenna. The kit has no antenna rules, so none was checked.
- Parasitics. ASAP7 has one set of extraction rules, so the SS and FF SPEF come
  from the same extraction (79.80 pF of wire at both corners at four lanes,
  60.52 pF at two, ``wire_capacitance_SS_pf`` and ``wire_capacitance_FF_pf``).
- Equivalence. The routed netlist was proved equal to the synthesized one with
  ``scan_en`` and ``test_mode`` at 0, without the scan outputs. Sign-off's
  check against the RTL left 1,073 of the four-lane grade's 34,862 compare
  points to 20,000 random cycles (1,038 in the lane multipliers, 31 in the
  address generator, 1 in the network and 3 in the output stream), and 549 of
  the derivative's 27,668 (522, 22 and 5 in the output stream), as listed in
  ``rtl/points.txt`` of each run. ``make equiv-final`` in signoff-24's run
  of ``make signoff`` proved each finished netlist equal to its RTL in the same
  mode without pairing its registers, so the outputs no longer rest on those
  cycles. Shift mode rests on the scan simulation of check-scan.
- Release equivalence. ``make equiv-release`` proved the synthesized netlist
  of each level equal to release 2.2's RTL at b07bc1f (EQUIVALENT after 33 s
  of proof at four lanes and 20 s at two).
- Views. The views' check found no arc or check at the resets and the held
  test pins in the timing views of either level (section Hand-off).
- Power. The activity comes from a simulation without cell delays, so glitch
  power is left out of every power figure in these notes.

The two-lane derivative
-----------------------

``dspc_lanes2`` is the block built from the same RTL with ``DSPC_LANES=2``,
for the chip's smaller part, which needs half the throughput in less area. It
keeps the four-lane grade's ports, clocks, port budgets, memories, resets, test
mode and function, and every result packet holds the same beats in the same
order. A butterfly takes two issue cycles instead of one and a filter block two
words instead of four, so only the cycle counts differ (the plan, section The
two-lane derivative). Release 2.1 was its first release, and release 2.2 lays
it out again from the mended RTL at the outline and pins of its RTL freeze.
Its figures are from signoff-24, in which the derivative was built and signed
off at six threads beside the four-lane grade.

.. list-table:: The derivative against the four-lane grade, signoff-24
   :header-rows: 1

   * - Figure
     - ``dspc_fast``
     - ``dspc_lanes2``
   * - Lanes
     - 4
     - 2
   * - Die, core (um)
     - 204.606 x 147.150, 202.014 x 144.450
     - 188.460 x 135.540, 185.868 x 132.840
   * - Die area (``die_area_um2``)
     - 30,107.8 um2
     - 25,543.9 um2
   * - SRAM rows, lower edge of the north row
     - y = 103.776 um
     - y = 92.160 um
   * - SRAM columns, west edge of the first
     - x = 45.478 um
     - x = 37.432 um
   * - M9 supply straps a rail
     - 10
     - 9
   * - 2048-point transform, last input beat to first result beat
     - 3,156 cycles
     - 6,228 cycles
   * - back-to-back 2048-point transforms, one every
     - 4,709 cycles
     - 7,781 cycles
   * - 32-tap FIR, cycles an output sample
     - 5.986 (``3T/16``)
     - 11.992 (``3T/8``)
   * - Synthesized cells (``synth_cells``)
     - 57,030
     - 40,249
   * - Routed cells without tap, fill and decap (``placed_cells``)
     - 70,062
     - 51,325
   * - Cell area (``cell_area_um2``)
     - 9,487.4 um2
     - 7,043.1 um2
   * - SLVT share of the routed cells
     - 7.6%
     - 4.4%
   * - Utilization at the floorplan
     - 52.56%
     - 52.90%
   * - Registers (``registers``), scan flops
     - 11,318, 11,286
     - 8,952, 8,920
   * - Sustained, idle standard-cell power at TT
     - 23.49, 2.06 mW
     - 19.31, 1.97 mW
   * - Whole power in the sustained window (``power_mw``)
     - 76.37 mW
     - 72.64 mW
   * - Static IR drop, VDD (``ir_drop_pct``)
     - 0.80%
     - 0.98%

Both levels place the ten SRAMs in the same two rows of five, in the same order
(A0, A1, T0, A2, A3 in the north row and B0, B1, T1, B2, B3 in the south row)
and with the same 10 um channels between them. The south row sits at
y = 1.368 um at both levels. The derivative's rows start 8.046 um further west,
and its north row sits 11.616 um lower, along the smaller die's north edge. The
cycle figures are those of the interface document (Bareilly-DSPC interface,
section Cycle figures by level), and signoff-24's bench gave the same. The
derivative's sustained window is longer than the four-lane grade's, because
each transform takes longer, so the power of the two levels compares per
window and not per transform.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative has the same 165 signal pins on the same edges, layers and
shapes as the four-lane grade, in the same order along each edge. Each pin's
place is the four-lane place scaled to the smaller edge and put on a routing
track (section Levels and their builds), so the chip cannot take the four-lane
positions for it. The west and east edges are 135.540 um long and the south
edge 188.460 um. The north edge has no pins. The table sums up
``dspc_pins.txt`` of the derivative's hand-off, in the same terms as the
four-lane table (section Pins).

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
     - 14.604 to 28.140
     - ``core_clk``
   * - west
     - ``s_axis_tlast``
     - 1
     - 26.796, between data bits
     - ``core_clk``
   * - west
     - ``s_axis_tready``
     - 1
     - 28.236
     - ``core_clk``
   * - west
     - ``s_axis_tvalid``, ``s_axis_tuser``
     - 2
     - 28.476 and 28.668
     - ``core_clk``
   * - east
     - ``noc_rst_n``
     - 1
     - 44.652
     - asynchronous
   * - east
     - ``m_axis_tvalid``, ``m_axis_tready``
     - 2
     - 45.996 and 47.580
     - ``noc_clk``
   * - east
     - ``m_axis_tuser``, ``m_axis_tlast``
     - 9
     - 48.540 to 51.132
     - ``noc_clk``
   * - east
     - ``m_axis_tdata``
     - 64
     - 52.524 to 83.052
     - ``noc_clk``
   * - east
     - ``noc_clk``
     - 1
     - 63.660, between data bits
     - clock
   * - south
     - ``scan_in[i]`` and ``scan_out[i]``, in pairs about 2 um apart
     - 16
     - 11.925 to 176.697, a pair about every 23.26 um, chain 0 at the west
       end
     - ``core_clk``
   * - south
     - ``core_clk``
     - 1
     - 94.257
     - clock
   * - south
     - ``scan_en``
     - 1
     - 101.421
     - static in operation
   * - south
     - ``core_rst_n``
     - 1
     - 161.289
     - asynchronous
   * - south
     - ``test_mode``
     - 1
     - 166.257
     - static in operation

The west pins span 14.604 to 28.668 um and the east pins 44.652 to
83.052 um. The bits of a bus are in the four-lane grade's order, so the chip's
routing must take the order from ``dspc_pins.txt``. Each rail's supply pins
are nine vertical M9 straps, 1.6 um wide, from y = 1.341 to 134.199 um, at the
four-lane grade's x positions for k = 0 to 8. The ``[frozen]`` table of the
derivative's configuration holds pins, pin order, outline and ports to
``flow/pins_lanes2.def``, and counted 0 changes in signoff-24. The PINS section
of signoff-24's routed DEF is identical line for line to that file's.

Clocks and timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delays are given as for the four-lane grade (section Clocks),
and the same figures hold in shift mode.

.. list-table:: Insertion delay of the derivative, signoff-24
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Figure
   * - ``core_clk``
     - 293.4
     - 203.4
     - 153.4
     - ``clock_arrival_core_clk_func_SS_ns``, ``_TT_ns``, ``_FF_ns``
   * - ``noc_clk``
     - 111.1
     - 77.7
     - 59.1
     - ``clock_arrival_noc_clk_func_SS_ns``, ``_TT_ns``, ``_FF_ns``

The port registers lie within 20.4 ps of these means at SS (``port_skew_ns``,
152 registers on ``core_clk`` and 76 on ``noc_clk``), against sign-off's
40.7 ps and 62.5 ps. The skew over the whole tree is 96.4 ps
(``clock_skew_ns``) and the worst clock slew 31.3 ps at TT
(``clock_slew_ps``). As at four lanes, the registers behind the crossbar gate
arrive last: its 1,448 registers see their edge at 354.9 to 367.5 ps at SS,
and the other 7,330 at 271.1 to 292.9 ps. The tree has 543 buffers on
``core_clk``, the 20 SRAM clock buffers among them, and 14 on ``noc_clk``. Its
424 leaf nets drive 20.7 sinks each and 40 at most. The eight root gates are
ICGx2 cells from 83.6 to 105.1 um in x and 67.5 to 67.8 um in y, each within
1.35 um of its enable register.

.. list-table:: Slack of the derivative, signoff-24 (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Setup at FF
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - func
     - +25.2
     - +197.9
     - +243.3
     - +29.0
     - +20.5
     - +13.0
   * - shift
     - +26.8
     - +73.6
     - +99.6
     - +29.0
     - +20.5
     - +13.0

The keys are ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``.
Hold at FF meets the release bar of +6 ps in each mode, which check-timing
also holds in ``make signoff``. It passed in signoff-24.

.. list-table:: Worst slack at the ports of the derivative, signoff-24 (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup from inputs
     - Setup to outputs
     - Hold from inputs
     - Hold to outputs
   * - func, SS
     - 90.3
     - 117.9
     - 48.3
     - 144.5
   * - func, FF
     - 256.8
     - 243.3
     - 13.6
     - 63.5
   * - shift, SS
     - 26.8
     - 26.8
     - 48.3
     - 144.5
   * - shift, FF
     - 99.6
     - 99.6
     - 13.6
     - 63.5

The port slack comes from sign-off's timing tables, as for the four-lane grade.
The derivative's hand-off SDCs count from sign-off's reference registers of
each corner, as the four-lane grade's do (section Hand-off). On this layout
those of ``core_clk`` sit on differently gated branches, behind a FIR result
word gate at SS and behind the twiddle gate at FF, and the port slack of the
hand-off SDCs lies at most 0.001 ps from sign-off's (signoff-25).

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Power of the derivative at TT, signoff-24
   :header-rows: 1

   * - Window
     - Total (mW)
     - SRAMs (mW)
     - Clock tree (mW)
     - Standard cells (mW)
   * - sustained transforms, 6,342.2 to 25,339.7 ns
     - 72.64
     - 53.33
     - 4.06
     - 19.31
   * - idle, 27,118.4 to 29,619.0 ns
     - 23.26
     - 21.29
     - 1.03
     - 1.97

The standard cells draw 19.31 mW over the sustained transforms (15.7 pJ a
core cycle) and 1.97 mW when idle, 10.2% of sustained, against the release
target of 12% and the specification's 15%. The derivative has no release
target on the two figures themselves. The sustained figure is 18% below the
four-lane grade's, not half, because the SRAM wrappers, the clock tree and the
free-running control do not shrink with the lanes (run record power-04). The
sustained row is the sign-off report's (``power_mw``, ``macro_power_mw``,
``clock_power_mw``), and the idle row the same keys in the idle run of
check-power-ratio.

The SRAM power and the IR drop are estimates, as at four lanes (section
Estimates from the SRAM view). Of the 53.33 mW of SRAM power in the sustained
window, 33.33 mW is the typical Liberty view's (about 3.5 mW for each data
SRAM and 2.8 mW for T0 and T1) and 20.0 mW the added 2.0 mW a macro. In the
idle window the added power is 20.0 of the 21.29 mW.

.. list-table:: Static IR drop of the derivative, signoff-24
   :header-rows: 1

   * - Rail
     - Drop
     - Share of the 3% limit
     - Worst at
   * - VDD
     - 0.98% (6.88 mV of 0.7 V)
     - 33%
     - ``u_sram_a1.u_macro`` at (72.512, 113.328) um
   * - VSS
     - 0.68% (4.78 mV)
     - 23%
     - ``u_sram_a1.u_macro`` at (72.512, 112.944) um

The drop was analysed as at four lanes, with each data SRAM drawing about
5.5 mW and T0 and T1 4.8 mW each. The chip's grid may then
drop at most 2.02% (14.1 mV) on VDD and 2.32% on VSS down to the straps.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the four-lane grade's groups, lattice and rules (section
Spare cells). Its spare groups that fall in the input port stage's placement
region join the region, because the legalizer keeps every other cell out of
it. Without that the derivative's south-west corner lay 36 um from a group
(signoff-18).

.. list-table:: Spare cells of the derivative, signoff-24
   :header-rows: 1

   * - Figure
     - Release target
     - signoff-24
   * - groups, complete
     -
     - 119, 119
   * - spare cells, of the 51,325 instances without tap, fill and decap
     - 1.0% at least
     - 2,142 (4.17%)
   * - worst reach from the cell area to a complete group
     - 15 um at most
     - 13.81 um, at (1.8, 113.8) um on the die
   * - spare cells used
     -
     - none
   * - area of the groups with their 238 tie cells
     -
     - 310.6 um2

The map below was made from the derivative's routed DEF in signoff-21, in the
same way as the four-lane map, and is release 2.1's as well::

    python3 scripts/check_spares.py build/lanes2/finish/dspc.def --settings flow/settings.tcl --map doc/spare_map_lanes2.rst

On signoff-24's routed DEF the command gives the same 119 groups, each
complete and unused, and the centres of 78 of them differ from the map's, by
at most 1.2 um in x and 0.8 um in y.

.. include:: spare_map_lanes2.rst

Scan chains of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's 8,920 scan flops are stitched into eight chains in the same
way, with the 159 ``noc_clk`` flops and the two lockup latches closing chain 7.
Every chain is 1,115 flops long and returns its pattern inverted (check-scan in
signoff-24). In release 2.1 chains 6 and 7 were 1,114 long and returned it
true. The test patterns must be generated from the derivative's own
``dspc.v`` and must expect every ``scan_out`` inverted.

Hand-off and views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=lanes2 handoff`` writes the same files as at four lanes (section
Hand-off) into ``build/lanes2/handoff/``, and ``NOTES.txt`` there lists the
35 files with their sizes and SHA-256. The derivative's abstract and timing
views are committed under ``views/lanes2/`` (``views/lanes2/dspc_slow.lib``,
``views/lanes2/dspc_fast.lib`` and ``views/lanes2/dspc.lef``), and sign-off's
``rebuilt`` check found no entry that differs from signoff-24's built views.

.. list-table:: Cell usage of the derivative, signoff-24
   :header-rows: 1

   * - Group
     - Instances
     - Area (um2)
   * - logic, LVT
     - 8,223
     - 1,036.3
   * - logic, RVT
     - 40,836
     - 5,838.2
   * - logic, SLVT
     - 2,266 (4.4%)
     - 168.7
   * - logic, all
     - 51,325
     - 7,043.1
   * - tap
     - 5,085
     - 148.3
   * - fill
     - 28,978
     - 599.7
   * - decap
     - 44,252
     - 9,283.8
   * - SRAM
     - 10
     - 7,022.4

The derivative's checks covered what the four-lane grade's did, with the
windows, markers and compare points given in section What the checks covered.

Levels and their builds
-----------------------

One source tree builds all three levels, and make picks one with ``LEVEL``. The
derivative is the same RTL with the macro ``DSPC_LANES=2`` (the plan, section
The two-lane derivative, reviewed as rows L1 to L10 of the design review). The
top stops elaboration for any other value than 2, 4 or 6. The
interface document gives the levels' cycle figures (Bareilly-DSPC interface,
section Cycle figures by level).

.. list-table::
   :header-rows: 1

   * - ``LEVEL``
     - Design
     - Design description
     - Configuration
     - Build folder
   * - ``fast`` (default)
     - the 1228.8 MHz grade, four lanes
     - ``design.json``
     - ``signoff/dspc_fast.toml``
     - ``build/``
   * - ``lanes2``
     - the two-lane derivative, built with ``DSPC_LANES=2``
     - ``designs/dspc_lanes2.json``
     - ``signoff/dspc_lanes2.toml``
     - ``build/lanes2/``
   * - ``lanes6``
     - the six-lane derivative, built with ``DSPC_LANES=6``, not signed off
     - ``designs/dspc_lanes6.json``
     - ``signoff/dspc_lanes6.toml``
     - ``build/lanes6/``

The top accepts 2, 4 and 6 lanes and stops elaboration for 3 and 5, naming
the built values. The six-lane derivative has a routed layout, a first
full sign-off (lanes6-06) and a record, which lanes6-10 wrote, but no release
or committed views; its open items stand in signoff/pending.

``BUILD`` names the build root, and a lanes2 build goes to its lanes2 folder,
so ``make LEVEL=lanes2 place BUILD=/scratch/build`` works in
``/scratch/build/lanes2``. The level's macros (the design description's
``defines``) reach synthesis, the bench build, the equivalence reference and
the four-state reset check. The flow reads ``flow/settings.tcl`` at both levels
and, for lanes2, ``flow/settings_lanes2.tcl`` after it. That file holds what
differs: the outline, the utilization ceiling, the pins file, the placement
region of the input port stage and the M2 routing reserve (route-01).

The four-lane grade keeps its paths. Its synthesized netlist and placed DEF
came out the same bytes with and without the level selection (lanes2-01).

Two targets hold the released levels to release 2.2's RTL (b07bc1f).
``make equiv-release`` proves the level's synthesized netlist at head equal to
that RTL, with the files and macros of that commit's design description, at
four and at two lanes. It compares the netlist as synthesis wrote it, since
the release already builds the lane root gates in their generate loop. In
signoff-24 it ended EQUIVALENT at both levels. When the target moved to
release 2.1's RTL without renaming the gates (c3f5f91), a four-lane netlist
with a changed write-slot term was left undecided after 779 s, and the target
failed. ``make check-release-netlists`` synthesizes both
levels at head and compares the sha256 of each netlist with the record that
``make release-netlist-record`` wrote from b07bc1f's own tree
(``tests/cases/release-2.2-netlists.sha256``). It is a CI step and did not run
in signoff-24, but the synthesized netlists of signoff-24 carry the recorded
sums at both levels.

Configurations
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File in ``signoff/``
     - Signs off
   * - ``dspc_fast.toml``
     - The four-lane 1228.8 MHz grade. It includes the locked
       ``dspc_fast.limits.toml`` and holds pins, pin order, outline and ports
       to ``flow/pins.def`` in its ``[frozen]`` table. ``make signoff`` and CI
       use it for ``LEVEL=fast``.
   * - ``dspc_fast.limits.toml``
     - the grade's locked limits (clocks, ports, crossings, goals)
   * - ``dspc_lanes2.toml``
     - The two-lane derivative at 1228.8 MHz, built with ``DSPC_LANES=2`` from
       ``designs/dspc_lanes2.json``. It includes the locked
       ``dspc_lanes2.limits.toml`` and holds pins, pin order, outline and
       ports to ``flow/pins_lanes2.def`` in its ``[frozen]`` table. Its views
       are committed in ``views/lanes2/``. ``make signoff`` and CI use it for
       ``LEVEL=lanes2``.
   * - ``dspc_lanes2.limits.toml``
     - the derivative's locked limits (release 2.0's clocks and port budgets,
       69,000 cells, throughput goals of half release 2.0's, and its die area
       of at most 25,544 um2)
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

``scripts/pins_for_outline.py`` then carried release 2.0's pins
(``flow/pins.def``) over to that outline. Every signal pin kept its edge, its
order along the edge, its layer and its shape, and its place was scaled to the
new edge and put on a routing track::

    python3 scripts/pins_for_outline.py flow/pins.def --settings flow/settings.tcl flow/settings_lanes2.tcl \
        --level lanes2 --out flow/pins_lanes2.def

At the freeze, ``scripts/pins_from_def.py`` wrote ``flow/pins_lanes2.def``
again from the derivative's routed DEF of signoff-19 (sha256 0e21b22c...),
the same way as ``flow/pins.def`` came from release 1.2's. The file now holds
the die, the 2,072 rows, the 167 pins and the ten SRAMs, and its signal pins
are those of the file before, shape for shape (frozen-01). The floorplan
places the pins from it and stops if its die differs from the one that the
floorplan makes. ``make check-floorplan`` holds each edge's pins and their
order, and the die, against it (``CHECK_PINS`` names another file), and was
seen to fail on a copy with two pins swapped (lanes2-01). Sign-off's
``frozen`` check reads the same file. It failed on a copy with two pins
swapped (frozen-01), and counted 0 changes in signoff-24.

Sign-off and CI
~~~~~~~~~~~~~~~

``make signoff`` builds all three levels from a clean checkout to GDS and
signs each off with its configuration and the project's own checks. The
four-lane grade and the two-lane derivative run side by side at the thread
counts of their records, eight and six (``SIGNOFF_LANES2_THREADS``); the
six-lane derivative runs after them at eight (``SIGNOFF_LANES6_THREADS``), so
that peak memory stays under about 40 GB. ``make signoff-level`` does the one
level that ``LEVEL`` names. ``SIGNOFF_FLAGS=--record`` applies to every level.
The target fails unless each level ends SIGNOFF PASS, or SIGNOFF OPEN with
nothing open but the configuration's pending rows, and every own check passes
or fails as a listed miss (a row ``LEVEL-CHECK`` of signoff/pending); a listed
check that passes fails until its row goes. Each level's verdict and count of
own checks are kept in ``signoff-summary.txt`` of its build folder, its time
and peak memory in ``signoff-usage.txt`` beside it, and ``make signoff``
prints them all at the end. The derivatives' logs go to
``build/lanes2/signoff.log`` and ``build/lanes6/signoff.log``. In signoff-24
the four-lane grade took 47.5 minutes at a peak of 18.7 GB and the two-lane
derivative 44.1 minutes at 15.4 GB. In lanes6-07 (a fresh clone of a8bb4f1)
the levels took 66.3 min at 19.5 GB, 56.5 min at 12.7 GB and 93.1 min at
23.3 GB, 160 min in all, and the target exited 0 with the six-lane level
SIGNOFF OPEN on its rows.

``make ci`` is the test command. It runs the model checks once and then, on
each level, the bench, sign-off's function checks (lock, design, bench,
coverage, mutants), the flow through placement, equivalence of the placed
netlist with the RTL, sign-off's early run on the placed layout, and the
floorplan and scan target check, and at the end the identity of the release
2.2 netlists (``make check-release-netlists``). The levels run side by side at
``CI_LEVEL_THREADS`` (five) each. In a fresh clone of 9b7256d (release 2.1's
documents, two levels in turn at eight threads), ``.ci/run`` with an empty
HOME ended "ci: 14 passed, 0 failed" in 17.6 minutes. With three levels, CI at
a8bb4f1 passed in 1,709 s (28.5 minutes, against an aim of 20), with the
six-lane placed-netlist proof as a listed miss. Both runs predate release
2.2's RTL, and no CI run on it is recorded. ``make equiv-release`` and
``make gate-check-faults`` are not in CI, and ``make signoff`` runs the first.

Open items
----------

- The SRAM's real views (corner Liberty, layout, power) replace the estimates
  above when they come, and the timing, power and IR figures of both levels
  must then be run again.
- DRC has covered about a fifth of each die's windows (63 of 315 at four
  lanes, 54 of 266 at two).
- The registers behind the crossbar gate see their edge at SS about 77 ps
  after the mean of the other ``core_clk`` registers, and 78 ps at two lanes
  (sections Clocks and Clocks and timing of the derivative). Sign-off passes
  with it, and a locked gate of another size was not tried.
- The chip's flat timing has not been run with either level, so how much of
  the hold margin the chip's own clocking takes is not known.
