flow-04: closure at the frozen outline after the layout review
===============================================================

flow-04 is ``make finish gds`` at commit f68d39e. It takes the frozen RTL through
synthesis without the register-keep policy, stops at global routing on any
overflow, and places for routability. The whole flow took about three minutes at
eight threads. Its sign-off is signoff-04.

L1: global-route overflow
-------------------------

The route stage ran ``global_route -allow_congestion`` and went straight on to
detailed routing. It now routes without that option, sums the tracks over the
adjusted capacity of every gcell edge from the congestion report, and stops
before detailed routing if any remain::

    global route overflow 267 tracks at 199 places
    Error: route.tcl, 33 route: global routing leaves an overflow of 267 tracks at 199 places, ...

That was the first run on the new netlist. Every edge over its margin was
horizontal and most were one track over. They sat at the south row's channel
mouths around T1, and half of them at the SRAM edges, where the macro's
obstructions leave M6 as the only horizontal layer (capacity 6 tracks an edge).
flow-03 had 345 such tracks at the A0 and A1 mouths, so the layout had been
detail-routed over its margins before.

.. list-table::
   :header-rows: 1

   * - Change (each on the one before, unless tried and dropped)
     - Overflow, tracks
   * - new netlist, placement as in flow-03
     - 267
   * - routability-driven placement
     - 201
   * - placement aims at 90% of routing capacity
     - 113
   * - tried, dropped: soft blockages over the macro channels
     - 1,447
   * - tried, dropped: stream pins held to the centre band
     - 1,451
   * - tried, dropped: wrapper registers held in their channels by regions
     - 2,991
   * - tried, dropped: four sites of padding on the wrapper registers
     - 366
   * - tried, dropped: macro halo of 1.62 um in x
     - 434
   * - margins 0.25 on M2 and M3, 0.20 on M4 and M5, 0.10 on M6 and M7
     - 0

The channel blockages, pin bands and regions pushed the logic into the centre
band or to the die's ends and made the crowding worse. The margins had been
0.50 on M2, 0.30 on M3 and 0.25 above, set with the first flow and never
measured. They now keep the platform's 0.25 where the cell pins and most vias
are, and less on the upper layers, which carry no pins. On the 113-track
placement, cutting the M6 margin alone to 0.10 left one track. Detailed routing
then finished with no violation in 24 s, against 28 s for flow-03.

A copy of the settings with 0.85 on every layer, not committed, stopped the
stage as it should::

    Error: route.tcl, 36 route: global routing leaves an overflow of 189617 tracks at 20000 places, as listed in .../congestion.rpt

The router's own count on that copy was 479,722 tracks on 215,400 edges, and its
report lists at most 20,000 places, so the figure in the message is a lower
bound when that many are listed.

L2: registers kept by synthesis
-------------------------------

Synthesis kept constant and equal registers by policy until the outline was
frozen. Without the policy, on the same RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - with the policy (flow-03)
     - without (flow-04)
   * - registers after synthesis
     - 11,394
     - 11,310
   * - synthesized cells (sign-off's count)
     - 56,756
     - 56,291
   * - routed cells
     - 69,203
     - 68,673
   * - standard-cell area
     - 9,357 um2
     - 9,242 um2
   * - setup at SS, func and shift
     - +27.1 ps, +90.9 ps
     - +38.2 ps, +85.8 ps
   * - hold at FF
     - +19.5 ps
     - +18.6 ps
   * - scan chains
     - 1,420 to 1,421 flops
     - 1,409 to 1,410 flops
   * - idle standard-cell power against sustained
     - 14.0%
     - 14.5%

Of the RTL's register bits, 101 are dropped or merged into another and 17 appear
under the name of another bit of their group (count of the two netlists' flop
names). By unit, the 101 are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Bits
   * - lane multipliers' slice registers (one bit in each of 12, in every lane)
     - 48
   * - network rounding and preload
     - 19
   * - output path address and sequencer selects
     - 14
   * - twiddle operand
     - 8
   * - address generator delay, write enable and read bits
     - 6
   * - lane and history clock-gate enable flops, which equal each other
     - 5
   * - input interface load buffer select
     - 1

On flow-03 these registers drew 0.035 mW in the idle window (0.95% of its
3.67 mW of standard-cell power) and 0.13 mW over the sustained window. The slack and routed-cell figures
of flow-04 include the placement changes of L1 as well.

Sign-off's RTL check pairs the remaining registers with the RTL without a
``[[retimed]]`` entry: it passed with 1,073 of 34,853 compare points resting on
20,000 random cycles (1,037 in the lane multipliers, 34 in the address
generator, 2 in the output path), against 1,089 of 35,009 in signoff-03.

L3: surviving mutants
---------------------

The bench gained a network reset while a result's unload waits for a FIFO
credit (``test=reset_noc``), which kills the output path's flush survivor, and
an SRAM model that puts noise on its output after every edge that is not a
read. Sign-off's bench may not look inside the design, so the assertions on the
clock gates (every root and word gate closed through the idle window, the
crossbar, twiddle and output gates open whenever their registers load) sit in
a checker that only ``make bench`` adds. The plan's verification section lists
each remaining survivor with its line, the reason and the tests tried. Figures
are in signoff-04.

L4: final-netlist equivalence
-----------------------------

``make equiv-final`` writes the netlist of the finished database (after the ECO
stage, as it is handed off) and proves it equal to the RTL in functional mode
with ``scan_en`` and ``test_mode`` held low::

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0
    equiv: exit 0, inputs 1 s, proof 45 s

This proof covers the lane multipliers, whose compare points sign-off's RTL
check leaves to random cycles. A copy of the netlist with one NAND2 changed to
an AND2, not committed, ended undecided after 786 s (exit 2), and the target
failed. ``make signoff`` runs it after the sign-off run.

L5: placement picture
---------------------

runs/placement.png (``make placement-picture``, flow/placement_picture.py)
colours every standard cell by the unit whose registers it feeds. The plan's
floorplan section says what it shows and where the placement departs from the
plan.
